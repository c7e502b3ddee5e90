#!/usr/bin/env tclsh

if {[llength $argv] != 3} {
  puts stderr "usage: change_gate.tcl NETLIST OUTPUT PORT"
  exit 2
}
lassign $argv netlist_file output_file port

set channel [open $netlist_file]
set text [read $channel]
close $channel

# The buffer or inverter that drives the port turns into the other, so the port
# is inverted and every pin stays connected.
set pattern "\\m(BUF|INV)x\\w+_ASAP7_75t_(R|L|SL)\\s+\\S+\\s*\\(\[^;\]*\\.Y\\(\\s*[string map {\[ \\\[ \] \\\]} $port]\\s*\\)"
if {![regexp -indices $pattern $text match kind threshold]} {
  error "$netlist_file: no buffer or inverter drives $port"
}
set old [string range $text [lindex $match 0] [expr {[string first " " $text [lindex $match 0]] - 1}]]
set new [expr {[string range $text {*}$kind] eq "BUF" ? "INV" : "BUF"}]x2_ASAP7_75t_[string range $text {*}$threshold]
set text [string replace $text [lindex $match 0] [expr {[lindex $match 0] + [string length $old] - 1}] $new]

set channel [open $output_file w]
puts -nonewline $channel $text
close $channel
puts "driver of $port changed from $old to $new"
