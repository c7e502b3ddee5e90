set block [ord::get_db_block]
set ::scan_rtl_dir [file normalize [file join [file dirname [info script]] .. rtl]]
set chain_count 16
set domain_order {cfg_clk core_clk}
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]

# Returns the instance paths of a module in the RTL, from the top down.
proc scan_rtl_paths {top module_name} {
  if {![info exists ::scan_rtl_children]} {
    set ::scan_rtl_children [dict create]
    foreach file [glob -directory $::scan_rtl_dir *.sv] {
      set channel [open $file]
      set text [regsub -all {//[^\n]*} [read $channel] ""]
      close $channel
      foreach unit [split [string map {endmodule \x01} $text] \x01] {
        if {![regexp {\mmodule\s+(\w+)(.*)} $unit - parent body]} continue
        set children {}
        foreach {- child instance} [regexp -all -inline {(?:^|;|\mend|\mbegin(?:\s*:\s*\w+)?)\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s+(\w+)\s*\(} $body] {
          lappend children $child $instance
        }
        dict set ::scan_rtl_children $parent $children
      }
    }
  }
  set paths {}
  if {![dict exists $::scan_rtl_children $top]} {
    return $paths
  }
  foreach {child instance} [dict get $::scan_rtl_children $top] {
    if {$child eq $module_name} {
      lappend paths $instance
    } else {
      foreach path [scan_rtl_paths $child $module_name] {
        lappend paths "$instance.$path"
      }
    }
  }
  return $paths
}

# Returns one list of cells for each instance of a module. The netlist is flat, so
# a cell belongs to an instance when its name starts with the instance path.
proc scan_module_instances {block module_name} {
  set scope {(?:\w+\\?\[\d+\\?\][./])*}
  set patterns {}
  foreach path [scan_rtl_paths [$block getName] $module_name] {
    lappend patterns "^$scope[join [split $path .] "\[./\]$scope"]\[./\]"
  }
  set members [dict create]
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[regexp -- $pattern [$inst getName] prefix]} {
        dict lappend members $prefix $inst
        break
      }
    }
  }
  return [dict values $members]
}

# Returns the input port behind a clock pin, through buffers, inverters and clock gates.
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Returns the clock gate behind a clock pin, through buffers and inverters, or the input
# port for a cell on a free clock.
proc scan_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} break
    set net [[$inst findITerm A] getNet]
  }
  return [scan_clock_root $iterm]
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders cells north through the west half of their strip and back south through the
# east half, so that both ends of the chain lie near its ports on the south edge.
proc scan_serpentine {insts} {
  set by_x [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[scan_center $inst] }]]
  set half [expr {[llength $by_x] / 2}]
  set north [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $north $south] { lindex $entry 0 }]
}

# Removes the tie cells on a net that has no other load or port left.
proc scan_drop_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] || ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

# A first synchronizer stage may still be settling when it is captured, so the last
# cell of a chain that is not one moves to the end.
proc scan_chain_end {port members first_stages} {
  set last [llength $members]
  while {$last > 0 && [dict exists $first_stages [[lindex $members [expr {$last - 1}] 0] getName]]} {
    incr last -1
  }
  if {$last == 0} {
    error "scan stitch: chain $port holds only first synchronizer stages"
  }
  if {$last < [llength $members]} {
    set moved [lindex $members [expr {$last - 1}]]
    set members [concat [lreplace $members [expr {$last - 1}] [expr {$last - 1}]] [list $moved]]
  }
  return $members
}

