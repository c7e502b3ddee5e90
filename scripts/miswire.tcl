read_db $::env(DATABASE)
source [file join [file dirname [info script]] .. flow spare_cells.tcl]
set block [ord::get_db_block]
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]

# Returns the scan input that a chain net reaches, through buffers.
proc chain_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
      return $iterm
    }
    if {[regexp {^(BUF|HB)} $master]} {
      set found [chain_input [[[$iterm getInst] getFirstOutput] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

switch $::env(FAULT) {
  off_chain {
    # scan inputs of the longest chain, in order
    set longest {}
    set limit [llength [$block getInsts]]
    foreach bterm [$block getBTerms] {
      if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
      set inputs {}
      set net [$bterm getNet]
      while {[set iterm [chain_input $net]] ne ""} {
        lappend inputs $iterm
        if {[llength $inputs] > $limit} {
          error "miswire: chain from [$bterm getName] does not end"
        }
        set net [[[$iterm getInst] getFirstOutput] getNet]
      }
      if {[llength $inputs] > [llength $longest]} {
        set longest $inputs
      }
    }

    # The flip-flop comes from the middle of the longest chain, so that the lengths stay within
    # one and only the count of chained flip-flops fails. It must be followed by a flip-flop,
    # not by the lockup latch.
    set flop ""
    for {set index [expr {[llength $longest] / 2}]} {$index < [llength $longest] - 1} {incr index} {
      set here [lindex $longest $index]
      set next [lindex $longest $index+1]
      if {[[$here getMTerm] getName] eq "SI" && [[$next getMTerm] getName] eq "SI"} {
        set flop [$here getInst]
        break
      }
    }
    if {$flop eq ""} {
      error "miswire: the longest chain has no two scan flip-flops in a row past its middle"
    }

    # the successor takes the flip-flop's scan input net, and the flip-flop a tie of its own
    set previous [$here getNet]
    $next disconnect
    $next connect $previous
    set tie [odb::dbInst_create $block $tie_master off_chain_tie]
    set zero [odb::dbNet_create $block off_chain_zero]
    [$tie findITerm L] connect $zero
    $here disconnect
    $here connect $zero
    $tie setLocation {*}[$flop getLocation]
    $tie setPlacementStatus PLACED
    global_connect
    set flops [llength [lsearch -all -exact [lmap iterm $longest { [$iterm getMTerm] getName }] SI]]
    puts "miswire: [$flop getName] taken off a chain of $flops scan flip-flops"
  }
  off_tie {
    # first input of the first spare gate, moved to a tie net of another module
    set input ""
    foreach inst [$block getInsts] {
      set module [spare_module [$inst getName]]
      if {$module eq "" || [regexp {^(TIE|SDF)} [[$inst getMaster] getName]]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set input $iterm
          break
        }
      }
      break
    }
    if {$input eq ""} {
      error "miswire: no spare gate found"
    }
    set other ""
    foreach inst [$block getInsts] {
      set owner [spare_module [$inst getName]]
      if {$owner ne "" && $owner ne $module && [string match TIE* [[$inst getMaster] getName]]} {
        set other [[$inst findITerm L] getNet]
        break
      }
    }
    if {$other eq ""} {
      error "miswire: no tie net outside $module"
    }

    # Spares and their tie nets are dont-touch, which odb enforces on connections too.
    [$input getInst] setDoNotTouch 0
    [$input getNet] setDoNotTouch 0
    $other setDoNotTouch 0
    $input disconnect
    $input connect $other
    puts "miswire: [[$input getInst] getName]/[[$input getMTerm] getName] moved to [$other getName]"
  }
  default {
    error "miswire: FAULT must be off_chain or off_tie"
  }
}

write_def $::env(OUTPUT)
