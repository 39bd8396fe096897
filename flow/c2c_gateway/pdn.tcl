# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and the M5 and M6 mesh feed the top's own cells in the free area.
# M7 crosses the whole die and lands on the links' M6 supply straps.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.50
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# BUMP LAYERS
# M8 and M9 carry supply only. The package's bumps stand on a 40 um grid
# for each rail, VDD at 10 + 40i and VSS at 30 + 40i in both x and y, with
# a 16 um pad. Each bump column gets five M9 straps of its own net, 3.5 um
# apart and all under the pad. M8 alternates the nets every 3 um and carries
# the current sideways from the bump columns. Both layers use the widest
# strap that the deck allows (2 um): each link draws about 0.3 A a rail over
# 0.024 mm2, and with 1.6 um straps 10 um apart the drop on M8 and M9 came to
# several percent. Each group of five is one command, because pdngen drops
# every second strap of a net that separate commands put 3.5 um apart.
# The straps reach the die edge, or pdngen would trim them short of the pads
# in the outer bump rows.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6 -offset 2 -extend_to_boundary
foreach {first net} {3 VDD 23 VSS} {
    add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.5 -pitch 40 -offset $first \
        -nets [lrepeat 5 $net] -extend_to_boundary
}

# The deck wants the V6 and V8 cuts further apart than the default arrays put them.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# LINKS
# The links' supply pins are their M6 straps. The core grid's M7 crosses them,
# so the macro grid needs the connection alone.
define_pdn_grid -macro -cells c2c_link -name links -voltage_domains CORE -halo 0
add_pdn_connect -grid links -layers {M6 M7} -cut_pitch 0.078
