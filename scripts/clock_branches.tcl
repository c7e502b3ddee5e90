# usage: DATABASE=db CORNER=fast LIBS="..." SDC=func.sdc PARASITICS=rc.tcl [SPEF=final.spef]
#        BOUNDED_PORTS="..." OUTPUT=folder
# The clock tree of a layout by branch, one corner a session. Latency is the late arrival of
# the rising edge at a clock pin, as in scripts/clock_report.tcl, on the same parasitics: the
# placement estimate unless SPEF is given. Writes, in OUTPUT:
#   branches.tsv  each clock gate, with its leaves, and the ungated leaves as one branch: the
#                 gate's own arrival, the leaves' latency (least, mean, most), the cells and
#                 the half-perimeter wire from the root to the gate and below it, and where
#                 the gate stands against its leaves' centre
#   ungated.tsv   each register that no gate drives
#   memories.tsv  each memory clock pin against the mean of the registers that launch into the
#                 memory, into its write data and into its address, the way from the write-data
#                 registers to its pins, and the arrival at the last cell of the clock path that
#                 the memory shares with its write-data registers
#   groups.tsv    the registers behind each port group and at each end of the scan chains,
#                 their spread and their offset from the reference of the SDC's port delays
# and prints a summary. Stops on a leaf that has no arrival and on a tree that it cannot trace.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PARASITICS)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set corner $::env(CORNER)
set out $::env(OUTPUT)
file mkdir $out

proc fail {message} {
  puts "clock branches: FAIL $message"
  exit 1
}

proc stats {values} {
  set count [llength $values]
  if {!$count} { return [list 0 0 0 0] }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  list $count $low $mean $high
}

proc plain {name} { string map {\\ ""} $name }

# late rising arrival at an instance's pin, in ps
proc arrival {inst mterm} {
  set name "[$inst getName]/$mterm"
  set pin [get_pins $name]
  if {![llength $pin]} { fail "no pin $name" }
  set value [get_property $pin arrival_max_rise]
  if {$value eq ""} { fail "no arrival at [plain $name]" }
  return $value
}

proc master_of {inst} { [$inst getMaster] getName }
proc is_gate {inst} { string match ICG* [master_of $inst] }
proc is_repeater {inst} { regexp {^(BUF|INV|HB)} [master_of $inst] }
proc is_register {inst} { regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [master_of $inst] }
proc is_macro {inst} { [$inst getMaster] isBlock }

proc hpwl {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} { return 0.0 }
  expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
              + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# the clock pin that captures the write data: a bank's clk, the list buffer's wclk (its rclk
# is on the same net)
proc clock_input {inst} {
  foreach mterm {CLK clk wclk rclk} {
    set iterm [$inst findITerm $mterm]
    if {$iterm ne "NULL" && $iterm ne ""} { return $iterm }
  }
  return ""
}

# The tree below a net: repeaters are walked through, registers, macros and gates are leaves.
# Returns a dict with leaves {inst mterm} lists, buffers, least and most levels, wire.
proc below {net depth} {
  set result [dict create leaves {} gates {} buffers 0 wire [hpwl $net] low 1000 high 0]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set mterm [[$iterm getMTerm] getName]
    if {[is_repeater $inst]} {
      set next [[output_iterm $inst] getNet]
      if {$next eq "NULL"} continue
      set sub [below $next [expr {$depth + 1}]]
      dict incr result buffers [expr {[dict get $sub buffers] + 1}]
      dict set result wire [expr {[dict get $result wire] + [dict get $sub wire]}]
      dict lappend result leaves {*}[dict get $sub leaves]
      dict lappend result gates {*}[dict get $sub gates]
      foreach key {low high} fn {min max} {
        if {[dict get $sub leaves] ne "" || [dict get $sub gates] ne ""} {
          dict set result $key [tcl::mathfunc::$fn [dict get $result $key] [dict get $sub $key]]
        }
      }
    } elseif {[is_gate $inst] && $mterm eq "CLK"} {
      dict lappend result gates $inst
      dict set result low [expr {min([dict get $result low], $depth)}]
      dict set result high [expr {max([dict get $result high], $depth)}]
    } elseif {[is_register $inst] || [is_macro $inst]} {
      dict lappend result leaves [list $inst $mterm]
      dict set result low [expr {min([dict get $result low], $depth)}]
      dict set result high [expr {max([dict get $result high], $depth)}]
    }
  }
  return $result
}

