foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

set used [dict create]
set channel [open $::env(USED)]
while {[gets $channel line] >= 0} {
  set name [lindex [split [string trim $line]] 0]
  if {$name ne "" && ![string match #* $name]} {
    dict set used $name 1
  }
}
close $channel

set touched [dict create]
set channel [open $::env(TOUCHED)]
foreach name [split [string trim [read $channel]] \n] {
  dict set touched $name 1
}
close $channel

# The picture keeps the memories, the used spares and the wires of the nets that the fix
# routed, so that the change stands out against the empty rows.
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Each used spare is a micron wide, under a pixel at the README's size, so it is drawn as a
# box on M9 with 2 um to spare.
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set marker_layer [[[ord::get_db] getTech] findLayer M9]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} continue
  if {[dict exists $used $name]} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $marker_layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    continue
  }
  odb::dbInst_destroy $inst
}
puts "picture: [dict size $used] used spares marked, [dict size $touched] nets drawn"

save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
