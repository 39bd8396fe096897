# LONG WIRES
# The CHI nets of links 0 and 1 cross up to 350 um of the top, and the stock
# slew repair left them at two or three times the delay of a well buffered
# wire. Every wire is cut to 120 um before setup repair sizes the buffers.
source $::env(GATEWAY_ROOT)/tools/hooks/top_repair_reach.tcl
estimate_parasitics -placement
repair_design -max_wire_length 120

source $::env(GATEWAY_ROOT)/flow/c2c_link/place_repair.tcl
