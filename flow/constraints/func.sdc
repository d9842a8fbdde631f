# bch_decoder functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_ch
create_clock -name clk_ch -period 2222 [get_ports clk_ch]
set_clock_uncertainty -setup 67 [get_clocks clk_ch]
set_clock_uncertainty -hold 8 [get_clocks clk_ch]

# Test pins
# scan_mode is static and low in operation; it only bypasses the reset synchronizers.
set_case_analysis 0 [get_ports scan_mode]
# scan_en is static and low in operation, so every scan flop takes D and every
# clock gate follows its enable. shift.sdc times its paths into the SE and TE
# pins, and the flow repairs them through impl.sdc.
set_case_analysis 0 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakerams have a typical view only, so they get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Port budgets count from our own mean clock arrival at the registers. The
# neighbours balance their trees to 350 ps, so the clock tree must put the
# port registers' insertion at 350 ps (within the cap) or the budgets below
# are optimistic by the difference.
set core_outside [at_mean_arrival clk_core]
set channel_outside [at_mean_arrival clk_ch]

# Channel stream, west
set_input_delay {*}$channel_outside -max 890 [get_ports {ch_data[*] ch_valid}]
set_input_delay {*}$channel_outside -min 0 [get_ports {ch_data[*] ch_valid}]
set_output_delay {*}$channel_outside -max 1000 [get_ports ch_ready]
set_output_delay {*}$channel_outside -min 0 [get_ports ch_ready]

# Corrected data and status, east
set_input_delay {*}$core_outside -max 500 [get_ports {out_ready stat_ready}]
set_input_delay {*}$core_outside -min 0 [get_ports {out_ready stat_ready}]
set_output_delay {*}$core_outside -max 500 [get_ports {out_data[*] out_valid out_last}]
set_output_delay {*}$core_outside -min 0 [get_ports {out_data[*] out_valid out_last}]
set_output_delay {*}$core_outside -max 555 [get_ports {stat_data[*] stat_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {stat_data[*] stat_valid}]

# Scan, south
# The input delays stay for the port budgets, though scan_en is held by case
# analysis here and the scan inputs reach only the flops' scan pins.
set core_scan_in [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 500 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 500 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$channel_outside -max 500 [get_ports {scan_in[8]}]
set_input_delay {*}$channel_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$channel_outside -max 500 [get_ports {scan_out[8]}]
set_output_delay {*}$channel_outside -min 0 [get_ports {scan_out[8]}]

# Resets
# Both resets are asserted asynchronously and released through two-flop
# synchronizers; bound the port-to-synchronizer path to one core period and
# drop its hold check, which has no clock to refer to.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_core_n rst_ch_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ch_n}]

# Clock-domain crossings
# Single-bit synchronizers and the FIFO's Gray pointers land only on the first
# stage of a two-flop synchronizer; one core period keeps each pointer's bits
# within one step of each other at the far side.
set sync_first_stages [get_pins -hierarchical {*u_sync*.stage1*/D}]
set_max_delay 1111 -ignore_clock_latency -to $sync_first_stages
set_false_path -hold -to $sync_first_stages

# The core reads a FIFO entry only two synchronizer stages after the write
# pointer that covers it has moved, so one core period is ample.
set fifo_entries [get_cells {u_ingest.u_fifo.mem*}]
set_max_delay 1111 -ignore_clock_latency -from $fifo_entries -to [get_clocks clk_core]
set_false_path -hold -from $fifo_entries -to [get_clocks clk_core]
