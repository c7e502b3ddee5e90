read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# nets whose pins changed, and every net of a new cell
set touched [dict create]
set channel [open $::env(TOUCHED)]
foreach name [split [string trim [read $channel]] \n] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
close $channel
foreach inst [$block getInsts] {
  if {![string match eco_* [$inst getName]] && [$inst getName] ni $::env(ADDED_CELLS)} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}

# Those nets lose their wires inside an incremental session, so that global routing
# gives them new guides and the detailed router routes them around the wires that stay.
global_route -start_incremental
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental

detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1

set channel [open $::env(REPORT_DIR)/rerouted.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
puts "eco route: $rerouted nets routed again"
write_db $::env(OUTPUT_DB)
