set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16

# Returns the clock port behind a clock net, through buffers, inverters and clock gates.
proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    return [clock_root [[$driver findITerm $input] getNet]]
  }
  return ""
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
}

proc x_of {inst} { lindex [$inst getLocation] 0 }
proc y_of {inst} { lindex [$inst getLocation] 1 }

# scan flip-flops by clock
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
  }
}
if {[lsort [dict keys $domains]] ne {cfg_clk core_clk}} {
  error "scan stitch: scan flip-flops on clocks [dict keys $domains], expected cfg_clk and core_clk"
}
set core_flops [dict get $domains core_clk]
set cfg_flops [dict get $domains cfg_clk]

# chain lengths differ by one at most
set total [expr {[llength $core_flops] + [llength $cfg_flops]}]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}

# The cfg_clk flip-flops open the chain of the strip where they lie, and pass to the
# core_clk ones through a lockup latch.
set core_box [$block getCoreArea]
set mean_x [expr {[tcl::mathop::+ {*}[lmap inst $cfg_flops { x_of $inst }]] / [llength $cfg_flops]}]
set cfg_chain [expr {min($chain_count - 1, int(($mean_x - [$core_box xMin]) * $chain_count / [$core_box dx]))}]

# Each chain takes a strip of the core from west to east. It runs north through the west
# half of its strip and back south through the east half, so it starts and ends near its
# ports on the south edge.
set core_flops [lsort -command {apply {{a b} { expr {[x_of $a] - [x_of $b]}}}} $core_flops]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set count [lindex $lengths $chain]
  if {$chain == $cfg_chain} { set count [expr {$count - [llength $cfg_flops]}] }
  set strip [lrange $core_flops $start [expr {$start + $count - 1}]]
  incr start $count
  set half [expr {[llength $strip] / 2}]
  set north [lsort -command {apply {{a b} { expr {[y_of $a] - [y_of $b]}}}} [lrange $strip 0 [expr {$half - 1}]]]
  set south [lsort -command {apply {{a b} { expr {[y_of $b] - [y_of $a]}}}} [lrange $strip $half end]]
  set order [concat $north $south]

  # a chain may not end on the first stage of a synchronizer
  set last [lindex $order end]
  set source [[[$last findITerm D] getNet] getITerms]
  foreach iterm $source {
    if {[$iterm isOutputSignal] && [$iterm getInst] in $cfg_flops} {
      set order [concat [lrange $order 0 end-2] [list $last [lindex $order end-1]]]
    }
  }
  lappend chains $order
}

# lockup latch, transparent while cfg_clk is low
set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] scan_lockup]
[$latch findITerm CLK] connect [[$block findBTerm cfg_clk] getNet]
set cfg_order [lsort -command {apply {{a b} { expr {[y_of $a] - [y_of $b]}}}} $cfg_flops]
lset chains $cfg_chain [concat $cfg_order [list $latch] [lindex $chains $cfg_chain]]
$latch setLocation [x_of [lindex $cfg_order end]] [y_of [lindex $cfg_order end]]
$latch setPlacementStatus PLACED
global_connect

# stitch: scan_in to SI, QN (or the latch's Q) to the next SI, the last output to scan_out
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain position instance cell clock"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  set position 0
  foreach inst [lindex $chains $chain] {
    set input [expr {$inst eq $latch ? "D" : "SI"}]
    [$inst findITerm $input] connect $net
    set out [output_of $inst]
    set net [$out getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      $out connect $net
    }
    set clock [expr {$inst eq $latch || $inst in $cfg_flops ? "cfg_clk" : "core_clk"}]
    puts $report "$chain $position [$inst getName] [[$inst getMaster] getName] $clock"
    incr position
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  $port disconnect
  $port connect $net
}
close $report
puts "scan stitch: $chain_count chains of [lindex $lengths end] to [lindex $lengths 0] flip-flops, lockup latch on chain $cfg_chain"
