.PHONY: scan-sim scan-sim-broken xcheck xcheck-fails latency latency-fails

# scan shift through every chain of a netlist and the chain report of its stitch
SCAN_NETLIST ?= $(BUILD)/place/$(TOP).v
SCAN_REPORT ?= $(ORFS_WORK)/reports/asap7/$(TOP)/base/scan_chains.txt
scan-sim: $(BUILD)/place/$(TOP).def
	rm -rf $(BUILD)/scan/pass
	tclsh scripts/scan_bench.tcl $(SCAN_REPORT) $(SCAN_NETLIST) $(CELL_MODELS) $(BUILD)/scan/pass
	$(call run_scan_sim,$(BUILD)/scan/pass,$(MEMORY_MODELS) tb/gmp_scan_tb.sv) || (tail -20 $(BUILD)/scan/pass/sim.log; false)
	grep -q 'scan shift passed' $(BUILD)/scan/pass/sim.log
	grep -c '^chain' $(BUILD)/scan/pass/sim.log

# the same bench must fail with the scan input of one flip-flop in chain 5 tied low
scan-sim-broken: $(BUILD)/place/$(TOP).def
	rm -rf $(BUILD)/scan/broken
	tclsh scripts/scan_break.tcl $(SCAN_REPORT) $(SCAN_NETLIST) $(BUILD)/scan/broken/$(TOP).v 5
	tclsh scripts/scan_bench.tcl $(SCAN_REPORT) $(BUILD)/scan/broken/$(TOP).v $(CELL_MODELS) $(BUILD)/scan/broken
	! $(call run_scan_sim,$(BUILD)/scan/broken,$(MEMORY_MODELS) tb/gmp_scan_tb.sv)
	grep 'scan shift failed' $(BUILD)/scan/broken/sim.log

# slice latency of every bench run, checked by a probe bound into the block
# The sign-off bench sees the ports alone, so the grant and reorder-buffer write that
# bound a slice's latency are watched by this probe in a run of its own.
LATENCY_PROBE := tb/gmp_latency_probe.sv
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')

latency:
	rm -rf $(BUILD)/latency && mkdir -p $(BUILD)/latency
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr -d +); \
	  log=$(BUILD)/latency/$$name.log; \
	  $(call run_bench,$(DESIGN_RTL),$(LATENCY_PROBE),$$(echo $$run | tr , ' ')) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log && grep -q '^slice latency: [1-9]' $$log; then \
	    echo "$$name: $$(grep '^slice latency:' $$log)"; \
	  else \
	    echo "$$name: failed, see $$log"; tail -5 $$log; failed=1; \
	  fi; \
	done; \
	exit $$failed

# the probe must report the mismatch on a copy of the RTL whose reorder buffer writes one cycle late
latency-fails:
	rm -rf $(BUILD)/latency-fails && mkdir -p $(BUILD)/latency-fails
	cp -r rtl $(BUILD)/latency-fails/
	patch -s -d $(BUILD)/latency-fails -p1 < tests/cases/slice_delay.patch
	! $(call run_bench,$(addprefix $(BUILD)/latency-fails/,$(DESIGN_RTL)),$(LATENCY_PROBE),+test=workload) > $(BUILD)/latency-fails/sim.log 2>&1
	grep 'written 13 cycles after its centroid read, expected 12' $(BUILD)/latency-fails/sim.log

# four-state simulation of the RTL: no control output is unknown after reset
XCHECK_BENCH ?= tb/gmp_xcheck_tb.sv
xcheck:
	mkdir -p $(BUILD)/xcheck
	$(call run_xcheck,$(DESIGN_RTL)) > $(BUILD)/xcheck/rtl.log 2>&1 || (tail -20 $(BUILD)/xcheck/rtl.log; false)
	grep -q 'BENCH PASS' $(BUILD)/xcheck/rtl.log
	tail -2 $(BUILD)/xcheck/rtl.log

# the same simulation must fail on the RTL with the reset of the reorder buffer's out_held removed
xcheck-fails:
	rm -rf $(BUILD)/xcheck/broken && mkdir -p $(BUILD)/xcheck/broken
	cp -r rtl $(BUILD)/xcheck/broken/
	patch -s -d $(BUILD)/xcheck/broken -p1 < tests/cases/rob_out_held_no_reset.patch
	! $(call run_xcheck,$(addprefix $(BUILD)/xcheck/broken/,$(DESIGN_RTL))) > $(BUILD)/xcheck/broken/sim.log 2>&1
	grep 'unknown control output' $(BUILD)/xcheck/broken/sim.log

