foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# worst setup paths through the new cells, one for each endpoint
set new_cells [get_cells eco_*]
set paths [find_timing_paths -through $new_cells -path_delay max -group_path_count $::env(PATHS) -endpoint_path_count 1]
set report [open $::env(REPORT) w]
set path_cells {}
foreach path $paths {
  set points [get_property $path points]
  set start [get_full_name [get_property [lindex $points 0] pin]]
  set end [get_full_name [get_property [lindex $points end] pin]]
  puts $report [format "%8.1f ps  %s -> %s" [get_property $path slack] $start $end]
  foreach point $points {
    set pin [get_property $point pin]
    set inst [get_property $pin full_name]
    if {[llength [get_cells -quiet -of_objects $pin]] > 0} {
      lappend path_cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
}

# relu reaches every lane on core_clk paths, with no exception
foreach path [find_timing_paths -from [get_cells $::env(ADDED)] -path_delay max -group_path_count 8 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set end [get_full_name [get_property [lindex [get_property $path points] end] pin]]
  puts $report [format "%8.1f ps  %s -> %s, group %s" [get_property $path slack] $::env(ADDED) $end [get_property [get_property $path endpoint_clock] full_name]]
}
close $report

# The picture keeps the memories, the new cells and the cells of those paths, so that
# the patch stands out against the empty rows of the start layout.
set keep [dict create]
foreach name [lsort -unique $path_cells] {
  dict set keep $name 1
}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || [string match eco_* $name] || $name eq $::env(ADDED) || [dict exists $keep $name]} continue
  odb::dbInst_destroy $inst
}
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $::env(IMAGE)
