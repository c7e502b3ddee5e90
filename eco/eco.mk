# release 1.4: the saturation flag as a metal-only fix on release 1.3's routed database
# The RTL, model, testbench and scripts of release 1.3 stay as they are. The patches in eco/
# are applied to a copy, and the layout stages start from release 1.3's routed database,
# which make final rebuilds.
ECO := build/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL = $(addprefix $(ECO)/src/,$(RTL))
ECO_LAYOUT := $(ECO)/layout
ECO_START := $(RESULTS)/6_final.odb
ECO_RESULTS := $(ORFS_WORK)/results/asap7/$(TOP)/eco
ECO_REPORTS := $(ORFS_WORK)/reports/asap7/$(TOP)/eco
ECO_LOGS := $(ORFS_WORK)/logs/asap7/$(TOP)/eco
ORFS_ECO := $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco,$(ORFS))
BASE_CHAINS := $(ORFS_REPORTS)/scan_chains.txt

.PHONY: eco eco-src eco-synth eco-plan eco-design

# patched copy of the RTL, model, testbench and design description
$(ECO)/stamps/src: FORCE
	@scripts/stamp.sh $@ $(RTL) $(wildcard model/*.sv tb/*.sv) design.json $(ECO_PATCHES)
$(ECO)/src/done: $(ECO)/stamps/src
	rm -rf $(ECO)/src && mkdir -p $(ECO)/src
	cp -r rtl model tb design.json $(ECO)/src/
	$(foreach patch,$(ECO_PATCHES),patch -s -d $(ECO)/src -p1 --no-backup-if-mismatch < $(patch) &&) true
	touch $@
eco-src: $(ECO)/src/done

# synthesis of the patched RTL, the reference of the proofs and of the sign-off's equiv check
$(ECO)/stamps/synth: $(ECO)/src/done FORCE
	@scripts/stamp.sh $@ $(ECO_RTL) $(SDC_FUNC) $(SYNTH_TOOL_FILES) -- $(SLOW_LIBS) $(TECH_LEFS)
$(ECO)/synth/$(TOP).v: $(ECO)/stamps/synth
	$(call run_synthesis,$(ECO)/synth,$(ECO_RTL))
	scripts/cell_count.sh $@ > $(ECO)/synth/cells.txt
	cat $(ECO)/synth/cells.txt
eco-synth: $(ECO)/synth/$(TOP).v

# taps, found by function on release 1.3's routed netlist, and the spare connections
$(ECO)/stamps/plan: $(BUILD)/final/$(TOP).gds FORCE
	@scripts/stamp.sh $@ $(BUILD)/final/$(TOP).v $(BUILD)/final/$(TOP).def $(BASE_CHAINS) eco/spares.txt \
	  scripts/eco_plan.py scripts/netlist_cones.py -- $(CELL_LIBS)
$(ECO)/plan/connections.txt: $(ECO)/stamps/plan
	rm -rf $(@D) && mkdir -p $(@D)
	python3 scripts/eco_plan.py --netlist $(BUILD)/final/$(TOP).v --defs $(BUILD)/final/$(TOP).def \
	  --chains $(BASE_CHAINS) --spares eco/spares.txt --out $(@D) --libs $(CELL_LIBS) | tee $(@D)/plan.log
eco-plan: $(ECO)/plan/connections.txt

# spares connected in the database, then the touched nets routed again
$(ECO)/stamps/connect: $(ECO)/plan/connections.txt $(ECO)/plan/budget.txt FORCE
	@scripts/stamp.sh $@ $(ECO_START) $< eco/connect.tcl
$(ECO_LAYOUT)/1_connect.odb: $(ECO)/stamps/connect
	mkdir -p $(@D)
	START_DB=$(ECO_START) CONNECTIONS=$(ECO)/plan/connections.txt TOUCHED=$(@D)/touched.txt OUTPUT_DB=$@ \
	  $(PNR) eco/connect.tcl > $(@D)/1_connect.log 2>&1 || (tail -20 $(@D)/1_connect.log; false)
	grep '^eco connect' $(@D)/1_connect.log

$(ECO)/stamps/route: $(ECO_LAYOUT)/1_connect.odb FORCE
	@scripts/stamp.sh $@ $< $(ECO_LAYOUT)/touched.txt eco/route.tcl
$(ECO_LAYOUT)/2_route.odb: $(ECO)/stamps/route
	INPUT_DB=$(@D)/1_connect.odb TOUCHED=$(@D)/touched.txt REPORT_DIR=$(abspath $(@D)) OUTPUT_DB=$@ \
	  $(PNR) eco/route.tcl > $(@D)/2_route.log 2>&1 || (tail -20 $(@D)/2_route.log; false)
	scripts/check_logs.sh $(@D) 2_route
	grep -E '^eco route|DRT-9916|Number of violations' $(@D)/2_route.log | tail -3

# final report, GDS, DEF, netlist and parasitics by the flow's own last steps
$(ECO)/stamps/final: $(ECO_LAYOUT)/2_route.odb FORCE
	@scripts/stamp.sh $@ $< $(FLOW_FILES) -- $(ORFS_ECO)
$(ECO)/final/$(TOP).gds: $(ECO)/stamps/final
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) && mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(@D)
	cp $(ECO_LAYOUT)/2_route.odb $(ECO_RESULTS)/5_route.odb
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(ORFS_REPORTS)/clones.txt $(ECO_REPORTS)/
	$(ORFS_ECO) do-final do-gds
	scripts/check_logs.sh $(ECO_LOGS) 6_
	cp $(ECO_RESULTS)/6_final.def $(@D)/$(TOP).def
	cp $(ECO_RESULTS)/6_final.v $(@D)/$(TOP).v
	cp $(ECO_RESULTS)/6_final.spef $(@D)/$(TOP).spef
	cp $(ECO_REPORTS)/final_summary.txt $(ECO_REPORTS)/clones_final.txt $(@D)/
	cp $(ECO_RESULTS)/6_final.gds $@
	cat $(@D)/final_summary.txt

eco: $(ECO)/final/$(TOP).gds

# design description of the patched copy for the fix's sign-off configuration
$(ECO)/design.json: $(ECO)/src/done
	python3 -c 'import json, sys; design = json.load(open("$(ECO)/src/design.json")); \
	  copy = lambda path: "$(ECO)/src/" + path if path.startswith(("rtl/", "model/", "tb/")) else path; \
	  design["files"] = [copy(path) for path in design["files"]]; \
	  design["model"] = copy(design["model"]); \
	  design["bench"]["files"] = [copy(path) for path in design["bench"]["files"]]; \
	  design["bench"]["inc"] = [copy(path + "/").rstrip("/") for path in design["bench"]["inc"]]; \
	  json.dump(design, open(sys.argv[1], "w"), indent=2)' $@
eco-design: $(ECO)/design.json

# the patched RTL against its synthesized netlist, every compare point proved with the
# synthesis stages as hints
# The sign-off command's equiv check proves that netlist against the fix's routed one, and its
# rtl check rests on random cycles for the multiplier points, which this job proves. The
# layout job of make equivalence found no relation between the registers of the synthesized
# and the routed netlist within 900 s, in modes reset and replace (run e003), because the
# routed netlist holds the register copies made at the clock tree.
.PHONY: eco-equivalence eco-equivalence-fails
eco-equivalence: $(ECO)/synth/$(TOP).v
	rm -rf $(ECO)/equivalence && mkdir -p $(ECO)/equivalence
	tclsh scripts/remove_port.tcl $(ECO)/synth/$(TOP).v $(ECO)/equivalence/synth_no_scan.v scan_out
	$(call equivalence_rtl,$(ECO)/equivalence/rtl,$(ECO)/equivalence/synth_no_scan.v,$(ECO)/synth/stages,$(ECO_RTL))

# the same job must fail on the netlist with the driver of cfg_rdata[14] inverted
eco-equivalence-fails: $(ECO)/synth/$(TOP).v
	rm -rf $(ECO)/equivalence_fails && mkdir -p $(ECO)/equivalence_fails
	tclsh scripts/remove_port.tcl $(ECO)/synth/$(TOP).v $(ECO)/equivalence_fails/synth_no_scan.v scan_out
	tclsh scripts/change_gate.tcl $(ECO)/equivalence_fails/synth_no_scan.v $(ECO)/equivalence_fails/changed.v 'cfg_rdata[14]'
	$(call equivalence_rtl,$(ECO)/equivalence_fails/rtl,$(ECO)/equivalence_fails/changed.v,$(ECO)/synth/stages,$(ECO_RTL),1)

# the project's own checks on the fix's layout: idle power, SLVT share, scan shift through
# every chain with the new flip-flops, the four-state reset run, slice latency, the clock
# report and the spares
ECO_OWN := $(ECO)/own
ECO_CHAINS := $(ECO)/plan/scan_chains.txt
ECO_SCAN_BROKEN := $(shell awk '$$3 == "spare_7_2_flop" { print $$1 }' $(ECO_CHAINS) 2>/dev/null)
.PHONY: eco-own-checks eco-scan-sim eco-scan-sim-broken eco-clock-report eco-check-spares eco-check-spares-fails

eco-own-checks: $(ECO)/final/$(TOP).gds $(ECO)/design.json
	$(MAKE) --no-print-directory idle-power BUILD=$(ECO_OWN) DESIGN_JSON=$(ECO)/design.json \
	  POWER_NETLIST=$(ECO)/final/$(TOP).v POWER_DEF=$(ECO)/final/$(TOP).def POWER_SPEF=$(ECO)/final/$(TOP).spef
	$(MAKE) --no-print-directory slvt-share SLVT_DEF=$(ECO)/final/$(TOP).def
	$(MAKE) --no-print-directory eco-scan-sim eco-scan-sim-broken eco-clock-report eco-check-spares eco-check-spares-fails
	$(MAKE) --no-print-directory xcheck latency BUILD=$(ECO_OWN) DESIGN_JSON=$(ECO)/design.json \
	  XCHECK_BENCH=$(ECO)/src/tb/gmp_xcheck_tb.sv

eco-scan-sim: $(ECO)/final/$(TOP).gds
	rm -rf $(ECO_OWN)/scan/pass
	tclsh scripts/scan_bench.tcl $(ECO_CHAINS) $(ECO)/final/$(TOP).v $(CELL_MODELS) $(ECO_OWN)/scan/pass
	$(call run_scan_sim,$(ECO_OWN)/scan/pass,$(MEMORY_MODELS) tb/gmp_scan_tb.sv) || (tail -20 $(ECO_OWN)/scan/pass/sim.log; false)
	grep -q 'scan shift passed' $(ECO_OWN)/scan/pass/sim.log
	grep -c '^chain' $(ECO_OWN)/scan/pass/sim.log

# the same bench must fail with a flip-flop cut from the chain that holds spare_7_2_flop
eco-scan-sim-broken: $(ECO)/final/$(TOP).gds
	rm -rf $(ECO_OWN)/scan/broken
	test -n "$(ECO_SCAN_BROKEN)"
	tclsh scripts/scan_break.tcl $(ECO_CHAINS) $(ECO)/final/$(TOP).v $(ECO_OWN)/scan/broken/$(TOP).v $(ECO_SCAN_BROKEN)
	tclsh scripts/scan_bench.tcl $(ECO_CHAINS) $(ECO_OWN)/scan/broken/$(TOP).v $(CELL_MODELS) $(ECO_OWN)/scan/broken
	! $(call run_scan_sim,$(ECO_OWN)/scan/broken,$(MEMORY_MODELS) tb/gmp_scan_tb.sv)
	grep 'scan shift failed' $(ECO_OWN)/scan/broken/sim.log

eco-clock-report: $(ECO)/final/$(TOP).gds
	mkdir -p $(ECO_OWN)/clock
	$(foreach corner,slow typical fast,\
	  DATABASE=$(ECO_RESULTS)/6_final.odb SDC=$(abspath $(SDC_FUNC)) CORNER=$(corner) \
	    LIBS="$(LIBS_$(corner))" \
	    PARASITICS=$(abspath flow/parasitics.tcl) PLATFORM_DIR=$(PLATFORM_DIR) BOUNDED_PORTS="$(BOUNDED_PORTS)" \
	    OUTPUT=$(abspath $(ECO_OWN)/clock/clock_$(corner).txt) \
	    $(PNR) scripts/clock_report.tcl > $(ECO_OWN)/clock/clock_$(corner).log &&) true
	cat $(ECO_OWN)/clock/clock_slow.txt $(ECO_OWN)/clock/clock_typical.txt $(ECO_OWN)/clock/clock_fast.txt

# Unused spares to the tie and open rules, and every flip-flop to the bound of the grid
# without the used flip-flops. The list of used spares is eco/used_spares.txt.
eco-check-spares: $(ECO)/final/$(TOP).gds
	mkdir -p $(ECO_OWN)
	$(MAKE) --no-print-directory check-spares SPARE_DEF=$(ECO)/final/$(TOP).def SPARE_USED=eco/used_spares.txt \
	  | tee $(ECO_OWN)/spares.log
	grep -x 'check_spares: pass' $(ECO_OWN)/spares.log

# the check must fail on the fix's layout once a connected spare is left off the list
ECO_UNLISTED := spare_7_2_flop
eco-check-spares-fails: $(ECO)/final/$(TOP).gds
	mkdir -p $(ECO_OWN)
	grep -v '^$(ECO_UNLISTED) ' eco/used_spares.txt > $(ECO_OWN)/used_unlisted.txt
	! $(call check_spares,$(ECO)/final/$(TOP).def,,$(ECO_OWN)/used_unlisted.txt) > $(ECO_OWN)/spares_unlisted.log 2>&1
	grep '^FAIL spare output $(ECO_UNLISTED)/.* is not listed as used' $(ECO_OWN)/spares_unlisted.log

# The patched RTL with the flag tied to 0 must equal release 1.3's RTL in strict mode, so
# that the patch changes nothing else. Without the tie the proof must fail at cfg_rdata[14].
ECO_TIE_PATCH := tests/cases/saturated_tied.patch
.PHONY: release-proof-1.4 release-proof-1.4-fails
$(PROOF)/release_1.3/done: FORCE
	$(call release_copy,$(@D),release-1.3)
	touch $@

release-proof-1.4: $(PROOF)/release_1.3/done
	$(call work_tree_netlist,$(PROOF)/release_1.4,eco/rtl.patch $(ECO_TIE_PATCH))
	$(call equivalence_strict,$(PROOF)/jobs/release_1.4,$(call release_files,release-1.3,$(PROOF)/release_1.3),\
	  $(PROOF)/release_1.4/synth_no_scan.v,$(PROOF)/release_1.4/synth/stages)

release-proof-1.4-fails: $(PROOF)/release_1.3/done
	$(call work_tree_netlist,$(PROOF)/fails_1.4,eco/rtl.patch)
	$(call equivalence_strict,$(PROOF)/jobs/fails_1.4,$(call release_files,release-1.3,$(PROOF)/release_1.3),\
	  $(PROOF)/fails_1.4/synth_no_scan.v,$(PROOF)/fails_1.4/synth/stages,cfg_rdata[14])

# picture of the fix: memories, the used spares and the wires that the fix routed
doc/images/eco.png: $(ECO)/final/$(TOP).gds eco/picture.tcl eco/used_spares.txt
	LEFS="$(TECH_LEFS)" DEF=$(ECO)/final/$(TOP).def USED=eco/used_spares.txt TOUCHED=$(ECO_LAYOUT)/touched.txt \
	  IMAGE=$(abspath $@) IMAGE_WIDTH=640 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit eco/picture.tcl > $(ECO)/final/picture.log 2>&1 || (tail $(ECO)/final/picture.log; false)
	grep '^picture:' $(ECO)/final/picture.log
eco-picture: doc/images/eco.png
.PHONY: eco-picture

# hand-off views of the fix, opened in their consumers, and its LEF and SDC against those of
# release 1.3, which make views builds from the same checkout
.PHONY: eco-views
eco-views: $(ECO)/final/$(TOP).gds $(ECO)/design.json $(BUILD)/views/done
	$(MAKE) --no-print-directory views views-check BUILD=$(ECO_OWN) DESIGN_JSON=$(ECO)/design.json \
	  VIEW_SOURCE=$(ECO)/final VIEW_DB=$(ECO_RESULTS)/6_final.odb VIEWS=$(ECO)/views VIEW_CHECK=$(ECO)/views_check
	$(foreach view,$(TOP).lef $(TOP)_func.sdc $(TOP)_shift.sdc,\
	  cmp $(ECO)/views/$(view) $(BUILD)/views/$(view) && echo "$(view): equal to release 1.3's" &&) true
	md5sum $(ECO)/views/$(TOP).lef $(BUILD)/views/$(TOP).lef

# slack of every tapped net at SS on release 1.3's routed layout, and the budget of the
# first half, ahead of any connection
$(ECO)/stamps/budget: $(ECO)/plan/connections.txt FORCE
	@scripts/stamp.sh $@ $(ECO)/plan/taps.txt $(BUILD)/final/$(TOP).spef $(SDC_FUNC) eco/budget.tcl
$(ECO)/plan/budget.txt: $(ECO)/stamps/budget
	LIBS="$(SLOW_LIBS)" DATABASE=$(ECO_START) SPEF=$(BUILD)/final/$(TOP).spef SDC=$(SDC_FUNC) \
	  PARASITICS=flow/parasitics.tcl PLATFORM_DIR=$(PLATFORM_DIR) TAPS=$(ECO)/plan/taps.txt OUTPUT=$@.part \
	  $(PNR) eco/budget.tcl > $(ECO)/plan/budget.log 2>&1 || (tail -20 $(ECO)/plan/budget.log; false)
	mv $@.part $@
	cat $@
	grep '^eco budget' $(ECO)/plan/budget.log
eco-budget: $(ECO)/plan/budget.txt
.PHONY: eco-budget

# layer comparison of the fix's GDS with release 1.3's
BASE_GDS ?= $(BUILD)/final/$(TOP).gds
ECO_GDS ?= $(ECO)/final/$(TOP).gds
GDS_COMPARE := $(ECO)/gds_compare
GDS_MOVED_CELL := SDFHx1_ASAP7_75t_R
GDS_MOVE_DX := 0.054
.PHONY: gds-compare gds-compare-fails

gds-compare: $(ECO)/final/$(TOP).gds
	mkdir -p $(GDS_COMPARE)
	$(VIEW_PYTHON) scripts/gds_layers.py $(BASE_GDS) $(ECO_GDS) $(TOP) > $(GDS_COMPARE)/fix.log || (grep FAIL $(GDS_COMPARE)/fix.log; false)
	grep -E '^(differing layers|gds comparison)' $(GDS_COMPARE)/fix.log

# one flip-flop moved by a placement pitch must fail the comparison by name
gds-compare-fails: $(BUILD)/final/$(TOP).gds
	rm -rf $(GDS_COMPARE)/moved && mkdir -p $(GDS_COMPARE)/moved
	$(VIEW_PYTHON) tests/cases/gds_move_cell.py $(BASE_GDS) $(GDS_COMPARE)/moved/$(TOP).gds $(TOP) $(GDS_MOVED_CELL) $(GDS_MOVE_DX) 0
	$(VIEW_PYTHON) scripts/gds_layers.py $(BASE_GDS) $(GDS_COMPARE)/moved/$(TOP).gds $(TOP) > $(GDS_COMPARE)/moved.log; \
	  status=$$?; grep -E '^(FAIL|differing|gds comparison)' $(GDS_COMPARE)/moved.log; \
	  test $$status -eq 1 || { echo "gds-compare-fails: exit $$status on a moved cell, expected 1"; false; }
	grep -q -E '^FAIL: (instance .* of $(GDS_MOVED_CELL) |base layer )' $(GDS_COMPARE)/moved.log

# the fix's patched copy in CI: lock, design and bench of its configuration, and the mutants
# of the patched lines
.PHONY: ci-eco
ci-eco: $(ECO)/design.json
	signoff run signoff/$(TOP)_eco.toml --only lock,design,bench -j 4 --out $(BUILD)/signoff/ci-eco
	$(MAKE) --no-print-directory eco-mutants eco-probe

# the saturation probe, bound into the patched copy, checks the flag's next state in every
# cycle and counts the clears that meet a clipped slice's write
ECO_PROBE = $(ECO)/src/tb/gmp_saturation_probe.sv
ECO_PROBE_RUN := +test=scale_change +clear_meets_clip
.PHONY: eco-probe eco-probe-run eco-probe-fails eco-mutants eco-mutants-run

eco-probe: $(ECO)/design.json
	$(MAKE) --no-print-directory eco-probe-run DESIGN_JSON=$(ECO)/design.json

eco-probe-run:
	mkdir -p $(ECO)/probe
	$(call run_bench,$(DESIGN_RTL),$(ECO_PROBE),$(ECO_PROBE_RUN)) > $(ECO)/probe/scale_change.log 2>&1 \
	  || (tail -20 $(ECO)/probe/scale_change.log; false)
	grep -qx 'BENCH PASS' $(ECO)/probe/scale_change.log
	! grep -q 'BENCH FAIL' $(ECO)/probe/scale_change.log
	grep '^saturation probe:' $(ECO)/probe/scale_change.log
	$(MAKE) --no-print-directory eco-probe-fails DESIGN_JSON=$(DESIGN_JSON)

# a run in which no clear meets a clipped slice must fail the probe
eco-probe-fails:
	! $(call run_bench,$(DESIGN_RTL),$(ECO_PROBE),+test=registers +clear_meets_clip) > $(ECO)/probe/registers.log 2>&1
	grep 'no clear fell in the cycle of a clipped slice' $(ECO)/probe/registers.log

# Every mutant of the patched lines must fail a run of the testbench or the probe run, all of
# which pass on the patched copy.
ECO_MUTANTS := $(sort $(wildcard tests/cases/eco_mutants/*.patch))
eco-mutants: $(ECO)/design.json
	$(MAKE) --no-print-directory eco-mutants-run DESIGN_JSON=$(ECO)/design.json

eco-mutants-run:
	@test -n "$(ECO_MUTANTS)" || { echo "no patches in tests/cases/eco_mutants"; exit 1; }
	rm -rf $(ECO)/mutants && mkdir -p $(ECO)/mutants/copy
	@for run in $(BENCH_RUNS); do \
	  log=$(ECO)/mutants/copy/$$(echo $$run | tr -d +).log; \
	  if ! { $(call run_bench,$(DESIGN_RTL),,$$(echo $$run | tr , ' ')) > $$log 2>&1 && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; }; then \
	    echo "patched copy: $$(echo $$run | tr -d +) fails without a mutant, see $$log"; exit 1; \
	  fi; \
	done
	@survivors=0; \
	for patch in $(ECO_MUTANTS); do \
	  name=$$(basename $$patch .patch); \
	  dir=$(ECO)/mutants/$$name; \
	  mkdir -p $$dir && cp -r $(ECO)/src/rtl $$dir/ && patch -s -d $$dir -p1 < $$patch || exit 1; \
	  rtl="$(patsubst $(ECO)/src/%,$$dir/%,$(DESIGN_RTL))"; \
	  caught=""; \
	  for run in $(BENCH_RUNS) probe; do \
	    log=$$dir/$$(echo $$run | tr -d +).log; \
	    if [ $$run = probe ]; then \
	      $(call run_bench,$$rtl,$(ECO_PROBE),$(ECO_PROBE_RUN)) > $$log 2>&1; \
	    else \
	      $(call run_bench,$$rtl,,$$(echo $$run | tr , ' ')) > $$log 2>&1; \
	    fi; \
	    if [ $$? -ne 0 ] || ! grep -qx 'BENCH PASS' $$log || grep -q 'BENCH FAIL' $$log; then \
	      caught=$$(echo $$run | tr -d +); break; \
	    fi; \
	  done; \
	  if [ -n "$$caught" ]; then echo "$$name: caught by $$caught"; else echo "$$name: survived"; survivors=$$((survivors + 1)); fi; \
	done; \
	echo "$$survivors of $(words $(ECO_MUTANTS)) mutants of the fix survived"; \
	test $$survivors -eq 0

# slack at the fix's flip-flops and through the tapped nets on the routed fix, at SS and FF
.PHONY: eco-slack
eco-slack: $(ECO)/final/$(TOP).gds
	$(foreach corner,slow fast,\
	  LIBS="$(LIBS_$(corner))" CORNER=$(corner) DATABASE=$(ECO_RESULTS)/6_final.odb SPEF=$(ECO)/final/$(TOP).spef \
	    SDC=$(SDC_FUNC) PARASITICS=flow/parasitics.tcl PLATFORM_DIR=$(PLATFORM_DIR) USED=eco/used_spares.txt \
	    TAPS=$(ECO)/plan/taps.txt OUTPUT=$(ECO)/final/slack_$(corner).txt \
	    $(PNR) eco/slack.tcl > $(ECO)/final/slack_$(corner).log 2>&1 || (tail $(ECO)/final/slack_$(corner).log; false) &&) true
	cat $(ECO)/final/slack_slow.txt $(ECO)/final/slack_fast.txt
