source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire estimate (51 ohm/um) is an average over all layers,
# so the clock nets take the RC of the level's clock layer (CLOCK_WIRE_LAYER).
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
