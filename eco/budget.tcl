foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
source $::env(PARASITICS)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# leg and gate delays at SS from the specification's grid pitch: 26.7 ps for 20 um and
# 40.0 ps for 30 um of wire driven by an x1 output, 16.6 ps for the spare gate
set leg_ps_per_um [expr {(40.0 - 26.7) / 10.0}]
set leg_offset_ps [expr {26.7 - 20 * $leg_ps_per_um}]
set gate_ps 16.6
set wire_ff_per_um 0.173

set input_cap [get_property [get_lib_pins */OAI22x1_ASAP7_75t_R/A1] capacitance]
set report [open $::env(OUTPUT) w]
puts $report [format "%-28s %-10s %-22s %6s %6s %8s %8s %8s %8s %8s" function net driver fanout reach_um \
  arrival slack loaded leg_gate d_slack]
set failures 0
set channel [open $::env(TAPS)]
gets $channel
while {[gets $channel line] >= 0} {
  lassign $line function name driver cell fanout leaves patterns reach
  if {![string match lane* $function]} continue
  set net [get_nets $name]
  set pin [get_pins -of_objects $net -filter "direction == output"]

  # worst path through the net as it stands, and its endpoint's required time
  set path [find_timing_paths -through $pin -path_delay max]
  set slack [get_property $path slack]
  set required [get_property $path required]
  set arrival [lindex [lmap point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] ne [get_full_name $pin]} continue
    get_property $point arrival
  }] 0]

  # the same with the spare's input and the leg on the net
  set added [expr {$input_cap + $wire_ff_per_um * $reach}]
  set_load $added $net
  set loaded [get_property [find_timing_paths -through $pin -path_delay max] slack]
  set_load 0 $net

  # the first half: tap, leg and gate into the new flip-flop, on the result registers' clock
  set leg_gate [expr {$leg_offset_ps + $leg_ps_per_um * $reach + $gate_ps + ($slack - $loaded)}]
  set d_slack [expr {$required - $arrival - $leg_gate}]
  puts $report [format "%-28s %-10s %-22s %6d %6.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $function $name $driver $fanout \
    $reach $arrival $slack $loaded $leg_gate $d_slack]
  if {$loaded < 0 || $d_slack < 0} {
    puts "eco budget: $function on $name leaves [format %.1f [expr {min($loaded, $d_slack)}]] ps"
    incr failures
  }
}
close $channel
close $report
if {$failures} {
  puts "eco budget: $failures taps without slack"
  exit 1
}
puts "eco budget: every tap within its slack"
