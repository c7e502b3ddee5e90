#!/usr/bin/env tclsh

if {[llength $argv] != 2} {
  puts stderr "usage: slvt_share.tcl DEF LIMIT_PCT"
  exit 2
}
lassign $argv def_file limit

# standard cells of the COMPONENTS section by threshold, taps, fill and decaps aside
set channel [open $def_file]
set inside 0
set counts [dict create L 0 R 0 SL 0]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*COMPONENTS\s+\d+} $line]} {
    set inside 1
  } elseif {[regexp {^\s*END\s+COMPONENTS} $line]} {
    break
  } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> threshold]} {
      dict incr counts $threshold
    }
  }
}
close $channel

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "slvt share: no standard cell in $def_file"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "slvt share: %d SLVT, %d LVT and %d RVT of %d cells, %.1f%% SLVT (limit %s%%)" \
  [dict get $counts SL] [dict get $counts L] [dict get $counts R] $total $share $limit]
if {$share > $limit} {
  puts "slvt share: FAIL"
  exit 1
}
puts "slvt share: pass"
