# usage: DATABASE=db LIBS="..." SDC=mode.sdc PARASITICS=rc.tcl PLATFORM_DIR=dir CHAINS=scan_chains.txt OUTPUT=dir
#        and SPEF=final.spef, or ESTIMATE=placement or ESTIMATE=global_routing on a database without extraction
# One mode and one corner a session.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
source $::env(PARASITICS)

# parasitics and constraints
# Without extraction the SDC is read once before the estimate, so that the clock nets are
# known, and again after it with the tree measured, as the repair steps of the flow do.
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set estimate [expr {[info exists ::env(ESTIMATE)] ? $::env(ESTIMATE) : ""}]
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted from [file tail $spef]"
} else {
  if {$estimate ni {placement global_routing}} {
    error "scan links: give SPEF, or ESTIMATE as placement or global_routing"
  }
  if {$estimate eq "global_routing" && ![grt::have_routes]} {
    error "scan links: [file tail $::env(DATABASE)] holds no global routes"
  }
  set ::clock_tree_built 0
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -$estimate
  set parasitics "estimated from $estimate"
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$spef eq ""} {
  estimate_parasitics -$estimate
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(OUTPUT)
file mkdir $out
set memory_masters {fakeram_256x64 fakeregfile_128x64}

proc plain {name} {
  string map {\\ ""} $name
}

# Setup repair splits some scan outputs with inverter pairs, so traces pass inverters too.
proc is_repeater {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  error "scan links: [$inst getName] has no input"
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "scan links: [$inst getName] has no output"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_name {iterm} {
  plain "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc ps {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} { return "none" }
  format %.2f $value
}

# Returns {kind object repeaters nets} for the driver behind a pin. Kind is pin or port, and
# repeaters and nets run from the driver to the pin.
proc trace_back {iterm} {
  set repeaters {}
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set nets [linsert $nets 0 $net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm $repeaters $nets] }
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![is_repeater $inst]} { return [list pin $driver $repeaters $nets] }
    set repeaters [linsert $repeaters 0 $inst]
    set net [[input_of $inst] getNet]
  }
  return [list none "" $repeaters $nets]
}

# Returns the load pins and ports behind a net, through repeaters, as {kind object} pairs.
proc loads_behind {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend loads {*}[loads_behind [[output_of $inst] getNet]]
    } else {
      lappend loads [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [list port $bterm] }
  }
  return $loads
}

proc location {kind object} {
  if {$kind eq "pin"} {
    lassign [$object getAvgXY] found x y
    if {$found} { return [list $x $y] }
    set box [[$object getInst] getBBox]
  } else {
    set box [$object getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc manhattan {from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  expr {double(abs($x1 - $x2) + abs($y1 - $y2)) / $::dbu}
}

# Returns the clock gate behind a clock net through buffers and inverters, or the clock
# port for an ungated branch.
proc gate_of {net} {
  set name [$net getName]
  if {[dict exists $::gates $name]} { return [dict get $::gates $name] }
  set gate "unknown"
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set gate [$bterm getName] }
  }
  set driver [driver_of $net]
  if {$gate eq "unknown" && $driver ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [plain [$inst getName]]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set gate [gate_of [[input_of $inst] getNet]]
    } else {
      set gate [plain [$inst getName]]
    }
  }
  dict set ::gates $name $gate
  return $gate
}
set ::gates [dict create]

proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  list [plain [$net getName]] [gate_of $net]
}

# Two ungated cells on different leaves are counted as same_gate, with the clock port as
# their gate.
proc link_class {launch capture} {
  if {$launch eq ""} { return scan_in }
  if {[string match DLL* [[$launch getMaster] getName]] || [string match DLL* [[$capture getMaster] getName]]} {
    return latch
  }
  lassign [clock_of $launch] launch_leaf launch_gate
  lassign [clock_of $capture] capture_leaf capture_gate
  if {$launch_leaf eq $capture_leaf} { return same_leaf }
  if {$launch_gate eq $capture_gate} { return same_gate }
  return other_gate
}

proc capture_pin {inst} {
  set pin [$inst findITerm SI]
  if {$pin eq "NULL"} { set pin [$inst findITerm D] }
  return $pin
}

proc percentile {sorted fraction} {
  set rank [expr {$fraction * ([llength $sorted] - 1)}]
  set low [expr {int(floor($rank))}]
  set high [expr {min($low + 1, [llength $sorted] - 1)}]
  set a [lindex $sorted $low]
  set b [lindex $sorted $high]
  expr {$a + ($b - $a) * ($rank - $low)}
}

