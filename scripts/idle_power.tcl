# usage: LEFS=".." LIBS=".." SDC=.. NETLIST=.. (SPEF=.. | DEF=.. PLATFORM_DIR=..)
#        FULL_VCD=.. IDLE_VCD=.. SCOPE=.. LIMIT_PCT=8 openroad -exit -no_init scripts/idle_power.tcl
# Without SPEF the parasitics are estimated from the placement in DEF.

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_verilog $::env(NETLIST)
  link_design gmp
  read_sdc $::env(SDC)
  read_spef $::env(SPEF)
  set parasitics "extracted from $::env(SPEF)"
} else {
  read_def $::env(DEF)
  read_sdc $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# Returns the power of the standard cells and of the memories in watts. The design's
# power comes in groups of four figures (internal, switching, leakage, total): the
# design, sequential, combinational, clock, macro and pad.
proc cell_power {} {
  set groups [sta::design_power [sta::cmd_scene]]
  set total [lindex $groups 3]
  set memories [lindex $groups 19]
  set pads [lindex $groups 23]
  return [list [expr {$total - $memories - $pads}] $memories]
}

set figures {}
foreach window {full idle} {
  read_vcd -scope $::env(SCOPE) $::env([string toupper $window]_VCD)
  report_power -digits 4
  if {$window eq "idle" && [info exists ::env(INSTANCE_REPORT)]} {
    report_power -instances [get_cells *] -digits 6 > $::env(INSTANCE_REPORT)
  }
  if {$window eq "full" && [info exists ::env(FULL_INSTANCE_REPORT)] && $::env(FULL_INSTANCE_REPORT) ne ""} {
    report_power -instances [get_cells *] -digits 6 > $::env(FULL_INSTANCE_REPORT)
  }
  lassign [cell_power] cells memories
  dict set figures $window $cells
  puts [format "%s load: standard cells %.3f mW, memories %.3f mW" $window [expr {$cells * 1e3}] [expr {$memories * 1e3}]]
}

set ratio [expr {100.0 * [dict get $figures idle] / [dict get $figures full]}]
set limit [expr {$::env(LIMIT_PCT) eq "none" ? "no limit" : "limit $::env(LIMIT_PCT)%"}]
puts [format "idle power: %.3f mW of %.3f mW at full load, %.1f%% (%s), parasitics %s" \
  [expr {[dict get $figures idle] * 1e3}] [expr {[dict get $figures full] * 1e3}] $ratio $limit $parasitics]
if {$::env(LIMIT_PCT) eq "none"} {
  puts "idle power: no limit at this corner"
} elseif {$ratio > $::env(LIMIT_PCT)} {
  puts "idle power: FAIL"
  exit 1
} else {
  puts "idle power: pass"
}
