# Wire parasitics

# Take the kit's layer and via values
source $rc_script

# Give M8 and M9 a resistance
# The kit leaves them at zero, which stops the grid's drop analysis. The
# values are those of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1

# Estimate clock wires on M5
# The kit's clock estimate is an average over all layers at 51 ohm/um,
# while the tree runs on M5 at about 19 ohm/um.
set_wire_rc -clock -layer M5
