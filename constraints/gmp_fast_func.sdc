# core_clk
create_clock -name core_clk -period 833 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memories have a typical view only, so they take 10% either way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {out_valid out_data* out_last}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# feature and list write ports
set write_inputs [get_ports {feat_valid feat_data* list_valid list_data*}]
set_input_delay {*}$core_outside -max 380 $write_inputs
set_input_delay {*}$core_outside -min 0 $write_inputs
set write_outputs [get_ports {feat_ready list_ready}]
set_output_delay {*}$core_outside -max 380 $write_outputs
set_output_delay {*}$core_outside -min 0 $write_outputs

# group output port
set_input_delay {*}$core_outside -max 470 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]
set group_outputs [get_ports {out_valid out_data* out_last}]
set_output_delay {*}$core_outside -max 470 $group_outputs
set_output_delay {*}$core_outside -min 0 $group_outputs

# register port
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$cfg_outside -max 2250 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$cfg_outside -max 2250 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# resets, cfg_rst_n with the budget of the register port
set_input_delay {*}$cfg_outside -max 2250 [get_ports cfg_rst_n]
set_input_delay {*}$cfg_outside -min 0 [get_ports cfg_rst_n]
# core_rst_n is asynchronous and enters a two-flop synchronizer, so it is bounded by one
# period from the pin instead of being timed to an edge
set_max_delay 833 -ignore_clock_latency -from [get_ports core_rst_n]
# no hold check on the asynchronous reset, which the synchronizer samples
set_false_path -hold -from [get_ports core_rst_n]

# test ports
set test_inputs [get_ports {scan_en test_mode scan_in*}]
# scan_en, test_mode and the scan inputs hold still in functional operation. They are left
# free for the flow, so that shift paths get hold repair, and bounded by one period.
set_max_delay 833 -ignore_clock_latency -from $test_inputs
# no hold check from the test inputs, which do not move in functional operation
set_false_path -hold -from $test_inputs
# the scan outputs are bounded the same way
set_max_delay 833 -ignore_clock_latency -to [get_ports scan_out*]
# no hold check to the scan outputs
set_false_path -hold -to [get_ports scan_out*]

# register port crossing
# The request and acknowledge pass two-flop synchronizers, and address, write data and
# read data are held stable under the four-phase handshake. Paths between the clocks are
# bounded by one core_clk period instead of being timed edge to edge.
set_max_delay 833 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# the same bound towards cfg_clk, for the acknowledge and the read data
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# no hold check into core_clk, which samples the held data only after the synchronized request
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# no hold check into cfg_clk, which samples the read data only after the synchronized acknowledge
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
