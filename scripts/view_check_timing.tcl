# usage: CORNER=slow LEFS=".." LIBS=".." VIEW_LEF=gmp.lef VIEW_LIB=gmp_slow.lib NETLIST=gmp.v
#        DIE="204.336 129.6" WORK=dir openroad -exit -no_init scripts/view_check_timing.tcl

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "fault: $text"
}

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_lef $::env(VIEW_LEF)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_liberty $::env(VIEW_LIB)

# ports of the final netlist
set channel [open $::env(NETLIST)]
set ports {}
set declared {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*wire\M} $line]} {
    break
  }
  if {[regexp {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*;} $line - direction msb lsb name]} {
    if {$msb eq ""} {
      lappend ports $name $direction
      dict set declared $name "$direction "
    } else {
      dict set declared $name "$direction \[$msb:$lsb\] "
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        lappend ports "$name\[$bit\]" $direction
      }
    }
  }
}
close $channel
puts "netlist: [dict size $ports] ports"

# outline
set block_name gmp
set master [[ord::get_db] findMaster $block_name]
if {$master eq "NULL" || $master eq ""} {
  error "$::env(VIEW_LEF) has no macro $block_name"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
lassign $::env(DIE) die_width die_height
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
puts [format "lef: macro %s, %.3f x %.3f um, class %s" $block_name $width $height [$master getType]]
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
  fault "the macro is $width x $height um, the die $die_width x $die_height um"
}

# signal pins on their planned edges
set edges {
  feat_* {west M4} list_* {west M4} out_* {east M4}
  cfg_* {north M5} core_clk {north M5} core_rst_n {north M5}
  scan_* {south M5} test_mode {south M5}
}
set library_cell [sta::find_liberty_cell $block_name]
set sides [dict create]
dict for {port direction} $ports {
  set plan {}
  foreach {pattern place} $edges {
    if {[string match $pattern $port]} {
      set plan $place
      break
    }
  }
  if {$library_cell eq "NULL" || [$library_cell find_liberty_port $port] eq "NULL"} {
    fault "$port: no pin in $::env(VIEW_LIB)"
  }
  set mterm [$master findMTerm $port]
  if {$mterm eq "NULL" || $mterm eq ""} {
    fault "$port: no pin in $::env(VIEW_LEF)"
    continue
  }
  if {![llength $plan]} {
    fault "$port: no planned edge"
    continue
  }
  lassign $plan side layer
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set x0 [expr {[$box xMin] / double($dbu)}]
      set y0 [expr {[$box yMin] / double($dbu)}]
      set x1 [expr {[$box xMax] / double($dbu)}]
      set y1 [expr {[$box yMax] / double($dbu)}]
      set at [expr {$x0 <= 0.0 ? "west" : $x1 >= $width ? "east" : $y1 >= $height ? "north" : $y0 <= 0.0 ? "south" : "inside"}]
      if {$at ne $side} {
        fault "$port is on the $at edge, planned $side"
      }
      if {[[$box getTechLayer] getName] ne $layer} {
        fault "$port is on [[$box getTechLayer] getName], planned $layer"
      }
    }
  }
  dict incr sides $side
}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] ni {POWER GROUND} && ![dict exists $ports $name]} {
    fault "$name: a pin of the LEF that the netlist lacks"
  }
}
puts "lef: signal pins by edge: $sides"

# supply pins
foreach {name type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL" || $mterm eq ""} {
    fault "$name: no supply pin in the LEF"
    continue
  }
  if {[$mterm getSigType] ne $type} {
    fault "$name is [$mterm getSigType], not $type"
  }
  set layers {}
  set count 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      incr count
    }
  }
  set layers [lsort -unique $layers]
  if {$layers ne "M9"} {
    fault "$name has shapes on $layers, planned M9 alone"
  }
  puts "lef: $name, $count shapes on $layers"
}

# obstructions over the whole block on every signal layer
set covered {}
foreach box [$master getObstructions] {
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
    lappend covered [[$box getTechLayer] getName]
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $covered} {
    fault "no obstruction over the whole block on $layer"
  }
}
puts "lef: obstructions over the whole block on [lsort -unique $covered]"

if {[llength $faults]} {
  puts "view check failed: [llength $faults] faults"
  exit 1
}

# small top with the block between two registers
file mkdir $::env(WORK)
set top_netlist $::env(WORK)/view_top.v
set channel [open $top_netlist w]
set declarations {}
set connections {}
dict for {base declaration} $declared {
  set net $base
  if {$base eq "feat_valid"} {
    set net feat_valid_q
    lappend declarations "  wire feat_valid_q;"
  } elseif {$base eq "out_valid"} {
    set net out_valid_d
    lappend declarations "  wire out_valid_d;"
  }
  lappend declarations "  $declaration$base;"
  lappend connections "    .$base\($net\)"
}
puts $channel "module view_top ([join [dict keys $declared] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  DFFHQNx1_ASAP7_75t_R launch (.CLK(core_clk), .D(feat_valid), .QN(feat_valid_q));"
puts $channel "  DFFHQNx1_ASAP7_75t_R capture (.CLK(core_clk), .D(out_valid_d), .QN(out_valid));"
puts $channel "  $block_name block (\n[join $connections ,\n]\n  );"
puts $channel "endmodule"
close $channel

read_verilog $top_netlist
link_design view_top

# clocks and the register port
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_input_delay -clock cfg_clk 2250 [get_ports cfg_req]
set_output_delay -clock cfg_clk 2250 [get_ports cfg_ack]
set_propagated_clock [all_clocks]

# one path through each kind of port
set report $::env(WORK)/paths_$::env(CORNER).rpt
file delete $report
foreach {label options} {
  "feat_valid, block setup"          {-through [get_pins block/feat_valid] -path_delay max}
  "feat_valid, block hold"           {-through [get_pins block/feat_valid] -path_delay min}
  "out_valid, block clock to output" {-through [get_pins block/out_valid] -path_delay max}
  "cfg_req, block setup"             {-through [get_pins block/cfg_req] -path_delay max}
  "cfg_ack, block clock to output"   {-through [get_pins block/cfg_ack] -path_delay max}
} {
  set paths [find_timing_paths {*}[subst $options]]
  if {![llength $paths]} {
    fault "$label: no path"
    continue
  }
  set path [lindex $paths 0]
  puts [format "%s %-34s %s -> %s, slack %.1f ps" $::env(CORNER) $label \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [get_property $path slack]]
  report_checks {*}[subst $options] -format full_clock -digits 1 >> $report
}

if {[llength $faults]} {
  puts "view check failed: [llength $faults] faults"
  exit 1
}
puts "view check passed at the $::env(CORNER) corner"
