# shift.sdc with scan_en held at 1 by case analysis: the bad input of flow/checks/scan_enable.py
source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_ch
create_clock -name clk_ch -period 10000 [get_ports clk_ch]
set_clock_uncertainty -setup 67 [get_clocks clk_ch]
set_clock_uncertainty -hold 8 [get_clocks clk_ch]

# Test pins
# Shifting: every scan flop takes SI and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
# Test mode: the resets bypass their synchronizers.
set_case_analysis 1 [get_ports scan_mode]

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

# Ports, 3.0 ns in and out of the tester's cycle in each domain
set core_outside [at_mean_arrival clk_core]
set channel_outside [at_mean_arrival clk_ch]
set channel_inputs [get_ports {ch_data[*] ch_valid scan_in[8]}]
set channel_outputs [get_ports {ch_ready scan_out[8]}]
set core_inputs [get_ports {out_ready stat_ready scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {out_data[*] out_valid out_last stat_data[*] stat_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$channel_outside -max 3000 $channel_inputs
set_input_delay {*}$channel_outside -min 0 $channel_inputs
set_output_delay {*}$channel_outside -max 3000 $channel_outputs
set_output_delay {*}$channel_outside -min 0 $channel_outputs
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Resets
# With the synchronizers bypassed the resets reach the logic straight from
# the pins; they are held steady while shifting, so bound the path to one core
# period and drop its hold check, which has no clock to refer to.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_core_n rst_ch_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ch_n}]

# Clock-domain crossings
# Synchronizer flops are not on the chains, so their first stages still see
# the other domain while shifting; they keep the functional bound.
set sync_first_stages [get_pins -hierarchical {*u_sync*.stage1*/D}]
set_max_delay 1111 -ignore_clock_latency -to $sync_first_stages
set_false_path -hold -to $sync_first_stages
