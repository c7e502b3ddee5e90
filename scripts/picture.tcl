foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# spare modules
# A module is a few microns wide, under a pixel's height at the README's size, so each is
# drawn as a box on M9 around its cells with 3 um to spare. The box lives only in this
# session's copy of the layout.
set block [ord::get_db_block]
set margin [expr {3 * [$block getDbUnitsPerMicron]}]
set boxes [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+_\d+)_} [$inst getName] -> module]} continue
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $boxes $module]} {
    lassign [dict get $boxes $module] x0 y0 x1 y1
    set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  dict set boxes $module $corners
}
set marker_layer [[[ord::get_db] getTech] findLayer M9]
dict for {module corners} $boxes {
  lassign $corners x0 y0 x1 y1
  odb::dbObstruction_create $block $marker_layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
    [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}
puts "picture: [dict size $boxes] spare modules marked"

# cells, memories and pins, without the supply grid
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
