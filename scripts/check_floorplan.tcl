# usage: DEF=placed.def LEFS="tech.lef cells.lef.." CONFIG=flow/config.mk openroad -exit -no_init scripts/check_floorplan.tcl
# Every failure is printed, and the script exits 1 after the last one.

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
source [file join [file dirname [info script]] .. flow spare_cells.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlap {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# flow settings of the layout, with the files that they include
if {![info exists ::env(CONFIG)] || ![file exists $::env(CONFIG)]} {
  puts "FAIL no flow configuration given as CONFIG"
  puts "check_floorplan: 1 failures"
  exit 1
}
proc read_settings {path settings} {
  set config [open $path]
  while {[gets $config line] >= 0} {
    if {[regexp {^include\s+\$\(dir \$\(DESIGN_CONFIG\)\)(\S+)$} $line -> relative]} {
      set settings [read_settings [file join [file dirname $path] $relative] $settings]
    } elseif {[regexp {^include\s+([^$\s]+)$} $line -> included]} {
      set settings [read_settings $included $settings]
    } elseif {[regexp {^export\s+(\w+)\s*[?:]?=\s*(.*)$} $line -> name value]} {
      dict set settings $name [string trim $value]
    }
  }
  close $config
  return $settings
}
set settings [read_settings $::env(CONFIG) {}]
puts "settings from $::env(CONFIG)"

# routing layers M2 to M7
if {[dict get $settings MIN_ROUTING_LAYER] ne "M2" || [dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
  fail "routing layers are [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], not M2 to M7"
}

# outline as configured, core at its aspect
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [dict get $settings DIE_AREA] x0 y0 x1 y1
set die_um [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
foreach have $die_um want [list $x0 $y0 $x1 $y1] {
  if {abs($have - $want) > 0.001} {
    fail "die is [join $die_um { }], not the configured [dict get $settings DIE_AREA]"
    break
  }
}
lassign [dict get $settings CORE_AREA] x0 y0 x1 y1
set core_um [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
foreach have $core_um want [list $x0 $y0 $x1 $y1] {
  if {abs($have - $want) > 0.001} {
    fail "core is [join $core_um { }], not the configured [dict get $settings CORE_AREA]"
    break
  }
}
set aspect [expr {double([$core dx]) / [$core dy]}]
puts "core [format %.3f [um [$core dx]]] x [format %.3f [um [$core dy]]] um, aspect [format %.3f $aspect]"
if {abs($aspect - [dict get $settings CORE_ASPECT]) > 0.01} {
  fail "core aspect [format %.3f $aspect] is not [dict get $settings CORE_ASPECT]"
}

# utilization at the configured target, within 4 points after placement repair
set target [dict get $settings CORE_TARGET_UTILIZATION]
set tolerance 4.0
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
puts "utilization [format %.1f $utilization]%"
if {abs($utilization - $target) > $tolerance} {
  fail "utilization [format %.1f $utilization]% is more than $tolerance points from $target%"
}

# macros: orientation N or FN, fixed, inside the core, on the row and site grid
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
set banks {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    fail "macro $name has orientation $orient, only N (R0) and FN (MY) are allowed"
  }
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % round(0.054 * $dbu) != 0 || ([$box yMin] - [$core yMin]) % round(0.27 * $dbu) != 0} {
    fail "macro $name is off the site and row grid"
  }
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend banks [list $name $inst]
  }
}
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} continue
    if {[overlap [corners [$first getBBox]] [corners [$second getBBox]]]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# Pairs given in KEEPOUT_OVERLAPS as first, second and depth in um may overlap up to that depth.
set keepout_overlaps {}
if {[info exists ::env(KEEPOUT_OVERLAPS)]} {
  set keepout_overlaps $::env(KEEPOUT_OVERLAPS)
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} continue
    set first_box [$first getBBox]
    set second_box [$second getBBox]
    set first_keepout [list [expr {[$first_box xMin] - round($halo_x * $dbu)}] [expr {[$first_box yMin] - round($halo_y * $dbu)}] \
      [expr {[$first_box xMax] + round($halo_x * $dbu)}] [expr {[$first_box yMax] + round($halo_y * $dbu)}]]
    set second_keepout [list [expr {[$second_box xMin] - round($halo_x * $dbu)}] [expr {[$second_box yMin] - round($halo_y * $dbu)}] \
      [expr {[$second_box xMax] + round($halo_x * $dbu)}] [expr {[$second_box yMax] + round($halo_y * $dbu)}]]
    if {![overlap $first_keepout $second_keepout]} continue
    set depth [um [expr {min([lindex $first_keepout 2], [lindex $second_keepout 2]) - max([lindex $first_keepout 0], [lindex $second_keepout 0])}]]
    set height [um [expr {min([lindex $first_keepout 3], [lindex $second_keepout 3]) - max([lindex $first_keepout 1], [lindex $second_keepout 1])}]]
    set depth [expr {min($depth, $height)}]
    set allowed ""
    foreach {one other limit} $keepout_overlaps {
      set pair [lmap name [list [$first getName] [$second getName]] { string map {\\ {}} $name }]
      if {[lsort [list $one $other]] eq [lsort $pair]} {
        set allowed $limit
      }
    }
    if {$allowed ne "" && $depth <= $allowed + 0.0005} {
      puts "keep-outs of [$first getName] and [$second getName] overlap by [format %.3f $depth] um, allowed up to $allowed um"
    } else {
      fail "keep-outs of [$first getName] and [$second getName] overlap"
    }
  }
}

