# delay that a metal fix adds at SS: an x1 output drives a wire out to a spare NAND2x1, and
# the spare drives a wire of the same length back to an INVx1, either itself or through its
# module's BUFx4. Wire capacitance and resistance are the kit's M3 values.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
set netlist [file join $::env(WORK) spare_wire.v]
set channel [open $netlist w]
puts $channel "module spare_wire(input a, input b, output unbuffered, output buffered);
  wire driven, out_unbuffered, return_unbuffered, out_buffered, spare_buffered, return_buffered;
  BUFx2_ASAP7_75t_R driver (.A(a), .Y(driven));

  NAND2x1_ASAP7_75t_R origin_unbuffered (.A(driven), .B(b), .Y(out_unbuffered));
  NAND2x1_ASAP7_75t_R spare_unbuffered (.A(out_unbuffered), .B(b), .Y(return_unbuffered));
  INVx1_ASAP7_75t_R load_unbuffered (.A(return_unbuffered), .Y(unbuffered));

  NAND2x1_ASAP7_75t_R origin_buffered (.A(driven), .B(b), .Y(out_buffered));
  NAND2x1_ASAP7_75t_R spare_buffered (.A(out_buffered), .B(b), .Y(spare_buffered));
  BUFx4_ASAP7_75t_R buffer (.A(spare_buffered), .Y(return_buffered));
  INVx1_ASAP7_75t_R load_buffered (.A(return_buffered), .Y(buffered));
endmodule"
close $channel
read_verilog $netlist
link_design spare_wire
create_clock -name clock -period 1000
set_input_delay 0 -clock clock [all_inputs]
set_output_delay 0 -clock clock [all_outputs]
set_input_transition 20 [all_inputs]

# M3 from the platform's layer values: kohm and fF per um
set resistance 0.0363251
set capacitance 0.153955

# Arrivals are taken for each edge at the input, because the NAND2x1 rises slower than it
# falls and the worst path alone can hide the slower edge of the spare.
proc arrivals {output} {
  set result {}
  foreach edge {rise fall} {
    set path [find_timing_paths -${edge}_from [get_ports a] -to [get_ports $output] -path_delay max]
    foreach point [get_property $path points] {
      dict set result $edge [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    dict set result $edge $output [get_property $path arrival]
  }
  return $result
}

# The timer takes a wire as a lumped load on its driver. Its own RC (Elmore, with the
# receiving pin at the far end) is added to the arrival.
set legs {out_unbuffered return_unbuffered out_buffered return_buffered}
set pin_load {}
foreach net $legs {
  set_load 0 [get_nets $net]
  dict set pin_load $net [get_property [get_nets $net] capacitance]
}

proc set_legs {nets length} {
  global legs resistance capacitance pin_load
  set rc 0
  foreach net $legs {
    set_load 0 [get_nets $net]
  }
  foreach net $nets {
    set_load [expr {$length * $capacitance}] [get_nets $net]
    set rc [expr {$rc + $length * $resistance * ($length * $capacitance / 2 + [dict get $pin_load $net])}]
  }
  return $rc
}

# cells of the fix with no wire, for each edge
set_legs {} 0
set base [dict create unbuffered [arrivals unbuffered] buffered [arrivals buffered]]
set inserted {}
foreach scheme {unbuffered buffered} last {spare_unbuffered/Y buffer/Y} {
  foreach edge {rise fall} {
    set times [dict get $base $scheme $edge]
    dict set inserted $scheme $edge [expr {[dict get $times $last] - [dict get $times spare_$scheme/A]}]
  }
}

# delay that the given wires add to the output, worst edge, with the cells of the fix
proc wire_delay {scheme nets length {cells 0}} {
  global base inserted
  set rc [set_legs $nets $length]
  set now [arrivals $scheme]
  set worst ""
  foreach edge {rise fall} {
    set delay [expr {[dict get $now $edge $scheme] - [dict get $base $scheme $edge $scheme] + $rc}]
    if {$cells} {
      set delay [expr {$delay + [dict get $inserted $scheme $edge]}]
    }
    if {$worst eq "" || $delay > $worst} {
      set worst $delay
    }
  }
  return $worst
}

proc fix_delay {scheme length} {
  wire_delay $scheme [list out_$scheme return_$scheme] $length 1
}

puts "length_um x1_leg_ps x4_leg_ps unbuffered_fix_ps buffered_fix_ps"
foreach length {0 10 15 20 25 30 35 40 45 50 60} {
  puts [format "%d %.1f %.1f %.1f %.1f" $length \
    [wire_delay unbuffered return_unbuffered $length] [wire_delay buffered return_buffered $length] \
    [fix_delay unbuffered $length] [fix_delay buffered $length]]
}
set spare_gate [tcl::mathfunc::max {*}[dict values [dict get $inserted unbuffered]]]
set buffer_delay [tcl::mathfunc::max {*}[lmap edge {rise fall} {
  expr {[dict get $base buffered $edge buffer/Y] - [dict get $base buffered $edge spare_buffered/Y]}
}]]
puts [format "spare gate: %.1f ps" $spare_gate]
puts [format "BUFx4: %.1f ps" $buffer_delay]

# Longest leg, out and back at the same length, that keeps the fix within a tenth of the
# period. The fix's delay rises with length, so the search halves the interval.
puts "period_ps budget_ps unbuffered_leg_um buffered_leg_um"
foreach period $::env(PERIODS) {
  set budget [expr {$period / 10.0}]
  set lengths {}
  foreach scheme {unbuffered buffered} {
    set low 0.0
    set high 100.0
    while {$high - $low > 0.01} {
      set middle [expr {($low + $high) / 2}]
      if {[fix_delay $scheme $middle] <= $budget} {
        set low $middle
      } else {
        set high $middle
      }
    }
    lappend lengths $low
  }
  puts [format "%d %.1f %.1f %.1f" $period $budget {*}$lengths]
}

# fix at the distance bounds that the spare check holds
puts "bound bound_um unbuffered_fix_ps buffered_fix_ps"
foreach name {MODULE_BOUND_UM BANK_ROW_BOUND_UM} {
  if {![info exists ::env($name)]} continue
  set length $::env($name)
  puts [format "%s %.1f %.1f %.1f" $name $length [fix_delay unbuffered $length] [fix_delay buffered $length]]
}
