# programs
SYNTH_EXE := gatesyn
PNR_EXE := /usr/local/bin/laypnr
EQCHECK_EXE := eqcheck

SYNTH_TOOL_FILES := tools/synth.tcl tools/tools.mk
EQUIV_TOOL_FILES := tools/tools.mk

# kit cells without the memories, whose models are read as RTL
CELL_LIBS = $(filter-out %/fakeram_256x64.lib %/fakeregfile_128x64.lib,$(SLOW_LIBS))

# synthesis at the slow corner, LVT first
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

# $(1) output folder, $(2) RTL files if not those of rtl/
define run_synthesis
	mkdir -p $(1)
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(abspath $(1)) NUM_CORES=$(NUM_CORES) \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(TECH_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_RTL="$(or $(2),$(RTL))" SYNTH_SDC="$(SDC_FLOW)" \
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
EQUIV_LIBERTY = "liberty_files: ['$(subst $(space),'$(comma) ',$(strip $(1)))']"
EQUIV_KEYS = \
  "verilog_design1_top: $(TOP)" \
  "verilog_design2_top: $(TOP)" \
  $(call EQUIV_LIBERTY,$(SLOW_LIBS)) \
  "clock: [core_clk, cfg_clk]" \
  "control_rule: off" \
  "constants: {scan_en: 0, test_mode: 0}" \
  "threads: 4" \
  "report_json: report.json"
EQUIV_JOB = $(EQUIV_KEYS) \
  "reset: {core_rst_n: 0, cfg_rst_n: 0}" \
  "reset_cycles: 4" \
  "budget_wall_s: 120"

# $(1) work folder, $(2) synthesized netlist without scan outputs, $(3) its stages, $(4) RTL
# files if not those of rtl/, $(5) the exit status expected, 0 by default
define equivalence_rtl
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(2) $(1)/in/netlist.v
	cp -r $(3) $(1)/in/stages
	$(SYNTH_EXE) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out -o $(1)/in/ref.v --findings $(1)/in/findings.txt $(or $(4),$(RTL)) > $(1)/ref.log 2>&1
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/netlist.v', 'in/ref.v.boxes']" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "hints: ['in/stages']" \
	  $(EQUIV_JOB) > $(1)/job.yaml
	cd $$(realpath $(1)) && { $(EQCHECK_EXE) --config job.yaml > eqcheck.log 2>&1; test $$? -eq $(or $(5),0) || { tail -30 eqcheck.log; false; }; }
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
# without scan outputs, $(5) RTL files if not those of rtl/
define run_equivalence
	mkdir -p $(1)
	tclsh scripts/remove_port.tcl $(2) $(1)/synth_no_scan.v scan_out
	$(call equivalence_rtl,$(1)/rtl,$(1)/synth_no_scan.v,$(3),$(5))
	$(call equivalence_layout,$(1)/layout,$(1)/synth_no_scan.v,$(1)/rtl/in/ref.v.boxes,$(4))
endef

# the layout job on a netlist that must differ, which passes only on exit 1 (not equivalent)
# $(1) work folder of run_equivalence, $(2) the changed netlist
define run_equivalence_fails
	$(call equivalence_layout,$(1)/changed,$(1)/synth_no_scan.v,$(1)/rtl/in/ref.v.boxes,$(2),1)
endef

# equivalence of release 1.1 with release 1.0, register by register
# Mode strict starts both designs from one state, in which registers of one name are equal,
# and compares them for all time, with each kit clock gate taken as the enable of its
# flip-flops. The checker reads RTL only as the reference, so release 1.1 is the candidate as
# a netlist. A job that must fail passes on its exit status and on the port that it names.

# a gated memory against the memory on the free clock with its enables ANDed with the gate's,
# each built from its model as registers
# $(1) work folder, $(2) and $(3) top and files of the reference, $(4) and $(5) those of the
# gated memory
define equivalence_memory
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH_EXE) ref --top $(2) $(foreach lib,$(CELL_LIBS),--lib $(lib)) -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1
	$(SYNTH_EXE) --top $(4) $(foreach lib,$(CELL_LIBS),--lib $(lib)) --same-polarity --mem-max-bits 20000 --threads 4 \
	  -o $(1)/in/netlist.v $(5) > $(1)/synth.log 2>&1
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/netlist.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: $(2)" \
	  "verilog_design2_top: $(4)" \
	  $(call EQUIV_LIBERTY,$(CELL_LIBS)) \
	  "registers: free" \
	  "mode: strict" \
	  "clock_gates: as_enables" \
	  "coarse_cells: true" \
	  "clock: [clk]" \
	  "threads: 4" \
	  "budget_wall_s: 300" \
	  "report_json: report.json" > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQCHECK_EXE) --config job.yaml > eqcheck.log 2>&1 || (tail -30 eqcheck.log; false)
	tail -1 $(1)/eqcheck.log
