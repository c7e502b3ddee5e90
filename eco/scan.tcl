read_db $::env(INPUT_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# chains of the start database
set chains [dict create]
set channel [open $::env(CHAIN_REPORT)]
gets $channel
while {[gets $channel line] >= 0} {
  lassign $line chain position name cell clock
  regexp {^\S+\s+\S+\s+(.*)$} $line -> text
  dict lappend chains $chain [list $name $cell $clock $text]
}
close $channel

proc flops {members} {
  llength [lmap member $members { if {[string match SDF* [lindex $member 1]]} { set member } else continue }]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set touched [open $::env(TOUCHED) a]
set scan_enable [[$block findBTerm scan_en] getNet]
set channel [open $::env(ADDED)]
set added [lmap line [split [string trim [read $channel]] \n] { lindex $line 0 }]
close $channel

foreach name $added {
  # scan twin of the same size and threshold, as the flow's scan swap makes
  set inst [$block findInst $name]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
    error "eco scan: $name is a [[$inst getMaster] getName], not a DFFHQN"
  }
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable

  # The flip-flop will be placed beside the other loads of its clock gate, so it joins
  # the chain at the nearest flip-flop of a shortest chain that holds core_clk alone.
  set clock_net [dict get $nets CLK]
  set x 0
  set y 0
  set count 0
  foreach iterm [$clock_net getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || ![$other isPlaced]} continue
    lassign [center $other] cx cy
    incr x $cx
    incr y $cy
    incr count
  }
  if {$count == 0} {
    error "eco scan: the clock net of $name has no placed cell"
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]

  set shortest [tcl::mathfunc::min {*}[lmap {chain members} $chains { flops $members }]]
  set best ""
  dict for {chain members} $chains {
    if {[flops $members] != $shortest} continue
    if {[llength [lsearch -all -inline -not -index 2 $members core_clk]] > 0} continue
    set position 0
    foreach member $members {
      lassign [center [$block findInst [lindex $member 0]]] mx my
      set distance [expr {abs($mx - $x) + abs($my - $y)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $chain $position $distance]
      }
      incr position
    }
  }
  lassign $best chain position distance

  # splice: the chosen flip-flop's output to the new SI, the new QN to what followed
  set members [dict get $chains $chain]
  set previous [$block findInst [lindex $members $position 0]]
  set previous_net [[$previous findITerm QN] getNet]
  set new_net [dict get $nets QN]
  [$inst findITerm SI] connect $previous_net
  if {$position == [llength $members] - 1} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    $bterm disconnect
    $bterm connect $new_net
  } else {
    set next [[$block findInst [lindex $members [expr {$position + 1}] 0]] findITerm SI]
    $next disconnect
    $next connect $new_net
  }
  foreach net [list $previous_net $new_net $scan_enable] {
    puts $touched [$net getName]
  }
  dict set chains $chain [linsert $members [expr {$position + 1}] [list $name [[$inst getMaster] getName] core_clk "$name [[$inst getMaster] getName] core_clk"]]
  puts [format "eco scan: %s joins chain %d after %s, %.1f um from it" $name $chain [lindex $members $position 0] \
    [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}
close $touched

# chain lengths still differ by one at most
set lengths [lmap {chain members} $chains { flops $members }]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "eco scan: chain lengths $lengths differ by more than one"
}

set report [open $::env(CHAIN_OUTPUT) w]
puts $report "chain position instance cell clock"
dict for {chain members} $chains {
  set position 0
  foreach member $members {
    puts $report "$chain $position [lindex $member 3]"
    incr position
  }
}
close $report

global_connect
puts "eco scan: chain lengths [lsort -integer -unique $lengths]"
write_db $::env(OUTPUT_DB)
