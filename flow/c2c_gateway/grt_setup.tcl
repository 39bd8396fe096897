source $::env(GATEWAY_FLOW_DIR)/timing_modes.tcl

# CLOCK TRUNKS
# The tree was balanced on M5 wires. Trunks routed on the lower layers came
# out 30 to 40 ps later toward links 0 and 1 and their slices, so trunks
# keep to M5 and above.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-$::env(MAX_ROUTING_LAYER)

# The design keeps the cures of neighbour noise off, as set after the tree.
source $::env(GATEWAY_ROOT)/tools/hooks/top_noise_cures_off.tcl
