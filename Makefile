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
CLOCK_SKEW_LIMIT_PS :=
LEVELS := $(TOP) $(TOP)-fast
GRADES := standard fast
VIEW_MODES := func fast_func shift
else ifeq ($(LAYOUT),compact)
BUILD := build/compact
FLOW_CONFIG := flow/compact/config.mk
OTHER_FLOW_CONFIG := flow/config.mk
KEEPOUT_OVERLAPS :=
SDC_FLOW := $(SDC_FUNC)
# skew over every core_clk register at SS on the tree database (Specification, Clock tree)
CLOCK_SKEW_LIMIT_PS := 33.3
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

# RTL and bench files in the order of the design description
DESIGN_JSON ?= design.json
DESIGN_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
MEMORY_MODELS := models/fakeram_256x64.sv models/fakeregfile_128x64.sv
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell

# releases and their commits
# Tags stay in the repository that made them, so every target that reads an earlier release
# takes its commit from releases.csv, and stops where a tag of that release names another.
RELEASE_LIST := releases.csv
RELEASE_BUILDS := build/releases
release_commit = $(or $(shell scripts/release_commit.sh $(1)),$(error release $(1): see the message above))

.PHONY: spare-checks all ci flow-ci synth floorplan place equivalence early check-floorplan check-floorplan-fails \
        picture cts clock-report clone-report global-route route final views signoff own-checks ci-signoff ci-flow FORCE
.DELETE_ON_ERROR:

all: flow-ci

# The function checks of the sign-off command run beside the flow and the own checks.
ci:
	$(MAKE) --no-print-directory -j 4 --output-sync=target ci-signoff ci-flow

ci-signoff: eco-constraints
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage -j 6 --out $(BUILD)/signoff/ci
	signoff run signoff/$(TOP)-fast.toml --only lock,design,bench -j 6 --out $(BUILD)/signoff/ci-fast

ci-flow: flow-ci compact-flow-ci hold-compare-fails equivalence-fails scan-sim scan-sim-broken xcheck xcheck-fails latency latency-fails activation-mutants \
         port-bench port-bench-fails port-mutants port-mutants-fails \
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

# full sign-off of a fresh checkout, both footprints built to GDS
signoff:
	rm -rf build/checkout
	git clone --quiet . build/checkout
	$(MAKE) -C build/checkout eco compact-eco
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
	$(MAKE) --no-print-directory xcheck latency clock-report $(if $(CLOCK_SKEW_LIMIT_PS),clock-report-fails) check-spares check-chains \
	  check-chains-fails
	$(MAKE) --no-print-directory clock-branches tree-power tree-power-fails hold-compare-fails eco-fails

# goals by purpose
include eco/eco.mk
include mk/flow.mk mk/checks.mk mk/reports.mk mk/bench.mk mk/power.mk mk/views.mk mk/releases.mk \
        mk/proofs.mk
