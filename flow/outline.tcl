# The core is sized for the area that the cells will have once every flip-flop but the
# reset synchronizers is a scan flop, so the swap after the floorplan does not raise
# the utilization above its target. Since RTL freeze the outline is fixed in config.mk,
# and this only reports the utilization that the fixed outline gives.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

if {![info exists ::env(CORE_AREA)] || $::env(CORE_AREA) eq ""} {
  # rows are 0.27 um high and sites 0.054 um wide, height in whole row pairs
  set core_area [expr {$area * 100.0 / $::env(CORE_TARGET_UTILIZATION)}]
  set width [expr {sqrt($core_area * $::env(CORE_ASPECT))}]
  set width [expr {ceil($width / 0.216) * 0.216}]
  set height [expr {ceil($core_area / $width / 0.54) * 0.54}]
  set margin $::env(CORE_MARGIN)

  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
}

lassign $::env(CORE_AREA) x0 y0 x1 y1
set utilization [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]
puts "outline: cells with scan [format %.1f $area] um2, core $::env(CORE_AREA), die $::env(DIE_AREA), utilization [format %.1f $utilization]%"
