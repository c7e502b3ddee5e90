read_db $::env(START_DB)
set block [ord::get_db_block]

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco connect: no cell $name"
  }
  return $inst
}

# Nets named eco_* are made here. Every other net must exist, because a tap that is
# missing would otherwise be made as an open net.
proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    if {![string match eco_* $name]} {
      error "eco connect: no net $name"
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  return $net
}

set touched [dict create]
set count 0
set channel [open $::env(CONNECTIONS)]
while {[gets $channel line] >= 0} {
  lassign $line inst_name pin_name net_name
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco connect: $inst_name has no pin $pin_name"
  }
  # spares are do-not-touch against repair, which also bars a new connection
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  set net [find_net $net_name]
  $iterm connect $net
  $inst setDoNotTouch $held
  dict set touched [$net getName] 1
  incr count
}
close $channel

set channel [open $::env(TOUCHED) w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
puts "eco connect: $count pins connected, [dict size $touched] nets touched"
write_db $::env(OUTPUT_DB)