# banks in one row, in facing pairs: left FN, right N
set banks [lmap entry [lsort -dictionary -index 0 $banks] { lindex $entry 1 }]
if {[llength $banks] != 8} {
  fail "[llength $banks] banks, not 8"
}
set row_y ""
foreach {left right} $banks {
  foreach bank [list $left $right] {
    set y [[$bank getBBox] yMin]
    if {$row_y eq ""} { set row_y $y }
    if {$y != $row_y} {
      fail "bank [$bank getName] is not in the row at y [um $row_y]"
    }
  }
  if {$right eq ""} continue
  if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
    fail "banks [$left getName] and [$right getName] do not face each other (FN then N)"
  }
  if {[[$left getBBox] xMax] >= [[$right getBBox] xMin]} {
    fail "bank [$left getName] is not west of [$right getName]"
  }
}

# keep-outs: no row and no cell within the halo of a macro
foreach inst $macros {
  set box [$inst getBBox]
  set keepout [list \
    [expr {[$box xMin] - round($halo_x * $dbu) + 1}] [expr {[$box yMin] - round($halo_y * $dbu) + 1}] \
    [expr {[$box xMax] + round($halo_x * $dbu) - 1}] [expr {[$box yMax] + round($halo_y * $dbu) - 1}]]
  foreach row [$block getRows] {
    if {[overlap [corners [$row getBBox]] $keepout]} {
      fail "row [$row getName] enters the keep-out of [$inst getName]"
      break
    }
  }
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
    if {[overlap [corners [$cell getBBox]] $keepout]} {
      fail "cell [$cell getName] enters the keep-out of [$inst getName]"
      break
    }
  }
}

