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

.PHONY: equivalence-fails

# the equivalence check must fail on the placed netlist with the driver of one port inverted
equivalence-fails: $(BUILD)/equivalence/done
	tclsh scripts/change_gate.tcl $(BUILD)/place/$(TOP)_no_scan.v $(BUILD)/equivalence/changed.v feat_ready
	$(call run_equivalence_fails,$(BUILD)/equivalence,$(BUILD)/equivalence/changed.v)
