.PHONY: slvt-share slvt-share-fails idle-power idle-power-fails idle-power-gate-open

# speed grades of the one layout
# The workload runs at the grade's period, so the windows and the activity follow its clock,
# and the power report reads the grade's SDC.
GRADE ?= standard
GRADE_PERIOD_NS_standard := 0.943
GRADE_PERIOD_NS_fast := 0.833
GRADE_SDC_standard := $(SDC_FUNC)
GRADE_SDC_fast := $(SDC_FAST)
GRADE_FULL_LIMIT_MW_fast := 21.09
# The compact footprint, synthesized and repaired at the standard grade's period, is held to
# the figure of release 1.5's layout, which was built the same way (run r021), so that area
# is not bought with power.
ifeq ($(LAYOUT),standard)
GRADE_FULL_LIMIT_MW_standard := 18.63
else
GRADE_FULL_LIMIT_MW_standard := 16.94
endif
POWER_PERIOD_NS = $(GRADE_PERIOD_NS_$(GRADE))
POWER_SDC = $(GRADE_SDC_$(GRADE))
POWER_FULL_LIMIT_MW = $(GRADE_FULL_LIMIT_MW_$(GRADE))
POWER_DIR = $(BUILD)/power/$(GRADE)
grade_check = $(if $(filter $(GRADE),$(GRADES)),,$(error GRADE is one of $(GRADES), not $(GRADE)))

# layout of the class splits, the final one by default
CLASS_NETLIST ?= $(BUILD)/final/$(TOP).v
CLASS_DEF ?= $(BUILD)/final/$(TOP).def
CLASS_SPEF ?= $(BUILD)/final/$(TOP).spef
CLASS_CENSUS ?= $(CENSUS)/current/signoff

# full-load standard-cell power of a layout split by class, from the power check's reports
# and the census of its scan links
# $(1) folder of power_activity, $(2) netlist, $(3) DEF, $(4) SPEF, $(5) census folder
define power_classes
	$(grade_check)
	python3 scripts/power_classes.py toggles $(2) $(1)/full.vcd --period-ns $(POWER_PERIOD_NS) > $(1)/toggles.tsv
	python3 scripts/power_classes.py split $(2) $(1)/full_instances_typical.txt $(5)/hold_buffers.tsv $(1)/toggles.tsv \
	  --spef $(4) --def $(3) --liberty $(TYPICAL_LIBS) --log $(1)/power_typical.log --links $(5)/links.tsv \
	  --period-ns $(POWER_PERIOD_NS) > $(1)/classes.txt || (cat $(1)/classes.txt; false)
	cat $(1)/classes.txt
endef

.PHONY: power-classes power-classes-fails power-classes-releases power-grades vt-classes vt-classes-fails \
        idle-power-full-fails idle-power-period-fails
power-classes:
	$(call power_classes,$(POWER_DIR)/netlist,$(CLASS_NETLIST),$(CLASS_DEF),$(CLASS_SPEF),$(CLASS_CENSUS))

# the split must fail on a report that lost the line of one hold buffer
power-classes-fails:
	awk '!done && $$NF ~ /^hold[0-9]+$$/ { done = 1; next } { print }' $(POWER_DIR)/netlist/full_instances_typical.txt \
	  > $(POWER_DIR)/netlist/full_instances_short.txt
	! python3 scripts/power_classes.py split $(CLASS_NETLIST) $(POWER_DIR)/netlist/full_instances_short.txt \
	  $(CLASS_CENSUS)/hold_buffers.tsv $(POWER_DIR)/netlist/toggles.tsv --spef $(CLASS_SPEF) \
	  --def $(CLASS_DEF) --liberty $(TYPICAL_LIBS) --period-ns $(POWER_PERIOD_NS) > $(POWER_DIR)/netlist/classes_short.log 2>&1
	cat $(POWER_DIR)/netlist/classes_short.log

# the power of a layout by the clock tree's parts, from the power check's reports at TT and
# the census (scripts/tree_power.py), after make hold-census and make idle-power
TREE_POWER_OUT ?= $(POWER_DIR)/netlist/tree_power.txt
.PHONY: tree-power tree-power-fails hold-compare-fails
tree-power:
	python3 scripts/tree_power.py $(CLASS_NETLIST) $(POWER_DIR)/netlist/full_instances_typical.txt \
	  $(POWER_DIR)/netlist/idle_instances_typical.txt $(CLASS_CENSUS)/hold_buffers.tsv > $(TREE_POWER_OUT) \
	  || (cat $(TREE_POWER_OUT); false)
	cat $(TREE_POWER_OUT)

