# usage: DEF=routed.def LEFS=".." CHAIN=5 OUTPUT=out.def openroad -exit -no_init tests/cases/chain_swap.tcl
# Two neighbouring flip-flops near the middle of the chain exchange places, so the chain
# holds its cells in another order than its report.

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

# chain from its scan input
set port [$block findBTerm "scan_in\[$::env(CHAIN)\]"]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "no scan_in\[$::env(CHAIN)\]"
}
set members {}
set net [$port getNet]
while {[llength [set loads [scan_loads $net]]] == 1} {
  set inst [[lindex $loads 0] getInst]
  lappend members $inst
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL" || [llength $members] > 100000} break
}

# two neighbours and the cell after them, all flip-flops without copies
set position [expr {[llength $members] / 2}]
while {$position + 2 < [llength $members]} {
  set trio [lrange $members $position [expr {$position + 2}]]
  set plain 1
  foreach inst $trio {
    if {![string match SDF* [[$inst getMaster] getName]] || [$block findInst "[$inst getName]_copy1"] ne "NULL"} {
      set plain 0
    }
  }
  if {$plain} break
  incr position
}
if {$position + 2 >= [llength $members]} {
  error "chain $::env(CHAIN) has no two neighbouring flip-flops without copies"
}
lassign $trio first second third

# first takes the link from second, second the link into first, third the link from first
set nets [lmap inst $trio { [$inst findITerm SI] getNet }]
foreach inst $trio {
  [$inst findITerm SI] disconnect
}
[$first findITerm SI] connect [lindex $nets 2]
[$second findITerm SI] connect [lindex $nets 0]
[$third findITerm SI] connect [lindex $nets 1]
puts "chain $::env(CHAIN): [$first getName] (position $position) and [$second getName] (position [expr {$position + 1}]) exchanged"

write_def $::env(OUTPUT)
