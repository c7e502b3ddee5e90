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

# clock tree and repair
export FUNC_SDC = $(PROJECT_DIR)/constraints/gmp_func.sdc
# a tenth of the standard grade's period
export MEMORY_HOLD_SETUP_MARGIN = 94
