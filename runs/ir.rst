Static IR drop
==============

The top is fed only from the package's supply bumps, which stand on a 40 um
grid for each rail. The top's grid (``flow/c2c_gateway/pdn.tcl``) carries
their current down to its own rows and to the M6 supply straps of the six
links, and the links spread it further on their own grid. The specification
allows 2.0% of the supply at the top and 1.0% inside the partition, which at
the typical 0.7 V are 14 mV and 7 mV.

Grid
----

=====  ==========================  ==========  =================  ====================================
layer  use                         width um    pitch for one net  joins
=====  ==========================  ==========  =================  ====================================
M1/M2  rails of the top's rows     0.018       0.54               M5 through stacked vias
M5     free area only              0.12        2.16               M6
M6     free area only              0.288       4.32               M7, cut pitch 0.078
M7     whole die, over the links   0.544       10.8               the links' M6 pins, cut pitch 0.078
M8     supply only                 2.0         6 (nets every 3)   M7
M9     supply only, under bumps    2.0         five per 40        M8, cut pitch 0.114
=====  ==========================  ==========  =================  ====================================

M9 has five 2 um straps of a net under each bump column, 3.5 um apart, so
that all lie under its 16 um pad. M8 alternates the nets every 3 um. Both
use the widest strap that the deck allows. The five straps of a column are
one pdngen command, because pdngen dropped every second strap of a net that
separate commands placed 3.5 um apart. M8 and M9 reach the die edge, because
pdngen otherwise trims a strap
at its last via, short of the pads in the outer bump rows. The links' macro
grid only joins their M6 pins to the M7 straps that cross them. The first grid (1.6 um M8 and M9 straps, two of a net
under each bump column, M8 nets every 5 um) was used up to commit
``9e000fc``.

Sources
-------

``scripts/power/bumps.py`` reads the die outline and the M9 straps from a
DEF of the top with its grid, and places VDD bumps at (10 + 40i, 10 + 40j)
and VSS bumps at (30 + 40i, 30 + 40j). It keeps only the bumps whose whole
16 um pad lies inside the L outline, so 183 VDD and 168 VSS bumps. Each
pad becomes fifteen source points, three along each of the five M9 straps
under it (at the bump's y and 6 um either side), as the pad touches those
straps over its width. The script writes the ``sources.VDD`` and ``sources.VSS``
lines of the top's sign-off configuration, and the same points as source
files for OpenROAD::

    python3 scripts/power/bumps.py build/power/top_grid.def \
        --update signoff/c2c_gateway.toml --loc build/power/loc

It fails when a point falls outside the die or off an M9 strap of its net.
Once the top is routed, it should be run again on the final DEF.
It failed on the grid from before this change, whose M9 straps began at
y = 4.2 um and missed the points at y = 4 of the first bump row, and on a
VSS offset of 20 um in place of 30, whose points land between straps.

Currents
--------

Sign-off takes the power from the workload's activity on the final netlist,
which does not exist yet. We estimated it with OpenROAD's ``report_power``
at the typical corner, with placement parasitics and an activity of 0.1 on
every net per cycle of ``clk_core``. Each macro draws 3.0 mW, as in the
specification. The macro's Liberty gives another 7.9 mW at that activity,
which OpenROAD's IR run leaves out. Should sign-off count both, a link draws
about 234 mW, and since the drop scales with the current, the top's VDD
would read about 2.6%, over its limit.

=========================================  ============  ========  ========
instance                                   instances     logic mW  total mW
=========================================  ============  ========  ========
c2c_link, placed                           56,793        59.8      107.8
c2c_link, after the clock tree             74,620        78        126
top's own cells, placed                    72,592        48.5      48.5
top, with six placed links                                         695
=========================================  ============  ========  ========

The top at 695 mW is 2.4 W/mm2 over its 0.294 mm2.

OpenROAD joins all pin shapes of a block to one node at the block's centre
and puts the whole current there. With one such node for each link, the top
read 6.4% of drop, all of it at the link centres. For our runs we wrote a
copy of the partition's abstract in which each of the 25 M6 straps of a
rail is cut into eight pins, so that a link's current enters the top's grid
at 200 points over its area. The partition's own grid spreads its current
at least that well, so the split model is the closer one.

Results
-------

The top was analysed on a copy of the placed top with this grid, and the
partition on copies of the placed database and of the one after its clock
tree, fed at its M6 pins as sign-off feeds it.

==========================================  ====  ========  =====  =======
run                                         rail  worst mV  %      limit %
==========================================  ====  ========  =====  =======
top, placed links                           VDD   8.8       1.26   2.0
top, placed links                           VSS   7.4       1.05   2.0
top, links after the clock tree             VDD   10.3      1.47   2.0
top, links after the clock tree             VSS   8.6       1.23   2.0
c2c_link, placed                            VDD   22.3      3.19   1.0
c2c_link, placed                            VSS   20.8      2.97   1.0
c2c_link, after the clock tree              VDD   39.2      5.59   1.0
c2c_link, after the clock tree              VSS   37.1      5.30   1.0
==========================================  ====  ========  =====  =======

At the top the worst pins are those of ``u_link5`` near the right edge,
where the last VDD bump column stands 42 um inside the die, and those of
the bottom edge for VSS. The top's own cells reach 7.2 mV.

Grids that we tried, with the placed links' 107.8 mW each:

==================================================  ========  ========
grid                                                VDD %     VSS %
==================================================  ========  ========
before this change, M8 in pairs of one net          2.08      2.13
M8 nets every 10 um, M7 every 10.8 um               1.94      1.30
the same with M7 every 5.4 um                       1.81      0.97
the same with bumps at 16 and 36 um                 1.92      1.93
M8 nets every 5 um (chosen)                         1.26      1.05
M8 nets every 5 um, VDD strap first                 1.07      1.36
M8 nets every 5 um and M7 every 5.4 um              1.24      0.75
==================================================  ========  ========

The grid from before this change put both M8 straps of a net under its bump,
so each M7 strap was fed at alternate gaps of 10 and 30 um, and it missed
the limit on both rails. M8 carries the current sideways from the bump
columns, and doubling it took the most off. Halving the M7 pitch gained
little at VDD and would take another 10% of M7, the top's last signal layer,
so M7 stays at 10.8 um.

The partition
-------------

The partition misses its 1.0% by far. Its worst pins are few, strong
clock drivers at one spot: the clock gates of the descriptor gates in
``u_rx_reassembly`` before the tree, the ``clkbuf_macro_west`` buffers after
it. The macros themselves read 17.6 mV (2.5%) placed and 20.8 mV after the
tree, while 99% of the cell pins stay under 5.4 mV. The partition's grid
feeds its rows from 0.12 um M5 straps every 5.4 um with no M2 rails, and the
macros' M4 bars from the same straps. It needs a denser mesh (M2 rails as
at the top, wider or closer M5 over the macro columns) before sign-off.