# Returns the links of a chain between cells of different clock gates, and its length
# between cell centers in database units. A member without an instance stands for a
# lockup latch that is not built, at the place and on the gate of the cell before it.
proc scan_links {members lockup_master} {
  set crossings 0
  set wire 0
  set previous ""
  foreach member $members {
    set inst [lindex $member 0]
    if {$inst ne ""} {
      set tail $inst
      set here [scan_center $inst]
      set gate [scan_gate [$inst findITerm CLK]]
    } else {
      lassign [$tail getLocation] x y
      set here [list [expr {$x + [$lockup_master getWidth] / 2}] [expr {$y + [$lockup_master getHeight] / 2}]]
    }
    if {$previous ne ""} {
      incr crossings [expr {$gate ne $previous_gate}]
      incr wire [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    }
    set previous $here
    set previous_gate $gate
  }
  return [list $crossings $wire]
}

# reset synchronizers
# They stay out of the chains, since shifting through them would reset the block.
set reset_sync_cells [concat {*}[scan_module_instances $block gmp_reset_sync]]
if {[llength $reset_sync_cells] == 0} {
  error "scan stitch: no cell of gmp_reset_sync found"
}
set excluded [dict create]
foreach inst $reset_sync_cells {
  dict set excluded [$inst getName] 1
}

# first synchronizer stages
# A stage is first when no flip-flop of its own synchronizer feeds it within four gates.
set first_stages [dict create]
foreach members [scan_module_instances $block gmp_sync] {
  set member_names [lmap inst $members { $inst getName }]
  foreach inst $members {
    set d_pin [$inst findITerm D]
    if {$d_pin eq "NULL"} continue
    set fed_by_stage 0
    set frontier [list [$d_pin getNet]]
    for {set depth 0} {$depth < 4 && !$fed_by_stage} {incr depth} {
      set next {}
      foreach net $frontier {
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} continue
          set source [$iterm getInst]
          if {[$source getName] in $member_names} {
            set fed_by_stage 1
          } elseif {[[$source getMaster] findMTerm CLK] eq "NULL"} {
            foreach input [$source getITerms] {
              if {[$input isInputSignal]} {
                lappend next [$input getNet]
              }
            }
          }
        }
      }
      set frontier $next
    }
    if {!$fed_by_stage} {
      dict set first_stages [$inst getName] 1
    }
  }
}
if {[dict size $first_stages] == 0} {
  error "scan stitch: no first stage of gmp_sync found"
}

# scan flip-flops by clock
set domains [dict create]
set unclocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} continue
  if {[dict exists $excluded [$inst getName]]} continue
  if {[spare_tied $inst]} continue
  set clock [scan_clock_root [$inst findITerm CLK]]
  if {$clock eq ""} {
    lappend unclocked [$inst getName]
    continue
  }
  dict lappend domains $clock $inst
}
if {[llength $unclocked] > 0} {
  error "scan stitch: [llength $unclocked] scan flip-flops have no clock port, such as [lindex $unclocked 0]"
}
if {[lsort [dict keys $domains]] ne [lsort $domain_order]} {
  error "scan stitch: scan flip-flops on clocks [dict keys $domains], expected $domain_order"
}

# chain lengths differ by one at most
set total 0
dict for {clock insts} $domains {
  incr total [llength $insts]
}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}

# strips
# The chains are filled one clock after the other, so only the chain where cfg_clk
# ends and core_clk begins holds both. Each clock's share of a chain is a strip of its
# flip-flops cut by x, and the core_clk strip that shares a chain with the cfg_clk
# flip-flops is the one nearest to them.
set pieces {}
set chain 0
set room [lindex $lengths 0]
foreach clock $domain_order {
  set insts [dict get $domains $clock]
  set sizes {}
  set owners {}
  set left [llength $insts]
  while {$left > 0} {
    set take [expr {min($left, $room)}]
    lappend sizes $take
    lappend owners $chain
    incr left -$take
    incr room -$take
    if {$room == 0 && $chain < $chain_count - 1} {
      incr chain
      set room [lindex $lengths $chain]
    }
  }
  set by_x [lmap entry [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[scan_center $inst] }]] { lindex $entry 0 }]

  set order $owners
  if {[llength $pieces] > 0 && [lindex $pieces end 0] == [lindex $owners 0] && [llength $owners] > 1} {
    set previous [lindex $pieces end 2]
    set x_sum 0
    foreach inst $previous {
      incr x_sum [lindex [scan_center $inst] 0]
    }
    set x_mean [expr {$x_sum / [llength $previous]}]
    set rank 0
    foreach inst $by_x {
      if {[lindex [scan_center $inst] 0] >= $x_mean} break
      incr rank
    }
    set target [expr {$rank - [lindex $sizes 0] / 2}]
    set slot 1
    set position 0
    while {$slot < [llength $owners] && $position + [lindex $sizes $slot] / 2 < $target} {
      incr position [lindex $sizes $slot]
      incr slot
    }
    set order [linsert [lrange $owners 1 end] [expr {$slot - 1}] [lindex $owners 0]]
  }
  set start 0
  foreach owner $order {
    set size [lindex $sizes [lsearch -exact $owners $owner]]
    set strip [lrange $by_x $start [expr {$start + $size - 1}]]
    incr start $size
    lappend pieces [list $owner $clock [scan_serpentine $strip]]
  }
}

