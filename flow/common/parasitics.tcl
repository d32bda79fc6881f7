source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, but the router puts them on
# M4 to M6, so the estimate takes M5's 19 ohm/um.
set_wire_rc -clock -layer M5
