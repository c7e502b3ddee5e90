# usage: DATABASE=6_final.odb MODE=func CORNER=slow LIBS=".." SDC=mode.sdc SPEF=final.spef PARASITICS=.. OUT=dir
# One mode and one corner a session. With both modes read into one session, shift hold at the
# slow corner read 65 ps worse than with shift alone.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
source $::env(PARASITICS)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# reports
set name $::env(MODE)_$::env(CORNER)
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $::env(OUT)/${name}_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 > $::env(OUT)/${name}_hold.rpt

# summary
set summary [open $::env(OUT)/$name.txt w]
foreach {side check} {max setup min hold} {
  set line [format "%-6s %-5s %-5s worst %8.1f ps  total %8.1f ps" $::env(MODE) $::env(CORNER) $check \
    [worst_slack -$side] [total_negative_slack -$side]]
  puts $summary $line
  puts $line
}
close $summary
