# usage: DEF=routed.def LEFS="tech.lef cells.lef.." MODULE_BOUND_UM=.. FLOP_BOUND_UM=.. BANK_ROW_BOUND_UM=..
#   [FROZEN=fix.toml] [USED=used_spares.txt] openroad -exit -no_init scripts/check_spares.tcl
# Every failure is printed, and the script exits 1 after the last one.

if {![file exists $::env(DEF)]} {
  puts "FAIL no layout $::env(DEF)"
  exit 1
}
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

proc um {value} {
  global dbu
  format %.2f [expr {double($value) / $dbu}]
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc signal_pins {inst direction} {
  lmap iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne $direction} continue
    set iterm
  }
}

# bounds
set bounds {}
foreach name {MODULE_BOUND_UM FLOP_BOUND_UM BANK_ROW_BOUND_UM} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)] || $::env($name) <= 0} {
    fail "$name is not set to a distance in um"
    continue
  }
  dict set bounds $name $::env($name)
}

# spares used by a fix
set listed {}
if {[info exists ::env(FROZEN)] && $::env(FROZEN) ne ""} {
  set reader {
import sys, tomllib
try:
    with open(sys.argv[1], "rb") as file:
        frozen = tomllib.load(file).get("frozen", {})
except (OSError, tomllib.TOMLDecodeError) as error:
    sys.exit(f"{sys.argv[1]}: {error}")
if not isinstance(frozen.get("except"), list):
    sys.exit(sys.argv[1] + " has no [frozen] except list")
print("\n".join(frozen["except"]))
}
  if {[catch {exec python3 -c $reader $::env(FROZEN)} names]} {
    fail "cannot read the used spares: $names"
  } else {
    foreach name [split $names \n] {
      if {[spare_module $name] eq ""} continue
      if {[$block findInst $name] eq "NULL"} {
        fail "$::env(FROZEN) lists spare $name, which is not in the layout"
      }
      dict set listed $name 1
    }
  }
}

# A fix may keep the list of the spares that it uses in a text file of its own, a name and
# its function on each line.
if {[info exists ::env(USED)] && $::env(USED) ne ""} {
  if {[catch {open $::env(USED)} channel]} {
    fail "cannot read the used spares: $channel"
  } else {
    while {[gets $channel line] >= 0} {
      set name [lindex [split [string trim $line]] 0]
      if {$name eq "" || [string match #* $name]} continue
      if {[spare_module $name] eq "" || [$block findInst $name] eq "NULL"} {
        fail "$::env(USED) lists spare $name, which is not in the layout"
        continue
      }
      dict set listed $name 1
    }
    close $channel
  }
}

# module contents by kind and cell
set contents {
  flop SDFHx1 ao22 AO22x1 aoi22 AOI22x1 oai22 OAI22x1
  nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1
  aoi21 AOI21x1 oai21 OAI21x1 xor2 XOR2x1 inv_0 INVx1 inv_1 INVx1
  fa FAx1 buf BUFx4 tie_0 TIELOx1 tie_1 TIELOx1
}
set modules {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set module [spare_module $name]
  if {$module eq ""} continue
  set kind [string range $name [string length ${module}_] end]
  set master [[$inst getMaster] getName]
  if {![dict exists $contents $kind]} {
    fail "spare $name ($master) is no kind of the module contents"
    continue
  }
  if {![string match "[dict get $contents $kind]_ASAP7_75t_*" $master]} {
    fail "spare $name is $master, not [dict get $contents $kind]"
  }
  dict set modules $module $kind $inst
}
if {![dict size $modules]} {
  fail "no spare module in the layout"
}
set kind_counts {}
dict for {module cells} $modules {
  foreach kind [dict keys $contents] {
    if {[dict exists $cells $kind]} {
      dict incr kind_counts $kind
    } else {
      fail "module $module has no $kind"
    }
  }
}

# tie and open rules
# A spare listed as used is left out, and a tie net may also hold the inputs of its own
# module's listed spares, because a fix can leave the unused inputs of a gate tied.
set unused_flops {}
set used 0
dict for {module cells} $modules {
  dict for {kind inst} $cells {
    set name [$inst getName]
    if {[dict exists $listed $name]} {
      incr used
      continue
    }
    if {[string match tie_* $kind]} {
      set net [[lindex [signal_pins $inst OUTPUT] 0] getNet]
      if {$net eq "NULL"} {
        fail "spare tie $name drives no net"
        continue
      }
      foreach bterm [$net getBTerms] {
        fail "tie net [$net getName] of $name reaches port [$bterm getName]"
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst} continue
        if {[spare_module [$load getName]] ne $module || [$iterm getIoType] ne "INPUT"} {
          fail "tie net [$net getName] of $name holds [pin_name $iterm], which is not a spare input of $module"
        }
      }
      continue
    }
    set tied 1
    foreach iterm [signal_pins $inst INPUT] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        fail "spare input [pin_name $iterm] is on no net and not listed as used"
        set tied 0
        continue
      }
      set drivers [lmap driver [$net getITerms] {
        if {[$driver getIoType] ne "OUTPUT"} continue
        $driver getInst
      }]
      set tie [lindex $drivers 0]
      if {[llength $drivers] != 1 || [llength [$net getBTerms]] || $tie ni [dict values $cells]
          || ![string match TIE* [[$tie getMaster] getName]]} {
        fail "spare input [pin_name $iterm] is on net [$net getName], not on a tie of $module, and not listed as used"
        set tied 0
      }
    }
    foreach iterm [signal_pins $inst OUTPUT] {
      if {[$iterm getNet] ne "NULL"} {
        fail "spare output [pin_name $iterm] drives net [[$iterm getNet] getName] and is not listed as used"
        set tied 0
      }
    }
    if {$kind eq "flop" && $tied} {
      lappend unused_flops $inst
    }
  }
}
set spare_cells 0
set tie_cells 0
dict for {kind count} $kind_counts {
  if {[string match tie_* $kind]} {
    incr tie_cells $count
  } else {
    incr spare_cells $count
  }
}
puts "spares: [dict size $modules] modules, $spare_cells spare cells and $tie_cells tie cells, $used listed as used, [llength $unused_flops] unused flip-flops"
puts "spares by kind: $kind_counts"
if {![llength $unused_flops]} {
  fail "no unused spare flip-flop"
}

