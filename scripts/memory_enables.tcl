#!/usr/bin/env tclsh

if {[llength $argv] != 2} {
  puts stderr "usage: memory_enables.tcl NETLIST OUTPUT"
  exit 2
}
lassign $argv netlist_file output_file

set channel [open $netlist_file]
set text [read $channel]
close $channel

# clock pin and the enable that it samples, by memory cell
set memory_pins {
  fakeram_256x64 {{clk ce_in}}
  fakeregfile_128x64 {{rclk ren_in} {wclk wen_in}}
}

# A net is kept as written, and an escaped name keeps the space that ends it.
proc pin_net {body pin} {
  if {![regexp "\\.${pin}\\((\[^()\]*)\\)" $body match net]} {
    return ""
  }
  set net [string trim $net]
  if {[string index $net 0] eq "\\"} {
    append net " "
  }
  return $net
}

proc set_pin {body pin net} {
  regsub "\\.${pin}\\(\[^()\]*\\)" $body ".${pin}($net)" body
  return $body
}

# new nets and cells are numbered under names that the netlist must not hold yet
foreach base {memory_gate_enable memory_gate_or memory_enable memory_enable_and} {
  if {[regexp "\\m${base}_\\d" $text]} {
    error "$netlist_file: $base is in use"
  }
}

# clock gates by the net of their gated clock
set gates [dict create]
foreach {match cell instance body} [regexp -all -inline {\n\s*(ICG\w+)\s+(\\\S+|\w+)\s*\(\s*(\.[^;]*)\);} $text] {
  dict set gates [string trim [pin_net $body GCLK]] [list [string trim $instance] [pin_net $body CLK] [pin_net $body ENA] [pin_net $body SE]]
}

# Each memory behind a gate takes the free clock, and its enable is ANDed with the gate's
# own enable, ENA or SE, so that it samples in the cycles that the gate passes.
set cells {}
set declarations {}
set gate_enable [dict create]
set replacements {}
set enables 0
set pattern "\\n\\s*([join [dict keys $memory_pins] |])\\s+(\\\\\\S+|\\w+)\\s*\\(\\s*(\\.\[^;\]*)\\);"
foreach {range cell_range instance_range body_range} [regexp -all -inline -indices $pattern $text] {
  set cell [string range $text {*}$cell_range]
  set instance [string trim [string range $text {*}$instance_range]]
  set body [string range $text {*}$body_range]
  set edits {}
  foreach pair [dict get $memory_pins $cell] {
    lassign $pair clock_pin enable_pin
    set clock_net [string trim [pin_net $body $clock_pin]]
    if {![dict exists $gates $clock_net]} {
      continue
    }
    lassign [dict get $gates $clock_net] gate free_clock enable test_enable
    if {![dict exists $gate_enable $gate]} {
      set index [dict size $gate_enable]
      set net memory_gate_enable_$index
      set or_instance memory_gate_or_$index
      lappend declarations "  wire $net;"
      lappend cells "  OR2x2_ASAP7_75t_R $or_instance (\n    .A($enable),\n    .B($test_enable),\n    .Y($net)\n  );"
      dict set gate_enable $gate $net
    }
    set net memory_enable_$enables
    set and_instance memory_enable_and_$enables
    incr enables
    lappend declarations "  wire $net;"
    lappend cells "  AND2x2_ASAP7_75t_R $and_instance (\n    .A([pin_net $body $enable_pin]),\n    .B([dict get $gate_enable $gate]),\n    .Y($net)\n  );"
    set body [set_pin $body $clock_pin $free_clock]
    set body [set_pin $body $enable_pin $net]
    lappend edits "$clock_pin from $gate"
  }
  if {$edits ne {}} {
    set replacements [linsert $replacements 0 $body_range $body]
    puts "$instance: [join $edits {, }]"
  }
}
if {$replacements eq {}} {
  error "$netlist_file: no memory behind a clock gate"
}

# from the end, so that the ranges of earlier cells stay valid
foreach {body_range body} $replacements {
  set text [string replace $text {*}$body_range $body]
}

# new cells at the end of the module, and their nets ahead of the first use
set end [string last "\nendmodule" $text]
set text "[string range $text 0 $end][join $cells \n]\nendmodule\n"
if {![regexp -indices -line {^\s*wire\s} $text first_wire]} {
  error "$netlist_file: no wire declared"
}
set start [lindex $first_wire 0]
set text "[string range $text 0 [expr {$start - 1}]][join $declarations \n]\n[string range $text $start end]"

set channel [open $output_file w]
puts -nonewline $channel $text
close $channel
puts "[expr {[llength $replacements] / 2}] memories moved to the free clock"
