source $::env(PLATFORM_DIR)/setRC.tcl

# clock nets on M5
set_wire_rc -clock -layer M5
