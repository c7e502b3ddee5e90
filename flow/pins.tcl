set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_width [expr {double([$die xMax]) / $dbu}]
set ::die_height [expr {double([$die yMax]) / $dbu}]

# Spreads the ports evenly over a stretch of one edge, in the order given.
proc place_along {ports layer edge from to} {
  set count [llength $ports]
  set step [expr {($to - $from) / $count}]
  set position [expr {$from + $step / 2}]
  foreach port $ports {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $::die_width $position] }
      south { set location [list $position 0] }
      north { set location [list $position $::die_height] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc ports_like {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# write ports on the west, the feature port above the list port
set feature [concat feat_valid feat_ready [ports_like feat_data*]]
set list [concat list_valid list_ready [ports_like list_data*]]
# Where the bank row takes the middle of the edge, each port stands beside its band.
set feature_span {0.52 0.95}
set list_span {0.05 0.48}
if {[info exists ::env(FEATURE_PIN_SPAN)]} {
  set feature_span $::env(FEATURE_PIN_SPAN)
}
if {[info exists ::env(LIST_PIN_SPAN)]} {
  set list_span $::env(LIST_PIN_SPAN)
}
place_along $feature M4 west [expr {[lindex $feature_span 0] * $::die_height}] [expr {[lindex $feature_span 1] * $::die_height}]
place_along $list M4 west [expr {[lindex $list_span 0] * $::die_height}] [expr {[lindex $list_span 1] * $::die_height}]

# group output on the east
# Where the bank row reaches the east edge, the pins are split over the stretches beside
# the bands, in the same order from south to north, so that no pin faces a bank.
set output [concat out_valid out_ready out_last [ports_like out_data*]]
set east_spans {0.15 0.85}
if {[info exists ::env(EAST_PIN_SPANS)]} {
  set east_spans $::env(EAST_PIN_SPANS)
}
set east_length 0
foreach {from to} $east_spans {
  set east_length [expr {$east_length + $to - $from}]
}
set first 0
foreach {from to} $east_spans {
  set count [expr {round([llength $output] * ($to - $from) / $east_length)}]
  set last [expr {min($first + $count, [llength $output]) - 1}]
  if {$to == [lindex $east_spans end]} {
    set last [expr {[llength $output] - 1}]
  }
  place_along [lrange $output $first $last] M4 east [expr {$from * $::die_height}] [expr {$to * $::die_height}]
  set first [expr {$last + 1}]
}

# clocks and resets on the north, just west of the middle
place_along {core_rst_n core_clk cfg_rst_n cfg_clk} M5 north [expr {0.40 * $::die_width}] [expr {0.50 * $::die_width}]

# register port on the north, east half
set register [concat cfg_req cfg_we cfg_ack [ports_like cfg_addr*] [ports_like cfg_wdata*] [ports_like cfg_rdata*]]
place_along $register M5 north [expr {0.55 * $::die_width}] [expr {0.95 * $::die_width}]

# test ports on the south, each chain's input beside its output
set test {scan_en test_mode}
foreach input [ports_like scan_in*] output [ports_like scan_out*] {
  lappend test $input $output
}
place_along $test M5 south [expr {0.05 * $::die_width}] [expr {0.95 * $::die_width}]
