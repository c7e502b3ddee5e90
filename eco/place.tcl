read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set new_cells [lmap inst [$block getInsts] { if {![$inst isPlaced]} { set inst } else continue }]
set start_cells [lmap inst [$block getInsts] { if {[$inst isPlaced]} { set inst } else continue }]

# first places
# Each new cell goes to the mean of the cells that share its signal nets, and the new
# cells follow one another for a few rounds, starting from the placed ones alone.
set where [dict create]
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_cells {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[$neighbour isPlaced]} {
          lassign [center $neighbour] nx ny
        } elseif {[dict exists $where [$neighbour getName]]} {
          lassign [dict get $where [$neighbour getName]] nx ny
        } else {
          continue
        }
        set x [expr {$x + $nx}]
        set y [expr {$y + $ny}]
        incr count
      }
    }
    if {$count > 0} {
      dict set where [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}

# room: the fill cells next to each first place go
set bin [expr {5 * $units}]
set fill_bins [dict create]
foreach other $start_cells {
  if {[[$other getMaster] getType] ne "CORE_SPACER"} continue
  set box [$other getBBox]
  for {set column [expr {[$box xMin] / $bin}]} {$column <= [$box xMax] / $bin} {incr column} {
    dict lappend fill_bins "$column [expr {[$box yMin] / $bin}]" $other
  }
}
set fill_removed [open $::env(REMOVED) a]
set window_x [expr {round(1.0 * $units)}]
set window_y [expr {round(0.1 * $units)}]
set gone [dict create]
foreach inst $new_cells {
  if {![dict exists $where [$inst getName]]} {
    error "eco place: [$inst getName] shares no net with a placed cell"
  }
  lassign [dict get $where [$inst getName]] x y
  set left [expr {round($x) - $window_x}]
  set right [expr {round($x) + $window_x}]
  set bottom [expr {round($y) - $window_y}]
  set top [expr {round($y) + $window_y}]
  for {set column [expr {$left / $bin}]} {$column <= $right / $bin} {incr column} {
    for {set row [expr {$bottom / $bin}]} {$row <= $top / $bin} {incr row} {
      if {![dict exists $fill_bins "$column $row"]} continue
      foreach other [dict get $fill_bins "$column $row"] {
        if {[dict exists $gone [$other getName]]} continue
        set box [$other getBBox]
        if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
          dict set gone [$other getName] $other
        }
      }
    }
  }
}
dict for {name inst} $gone {
  puts $fill_removed "$name [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
}
close $fill_removed
set start_cells [lmap inst [$block getInsts] { if {[$inst isPlaced]} { set inst } else continue }]

# every start cell stays where it is
set before [dict create]
foreach inst $start_cells {
  dict set before [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] ne "LOCKED"} {
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $new_cells {
  lassign [dict get $where [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

detailed_placement

set moved 0
foreach inst $start_cells {
  lassign [dict get $before [$inst getName]] status x y orient
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    incr moved
  }
  $inst setPlacementStatus $status
}
if {$moved > 0} {
  error "eco place: $moved start cells moved"
}
check_placement

set distance 0.0
foreach inst $new_cells {
  lassign [dict get $where [$inst getName]] x y
  lassign [center $inst] cx cy
  set distance [expr {max($distance, abs($cx - $x) + abs($cy - $y))}]
}
puts [format "eco place: %d new cells placed, at most %.1f um from their first places, %d fill cells taken out, no start cell moved" \
  [llength $new_cells] [expr {$distance / $units}] [dict size $gone]]
write_db $::env(OUTPUT_DB)
