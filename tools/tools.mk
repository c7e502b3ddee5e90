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
# The checker refuses links and inputs in its own folder, so it runs in the real build
# folder with its inputs one level down. Scan is held off, and the scan outputs, which
# the RTL ties low, are taken off both designs.
# $(1) work folder, $(2) netlist
define run_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(2) $(1)/in/netlist.v
	$(SYNTH_EXE) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out -o $(1)/in/ref.v --findings $(1)/in/findings.txt $(RTL) > $(1)/ref.log 2>&1
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/netlist.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: $(TOP)" \
	  "verilog_design2_top: $(TOP)" \
	  "liberty_files: ['$(subst $(space),'$(comma) ',$(strip $(SLOW_LIBS)))']" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [core_clk, cfg_clk]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "hints: ['$(abspath $(BUILD)/synth/stages)']" \
	  "ignored_cells: [TAPCELL_ASAP7_75t_L]" \
	  "reset: {core_rst_n: 0, cfg_rst_n: 0}" \
	  "reset_cycles: 4" \
	  "budget_wall_s: 600" \
	  "report_json: report.json" \
	  > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQCHECK_EXE) --config job.yaml > eqcheck.log 2>&1 || (tail -30 eqcheck.log; false)
	tail -3 $(1)/eqcheck.log
endef
