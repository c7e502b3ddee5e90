# usage: DATABASE=final.odb LIBS="..." SDC=func.sdc SPEF=final.spef PARASITICS=... OUTPUT=file
# Worst slack, load count and load spread of the high-fanout pipeline registers of the
# routed design, by group, with the copies that the cloning stage made.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PARASITICS)
read_spef $::env(SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# loads behind buffers and inverters
proc loads_behind {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      lappend loads {*}[loads_behind [[$inst getFirstOutput] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc span_um {loads} {
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    if {!$found} {
      lassign [[$load getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    return 0.0
  }
  expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
               + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}
}
set ::dbu $dbu

set groups {
  "broadcast data"        {bank*.u_bank.read_data*}
  "group tags and valids" {bank*.u_bank.read_slot* bank*.u_bank.read_centroid* bank*.u_bank.read_valid*}
  "scale-table outputs"   {u_requant.m_q* u_requant.s_q* u_requant.z_q*}
  "finish token"          {u_scheduler.token_*}
}

set out [open $::env(OUTPUT) w]
puts $out [format "%-22s %9s %7s %11s %9s %12s" group registers copies worst_ps most_loads most_span_um]
foreach {name patterns} $groups {
  set registers 0
  set copies 0
  set worst ""
  set most_loads 0
  set most_span 0.0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    set plain [string map {\\ ""} $inst_name]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $plain]} { set matched 1 }
    }
    if {!$matched || ![string match SDFH* [[$inst getMaster] getName]]} continue
    incr registers
    if {[string match *_copy* $plain]} { incr copies }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} continue
    set loads [loads_behind $net]
    set most_loads [expr {max($most_loads, [llength $loads])}]
    set most_span [expr {max($most_span, [span_um $loads])}]
    set slack [get_property [get_pins $inst_name/QN] slack_max]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$registers == 0} {
    error "clone report: no register matches the group $name"
  }
  puts $out [format "%-22s %9d %7d %11.1f %9d %12.1f" $name $registers $copies $worst $most_loads $most_span]
}
close $out