# bank row
set bank_bottom ""
set bank_top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set box [$inst getBBox]
  set bank_bottom [expr {$bank_bottom eq "" ? [$box yMin] : min($bank_bottom, [$box yMin])}]
  set bank_top [expr {$bank_top eq "" ? [$box yMax] : max($bank_top, [$box yMax])}]
}
if {$bank_bottom eq ""} {
  fail "no fakeram_256x64 bank in the layout"
  set bank_bottom 0
  set bank_top 0
}
puts "bank row: y [um $bank_bottom] to [um $bank_top] um"

# distance from every flip-flop to the nearest module and unused spare flip-flop
set module_centers {}
dict for {module cells} $modules {
  set boxes [lmap inst [dict values $cells] { $inst getBBox }]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  lappend module_centers $module [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}
set flop_centers {}
foreach inst $unused_flops {
  lappend flop_centers [$inst getName] {*}[center [$inst getBBox]]
}

# grid cells
# Grid points are taken as specified (even column pitch, each row at the mean height of its
# modules) rather than as legalized, because the bounds already allow for legalization.
# The bank row is one cell in each column.
set core [$block getCoreArea]
set column_count 0
set row_ys {}
foreach {module x y} $module_centers {
  regexp {^spare_(\d+)_(\d+)$} $module -> column row
  set column_count [expr {max($column_count, $column + 1)}]
  dict lappend row_ys $row $y
}
set pitch [expr {double([$core dx]) / max($column_count, 1)}]

set row_extents {}
set row_lines {}
foreach {low high} [list [$core yMin] $bank_bottom $bank_top [$core yMax]] {
  set band_rows [lsort -real -index 1 [lmap row [dict keys $row_ys] {
    set ys [dict get $row_ys $row]
    set mean [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
    if {$mean < $low || $mean > $high} continue
    list $row $mean
  }]]
  set bottom $low
  foreach entry $band_rows next [lrange $band_rows 1 end] {
    set top [expr {$next eq "" ? $high : ([lindex $entry 1] + [lindex $next 1]) / 2}]
    dict set row_extents [lindex $entry 0] [list $bottom $top]
    dict set row_lines {*}$entry
    set bottom $top
  }
}

set grid_points {}
foreach module [dict keys $modules] {
  regexp {^spare_(\d+)_(\d+)$} $module -> column row
  dict set grid_points $module [list [expr {round([$core xMin] + $pitch * ($column + 0.5))}] [dict get $row_lines $row]]
}

set grid_cells {}
for {set column 0} {$column < $column_count} {incr column} {
  set x0 [expr {round([$core xMin] + $pitch * $column)}]
  set x1 [expr {round([$core xMin] + $pitch * ($column + 1))}]
  dict for {row extent} $row_extents {
    dict set grid_cells spare_${column}_$row [list $x0 [lindex $extent 0] $x1 [lindex $extent 1] FLOP_BOUND_UM]
  }
  dict set grid_cells "bank row, column $column" [list $x0 $bank_bottom $x1 $bank_top BANK_ROW_BOUND_UM]
}

proc grid_cell {x y} {
  global core pitch column_count bank_bottom bank_top row_extents
  set column [expr {min(max(int(($x - [$core xMin]) / $pitch), 0), $column_count - 1)}]
  if {$y >= $bank_bottom && $y <= $bank_top} {
    return "bank row, column $column"
  }
  dict for {row extent} $row_extents {
    if {$y <= [lindex $extent 1]} {
      return spare_${column}_$row
    }
  }
  return spare_${column}_$row
}

# Worst distance from a point of the box to the nearest target, sampled every step. Only the
# targets that can be nearest somewhere in the box are measured.
proc worst_distance {box targets step} {
  lassign $box x0 y0 x1 y1
  set reach ""
  foreach {x y} $targets {
    set far [expr {max(abs($x - $x0), abs($x - $x1)) + max(abs($y - $y0), abs($y - $y1))}]
    if {$reach eq "" || $far < $reach} {
      set reach $far
    }
  }
  set near {}
  foreach {x y} $targets {
    set gap_x [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set gap_y [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    if {$gap_x + $gap_y <= $reach} {
      lappend near $x $y
    }
  }
  set steps_x [expr {max(int(ceil(double($x1 - $x0) / $step)), 1)}]
  set steps_y [expr {max(int(ceil(double($y1 - $y0) / $step)), 1)}]
  set worst 0
  for {set i 0} {$i <= $steps_x} {incr i} {
    set px [expr {$x0 + ($x1 - $x0) * $i / $steps_x}]
    for {set j 0} {$j <= $steps_y} {incr j} {
      set py [expr {$y0 + ($y1 - $y0) * $j / $steps_y}]
      set best ""
      foreach {x y} $near {
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
        }
      }
      if {$best > $worst} {
        set worst $best
      }
    }
  }
  return $worst
}

# flip-flop bound of each grid cell
# A used flip-flop no longer serves the next fix. A cell's bound rises by as much as its
# worst distance to the nearest grid point with an unused flip-flop exceeds its worst
# distance on the full grid, so cells away from the used ones keep the bound as given.
set remaining {}
foreach inst $unused_flops {
  lappend remaining {*}[dict get $grid_points [spare_module [$inst getName]]]
}
set used_flops [lmap module [dict keys $modules] {
  if {[dict exists $modules $module flop] && [dict get $modules $module flop] in $unused_flops} continue
  set module
}]
set cell_bounds {}
set raised {}
set derived [expr {[llength $used_flops] && [llength $remaining]
  && [dict exists $bounds FLOP_BOUND_UM] && [dict exists $bounds BANK_ROW_BOUND_UM]}]
if {$derived} {
  set all_points [concat {*}[dict values $grid_points]]
  set step [expr {round(0.25 * $dbu)}]
  dict for {cell box} $grid_cells {
    set base_name [lindex $box 4]
    set full [worst_distance $box $all_points $step]
    set after [worst_distance $box $remaining $step]
    set raise [expr {$after - $full}]
    dict set cell_bounds $cell [expr {round([dict get $bounds $base_name] * $dbu) + $raise}]
    if {$raise > 0} {
      dict set raised $cell [list full $full after $after count 0 worst 0 over 0]
    }
  }
}

proc nearest {x y targets} {
  set best ""
  foreach {name target_x target_y} $targets {
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set found $name
    }
  }
  list $best $found
}

set regions {outside "outside the bank row" inside "in the bank row"}
set measures {module "a spare module" flop "an unused spare flip-flop"}
set bound_names {
  outside {module MODULE_BOUND_UM flop FLOP_BOUND_UM}
  inside {module BANK_ROW_BOUND_UM flop BANK_ROW_BOUND_UM}
}
set results {}
foreach region [dict keys $regions] {
  foreach measure [dict keys $measures] {
    dict set results $region $measure {worst -1 over 0}
  }
}
set counts {outside 0 inside 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL" || ![regexp {^(SDF|DFF|DLL|ASYNC_DFF)} [$master getName]]} continue
  if {[spare_module [$inst getName]] ne ""} continue
  lassign [center [$inst getBBox]] x y
  set region [expr {$y >= $bank_bottom && $y <= $bank_top ? "inside" : "outside"}]
  dict incr counts $region
  set cell [grid_cell $x $y]
  foreach measure {module flop} targets [list $module_centers $flop_centers] {
    if {![llength $targets]} continue
    lassign [nearest $x $y $targets] distance target
    set bound_name [dict get $bound_names $region $measure]
    set result [dict get $results $region $measure]
    set limit ""
    if {$measure eq "flop" && [dict exists $cell_bounds $cell]} {
      set limit [dict get $cell_bounds $cell]
    } elseif {[dict exists $bounds $bound_name]} {
      set limit [expr {round([dict get $bounds $bound_name] * $dbu)}]
    }
    if {$limit ne "" && $distance > $limit} {
      dict incr result over
    }
    if {$distance > [dict get $result worst]} {
      dict set result worst $distance
      dict set result at "[$inst getName] at ([um $x], [um $y]) um, nearest $target"
    }
    if {$measure eq "flop" && [dict exists $raised $cell]} {
      set cell_result [dict get $raised $cell]
      dict incr cell_result count
      if {$distance > [dict get $cell_result worst]} {
        dict set cell_result worst $distance
      }
      if {$distance > $limit} {
        dict incr cell_result over
      }
      dict set raised $cell $cell_result
    }
    if {$limit ne "" && (![dict exists $result margin] || $limit - $distance < [dict get $result margin])} {
      dict set result margin [expr {$limit - $distance}]
      dict set result margin_at "[$inst getName] at ([um $x], [um $y]) um in cell $cell with bound [um $limit] um, nearest $target"
    }
    dict set results $region $measure $result
  }
}
if {$derived} {
  puts "spare flip-flops used: [llength $used_flops] ([join [lmap module $used_flops { string cat ${module}_flop }] {, }])"
  puts "flip-flop bounds: [dict get $bounds FLOP_BOUND_UM] um outside the bank row and [dict get $bounds BANK_ROW_BOUND_UM] um in it, raised in [dict size $raised] of [dict size $grid_cells] grid cells"
  dict for {cell cell_result} $raised {
    lassign [dict get $grid_cells $cell] x0 y0 x1 y1
    set flops [expr {[dict get $cell_result count]
      ? "[dict get $cell_result count] flip-flops, worst [um [dict get $cell_result worst]] um, [dict get $cell_result over] over" : "no flip-flop"}]
    puts "  $cell (x [um $x0] to [um $x1] um, y [um $y0] to [um $y1] um): bound [um [dict get $cell_bounds $cell]] um, grid distance [um [dict get $cell_result after]] um against [um [dict get $cell_result full]] um on the full grid, $flops"
  }
}
foreach region [dict keys $regions] {
  set count [dict get $counts $region]
  puts "flip-flops [dict get $regions $region]: $count"
  if {!$count} {
    fail "no flip-flop [dict get $regions $region]"
    continue
  }
  foreach measure [dict keys $measures] {
    set result [dict get $results $region $measure]
    if {[dict get $result worst] < 0} continue
    set bound_name [dict get $bound_names $region $measure]
    set bound [expr {[dict exists $bounds $bound_name] ? "[dict get $bounds $bound_name] um" : "unset"}]
    set cells_raised [lmap cell [dict keys $raised] {
      if {[string match "bank row*" $cell] != ($region eq "inside")} continue
      dict get $cell_bounds $cell
    }]
    if {$measure eq "flop" && [llength $cells_raised]} {
      set bound "$bound or the raised bound of the cell (at most [um [tcl::mathfunc::max {*}$cells_raised]] um)"
      puts "  to [dict get $measures $measure]: worst [um [dict get $result worst]] um ([dict get $result at]), bound $bound, least margin [um [dict get $result margin]] um ([dict get $result margin_at]), [dict get $result over] over"
      if {[dict get $result over]} {
        fail "[dict get $result over] of $count flip-flops [dict get $regions $region] are farther than $bound from [dict get $measures $measure], least margin [um [dict get $result margin]] um at [dict get $result margin_at]"
      }
      continue
    }
    puts "  to [dict get $measures $measure]: worst [um [dict get $result worst]] um ([dict get $result at]), bound $bound, [dict get $result over] over"
    if {[dict get $result over]} {
      fail "[dict get $result over] of $count flip-flops [dict get $regions $region] are farther than $bound from [dict get $measures $measure], worst [um [dict get $result worst]] um at [dict get $result at]"
    }
  }
}

if {$failures} {
  puts "check_spares: $failures failures"
  exit 1
}
puts "check_spares: pass"
