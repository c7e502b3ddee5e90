# views at both corners
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set out $::env(REPORT_DIR)
write_def $::env(OUTPUT)
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)

# constraints that leave an end untimed
# Ports that the SDC bounds by set_max_delay alone (BOUNDED_PORTS) have no input delay,
# so they and the ends that only they reach or end at are passed over here.
proc excused {name} {
  foreach pattern $::env(BOUNDED_PORTS) {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc listed {report} {
  set names {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} { lappend names $name }
  }
  return $names
}

# Pins of tied spare cells have no clock and no path, and are counted apart.
source [file join [file dirname [info script]] .. flow spare_cells.tcl]
proc spare_pin {name} {
  set inst [[ord::get_db_block] findInst [file dirname $name]]
  expr {$inst ne "NULL" && [spare_tied $inst]}
}
set spare_pins 0

check_setup -verbose > $out/check_setup.rpt
set gaps {}
with_output_to_variable report { check_setup -verbose -no_input_delay }
foreach name [listed $report] {
  if {![excused $name]} { lappend gaps "input $name has no delay" }
}
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
foreach name [listed $report] {
  if {[spare_pin $name]} {
    incr spare_pins
    continue
  }
  set starts [get_fanin -to [get_pins -quiet $name] -startpoints_only -flat]
  set others {}
  foreach start $starts {
    if {![excused [get_full_name $start]]} { lappend others $start }
  }
  if {![llength $starts] || [llength $others]} {
    lappend gaps "end $name is untimed"
  }
}
with_output_to_variable report { check_setup -verbose -no_output_delay }
foreach name [listed $report] {
  if {![excused $name]} { lappend gaps "output $name has no delay" }
}
with_output_to_variable report { check_setup -verbose -no_clock }
foreach name [listed $report] {
  if {[spare_pin $name]} {
    incr spare_pins
  } else {
    lappend gaps "register pin $name has no clock"
  }
}
with_output_to_variable report {
  check_setup -verbose -multiple_clock -loops -generated_clocks
}
if {[string trim $report] ne ""} { lappend gaps [string trim $report] }

# timing
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 > $out/hold_paths.rpt
report_failing_paths -format tsv -max_count 200 -file $out/failing_paths.tsv
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]

# cells and area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set physical 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    incr physical
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# congestion estimate from a trial global route
set routable [check_routability -report_file $out/congestion.rpt]

set summary [open $out/summary.txt w]
puts $summary "cells $cells"
puts $summary "taps $physical"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "core_area_um2 [format %.1f $core_area]"
puts $summary "utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]"
puts $summary "setup_wns_ps [format %.1f $setup_wns]"
puts $summary "setup_tns_ps [format %.1f $setup_tns]"
puts $summary "hold_wns_ps [format %.1f $hold_wns]"
puts $summary "hold_tns_ps [format %.1f $hold_tns]"
puts $summary "routable $routable"
puts $summary "spare_pins_untimed $spare_pins"
close $summary

# a copy without the scan outputs, which the RTL ties low, for the equivalence check
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_NO_SCAN)

if {[llength $gaps]} {
  puts [join [lrange $gaps 0 50] "\n"]
  error "place_report: the constraints leave ends untimed, see $out/check_setup.rpt"
}
