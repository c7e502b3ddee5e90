# extracted parasitics at each corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set out $::env(REPORTS_DIR)
set summary [open $out/final_summary.txt w]
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -corner $corner -group_path_count 20 -fields {fanout cap slew} -digits 1 \
    > $out/final_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 20 -fields {fanout cap slew} -digits 1 \
    > $out/final_hold_$corner.rpt
  puts $summary "setup_wns_${corner}_ps [format %.1f [worst_slack -max -corner $corner]]"
  puts $summary "setup_tns_${corner}_ps [format %.1f [total_negative_slack -max -corner $corner]]"
  puts $summary "hold_wns_${corner}_ps [format %.1f [worst_slack -min -corner $corner]]"
  puts $summary "hold_tns_${corner}_ps [format %.1f [total_negative_slack -min -corner $corner]]"
}

# cells and area, without fill and taps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]"
close $summary

# clone list with the worst slack through each copy on the extracted design
set clones [open $out/clones.txt]
set final [open $out/clones_final.txt w]
gets $clones
puts $final "register copy loads slack_slow_ps"
while {[gets $clones line] >= 0} {
  lassign $line register copy loads
  set pin [get_pins -quiet $copy/QN]
  set slack [expr {[llength $pin] ? [format %.1f [get_property $pin slack_max]] : "removed"}]
  puts $final "$register $copy $loads $slack"
}
close $clones
close $final
