set block [ord::get_db_block]
set ::clone_dbu [$block getDbUnitsPerMicron]
set period [get_property [get_clocks core_clk] period]

# A register is copied when its worst path leaves less than a quarter of the period and
# its output reaches at least 8 loads through buffers, spread over more than the span,
# or at least 24 loads anywhere.
set ::clone_least_loads 8
set ::clone_many_loads 24
set ::clone_span_um 40.0
set clone_slack [expr {0.25 * $period}]
set ::clone_most_groups 4

estimate_parasitics -placement

# Returns the load pins behind a net through buffers, and the buffers passed.
proc loads_behind {net} {
  set loads {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      lappend buffers $inst
      lassign [loads_behind [[$inst getFirstOutput] getNet]] more passed
      lappend loads {*}$more
      lappend buffers {*}$passed
    } else {
      lappend loads $iterm
    }
  }
  list $loads $buffers
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list $x $y
}

proc span_of {loads} {
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [pin_xy $load] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
       [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Halves the loads across the longer side of their box until each group is small, or
# close together and not many.
proc split_loads {loads groups} {
  lassign [span_of $loads] dx dy
  set count [llength $loads]
  if {$groups < 2 || $count < $::clone_least_loads
      || ($count < $::clone_many_loads && ($dx + $dy) / $::clone_dbu < $::clone_span_um)} {
    return [list $loads]
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set keyed [lmap load $loads { list [lindex [pin_xy $load] $axis] $load }]
  set sorted [lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }]
  set half [expr {[llength $sorted] / 2}]
  concat [split_loads [lrange $sorted 0 $half-1] [expr {$groups / 2}]] \
         [split_loads [lrange $sorted $half end] [expr {$groups / 2}]]
}

proc centre_of {loads} {
  set sx 0
  set sy 0
  foreach load $loads {
    lassign [pin_xy $load] x y
    incr sx $x
    incr sy $y
  }
  list [expr {$sx / [llength $loads]}] [expr {$sy / [llength $loads]}]
}

# registers to copy, from placed timing
set chosen {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[spare_tied $inst]} continue
  if {[llength [get_property [get_pins [$inst getName]/CLK] clocks]] == 0} {
    error "clone: [$inst getName] has no clock"
  }

  # The cfg_clk registers start the register port's crossings, which the crossing check
  # follows register by register, so only core_clk registers are copied.
  if {[get_full_name [get_property [get_pins [$inst getName]/CLK] clocks]] ne "core_clk"} continue
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} continue
  lassign [loads_behind $net] loads buffers
  if {[llength $loads] < $::clone_least_loads} continue
  lassign [span_of $loads] dx dy
  if {[llength $loads] < $::clone_many_loads && ($dx + $dy) / $::clone_dbu < $::clone_span_um} continue
  set slack [get_property [get_pins [$inst getName]/QN] slack_max]
  if {$slack > $clone_slack} continue
  lappend chosen [list $inst $buffers]
}
puts "clone: [llength $chosen] registers to copy"

# Each chosen register loses the buffers on its output, which repair_design places anew
# for the split nets.
set unbuffered {}
foreach entry $chosen {
  lappend unbuffered {*}[lindex $entry 1]
}
set unbuffered [lsort -unique $unbuffered]
if {[llength $unbuffered]} {
  remove_buffers $unbuffered
}

# copies, one for each group of loads but the group nearest the register
set copies {}
foreach entry $chosen {
  set inst [lindex $entry 0]
  set net [[$inst findITerm QN] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set groups [split_loads $loads $::clone_most_groups]
  if {[llength $groups] < 2} continue

  # the register keeps the group nearest to it and any scan input it drives
  lassign [$inst getLocation] rx ry
  set nearest 0
  set best ""
  for {set i 0} {$i < [llength $groups]} {incr i} {
    lassign [centre_of [lindex $groups $i]] cx cy
    set distance [expr {abs($cx - $rx) + abs($cy - $ry)}]
    foreach load [lindex $groups $i] {
      if {[[$load getMTerm] getName] eq "SI"} { set distance -1 }
    }
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $i
    }
  }

  set number 0
  for {set i 0} {$i < [llength $groups]} {incr i} {
    if {$i == $nearest} continue
    incr number
    set group [lindex $groups $i]
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$number"]
    foreach pin {CLK D SE SI} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block "[$net getName]_copy$number"]
    [$copy findITerm QN] connect $copy_net
    foreach load $group {
      $load disconnect
      $load connect $copy_net
    }
    lassign [centre_of $group] cx cy
    $copy setLocation $cx $cy
    $copy setPlacementStatus PLACED
    lappend copies [list $inst $copy [llength $group]]
  }
}
global_connect
puts "clone: [llength $copies] copies made"

# buffers for the split nets, then legal places
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# clone list with the slack through each copy
set report [open $::env(REPORTS_DIR)/clones.txt w]
puts $report "register copy loads slack_ps"
foreach entry $copies {
  lassign $entry inst copy count
  set slack [get_property [get_pins [$copy getName]/QN] slack_max]
  puts $report "[$inst getName] [$copy getName] $count [format %.1f $slack]"
}
close $report
