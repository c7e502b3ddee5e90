# usage: DATABASE=db CORNER=slow LIBS="..." SDC=func.sdc PARASITICS=rc.tcl [SPEF=final.spef] OUTPUT=clock.txt
# Latency is the late arrival of the rising edge at each register clock pin, taken over
# every register of a clock, those behind clock gates included. One corner a session.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PARASITICS)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set ::block [ord::get_db_block]
set corner $::env(CORNER)

proc stats {values} {
  set count [llength $values]
  if {!$count} { return [list 0 0 0 0] }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  list $count $low $mean $high
}

proc line {name values} {
  lassign [stats $values] count low mean high
  format "%-46s %6d %8.1f %8.1f %8.1f %8.1f" $name $count $low $mean $high [expr {$high - $low}]
}

# Returns the clock gate whose output reaches the pin through buffers and inverters, or "".
proc gate_of {pin} {
  set net [get_full_name [get_nets -of_objects $pin]]
  while 1 {
    set driver ""
    foreach iterm [[$::block findNet $net] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { return [$driver getName] }
    if {![regexp {^(BUF|INV)} $master]} { return "" }
    set net [[[$driver findITerm A] getNet] getName]
  }
}

# registers on port paths, but for the ports bounded by set_max_delay alone (BOUNDED_PORTS)
set timed_ports {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  set bounded 0
  foreach pattern $::env(BOUNDED_PORTS) {
    if {[string match $pattern $name]} { set bounded 1 }
  }
  if {!$bounded} { lappend timed_ports $port }
}
set at_ports {}
foreach pin [concat [get_fanin -to [get_ports $timed_ports] -startpoints_only -flat] \
                    [get_fanout -from [get_ports $timed_ports] -endpoints_only -flat]] {
  if {![catch {get_cells -of_objects $pin} cell] && [llength $cell]} {
    lappend at_ports [get_full_name $cell]
  }
}
set at_ports [lsort -unique $at_ports]

set macro_masters {}
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_masters [[$inst getMaster] getName] }
}

set report [open $::env(OUTPUT) w]
puts $report "corner $corner, latency in ps"
puts $report [format "%-46s %6s %8s %8s %8s %8s" group registers least mean most skew]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set all {}
  set macros {}
  set by_gate {}
  set ports {}
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $macro_masters} {
      lappend macros [list [get_full_name $pin] $arrival]
      continue
    }
    lappend all $arrival
    dict lappend by_gate [gate_of $pin] $arrival
    if {[get_full_name $cell] in $at_ports} {
      lappend ports $arrival
    }
  }
  puts $report [line "$name, every register" $all]
  puts $report [line "$name, registers on port paths" $ports]
  foreach gate [lsort [dict keys $by_gate]] {
    set label [expr {$gate eq "" ? "ungated" : [string map {\\ ""} $gate]}]
    puts $report [line "  $label" [dict get $by_gate $gate]]
  }
  lassign [stats $all] count low mean high
  foreach entry $macros {
    lassign $entry pin arrival
    puts $report [format "  %-44s %8.1f, %+.1f from the register mean" [string map {\\ ""} $pin] $arrival [expr {$arrival - $mean}]]
  }
}

# clock pin slew
set worst 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts $report [format "worst register clock pin slew %.1f ps at %s" $worst $worst_pin]
close $report
