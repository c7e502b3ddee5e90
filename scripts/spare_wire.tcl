# delay that a metal fix adds at SS: one spare NAND2x1 driving a wire of each length into
# an INVx1, with the wire's capacitance and resistance taken from the kit's M3 values
foreach lib $::env(LIBS) {
  read_liberty $lib
}
set netlist [file join $::env(WORK) spare_wire.v]
set channel [open $netlist w]
puts $channel "module spare_wire(input a, input b, output y);
  wire driven, wire_end;
  BUFx2_ASAP7_75t_R driver (.A(a), .Y(driven));
  NAND2x1_ASAP7_75t_R spare (.A(driven), .B(b), .Y(wire_end));
  INVx1_ASAP7_75t_R load (.A(wire_end), .Y(y));
endmodule"
close $channel
read_verilog $netlist
link_design spare_wire
create_clock -name clock -period 943
set_input_delay 0 -clock clock [all_inputs]
set_output_delay 0 -clock clock [all_outputs]
set_input_transition 20 [all_inputs]

# M3 from the platform's layer values: kohm and fF per um
set resistance 0.0363251
set capacitance 0.153955

proc spare_arrival {} {
  expr {943 - [get_property [find_timing_paths -to [get_ports y] -path_delay max] slack]}
}
set_load 0 [get_nets wire_end]
set base [spare_arrival]
puts "length_um added_ps lumped_ps wire_rc_ps"
foreach length {0 10 20 30 40 50 60} {
  set_load [expr {$length * $capacitance}] [get_nets wire_end]
  set lumped [expr {[spare_arrival] - $base}]
  set wire_rc [expr {0.5 * $length * $resistance * $length * $capacitance}]
  puts [format "%d %.1f %.1f %.1f" $length [expr {$lumped + $wire_rc}] $lumped $wire_rc]
}
# the spare gate's own delay, from its input to its output with no wire
set_load 0 [get_nets wire_end]
set arrivals [dict create]
foreach point [get_property [find_timing_paths -to [get_ports y] -path_delay max] points] {
  dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
}
puts [format "spare gate: %.1f ps" [expr {[dict get $arrivals spare/Y] - [dict get $arrivals spare/A]}]]
