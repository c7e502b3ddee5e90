# usage: DEF=routed.def LEFS=".." SPARE=spare_4_2_nand2_0 OUTPUT=out.def openroad -exit -no_init tests/cases/spare_connected.tcl
# The spare's output takes over one input of the nearest logic gate, as a metal fix would.

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

set spare [$block findInst $::env(SPARE)]
if {$spare eq "NULL"} {
  error "no spare $::env(SPARE)"
}
set box [$spare getBBox]
set x [$box xMin]
set y [$box yMin]

# nearest logic gate outside the spares
set load ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]] || ![regexp {^(NAND|NOR|AND|OR|AO|OA|XOR|XNOR)} $master]} continue
  set distance [expr {abs([[$inst getBBox] xMin] - $x) + abs([[$inst getBBox] yMin] - $y)}]
  if {$load eq "" || $distance < $best} {
    set load $inst
    set best $distance
  }
}
set pin [lindex [lmap iterm [$load getITerms] {
  if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} continue
  set iterm
}] 0]

set net [odb::dbNet_create $block fix_net]
$pin disconnect
$pin connect $net
[$spare getFirstOutput] connect $net
puts "connected $::env(SPARE)/[[[$spare getFirstOutput] getMTerm] getName] to [$load getName]/[[$pin getMTerm] getName] on net fix_net"

write_def $::env(OUTPUT)
