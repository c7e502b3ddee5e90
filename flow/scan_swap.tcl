set block [ord::get_db_block]
set db [ord::get_db]

# Returns the flip-flops whose D pin the net reaches through buffers and inverters alone.
proc flops_behind {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] && [[$iterm getMTerm] getName] eq "D"} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|INV)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend flops {*}[flops_behind [$out getNet]]
        }
      }
    }
  }
  return $flops
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
}

# reset synchronizers stay plain flip-flops, both stages
set kept {}
foreach port {core_rst_n cfg_rst_n} {
  foreach first [flops_behind [[$block findBTerm $port] getNet]] {
    lappend kept $first
    lappend kept {*}[flops_behind [output_net $first]]
  }
}
if {[llength $kept] != 4} {
  error "scan swap: expected 4 reset synchronizer flip-flops, found [llength $kept]"
}

# DFFHQNx<n> to SDFHx<n> of the same threshold, enable on scan_en
# SDFH has QN only, like DFFHQN, so the data pins keep their nets. The instance is made
# anew under its own name because the scan flop has two more pins.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {$inst in $kept} continue
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} { incr plain }
}
puts "scan swap: $swapped scan flip-flops, $plain plain flip-flops left"
if {$plain != [llength $kept]} {
  error "scan swap: $plain plain flip-flops left, only the [llength $kept] reset synchronizer stages may stay"
}
