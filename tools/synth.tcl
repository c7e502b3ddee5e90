set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(NUM_CORES)

# libraries at the slow corner
# The first file sets the units, and the LVT files come first so that flip-flops and
# clock buffers are LVT. The memories come last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# DFFHQx4 has Q but no scan twin, so only the DFFHQN flops remain to be swapped for SDFH
set_dont_use $::env(SYNTH_DONT_USE)

# registers as written
# Constant, equal and complementary registers stay, so that every register of the RTL
# has its own flip-flop of the same polarity for scan and for the equivalence check.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$::env(SYNTH_RTL)
link_design $top

# the kit clock gates stay, also where their enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
report_results
report_cell_usage -flat
write_netlist $out/$top.v
