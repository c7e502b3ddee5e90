TOP := gmp
NUM_CORES := 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

comma := ,
space := $(subst ,, )

include tools/tools.mk

# sources
RTL := rtl/gmp_pkg.sv $(filter-out rtl/gmp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC := constraints/gmp_func.sdc
SDC_FAST := constraints/gmp_fast_func.sdc
SDC_SHIFT := constraints/gmp_shift.sdc

# layouts
# The standard footprint serves both grades, so it is synthesized, built and repaired at the
# fast grade's period. The standard grade's SDC differs only in the period and its bounds.
# The compact footprint serves the standard grade alone and is built at its period.
# LAYOUT=compact, or a goal named compact-GOAL, runs a goal on the compact footprint.
LAYOUT ?= standard
ifeq ($(LAYOUT),standard)
BUILD := build/flow
FLOW_CONFIG := flow/config.mk
OTHER_FLOW_CONFIG := flow/compact/config.mk
# Banks 5 and 6 stand 2.126 um apart, one site short of their two keep-outs, since each
# bank's position is rounded to the site grid. The layout is kept as released in 2.0, so
# that overlap is allowed by name and depth. No row fits between the banks.
KEEPOUT_OVERLAPS := bank[5].u_bank.u_sram.u_ram bank[6].u_bank.u_sram.u_ram 0.034
SDC_FLOW := $(SDC_FAST)
LEVELS := $(TOP) $(TOP)-fast
GRADES := standard fast
VIEW_MODES := func fast_func shift
else ifeq ($(LAYOUT),compact)
BUILD := build/compact
FLOW_CONFIG := flow/compact/config.mk
OTHER_FLOW_CONFIG := flow/config.mk
KEEPOUT_OVERLAPS :=
SDC_FLOW := $(SDC_FUNC)
LEVELS := $(TOP)-compact
GRADES := standard
VIEW_MODES := func shift
else
$(error LAYOUT is standard or compact, not $(LAYOUT))
endif
ALL_LEVELS := $(TOP) $(TOP)-fast $(TOP)-compact

# kit views at the slow corner, LVT first since the first file sets the units
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LIB_KINDS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
             SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(LIB_KINDS)))) \
             $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_128x64.lib
FAST_LIBS := $(subst _SS_,_FF_,$(filter-out $(LIB_DIR)/fake%,$(SLOW_LIBS))) \
             $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_128x64.lib
TYPICAL_LIBS := $(subst _SS_,_TT_,$(filter-out $(LIB_DIR)/fake%,$(SLOW_LIBS))) \
                $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_128x64.lib
LIBS_slow = $(SLOW_LIBS)
LIBS_typical = $(TYPICAL_LIBS)
LIBS_fast = $(FAST_LIBS)
TECH_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# ports that the functional SDC bounds by set_max_delay alone, with no port delay
BOUNDED_PORTS := core_rst_n scan_en test_mode scan_in* scan_out*