proc mean {values} {
  if {![llength $values]} { return 0.0 }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# chain report
# Names are read as words, not as Tcl lists, since they hold escaped brackets.
set members [dict create]
set resized 0
set report [open $::env(CHAINS)]
set header [gets $report]
if {[regexp -all -inline {\S+} $header] ne {chain position instance cell clock}} {
  error "scan links: $::env(CHAINS) does not start with the chain report's header"
}
while {[gets $report line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] != 5 || ![string is digit -strict [lindex $words 0]] || ![string is digit -strict [lindex $words 1]]} {
    error "scan links: unreadable line in $::env(CHAINS): $line"
  }
  lassign $words chain position name cell domain
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "scan links: $name of chain $chain is not in the database" }
  if {[[$inst getMaster] getName] ne $cell} { incr resized }
  dict set members $chain $position [list $inst $domain]
}
close $report
if {![dict size $members]} { error "scan links: $::env(CHAINS) lists no cells" }

# links
# The wire length of a link with buffers is the routed length of each net behind the first
# buffer, which serves the link alone, plus the Manhattan distance from the launching pin to
# the first buffer, whose net also carries the functional loads. A net without routing, or
# one that serves other loads, is taken at its Manhattan distance. A link without buffers is
# the Manhattan distance from the launching pin to the scan input.
# The hold skew is the late capture arrival less the early launch arrival and the common
# path credit, as the hold check takes them, and the data delay runs from the launching
# clock pin to the scan input.
set links [open $out/links.tsv w]
puts $links [join {chain position launch capture class launch_clock_ps capture_clock_ps skew_ps capture_late_ps crpr_ps
  hold_skew_ps data_delay_ps library_hold_ps hold_slack_ps wire_um manhattan_um hold_buffers hold_cells other_repeaters
  launch_leaf launch_gate capture_leaf capture_gate} \t]
set captured [dict create]
set on_link [dict create]
set chain_ports [dict create]
set link_rows {}
set from_copies 0
foreach chain [lsort -integer [dict keys $members]] {
  set positions [lsort -integer [dict keys [dict get $members $chain]]]
  if {[lindex $positions 0] != 0 || [lindex $positions end] != [llength $positions] - 1} {
    error "scan links: chain $chain is not numbered from 0 without gaps"
  }
  set previous ""
  foreach position $positions {
    lassign [dict get $members $chain $position] inst domain
    set pin [capture_pin $inst]
    lassign [trace_back $pin] kind driver repeaters nets
    set launch ""
    if {$previous eq ""} {
      if {$kind ne "port"} { error "scan links: chain $chain does not start at a port" }
      dict set chain_ports $chain $driver
      set launch_name [plain [$driver getName]]
    } else {
      # The cloning stage can leave a scan input on a copy of the cell before it, which
      # then launches the shift data in its place.
      if {$kind eq "pin"} { set launch [$driver getInst] }
      set copy_of [expr {$launch eq "" ? "" : [regsub {_copy[0-9]+$} [$launch getName] ""]}]
      if {$launch ne $previous && $copy_of ne [$previous getName]} {
        set found [expr {$kind eq "pin" ? [iterm_name $driver] : $kind}]
        error "scan links: [iterm_name $pin] is driven by $found, not by [plain [$previous getName]]"
      }
      if {$launch ne $previous} { incr from_copies }
      set launch_name [plain [$launch getName]]
    }

    # wire
    set sinks [concat [lmap repeater $repeaters { list pin [input_of $repeater] }] [list [list pin $pin]]]
    set sources [concat [list [list $kind $driver]] [lmap repeater $repeaters { list pin [output_of $repeater] }]]
    set wire 0.0
    for {set hop 0} {$hop < [llength $nets]} {incr hop} {
      set net [lindex $nets $hop]
      set routing [$net getWire]
      if {$hop > 0 && $routing ne "NULL" && [llength [$net getITerms]] == 2 && ![llength [$net getBTerms]]} {
        set wire [expr {$wire + double([$routing getLength]) / $dbu}]
      } else {
        set wire [expr {$wire + [manhattan [location {*}[lindex $sources $hop]] [location {*}[lindex $sinks $hop]]]}]
      }
    }
    set direct [manhattan [location $kind $driver] [location pin $pin]]

    # repeaters
    set hold_cells {}
    set others {}
    foreach repeater $repeaters {
      set master [[$repeater getMaster] getName]
      if {[string match hold* [$repeater getName]]} {
        lappend hold_cells $master
        dict lappend on_link [$repeater getName] [list $chain $position]
      } else {
        lappend others "[plain [$repeater getName]]:$master"
      }
    }

    # clocks and the hold check
    set class [link_class $launch $inst]
    lassign [clock_of $inst] capture_leaf capture_gate
    set capture_clock [get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise]
    set row [dict create chain $chain position $position class $class wire $wire direct $direct \
      holds [llength $hold_cells] others [llength $others] skew none hold_skew none crpr none data_delay none slack none]
    set launch_clock none
    lassign {- -} launch_leaf launch_gate
    if {$launch ne ""} {
      lassign [clock_of $launch] launch_leaf launch_gate
      set launch_clock [get_property [get_pins "[$launch getName]/CLK"] arrival_min_rise]
      dict set row skew [ps [expr {$capture_clock - $launch_clock}]]
    }
    set capture_late none
    set library_hold none
    set path [lindex [find_timing_paths -path_delay min -to [sta_pin $pin]] 0]
    if {$path ne "" && ![$path is_unconstrained]} {
      set capture_late [sta::time_sta_ui [$path target_clk_arrival]]
      set crpr [sta::time_sta_ui [$path check_crpr]]
      set library_hold [sta::time_sta_ui [$path margin]]
      dict set row crpr [ps $crpr]
      dict set row slack [ps [sta::time_sta_ui [$path slack]]]
      if {$launch ne ""} {
        dict set row hold_skew [ps [expr {$capture_late - $launch_clock + $crpr}]]
        dict set row data_delay [ps [expr {[sta::time_sta_ui [$path data_arrival_time]] - $launch_clock}]]
      }
    }
    dict set captured [$inst getName] [list $chain $position $class]
    lappend link_rows $row
    puts $links [join [list $chain $position $launch_name [plain [$inst getName]] $class [ps $launch_clock] [ps $capture_clock] \
      [dict get $row skew] [ps $capture_late] [dict get $row crpr] [dict get $row hold_skew] [dict get $row data_delay] \
      [ps $library_hold] [dict get $row slack] [format %.3f $wire] [format %.3f $direct] [llength $hold_cells] \
      [expr {[llength $hold_cells] ? [join $hold_cells ,] : "-"}] [expr {[llength $others] ? [join $others ,] : "-"}] \
      $launch_leaf $launch_gate $capture_leaf $capture_gate] \t]
    set previous $inst
  }
}
close $links

