source $::env(PROJECT_DIR)/flow/spare_cells.tcl
source $::env(CLONE_TCL)

# buffers at the scan ports
# The scan ports are joined to the chains after the flow has buffered the ports, so each
# port that still meets logic directly gets a buffer of its own beside its pin.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx3_ASAP7_75t_L]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set number 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$bterm getName] in $clock_ports} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue
  set inner_cell [[[[lindex $iterms 0] getInst] getMaster] getName]
  if {[llength $iterms] == 1 && [string match BUF* $inner_cell]} continue
  incr number
  set buffer [odb::dbInst_create $block $port_buffer "port_buffer_$number"]
  set inner [odb::dbNet_create $block "port_buffer_net_$number"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  set pin [$bterm getBBox]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement
puts "clock tree: $number ports buffered"

# memory clocks
# Each memory is clocked by the gate in its wrapper, which the tree builder balances with
# the other gates. A memory clock pin on a root net would get a macro tree of its own,
# clocked well ahead of the registers that feed it.
set roots {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL"} { lappend roots [$bterm getNet] }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getNet] in $roots} {
      error "clock tree: [$inst getName]/[[$iterm getMTerm] getName] is on a root clock net"
    }
  }
}
