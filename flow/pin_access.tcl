set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set reach [expr {round(0.2 * [$block getDbUnitsPerMicron])}]

# memory pins reached along M4
# A wire that drops onto a memory pin from M3 or M5 needs a short M4 patch for the minimum
# area, and the router may run that patch into the memory, where its M4 supply stripes end
# 0.024 um from the pins. With M3 and M5 kept off the pin column, every wire arrives along
# M4 over at least 0.2 um and needs no patch.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    set corners [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    if {$box eq ""} {
      set box $corners
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
                    [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
    }
  }
  if {$box eq ""} continue
  lassign $box x0 y0 x1 y1
  foreach layer {M3 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]
  }
}
