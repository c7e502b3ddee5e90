# usage: DEF=routed.def LEFS=".." FLOPS="spare_5_2_flop .." OUTPUT=out.def openroad -exit -no_init tests/cases/spare_flops_connected.tcl
# Each spare flip-flop takes the clock and data of the nearest functional flip-flop and drives
# one input of the nearest logic gate, as a metal fix would. SI and SE stay on their tie.

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

proc nearest_inst {block x y pattern} {
  set found ""
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![regexp $pattern [[$inst getMaster] getName]]} continue
    set distance [expr {abs([[$inst getBBox] xMin] - $x) + abs([[$inst getBBox] yMin] - $y)}]
    if {$found eq "" || $distance < $best} {
      set found $inst
      set best $distance
    }
  }
  return $found
}

set index 0
foreach name $::env(FLOPS) {
  set spare [$block findInst $name]
  if {$spare eq "NULL"} {
    error "no spare $name"
  }
  set box [$spare getBBox]

  # clock and data from the nearest flip-flop
  set source [nearest_inst $block [$box xMin] [$box yMin] {^(SDF|DFF)}]
  foreach pin {CLK D} {
    set net [[$source findITerm $pin] getNet]
    set iterm [$spare findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }

  # output into the nearest logic gate
  set load [nearest_inst $block [$box xMin] [$box yMin] {^(NAND|NOR|AND|OR|AO|OA|XOR|XNOR)}]
  set pin [lindex [lmap iterm [$load getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} continue
    set iterm
  }] 0]
  set net [odb::dbNet_create $block fix_flop_net_$index]
  $pin disconnect
  $pin connect $net
  [$spare getFirstOutput] connect $net
  puts "connected $name to the clock and data of [$source getName] and to [$load getName]/[[$pin getMTerm] getName] on net fix_flop_net_$index"
  incr index
}

write_def $::env(OUTPUT)
