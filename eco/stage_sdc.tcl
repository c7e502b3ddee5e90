# usage: tclsh eco/stage_sdc.tcl ROUTED.sdc PATCHED.sdc OUT.sdc
# The routed database's SDC, as the flow wrote it, with its two port delays of cfg_rst_n
# replaced by the patched SDC's exceptions from that pin. The flow's reference pins of
# every other port stay as they were.
lassign $argv routed_sdc patched_sdc out_sdc

set channel [open $routed_sdc]
set routed [split [read $channel] "\n"]
close $channel
set kept {}
set dropped 0
foreach line $routed {
  if {[regexp {^set_input_delay .*\[get_ports \{cfg_rst_n\}\]$} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}

set channel [open $patched_sdc]
set added {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^set_(max_delay|false_path) .*-from \[get_ports cfg_rst_n\]$} $line]} {
    lappend added $line
  }
}
close $channel

if {$dropped != 2 || [llength $added] != 2} {
  puts stderr "stage_sdc: $dropped port delays of cfg_rst_n in $routed_sdc and [llength $added] exceptions in $patched_sdc, not 2 and 2"
  exit 1
}

set channel [open $out_sdc w]
puts $channel [string trimright [join $kept "\n"] "\n"]
puts $channel "# cfg_rst_n, from the ECO's constraints"
foreach line $added {
  puts $channel $line
}
close $channel
puts "stage_sdc: 2 port delays of cfg_rst_n replaced by [join $added {; }]"
