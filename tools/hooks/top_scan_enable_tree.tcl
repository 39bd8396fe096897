# SCAN ENABLE TREE
# The functional mode holds scan_en at 0, and buffering leaves a net under
# case analysis as it is, so the router's repair is told to buffer such
# ports too. The routed wires run on lower layers than the placement
# estimate: with a fifth of the slew limit in hand, three pins still came
# out at up to 333.5 ps against 320 ps at SS, so three tenths are kept.
repair_design -case_ports -slew_margin 30
