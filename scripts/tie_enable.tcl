#!/usr/bin/env tclsh

if {[llength $argv] != 3} {
  puts stderr "usage: tie_enable.tcl NETLIST GATE_INSTANCE OUTPUT"
  exit 2
}
lassign $argv netlist_file gate output_file

set channel [open $netlist_file]
set text [read $channel]
close $channel

# the gate's enable pin tied high, as a mutant that holds the gate open
set pattern "(\\\\[string map {[ \\[ ] \\] . \\.} $gate] +\\(\\.ENA\\()(\[^)\]+)\\)"
if {![regsub $pattern $text {\11'b1)} text]} {
  puts stderr "$netlist_file: no clock gate $gate"
  exit 1
}

set channel [open $output_file w]
puts -nonewline $channel $text
close $channel
