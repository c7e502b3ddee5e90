read_db $::env(INPUT_DB)
set block [ord::get_db_block]

set nets {}
set channel [open $::env(TOUCHED)]
foreach name [split [string trim [read $channel]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: no net $name"
  }
  lappend nets $net
}
close $channel

# Only the touched nets lose their wires, so that global routing gives them new guides
# and the detailed router routes them around the wires that stay.
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -start_incremental
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(REPORT_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1

puts "eco route: [llength $nets] nets routed again"
write_db $::env(OUTPUT_DB)
