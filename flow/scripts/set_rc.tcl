source $::env(PLATFORM_DIR)/setRC.tcl

# the platform prices clock wires at 51 ohm/um, while the tree runs on M5 at 19
set_wire_rc -clock -layer M5
