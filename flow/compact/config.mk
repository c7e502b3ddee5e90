# The compact footprint takes the standard one's settings and changes the outline, the
# period it is built at and what follows from them.
include $(dir $(DESIGN_CONFIG))../config.mk
export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))../..)

# synthesis
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/compact/synth/gmp.v
export SDC_FILE = $(PROJECT_DIR)/constraints/gmp_func.sdc

# floorplan
# 12,989.3 um2 of cells with scan and macros at 60%, aspect 1.6, on the row-pair and site grid
export CORE_TARGET_UTILIZATION = 60
export CORE_AREA = 2.160 2.160 188.352 118.800
export DIE_AREA = 0 0 190.512 120.960
# The row of four bank pairs is 180.24 um long, so the strip west of it is what the core
# leaves, and bank 7 reaches the east edge.
export MACRO_WEST_STRIP = 5.9
# The list buffer stands on the core's south edge, and the bank row one row pair above the
# middle, so that rows and tracks run between the list buffer and the banks.
export BANK_ROW_Y = 41.04
export LIST_BUFFER_Y = 2.16
# Every pin faces a band, none a bank: the list port beside the list buffer, the feature
# port beside the north band, the output split over both bands.
export LIST_PIN_SPAN = 0.04 0.30
export FEATURE_PIN_SPAN = 0.70 0.96
export EAST_PIN_SPANS = 0.04 0.30 0.70 0.96

# spares
export SPARE_COLUMNS = 8

# clock tree
# Release 2.1 took the standard footprint's tree settings, and the tree builder, with no limit
# on skew, spent skew along the floorplan's axis: 45.0 ps over every register at SS by the
# clock report against 33.3 ps on the standard layout, bank 5's memory clock 12.9 ps after
# its write-data registers at FF, the write ports' input registers 22 to 26 ps after the
# reference of the port delays (run m003).
# A limit of 40 ps gives the builder's own balanced tree (33.3 ps by its report, 603 leaf
# buffers, 16.832 mW at full load, run r027 t11); a limit of 30 ps or less builds a deeper
# tree (152 cells above the gates against 64, 17.30 to 17.35 mW, over the bound of
# 16.94 mW, t7 and t13). Sinks go 32 to a leaf at most, as on the standard tree (up to 36),
# against up to 47 without a size, which took 47 more scan-input hold buffers within leaves
# and gates (t1 against t6).
export CTS_SKEW_LIMIT_PS = 40
export CTS_CLUSTER_SIZE = 32
# The router's evening of the standing tree, aimed at 25 ps (flow/clock_tree_even.tcl);
# it leaves the skew by its own figure as it is (47.0 ps) but took 18 functional and 27
# memory-input hold buffers off (t23 against t24).
export CLOCK_TREE_EVEN_SKEW_PS = 25
# The builder leaves the registers that no gate clocks and a few small branches 15 to 21 ps
# ahead of the mean at SS (the u_regs control gate 3 registers, cycle stamps, request
# synchronizer), which set the skew at 46.9 ps (t11). Registers more than 14 ps ahead get
# a buffer: 27.7 ps (t23). At 12 ps the core reset synchronizer took one too and set the
# feature port's spread at 17.2 ps at FF (t21).
export EARLY_CLOCK_PS = 14
# Each bank's memory clock against its write-data registers at FF (flow/memory_clocks.tcl),
# within r024's range of -11 to +1.6 ps with room for routing; the memory gate is clocked
# from the write gate's own net so that the two paths part late (t10: memory-input hold
# buffers 1,236 against 1,442).
export MEMORY_CLOCK_WINDOW_PS = -10 0.5
export CLOCK_FIX_CORNER = fast

# repair
export FUNC_SDC = $(PROJECT_DIR)/constraints/gmp_func.sdc
# a tenth of the standard grade's period
export MEMORY_HOLD_SETUP_MARGIN = 94

# the settings above in the router's own terms
include $(PROJECT_DIR)/tools/flow.mk
export CTS_ARGS = -buf_list "$(CTS_BUF_LIST)" -sink_clustering_size $(CTS_CLUSTER_SIZE) $(CTS_TOOL_ARGS)
