# Moldavite-BCH sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeram_256x64 = 3.0
fakeram7_256x32 = 1.5
fakeram7_128x64 = 1.5
fakeram7_64x28 = 1.5

[timing]
max_delay_ns = 1.111

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk_ch"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.067]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk_ch"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.067]

[[timing.port]]
name = "ch_*"
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 1.000]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "stat_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_group_cycles"
max = 4300

[[goal]]
figure = "bench_max_nested_latency_cycles"
max = 4500

# Outline at RTL freeze: 52% utilization of the frozen scan netlist, 1.5:1 east to west
[[goal]]
figure = "die_area_um2"
max = 30500
