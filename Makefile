TOP := gmp
BUILD := build/flow
NUM_CORES := 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

comma := ,
space := $(subst ,, )

include tools/tools.mk

# sources
RTL := rtl/gmp_pkg.sv $(filter-out rtl/gmp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC := constraints/gmp_func.sdc
SDC_SHIFT := constraints/gmp_shift.sdc

# kit views at the slow corner, LVT first since the first file sets the units
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LIB_KINDS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
             SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(LIB_KINDS)))) \
             $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_128x64.lib
FAST_LIBS := $(subst _SS_,_FF_,$(filter-out $(LIB_DIR)/fake%,$(SLOW_LIBS))) \
             $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_128x64.lib
TECH_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# ports that the functional SDC bounds by set_max_delay alone, with no port delay
BOUNDED_PORTS := core_rst_n scan_en test_mode scan_in* scan_out*

# layout flow
FLOW_FILES := $(sort $(wildcard flow/*))
ORFS_WORK := $(abspath $(BUILD)/orfs)
RESULTS := $(ORFS_WORK)/results/asap7/$(TOP)/base
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=base \
        OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
        SYNTH_NETLIST_FILES=$(abspath $(BUILD)/synth/$(TOP).v)
PNR := $(PNR_EXE) -exit -no_init -threads $(NUM_CORES)

.PHONY: all ci flow-ci synth floorplan place equivalence early check-floorplan check-floorplan-fails \
        picture cts route final FORCE
.DELETE_ON_ERROR:

all: flow-ci

ci: flow-ci
	signoff run signoff/$(TOP).toml --only lock,design,bench

flow-ci: synth floorplan place equivalence early check-floorplan check-floorplan-fails

# A stage's stamp changes only with the content of its inputs, so the stage is redone
# on a change of content, not of dates.
$(BUILD)/stamps/synth: FORCE
	@scripts/stamp.sh $@ $(RTL) $(SDC_FUNC) $(SYNTH_TOOL_FILES) -- $(SLOW_LIBS) $(TECH_LEFS)
$(BUILD)/stamps/floorplan: $(BUILD)/synth/$(TOP).v FORCE
	@scripts/stamp.sh $@ $< $(SDC_FUNC) $(FLOW_FILES) scripts/write_def.tcl scripts/check_logs.sh -- $(ORFS)
$(BUILD)/stamps/place: $(BUILD)/floorplan/$(TOP).def FORCE
	@scripts/stamp.sh $@ $< $(SDC_FUNC) $(FLOW_FILES) scripts/place_report.tcl scripts/check_logs.sh -- $(ORFS)
$(BUILD)/stamps/equivalence: $(BUILD)/place/$(TOP).def FORCE
	@scripts/stamp.sh $@ $(BUILD)/place/$(TOP)_no_scan.v $(RTL) $(EQUIV_TOOL_FILES)
$(BUILD)/stamps/early: $(BUILD)/place/$(TOP).def FORCE
	@scripts/stamp.sh $@ $< $(SDC_FUNC) $(SDC_SHIFT) signoff/$(TOP).toml signoff/$(TOP).limits.toml
$(BUILD)/stamps/check: $(BUILD)/place/$(TOP).def FORCE
	@scripts/stamp.sh $@ $< scripts/check_floorplan.tcl flow/config.mk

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
	cp $(SDC_FUNC) $(RESULTS)/1_2_yosys.sdc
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
	  REPORT_DIR=$(abspath $(@D)) SDC=$(abspath $(SDC_FUNC)) SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) BOUNDED_PORTS="$(BOUNDED_PORTS)" $(PNR) scripts/place_report.tcl > $(@D)/report.log
	cat $(@D)/summary.txt

# equivalence of the placed netlist with the RTL
equivalence: $(BUILD)/equivalence/done
$(BUILD)/equivalence/done: $(BUILD)/stamps/equivalence
	$(call run_equivalence,$(BUILD)/equivalence/work,$(BUILD)/place/$(TOP)_no_scan.v)
	touch $@

# constraints and taps on the placed design
early: $(BUILD)/early/done
$(BUILD)/early/done: $(BUILD)/stamps/early
	signoff run signoff/$(TOP).toml --early $(BUILD)/place/$(TOP).def --out $(BUILD)/early/signoff
	mkdir -p $(@D) && touch $@

# floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/check/done
$(BUILD)/check/done: $(BUILD)/stamps/check
	mkdir -p $(@D)
	DEF=$(BUILD)/place/$(TOP).def LEFS="$(TECH_LEFS)" openroad -exit -no_init scripts/check_floorplan.tcl
	touch $@

# the check must fail on a floorplan with a turned bank and a misplaced pin
check-floorplan-fails:
	! DEF=tests/cases/turned_bank.def LEFS="$(TECH_LEFS)" openroad -exit -no_init scripts/check_floorplan.tcl \
	  > $(BUILD)/check/turned_bank.log 2>&1
	grep -q 'orientation R180' $(BUILD)/check/turned_bank.log
	grep -q 'feat_valid is on the east edge' $(BUILD)/check/turned_bank.log

# picture of the placed design
picture: doc/images/placed.png
doc/images/placed.png: $(BUILD)/place/$(TOP).def scripts/picture.tcl
	DEF=$(BUILD)/place/$(TOP).def LEFS="$(TECH_LEFS)" IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/picture.tcl

# later stages
cts:
	$(ORFS) do-cts
route: cts
	$(ORFS) do-route
final: route
	$(ORFS) do-final
