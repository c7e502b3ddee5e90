# usage: DATABASE=6_final.odb LIBS="..." SDC=func.sdc SPEF=final.spef CORNER=slow OUTPUT=file
# The frozen routed layout under the patched functional SDC at one corner. The patch
# changes the timing of cfg_rst_n alone, so the layout must meet its bound from the pin
# with no hold check left on it, and every other check must still be met.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set corner $::env(CORNER)
set faults {}
set reset [get_ports cfg_rst_n]

# the reset's bound from the pin
set setup_paths [find_timing_paths -from $reset -path_delay max -group_path_count 100]
if {[llength $setup_paths] == 0} {
  lappend faults "no setup check from cfg_rst_n"
  set reset_slack none
} else {
  set reset_slack [format %.1f [get_property [lindex $setup_paths 0] slack]]
  if {$reset_slack < 0} {
    lappend faults "cfg_rst_n misses its bound by [expr {-$reset_slack}] ps"
  }
}
set reset_required none
foreach path $setup_paths {
  set required [format %.1f [get_property $path required]]
  if {$reset_required eq "none" || $required < $reset_required} {
    set reset_required $required
  }
}

# no hold check from the reset
set hold_paths [find_timing_paths -from $reset -path_delay min -group_path_count 100]
foreach path $hold_paths {
  lappend faults "hold check from cfg_rst_n to [get_full_name [get_property $path endpoint]]"
}

# every other check
set setup [format %.1f [worst_slack -max]]
set hold [format %.1f [worst_slack -min]]
if {$setup < 0} {
  lappend faults "setup slack $setup ps"
}
if {$hold < 0} {
  lappend faults "hold slack $hold ps"
}

set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
set report [open $::env(OUTPUT) w]
puts $report "corner $corner"
puts $report "cfg_rst_n paths [llength $setup_paths], worst slack $reset_slack ps, required $reset_required ps, hold checks [llength $hold_paths]"
puts $report "design setup $setup ps, hold $hold ps"
foreach fault $faults {
  puts $report "fault: $fault"
}
puts $report "reset timing: $verdict"
close $report
report_checks -from $reset -path_delay max -format full_clock_expanded -digits 1
puts "reset timing $corner: $verdict"
if {$verdict ne "PASS"} {
  exit 1
}
