set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set banks {}
set list_buffers {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend banks [list [$inst getName] $inst] }
    fakeregfile_128x64 { lappend list_buffers $inst }
  }
}
set banks [lmap entry [lsort -dictionary -index 0 $banks] { lindex $entry 1 }]
if {[llength $banks] != 8 || [llength $list_buffers] != 1} {
  error "macros: expected 8 banks and 1 list buffer, found [llength $banks] and [llength $list_buffers]"
}
set list_buffer [lindex $list_buffers 0]

set bank_width [expr {double([[[lindex $banks 0] getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[[lindex $banks 0] getMaster] getHeight]) / $dbu}]

# bank row across the middle
# The strip on the west holds the feature input registers. Each pair faces a channel
# with the read registers, the level-1 max cells and the hold buffers of both banks,
# and the pairs stand back to back with only their keep-outs between them.
# Positions are snapped to the site grid in x and to 2.16 um in y, where rows (0.27 um)
# and the M4 tracks of the memory pins (0.048 um) meet.
proc on_sites {x} { expr {round($x / 0.054) * 0.054} }
proc on_rows {y} { expr {round($y / 2.16) * 2.16} }

set west_strip 8.0
if {[info exists ::env(MACRO_WEST_STRIP)]} {
  set west_strip $::env(MACRO_WEST_STRIP)
}
set channel 10.0
set back_gap 2.16
set row_y [on_rows [expr {($core_y + $core_top - $bank_height) / 2}]]
if {[info exists ::env(BANK_ROW_Y)]} {
  set row_y $::env(BANK_ROW_Y)
}

# The global router counts tracks in cells of 0.57 um from the die's origin. Where a bank's
# pin edge lies less than a quarter of such a cell past its boundary, the cell is nearly all
# memory and has too few tracks for the pin wires, so the bank moves a site at a time until
# its pins leave a quarter of the cell free.
proc pins_clear_west {x} {
  while {$x - floor($x / 0.57) * 0.57 < 0.1425} {
    set x [expr {$x - 0.054}]
  }
  return $x
}
proc pins_clear_east {x width} {
  while {ceil(($x + $width) / 0.57) * 0.57 - ($x + $width) < 0.1425} {
    set x [expr {$x + 0.054}]
  }
  return $x
}
set x [expr {$core_x + $west_strip}]
foreach {left right} $banks {
  set left_x [pins_clear_east [on_sites $x] $bank_width]
  place_macro -macro_name [$left getName] -location [list $left_x $row_y] -orientation MY -exact
  set x [expr {$x + $bank_width + $channel}]
  set right_x [pins_clear_west [on_sites $x]]
  place_macro -macro_name [$right getName] -location [list $right_x $row_y] -orientation R0 -exact
  set x [expr {$x + $bank_width + $back_gap}]
}

# list buffer in the south band at the west, pins towards the list port
# It stands 8.64 um east of the core's edge, whatever the strip, so that two pairs of the
# M5 straps (5.4 um pitch) cross its supply stripes in place of one. With one pair its
# static drop was over 2%. It is centred in the band, and lowered where its keep-out
# would meet the banks', down to the core's edge at most.
set list_height [expr {double([[$list_buffer getMaster] getHeight]) / $dbu}]
set list_x [on_sites [expr {$core_x + 8.64}]]
set list_y [on_rows [expr {($core_y + $row_y - $list_height) / 2}]]
set halo_y $::env(MACRO_ROWS_HALO_Y)
while {$list_y + $list_height + 2 * $halo_y > $row_y + 0.001 && $list_y - 2.16 > $core_y - 0.001} {
  set list_y [on_rows [expr {$list_y - 2.16}]]
}
if {[info exists ::env(LIST_BUFFER_Y)]} {
  set list_y $::env(LIST_BUFFER_Y)
}
place_macro -macro_name [$list_buffer getName] -location [list $list_x $list_y] -orientation R0 -exact

foreach inst [concat $banks [list $list_buffer]] {
  $inst setPlacementStatus FIRM
}
