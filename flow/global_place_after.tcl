source $::env(PROJECT_DIR)/flow/spare_cells.tcl
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl

# Spares come after the stitch, so that no chain takes them, and before the detailed
# placement and the clock tree.
source $::env(PROJECT_DIR)/flow/spares.tcl