# layout flow
FLOW_FILES := $(sort $(wildcard flow/*.tcl flow/*.mk) $(filter-out flow/config.mk,$(FLOW_CONFIG)) $(FLOW_TOOL_FILES))
ORFS_WORK := $(abspath $(BUILD)/orfs)
RESULTS := $(ORFS_WORK)/results/asap7/$(TOP)/base
ORFS_LOGS := $(ORFS_WORK)/logs/asap7/$(TOP)/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/$(TOP)/base
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
# The flow's steps are phony goals that must run in the order given, so its make runs
# one job at a time whatever -j the caller gives; the tools' own threads come from NUM_CORES.
ORFS := $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=base \
        OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
        SYNTH_NETLIST_FILES=$(abspath $(BUILD)/synth/$(TOP).v)
PNR := $(PNR_EXE) -exit -no_init -threads $(NUM_CORES)

.PHONY: spare-checks all ci flow-ci synth floorplan place equivalence early check-floorplan check-floorplan-fails \
        picture cts clock-report clone-report global-route route final views signoff own-checks FORCE
.DELETE_ON_ERROR:

all: flow-ci

# The function checks of the sign-off command run beside the flow and the own checks.
ci:
	$(MAKE) --no-print-directory -j 4 --output-sync=target ci-signoff ci-flow

ci-signoff:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage -j 6 --out $(BUILD)/signoff/ci
	signoff run signoff/$(TOP)-fast.toml --only lock,design,bench -j 6 --out $(BUILD)/signoff/ci-fast

ci-flow: flow-ci compact-flow-ci hold-compare-fails equivalence-fails scan-sim scan-sim-broken xcheck xcheck-fails latency latency-fails activation-mutants \
         saturation-probe saturation-probe-fails saturation-mutants

flow-ci: synth floorplan place equivalence early check-floorplan check-floorplan-fails spare-checks

# the spares of the placed design, and the failing cases of the spare check and of the
# scripts that hold tied spares apart
spare-checks: place
	$(MAKE) --no-print-directory check-spares check-spares-fails check-spare-flops-fails SPARE_DEF=$(BUILD)/place/$(TOP).def
	$(MAKE) --no-print-directory spare-class-fails

# a goal on the compact footprint
compact-%:
	$(MAKE) --no-print-directory LAYOUT=compact $*

# A stage's stamp changes only with the content of its inputs, so the stage is redone
# on a change of content, not of dates.
$(BUILD)/stamps/synth: FORCE
	@scripts/stamp.sh $@ $(RTL) $(SDC_FLOW) $(SYNTH_TOOL_FILES) -- $(SLOW_LIBS) $(TECH_LEFS)
$(BUILD)/stamps/floorplan: $(BUILD)/synth/$(TOP).v FORCE
	@scripts/stamp.sh $@ $< $(SDC_FLOW) $(FLOW_FILES) scripts/write_def.tcl scripts/check_logs.sh -- $(ORFS)
$(BUILD)/stamps/place: $(BUILD)/floorplan/$(TOP).def FORCE
	@scripts/stamp.sh $@ $< $(SDC_FLOW) $(FLOW_FILES) scripts/place_report.tcl scripts/check_logs.sh -- $(ORFS)
$(BUILD)/stamps/cts: $(BUILD)/place/$(TOP).def FORCE
	@scripts/stamp.sh $@ $< $(SDC_FLOW) $(FLOW_FILES) scripts/check_logs.sh -- $(ORFS)
$(BUILD)/stamps/global_route: $(BUILD)/cts/clones.txt FORCE
	@scripts/stamp.sh $@ $(RESULTS)/4_cts.odb $(FLOW_FILES) -- $(ORFS)
$(BUILD)/stamps/route: $(BUILD)/global_route/done FORCE
	@scripts/stamp.sh $@ $(RESULTS)/5_1_grt.odb $(FLOW_FILES) -- $(ORFS)
$(BUILD)/stamps/final: $(BUILD)/route/done FORCE
	@scripts/stamp.sh $@ $(RESULTS)/5_route.odb $(FLOW_FILES) -- $(ORFS)
$(BUILD)/stamps/equivalence: $(BUILD)/place/$(TOP).def FORCE
	@scripts/stamp.sh $@ $(BUILD)/place/$(TOP)_no_scan.v $(BUILD)/synth/$(TOP).v $(RTL) scripts/remove_port.tcl $(EQUIV_TOOL_FILES)
$(BUILD)/stamps/early: $(BUILD)/place/$(TOP).def FORCE
	@scripts/stamp.sh $@ $< $(SDC_FUNC) $(SDC_FAST) $(SDC_SHIFT) $(foreach level,$(LEVELS),signoff/$(level).toml signoff/$(level).limits.toml)
$(BUILD)/stamps/check: $(BUILD)/place/$(TOP).def FORCE
	@scripts/stamp.sh $@ $< scripts/check_floorplan.tcl $(sort flow/config.mk $(FLOW_CONFIG))

# synthesis
synth: $(BUILD)/synth/$(TOP).v
$(BUILD)/synth/$(TOP).v: $(BUILD)/stamps/synth
	$(call run_synthesis,$(BUILD)/synth)
	scripts/cell_count.sh $@ > $(BUILD)/synth/cells.txt
	cat $(BUILD)/synth/cells.txt

# floorplan, with macros, pins, scan swap, taps and grid
floorplan: $(BUILD)/floorplan/$(TOP).def
$(BUILD)/floorplan/$(TOP).def: $(BUILD)/stamps/floorplan
	mkdir -p $(RESULTS) $(@D)
	cp $(BUILD)/synth/$(TOP).v $(RESULTS)/1_2_yosys.v
	cp $(SDC_FLOW) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	scripts/check_logs.sh $(ORFS_WORK)/logs/asap7/$(TOP)/base 1_ 2_
	DATABASE=$(RESULTS)/2_floorplan.odb OUTPUT=$(abspath $@) $(PNR) scripts/write_def.tcl > $(@D)/write_def.log

# placement, through global placement, repair and legalization
place: $(BUILD)/place/$(TOP).def
$(BUILD)/place/$(TOP).def: $(BUILD)/stamps/place
	mkdir -p $(@D)
	$(ORFS) do-place
	scripts/check_logs.sh $(ORFS_WORK)/logs/asap7/$(TOP)/base 3_
	DATABASE=$(RESULTS)/3_place.odb OUTPUT=$(abspath $(@D)/$(TOP).def) NETLIST=$(abspath $(@D)/$(TOP).v) NETLIST_NO_SCAN=$(abspath $(@D)/$(TOP)_no_scan.v) \
	  REPORT_DIR=$(abspath $(@D)) SDC=$(abspath $(SDC_FLOW)) SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) BOUNDED_PORTS="$(BOUNDED_PORTS)" $(PNR) scripts/place_report.tcl > $(@D)/report.log
	cat $(@D)/summary.txt

# equivalence of the placed netlist with the RTL, through the synthesized netlist
equivalence: $(BUILD)/equivalence/done
$(BUILD)/equivalence/done: $(BUILD)/stamps/equivalence
	$(call run_equivalence,$(BUILD)/equivalence,$(BUILD)/synth/$(TOP).v,$(BUILD)/synth/stages,$(BUILD)/place/$(TOP)_no_scan.v)
	touch $@

# constraints and taps on the placed design
early: $(BUILD)/early/done
$(BUILD)/early/done: $(BUILD)/stamps/early
	$(foreach level,$(LEVELS),signoff run signoff/$(level).toml --early $(BUILD)/place/$(TOP).def --out $(BUILD)/early/$(level) &&) true
	mkdir -p $(@D) && touch $@

# floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/check/done
$(BUILD)/check/done: $(BUILD)/stamps/check
	mkdir -p $(@D)
	DEF=$(BUILD)/place/$(TOP).def LEFS="$(TECH_LEFS)" CONFIG=$(FLOW_CONFIG) KEEPOUT_OVERLAPS='$(KEEPOUT_OVERLAPS)' openroad -exit -no_init scripts/check_floorplan.tcl
	touch $@

# The check must fail on a floorplan with a turned bank and a misplaced pin, and on the
# placed design with the list buffer raised by row pairs until its keep-out meets the
# banks' while the macros stay apart.
check-floorplan-fails: $(BUILD)/place/$(TOP).def
	mkdir -p $(BUILD)/check
	! DEF=tests/cases/turned_bank.def LEFS="$(TECH_LEFS)" CONFIG=flow/config.mk openroad -exit -no_init scripts/check_floorplan.tcl \
	  > $(BUILD)/check/turned_bank.log 2>&1
	grep -q 'orientation R180' $(BUILD)/check/turned_bank.log
	grep -q 'feat_valid is on the east edge' $(BUILD)/check/turned_bank.log
	DEF=$(BUILD)/place/$(TOP).def LEFS="$(TECH_LEFS)" OUTPUT=$(BUILD)/check/list_buffer_raised.def \
	  openroad -exit -no_init tests/cases/list_buffer_raised.tcl > $(BUILD)/check/list_buffer_raised_def.log 2>&1
	! DEF=$(BUILD)/check/list_buffer_raised.def LEFS="$(TECH_LEFS)" CONFIG=$(FLOW_CONFIG) KEEPOUT_OVERLAPS='$(KEEPOUT_OVERLAPS)' openroad -exit -no_init \
	  scripts/check_floorplan.tcl > $(BUILD)/check/list_buffer_raised.log 2>&1
	grep -Fx 'FAIL keep-outs of bank\[0\].u_bank.u_sram.u_ram and u_list_buffer.u_sram.u_ram overlap' \
	  $(BUILD)/check/list_buffer_raised.log
	! grep -q 'macros .* overlap' $(BUILD)/check/list_buffer_raised.log
# the placed design against the other footprint's configuration, and against its own with
# another aspect
	! DEF=$(BUILD)/place/$(TOP).def LEFS="$(TECH_LEFS)" CONFIG=$(OTHER_FLOW_CONFIG) openroad -exit -no_init \
	  scripts/check_floorplan.tcl > $(BUILD)/check/other_config.log 2>&1
	grep -E '^FAIL die is .*, not the configured' $(BUILD)/check/other_config.log
	printf '%s\n' 'include $(abspath $(FLOW_CONFIG))' 'export CORE_ASPECT = 1.3' > $(BUILD)/check/config_aspect.mk
	! DEF=$(BUILD)/place/$(TOP).def LEFS="$(TECH_LEFS)" CONFIG=$(BUILD)/check/config_aspect.mk KEEPOUT_OVERLAPS='$(KEEPOUT_OVERLAPS)' openroad -exit -no_init \
	  scripts/check_floorplan.tcl > $(BUILD)/check/config_aspect.log 2>&1
	grep -E '^FAIL core aspect 1\.59[0-9] is not 1\.3$$' $(BUILD)/check/config_aspect.log

# spare cells of the routed layout: distance from every flip-flop, tie and open rules
# A fix names the spares that it uses in the [frozen] except list of the configuration
# given as SPARE_FROZEN. The layout is read as it stands and never rebuilt here.
SPARE_DEF ?= $(BUILD)/final/$(TOP).def
SPARE_FROZEN ?=
SPARE_USED ?=
SPARE_CASES := $(BUILD)/spares
SPARE_CONNECTED := spare_4_2_nand2_0
# Bounds come from the specification's grid pitch. The failing cases name modules of each
# footprint's grid: the south modules of two middle columns, whose flip-flops then lie
# nearest to a module of the columns beside them, and five flip-flops, four beside the
# requantizer and one beside the register file, of which the last is left unlisted.
ifeq ($(LAYOUT),standard)
# 13 columns at 833 ps: 24.5 um outside the bank row, 45.5 um inside it
SPARE_BOUNDS := MODULE_BOUND_UM=24.5 FLOP_BOUND_UM=24.5 BANK_ROW_BOUND_UM=45.5
SPARES_REMOVED := spare_6_0 spare_6_1 spare_7_0 spare_7_1
SPARES_NEAREST := spare_[58]_[01]
SPARE_FLOPS := spare_4_3_flop spare_8_2_flop spare_10_2_flop spare_10_3_flop spare_12_2_flop
SPARE_FLOP_RAISED := spare_10_2
SPARE_FLOPS_USED := tests/cases/spare_flops_used.toml
else
# 8 columns at 943 ps: 28.9 um outside the bank row, 49.9 um inside it
SPARE_BOUNDS := MODULE_BOUND_UM=28.9 FLOP_BOUND_UM=28.9 BANK_ROW_BOUND_UM=49.9
SPARES_REMOVED := spare_3_0 spare_3_1 spare_4_0 spare_4_1
SPARES_NEAREST := spare_[25]_[01]
SPARE_FLOPS := spare_2_3_flop spare_5_2_flop spare_6_2_flop spare_6_3_flop spare_7_2_flop
SPARE_FLOP_RAISED := spare_6_2
SPARE_FLOPS_USED := tests/cases/compact_spare_flops_used.toml
endif
SPARE_FLOP_UNLISTED := $(lastword $(SPARE_FLOPS))

# $(1) layout, $(2) fix configuration, $(3) fix's list of used spares
check_spares = DEF=$(1) LEFS="$(TECH_LEFS)" $(SPARE_BOUNDS) FROZEN=$(2) USED=$(3) openroad -exit -no_init scripts/check_spares.tcl

# $(1) script in tests/cases, $(2) its settings, $(3) layout written
define spare_case
	$(2) DEF=$(SPARE_DEF) LEFS="$(TECH_LEFS)" OUTPUT=$(3) openroad -exit -no_init tests/cases/$(1) \
	  > $(3:.def=_def.log) 2>&1 || (tail $(3:.def=_def.log); false)
endef

.PHONY: check-spares check-spares-fails check-spare-flops-fails spare-wire
check-spares:
	$(call check_spares,$(SPARE_DEF),$(SPARE_FROZEN),$(SPARE_USED))

# delay that a fix adds at SS through a spare gate and its wire, for the grid pitch, with
# the longest leg that meets a tenth of each grade's period and the delay at the bounds
SPARE_PERIODS_PS := $(if $(filter compact,$(LAYOUT)),943,943 833)
spare-wire:
	mkdir -p $(SPARE_CASES)
	LIBS="$(filter %RVT_SS_nldm_211120.lib.gz %RVT_SS_nldm_220122.lib.gz %RVT_SS_nldm_220123.lib,$(SLOW_LIBS))" \
	  PERIODS="$(SPARE_PERIODS_PS)" $(SPARE_BOUNDS) WORK=$(abspath $(SPARE_CASES)) \
	  $(PNR) scripts/spare_wire.tcl > $(SPARE_CASES)/wire.log 2>&1 || (tail $(SPARE_CASES)/wire.log; false)
	sed -n '/^length_um/,$$p' $(SPARE_CASES)/wire.log

# The check must fail without the removed modules, on a flip-flop whose nearest module is
# then beside them. It must fail on a spare that drives a gate and is not listed, and pass on
# the same layout once the fix lists it.
check-spares-fails:
	mkdir -p $(SPARE_CASES)
	$(call spare_case,spares_removed.tcl,MODULES="$(SPARES_REMOVED)",$(SPARE_CASES)/removed.def)
	! $(call check_spares,$(SPARE_CASES)/removed.def,) > $(SPARE_CASES)/removed.log 2>&1
	grep -E '^FAIL .* outside the bank row are farther than .* from a spare module, .* nearest $(SPARES_NEAREST)$$' \
	  $(SPARE_CASES)/removed.log
	$(call spare_case,spare_connected.tcl,SPARE=$(SPARE_CONNECTED),$(SPARE_CASES)/connected.def)
	! $(call check_spares,$(SPARE_CASES)/connected.def,) > $(SPARE_CASES)/connected.log 2>&1
	grep '^FAIL spare output $(SPARE_CONNECTED)/.* is not listed as used' $(SPARE_CASES)/connected.log
	$(call check_spares,$(SPARE_CASES)/connected.def,tests/cases/spare_used.toml) > $(SPARE_CASES)/listed.log 2>&1 \
	  || (grep FAIL $(SPARE_CASES)/listed.log; false)
	grep -x 'check_spares: pass' $(SPARE_CASES)/listed.log

# The check must pass on a fix that uses five spare flip-flops, with the bounds of their
# grid cells raised for the grid without them, and fail once one of them is not listed.
check-spare-flops-fails:
	mkdir -p $(SPARE_CASES)
	$(call spare_case,spare_flops_connected.tcl,FLOPS="$(SPARE_FLOPS)",$(SPARE_CASES)/flops.def)
	$(call check_spares,$(SPARE_CASES)/flops.def,$(SPARE_FLOPS_USED)) > $(SPARE_CASES)/flops.log 2>&1 \
	  || (grep FAIL $(SPARE_CASES)/flops.log; false)
	grep -x 'check_spares: pass' $(SPARE_CASES)/flops.log
	grep -E '^  $(SPARE_FLOP_RAISED) \(.*\): bound [0-9.]+ um' $(SPARE_CASES)/flops.log
	sed 's/, "$(SPARE_FLOP_UNLISTED)"//' $(SPARE_FLOPS_USED) > $(SPARE_CASES)/flops_unlisted.toml
	! $(call check_spares,$(SPARE_CASES)/flops.def,$(SPARE_CASES)/flops_unlisted.toml) > $(SPARE_CASES)/flops_unlisted.log 2>&1
	grep '^FAIL spare output $(SPARE_FLOP_UNLISTED)/.* is not listed as used' $(SPARE_CASES)/flops_unlisted.log

# scan chains of the routed layout, traced against the stitch's chain report
CHAIN_DEF ?= $(BUILD)/final/$(TOP).def
CHAIN_REPORT ?= $(ORFS_REPORTS)/scan_chains.txt
CHAIN_CASES := $(BUILD)/chains
CHAIN_SWAPPED := 5
CHAIN_END_STAGE := u_cfg_port.u_request_sync.stage_q*

# $(1) layout
check_chains = DEF=$(1) LEFS="$(TECH_LEFS)" CHAINS=$(CHAIN_REPORT) openroad -exit -no_init scripts/check_chains.tcl

# $(1) script in tests/cases, $(2) its settings, $(3) layout written
define chain_case
	$(2) DEF=$(CHAIN_DEF) LEFS="$(TECH_LEFS)" OUTPUT=$(3) openroad -exit -no_init tests/cases/$(1) \
	  > $(3:.def=_def.log) 2>&1 || (tail $(3:.def=_def.log); false)
endef

.PHONY: check-chains check-chains-fails
check-chains:
	$(call check_chains,$(CHAIN_DEF))

# The check must fail on two neighbours of a chain that exchanged places, and on a chain
# that ends on a first synchronizer stage.
check-chains-fails:
	mkdir -p $(CHAIN_CASES)
	$(call chain_case,chain_swap.tcl,CHAIN=$(CHAIN_SWAPPED),$(CHAIN_CASES)/swap.def)
	! $(call check_chains,$(CHAIN_CASES)/swap.def) > $(CHAIN_CASES)/swap.log 2>&1
	grep '^FAIL chain $(CHAIN_SWAPPED) differs from the report at position ' $(CHAIN_CASES)/swap.log
	$(call chain_case,chain_end.tcl,STAGE='$(CHAIN_END_STAGE)',$(CHAIN_CASES)/end.def)
	! $(call check_chains,$(CHAIN_CASES)/end.def) > $(CHAIN_CASES)/end.log 2>&1
	grep '^FAIL chain [0-9]* ends on first synchronizer stage $(subst *,,$(CHAIN_END_STAGE))' $(CHAIN_CASES)/end.log

# tied spares as a class of their own in the placement report, clone selection, scan stitch
# and floorplan check
# Each must fail on a copy of the layout with one functional scan flip-flop unclocked or off
# its chain. The copies are taken from the flow's results on every run, which are never
# rebuilt or written here.
SPARE_CLASS := $(BUILD)/spare_class

# $(1) database, $(2) folder
spare_class_report = DATABASE=$(1) OUTPUT=$(2)/$(TOP).def NETLIST=$(2)/$(TOP).v NETLIST_NO_SCAN=$(2)/$(TOP)_no_scan.v \
  REPORT_DIR=$(2) SDC=$(SDC_FLOW) SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
  BOUNDED_PORTS="$(BOUNDED_PORTS)" $(PNR) scripts/place_report.tcl > $(2)/report.log 2>&1

# a flow hook on a database loaded with both corners and the functional SDC
# $(1) database, $(2) folder, $(3) scripts in the order sourced
spare_class_step = PROJECT_DIR=$(CURDIR) CLONE_TCL=$(CURDIR)/flow/clone.tcl REPORTS_DIR=$(abspath $(2)) \
  DATABASE=$(1) SDC=$(SDC_FLOW) SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
  PARASITICS=$(abspath flow/parasitics.tcl) PLATFORM_DIR=$(PLATFORM_DIR) STEP_SCRIPTS="$(3)" \
  $(PNR) tests/cases/flow_step.tcl > $(2)/step.log 2>&1

# the flip-flop that scripts/unclock_flop.tcl tied, as odb names it
# $(1) log of the copy
unclocked_flop = $$(sed -n 's|^unclock_flop: \(.*\)/CLK tied low$$|\1|p' $(1))

.PHONY: spare-class-fails spare-class-report-fails spare-class-clone-fails spare-class-stitch-fails \
        spare-class-floorplan-fails
spare-class-fails: spare-class-report-fails spare-class-clone-fails spare-class-stitch-fails spare-class-floorplan-fails

$(SPARE_CLASS)/copy/%.odb: FORCE
	mkdir -p $(@D)
	cp $(RESULTS)/$*.odb $@

$(SPARE_CLASS)/unclocked/%.odb: $(SPARE_CLASS)/copy/%.odb
	mkdir -p $(@D)
	DATABASE=$< OUTPUT=$@ $(PNR) scripts/unclock_flop.tcl > $(@:.odb=.log) 2>&1 || (tail $(@:.odb=.log); false)
	tail -1 $(@:.odb=.log)

# The report must name the unclocked pin, and on the copy as it stands count the clock pin of
# every spare flip-flop apart.
spare-class-report-fails: $(SPARE_CLASS)/unclocked/3_place.odb $(SPARE_CLASS)/copy/3_place.odb
	mkdir -p $(SPARE_CLASS)/report_unclocked $(SPARE_CLASS)/report
	! $(call spare_class_report,$<,$(SPARE_CLASS)/report_unclocked)
	pin="$(call unclocked_flop,$(SPARE_CLASS)/unclocked/3_place.log)"; \
	  test -n "$$pin" && grep -F "register pin $$(printf '%s' "$$pin" | tr -d '\\')/CLK has no clock" \
	  $(SPARE_CLASS)/report_unclocked/report.log
	$(call spare_class_report,$(SPARE_CLASS)/copy/3_place.odb,$(SPARE_CLASS)/report) || \
	  (tail $(SPARE_CLASS)/report/report.log; false)
	flops=$$(grep -cE '^ *- spare_[0-9]+_[0-9]+_[^ ]+ SDF' $(SPARE_CLASS)/report/$(TOP).def); \
	  pins=$$(awk '$$1 == "spare_pins_untimed" { print $$2 }' $(SPARE_CLASS)/report/summary.txt); \
	  echo "spare flip-flops $$flops, spare_pins_untimed $$pins"; \
	  test "$$flops" -gt 0 && test "$$pins" = "$$flops"

# The selection must stop at the unclocked flip-flop, and pass the copy as it stands.
spare-class-clone-fails: $(SPARE_CLASS)/unclocked/3_place.odb $(SPARE_CLASS)/copy/3_place.odb
	mkdir -p $(SPARE_CLASS)/clone_unclocked $(SPARE_CLASS)/clone
	! $(call spare_class_step,$<,$(SPARE_CLASS)/clone_unclocked,$(CURDIR)/flow/clock_tree_before.tcl)
	flop="$(call unclocked_flop,$(SPARE_CLASS)/unclocked/3_place.log)"; \
	  test -n "$$flop" && grep -F "clone: $$flop has no clock" $(SPARE_CLASS)/clone_unclocked/step.log
	$(call spare_class_step,$(SPARE_CLASS)/copy/3_place.odb,$(SPARE_CLASS)/clone,$(CURDIR)/flow/clock_tree_before.tcl) || \
	  (tail $(SPARE_CLASS)/clone/step.log; false)
	grep -E '^clone: [0-9]+ (registers to copy|copies made)$$' $(SPARE_CLASS)/clone/step.log

# The stitch runs on the database ahead of global placement with the spares inserted first,
# the order in which they would be chained without a class of their own. The cells have no
# place yet there, so the wire length that the stitch reports means nothing. A database
# after the stitch would not serve, because the stitch gives its lockup latch the same name
# again.
SPARE_CLASS_STITCH := $(CURDIR)/flow/spare_cells.tcl $(CURDIR)/flow/spares.tcl $(CURDIR)/flow/scan_stitch.tcl
spare-class-stitch-fails: $(SPARE_CLASS)/unclocked/3_2_place_iop.odb $(SPARE_CLASS)/copy/3_2_place_iop.odb
	mkdir -p $(SPARE_CLASS)/stitch_unclocked $(SPARE_CLASS)/stitch
	! $(call spare_class_step,$<,$(SPARE_CLASS)/stitch_unclocked,$(SPARE_CLASS_STITCH))
	grep -E '^spares: [1-9][0-9]* modules' $(SPARE_CLASS)/stitch_unclocked/step.log
	flop="$(call unclocked_flop,$(SPARE_CLASS)/unclocked/3_2_place_iop.log)"; \
	  test -n "$$flop" && grep -F "scan stitch: 1 scan flip-flops have no clock port, such as $$flop" \
	  $(SPARE_CLASS)/stitch_unclocked/step.log
	$(call spare_class_step,$(SPARE_CLASS)/copy/3_2_place_iop.odb,$(SPARE_CLASS)/stitch,$(SPARE_CLASS_STITCH)) || \
	  (tail $(SPARE_CLASS)/stitch/step.log; false)
	grep -E '^spares: [1-9][0-9]* modules' $(SPARE_CLASS)/stitch/step.log
	grep -E '^scan stitch: [0-9]+ flip-flops in 16 chains' $(SPARE_CLASS)/stitch/step.log
	test -s $(SPARE_CLASS)/stitch/scan_chains.txt
	! grep -q spare_ $(SPARE_CLASS)/stitch/scan_chains.txt

# The check must fail, with that failure alone, on a layout in which a functional flip-flop
# is taken off its chain, and on one in which a spare gate's input is on another module's tie.
# $(1) fault of scripts/miswire.tcl
define spare_class_floorplan
	FAULT=$(1) DATABASE=$(SPARE_CLASS)/copy/3_place.odb OUTPUT=$(SPARE_CLASS)/$(1).def $(PNR) scripts/miswire.tcl \
	  > $(SPARE_CLASS)/$(1)_def.log 2>&1 || (tail $(SPARE_CLASS)/$(1)_def.log; false)
	grep '^miswire:' $(SPARE_CLASS)/$(1)_def.log
	! DEF=$(SPARE_CLASS)/$(1).def LEFS="$(TECH_LEFS)" CONFIG=$(FLOW_CONFIG) KEEPOUT_OVERLAPS='$(KEEPOUT_OVERLAPS)' openroad -exit -no_init scripts/check_floorplan.tcl \
	  > $(SPARE_CLASS)/check_$(1).log 2>&1
	grep -x 'check_floorplan: 1 failures' $(SPARE_CLASS)/check_$(1).log
endef

spare-class-floorplan-fails: $(SPARE_CLASS)/copy/3_place.odb
	$(call spare_class_floorplan,off_chain)
	grep -E '^FAIL the chains pass through [0-9]+ of [0-9]+ scan flip-flops$$' $(SPARE_CLASS)/check_off_chain.log
	$(call spare_class_floorplan,off_tie)
	grep -E "^FAIL spare spare_[0-9]+_[0-9]+_[^ ]+ has an input off its module's tie cells$$" $(SPARE_CLASS)/check_off_tie.log

# picture of the placed design
PICTURE_SUFFIX := $(if $(filter compact,$(LAYOUT)),_compact)
picture: doc/images/placed$(PICTURE_SUFFIX).png
doc/images/placed$(PICTURE_SUFFIX).png: $(BUILD)/place/$(TOP).def scripts/picture.tcl
	DEF=$(BUILD)/place/$(TOP).def LEFS="$(TECH_LEFS)" IMAGE=$(abspath $@) IMAGE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/picture.tcl

# clock tree, with the register copies ahead of it and timing repair after it
cts: $(BUILD)/cts/clones.txt
$(BUILD)/cts/clones.txt: $(BUILD)/stamps/cts
	mkdir -p $(@D)
	$(ORFS) do-cts
	scripts/check_logs.sh $(ORFS_LOGS) 4_
	cp $(ORFS_REPORTS)/clones.txt $@
	awk 'NR > 1 { n++; if (min == "" || $$4 < min) min = $$4 } END { print n " copies, worst slack " min " ps" }' $@

# insertion delay and skew over every register of the tree, gated ones included
clock-report: $(BUILD)/cts/clock.txt
$(BUILD)/cts/clock.txt: $(BUILD)/cts/clones.txt scripts/clock_report.tcl
	$(foreach corner,slow typical fast,\
	  DATABASE=$(RESULTS)/4_cts.odb SDC=$(abspath $(SDC_FLOW)) CORNER=$(corner) \
	    LIBS="$(LIBS_$(corner))" \
	    PARASITICS=$(abspath flow/parasitics.tcl) PLATFORM_DIR=$(PLATFORM_DIR) BOUNDED_PORTS="$(BOUNDED_PORTS)" \
	    OUTPUT=$(abspath $(@D)/clock_$(corner).txt) \
	    $(PNR) scripts/clock_report.tcl > $(@D)/clock_$(corner).log &&) true
	cat $(@D)/clock_slow.txt $(@D)/clock_typical.txt $(@D)/clock_fast.txt > $@
	cat $@

# the tree by branch at SS and FF: each gate with its leaves, the memory clock pins against
# the registers that launch into them, and the port and scan register groups against the
# reference of the port delays (scripts/clock_branches.tcl); on the tree database with the
# placement estimate, as the clock report, unless BRANCH_DB and BRANCH_SPEF name a routed one
BRANCH_DB ?= $(RESULTS)/4_cts.odb
BRANCH_SPEF ?=
BRANCH_OUT ?= $(BUILD)/cts/branches
.PHONY: clock-branches clock-branches-fails
clock-branches:
	mkdir -p $(BRANCH_OUT)
	$(foreach corner,slow fast,\
	  DATABASE=$(BRANCH_DB) SPEF=$(BRANCH_SPEF) SDC=$(abspath $(SDC_FLOW)) CORNER=$(corner) LIBS="$(LIBS_$(corner))" \
	    PARASITICS=$(abspath flow/parasitics.tcl) PLATFORM_DIR=$(PLATFORM_DIR) OUTPUT=$(abspath $(BRANCH_OUT)/$(corner)) \
	    $(PNR) scripts/clock_branches.tcl > $(BRANCH_OUT)/$(corner).log 2>&1 || (tail $(BRANCH_OUT)/$(corner).log; false) &&) true
	grep -h '^clock branches:' $(BRANCH_OUT)/slow.log $(BRANCH_OUT)/fast.log

# setup paths of a routed layout by class at SS, with the depth, wire and hold cells of each
# class's worst path, on the parasitics of a sign-off run; SETUP_SLACK_MAX widens it to paths
# that meet by less than that many ps
SETUP_DEF ?= $(BUILD)/final/$(TOP).def
SETUP_SPEF ?= build/signoff/$(lastword $(LEVELS))/parasitics/SS.spef
SETUP_SDC ?= $(SDC_FLOW)
SETUP_SLACK_MAX ?= 0
SETUP_OUT ?= $(BUILD)/setup
.PHONY: setup-classes
setup-classes:
	mkdir -p $(SETUP_OUT)
	DEF=$(SETUP_DEF) LEFS="$(TECH_LEFS)" LIBS="$(SLOW_LIBS)" SPEF=$(SETUP_SPEF) SDC=$(SETUP_SDC) SLACK_MAX=$(SETUP_SLACK_MAX) \
	  OUTPUT=$(SETUP_OUT)/paths.tsv openroad -exit -no_init scripts/setup_classes.tcl > $(SETUP_OUT)/setup.log 2>&1 \
	  || (tail $(SETUP_OUT)/setup.log; false)
	sed -n '/^setup_classes:/,$$p' $(SETUP_OUT)/setup.log

# the same on the flow's database after global routing and its repair, with the flow's
# estimate of the wires
.PHONY: setup-classes-grt
setup-classes-grt:
	mkdir -p $(SETUP_OUT)
	DATABASE=$(RESULTS)/5_1_grt.odb LIBS="$(SLOW_LIBS)" PARASITICS=$(abspath flow/parasitics.tcl) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SDC=$(SETUP_SDC) SLACK_MAX=$(SETUP_SLACK_MAX) OUTPUT=$(SETUP_OUT)/paths_grt.tsv $(PNR) scripts/setup_classes.tcl \
	  > $(SETUP_OUT)/setup_grt.log 2>&1 || (tail $(SETUP_OUT)/setup_grt.log; false)
	sed -n '/^setup_classes:/,$$p' $(SETUP_OUT)/setup_grt.log

# static drop at each memory macro from the voltages of a sign-off run, the compact layout's
# list buffer among them
DROP_DIR ?= build/signoff/$(lastword $(LEVELS))/ir
SUPPLY_VOLTS := 0.7
.PHONY: macro-drop macro-drop-fails
macro-drop:
	python3 scripts/macro_drop.py $(SUPPLY_VOLTS) $(DROP_DIR)/VDD.voltage.csv $(DROP_DIR)/VSS.voltage.csv

# the report must fail on voltages that lack the list buffer
macro-drop-fails:
	mkdir -p $(BUILD)/drop
	grep -v '^u_list_buffer' $(DROP_DIR)/VDD.voltage.csv > $(BUILD)/drop/VDD_short.csv
	! python3 scripts/macro_drop.py $(SUPPLY_VOLTS) $(BUILD)/drop/VDD_short.csv $(DROP_DIR)/VSS.voltage.csv \
	  > $(BUILD)/drop/short.log 2>&1
	grep '8 macros on VDD and 9 on VSS, not 9 on both' $(BUILD)/drop/short.log

# slack, loads and spread of the broadcast, tag, scale and token registers of the routed design
clone-report: $(BUILD)/final/broadcast.txt
$(BUILD)/final/broadcast.txt: $(BUILD)/final/$(TOP).gds scripts/clone_report.tcl
	DATABASE=$(RESULTS)/6_final.odb SDC=$(abspath $(SDC_FLOW)) SPEF=$(abspath $(BUILD)/final/$(TOP).spef) \
	  LIBS="$(SLOW_LIBS)" PARASITICS=$(abspath flow/parasitics.tcl) PLATFORM_DIR=$(PLATFORM_DIR) \
	  OUTPUT=$(abspath $@) $(PNR) scripts/clone_report.tcl > $(@D)/broadcast.log
	cat $(BUILD)/final/clones_final.txt $@

# global routing on M2 to M7 with its repair, and the edges over capacity by floorplan region
# The router writes a congestion report only where an edge is over capacity, so the reports
# of an earlier run are removed first.
global-route: $(BUILD)/global_route/done
$(BUILD)/global_route/done: $(BUILD)/stamps/global_route
	mkdir -p $(@D)
	rm -f $(ORFS_REPORTS)/congestion*.rpt
	$(ORFS) do-5_1_grt
	scripts/check_logs.sh $(ORFS_LOGS) 5_1
	grep -h -E 'GRT-9038|GRT-9010|Total wirelength' $(ORFS_LOGS)/5_1_grt.log | tail -4
	python3 scripts/congestion_regions.py $(BUILD)/place/$(TOP).def $(filter %fakeram_256x64.lef %fakeregfile_128x64.lef,$(TECH_LEFS)) \
	  -- $(ORFS_LOGS)/5_1_grt.log $$(ls $(ORFS_REPORTS)/congestion*.rpt 2> /dev/null) > $(@D)/regions.txt
	cat $(@D)/regions.txt
	touch $@

# detailed routing and fill cells
route: $(BUILD)/route/done
$(BUILD)/route/done: $(BUILD)/stamps/route
	mkdir -p $(@D)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	scripts/check_logs.sh $(ORFS_LOGS) 5_
	touch $@

# final report at both corners, GDS, DEF and netlist
final: $(BUILD)/final/$(TOP).gds
$(BUILD)/final/$(TOP).gds: $(BUILD)/stamps/final
	mkdir -p $(@D)
	$(ORFS) do-final do-gds
	scripts/check_logs.sh $(ORFS_LOGS) 6_
	cp $(RESULTS)/6_final.def $(@D)/$(TOP).def
	cp $(RESULTS)/6_final.v $(@D)/$(TOP).v
	cp $(RESULTS)/6_final.spef $(@D)/$(TOP).spef
	cp $(ORFS_REPORTS)/final_summary.txt $(ORFS_REPORTS)/clones_final.txt $(@D)/
	cp $(RESULTS)/6_final.gds $@
	cat $(@D)/final_summary.txt

# hand-off views
# The Liberty views are written one corner to a session, from an SDC without the driving
# cells, which would otherwise add the input buffer's delay to every arc. The timing reports
# take one mode and one corner a session, with the constraints as they are. The views read
# the final layout as it stands and never start the layout flow, which make final runs.
VIEWS ?= $(BUILD)/views
VIEW_SOURCE ?= $(BUILD)/final
VIEW_DB ?= $(RESULTS)/6_final.odb
FINAL_FILES := $(VIEW_DB) $(addprefix $(VIEW_SOURCE)/,$(TOP).def $(TOP).v $(TOP).spef clones_final.txt)
VIEW_LOGS := $(VIEWS)/logs
VIEW_SESSION = DATABASE=$(VIEW_DB) SPEF=$(abspath $(VIEWS)/$(TOP).spef) \
  PARASITICS=$(abspath flow/parasitics.tcl) PLATFORM_DIR=$(PLATFORM_DIR)
DIE_SIZE := $(wordlist 3,4,$(shell sed -n 's/^export DIE_AREA = //p' $(FLOW_CONFIG)))
VIEW_PYTHON := $(or $(PYTHON_EXE),python3)

.PHONY: views-check views-check-fails

views: $(VIEWS)/done
$(VIEWS)/done: $(FINAL_FILES) scripts/views.tcl scripts/view_timing.tcl $(foreach mode,$(VIEW_MODES),constraints/$(TOP)_$(mode).sdc)
	rm -rf $(VIEWS) && mkdir -p $(VIEW_LOGS) $(VIEWS)/timing
	cp $(VIEW_SOURCE)/$(TOP).gds $(VIEW_SOURCE)/$(TOP).v $(VIEW_SOURCE)/$(TOP).spef $(VIEWS)/
	cp $(VIEW_SOURCE)/clones_final.txt $(VIEWS)/$(TOP)_clones.txt
	$(foreach mode,$(VIEW_MODES),cp constraints/$(TOP)_$(mode).sdc $(VIEWS)/ &&) true
	grep -v '^set_driving_cell' $(SDC_FUNC) > $(VIEW_LOGS)/$(TOP)_model.sdc
# liberty at each corner, abstract with the slow one
	$(foreach corner,slow fast,\
	  $(VIEW_SESSION) SDC=$(abspath $(VIEW_LOGS)/$(TOP)_model.sdc) LIBS="$(LIBS_$(corner))" CORNER=$(corner) \
	    OUT=$(abspath $(VIEWS)) $(PNR) scripts/views.tcl > $(VIEW_LOGS)/liberty_$(corner).log &&) true
	grep -h 'arc through a memory' $(VIEW_LOGS)/liberty_*.log
# setup and hold of each mode, the functional one at each grade of the footprint
	$(foreach mode,$(VIEW_MODES),$(foreach corner,slow fast,\
	  $(VIEW_SESSION) SDC=$(abspath constraints/$(TOP)_$(mode).sdc) LIBS="$(LIBS_$(corner))" MODE=$(mode) CORNER=$(corner) \
	    OUT=$(abspath $(VIEWS)/timing) $(PNR) scripts/view_timing.tcl > $(VIEW_LOGS)/timing_$(mode)_$(corner).log &&)) true
	cat $(foreach mode,$(VIEW_MODES),$(foreach corner,slow fast,$(VIEWS)/timing/$(mode)_$(corner).txt))
# power at full load and idle at each grade, from the project's own check on the final layout
	$(foreach grade,$(GRADES),$(MAKE) --no-print-directory idle-power GRADE=$(grade) POWER_NETLIST=$(VIEW_SOURCE)/$(TOP).v \
	  POWER_DEF=$(VIEW_SOURCE)/$(TOP).def POWER_SPEF=$(VIEW_SOURCE)/$(TOP).spef && \
	  cp $(BUILD)/power/$(grade)/netlist/power_typical.log $(VIEWS)/$(TOP)_power_$(grade).txt && \
	  cp $(BUILD)/power/$(grade)/netlist/power_slow.log $(VIEWS)/$(TOP)_power_$(grade)_slow.txt &&) true
	ls -l $(VIEWS)
	touch $@

# each view opened once by the tool that will use it
VIEW_CHECK ?= $(BUILD)/views_check
# $(1) corner, $(2) block LEF, $(3) log
view_check_timing = CORNER=$(1) LEFS="$(TECH_LEFS)" LIBS="$(LIBS_$(1))" VIEW_LEF=$(2) VIEW_LIB=$(VIEWS)/$(TOP)_$(1).lib \
  NETLIST=$(VIEWS)/$(TOP).v DIE="$(DIE_SIZE)" WORK=$(VIEW_CHECK) openroad -exit -no_init scripts/view_check_timing.tcl > $(3) 2>&1

views-check: $(VIEWS)/done
	rm -rf $(VIEW_CHECK) && mkdir -p $(VIEW_CHECK)/sim
# lef and liberty in the timing tool, at each corner
	$(call view_check_timing,slow,$(VIEWS)/$(TOP).lef,$(VIEW_CHECK)/timing_slow.log) \
	  || (grep -h -E '^(fault|view check|Error)' $(VIEW_CHECK)/timing_slow.log; false)
	$(call view_check_timing,fast,$(VIEWS)/$(TOP).lef,$(VIEW_CHECK)/timing_fast.log) \
	  || (grep -h -E '^(fault|view check|Error)' $(VIEW_CHECK)/timing_fast.log; false)
	grep -h -E '^(netlist|lef|slow|fast|view check)' $(VIEW_CHECK)/timing_slow.log $(VIEW_CHECK)/timing_fast.log
# netlist in the simulator with the core reset run
# run_workload names +test=workload after the files, and the testbench takes the first +test
# that it is given, so the reset run is named among the files.
	tclsh scripts/cell_models.tcl $(VIEWS)/$(TOP).v $(CELL_MODELS) $(VIEW_CHECK)/sim
	$(call run_workload,$$(cat $(VIEW_CHECK)/sim/files.f) +test=core_reset) > $(VIEW_CHECK)/sim/core_reset.log 2>&1 \
	  || (tail -20 $(VIEW_CHECK)/sim/core_reset.log; false)
	grep -q 'BENCH PASS' $(VIEW_CHECK)/sim/core_reset.log
	grep -h -E '^core_reset|BENCH' $(VIEW_CHECK)/sim/core_reset.log
# gds in the layout viewer
	$(VIEW_PYTHON) scripts/view_check_gds.py $(VIEWS)/$(TOP).gds $(TOP) $(DIE_SIZE)

# the LEF and SDC views against those of an earlier release of the same footprint, rebuilt
# from its commit in a clean clone: release 1.5 for the standard footprint, 2.1 for the
# compact one
# A release made as a metal fix writes its views with its eco target.
FOOTPRINT_RELEASE_standard := 1.5
FOOTPRINT_RELEASE_compact := 2.1
FOOTPRINT_RELEASE ?= $(FOOTPRINT_RELEASE_$(LAYOUT))
FOOTPRINT_CLONE = $(RELEASE_BUILDS)/release-$(FOOTPRINT_RELEASE)
FOOTPRINT_KIND = $(shell scripts/release_commit.sh $(FOOTPRINT_RELEASE) layout)
FOOTPRINT_VIEWS = $(FOOTPRINT_CLONE)/$(if $(filter eco,$(FOOTPRINT_KIND)),build/eco,$(BUILD))/views
FOOTPRINT_GOAL = $(if $(filter eco,$(FOOTPRINT_KIND)),eco-views,$(if $(filter compact,$(LAYOUT)),compact-views,views))
FOOTPRINT_FILES := $(TOP).lef $(TOP)_func.sdc $(TOP)_shift.sdc
.PHONY: footprint-check footprint-check-fails
footprint-check: $(VIEWS)/done
	$(call release_clone,$(FOOTPRINT_CLONE),$(FOOTPRINT_RELEASE))
	$(MAKE) --no-print-directory release-layout RELEASE=$(FOOTPRINT_RELEASE)
	$(MAKE) -C $(FOOTPRINT_CLONE) $(FOOTPRINT_GOAL) > $(FOOTPRINT_CLONE)-$(FOOTPRINT_GOAL).log 2>&1 \
	  || (tail -20 $(FOOTPRINT_CLONE)-$(FOOTPRINT_GOAL).log; false)
	$(foreach view,$(FOOTPRINT_FILES),\
	  cmp $(VIEWS)/$(view) $(FOOTPRINT_VIEWS)/$(view) && echo "$(view): equal to release $(FOOTPRINT_RELEASE)'s" &&) true
	md5sum $(VIEWS)/$(TOP).lef $(FOOTPRINT_VIEWS)/$(TOP).lef

# the comparison must fail on a LEF whose pin out_last lies one grid step off, after make
# footprint-check
footprint-check-fails:
	mkdir -p $(BUILD)/footprint_fails
	awk '$$1 == "PIN" && $$2 == "out_last" { pin = 1 } pin && $$1 == "RECT" && !done { $$3 = sprintf("%.3f", $$3 + 0.001); \
	  $$5 = sprintf("%.3f", $$5 + 0.001); done = 1 } { print }' $(FOOTPRINT_VIEWS)/$(TOP).lef > $(BUILD)/footprint_fails/$(TOP).lef
	! cmp $(VIEWS)/$(TOP).lef $(BUILD)/footprint_fails/$(TOP).lef > $(BUILD)/footprint_fails/cmp.log 2>&1
	grep differ $(BUILD)/footprint_fails/cmp.log

# the check must fail on a LEF without the pin out_last
views-check-fails: $(VIEWS)/done
	rm -rf $(VIEW_CHECK)/broken && mkdir -p $(VIEW_CHECK)/broken
	awk '$$1 == "PIN" && $$2 == "out_last" { skip = 1 } !skip { print } skip && $$1 == "END" && $$2 == "out_last" { skip = 0 }' \
	  $(VIEWS)/$(TOP).lef > $(VIEW_CHECK)/broken/$(TOP).lef
	! $(call view_check_timing,slow,$(VIEW_CHECK)/broken/$(TOP).lef,$(VIEW_CHECK)/broken/timing.log)
	grep 'out_last: no pin in' $(VIEW_CHECK)/broken/timing.log

# full sign-off of a fresh checkout, both footprints built to GDS
signoff:
	rm -rf build/checkout
	git clone --quiet . build/checkout
	$(MAKE) -C build/checkout final compact-final
	$(MAKE) -C build/checkout own-checks compact-own-checks release-list-fails
	cd build/checkout && $(foreach level,$(ALL_LEVELS),\
	  signoff run signoff/$(level).toml --out $(abspath build/signoff/full-$(level)) -j $(NUM_CORES) &&) true

# the project's own checks of the final layout, which the sign-off command does not make
own-checks:
	$(MAKE) --no-print-directory hold-census
	$(MAKE) --no-print-directory power-grades POWER_NETLIST=$(BUILD)/final/$(TOP).v POWER_DEF=$(BUILD)/final/$(TOP).def \
	  POWER_SPEF=$(BUILD)/final/$(TOP).spef
	$(MAKE) --no-print-directory power-classes-fails GRADE=$(lastword $(GRADES))
	$(MAKE) --no-print-directory slvt-share SLVT_DEF=$(BUILD)/final/$(TOP).def
	$(MAKE) --no-print-directory vt-classes
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(BUILD)/final/$(TOP).v
	$(MAKE) --no-print-directory xcheck latency clock-report check-spares check-chains check-chains-fails
	$(MAKE) --no-print-directory clock-branches tree-power tree-power-fails hold-compare-fails

# picture of the routed design
picture: doc/images/layout$(PICTURE_SUFFIX).png
doc/images/layout$(PICTURE_SUFFIX).png: $(BUILD)/final/$(TOP).gds scripts/picture.tcl
	DEF=$(BUILD)/final/$(TOP).def LEFS="$(TECH_LEFS)" IMAGE=$(abspath $@) IMAGE_WIDTH=640 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/picture.tcl

# checks

# the equivalence check must fail on the placed netlist with the driver of one port inverted
equivalence-fails: $(BUILD)/equivalence/done
	tclsh scripts/change_gate.tcl $(BUILD)/place/$(TOP)_no_scan.v $(BUILD)/equivalence/changed.v feat_ready
	$(call run_equivalence_fails,$(BUILD)/equivalence,$(BUILD)/equivalence/changed.v)

# releases and their commits
# Tags stay in the repository that made them, so every target that reads an earlier release
# takes its commit from releases.csv, and stops where a tag of that release names another.
RELEASE_LIST := releases.csv
RELEASE_BUILDS := build/releases
release_commit = $(or $(shell scripts/release_commit.sh $(1)),$(error release $(1): see the message above))

# a clean clone of a release at its commit, kept between runs so that its stages are redone
# only where their inputs changed
# $(1) folder, $(2) release
define release_clone
	scripts/release_commit.sh $(2) > /dev/null
	test -d $(1)/.git || { mkdir -p $(dir $(1)) && git clone --quiet . $(1); }
	git -C $(1) cat-file -e $(call release_commit,$(2))^{commit} 2> /dev/null || git -C $(1) fetch --quiet $(CURDIR)
	git -C $(1) checkout --quiet --detach $(call release_commit,$(2))
	test -z "$$(git -C $(1) status --porcelain)"
endef

# The list must refuse a release whose tag names another commit, and one that it does not
# name. The tag is made in a clone of its own, so the project's tags stay as they are.
.PHONY: release-list-fails
release-list-fails:
	rm -rf $(RELEASE_BUILDS)/tag-check && mkdir -p $(RELEASE_BUILDS)
	git clone --quiet . $(RELEASE_BUILDS)/tag-check
	git -C $(RELEASE_BUILDS)/tag-check tag -f release-1.2 $(call release_commit,1.3) > /dev/null
	! (cd $(RELEASE_BUILDS)/tag-check && scripts/release_commit.sh 1.2) 2> $(RELEASE_BUILDS)/tag-check.log
	grep 'tag release-1.2 names $(call release_commit,1.3), releases.csv names $(call release_commit,1.2)' $(RELEASE_BUILDS)/tag-check.log
	! scripts/release_commit.sh 0.9 2>> $(RELEASE_BUILDS)/tag-check.log
	grep 'release 0.9 is not in releases.csv' $(RELEASE_BUILDS)/tag-check.log

# an earlier release's layout, rebuilt in its own clone: make release-layout RELEASE=1.2
# A release made as a metal fix is built by its eco target on its base, and one with two
# footprints by the goals of both.
.PHONY: release-layout
release-layout:
	@test -n "$(RELEASE)" || { echo "release-layout: give RELEASE, one of $$(awk -F, 'NR > 1 { print $$1 }' $(RELEASE_LIST))"; false; }
	$(call release_clone,$(RELEASE_BUILDS)/release-$(RELEASE),$(RELEASE))
	$(MAKE) -C $(RELEASE_BUILDS)/release-$(RELEASE) $$(scripts/release_commit.sh $(RELEASE) layout) \
	  > $(RELEASE_BUILDS)/release-$(RELEASE).log 2>&1 || (tail -20 $(RELEASE_BUILDS)/release-$(RELEASE).log; false)
	ls -l $(RELEASE_BUILDS)/release-$(RELEASE)/build/$$(test "$$(scripts/release_commit.sh $(RELEASE) layout)" = eco && echo eco || echo flow)/final
	test ! -d $(RELEASE_BUILDS)/release-$(RELEASE)/build/compact/final || ls -l $(RELEASE_BUILDS)/release-$(RELEASE)/build/compact/final

# equivalence of each release with the one before
# Every proof builds its own netlist of a copy, and every earlier release is read from its
# commit.
# The reads past the third slot of the reorder buffer are unknown in the RTL of releases 1.0
# to 1.2, and the equivalence check finds no relation between the registers while they are,
# so the copies of those releases read 0 there, as the RTL from release 1.3 on does. No state
# of any release reaches that slot.
PROOF := $(BUILD)/proof
TIE_PATCH := tests/cases/rob_reads_in_range.patch
LIST_BUFFER_RTL := rtl/gmp_clock_gate.sv rtl/gmp_sram_list.sv rtl/gmp_list_buffer.sv

.PHONY: release-proof release-proof-fails release-proof-1.3 release-proof-1.3-fails release-proof-1.4 \
        release-proof-1.4-fails release-proof-1.5 release-proof-1.5-fails release-proof-2.0 \
        release-proof-2.0-fails release-proof-2.0-sequential release-proof-2.0-sequential-fails survivor-proof

# RTL files of a release in the order of its design description
# $(1) release, $(2) folder of its copy
release_files = $(addprefix $(2)/,$(or $(shell git show $(call release_commit,$(1)):design.json 2> /dev/null | \
  python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))' 2> /dev/null),\
  $(error release $(1) has no design.json)))

# $(1) folder, $(2) patches
apply_patches = $(foreach patch,$(2),patch -s -d $(1) -p1 --no-backup-if-mismatch < $(patch) &&) true

# the RTL of a release, with patches
# $(1) folder, $(2) release, $(3) patches
define release_copy
	scripts/release_commit.sh $(2) > /dev/null
	rm -rf $(1) && mkdir -p $(1)
	git archive $(call release_commit,$(2)) rtl | tar -x -C $(1)
	$(call apply_patches,$(1),$(3))
endef

# a release's metal fix, as the patch of its own commit
# $(1) file, $(2) release
define release_patch
	mkdir -p $(dir $(1))
	git show $(call release_commit,$(2)):eco/rtl.patch > $(1)
endef

# a netlist of a release's copy, and the same netlist with the memories on the free clock
# $(1) folder, $(2) release, $(3) further patches
define proof_netlist
	$(call release_copy,$(1),$(2),$(TIE_PATCH) $(3))
	$(call run_synthesis,$(1)/synth,$(call release_files,$(2),$(1)))
	tclsh scripts/remove_port.tcl $(1)/synth/$(TOP).v $(1)/synth_no_scan.v scan_out
	tclsh scripts/memory_enables.tcl $(1)/synth_no_scan.v $(1)/memory_enables.v > $(1)/memory_enables.log
	tail -1 $(1)/memory_enables.log
endef

# a netlist of a copy of RTL without scan outputs
# $(1) folder with the copy in rtl/, $(2) patches, $(3) files in the order of the design
# description
define copy_netlist
	$(call apply_patches,$(1),$(2))
	$(call run_synthesis,$(1)/synth,$(3))
	tclsh scripts/remove_port.tcl $(1)/synth/$(TOP).v $(1)/synth_no_scan.v scan_out
endef

# $(1) folder, $(2) patches
define work_tree_netlist
	rm -rf $(1) && mkdir -p $(1)
	cp -r rtl $(1)/
	$(call copy_netlist,$(1),$(2),$(addprefix $(1)/,$(RTL)))
endef

# The copies are made again on every run, so that a release missing from the list, or a
# tag that names another commit, stops the proof.
$(PROOF)/release_1.0/done: $(TIE_PATCH) FORCE
	$(call release_copy,$(@D),1.0,$(TIE_PATCH))
	touch $@

# release 1.2 is release 1.1's RTL with the fix's patch of its own commit
$(PROOF)/release_1.2/done: $(TIE_PATCH) FORCE
	$(call release_patch,$(PROOF)/release_1.2_eco.patch,1.2)
	$(call release_copy,$(@D),1.1,$(PROOF)/release_1.2_eco.patch $(TIE_PATCH))
	touch $@

$(PROOF)/release_1.3/done: FORCE
	$(call release_copy,$(@D),1.3)
	touch $@

# release 1.4 is release 1.3's RTL with the fix's patch of its own commit
$(PROOF)/release_1.4/done: FORCE
	$(call release_patch,$(PROOF)/release_1.4_eco.patch,1.4)
	$(call release_copy,$(@D),1.3,$(PROOF)/release_1.4_eco.patch)
	touch $@

# memory gates, then the netlist against the RTL of release 1.1 and that of release 1.0
release-proof: $(PROOF)/release_1.0/done
	$(call release_copy,$(PROOF)/reference_1.1,1.1)
	$(call equivalence_memory,$(PROOF)/memory/fakeram_256x64,enabled_fakeram_256x64,\
	  tests/cases/enabled_fakeram_256x64.sv models/fakeram_256x64.sv,gated_fakeram_256x64,\
	  $(PROOF)/reference_1.1/rtl/gmp_clock_gate.sv tests/cases/gated_fakeram_256x64.sv models/fakeram_256x64.sv)
	$(call equivalence_memory,$(PROOF)/memory/fakeregfile_128x64,enabled_fakeregfile_128x64,\
	  tests/cases/enabled_fakeregfile_128x64.sv models/fakeregfile_128x64.sv,gated_fakeregfile_128x64,\
	  $(PROOF)/reference_1.1/rtl/gmp_clock_gate.sv tests/cases/gated_fakeregfile_128x64.sv models/fakeregfile_128x64.sv)
	$(call proof_netlist,$(PROOF)/release_1.1,1.1)
	$(call equivalence_strict,$(PROOF)/jobs/release_1.1,$(call release_files,1.1,$(PROOF)/reference_1.1),\
	  $(PROOF)/release_1.1/synth_no_scan.v,$(PROOF)/release_1.1/synth/stages)
	$(call equivalence_strict,$(PROOF)/jobs/release_1.0,$(call release_files,1.0,$(PROOF)/release_1.0),\
	  $(PROOF)/release_1.1/memory_enables.v,$(PROOF)/release_1.1/synth/stages)

# the last job must fail on a copy whose register port gate lost the request
release-proof-fails: $(PROOF)/release_1.0/done
	$(call proof_netlist,$(PROOF)/fails,1.1,tests/cases/handshake_gate_no_request.patch)
	$(call equivalence_strict,$(PROOF)/jobs/fails,$(call release_files,1.0,$(PROOF)/release_1.0),\
	  $(PROOF)/fails/memory_enables.v,$(PROOF)/fails/synth/stages,cfg_ack)

# release 1.3's RTL against release 1.2's
# Both gate the memories alike, so the netlist is compared as synthesized.
release-proof-1.3: $(PROOF)/release_1.2/done
	$(call release_copy,$(PROOF)/release_1.3_netlist,1.3)
	$(call copy_netlist,$(PROOF)/release_1.3_netlist,,$(call release_files,1.3,$(PROOF)/release_1.3_netlist))
	$(call equivalence_strict,$(PROOF)/jobs/release_1.3,$(call release_files,1.1,$(PROOF)/release_1.2),\
	  $(PROOF)/release_1.3_netlist/synth_no_scan.v,$(PROOF)/release_1.3_netlist/synth/stages)

# the same job must fail on a copy of release 1.3 whose register port gate lost the request
# A relu select on the wrong sign bit also failed, at out_data[0], but only after 744 s of the
# job's 900 s budget (run e002), so the failing case keeps the gate next to cfg_ack.
release-proof-1.3-fails: $(PROOF)/release_1.2/done
	$(call release_copy,$(PROOF)/fails_1.3,1.3)
	$(call copy_netlist,$(PROOF)/fails_1.3,tests/cases/handshake_gate_no_request.patch,$(call release_files,1.3,$(PROOF)/fails_1.3))
	$(call equivalence_strict,$(PROOF)/jobs/fails_1.3,$(call release_files,1.1,$(PROOF)/release_1.2),\
	  $(PROOF)/fails_1.3/synth_no_scan.v,$(PROOF)/fails_1.3/synth/stages,cfg_ack)

# release 1.4's patched RTL, with the flag's flip-flop tied to 0, against release 1.3's
# Without the tie the proof must fail at cfg_rdata[14].
SATURATED_TIE_PATCH := tests/cases/saturated_tied.patch
release-proof-1.4: $(PROOF)/release_1.3/done $(PROOF)/release_1.4/done
	rm -rf $(PROOF)/release_1.4_netlist && cp -r $(PROOF)/release_1.4 $(PROOF)/release_1.4_netlist
	$(call copy_netlist,$(PROOF)/release_1.4_netlist,$(SATURATED_TIE_PATCH),$(call release_files,1.4,$(PROOF)/release_1.4_netlist))
	$(call equivalence_strict,$(PROOF)/jobs/release_1.4,$(call release_files,1.3,$(PROOF)/release_1.3),\
	  $(PROOF)/release_1.4_netlist/synth_no_scan.v,$(PROOF)/release_1.4_netlist/synth/stages)

release-proof-1.4-fails: $(PROOF)/release_1.3/done $(PROOF)/release_1.4/done
	rm -rf $(PROOF)/fails_1.4 && cp -r $(PROOF)/release_1.4 $(PROOF)/fails_1.4
	$(call copy_netlist,$(PROOF)/fails_1.4,,$(call release_files,1.4,$(PROOF)/fails_1.4))
	$(call equivalence_strict,$(PROOF)/jobs/fails_1.4,$(call release_files,1.3,$(PROOF)/release_1.3),\
	  $(PROOF)/fails_1.4/synth_no_scan.v,$(PROOF)/fails_1.4/synth/stages,cfg_rdata[14])

# release 1.5's RTL against release 1.4's patched RTL
release-proof-1.5: $(PROOF)/release_1.4/done
	$(call release_copy,$(PROOF)/release_1.5_netlist,1.5)
	$(call copy_netlist,$(PROOF)/release_1.5_netlist,,$(call release_files,1.5,$(PROOF)/release_1.5_netlist))
	$(call equivalence_strict,$(PROOF)/jobs/release_1.5,$(call release_files,1.4,$(PROOF)/release_1.4),\
	  $(PROOF)/release_1.5_netlist/synth_no_scan.v,$(PROOF)/release_1.5_netlist/synth/stages)

# the same job must fail on a copy of release 1.5 whose flag's flip-flop is tied to 0
release-proof-1.5-fails: $(PROOF)/release_1.4/done
	$(call release_copy,$(PROOF)/fails_1.5,1.5,$(SATURATED_TIE_PATCH))
	$(call copy_netlist,$(PROOF)/fails_1.5,,$(call release_files,1.5,$(PROOF)/fails_1.5))
	$(call equivalence_strict,$(PROOF)/jobs/fails_1.5,$(call release_files,1.4,$(PROOF)/release_1.4),\
	  $(PROOF)/fails_1.5/synth_no_scan.v,$(PROOF)/fails_1.5/synth/stages,cfg_rdata[14])

$(PROOF)/release_1.5/done: FORCE
	$(call release_copy,$(@D),1.5)
	touch $@

# rtl/ against release 1.5's RTL, register by register
release-proof-2.0: $(PROOF)/release_1.5/done
	$(call work_tree_netlist,$(PROOF)/release_2.0)
	$(call equivalence_strict,$(PROOF)/jobs/release_2.0,$(call release_files,1.5,$(PROOF)/release_1.5),\
	  $(PROOF)/release_2.0/synth_no_scan.v,$(PROOF)/release_2.0/synth/stages)

# the same job must fail on a copy of rtl/ whose register port gate lost the request
release-proof-2.0-fails: $(PROOF)/release_1.5/done
	$(call work_tree_netlist,$(PROOF)/fails_2.0,tests/cases/handshake_gate_no_request.patch)
	$(call equivalence_strict,$(PROOF)/jobs/fails_2.0,$(call release_files,1.5,$(PROOF)/release_1.5),\
	  $(PROOF)/fails_2.0/synth_no_scan.v,$(PROOF)/fails_2.0/synth/stages,cfg_ack)

# sequential proof of a module of a copy against the same module of release 1.5, by the open
# tools: every output in every cycle from the reset, with every input free
# The equivalence checker found no relation between the registers of a split counter, correct
# or not, nor of a registered term of the in-flight count, and ended undecided on all three
# (exit 2 after 900 s). The open tools gave no answer on the whole design in 10 minutes (its
# memories alone are 278,000 register bits in the miter), so the proof is made module by module.
# $(1) work folder, $(2) RTL files of the copy, $(3) module
SEQUENTIAL_TIME := 120
sequential_proof = mkdir -p $(1) && TOP_MODULE=$(3) REFERENCE_FILES="$(call release_files,1.5,$(PROOF)/release_1.5)" \
  CANDIDATE_FILES="$(2)" MODEL_FILES="$(MEMORY_MODELS)" CLOCKS=clk RESETS=rst_n HELD=scan_en WORK=$(abspath $(1)) \
  TIME_LIMIT=$(SEQUENTIAL_TIME) yosys -q -l $(1)/yosys.log -c scripts/sequential_proof.tcl 2>&1 | \
  grep -v '^Warning' | tee $(1)/result.txt

# The modules that the fixes of release 2.0 may restructure are proved one by one. The rest of
# rtl/, with these modules taken from release 1.5, is then proved register by register, so
# together they prove every output of rtl/ in every cycle.
SEQUENTIAL_MODULES := gmp_regs gmp_scheduler gmp_rob
SEQUENTIAL := $(PROOF)/sequential

release-proof-2.0-sequential: $(PROOF)/release_1.5/done
	rm -rf $(SEQUENTIAL)/work_tree && mkdir -p $(SEQUENTIAL)/work_tree && cp -r rtl $(SEQUENTIAL)/work_tree/
	$(foreach module,$(SEQUENTIAL_MODULES),\
	  $(call sequential_proof,$(SEQUENTIAL)/$(module),$(addprefix $(SEQUENTIAL)/work_tree/,$(RTL)),$(module)) && \
	  grep -q 'sequential proof passed' $(SEQUENTIAL)/$(module)/result.txt &&) true
	rm -rf $(SEQUENTIAL)/rest && cp -r $(SEQUENTIAL)/work_tree $(SEQUENTIAL)/rest
	cp $(foreach module,$(SEQUENTIAL_MODULES),$(PROOF)/release_1.5/rtl/$(module).sv) $(SEQUENTIAL)/rest/rtl/
	$(call copy_netlist,$(SEQUENTIAL)/rest,,$(addprefix $(SEQUENTIAL)/rest/,$(RTL)))
	$(call equivalence_strict,$(PROOF)/jobs/sequential_rest,$(call release_files,1.5,$(PROOF)/release_1.5),\
	  $(SEQUENTIAL)/rest/synth_no_scan.v,$(SEQUENTIAL)/rest/synth/stages)

# The proof must fail on release 1.5 with the groups count split and read without its carry,
# where no bounded check reaches the wrap and the induction stays undecided, and with the
# in-flight count's out_ready term registered, which the bounded check shows.
release-proof-2.0-sequential-fails: $(PROOF)/release_1.5/done
	$(call release_copy,$(SEQUENTIAL)/split_copy,1.5,tests/cases/groups_split_carry_unread.patch)
	$(call sequential_proof,$(SEQUENTIAL)/split,$(call release_files,1.5,$(SEQUENTIAL)/split_copy),gmp_regs)
	grep 'sequential proof undecided' $(SEQUENTIAL)/split/result.txt
	$(call release_copy,$(SEQUENTIAL)/in_flight_copy,1.5,tests/cases/in_flight_sent_registered.patch)
	$(call sequential_proof,$(SEQUENTIAL)/in_flight,$(call release_files,1.5,$(SEQUENTIAL)/in_flight_copy),gmp_scheduler)
	grep 'sequential proof failed' $(SEQUENTIAL)/in_flight/result.txt

# the surviving list buffer mutant, bit 25 of the word 2 field inverted, and the same bit of
# word 3
# Both differ at the ports of the list buffer. Word 2 differs only while group_valid is low,
# when the scheduler does not read the list.
survivor-proof:
	$(foreach word,2 3,rm -rf $(PROOF)/survivor/mutant_word$(word) && mkdir -p $(PROOF)/survivor/mutant_word$(word) && \
	  cp -r rtl $(PROOF)/survivor/mutant_word$(word)/ && \
	  patch -s -d $(PROOF)/survivor/mutant_word$(word) -p1 < tests/cases/list_buffer_word$(word)_bit25.patch &&) true
	$(call equivalence_block,$(PROOF)/survivor/word2,gmp_list_buffer,$(LIST_BUFFER_RTL),\
	  $(addprefix $(PROOF)/survivor/mutant_word2/,$(LIST_BUFFER_RTL)),group_neighbors[137])
	$(call equivalence_block,$(PROOF)/survivor/word3,gmp_list_buffer,$(LIST_BUFFER_RTL),\
	  $(addprefix $(PROOF)/survivor/mutant_word3/,$(LIST_BUFFER_RTL)),group_neighbors[193])

# RTL and bench files in the order of the design description
DESIGN_JSON ?= design.json
DESIGN_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
MEMORY_MODELS := models/fakeram_256x64.sv models/fakeregfile_128x64.sv
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell

.PHONY: ci-signoff ci-flow equivalence-fails scan-sim scan-sim-broken xcheck xcheck-fails slvt-share slvt-share-fails \
        idle-power idle-power-fails idle-power-gate-open latency latency-fails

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

# scan links and hold buffers of a layout at FF
# The sign-off view is the routed database in shift with its extraction. The repair steps
# are seen as the flow saw them, in the functional SDC with the flow's estimate after the
# tree and after global routing, and their slack at each scan input is set against the
# sign-off view's.
CENSUS := $(BUILD)/census
.PHONY: hold-census hold-census-releases grt-census

# $(1) output folder, $(2) database, $(3) SDC, $(4) chain report, $(5) parasitics setting
define scan_links
	mkdir -p $(1)
	DATABASE=$(2) LIBS="$(FAST_LIBS)" SDC=$(abspath $(3)) CHAINS=$(4) $(5) PARASITICS=$(abspath flow/parasitics.tcl) \
	  PLATFORM_DIR=$(PLATFORM_DIR) OUTPUT=$(abspath $(1)) $(PNR) scripts/scan_links.tcl > $(1)/run.log 2>&1 \
	  || (tail -20 $(1)/run.log; false)
	sed -n '/^scan links:/,$$p' $(1)/run.log
endef

# $(1) output folder, $(2) flow results, $(3) routed database, $(4) extraction, $(5) chain report
define hold_census
	$(call scan_links,$(1)/signoff,$(3),$(SDC_SHIFT),$(5),SPEF=$(abspath $(4)))
	$(call scan_links,$(1)/cts,$(2)/4_cts.odb,$(SDC_FUNC),$(5),ESTIMATE=placement)
	$(call scan_links,$(1)/grt,$(2)/5_1_grt.odb,$(SDC_FUNC),$(5),ESTIMATE=global_routing)
	python3 scripts/hold_margin.py $(1)/cts/si_slack.tsv $(1)/signoff/si_slack.tsv > $(1)/margin_cts.txt
	python3 scripts/hold_margin.py $(1)/grt/si_slack.tsv $(1)/signoff/si_slack.tsv > $(1)/margin_grt.txt
	cat $(1)/margin_cts.txt $(1)/margin_grt.txt
endef

hold-census: $(BUILD)/final/$(TOP).gds
	$(call hold_census,$(CENSUS)/current,$(RESULTS),$(RESULTS)/6_final.odb,$(BUILD)/final/$(TOP).spef,$(ORFS_REPORTS)/scan_chains.txt)

# the hold buffers of a layout by class after global routing and its repair, the last step
# that adds them, so that a change of the tree is judged before detailed routing
grt-census: $(BUILD)/global_route/done
	$(call scan_links,$(CENSUS)/grt_only,$(RESULTS)/5_1_grt.odb,$(SDC_FUNC),$(ORFS_REPORTS)/scan_chains.txt,ESTIMATE=global_routing)

# release 1.4's base (release 1.3's layout) and release 1.2's layout, each rebuilt from its
# commit
# Release 1.2's fix added a flip-flop to a chain and wrote its own chain report, so its
# sign-off view is read with that report, and the repair steps are those of its base.
CENSUS_1.4 := $(RELEASE_BUILDS)/release-1.4/build/flow
CENSUS_1.4_RESULTS := $(CENSUS_1.4)/orfs/results/asap7/$(TOP)/base
CENSUS_1.4_CHAINS := $(CENSUS_1.4)/orfs/reports/asap7/$(TOP)/base/scan_chains.txt
CENSUS_1.2 := $(RELEASE_BUILDS)/release-1.2/build
CENSUS_1.2_FIX := $(CENSUS_1.2)/flow/orfs/results/asap7/$(TOP)/eco/6_final.odb
CENSUS_1.2_BASE := $(CENSUS_1.2)/flow/orfs/results/asap7/$(TOP)/base
CENSUS_1.2_CHAINS := $(CENSUS_1.2)/flow/orfs/reports/asap7/$(TOP)/base/scan_chains.txt
hold-census-releases:
	$(MAKE) --no-print-directory release-layout RELEASE=1.4
	$(MAKE) --no-print-directory release-layout RELEASE=1.2
	$(call hold_census,$(CENSUS)/release-1.4,$(CENSUS_1.4_RESULTS),$(CENSUS_1.4_RESULTS)/6_final.odb,$(CENSUS_1.4)/final/$(TOP).spef,$(CENSUS_1.4_CHAINS))
	$(call scan_links,$(CENSUS)/release-1.2/signoff,$(CENSUS_1.2_FIX),$(SDC_SHIFT),$(CENSUS_1.2)/eco/final/scan_chains.txt,SPEF=$(abspath $(CENSUS_1.2)/eco/final/$(TOP).spef))
	$(call scan_links,$(CENSUS)/release-1.2/cts,$(CENSUS_1.2_BASE)/4_cts.odb,$(SDC_FUNC),$(CENSUS_1.2_CHAINS),ESTIMATE=placement)
	python3 scripts/scan_order_estimate.py $(CENSUS_1.4)/final/$(TOP).def $(CENSUS)/release-1.4/signoff/links.tsv \
	  0 64 128 256 100000 | tee $(CENSUS)/order_estimate.txt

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

# the comparison of two censuses must fail on a table without the census columns
hold-compare-fails:
	mkdir -p $(BUILD)
	! python3 scripts/hold_compare.py tests/cases/hold_table_no_columns.tsv tests/cases/hold_table_no_columns.tsv \
	  > $(BUILD)/hold_compare_fails.log 2>&1
	grep 'lacks the census columns' $(BUILD)/hold_compare_fails.log

# the same on release 1.4's base and on release 1.2, after make hold-census-releases
power-classes-releases:
	$(MAKE) --no-print-directory idle-power BUILD=$(CENSUS)/release-1.4 POWER_NETLIST=$(CENSUS_1.4)/final/$(TOP).v \
	  POWER_DEF=$(CENSUS_1.4)/final/$(TOP).def POWER_SPEF=$(CENSUS_1.4)/final/$(TOP).spef
	$(call power_classes,$(CENSUS)/release-1.4/power/$(GRADE)/netlist,$(CENSUS_1.4)/final/$(TOP).v,$(CENSUS_1.4)/final/$(TOP).def,$(CENSUS_1.4)/final/$(TOP).spef,$(CENSUS)/release-1.4/signoff)
	$(MAKE) --no-print-directory idle-power BUILD=$(CENSUS)/release-1.2 POWER_NETLIST=$(CENSUS_1.2)/eco/final/$(TOP).v \
	  POWER_DEF=$(CENSUS_1.2)/eco/final/$(TOP).def POWER_SPEF=$(CENSUS_1.2)/eco/final/$(TOP).spef
	$(call power_classes,$(CENSUS)/release-1.2/power/$(GRADE)/netlist,$(CENSUS_1.2)/eco/final/$(TOP).v,$(CENSUS_1.2)/eco/final/$(TOP).def,$(CENSUS_1.2)/eco/final/$(TOP).spef,$(CENSUS)/release-1.2/signoff)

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
