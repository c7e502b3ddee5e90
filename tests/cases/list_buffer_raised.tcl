# usage: DEF=placed.def LEFS=".." OUTPUT=out.def openroad -exit -no_init tests/cases/list_buffer_raised.tcl
# The list buffer moves north by whole row pairs (2.16 um) until its keep-out meets those of
# the banks above it, while the macros stay apart. Keep-outs are the flow's 1.08 um halos.

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(1.08 * $dbu)}]
set step [expr {round(2.16 * $dbu)}]

set list_buffer ""
set row_bottom ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { set list_buffer $inst }
    fakeram_256x64 {
      set y [[$inst getBBox] yMin]
      if {$row_bottom eq "" || $y < $row_bottom} { set row_bottom $y }
    }
  }
}
if {$list_buffer eq "" || $row_bottom eq ""} {
  error "list_buffer_raised: no list buffer or no bank in $::env(DEF)"
}

lassign [$list_buffer getLocation] x y
set height [[$list_buffer getMaster] getHeight]
set raised $y
while {$raised + $height + 2 * $halo <= $row_bottom} {
  incr raised $step
}
if {$raised + $height >= $row_bottom} {
  error "list_buffer_raised: the list buffer would meet the banks themselves"
}
$list_buffer setPlacementStatus PLACED
$list_buffer setLocation $x $raised
$list_buffer setPlacementStatus FIRM
puts "list_buffer_raised: [$list_buffer getName] from y [expr {double($y) / $dbu}] to [expr {double($raised) / $dbu}] um"
write_def $::env(OUTPUT)