# hold buffers
set table [open $out/hold_buffers.tsv w]
puts $table [join {name cell endpoints endpoint_classes class launch_kind launch launch_pin chain position link_class} \t]
set hold_count 0
set by_endpoint [dict create]
set serving_scan 0
set shared 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr hold_count
  set endpoints {}
  set classes {}
  foreach load [loads_behind [[output_of $inst] getNet]] {
    lassign $load kind object
    if {$kind eq "port"} {
      lappend endpoints [$object getName]
      lappend classes functional
      continue
    }
    set load_inst [$object getInst]
    lappend endpoints [iterm_name $object]
    if {[[$load_inst getMaster] getName] in $memory_masters} {
      lappend classes memory_input
    } elseif {[[$object getMTerm] getName] eq "SI"} {
      lappend classes scan_input
    } else {
      lappend classes functional
    }
  }
  set class [expr {[llength [lsort -unique $classes]] == 1 ? [lindex $classes 0] : ([llength $classes] ? "mixed" : "none")}]
  dict incr by_endpoint $class
  if {"scan_input" in $classes} { incr serving_scan }
  lassign [trace_back [input_of $inst]] kind driver
  if {$kind eq "port"} {
    lassign [list port [$driver getName] -] launch_kind launch launch_pin
  } elseif {$kind eq "pin"} {
    set launch_kind [expr {[is_register [$driver getInst]] ? "register" : "logic"}]
    set launch [plain [[$driver getInst] getName]]
    set launch_pin [[$driver getMTerm] getName]
  } else {
    lassign {none - -} launch_kind launch launch_pin
  }
  set link {- - -}
  if {[dict exists $on_link [$inst getName]]} {
    set places [dict get $on_link [$inst getName]]
    if {[llength $places] > 1} { incr shared }
    lassign [lindex $places 0] chain position
    set capture [lindex [dict get $members $chain $position] 0]
    set link [list $chain $position [lindex [dict get $captured [$capture getName]] 2]]
  }
  puts $table [join [list [plain [$inst getName]] [[$inst getMaster] getName] [join $endpoints ,] [join $classes ,] $class \
    $launch_kind $launch $launch_pin {*}$link] \t]
}
close $table

