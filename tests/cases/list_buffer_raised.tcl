# usage: DEF=placed.def LEFS=".." OUTPUT=out.def openroad -exit -no_init tests/cases/list_buffer_raised.tcl
# The list buffer moves 2.16 um north, one row pair, so that its keep-out meets those of the
# banks above it while the macros stay apart.

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

set list_buffer ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set list_buffer $inst
  }
}
if {$list_buffer eq ""} {
  error "list_buffer_raised: no list buffer in $::env(DEF)"
}
lassign [$list_buffer getLocation] x y
$list_buffer setPlacementStatus PLACED
$list_buffer setLocation $x [expr {$y + round(2.16 * [$block getDbUnitsPerMicron])}]
$list_buffer setPlacementStatus FIRM
puts "list_buffer_raised: [$list_buffer getName] from y [expr {$y / 1000.0}] to [expr {[lindex [$list_buffer getLocation] 1] / 1000.0}] um"
write_def $::env(OUTPUT)
