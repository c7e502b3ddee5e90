#!/usr/bin/env tclsh

if {[llength $argv] < 3 || [llength $argv] > 4} {
  puts stderr "usage: scan_break.tcl CHAIN_REPORT NETLIST BROKEN_NETLIST ?CHAIN?"
  exit 2
}
lassign $argv report_file netlist_file broken_file chain
if {$chain eq ""} {
  set chain 0
}

# the scan flip-flop in the middle of the chain
set flops {}
set channel [open $report_file]
gets $channel
while {[gets $channel line] >= 0} {
  lassign $line line_chain position instance cell clock
  if {$line_chain == $chain && [string match SDF* $cell]} {
    lappend flops $instance
  }
}
close $channel
if {[llength $flops] < 2} {
  error "$report_file: chain $chain has fewer than two scan flip-flops"
}
set victim [string map {\\ ""} [lindex $flops [expr {[llength $flops] / 2}]]]

# Tie its scan input low, so that the chain holds a constant from there on.
set channel [open $netlist_file]
set text [read $channel]
close $channel
if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $victim]} {
  set written $victim
} else {
  set written "\\$victim "
}
set start [string first " $written" $text]
if {$start < 0} {
  error "$netlist_file: instance $victim not found"
}
set end [string first ";" $text $start]
set instance_text [string range $text $start $end]
if {![regsub {\.SI\([^)]*\)} $instance_text {.SI(1'b0)} cut_text]} {
  error "$netlist_file: instance $victim has no SI connection"
}
file mkdir [file dirname $broken_file]
set channel [open $broken_file w]
puts -nonewline $channel [string replace $text $start $end $cut_text]
close $channel
puts "scan chain $chain cut at the scan input of $victim"