Routed top
----------

Sign-off's ``ir`` check on the routed top of commit ``801ea6f`` read 10.1%
on VDD (70.6 mV) and 9.2% on VSS, at the links' centres. Its current file
(``ir/VDD.current.csv``) shows how it loads a hardened block. Of link 5's
0.296 A, 0.225 A entered the link's M6 pins through the V6 stacks of the M7
strap at x = 1001.0 um, the one nearest the link's centre, and the rest
through the next strap at x = 1011.8 um. The link's other 390 or so V6
stacks carried almost nothing. So the figure measures each link as a line
load of 0.3 A down its middle, which the partition's own grid spreads over
its 0.024 mm2. We list this as a tool limitation in signoff/pending.

The same run showed a second, real fault. With the links at no current
(sign-off found no partition run under build/ at first), the top's own cells
read 36.2 mV (5.2%) on VDD, all on the rail at y = 0.27 um between x = 750
and 880 um. The container ports stand 0.4 um into the die on M4 and M5, so
pdngen placed no M2-to-M5 via stack on that rail under them, and the two
rows that share it were fed along M1 from up to 60 um away. The floorplan
now leaves those two rows out.

Own check
---------

``scripts/power/ir_grid.py`` (``make ir-top``, in CI) stands in for the
sign-off figure. It builds the VDD and VSS networks of the top's M6, M7,
M8 and M9 straps and the V6, V7 and V8 arrays from the final DEF, places
the partition's M6 pins at each link, holds the bump points of the sign-off
configuration at the supply, and solves by conjugate gradients. Each link
draws its whole sign-off power (205.6 mW) spread along its pins, and the
top's cells draw the rest of the top's sign-off power spread over the free
area at the nearest top M6 node. Sheet resistances come from the platform's
``setRC.tcl`` (M6 0.380, M7 0.401 ohm/sq, M8 and M9 taken as M7), with 8.2,
8.2 and 6.3 ohm for a V6, V7 and V8 cut. The partition's own worst drop
(0.92%, from its whole sign-off run) is added at the link pins. A rail over
2.0% exits 1, and any fault (missing section, unparsed line, a source off
its strap, no path to a bump, no convergence) exits 2.

