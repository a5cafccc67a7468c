# Wire estimates of the platform, with clock wires on M5
# The platform's clock value (51 ohm/um) is well above M5's, where the tree is
# routed, and would make the tree deeper than it needs to be.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
