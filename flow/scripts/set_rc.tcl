source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um, which is no layer's value. The tree is routed
# on M4 and above, so estimate it with M5 (19 ohm/um).
set_wire_rc -clock -layer M5
