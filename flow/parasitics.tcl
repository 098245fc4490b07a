# Wire parasitics

# Start from the platform's layer and via values
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires as M5, where the router puts the tree's trunks; the platform's clock
# value (51 ohm/um) is well above M5's 19 ohm/um and would overstate insertion delay.
set_wire_rc -clock -layer M5

# Give the supply layers M8 and M9 the extraction rules' resistance, without which the
# drop analysis stops (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