=====================================  ====  ===========  ============  ==========
layout                                 rail  grid worst   with block    worst link
=====================================  ====  ===========  ============  ==========
``801ea6f``, 1.6 um M8 and M9          VDD   22.4 mV      4.12%         u_link5
``801ea6f``, 1.6 um M8 and M9          VSS   15.5 mV      3.14%         u_link2
``b682f8b``, 2 um M8 and M9            VDD   13.3 mV      2.82%         u_link5
``b682f8b``, 2 um M8 and M9            VSS   8.9 mV       2.19%         u_link2
=====================================  ====  ===========  ============  ==========

With ``--centre-load``, which puts each link's current on the M7 column
nearest its centre as sign-off does, the script read 52.1 mV at link 1 on
the ``801ea6f`` layout, where sign-off read 70.6 mV. For the same load the
script reads about three quarters of sign-off's figure, so its figures lean
optimistic, and a pass near the limit would not be trusted. The worst VDD pins are at link 5's east end: the
last VDD bump column stands at x = 1050 um, 37 um short of the link's edge,
and only M8 carries current east of it. Links 0 to 4 read 5.0 to 6.9 mV.

It was seen failing on bad inputs: a DEF with the M8 wires removed (exit 2,
a link pin strap with no path to a bump), 2,000 mW a link (exit 1, 30.8%),
a configuration with the source lines cut away (exit 2), and each layout's
DEF with the other layout's bump points (exit 2, a point off its strap).

Not checked
-----------

* M1 to M5 of the top, and the partition's own grid, are not in the own
  check: the first is left to sign-off's figure for the top's cells, and the
  second is the partition's own run, added as a number.
* Current density was not judged.

Segmented supply pins
---------------------

Sign-off's solver puts a hardened block's current on the middle of each of
its supply pin shapes. The partition's abstract gave each rail as 25 whole
M6 straps, so every link drew its 0.29 A at the M7 column over its centre,
and sign-off read 7.7%. The partition's own grid feeds its M6 straps over
their whole length, so the abstract now gives each strap as segments of
about 10.8 um, one top M7 pitch (commit ``7815f3d``). The metal is the same.

The first try cut every strap into 16 equal segments. The top's grid then
lost 250 of its V6 vias over links 2 and 5, where an M7 strap of the same
net crossed a cut, and pdngen placed no via across it. The cuts now lie
midway in the widest gap between the M7 straps of each net over the six
placements, 1.44 um from the nearest, and the top's grid has its 11,169
full V6 vias again. The routed top's DEF is then the same as that of commit
``624c1b7``, and so are its timing and its equivalence with the RTL.

We replayed sign-off's analysis (the same solver, layer resistances, sources
and instance powers) on the routed top before the whole run, and the whole
run on commit ``96ad42b`` then gave the last row:

==========================================  ============  ============
abstract                                    VDD           VSS
==========================================  ============  ============
whole straps, replay                        7.73%         not run
whole straps, sign-off on ``624c1b7``       7.70%         7.62%
16 equal segments a strap, replay           0.89%         0.69%
cuts between M7 straps, sign-off            0.94%         0.60%
==========================================  ============  ============

The solver still reports one voltage for each link, taken over all its pins
together, so its figure is not the drop at a link's far pins. The project's
check (``make ir-top``) solves every pin on its own. It used to add the
partition's own 0.92% to the grid's drop and hold the sum to the top's
2.0%, which counted the partition's share twice. It now holds the grid's
worst node to 2.0% and the worst link pin plus the partition's drop to the
3.0% of the specification (commit ``98262f5``):

=====  ===========  ===========  =========================
rail   grid worst   with block   worst place
=====  ===========  ===========  =========================
VDD    1.90%        2.82%        u_link5, east end
VSS    1.27%        2.19%        u_link2, bottom edge
=====  ===========  ===========  =========================

Both rails pass, but VDD has only 0.1% in hand at link 5's east end, where
the last VDD bump column stands 37 um inside the link's edge.

