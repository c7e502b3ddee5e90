set block [ord::get_db_block]

# Returns the nets of the tree below a clock net, through buffers and inverters but not
# through clock gates, that drive register clock pins.
proc leaf_nets {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^(BUF|INV)} [$master getName]]} {
      lappend leaves {*}[leaf_nets [[$inst getFirstOutput] getNet]]
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      incr registers
    }
  }
  if {$registers} { lappend leaves $net }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# memory clock pins
# Each memory gets a copy of the nearest leaf driver of the register tree, fed from that
# driver's input and placed at the memory's clock pin, so that the memory is clocked with
# the registers around it and adds no load to their leaf.
set number 0
foreach entry $::memory_clock_pins {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found px py
  set best ""
  foreach leaf [leaf_nets $root] {
    set driver [driver_of $leaf]
    if {$driver eq ""} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $driver
    }
  }
  incr number
  set buffer [odb::dbInst_create $block [$nearest getMaster] "memory_clock_buffer_$number"]
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set net [odb::dbNet_create $block "memory_clock_$number"]
  $net setSigType CLOCK
  [$buffer getFirstOutput] connect $net
  $iterm connect $net
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  puts "clock tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$nearest getName]"
}
global_connect
detailed_placement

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

# port budgets against the built tree
# The SDC is read again so that the port delays count from the registers' mean clock
# arrival, which at_mean_arrival gives only once the tree is built.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

source $::env(PROJECT_DIR)/flow/shift_hold.tcl

detailed_placement
check_placement -verbose
