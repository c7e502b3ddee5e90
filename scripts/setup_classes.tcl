# setup misses of a routed layout by class, with depth and wire of each class's worst path
# usage: DEF=.. LEFS=".." LIBS=".." SPEF=.. SDC=.. OUTPUT=.. [SLACK_MAX=ps] openroad -exit -no_init scripts/setup_classes.tcl
# or, on the flow's database after global routing, with the flow's estimate:
#        DATABASE=5_1_grt.odb LIBS=".." PARASITICS=rc.tcl PLATFORM_DIR=.. SDC=.. OUTPUT=.. scripts/setup_classes.tcl
if {[info exists ::env(DATABASE)]} {
  read_db $::env(DATABASE)
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  source $::env(PARASITICS)
} else {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_def $::env(DEF)
  read_spef $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(DATABASE)]} {
  estimate_parasitics -global_routing
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# class of a path, from its start and end, first rule that matches
set class_rules {
  requantizer    {end u_requant.*}
  bank_address   {end bank*u_sram.u_ram/*}
  out_ready_gate {start out_ready}
  gate_enable    {end */ENA}
  register_file  {end u_regs.*}
  scheduler      {end u_scheduler.*}
  write_ports    {end {list_ready feat_ready}}
  write_ports    {start {feat_valid list_valid feat_data* list_data*}}
  reorder_buffer {end u_rob.*}
  list_buffer    {end u_list_buffer.*}
  other          {end *}
}

proc path_class {start end} {
  foreach {class rule} $::class_rules {
    lassign $rule side patterns
    set name [expr {$side eq "start" ? $start : $end}]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $class
      }
    }
  }
  error "setup_classes: no class for $start to $end"
}

# half perimeter of a net's pins in um
proc net_length {net_name} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    error "setup_classes: net $net_name is not in the layout"
  }
  set box [$net getTermBBox]
  lassign [$box ll] x0 y0
  lassign [$box ur] x1 y1
  return [expr {double($x1 - $x0 + $y1 - $y0) / $::dbu}]
}

# endpoints under SLACK_MAX, the misses by default
set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0}]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max]
puts "setup_classes: [llength $paths] endpoints under $slack_max ps"

set rows {}
foreach path $paths {
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  set start_instance [regsub {/[^/]+$} $start {}]
  set slack [get_property $path slack]
  set class [path_class $start_instance $end]

  # cells and wire along the data path, from the launch pin on
  set depth 0
  set wire 0.0
  set nets {}
  set hold_cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {$pin in {"" NULL}} {
      continue
    }
    set direction [sta::pin_direction $pin]
    set is_port [$pin is_top_level_port]
    if {$direction eq "output" && !$is_port} {
      incr depth
      set instance [get_full_name [$pin instance]]
      if {[string match hold* $instance]} {
        lappend hold_cells "$instance [get_property [$pin instance] ref_name]"
      }
    }
    if {($direction eq "output" && !$is_port) || ($direction eq "input" && $is_port)} {
      set net [$pin net]
      if {$net ne "NULL"} {
        lappend nets [get_full_name $net]
      }
    }
  }
  foreach net [lsort -unique $nets] {
    set wire [expr {$wire + [net_length $net]}]
  }
  lappend rows [list $class $slack $start $end [expr {$depth - 1}] $wire [join $hold_cells {, }]]
}

set output [open $::env(OUTPUT) w]
puts $output "class\tslack_ps\tstart\tend\tdepth\twire_um\thold_cells"
foreach row [lsort -real -index 1 $rows] {
  lassign $row class slack start end depth wire hold_cells
  puts $output [format "%s\t%.1f\t%s\t%s\t%d\t%.1f\t%s" $class $slack $start $end $depth $wire $hold_cells]
}
close $output

# summary by class
set summary [dict create]
foreach row [lsort -real -index 1 $rows] {
  lassign $row class slack start end depth wire
  if {![dict exists $summary $class]} {
    dict set summary $class [list 0 $slack 0.0 $start $end $depth $wire]
  }
  lassign [dict get $summary $class] count worst total worst_start worst_end worst_depth worst_wire
  dict set summary $class [list [incr count] $worst [expr {$total + $slack}] $worst_start $worst_end $worst_depth $worst_wire]
}
puts [format "%-15s %9s %9s %10s %6s %8s  %s" class endpoints worst_ps total_ns depth wire_um "worst path"]
set count_all 0
set total_all 0.0
dict for {class figures} $summary {
  lassign $figures count worst total start end depth wire
  puts [format "%-15s %9d %9.1f %10.3f %6d %8.1f  %s -> %s" $class $count $worst [expr {$total / 1000.0}] $depth $wire $start $end]
  incr count_all $count
  set total_all [expr {$total_all + $total}]
}
puts [format "%-15s %9d %9s %10.3f" all $count_all "" [expr {$total_all / 1000.0}]]