# clock gate groups
# Every gate is open in shift, so a link between two gated branches sees the skew between
# them, and hold repair pays for it with buffers on the scan inputs. Within each window of
# the serpentine, the flip-flops of one gate (or of one clock port) come before those of the
# next, in serpentine order, and the groups follow in the order of their mean place in the
# window. A window starts with the gate that ended the one before. A gate's flip-flops can
# spread over a whole strip, so the window bounds the jumps that grouping adds.
set window 128
set serpentine_pieces $pieces
set pieces {}
foreach piece $serpentine_pieces {
  lassign $piece owner clock insts
  set ordered {}
  set last_gate ""
  for {set start 0} {$start < [llength $insts]} {incr start $window} {
    set groups [dict create]
    set places [dict create]
    set place 0
    foreach inst [lrange $insts $start [expr {$start + $window - 1}]] {
      set gate [scan_gate [$inst findITerm CLK]]
      dict lappend groups $gate $inst
      dict lappend places $gate $place
      incr place
    }
    set means {}
    dict for {gate group_places} $places {
      set mean [expr {[tcl::mathop::+ {*}$group_places] / double([llength $group_places])}]
      if {$gate eq $last_gate} {
        set mean -1
      }
      lappend means [list $gate $mean]
    }
    foreach entry [lsort -real -index 1 $means] {
      lappend ordered {*}[dict get $groups [lindex $entry 0]]
    }
    set last_gate [lindex [lsort -real -index 1 $means] end 0]
  }
  lappend pieces [list $owner $clock $ordered]
}

# ports
# The strips go to the chains in the order of their scan_in and scan_out pins along
# the south edge, west to east.
set port_x {}
for {set index 0} {$index < $chain_count} {incr index} {
  set x 0
  foreach name [list "scan_in\[$index\]" "scan_out\[$index\]"] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "scan stitch: port $name not found"
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set x [expr {$x + [$box xMin] + [$box xMax]}]
      }
    }
  }
  lappend port_x [list $index $x]
}
set port_by_x [lmap entry [lsort -integer -index 1 $port_x] { lindex $entry 0 }]
set strip_x {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set x_sum 0
  set count 0
  foreach piece $pieces {
    if {[lindex $piece 0] != $chain} continue
    foreach inst [lindex $piece 2] {
      incr x_sum [lindex [scan_center $inst] 0]
      incr count
    }
  }
  lappend strip_x [list $chain [expr {$count ? $x_sum / $count : 0}]]
}
set port_of [dict create]
foreach entry [lsort -integer -index 1 $strip_x] port $port_by_x {
  dict set port_of [lindex $entry 0] $port
}

# lockup latches
# A latch that is transparent while the clock of the cell before it is low joins two
# clocks in one chain.
set chains [dict create]
foreach piece $pieces {
  lassign $piece owner clock insts
  set port [dict get $port_of $owner]
  if {[dict exists $chains $port]} {
    set tail [lindex [dict get $chains $port] end]
    set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${port}_[llength [dict get $chains $port]]"]
    $latch setLocation {*}[[lindex $tail 0] getLocation]
    $latch setPlacementStatus PLACED
    [$latch findITerm CLK] connect [[[lindex $tail 0] findITerm CLK] getNet]
    dict lappend chains $port [list $latch [lindex $tail 1]]
  }
  foreach inst $insts {
    dict lappend chains $port [list $inst $clock]
  }
}
global_connect

