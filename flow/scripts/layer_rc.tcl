# Wire parasitics for estimates (LAYER_PARASITICS_FILE)

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires on the layer of the tree's upper levels
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# M8 and M9 have no resistance in the platform, which stops the drop analysis. These are the values
# of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
