# the tree evened out after it is built
# The tree builder leaves a few branches apart from the rest. Where CLOCK_TREE_EVEN_SKEW_PS
# is set, the router's own evening of a standing tree (tools/clock_tree.tcl) aims at that
# skew; it resizes and reconnects the tree's cells and adds none. It leaves small branches early, such as the registers that no gate clocks, which
# hang on the tree's upper nets: on each net, the registers that are clocked more than
# EARLY_CLOCK_PS ahead of the mean of all registers at the slow corner get a buffer ahead
# of them, and another while they stay that early. Only the layouts that set
# EARLY_CLOCK_PS run this.
# The early registers are looked at again once the repairs after the tree have resized
# its cells: the file runs twice, the evening only the first time.
# The evening judges the tree with the port delays counted from the built tree, so the SDC
# is read again first.
set block [ord::get_db_block]
if {![info exists ::clock_tree_evened]} {
  set ::clock_tree_evened 1
  set ::clock_tree_built 1
  source $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  if {[info exists ::env(CLOCK_TREE_EVEN_SKEW_PS)] && $::env(CLOCK_TREE_EVEN_SKEW_PS) ne ""} {
    source $::env(PROJECT_DIR)/tools/clock_tree.tcl
    tool_even_tree $::env(CLOCK_TREE_EVEN_SKEW_PS)
    estimate_parasitics -placement
  }
}

set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_masters [[$inst getMaster] getName] }
}

set sum 0.0
set count 0
set pins_of {}
foreach pin [all_registers -clock_pins -rise_clock [get_clocks core_clk]] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in $macro_masters} continue
  set arrival [get_property $pin arrival_max_rise]
  set sum [expr {$sum + $arrival}]
  incr count
  set inst [$block findInst [get_full_name $cell]]
  dict lappend pins_of [[[$inst findITerm CLK] getNet] getName] [list [get_full_name $pin] $arrival]
}
set mean [expr {$sum / $count}]
set bound [expr {$mean - $::env(EARLY_CLOCK_PS)}]
set dbu [$block getDbUnitsPerMicron]
set added 0
set nets 0
dict for {net entries} $pins_of {
  set pins {}
  foreach entry $entries {
    lassign $entry pin arrival
    if {$arrival < $bound} { lappend pins $pin }
  }
  if {![llength $pins]} continue
  incr nets
  for {set step 0} {$step < 3} {incr step} {
    set late {}
    foreach pin $pins {
      lappend late [get_property [get_pins $pin] arrival_max_rise]
    }
    if {[tcl::mathfunc::min {*}$late] >= $bound} break
    set first [$block findInst [get_full_name [get_cells -of_objects [get_pins [lindex $pins 0]]]]]
    lassign [$first getLocation] x y
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins $pins] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name early_clock_delay -net_name early_clock_delay]
    # the repairs that follow would take a buffer put in by hand out again
    set_dont_touch $buffer
    incr added
    estimate_parasitics -placement
  }
}
puts [format "clock tree evened: register mean %.1f ps at the slow corner, %d nets with early registers, %d buffers ahead of them" \
  $mean $nets $added]
detailed_placement
