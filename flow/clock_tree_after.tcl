set block [ord::get_db_block]

# cfg_clk delayed to the latency of core_clk
# In scan shift both clocks come from the tester in step, and their registers pass data
# to each other, so the cfg_clk tree is lengthened at its root by buffers until its mean
# latency at the slow corner comes within 10 ps of that of core_clk.
set ::macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend ::macro_masters [[$inst getMaster] getName] }
}

proc mean_latency {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $::macro_masters} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$sum / $count}
}

estimate_parasitics -placement
set delay_cell BUFx2_ASAP7_75t_L
set cfg_port [$block findBTerm cfg_clk]
for {set step 1} {$step <= 20} {incr step} {
  set gap [expr {[mean_latency core_clk] - [mean_latency cfg_clk]}]
  if {$gap < 10} break
  lassign [[[lindex [[$cfg_port getNet] getITerms] 0] getInst] getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $delay_cell -net [get_nets [[$cfg_port getNet] getName]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name cfg_clock_delay -net_name cfg_clock_delay
  estimate_parasitics -placement
}
puts "clock tree: cfg_clk delayed by [expr {$step - 1}] buffers, [format %.1f $gap] ps behind core_clk"
detailed_placement

# the tree evened out, where the layout's configuration asks for it
if {[info exists ::env(EARLY_CLOCK_PS)] && $::env(EARLY_CLOCK_PS) ne ""} {
  source $::env(PROJECT_DIR)/flow/clock_tree_even.tcl
}

# memory clocks against their write-data registers, where the layout's configuration
# asks for it
if {[info exists ::env(MEMORY_CLOCK_WINDOW_PS)] && $::env(MEMORY_CLOCK_WINDOW_PS) ne ""} {
  source $::env(PROJECT_DIR)/flow/memory_clocks.tcl
}

# port budgets against the built tree
# The SDC is read again so that the port delays count from the registers' mean clock
# arrival, which at_mean_arrival gives only once the tree is built.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# memory-input hold on the short branches
# The memories need 50 ps of hold, and a hold cell on the net at a memory pin delays the
# late address path from the scheduler too. Hold is repaired first with a setup margin,
# so that the cells go onto the branches from the load and centroid registers, which have
# time to spare.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(MEMORY_HOLD_SETUP_MARGIN)

repair_timing_helper

source $::env(PROJECT_DIR)/flow/shift_hold.tcl

# the early registers again, after the repairs have resized the tree's cells
if {[info exists ::env(EARLY_CLOCK_PS)] && $::env(EARLY_CLOCK_PS) ne ""} {
  source $::env(PROJECT_DIR)/flow/clock_tree_even.tcl
}

detailed_placement
check_placement -verbose
