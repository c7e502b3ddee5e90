# programs
SYNTH_EXE := gatesyn
PNR_EXE := /usr/local/bin/laypnr
EQCHECK_EXE := eqcheck

SYNTH_TOOL_FILES := tools/synth.tcl tools/tools.mk
EQUIV_TOOL_FILES := tools/tools.mk

# synthesis at the slow corner, LVT first
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

# $(1) output folder
define run_synthesis
	mkdir -p $(1)
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(abspath $(1)) NUM_CORES=$(NUM_CORES) \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(TECH_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_RTL="$(RTL)" SYNTH_SDC="$(SDC_FUNC)" \
	$(SYNTH_EXE) tools/synth.tcl > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; false)
	! grep -E '^(ERROR|Error)' $(1)/synth.log
endef

# equivalence of a netlist of the flow with the RTL
# The RTL is proved against the synthesized netlist with the synthesis stages as hints, and
# that netlist against the layout's, where scan flip-flops, the lockup latch, buffers and
# sizes are the only changes. Scan is held off, and the scan outputs, which the RTL ties
# low, are taken off every design.
# The checker refuses links and inputs in its own folder, so each job runs in the real
# build folder with its inputs one level down. Only exit 0 is a pass.
EQUIV_JOB = \
  "verilog_design1_top: $(TOP)" \
  "verilog_design2_top: $(TOP)" \
  "liberty_files: ['$(subst $(space),'$(comma) ',$(strip $(SLOW_LIBS)))']" \
  "clock: [core_clk, cfg_clk]" \
  "control_rule: off" \
  "constants: {scan_en: 0, test_mode: 0}" \
  "reset: {core_rst_n: 0, cfg_rst_n: 0}" \
  "reset_cycles: 4" \
  "threads: 4" \
  "budget_wall_s: 120" \
  "report_json: report.json"

# $(1) work folder, $(2) synthesized netlist without scan outputs, $(3) its stages
define equivalence_rtl
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(2) $(1)/in/netlist.v
	cp -r $(3) $(1)/in/stages
	$(SYNTH_EXE) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out -o $(1)/in/ref.v --findings $(1)/in/findings.txt $(RTL) > $(1)/ref.log 2>&1
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/netlist.v', 'in/ref.v.boxes']" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "hints: ['in/stages']" \
	  $(EQUIV_JOB) > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQCHECK_EXE) --config job.yaml > eqcheck.log 2>&1 || (tail -30 eqcheck.log; false)
	tail -1 $(1)/eqcheck.log
endef

# $(1) work folder, $(2) synthesized netlist without scan outputs, $(3) boxes of the reference,
# $(4) netlist of the layout without scan outputs, $(5) the exit status expected, 0 by default
define equivalence_layout
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(2) $(1)/in/synth.v
	cp $(3) $(1)/in/boxes.v
	cp $(4) $(1)/in/netlist.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/synth.v', 'in/boxes.v']" \
	  "  - ['in/netlist.v', 'in/boxes.v']" \
	  "mode: reset" \
	  "ignored_cells: [TAPCELL_ASAP7_75t_L]" \
	  $(EQUIV_JOB) > $(1)/job.yaml
	cd $$(realpath $(1)) && { $(EQCHECK_EXE) --config job.yaml > eqcheck.log 2>&1; test $$? -eq $(or $(5),0) || { tail -30 eqcheck.log; false; }; }
	tail -1 $(1)/eqcheck.log
endef

# $(1) work folder, $(2) synthesized netlist, $(3) its stages, $(4) netlist of the layout
# without scan outputs
define run_equivalence
	mkdir -p $(1)
	tclsh scripts/remove_port.tcl $(2) $(1)/synth_no_scan.v scan_out
	$(call equivalence_rtl,$(1)/rtl,$(1)/synth_no_scan.v,$(3))
	$(call equivalence_layout,$(1)/layout,$(1)/synth_no_scan.v,$(1)/rtl/in/ref.v.boxes,$(4))
endef

# the layout job on a netlist that must differ, which passes only on exit 1 (not equivalent)
# $(1) work folder of run_equivalence, $(2) the changed netlist
define run_equivalence_fails
	$(call equivalence_layout,$(1)/changed,$(1)/synth_no_scan.v,$(1)/rtl/in/ref.v.boxes,$(2),1)
endef

# checks
SIM_EXE := poppy

# four-state simulation of the reset bench on RTL
# $(1) RTL files in the order of design.json
run_xcheck = $(SIM_EXE) sim --top gmp_xcheck_tb --timescale 1ns/1ps \
  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(1) $(MEMORY_MODELS) tb/gmp_xcheck_tb.sv

# scan shift through a netlist, with the files that scripts/scan_bench.tcl wrote
# $(1) folder of the bench files, $(2) more sources
run_scan_sim = $(SIM_EXE) sim -f $(1)/files.f -I$(1) $(2) --top gmp_scan_tb -nospecify > $(1)/sim.log 2>&1

# sustained workload on RTL, for the times of its windows
# $(1) RTL files in the order of design.json
run_workload = $(SIM_EXE) sim --top gmp_tb --timescale 1ns/1ps \
  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(1) $(BENCH_FILES) -Itb +test=workload

# sustained workload on a netlist, with the activity of one window dumped
# $(1) folder of the files that scripts/cell_models.tcl wrote, $(2) window name, $(3) start and
# $(4) end in ns
run_power_sim = $(SIM_EXE) sim -f $(1)/files.f $(BENCH_FILES) tb/gmp_power_tb.sv -Itb --top gmp_power_tb \
  --timescale 1ns/1ps -nospecify +test=workload +dump_file=$(1)/$(2).vcd +dump_from_ns=$(3) +dump_to_ns=$(4) \
  > $(1)/$(2).log 2>&1

# a bench run on RTL
# $(1) RTL files in the order of design.json, $(2) more bench files, $(3) plusargs
run_bench = $(SIM_EXE) sim --top gmp_tb --timescale 1ns/1ps \
  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(1) $(BENCH_FILES) $(2) -Itb $(3)
