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
