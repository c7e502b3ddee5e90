export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)

export DESIGN_NAME = gmp
export DESIGN_NICKNAME = gmp
export PLATFORM = asap7

# synthesis
# The netlist is synthesized ahead of the flow, so the flow only reads it.
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/flow/synth/gmp.v
# The layout serves both grades and is built at the fast grade's period.
export SDC_FILE = $(PROJECT_DIR)/constraints/gmp_fast_func.sdc

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export MEMORY_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(MEMORY_LEFS)
export ADDITIONAL_LIBS = $(MEMORY_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# floorplan
export CORE_TARGET_UTILIZATION = 52
export CORE_ASPECT = 1.6
export CORE_MARGIN = 2.16
# outline fixed at RTL freeze: 12,989.3 um2 of cells with scan and macros at 52%, aspect 1.6
export CORE_AREA = 2.160 2.160 202.176 127.440
export DIE_AREA = 0 0 204.336 129.600
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/outline.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl

# macros
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# taps and grid
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/pdn_check.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place_after.tcl
export SKIP_REPORT_METRICS = 1

# parasitics
# The platform estimates clock wires at 51 ohm/um, close to M2. The tree is routed on the
# upper layers, so clock nets are estimated with M5 (19 ohm/um) in every stage.
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/parasitics.tcl

# clock tree
# The clock gates stand at the root, so at idle only the tree above them and the ungated
# registers switch. With BUFx12f alone, that tree's 75 buffers took 1.01 mW of the 2.15 mW
# of idle standard-cell power (r008). With three sizes the tree builder takes the smaller
# ones where their load allows: 0.90 mW at idle and 0.7 mW less at full load (r012).
export CTS_BUF_LIST = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_tree_before.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/clock_tree_after.tcl
export CLONE_TCL = $(PROJECT_DIR)/flow/clone.tcl
export FUNC_SDC = $(PROJECT_DIR)/constraints/gmp_fast_func.sdc
export SKIP_CTS_REPAIR_TIMING = 1

# repair
# The memory inputs need 50 ps of hold at every corner, so hold is repaired at both corners
# with some slack in hand.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 15
# setup slack that the first hold repair keeps, so that memory-input hold cells stay off
# the scheduler's address path (a tenth of the fast grade's period)
export MEMORY_HOLD_SETUP_MARGIN = 83

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/pin_access.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route_after.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/pdn_check.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_report.tcl
