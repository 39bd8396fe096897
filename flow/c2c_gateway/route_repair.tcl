# ROUTED REPAIR
# Hold repair on global routes keeps 40 ps of setup in hand, which left hold
# misses of up to 12 ps after detailed routing, and setup missed by about
# 40 ps on the CHI port legs. Both are repaired on the routed database, with
# the two modes of the route gate still loaded.
source $::env(GATEWAY_ROOT)/tools/hooks/top_routed_repair.tcl
