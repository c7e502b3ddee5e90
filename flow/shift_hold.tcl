# hold from the scan inputs and the core reset
# These inputs are timed in shift from the mean clock arrival, but the functional SDC
# checks no hold from them. They are given that timing for one hold repair and lose it
# again after it. A chain that begins on a cfg_clk register is reached from core_clk's
# arrival, since both clocks run in step in shift, so the hold exception between the
# two clocks is lifted for the repair as well.
set shift_inputs [get_ports {scan_in* core_rst_n}]
set arrival [at_mean_arrival core_clk]
unset_path_exceptions -hold -from $shift_inputs
unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_input_delay -min 0 {*}$arrival $shift_inputs
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
unset_input_delay -min -clock core_clk $shift_inputs
set_false_path -hold -from $shift_inputs
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
