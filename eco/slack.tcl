foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
source $::env(PARASITICS)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc worst {pins side} {
  set path [lindex [find_timing_paths -to $pins -path_delay $side] 0]
  if {$path eq ""} {
    return "unconstrained"
  }
  format %.1f [get_property $path slack]
}

set report [open $::env(OUTPUT) w]
puts $report "$::env(CORNER)"
puts $report [format "%-20s %10s %10s %10s" endpoint setup_d hold_d hold_si]
set ends [list]
set channel [open $::env(USED)]
while {[gets $channel line] >= 0} {
  set name [lindex [split [string trim $line]] 0]
  if {[string match *_flop $name]} {
    lappend ends $name
  }
}
close $channel
lappend ends {u_cfg_port.read_data_core_q\[14\]$_DFFE_PP_}
foreach name $ends {
  set inst [get_cells $name]
  set d [get_pins -of_objects $inst -filter "lib_pin_name == D"]
  set si [get_pins -of_objects $inst -filter "lib_pin_name == SI"]
  puts $report [format "%-20s %10s %10s %10s" [string map {\\ {}} $name] [worst $d max] [worst $d min] [worst $si min]]
}

# the tapped nets, as the budget lists them
puts $report [format "%-28s %-10s %10s" function net slack]
set channel [open $::env(TAPS)]
gets $channel
while {[gets $channel line] >= 0} {
  lassign $line function name
  if {![string match lane* $function]} continue
  set pin [get_pins -of_objects [get_nets $name] -filter "direction == output"]
  puts $report [format "%-28s %-10s %10.1f" $function $name [get_property [find_timing_paths -through $pin -path_delay max] slack]]
}
close $channel
close $report
