# The platform gives M8 and M9 no resistance, which stops the grid analysis, so they get
# the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# every shape and supply pin joined to the block pins
check_power_grid -net VDD -error_file $::env(REPORTS_DIR)/grid_VDD.rpt
check_power_grid -net VSS -error_file $::env(REPORTS_DIR)/grid_VSS.rpt