# From a gate's clock input back to a port: repeaters, wire and the port's name.
proc above {iterm} {
  set cells 0
  set wire 0.0
  set net [$iterm getNet]
  while 1 {
    if {$net eq "NULL"} { fail "[plain [[$iterm getInst] getName]] has an open clock input" }
    set wire [expr {$wire + [hpwl $net]}]
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      if {![llength $bterms]} { fail "no driver on [$net getName]" }
      return [list $cells $wire [[lindex $bterms 0] getName]]
    }
    if {![is_repeater $driver]} {
      return [list $cells $wire "[plain [$driver getName]]"]
    }
    incr cells
    set net [[$driver findITerm A] getNet]
  }
}

# every clock gate, and the ungated leaves of each root
set branches {}
set gated_leaves {}
foreach inst [$::block getInsts] {
  if {![is_gate $inst]} continue
  set gclk [$inst findITerm GCLK]
  if {[$gclk getNet] eq "NULL"} continue
  lappend branches $inst
}
set roots {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend roots [list [get_name $clock] [$::block findBTerm [get_full_name $source]]]
  }
}

set branch_file [open $out/branches.tsv w]
puts $branch_file [join {clock branch leaves macros gate_ps least_ps mean_ps most_ps spread_ps
  cells_above wire_above_um cells_below levels_below wire_below_um gate_x gate_y leaves_x leaves_y
  gate_to_leaves_um leaves_width_um leaves_height_um} "\t"]
set ::latency {}
set ::leaf_branch {}

proc leaf_arrivals {leaves} {
  set values {}
  foreach leaf $leaves {
    lassign $leaf inst mterm
    lappend values [arrival $inst $mterm]
  }
  return $values
}