# scan inputs and data inputs of scan flip-flops
set slacks [open $out/si_slack.tsv w]
puts $slacks [join {pin chain position class hold_slack_ps} \t]
set si_values {}
set si_total 0
set si_checked 0
set d_total 0
set d_checked 0
set d_values {}
set se_held 0
set se_total 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL"} continue
  incr si_total
  set slack [ps [get_property [sta_pin $si] slack_min]]
  set place {- - unchained}
  if {[dict exists $captured [$inst getName]]} {
    set place [dict get $captured [$inst getName]]
  } elseif {[dict exists $captured [regsub {_copy[0-9]+$} [$inst getName] ""]]} {
    set place {- - copy}
  }
  puts $slacks [join [list [iterm_name $si] {*}$place $slack] \t]
  if {$slack ne "none"} {
    incr si_checked
    if {[lindex $place 0] ne "-"} { lappend si_values $slack }
  }
  set d [$inst findITerm D]
  if {$d ne "NULL"} {
    incr d_total
    set value [ps [get_property [sta_pin $d] slack_min]]
    if {$value ne "none"} {
      incr d_checked
      lappend d_values $value
    }
  }
  set se [$inst findITerm SE]
  if {$se ne "NULL"} {
    incr se_total
    if {[sta::pin_sim_logic_value [sta_pin $se]] eq "1"} { incr se_held }
  }
}
close $slacks

# clock-aware order
# Each chain keeps its cells, grouped by clock gate in the order of each group's mean
# position and by position within a group. Clock domains keep their order, and the lockup
# latch stays last in its domain, so that the chain still shifts across the domains.
set reorder [open $out/reorder.tsv w]
puts $reorder [join {chain cells groups same_leaf_now same_leaf same_gate_now same_gate other_gate_now other_gate manhattan_now_um manhattan_um} \t]
set before [dict create]
set after [dict create]
set manhattan_before 0.0
set manhattan_after 0.0
foreach chain [lsort -integer [dict keys $members]] {
  set cells {}
  set domains {}
  dict for {position entry} [dict get $members $chain] {
    lassign $entry inst domain
    if {$domain ni $domains} { lappend domains $domain }
    set gate [expr {[string match DLL* [[$inst getMaster] getName]] ? "latch" : [lindex [clock_of $inst] 1]}]
    lappend cells [list $inst $position [lsearch $domains $domain] $gate]
  }
  set group_positions [dict create]
  foreach cell $cells {
    lassign $cell inst position domain gate
    dict lappend group_positions [list $domain $gate] $position
  }
  set keyed {}
  foreach cell $cells {
    lassign $cell inst position domain gate
    set rank [expr {$gate eq "latch" ? 1e9 : [mean [dict get $group_positions [list $domain $gate]]]}]
    lappend keyed [list $inst $domain $rank $gate $position]
  }
  set order [lsort -integer -index 4 $keyed]
  set now [lmap entry $order { lindex $entry 0 }]
  set grouped [lsort -integer -index 1 [lsort -real -index 2 [lsort -index 3 $order]]]
  set new [lmap entry $grouped { lindex $entry 0 }]
  set counts {}
  set lengths {}
  foreach sequence [list $now $new] {
    set tally [dict create same_leaf 0 same_gate 0 other_gate 0 latch 0 scan_in 0]
    set port [dict get $chain_ports $chain]
    set length [manhattan [location port $port] [location pin [capture_pin [lindex $sequence 0]]]]
    dict incr tally scan_in
    for {set index 1} {$index < [llength $sequence]} {incr index} {
      set launch [lindex $sequence $index-1]
      set capture [lindex $sequence $index]
      dict incr tally [link_class $launch $capture]
      set length [expr {$length + [manhattan [location pin [output_of $launch]] [location pin [capture_pin $capture]]]}]
    }
    lappend counts $tally
    lappend lengths $length
  }
  lassign $counts tally_now tally_new
  lassign $lengths length_now length_new
  foreach class {same_leaf same_gate other_gate latch scan_in} {
    dict incr before $class [dict get $tally_now $class]
    dict incr after $class [dict get $tally_new $class]
  }
  set manhattan_before [expr {$manhattan_before + $length_now}]
  set manhattan_after [expr {$manhattan_after + $length_new}]
  puts $reorder [join [list $chain [llength $new] [dict size $group_positions] \
    [dict get $tally_now same_leaf] [dict get $tally_new same_leaf] [dict get $tally_now same_gate] [dict get $tally_new same_gate] \
    [dict get $tally_now other_gate] [dict get $tally_new other_gate] [format %.3f $length_now] [format %.3f $length_new]] \t]
}
close $reorder

