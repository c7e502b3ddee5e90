#!/usr/bin/env tclsh

if {[llength $argv] != 3} {
  puts stderr "usage: remove_port.tcl NETLIST OUTPUT PORT"
  exit 2
}
lassign $argv netlist_file output_file port

set channel [open $netlist_file]
set text [read $channel]
close $channel

# header, declaration and pin connections of the port
set word [string map {\[ \\\[ \] \\\]} $port]
set removed 0
incr removed [regsub -all "(\\(\[^;\]*?)\\s*,?\\s*\\m${word}\\M\\s*(\[,)\])" $text {\1\2} text]
regsub {\(\s*,} $text ( text
incr removed [regsub -all -line "^\\s*output\\s+(\\\[\[^\]\]*\\\]\\s*)?${word}\\s*;\\s*\n" $text "" text]
regsub -all -line "^\\s*wire\\s+(\\\[\[^\]\]*\\\]\\s*)?${word}\\s*;\\s*\n" $text "" text
incr removed [regsub -all -line "^\\s*assign\\s+${word}(\\\[\\d+\\\])?\\s*=\\s*\[^;\]*;\\s*\n" $text "" text]
incr removed [regsub -all "\\.(\\w+)\\(\\s*${word}(\\\[\\d+\\\])?\\s*\\)" $text {.\1()} text]
if {$removed < 3} {
  error "$netlist_file: output $port not found"
}

set channel [open $output_file w]
puts -nonewline $channel $text
close $channel
