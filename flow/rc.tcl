# Parasitic estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires as M5, where the tree is routed. The platform's
# average of 51 ohm/um overstates the insertion delay.
set_wire_rc -clock -layer M5

# Give M8 and M9 the extraction rules' resistance. The platform leaves them
# at zero, which stops the grid checks (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
