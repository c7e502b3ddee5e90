read_db $::env(START_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set lists $::env(CONES_DIR)

proc read_rows {path} {
  set channel [open $path]
  set rows {}
  foreach line [split [read $channel] \n] {
    if {[llength $line] > 0} {
      lappend rows [split [string trim $line] " "]
    }
  }
  close $channel
  return $rows
}

# A source is @PORT or @INSTANCE/PIN of the routed database. An input port's own net
# feeds only its port buffer, so a new load takes the buffer's output.
proc source_net {block reference} {
  set name [string range $reference 1 end]
  set slash [string last / $name]
  if {$slash < 0} {
    set net [[$block findBTerm $name] getNet]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      foreach iterm [[[lindex $loads 0] getInst] getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
      }
    }
    return $net
  }
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco cones: no instance [string range $name 0 [expr {$slash - 1}]]"
  }
  set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
  if {$net eq "NULL"} {
    error "eco cones: $reference has no net"
  }
  return $net
}

proc cone_net {block reference} {
  if {[string index $reference 0] eq "@"} {
    return [source_net $block $reference]
  }
  set net [$block findNet $reference]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $reference]
  }
  return $net
}

# new cells and registers
set touched [dict create]
set added 0
foreach row [concat [read_rows $lists/cells.txt] [read_rows $lists/added.txt]] {
  lassign $row name cell
  if {[$block findInst $name] ne "NULL"} {
    error "eco cones: instance $name exists already"
  }
  odb::dbInst_create $block [$db findMaster $cell] $name
  incr added
}
foreach row [read_rows $lists/pins.txt] {
  lassign $row name pin reference
  set net [cone_net $block $reference]
  [[$block findInst $name] findITerm $pin] connect $net
  dict set touched [$net getName] 1
}

# changed registers take the new logic
foreach row [read_rows $lists/changed.txt] {
  lassign $row name pin reference
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
  }
  set net [cone_net $block $reference]
  $iterm connect $net
  dict set touched [$net getName] 1
}

# cells that drive nothing any more, removed until none is left
proc is_dead {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$inst isDoNotTouch]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} { return 0 }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} { return 0 }
    }
  }
  return [expr {$outputs > 0}]
}

set removed [open $::env(REMOVED) w]
set count 0
while 1 {
  set dead [lmap inst [$block getInsts] { if {[is_dead $inst]} { set inst } else continue }]
  if {[llength $dead] == 0} break
  foreach inst $dead {
    set nets [lmap iterm [$inst getITerms] { $iterm getNet }]
    puts $removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    incr count
    foreach net $nets {
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] 1
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
}
close $removed

# nets whose pins changed, for the router
set channel [open $::env(TOUCHED) w]
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $channel $name
  }
}
close $channel

global_connect
puts "eco cones: $added cells added, $count cells removed, [dict size $touched] nets touched"
write_db $::env(OUTPUT_DB)
