Partition clock tree and routing
================================

The partition now runs from synthesis to GDS in about two minutes of flow
stages (``make route-link``), so each fix below was judged on a whole route.
Figures are from commit ``c27151a`` unless a row says otherwise.

Clock tree
----------

The register tree is built on BUFx12 cells. The sixteen macros leave the
clock net before the tree is built and hang on a branch of their own from
the clock port: a BUFx24 at the port, a BUFx16f for each column and a
BUFx16f beside each macro, because the two clock pins of a macro load 50 fF.
Three BUFx12 at the port then delay the register tree, since the branch's
long wires to the edge columns made it nearly as slow as the tree at FF.

Tries, judged by ``scripts/clock_report.tcl`` with placement estimates:

=========================================  =================  =================
macro branch                               lead at FF (ps)    lead at SS (ps)
=========================================  =================  =================
balanced with the registers (stock tree)   0                  0
one BUFx12 per column from the port        not measured       about 200, write data -8 ps setup
port, column and macro buffers             6                  55
the same, register tree behind 3 buffers   52.6               135
=========================================  =================  =================

Final layout, extracted (``make clock-link`` with the final SPEF):

========  ==========  ======  ============  ===========  =========  =========
corner    clock       sinks   latency ps    skew ps      slew ps    macro lead
========  ==========  ======  ============  ===========  =========  =========
FF        clk_core    21,498  190 to 226    36.2         28.1       52.0 ps
FF        clk_ring    65      54 to 56      2.6          10.4
SS        clk_core    21,498  317 to 373    55.8         40.4       133.7 ps
SS        clk_ring    65      95 to 97      2.1          17.1
========  ==========  ======  ============  ===========  =========  =========

The lead is the registers' mean latency less the latest macro clock pin. The
earliest register leads the latest macro pin by 38.3 ps at FF, so review
finding R11 is met on the mean and 1.7 ps short on the extremes.

Hold and setup repair
---------------------

Every shift path runs from one flop's QN to the next one's SI, so hold
repair after the tree is mostly scan. At a 10 ps margin it took 20,800 hold
buffers (10% of the cell area), at 5 ps 17,502 after the tree and 1,266 on
global routes. The cap on hold buffers is raised to 40% of the cells.

Three clock gates missed setup at SS after the tree, because they sit high
in the tree and their enables came straight from CHI ports. Copying gates,
waiting for late inputs and skew on purpose in the tree builder changed
nothing, so the RTL was changed (commit ``464e7ca``): the TX input registers
load whenever ready and the RX front entry has a data enable.

The flow's own timer read the routed block 1.5 ps short of setup where
sign-off passed, so setup is repaired to a 5 ps margin.

Routing, grid and checks
------------------------

=====================================  ============================
figure                                 value
=====================================  ============================
cells, routed (no fill)                76,366 (3.9% SLVT)
utilization, routed                    75.8% of the core
global route                           44.8% usage, 127 edges over by 4 tracks at most
detailed route                         0 violations, 0 antenna violations
own slack, SS setup / SS and FF hold   +0.41 ps / +1.79 ps
=====================================  ============================

The global route's last overflow lies in pin-access gcells at the CHI pin
row on the top edge and at the east macros' pin edge, and the detailed
router closes it in every run. We started detailed routing with it because
a whole route takes about a minute here.

Static IR drop at sign-off, against 1.0%:

===============================================  =======================
grid                                             VDD and VSS
===============================================  =======================
M1 rails, M5 and M6 straps                       5.42% and 5.22%
M2 rails added, M5 over the macros 4x denser     2.31% and 1.22%
macro clock buffers apart                        1.31% and 1.20%
buffers one or two strap pitches off row ends    see the sign-off record
===============================================  =======================

Every worst point was a macro clock buffer at a row's end beside the macro
halo, which is fed through the rails alone from the next M5 strap. The rest
of the block stays under 7 mV (1%).

The scan port buffers were first named after their ports, and the brackets
broke the parasitics file's name map, so sign-off could not run power and
IR. They are now named ``scan_out_N_buffer``. The V1 corner-spacing markers
of the sign-off DRC went away with the M2 rails (runs/drc.rst).