# pins by edge and layer
proc edge_of {box} {
  global die
  set gaps [list \
    west [expr {[$box xMin] - [$die xMin]}] \
    east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set nearest ""
  foreach {edge gap} $gaps {
    if {$nearest eq "" || $gap < $best} {
      set nearest $edge
      set best $gap
    }
  }
  return $nearest
}
set expected {
  feat_* {west M4} list_* {west M4} out_* {east M4}
  cfg_clk {north M5} cfg_rst_n {north M5} cfg_* {north M5}
  core_clk {north M5} core_rst_n {north M5}
  scan_* {south M5} test_mode {south M5}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fail "supply pin $name has a shape on [[$box getTechLayer] getName], not M9"
        }
      }
    }
    continue
  }
  set rule ""
  foreach {pattern want} $expected {
    if {[string match $pattern $name]} {
      set rule $want
      break
    }
  }
  if {$rule eq ""} {
    fail "port $name has no edge in the plan"
    continue
  }
  lassign $rule edge layer
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fail "port $name has no pin"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set side [edge_of $box]
      set on [[$box getTechLayer] getName]
      if {$side ne $edge} {
        fail "port $name is on the $side edge, not the $edge"
      }
      if {$on ne $layer} {
        fail "port $name is on $on, not $layer"
      }
    }
  }
}

# supplies of every instance
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected to its supply"
    }
  }
}

# scan: every flip-flop but the two stages of each reset synchronizer, enabled by scan_en

# Returns the port behind a net through buffers and pairs of inverters, or "" for any other driver.
proc port_behind {net {inverted 0}} {
  foreach bterm [$net getBTerms] {
    return [expr {$inverted ? "" : [$bterm getName]}]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      return [port_behind [[$driver findITerm A] getNet] $inverted]
    } elseif {[regexp {^INV} $master]} {
      return [port_behind [[$driver findITerm A] getNet] [expr {!$inverted}]]
    }
  }
  return ""
}

# Spare flip-flops, with every input on a tie of their own module, are counted apart.
# A spare_* flip-flop with any other input is held to the rules of the functional ones.
set plain {}
set scan 0
set spare_flops 0
set enables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] && [spare_tied $inst]} {
    incr spare_flops
  } elseif {[string match SDF* $master]} {
    incr scan
    set net [[$inst findITerm SE] getNet]
    if {![dict exists $enables $net]} {
      dict set enables $net [expr {$net eq "NULL" ? "" : [port_behind $net]}]
    }
    if {[dict get $enables $net] ne "scan_en"} {
      fail "scan flip-flop [$inst getName] is not enabled by scan_en"
    }
  } elseif {[string match DFF* $master] || [string match ASYNC* $master]} {
    lappend plain [$inst getName]
  }
}
puts "scan flip-flops $scan, plain flip-flops [llength $plain], tied spare flip-flops $spare_flops"
foreach inst [$block getInsts] {
  if {[spare_module [$inst getName]] eq "" || [spare_tied $inst]} continue
  fail "spare [$inst getName] has an input off its module's tie cells"
}
if {[llength $plain] > 4} {
  fail "[llength $plain] plain flip-flops, only the 4 reset synchronizer stages may stay: [lrange $plain 0 4]"
}

# chains: 16 from scan_in to scan_out, through every scan flip-flop once, lengths within one

# Returns the scan flip-flop or latch whose scan input the net reaches through buffers.
proc next_in_chain {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
      return $inst
    }
    if {[regexp {^(BUF|HB)} $master]} {
      set found [next_in_chain [[$inst getFirstOutput] getNet]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

# Tells whether the net reaches the port, directly or through buffers.
proc reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} { return 1 }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      if {[reaches_port [[$inst getFirstOutput] getNet] $name]} { return 1 }
    }
  }
  return 0
}

set lengths {}
set seen 0
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set end [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || $end eq "NULL" || [$port getNet] eq "NULL"} {
    fail "chain $chain has no scan_in or scan_out port"
    continue
  }
  set length 0
  set net [$port getNet]
  while {[set inst [next_in_chain $net]] ne ""} {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr length }
    set net [[$inst getFirstOutput] getNet]
    if {$length > 100000} break
  }
  if {![reaches_port $net "scan_out\[$chain\]"]} {
    fail "chain $chain does not end at scan_out\[$chain\]"
  }
  lappend lengths $length
  incr seen $length
}
puts "chain lengths $lengths"
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chain lengths differ by more than one"
}
if {$seen != $scan} {
  fail "the chains pass through $seen of $scan scan flip-flops"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
