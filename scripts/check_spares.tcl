# usage: DEF=routed.def LEFS="tech.lef cells.lef.." MODULE_BOUND_UM=.. FLOP_BOUND_UM=.. BANK_ROW_BOUND_UM=..
#   [FROZEN=fix.toml] openroad -exit -no_init scripts/check_spares.tcl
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
  foreach measure {module flop} targets [list $module_centers $flop_centers] {
    if {![llength $targets]} continue
    lassign [nearest $x $y $targets] distance target
    set bound_name [dict get $bound_names $region $measure]
    set result [dict get $results $region $measure]
    if {[dict exists $bounds $bound_name] && $distance > round([dict get $bounds $bound_name] * $dbu)} {
      dict incr result over
    }
    if {$distance > [dict get $result worst]} {
      dict set result worst $distance
      dict set result at "[$inst getName] at ([um $x], [um $y]) um, nearest $target"
    }
    dict set results $region $measure $result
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
