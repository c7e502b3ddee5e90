# usage: DEF=routed.def LEFS=".." STAGE="u_cfg_port.u_request_sync.stage_q*" OUTPUT=out.def
#   openroad -exit -no_init tests/cases/chain_end.tcl
# The first synchronizer stage leaves its place in the chain and takes over the link to
# scan_out, so the chain ends on it.

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# Returns the scan inputs that the net reaches through buffers and inverters. A register
# copy that shares its original's scan input is left out.
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend loads {*}[scan_loads [$output getNet]]
      }
    } elseif {($pin eq "SI" && ![regexp {_copy\d+$} [$inst getName]])
              || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
      lappend loads $iterm
    } elseif {$pin eq "SI" && [regexp {^(.*)_copy\d+$} [$inst getName] -> original_name]} {
      # Where a register and the next one in its chain were both copied, the clone step may
      # give the original's scan input to a copy of the register before it. The copy then
      # stands for its original, which holds the same state in shift.
      set original [[ord::get_db_block] findInst $original_name]
      if {$original ne "NULL"} {
        lappend loads [$original findITerm SI]
      }
    }
  }
  return [lsort -unique $loads]
}

# Tells whether the net reaches the port through buffers.
proc reaches {net port} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $port] >= 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
        && [[$inst getFirstOutput] getNet] ne "NULL" && [reaches [[$inst getFirstOutput] getNet] $port]} {
      return 1
    }
  }
  return 0
}

set stages [lmap inst [$block getInsts] {
  if {![string match $::env(STAGE) [$inst getName]]} continue
  set inst
}]
if {[llength $stages] != 1} {
  error "STAGE $::env(STAGE) matches [llength $stages] cells, not one"
}
set stage [lindex $stages 0]

# chain of the stage
set found ""
for {set chain 0} {$chain < 16 && $found eq ""} {incr chain} {
  set members {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {[llength [set loads [scan_loads $net]]] == 1} {
    set inst [[lindex $loads 0] getInst]
    lappend members $inst
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL" || [llength $members] > 100000} break
  }
  if {$stage in $members} {
    set found $chain
  }
}
if {$found eq ""} {
  error "[$stage getName] is on no chain"
}
set position [lsearch -exact $members $stage]
if {$position == [llength $members] - 1} {
  error "chain $found already ends on [$stage getName]"
}
set after [lindex $members [expr {$position + 1}]]
set last [lindex $members end]
set port "scan_out\[$found\]"

# the load on the last output that leads to scan_out
set last_net [[$last getFirstOutput] getNet]
set link ""
if {[lsearch -exact [lmap bterm [$last_net getBTerms] { $bterm getName }] $port] >= 0} {
  set link [$block findBTerm $port]
} else {
  foreach iterm [$last_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
        && [reaches [[$inst getFirstOutput] getNet] $port]} {
      set link $iterm
    }
  }
}
if {$link eq ""} {
  error "no link from [$last getName] to $port"
}

# the cell after the stage takes its scan input, and the stage moves to the end
set stage_input [[$stage findITerm SI] getNet]
[$after findITerm SI] disconnect
[$after findITerm SI] connect $stage_input
[$stage findITerm SI] disconnect
[$stage findITerm SI] connect $last_net
$link disconnect
$link connect [[$stage findITerm QN] getNet]
puts "chain $found: [$stage getName] moved from position $position to the end, after [$last getName]"

write_def $::env(OUTPUT)