# chain ends
dict for {port members} $chains {
  dict set chains $port [scan_chain_end $port $members $first_stages]
}

# stitch: scan_in to SI, QN (or the latch's Q) to the next SI, the last output to scan_out
# The scan outputs lose the tie cells that the RTL gave them.
set scan_enable [[$block findBTerm scan_en] getNet]
dict for {port members} $chains {
  set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$port\]"]
    [$block findBTerm "scan_in\[$port\]"] connect $previous
  }
  foreach member $members {
    set inst [lindex $member 0]
    if {[$inst findITerm SI] ne "NULL"} {
      foreach pin {SE SI} {
        set net [[$inst findITerm $pin] getNet]
        [$inst findITerm $pin] disconnect
        scan_drop_tie $net
      }
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
    } else {
      [$inst findITerm D] connect $previous
      set output [$inst findITerm Q]
    }
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_net_[$inst getName]"]
      $output connect $previous
    }
  }

  set bterm [$block findBTerm "scan_out\[$port\]"]
  set net [$bterm getNet]
  $bterm disconnect
  scan_drop_tie $net
  $bterm connect $previous
}

# Repair would size or remove the lockup latches, which no functional path needs.
dict for {port members} $chains {
  foreach member $members {
    if {[[[lindex $member 0] getMaster] getName] eq [$lockup_master getName]} {
      [lindex $member 0] setDoNotTouch 1
    }
  }
}

# chain report
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain position instance cell clock"
set latches 0
dict for {port members} [lsort -integer -stride 2 -index 0 $chains] {
  set position 0
  foreach member $members {
    lassign $member inst clock
    set cell [[$inst getMaster] getName]
    if {[string match DLL* $cell]} {
      incr latches
    }
    puts $report "$port $position [$inst getName] $cell $clock"
    incr position
  }
}
close $report

# serpentine order for comparison
set serpentine [dict create]
foreach piece $serpentine_pieces {
  lassign $piece owner clock insts
  set port [dict get $port_of $owner]
  if {[dict exists $serpentine $port]} {
    dict lappend serpentine $port [list "" [lindex [dict get $serpentine $port] end 1]]
  }
  foreach inst $insts {
    dict lappend serpentine $port [list $inst $clock]
  }
}
dict for {port members} $serpentine {
  dict set serpentine $port [scan_chain_end $port $members $first_stages]
}

# links and wire of both orders
set links 0
foreach order {chains serpentine} {
  set crossings($order) 0
  set wire($order) 0
  dict for {port members} [set $order] {
    lassign [scan_links $members $lockup_master] chain_crossings chain_wire
    incr crossings($order) $chain_crossings
    incr wire($order) $chain_wire
    if {$order eq "chains"} {
      incr links [expr {[llength $members] - 1}]
    }
  }
  set wire($order) [expr {$wire($order) / double([$block getDbUnitsPerMicron])}]
}
puts [format "scan stitch: %d flip-flops in %d chains of %d to %d, %d lockup latches, %d first synchronizer stages kept off the ends, %.0f um between cells" \
  $total $chain_count [lindex $lengths end] [lindex $lengths 0] $latches [dict size $first_stages] $wire(chains)]

# About 10 um of scan wire costs as much as one hold buffer.
set added [expr {$wire(chains) - $wire(serpentine)}]
puts [format "scan stitch: %d of %d links join different clock gates (%d in serpentine order), %.0f um between cells (%.0f um in serpentine order), %.0f um added, about %.0f hold buffers at 10 um each" \
  $crossings(chains) $links $crossings(serpentine) $wire(chains) $wire(serpentine) $added [expr {$added / 10.0}]]