# the split must fail on an idle report that lost the line of one clock buffer
tree-power-fails:
	awk '!done && $$NF ~ /^clkbuf/ { done = 1; next } { print }' $(POWER_DIR)/netlist/idle_instances_typical.txt \
	  > $(POWER_DIR)/netlist/idle_instances_short.txt
	! python3 scripts/tree_power.py $(CLASS_NETLIST) $(POWER_DIR)/netlist/full_instances_typical.txt \
	  $(POWER_DIR)/netlist/idle_instances_short.txt $(CLASS_CENSUS)/hold_buffers.tsv > $(POWER_DIR)/netlist/tree_short.log 2>&1
	grep 'no idle power for clkbuf' $(POWER_DIR)/netlist/tree_short.log

# share of SLVT cells in a layout, taps, fill and decaps aside
SLVT_DEF ?= $(BUILD)/place/$(TOP).def
SLVT_LIMIT_PCT := 32
slvt-share: $(SLVT_DEF)
	tclsh scripts/slvt_share.tcl $(SLVT_DEF) $(SLVT_LIMIT_PCT)

slvt-share-fails:
	! tclsh scripts/slvt_share.tcl tests/cases/slvt_heavy.def $(SLVT_LIMIT_PCT)

# cells of each Vt by path class and their leakage at SS, from the kit's views and from the
# idle window's report at SS of the standard grade, which make idle-power writes
# VT_REPORT= leaves the report out.
VT_LIBS := $(filter-out $(LIB_DIR)/fake%,$(SLOW_LIBS))
VT_REPORT ?= $(BUILD)/power/standard/netlist/idle_instances_slow.txt
vt-classes: $(CLASS_NETLIST) $(CLASS_DEF)
	mkdir -p $(BUILD)/vt
	python3 scripts/vt_classes.py $(CLASS_NETLIST) $(CLASS_DEF) --liberty $(VT_LIBS) $(if $(VT_REPORT),--report $(VT_REPORT)) \
	  > $(BUILD)/vt/classes.txt
	cat $(BUILD)/vt/classes.txt

# the split must fail on a master that the kit's views lack and on an empty netlist
vt-classes-fails:
	mkdir -p $(BUILD)/vt
	! python3 scripts/vt_classes.py tests/cases/vt_unknown_master.v tests/cases/vt_unknown_master.def --liberty $(VT_LIBS) \
	  > $(BUILD)/vt/unknown_master.log 2>&1
	grep 'unknown master NAND2xp5_ASAP7_75t_SRAM' $(BUILD)/vt/unknown_master.log
	! python3 scripts/vt_classes.py /dev/null tests/cases/vt_unknown_master.def --liberty $(VT_LIBS) > $(BUILD)/vt/empty.log 2>&1
	grep 'is empty' $(BUILD)/vt/empty.log

# standard-cell power with no groups pending against full load, from the workload's activity
# The windows come from the workload on RTL, which the netlist follows cycle for cycle. The
# parasitics are estimated from POWER_DEF unless POWER_SPEF is given.
POWER_NETLIST ?= $(BUILD)/place/$(TOP).v
POWER_DEF ?= $(BUILD)/place/$(TOP).def
POWER_SPEF ?=
# The idle limit includes leakage at 100 C, so it holds at SS as well as at TT. The
# full-load bound holds at TT.
IDLE_LIMIT_PCT_typical := 8
IDLE_LIMIT_PCT_slow := 12

# $(1) work folder, $(2) log with the FIGURE lines of the windows
define power_activity
	rm -rf $(1) && mkdir -p $(1)
	tclsh scripts/cell_models.tcl $(POWER_NETLIST) $(CELL_MODELS) $(1)
	$(call run_power_sim,$(1),full,$$(awk '$$2 == "full_start_ns" { print $$3 }' $(2)),$$(awk '$$2 == "full_end_ns" { print $$3 }' $(2)),$(POWER_PERIOD_NS)) & \
	$(call run_power_sim,$(1),idle,$$(awk '$$2 == "idle_start_ns" { print $$3 }' $(2)),$$(awk '$$2 == "idle_end_ns" { print $$3 }' $(2)),$(POWER_PERIOD_NS)) & \
	wait
	grep -q 'written to' $(1)/full.log || (tail -20 $(1)/full.log; false)
	grep -q 'written to' $(1)/idle.log || (tail -20 $(1)/idle.log; false)
endef

