# The router's own commands that the clock-tree hooks of the flow use, as procedures that
# the hooks call by their own names. Sourced by flow/memory_clocks.tcl and
# flow/clock_tree_even.tcl.

# late rising arrival of core_clk at a pin in one corner of the session, in ps
proc tool_late_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text - value]} {
    error "tool_late_arrival: no arrival at [get_full_name $pin] in $text"
  }
  return $value
}

# the router's evening of the standing tree, aimed at a skew in ps and judged by skew alone
proc tool_even_tree {skew_ps} {
  repair_clock_tree -max_skew $skew_ps -no_timing -judge_by skew -rounds 4 -more_rounds
}
