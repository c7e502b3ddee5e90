# usage: DATABASE=6_final.odb CORNER=slow LIBS=".." SDC=model.sdc SPEF=final.spef PARASITICS=.. OUT=dir
# One corner a session, so that the model takes the clock-to-output of that corner alone.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
source $::env(PARASITICS)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ports whose timing passes through a memory
# The memories have a typical view only, so such an arc is an estimate at this corner.
set memories [get_cells -filter "ref_name =~ fake*"]
if {![llength $memories]} {
  error "no memory macro found in $::env(DATABASE)"
}
set memory_inputs [get_pins -of_objects $memories -filter "direction == input"]
set memory_outputs [get_pins -of_objects $memories -filter "direction == output"]
set through_memory {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -to $memory_inputs -path_delay min_max \
                -unconstrained -group_path_count 10000 -endpoint_path_count 1] {
  lappend through_memory [get_full_name [get_property $path startpoint]]
}
foreach path [find_timing_paths -through $memory_outputs -to [all_outputs] -path_delay min_max \
                -unconstrained -group_path_count 10000 -endpoint_path_count 1] {
  lappend through_memory [get_full_name [get_property $path endpoint]]
}
set through_memory [lsort -unique $through_memory]
puts "ports with an arc through a memory: [llength $through_memory] $through_memory"

# timing view
set top [[ord::get_db_block] getName]
set view $::env(OUT)/${top}_$::env(CORNER).lib
write_timing_model -library_name ${top}_$::env(CORNER) $view

# memory note
# The header states the outcome, and each pin whose arc passes through a memory carries a comment.
set channel [open $view]
set text [read $channel]
close $channel
set macros [lsort -unique [lmap memory $memories { get_property $memory ref_name }]]
if {[llength $through_memory]} {
  set note "Arcs of the pins marked below pass through a memory macro ([join $macros {, }]), whose view is\n   characterized at a typical corner only, so they are estimates."
  foreach port $through_memory {
    set pin "pin(\"$port\") \{"
    if {[string first $pin $text] < 0} {
      error "$view has no pin $port"
    }
    set text [string map [list $pin "$pin\n      /* estimate: arc through a memory macro */"] $text]
  }
} else {
  set note "No arc of this view passes through a memory macro ([join $macros {, }]), so none rests on\n   their typical-only view."
}
set first [string first \n $text]
set text "[string range $text 0 $first]/* $note */\n[string range $text $first+1 end]"
set channel [open $view w]
puts -nonewline $channel $text
close $channel

# abstract, the same at every corner
# Every occupied layer is blocked over the whole block but M9, which carries only the
# supply pins, so that the NPU's M9 grid can reach them and route between them.
if {$::env(CORNER) eq "slow"} {
  set lef $::env(OUT)/$top.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set channel [open $lef]
  set text [read $channel]
  close $channel
  set obstruction [string first "  OBS\n" $text]
  set top_layer [string first "    LAYER M9 ;\n" $text $obstruction]
  if {$obstruction < 0 || $top_layer < 0} {
    error "$lef has no M9 obstruction to take out"
  }
  set next [string first "\n" $text [string first "RECT" $text $top_layer]]
  set text [string replace $text $top_layer $next]
  set channel [open $lef w]
  puts -nonewline $channel $text
  close $channel
}