# $(1) work folder of power_activity, $(2) corner, typical or slow, $(3) full-load bound in mW
# if not the grade's
power_report = (LEFS="$(TECH_LEFS)" LIBS="$(LIBS_$(2))" SDC=$(POWER_SDC) NETLIST=$(POWER_NETLIST) SPEF=$(POWER_SPEF) \
  DEF=$(POWER_DEF) PLATFORM_DIR=$(PLATFORM_DIR) FULL_VCD=$(1)/full.vcd IDLE_VCD=$(1)/idle.vcd \
  SCOPE=gmp_power_tb/bench/dut LIMIT_PCT=$(IDLE_LIMIT_PCT_$(2)) \
  FULL_LIMIT_MW=$(if $(filter typical,$(2)),$(or $(3),$(POWER_FULL_LIMIT_MW)),none) \
  INSTANCE_REPORT=$(1)/idle_instances_$(2).txt FULL_INSTANCE_REPORT=$(1)/full_instances_$(2).txt \
  $(PNR) scripts/idle_power.tcl > $(1)/power_$(2).log 2>&1; \
  status=$$?; grep -E '^(activity|full load|idle load|idle power)' $(1)/power_$(2).log | sed 's/^/$(2): /'; exit $$status)

idle-power: $(POWER_NETLIST)
	$(grade_check)
	mkdir -p $(POWER_DIR)
	$(call run_workload,$(DESIGN_RTL),$(POWER_PERIOD_NS)) > $(POWER_DIR)/rtl.log 2>&1 || (tail -20 $(POWER_DIR)/rtl.log; false)
	grep -q 'BENCH PASS' $(POWER_DIR)/rtl.log
	$(call power_activity,$(POWER_DIR)/netlist,$(POWER_DIR)/rtl.log)
# both corners are reported before either verdict stops the run
	$(call power_report,$(POWER_DIR)/netlist,typical); typical=$$?; \
	  $(call power_report,$(POWER_DIR)/netlist,slow) && test $$typical -eq 0
# what the clock gates cut off at idle, as a report beside the figure
	python3 scripts/idle_split.py $(POWER_NETLIST) $(POWER_DIR)/netlist/idle_instances_typical.txt | tee $(POWER_DIR)/netlist/split.txt

# both grades of one layout, with make hold-census run on it first
power-grades:
	$(foreach grade,$(GRADES),$(MAKE) --no-print-directory idle-power GRADE=$(grade) && \
	  $(MAKE) --no-print-directory power-classes GRADE=$(grade) &&) true

# The drawn mutant that holds the tag gate of bank 1 open changes no port, so its only
# trace is in the idle figure, which this run measures on the final netlist with that
# gate's enable tied high.
GATE_OPEN := bank[1].u_bank.u_tag_gate.u_icg
idle-power-gate-open: $(BUILD)/final/$(TOP).v
	mkdir -p $(BUILD)/gate_open
	tclsh scripts/tie_enable.tcl $(BUILD)/final/$(TOP).v '$(GATE_OPEN)' $(BUILD)/gate_open/$(TOP).v
	$(MAKE) --no-print-directory idle-power BUILD=$(BUILD)/gate_open POWER_NETLIST=$(BUILD)/gate_open/$(TOP).v \
	  POWER_DEF=$(BUILD)/final/$(TOP).def POWER_SPEF=$(BUILD)/final/$(TOP).spef

# the check must fail at both corners when its idle window lies inside the full load
# The case's windows are times of the standard grade's workload.
idle-power-fails: override GRADE := standard
idle-power-fails: $(POWER_NETLIST)
	$(call power_activity,$(POWER_DIR)/busy,tests/cases/busy_idle_window.txt)
	! $(call power_report,$(POWER_DIR)/busy,typical)
	! $(call power_report,$(POWER_DIR)/busy,slow)
	grep -x 'idle power: FAIL' $(POWER_DIR)/busy/power_typical.log $(POWER_DIR)/busy/power_slow.log

# the full-load bound must fail when it lies 1 uW below the figure that make idle-power
# measured at the grade
idle-power-full-fails:
	rm -rf $(POWER_DIR)/low_bound && mkdir -p $(POWER_DIR)/low_bound
	ln -s $(abspath $(POWER_DIR)/netlist/full.vcd) $(abspath $(POWER_DIR)/netlist/idle.vcd) $(POWER_DIR)/low_bound/
	! $(call power_report,$(POWER_DIR)/low_bound,typical,$$(awk '/^full load: standard cells/ { print $$5 - 0.001 }' \
	  $(POWER_DIR)/netlist/power_typical.log))
	grep -x 'full load: FAIL' $(POWER_DIR)/low_bound/power_typical.log

# the check must fail on activity at another grade's clock: the fast grade's windows read
# with the standard grade's SDC, after make power-grades
idle-power-period-fails: override GRADE := standard
idle-power-period-fails:
	rm -rf $(POWER_DIR)/other_clock && mkdir -p $(POWER_DIR)/other_clock
	ln -s $(abspath $(BUILD)/power/fast/netlist/full.vcd) $(abspath $(BUILD)/power/fast/netlist/idle.vcd) $(POWER_DIR)/other_clock/
	! $(call power_report,$(POWER_DIR)/other_clock,typical)
	grep -x 'activity: FAIL' $(POWER_DIR)/other_clock/power_typical.log
