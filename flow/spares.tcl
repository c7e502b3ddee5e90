set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# module contents, as cell name and master
# Each module holds what one metal fix is expected to need: a register-port bit (scan
# flip-flop, read multiplexer, decode), a changed condition or count (NAND, NOR, AOI, OAI,
# XOR, inverters), a requantizer datapath bit (full adder) and a buffer for a timing fix.
set spare_contents {
  flop     SDFHx1_ASAP7_75t_R
  ao22     AO22x1_ASAP7_75t_R
  aoi22    AOI22x1_ASAP7_75t_R
  oai22    OAI22x1_ASAP7_75t_R
  nand2_0  NAND2x1_ASAP7_75t_R
  nand2_1  NAND2x1_ASAP7_75t_R
  nor2_0   NOR2x1_ASAP7_75t_R
  nor2_1   NOR2x1_ASAP7_75t_R
  aoi21    AOI21x1_ASAP7_75t_R
  oai21    OAI21x1_ASAP7_75t_R
  xor2     XOR2x1_ASAP7_75t_R
  inv_0    INVx1_ASAP7_75t_R
  inv_1    INVx1_ASAP7_75t_R
  fa       FAx1_ASAP7_75t_R
  buf      BUFx4_ASAP7_75t_R
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

# The first tie takes the flip-flop and the read multiplexer gates, the second the rest,
# so that neither drives more than 20 pins.
set second_tie_from nor2_0

# grid
# Columns over the core's width and two rows in each band beside the bank row, with none in
# the bank row. The pitch is derived in the specification from the wire that a fix may add,
# at 833 ps on the standard footprint (13 columns) and at 943 ps on the compact one.
set spare_columns 13
if {[info exists ::env(SPARE_COLUMNS)]} {
  set spare_columns $::env(SPARE_COLUMNS)
}
set rows_per_band 2
set halo [expr {round(1.08 * $dbu)}]

set core [$block getCoreArea]
set keepouts {}
set bank_bottom ""
set bank_top ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set bank_bottom [expr {$bank_bottom eq "" ? [$box yMin] : min($bank_bottom, [$box yMin])}]
    set bank_top [expr {$bank_top eq "" ? [$box yMax] : max($bank_top, [$box yMax])}]
  }
}
if {$bank_bottom eq ""} {
  error "spares: no bank found"
}
set bands [list [list [$core yMin] [expr {$bank_bottom - $halo}]] [list [expr {$bank_top + $halo}] [$core yMax]]]

set rows {}
foreach band $bands {
  lassign $band bottom top
  for {set row 0} {$row < $rows_per_band} {incr row} {
    lappend rows [expr {$bottom + ($top - $bottom) * (2 * $row + 1) / (2 * $rows_per_band)}]
  }
}
set pitch_x [expr {double([$core dx]) / $spare_columns}]
set columns {}
for {set column 0} {$column < $spare_columns} {incr column} {
  lappend columns [expr {round([$core xMin] + $pitch_x * ($column + 0.5))}]
}

# module footprint: two rows of cells
set module_width 0
foreach {name master_name} $spare_contents {
  incr module_width [[$db findMaster $master_name] getWidth]
}
incr module_width [expr {2 * [$tie_master getWidth]}]
set row_width [expr {$module_width / 2}]
set row_height [$tie_master getHeight]

# A module whose footprint meets a macro keep-out moves east or west, whichever is nearer.
proc spare_clear_x {x y half_width height keepouts} {
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x + $half_width <= $x0 || $x - $half_width >= $x1 || $y + $height <= $y0 || $y - $height >= $y1} continue
    set west [expr {$x0 - $half_width - 1}]
    set east [expr {$x1 + $half_width + 1}]
    return [expr {($x - $west) <= ($east - $x) ? $west : $east}]
  }
  return $x
}

# insertion
set report [open $::env(REPORTS_DIR)/spares.txt w]
puts $report "module x_um y_um cells"
set modules 0
set spares 0
set ties 0
for {set row 0} {$row < [llength $rows]} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set y [lindex $rows $row]
    set column_x [lindex $columns $column]
    set x [spare_clear_x $column_x $y [expr {$row_width / 2}] $row_height $keepouts]
    set module "spare_${column}_${row}"

    set tie_nets {}
    foreach index {0 1} {
      set tie [odb::dbInst_create $block $tie_master "${module}_tie_$index"]
      set net [odb::dbNet_create $block "${module}_zero_$index"]
      [$tie findITerm L] connect $net
      lappend tie_nets $net
      incr ties
    }

    set cells {}
    set tie_net [lindex $tie_nets 0]
    foreach {name master_name} $spare_contents {
      if {$name eq $second_tie_from} {
        set tie_net [lindex $tie_nets 1]
      }
      set inst [odb::dbInst_create $block [$db findMaster $master_name] "${module}_$name"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend cells $inst
      incr spares
    }
    foreach index {0 1} {
      lappend cells [$block findInst "${module}_tie_$index"]
      [lindex $tie_nets $index] setDoNotTouch 1
    }

    # two rows centred on the grid point; the detailed placer legalizes them
    set cursor [expr {$x - $row_width / 2}]
    set line 0
    foreach inst $cells {
      if {$line == 0 && $cursor + [[$inst getMaster] getWidth] > $x + $row_width / 2} {
        set line 1
        set cursor [expr {$x - $row_width / 2}]
      }
      $inst setLocation $cursor [expr {$y + $line * $row_height}]
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      incr cursor [[$inst getMaster] getWidth]
    }
    puts $report [format "%s %.2f %.2f %d" $module [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $cells]]
    incr modules
  }
}
close $report
global_connect
puts "spares: $modules modules, $spares spare cells and $ties tie cells, pitch [format %.2f [expr {$pitch_x / $dbu}]] um in x"