endef

# $(1) work folder, $(2) RTL files of the reference, $(3) netlist without scan outputs,
# $(4) its stages, $(5) for a job that must fail, the port that differs
define equivalence_strict
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(3) $(1)/in/netlist.v
	cp -r $(4) $(1)/in/stages
	$(SYNTH_EXE) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out -o $(1)/in/ref.v \
	  --findings $(1)/in/findings.txt $(2) > $(1)/ref.log 2>&1
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/netlist.v', 'in/ref.v.boxes']" \
	  "registers: free" \
	  "mode: strict" \
	  "clock_gates: as_enables" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: 900" \
	  $(EQUIV_KEYS) > $(1)/job.yaml
	$(call equivalence_run,$(1),$(5))
endef

# a block of the RTL against a synthesized copy, from the reset on
# $(1) work folder, $(2) top, $(3) RTL files, $(4) RTL files of the copy, $(5) for a job
# that must fail, the port that differs
define equivalence_block
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH_EXE) ref --top $(2) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1
	$(SYNTH_EXE) --top $(2) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --same-polarity --threads 4 --stages $(1)/in/stages \
	  -o $(1)/in/netlist.v $(4) > $(1)/synth.log 2>&1
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/netlist.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: $(2)" \
	  "verilog_design2_top: $(2)" \
	  $(call EQUIV_LIBERTY,$(SLOW_LIBS)) \
	  "registers: free" \
	  "mode: reset" \
	  "clock_gates: as_enables" \
	  "coarse_cells: true" \
	  "hints: ['in/stages']" \
	  "clock: [clk]" \
	  "constants: {scan_en: 0}" \
	  "reset: {rst_n: 0}" \
	  "reset_cycles: 2" \
	  "threads: 4" \
	  "budget_wall_s: 300" \
	  "report_json: report.json" > $(1)/job.yaml
	$(call equivalence_run,$(1),$(5))
endef

# $(1) work folder, $(2) for a job that must fail, the port that differs
define equivalence_run
	cd $$(realpath $(1)) && { $(EQCHECK_EXE) --config job.yaml > eqcheck.log 2>&1; test $$? -eq $(if $(2),1,0) || { tail -30 eqcheck.log; false; }; }
	$(if $(2),grep -F 'Found difference for PO: $(2)' $(1)/eqcheck.log)
	tail -1 $(1)/eqcheck.log
endef

# checks
SIM_EXE := poppy

# four-state simulation of the reset bench on RTL
# $(1) RTL files in the order of design.json
run_xcheck = $(SIM_EXE) sim --top gmp_xcheck_tb --timescale 1ns/1ps \
  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(1) $(MEMORY_MODELS) $(XCHECK_BENCH)

# scan shift through a netlist, with the files that scripts/scan_bench.tcl wrote
# $(1) folder of the bench files, $(2) more sources
run_scan_sim = $(SIM_EXE) sim -f $(1)/files.f -I$(1) $(2) --top gmp_scan_tb -nospecify > $(1)/sim.log 2>&1

# sustained workload on RTL, for the times of its windows
# $(1) RTL files in the order of design.json, $(2) core clock period in ns if not the bench's
run_workload = $(SIM_EXE) sim --top gmp_tb --timescale 1ns/1ps \
  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(1) $(BENCH_FILES) -Itb +test=workload \
  $(if $(2),+period_ns=$(2))

# sustained workload on a netlist, with the activity of one window dumped
# $(1) folder of the files that scripts/cell_models.tcl wrote, $(2) window name, $(3) start and
# $(4) end in ns, $(5) core clock period in ns if not the bench's
run_power_sim = $(SIM_EXE) sim -f $(1)/files.f $(BENCH_FILES) tb/gmp_power_tb.sv -Itb --top gmp_power_tb \
  --timescale 1ns/1ps -nospecify +test=workload +dump_file=$(1)/$(2).vcd +dump_from_ns=$(3) +dump_to_ns=$(4) \
  $(if $(5),+period_ns=$(5)) > $(1)/$(2).log 2>&1

# a bench run on RTL
# $(1) RTL files in the order of design.json, $(2) more bench files, $(3) plusargs
run_bench = $(SIM_EXE) sim --top gmp_tb --timescale 1ns/1ps \
  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(1) $(BENCH_FILES) $(2) -Itb $(3)

# a run of the port bench on RTL
# $(1) RTL files in the order of design.json, $(2) plusargs
run_port_bench = $(SIM_EXE) sim --top gmp_port_tb --timescale 1ns/1ps \
  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(1) $(filter-out tb/%,$(BENCH_FILES)) $(PORT_BENCH) -Itb $(2)

# the router's commands and settings that the flow's hooks and configurations read
FLOW_TOOL_FILES := tools/clock_tree.tcl tools/flow.mk