proc write_branch {file clock name gate leaves tree above} {
  set registers {}
  set macros 0
  set xs {}
  set ys {}
  foreach leaf $leaves {
    lassign $leaf inst mterm
    if {[is_macro $inst]} { incr macros }
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set values [leaf_arrivals $leaves]
  foreach leaf $leaves value $values {
    lassign $leaf inst mterm
    dict set ::latency [$inst getName] $value
    dict set ::leaf_branch [$inst getName] $name
  }
  lassign [stats $values] count low mean high
  lassign [stats $xs] - - cx -
  lassign [stats $ys] - - cy -
  set width [expr {$count ? [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] : 0}]
  set height [expr {$count ? [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] : 0}]
  if {$gate ne ""} {
    set gate_ps [format %.1f [arrival $gate CLK]]
    lassign [centre $gate] gx gy
    set distance [format %.1f [expr {abs($gx - $cx) + abs($gy - $cy)}]]
    set gx [format %.1f $gx]
    set gy [format %.1f $gy]
  } else {
    lassign {- - - -} gate_ps gx gy distance
  }
  lassign $above cells_above wire_above
  puts $file [join [list $clock $name [expr {$count - $macros}] $macros $gate_ps \
    [format %.1f $low] [format %.1f $mean] [format %.1f $high] [format %.1f [expr {$high - $low}]] \
    $cells_above [format %.1f $wire_above] [dict get $tree buffers] \
    "[dict get $tree low]-[dict get $tree high]" [format %.1f [dict get $tree wire]] \
    $gx $gy [format %.1f $cx] [format %.1f $cy] $distance [format %.1f $width] [format %.1f $height]] "\t"]
}

set gate_count 0
foreach entry $roots {
  lassign $entry clock bterm
  set net [$bterm getNet]
  set tree [below $net 0]
  # the root's own branch: ungated leaves
  write_branch $branch_file $clock "$clock, ungated" "" [dict get $tree leaves] $tree {0 0.0}
  foreach gate [dict get $tree gates] {
    set sub [below [[$gate findITerm GCLK] getNet] 0]
    if {[llength [dict get $sub gates]]} { fail "gate behind gate at [plain [$gate getName]]" }
    if {![llength [dict get $sub leaves]]} continue
    write_branch $branch_file $clock [plain [$gate getName]] $gate [dict get $sub leaves] $sub \
      [above [$gate findITerm CLK]]
    incr gate_count
  }
}
close $branch_file

# every clocked register pin must have been reached from a root
set missing 0
# (the spare flip-flops' clock pins are tied, so no clock reaches them)
foreach pin [all_registers -clock_pins -rise_clock [all_clocks]] {
  set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL"} continue
  if {![dict exists $::latency [$inst getName]]} {
    incr missing
    if {$missing <= 5} { puts "clock branches: not reached from a root: [plain [get_full_name $pin]]" }
  }
}
if {$missing} { fail "$missing register clock pins are not reached from a clock port" }

# ungated registers one by one
set file [open $out/ungated.tsv w]
puts $file "register\tlatency_ps\tx\ty"
dict for {name branch} $::leaf_branch {
  if {![string match "*, ungated" $branch]} continue
  set inst [$::block findInst $name]
  lassign [centre $inst] x y
  puts $file [join [list [plain $name] [format %.1f [dict get $::latency $name]] [format %.1f $x] [format %.1f $y]] "\t"]
}
close $file

# the reference of the port delays, as the SDC computes it
set reference {}
foreach clock [all_clocks] {
  dict set reference [get_name $clock] [mean_clock_arrival [get_name $clock]]
}

# the clock path of a pin back to its port: the repeaters and gates on it, nearest first
proc clock_path {inst mterm} {
  set path {}
  set net [[$inst findITerm $mterm] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    lappend path $driver
    if {[is_gate $driver]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_repeater $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return $path
}

# late arrival at the output of the last cell that two clock paths share, or 0 at the port
proc shared_arrival {path_a path_b} {
  set names {}
  foreach inst $path_b { lappend names [$inst getName] }
  foreach inst $path_a {
    if {[$inst getName] in $names} {
      set pin [expr {[is_gate $inst] ? "GCLK" : "Y"}]
      return [arrival $inst $pin]
    }
  }
  return 0.0
}

# registers that launch into a pin set, by their clock pin's latency
proc launchers {pins} {
  set names {}
  foreach pin [get_fanin -to $pins -startpoints_only -flat] {
    if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} continue
    set inst [$::block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || ![dict exists $::latency [$inst getName]]} continue
    lappend names [$inst getName]
  }
  lsort -unique $names
}

proc latencies {names} {
  set values {}
  foreach name $names { lappend values [dict get $::latency $name] }
  return $values
}

set file [open $out/memories.tsv w]
puts $file [join {memory clock_pin_ps launch_registers launch_mean_ps offset_ps write_registers write_mean_ps
  write_offset_ps write_least_ps write_most_ps write_way_um shared_ps address_registers address_mean_ps address_offset_ps} "\t"]
set summary_memories {}
foreach inst [$::block getInsts] {
  if {![is_macro $inst]} continue
  set clock_pin [clock_input $inst]
  if {$clock_pin eq ""} { fail "no clock pin on [plain [$inst getName]]" }
  set mterm [[$clock_pin getMTerm] getName]
  set pin_ps [arrival $inst $mterm]
  set name [$inst getName]
  set all [launchers [get_pins -filter "direction == input" $name/*]]
  set write [launchers [concat [get_pins -quiet $name/wd_in*] [get_pins -quiet $name/wdata_in*]]]
  set address [launchers [concat [get_pins -quiet $name/addr_in*] [get_pins -quiet $name/waddr_in*] \
                                 [get_pins -quiet $name/raddr_in*]]]
  if {![llength $all] || ![llength $write]} { fail "no registers launch into [plain $name]" }
  lassign [stats [latencies $all]] n_all - mean_all -
  lassign [stats [latencies $write]] n_write low_write mean_write high_write
  lassign [stats [latencies $address]] n_address - mean_address -
  # mean way from the write-data registers to the centre of the memory's write-data pins
  set pin_xs {}
  set pin_ys {}
  foreach iterm [$inst getITerms] {
    if {![string match {w*d*_in*} [[$iterm getMTerm] getName]]} continue
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend pin_xs [expr {double($x) / $::dbu}]
      lappend pin_ys [expr {double($y) / $::dbu}]
    }
  }
  lassign [stats $pin_xs] - - pin_x -
  lassign [stats $pin_ys] - - pin_y -
  set ways {}
  foreach register $write {
    lassign [centre [$::block findInst $register]] x y
    lappend ways [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  }
  lassign [stats $ways] - - way -
  # how much of the clock path the memory shares with its write-data registers
  set memory_path [clock_path $inst $mterm]
  set shared {}
  foreach register $write {
    set register_inst [$::block findInst $register]
    lappend shared [shared_arrival $memory_path [clock_path $register_inst [[[clock_input $register_inst] getMTerm] getName]]]
  }
  lassign [stats $shared] - - shared_mean -
  set address_offset [expr {$n_address ? [format %+.1f [expr {$pin_ps - $mean_address}]] : "-"}]
  puts $file [join [list [plain $name]/$mterm [format %.1f $pin_ps] $n_all [format %.1f $mean_all] \
    [format %+.1f [expr {$pin_ps - $mean_all}]] $n_write [format %.1f $mean_write] \
    [format %+.1f [expr {$pin_ps - $mean_write}]] [format %.1f $low_write] [format %.1f $high_write] \
    [format %.1f $way] [format %.1f $shared_mean] $n_address [format %.1f $mean_address] $address_offset] "\t"]
  lappend summary_memories [list [plain $name] [expr {$pin_ps - $mean_write}]]
}
close $file

# port groups and the ends of the scan chains
proc port_registers {patterns direction} {
  set ports {}
  foreach pattern $patterns {
    set found [expr {$direction eq "in" ? [get_ports -quiet $pattern] : [get_ports -quiet $pattern]}]
    if {![llength $found]} { fail "no port matches $pattern" }
    lappend ports {*}$found
  }
  set names {}
  if {$direction eq "in"} {
    set pins [get_fanout -from $ports -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $ports -startpoints_only -flat]
  }
  foreach pin $pins {
    if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} continue
    set inst [$::block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || ![dict exists $::latency [$inst getName]]} continue
    lappend names [$inst getName]
  }
  lsort -unique $names
}

# a group is a list of {direction ports}; a write port is its data and valid inputs with its
# ready output
set groups {
  {feat_port    core_clk {{in {feat_valid feat_data*}} {out feat_ready}}}
  {feat_write   core_clk {{in {feat_valid feat_data*}}}}
  {feat_ready   core_clk {{out feat_ready}}}
  {list_port    core_clk {{in {list_valid list_data*}} {out list_ready}}}
  {list_write   core_clk {{in {list_valid list_data*}}}}
  {list_ready   core_clk {{out list_ready}}}
  {out_ready    core_clk {{in out_ready}}}
  {out_data     core_clk {{out {out_valid out_data* out_last}}}}
  {cfg_in       cfg_clk  {{in {cfg_req cfg_we cfg_addr* cfg_wdata*}}}}
  {cfg_out      cfg_clk  {{out {cfg_ack cfg_rdata*}}}}
  {scan_heads   -        {{in scan_in*}}}
  {scan_tails   -        {{out scan_out*}}}
}
set file [open $out/groups.tsv w]
puts $file [join {group clock registers least_ps mean_ps most_ps spread_ps reference_ps mean_offset_ps
  least_offset_ps most_offset_ps} "\t"]
set members [open $out/group_registers.tsv w]
puts $members "group\tregister\tlatency_ps"
set summary_groups {}
foreach group $groups {
  lassign $group name clock parts
  set names {}
  foreach part $parts {
    lassign $part direction patterns
    lappend names {*}[port_registers $patterns $direction]
  }
  set names [lsort -unique $names]
  foreach register $names {
    puts $members "$name\t[plain $register]\t[format %.1f [dict get $::latency $register]]"
  }
  if {![llength $names]} { fail "no registers behind $name" }
  lassign [stats [latencies $names]] count low mean high
  if {$clock eq "-"} {
    set ref_text "-"
    lassign {- - -} offset low_offset high_offset
  } else {
    set ref [dict get $reference $clock]
    set ref_text [format %.1f $ref]
    set offset [format %+.1f [expr {$mean - $ref}]]
    set low_offset [format %+.1f [expr {$low - $ref}]]
    set high_offset [format %+.1f [expr {$high - $ref}]]
  }
  puts $file [join [list $name $clock $count [format %.1f $low] [format %.1f $mean] [format %.1f $high] \
    [format %.1f [expr {$high - $low}]] $ref_text $offset $low_offset $high_offset] "\t"]
  lappend summary_groups [list $name [expr {$high - $low}] $offset]
}
close $file
close $members

puts "clock branches: corner $corner, $gate_count gated branches, [dict size $::latency] leaves"
foreach clock [dict keys $reference] {
  puts [format "clock branches: %s reference of the port delays %.1f ps" $clock [dict get $reference $clock]]
}
foreach entry $summary_memories {
  lassign $entry name offset
  puts [format "clock branches: memory %-32s %+6.1f ps from its write-data registers' mean" $name $offset]
}
foreach entry $summary_groups {
  lassign $entry name spread offset
  puts [format "clock branches: group %-12s spread %5.1f ps, mean %s ps from the reference" $name $spread $offset]
}