# summary
set classes {same_leaf same_gate other_gate latch scan_in}
puts "scan links: [file tail $::env(DATABASE)], [file tail $::env(SDC)], parasitics $parasitics"
puts "chain cells: [tcl::mathop::+ {*}[lmap chain [dict keys $members] { dict size [dict get $members $chain] }]] in [dict size $members] chains, $resized resized since the stitch"
puts [format "%-11s %6s %8s %6s %8s %8s %9s %8s %8s %8s %8s %8s" class links buffered hold per_link abs_skew hold_skew crpr data wire_um slack worst]
set wire_total 0.0
set manhattan_total 0.0
set others_total 0
foreach class $classes {
  set rows {}
  foreach row $link_rows {
    if {[dict get $row class] eq $class} { lappend rows $row }
  }
  set holds 0
  set buffered 0
  foreach key {skew hold_skew crpr data_delay slack wire} { set values($key) {} }
  foreach row $rows {
    incr holds [dict get $row holds]
    incr others_total [dict get $row others]
    if {[dict get $row holds]} { incr buffered }
    set wire_total [expr {$wire_total + [dict get $row wire]}]
    set manhattan_total [expr {$manhattan_total + [dict get $row direct]}]
    foreach key {skew hold_skew crpr data_delay slack wire} {
      set value [dict get $row $key]
      if {$value eq "none"} continue
      lappend values($key) [expr {$key eq "skew" ? abs($value) : $value}]
    }
  }
  set per_link [expr {[llength $rows] ? double($holds) / [llength $rows] : 0.0}]
  set worst [expr {[llength $values(slack)] ? [format %.2f [tcl::mathfunc::min {*}$values(slack)]] : "none"}]
  set means [lmap key {skew hold_skew crpr data_delay wire slack} {
    expr {[llength $values($key)] ? [format %.2f [mean $values($key)]] : "-"}
  }]
  puts [format "%-11s %6d %8d %6d %8.2f %8s %9s %8s %8s %8s %8s %8s" $class [llength $rows] $buffered $holds $per_link {*}$means $worst]
}
puts "(abs_skew, hold_skew, crpr, data delay, wire and slack are means over the links of a class, in ps and um)"
set on_links [tcl::mathop::+ 0 {*}[lmap row $link_rows { dict get $row holds }]]
puts "links launched by a register copy: $from_copies"
puts "hold buffers: $hold_count in the layout, $on_links on scan links, $shared on more than one link"
puts "other buffers and inverters on scan links: $others_total"
puts -nonewline "hold buffers by endpoint class:"
foreach class [lsort [dict keys $by_endpoint]] {
  puts -nonewline " $class [dict get $by_endpoint $class]"
}
puts ""
puts "hold buffers with a scan input among their endpoints: $serving_scan"
set sorted [lsort -real $si_values]
if {[llength $sorted]} {
  puts [format "SI hold slack over %d chained pins (ps): worst %.2f, 0.1%% %.2f, 1%% %.2f, 5%% %.2f, 10%% %.2f, median %.2f" \
    [llength $sorted] [lindex $sorted 0] [percentile $sorted 0.001] [percentile $sorted 0.01] [percentile $sorted 0.05] \
    [percentile $sorted 0.1] [percentile $sorted 0.5]]
  set counts {}
  foreach limit {0 5 10 15 20} {
    set count 0
    foreach value $sorted {
      if {$value < $limit} { incr count }
    }
    lappend counts "$count below $limit"
  }
  puts "SI hold slack: [join $counts {, }]"
} else {
  puts "SI hold slack: no chained pin has a hold check"
}
puts "SI pins with a hold check: $si_checked of $si_total"
if {[llength $d_values]} {
  puts [format "D pins of scan cells with a hold check: %d of %d, worst %.2f ps" $d_checked $d_total [tcl::mathfunc::min {*}$d_values]]
} else {
  puts "D pins of scan cells with a hold check: 0 of $d_total"
}
puts "SE pins held at 1: $se_held of $se_total"
puts [format "scan wire: %.1f um on the links, %.1f um pin to pin" $wire_total $manhattan_total]

puts "clock-aware order against the present one, links by class and Manhattan length"
puts [format "%-11s %8s %10s" class present reordered]
foreach class $classes {
  puts [format "%-11s %8d %10d" $class [dict get $before $class] [dict get $after $class]]
}
puts [format "%-11s %8.1f %10.1f %+.1f um" manhattan $manhattan_before $manhattan_after [expr {$manhattan_after - $manhattan_before}]]
