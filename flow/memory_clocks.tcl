# memory clocks against their write-data registers
# A memory input's hold is set by the memory clock's offset from the registers that write
# into it and by the part of the two clock paths that they do not share, on which the
# derates count against hold in full. Each bank's memory gate is therefore clocked from
# the write gate's own path: always from the net at the write gate's clock input, and from
# one a repeater higher while the memory clock still arrives later than the window
# MEMORY_CLOCK_WINDOW_PS allows ("least most", ps from the mean late arrival of the
# write-data registers in the corner CLOCK_FIX_CORNER). Where that leaves it earlier
# than the window, buffers go ahead of the memory gate as long as each brings it nearer to
# the window. The registers keep their clocks; hold buffers take the remainder. Only the
# layouts that set MEMORY_CLOCK_WINDOW_PS run this.
set block [ord::get_db_block]
lassign $::env(MEMORY_CLOCK_WINDOW_PS) least most
# the smallest step of delay among the buffers that the flow may use
set delay_cell BUFx2_ASAP7_75t_SL
set dbu [$block getDbUnitsPerMicron]

# late rising arrival at a pin in the corner CLOCK_FIX_CORNER (tools/clock_tree.tcl)
source $::env(PROJECT_DIR)/tools/clock_tree.tcl
proc memory_clock_arrival {name mterm} {
  tool_late_arrival [get_pins $name/$mterm] $::env(CLOCK_FIX_CORNER)
}

# the registers behind a gate, through repeaters
proc memory_clock_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      lappend leaves {*}[memory_clock_leaves [[$inst findITerm Y] getNet]]
    } elseif {[regexp {^(DFF|SDF)} $master]} {
      lappend leaves [$inst getName]
    }
  }
  return $leaves
}

proc memory_clock_offset {memory write_gate} {
  set sum 0.0
  set leaves [memory_clock_leaves [[$write_gate findITerm GCLK] getNet]]
  if {![llength $leaves]} { error "memory clocks: no registers behind [$write_gate getName]" }
  foreach leaf $leaves {
    set sum [expr {$sum + [memory_clock_arrival $leaf CLK]}]
  }
  expr {[memory_clock_arrival [$memory getName] clk] - $sum / [llength $leaves]}
}

# the net at a gate's clock input and those above it, nearest first, through
# non-inverting buffers
proc memory_clock_nets_above {gate} {
  set net [[$gate findITerm CLK] getNet]
  set nets [list $net]
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
    lappend nets $net
  }
  return $nets
}

set banks 0
foreach memory [$block getInsts] {
  if {[[$memory getMaster] getName] ne "fakeram_256x64"} continue
  set prefix [string range [$memory getName] 0 [expr {[string first .u_sram.u_ram [$memory getName]] - 1}]]
  set write_gate [$block findInst $prefix.u_write_gate.u_icg]
  set memory_gate [$block findInst $prefix.u_sram.u_clock_gate.u_icg]
  if {$write_gate eq "NULL" || $memory_gate eq "NULL"} {
    error "memory clocks: no write gate or memory gate beside [$memory getName]"
  }
  incr banks
  set before [memory_clock_offset $memory $write_gate]
  set offset $before
  set clock_pin [$memory_gate findITerm CLK]
  set levels 0
  foreach net [memory_clock_nets_above $write_gate] {
    if {$levels && $offset <= $most} break
    $clock_pin disconnect
    $clock_pin connect $net
    incr levels
    estimate_parasitics -placement
    set offset [memory_clock_offset $memory $write_gate]
  }
  # A buffer that takes the clock further past the window's late end than the clock was
  # ahead of its early end is taken back.
  set added 0
  lassign [$memory_gate getLocation] x y
  while {$offset < $least && $added < 4} {
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$memory_gate getName]/CLK] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name memory_clock_delay -net_name memory_clock_delay]
    estimate_parasitics -placement
    set earlier $offset
    set offset [memory_clock_offset $memory $write_gate]
    if {$offset > $most && $offset - $most > $least - $earlier} {
      set buffer_net [$clock_pin getNet]
      set buffer ""
      foreach iterm [$buffer_net getITerms] {
        if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
      }
      set input_net [[$buffer findITerm A] getNet]
      $clock_pin disconnect
      $clock_pin connect $input_net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffer_net
      estimate_parasitics -placement
      set offset [memory_clock_offset $memory $write_gate]
      break
    }
    # the repairs that follow would take a buffer put in by hand out again
    set_dont_touch $buffer
    incr added
  }
  puts [format "memory clocks: %s %+.1f ps before, memory gate moved %d times along the write gate's path, %d buffers, %+.1f ps after" \
    [string map {\\ ""} $prefix] $before $levels $added $offset]
}
if {!$banks} { error "memory clocks: no banks found" }
detailed_placement
