read_db $::env(DATABASE)
set block [ord::get_db_block]

# first scan flip-flop of the register port
set flop ""
foreach inst [$block getInsts] {
  if {[string match u_regs.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  error "unclock_flop: no scan flip-flop in u_regs"
}

# Its clock pin moves to a tie cell beside it, as a spare's clock pin is tied, but the
# tie belongs to no spare module.
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] unclocked_tie]
set zero [odb::dbNet_create $block unclocked_zero]
[$tie findITerm L] connect $zero
set clock [$flop findITerm CLK]
$clock disconnect
$clock connect $zero
$tie setLocation {*}[$flop getLocation]
$tie setPlacementStatus PLACED
global_connect

write_db $::env(OUTPUT)
puts "unclock_flop: [$flop getName]/CLK tied low"
