# yosys -c scripts/sequential_proof.tcl, with TOP_MODULE, REFERENCE_FILES, CANDIDATE_FILES,
# MODEL_FILES, CLOCKS, RESETS (active low), HELD (inputs held at 0), WORK and TIME_LIMIT set
set top $::env(TOP_MODULE)
set work $::env(WORK)
file mkdir $work

# kit clock gate as a latch and an AND, which clk2fflogic turns into global-clock logic
set gate_model [open $work/clock_gate_model.sv w]
puts $gate_model {module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule}
close $gate_model

set clocks {}
foreach clock $::env(CLOCKS) {
  lappend clocks -clock $clock
}
set resets {}
foreach reset $::env(RESETS) {
  lappend resets -resetn $reset
}

# both copies, flat, with memories as registers, each starting in the state that eight
# cycles in reset leave
# Registers that no reset sets start at 0 in both copies, and so do constant x bits.
foreach side {reference candidate} variable {REFERENCE_FILES CANDIDATE_FILES} {
  yosys design -reset
  yosys read_slang --top $top {*}$::env($variable) {*}$::env(MODEL_FILES) $work/clock_gate_model.sv
  yosys hierarchy -top $top
  yosys proc
  yosys flatten
  foreach held $::env(HELD) {
    yosys connect -set $held 1'b0
    yosys delete -port $top/$held
  }
  yosys opt_clean
  yosys memory -nomap
  yosys memory_map
  yosys opt_clean
  yosys sim {*}$clocks {*}$resets -rstlen 8 -n 8 -w $top
  yosys clk2fflogic
  yosys setundef -init -zero
  yosys setundef -zero
  yosys opt_clean
  yosys rename $top $side
  yosys design -stash $side
}

# miter of every output, with every clock and reset free after the start
yosys design -reset
yosys design -copy-from reference -as reference reference
yosys design -copy-from candidate -as candidate candidate
yosys miter -equiv -flatten reference candidate miter
yosys hierarchy -top miter
yosys flatten
yosys opt -fast
yosys techmap
yosys opt -fast
yosys setundef -zero
yosys aigmap
yosys opt_clean
yosys write_aiger -zinit $work/miter.aig

# bounded check, then induction with register correspondence and interpolation
# Only "equivalent" passes. An undecided result fails like a difference.
set abc_log $work/abc.log
cd $work
catch {exec yosys-abc -c "read_aiger miter.aig; print_stats; dprove -v -T $::env(TIME_LIMIT)" > $abc_log 2>@1}
set channel [open $abc_log]
set result [read $channel]
close $channel
foreach line [split $result \n] {
  if {[regexp {PI/PO/Reg|asserted in frame|No output failed|Latch-corr|UNDECIDED|Networks are} $line]} {
    puts [string trim $line]
  }
}
if {[regexp {Networks are equivalent} $result]} {
  puts "sequential proof passed: every output of $top equal in every cycle from the reset"
} elseif {[regexp {asserted in frame (\d+)} $result -> frame]} {
  error "sequential proof failed: the outputs of $top differ in frame $frame after the reset"
} else {
  error "sequential proof undecided within $::env(TIME_LIMIT) s"
}