# every mutant of the activation's lines must fail a run of the bench, which passes on rtl/
ACTIVATION_MUTANTS := $(sort $(wildcard tests/cases/activation_mutants/*.patch))
.PHONY: activation-mutants

activation-mutants:
	@test -n "$(ACTIVATION_MUTANTS)" || { echo "no patches in tests/cases/activation_mutants"; exit 1; }
	rm -rf $(BUILD)/activation_mutants && mkdir -p $(BUILD)/activation_mutants/rtl
	@for run in $(BENCH_RUNS); do \
	  log=$(BUILD)/activation_mutants/rtl/$$(echo $$run | tr -d +).log; \
	  if ! { $(call run_bench,$(DESIGN_RTL),,$$(echo $$run | tr , ' ')) > $$log 2>&1 && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; }; then \
	    echo "rtl: $$(echo $$run | tr -d +) fails without a mutant, see $$log"; exit 1; \
	  fi; \
	done
	@survivors=0; \
	for patch in $(ACTIVATION_MUTANTS); do \
	  name=$$(basename $$patch .patch); \
	  dir=$(BUILD)/activation_mutants/$$name; \
	  mkdir -p $$dir && cp -r rtl $$dir/ && patch -s -d $$dir -p1 < $$patch || exit 1; \
	  caught=""; \
	  for run in $(BENCH_RUNS); do \
	    log=$$dir/$$(echo $$run | tr -d +).log; \
	    if ! { $(call run_bench,$(addprefix $$dir/,$(DESIGN_RTL)),,$$(echo $$run | tr , ' ')) > $$log 2>&1 && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; }; then \
	      caught=$$(echo $$run | tr -d +); break; \
	    fi; \
	  done; \
	  if [ -n "$$caught" ]; then echo "$$name: caught by $$caught"; else echo "$$name: survived"; survivors=$$((survivors + 1)); fi; \
	done; \
	echo "$$survivors of $(words $(ACTIVATION_MUTANTS)) activation mutants survived"; \
	test $$survivors -eq 0

# The port bench: a core reset that meets a tile's last feature word, and STATUS reads
# across the admission of a group and the fetch of the next, at both grades' periods.
PORT_BENCH := tests/gmp_port_tb.sv
PORT_RUNS := +test=tile_end_reset +test=list_groups
PORT_PERIODS := 0.943 0.833
PORT_DIR := $(BUILD)/port
.PHONY: port-bench port-bench-fails port-mutants port-mutants-fails

port-bench:
	rm -rf $(PORT_DIR)/rtl && mkdir -p $(PORT_DIR)/rtl
	@failed=0; \
	for run in $(PORT_RUNS); do \
	  for period in $(PORT_PERIODS); do \
	    log=$(PORT_DIR)/rtl/$$(echo $$run | tr -d +=)_$$period.log; \
	    if $(call run_port_bench,$(DESIGN_RTL),$$run +period_ns=$$period) > $$log 2>&1 && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	      echo "$$(echo $$run | tr -d +) at $$period ns: $$(grep -v 'BENCH PASS' $$log | tail -1)"; \
	    else \
	      echo "$$(echo $$run | tr -d +) at $$period ns: failed, see $$log"; tail -5 $$log; failed=1; \
	    fi; \
	  done; \
	done; \
	exit $$failed

# Each sweep's reach check must fail when the sweep ends early: at 1 word ahead of a tile's
# end no reset meets the last word, and at 6 cycles ahead the sweep ends 5 cycles past the
# last read that found the first group waiting.
port-bench-fails:
	rm -rf $(PORT_DIR)/fails_reach && mkdir -p $(PORT_DIR)/fails_reach
	! $(call run_port_bench,$(DESIGN_RTL),+test=tile_end_reset +last_ahead=1) > $(PORT_DIR)/fails_reach/tile_end_reset.log 2>&1
	grep "no core reset took effect in the cycle after a tile's last feature word" $(PORT_DIR)/fails_reach/tile_end_reset.log
	! $(call run_port_bench,$(DESIGN_RTL),+test=list_groups +last_ahead=6) > $(PORT_DIR)/fails_reach/list_groups.log 2>&1
	grep 'the sweep must reach 8 cycles beyond' $(PORT_DIR)/fails_reach/list_groups.log

# Each fault must fail a run of the port bench, which passes on rtl/ (port-bench). The
# harness prints the run that caught each and its reason.
PORT_MUTANTS ?= $(sort $(wildcard tests/cases/port_mutants/*.patch))

port-mutants: port-bench
	@test -n "$(PORT_MUTANTS)" || { echo "no mutant patches given"; exit 1; }
	rm -rf $(PORT_DIR)/mutants && mkdir -p $(PORT_DIR)/mutants
	@survivors=0; \
	for patch in $(PORT_MUTANTS); do \
	  name=$$(basename $$patch .patch); \
	  dir=$(PORT_DIR)/mutants/$$name; \
	  mkdir -p $$dir && cp -r rtl $$dir/ && patch -s -d $$dir -p1 < $$patch || exit 1; \
	  caught=""; \
	  for run in $(PORT_RUNS); do \
	    log=$$dir/$$(echo $$run | tr -d +=).log; \
	    if ! { $(call run_port_bench,$(addprefix $$dir/,$(DESIGN_RTL)),$$run) > $$log 2>&1 && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; }; then \
	      caught=$$(echo $$run | tr -d +); break; \
	    fi; \
	  done; \
	  if [ -n "$$caught" ]; then \
	    echo "$$name: caught by $$caught: $$(grep -m1 -B1 'BENCH FAIL' $$log | head -1)"; \
	  else \
	    echo "$$name: survived"; survivors=$$((survivors + 1)); \
	  fi; \
	done; \
	echo "$$survivors of $(words $(PORT_MUTANTS)) port mutants survived"; \
	test $$survivors -eq 0

# the harness must fail on a change that no run can see
port-mutants-fails:
	mkdir -p $(PORT_DIR)
	! $(MAKE) --no-print-directory port-mutants PORT_MUTANTS=tests/cases/saturation_unseen.patch \
	  PORT_DIR=$(PORT_DIR)/fails > $(PORT_DIR)/fails.log 2>&1
	grep -x 'saturation_unseen: survived' $(PORT_DIR)/fails.log

# the saturation flag's probe, bound into the RTL, checks the flag's next state in every cycle
# and counts the clears that meet a clipped slice's write
SATURATION_PROBE := tb/gmp_saturation_probe.sv
SATURATION_PROBE_RUN := +test=scale_change +clear_meets_clip
SATURATION := $(BUILD)/saturation
.PHONY: saturation-probe saturation-probe-fails saturation-mutants saturation-mutants-fails

saturation-probe:
	mkdir -p $(SATURATION)/probe
	$(call run_bench,$(DESIGN_RTL),$(SATURATION_PROBE),$(SATURATION_PROBE_RUN)) > $(SATURATION)/probe/scale_change.log 2>&1 \
	  || (tail -20 $(SATURATION)/probe/scale_change.log; false)
	grep -qx 'BENCH PASS' $(SATURATION)/probe/scale_change.log
	! grep -q 'BENCH FAIL' $(SATURATION)/probe/scale_change.log
	grep '^saturation probe:' $(SATURATION)/probe/scale_change.log

# a run in which no clear meets a clipped slice must fail the probe
saturation-probe-fails:
	mkdir -p $(SATURATION)/probe
	! $(call run_bench,$(DESIGN_RTL),$(SATURATION_PROBE),+test=registers +clear_meets_clip) > $(SATURATION)/probe/registers.log 2>&1
	grep 'no clear fell in the cycle of a clipped slice' $(SATURATION)/probe/registers.log

# Every mutant of the flag's lines must fail a run of the testbench or the probe run, all of
# which pass on rtl/. The harness takes its patches and its report from the caller.
# $(1) patches, $(2) work folder
define saturation_mutants
	@test -n "$(1)" || { echo "no mutant patches given"; exit 1; }
	rm -rf $(2) && mkdir -p $(2)/rtl
	@for run in $(BENCH_RUNS); do \
	  log=$(2)/rtl/$$(echo $$run | tr -d +).log; \
	  if ! { $(call run_bench,$(DESIGN_RTL),,$$(echo $$run | tr , ' ')) > $$log 2>&1 && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; }; then \
	    echo "rtl: $$(echo $$run | tr -d +) fails without a mutant, see $$log"; exit 1; \
	  fi; \
	done
	@survivors=0; \
	for patch in $(1); do \
	  name=$$(basename $$patch .patch); \
	  dir=$(2)/$$name; \
	  mkdir -p $$dir && cp -r rtl $$dir/ && patch -s -d $$dir -p1 < $$patch || exit 1; \
	  rtl="$(addprefix $$dir/,$(DESIGN_RTL))"; \
	  caught=""; \
	  for run in $(BENCH_RUNS) probe; do \
	    log=$$dir/$$(echo $$run | tr -d +).log; \
	    if [ $$run = probe ]; then \
	      $(call run_bench,$$rtl,$(SATURATION_PROBE),$(SATURATION_PROBE_RUN)) > $$log 2>&1; \
	    else \
	      $(call run_bench,$$rtl,,$$(echo $$run | tr , ' ')) > $$log 2>&1; \
	    fi; \
	    if [ $$? -ne 0 ] || ! grep -qx 'BENCH PASS' $$log || grep -q 'BENCH FAIL' $$log; then \
	      caught=$$(echo $$run | tr -d +); break; \
	    fi; \
	  done; \
	  if [ -n "$$caught" ]; then echo "$$name: caught by $$caught"; else echo "$$name: survived"; survivors=$$((survivors + 1)); fi; \
	done; \
	echo "$$survivors of $(words $(1)) mutants of the saturation flag survived"; \
	test $$survivors -eq 0
endef

SATURATION_MUTANTS := $(sort $(wildcard tests/cases/saturation_mutants/*.patch))
saturation-mutants:
	$(call saturation_mutants,$(SATURATION_MUTANTS),$(SATURATION)/mutants)

# A change that no run can see must survive, so that the harness is seen to fail: the patch
# only ORs a constant 0 into the flag's next state.
saturation-mutants-fails:
	mkdir -p $(SATURATION)
	! $(MAKE) --no-print-directory saturation-mutants SATURATION_MUTANTS=tests/cases/saturation_unseen.patch \
	  SATURATION=$(SATURATION)/fails > $(SATURATION)/fails.log 2>&1
	grep -x 'saturation_unseen: survived' $(SATURATION)/fails.log
