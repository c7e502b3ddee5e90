define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PARASITICS)
estimate_parasitics -placement
set block [ord::get_db_block]

# Only the new cells and the nets whose pins changed may be sized or buffered. The start
# cells keep their masters and places, and their own nets keep their wires.
set touched [dict create]
set channel [open $::env(TOUCHED)]
foreach name [split [string trim [read $channel]] \n] {
  dict set touched $name 1
}
close $channel
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}
set held_cells {}
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]] || [$inst getName] in $::env(ADDED_CELLS)} continue
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net getSigType] ne "SIGNAL"} continue
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

# start cells locked before any repair, which legalizes as it goes
set before [dict create]
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]] || [$inst getName] in $::env(ADDED_CELLS)} continue
  if {![dict exists $start_cells [$inst getName]]} continue
  dict set before [$inst getName] [list $inst [$inst getPlacementStatus] [$inst getLocation]]
  $inst setPlacementStatus LOCKED
}

report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
report_worst_slack -max
report_worst_slack -min

foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# the sized and new cells are legalized around the start cells
detailed_placement
set moved 0
dict for {name entry} $before {
  lassign $entry inst status location
  if {[$inst getLocation] ne $location} {
    incr moved
  }
  $inst setPlacementStatus $status
}
if {$moved > 0} {
  error "eco repair: $moved start cells moved"
}
check_placement

# nets of the cells that repair added go to the router
set channel [open $::env(TOUCHED) a]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      puts $channel [$net getName]
    }
  }
}
close $channel
write_db $::env(OUTPUT_DB)
