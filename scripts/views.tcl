# usage: DATABASE=final.odb CORNER=slow LIBS="..." SDC=views.sdc SPEF=final.spef OUT=dir
# One corner a session, so that the model takes the clock-to-output of that corner alone.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PARASITICS)
read_spef $::env(SPEF)

set top [[ord::get_db_block] getName]
write_timing_model -library_name ${top}_$::env(CORNER) $::env(OUT)/${top}_$::env(CORNER).lib
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/$top.lef
}
