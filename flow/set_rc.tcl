# Wire parasitics for estimates
#
# The platform's layer values stand, but its clock wire estimate of 51 ohm/um
# is far above the clock layers': the tree routes on M4 to M7, and M5 has
# 19 ohm/um. Clock wires are estimated as M5.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
