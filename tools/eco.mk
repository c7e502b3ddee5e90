# registers of a functional change
# The cones of the listed registers are copied from the new netlist into the old one, and
# the result is proved equal to the new netlist register by register. The registers that
# the proof reports as different join the list, until the proof passes.
# $(1) work folder, $(2) old netlist, $(3) new netlist
ECO_SEARCH_ROUNDS := 6
define eco_register_search
	rm -rf $(1) && mkdir -p $(1)/proof/in
	: > $(1)/points.txt
	cp $(3) $(1)/proof/in/new.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - in/patched.v" \
	  "  - in/new.v" \
	  "registers: paired" \
	  "mode: strict" \
	  "max_reported_differences: 5000" \
	  "budget_wall_s: 600" \
	  $(EQUIV_KEYS) > $(1)/proof/job.yaml
	for round in $$(seq 1 $(ECO_SEARCH_ROUNDS)); do \
	  python3 scripts/eco_cones.py $(2) $(3) $(1)/points.txt $(1) $(TECH_LEFS) || exit 1; \
	  cp $(1)/patched.v $(1)/proof/in/patched.v; \
	  (cd $$(realpath $(1)/proof) && $(EQCHECK_EXE) --config job.yaml > eqcheck_$$round.log 2>&1); status=$$?; \
	  if [ $$status -eq 0 ]; then echo "round $$round: equal to the new netlist"; tail -1 $(1)/proof/eqcheck_$$round.log; exit 0; fi; \
	  if [ $$status -ne 1 ]; then tail -20 $(1)/proof/eqcheck_$$round.log; exit 1; fi; \
	  python3 tools/eco_points.py $(1)/proof/report.json $(1)/points.txt || exit 1; \
	done; \
	echo "no equal netlist after $(ECO_SEARCH_ROUNDS) rounds"; exit 1
endef

# the activation testbench of the ECO on a copy of the RTL
# $(1) RTL files in the order of design.json, $(2) plusargs
run_relu_bench = $(SIM_EXE) sim --top gmp_relu_tb --timescale 1ns/1ps \
  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(1) $(MEMORY_MODELS) \
  $(ECO)/src/model/gmp_model.sv $(ECO)/src/tb/gmp_relu_tb.sv -I$(ECO)/src/tb $(2)
