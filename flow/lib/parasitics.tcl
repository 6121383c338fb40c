# Wire parasitics for estimates before extraction

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform takes clock wires at 51 ohm/um. Trees are routed on M5 and
# above, at about 19 ohm/um, so the stock figure overstates insertion delay.
set_wire_rc -clock -layer M5
