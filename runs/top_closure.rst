Top setup closure
=================

The routed top of commit ``3e6f991`` missed setup at SS by 140.3 ps in
sign-off. The failing ends fell into three groups, read from the sign-off
report and from the router's table of failing paths on the routed database:

- The input valid of every slice reached its 64 or 320 payload enables, so
  a valid from a port crossed an AND, an OA21 and a buffer tree before the
  multiplexers. These missed at every link, by 45 to 113 ps.
- The CHI port legs of links 0 and 1 ran 250 to 300 um from the port to the
  mid-way slices, at 600 to 1,200 ps/mm against 360 ps/mm for a well
  buffered wire, and the slices' D pins carried hold buffers on the flit
  paths.
- Every port leg loses 60 to 90 ps to the 5% clock derate on about 650 ps of
  latency, because the budget counts from the mean arrival and the input
  paths get no credit for the shared tree.

Runs
----

Each run went to global route (``make grt-top``) on the same routed
partition views, and was judged there. Figures are the flow's own GRT
report, func mode at SS.

===  ==============================================  ========  =========  ========  ===========
run  change                                          WNS ps    TNS ns     overflow  hold buffers
                                                                                    after tree
===  ==============================================  ========  =========  ========  ===========
A    slice output entry loads when free; wires cut   -145.1    -165.8     102       31,506
     to 120 um; setup repair past the worst end
B    port slices on links 0 and 1; regions at 0,     -109.7    -112.2     924       41,831
     30 and 65% of the path
C    regions span the port's third; clock trunks     -66.1     -53.2      146       42,925
     on M5 and up; gates claimed by fewest levels
D    hold repair keeps 40 ps of setup                -44.4     -39.9      148       30,450
E    payload multiplexer with the ready last (RTL),  -63.3     -59.8      70        36,846
     taken back
===  ==============================================  ========  =========  ========  ===========

- A moved the worst ends to the receive ready of links 0 and 1, and the
  tree's skew rose from 35 ps after the tree to 103 ps at global route,
  because trunks routed on the lower layers came out late toward the
  upper-left regions.
- B's overflow lay in the regions, where the wires toward the ports crossed
  22 um tall boxes in the middle of each port's third.
- C first let a port slice claim every gate it shared with the slice behind
  it. That pulled the mid-way slices' multiplexers into the port region
  (4,249 cells), and the run was stopped at the floorplan. The rule that
  stands gives a gate to the slice that reaches it through the fewest gates.
- Without a setup margin, hold repair had padded the D pins behind the
  slices' multiplexers, so the select paths lost up to 450 ps of buffers.
- E left the receive ready paths where they were (synthesis rebuilt the same
  cone) and moved the clock tree, so the RTL change was taken back.

Run D routed (run F, the same inputs through detailed routing) gave func SS
setup -41.3 ps (TNS -31.1 ns) and hold -12.2 ps at SS and -9.3 ps at FF by
the flow's route report, with the clock tree at 597.5 to 643.1 ps (skew
45.6 ps) at SS.

Repair on the routed database
-----------------------------

The detailed route stage now repairs setup and hold on extracted parasitics
with both modes loaded (commit ``801ea6f``). One round was kept and the
next was undone for too little gain:

::

    Routed: setup slack -40.981, total -30790.033, hold slack -12.415
    Round 1 kept: setup slack -36.311, total -27244.098, hold slack 3.448

The flow's route report on that layout reads func SS setup -36.4 ps (TNS
-26.4 ns) and hold +17.9 ps at SS and +3.5 ps at FF, for 9,321 hold
buffers, and sign-off reads setup -42.7 ps (2,058 of 37,858 endpoints) with
hold met everywhere. Flat timing of the same layout (``make flat-timing``)
gives func SS setup -53.5 ps and FF hold +1.8 ps.

A trial that kept a fifth of the slew limit in hand on the ``scan_en`` tree
and ran the routed repair's design pass on ports under case analysis gave
setup -40.2 ps by sign-off, but 139 pins over the slew limit against 94,
and was not kept.

Slew on the scan enable tree, hold at FF
----------------------------------------

Sign-off on the ``801ea6f`` layout found 94 pins of the ``scan_en`` tree
over the 320 ps slew limit at SS, up to 377.7 ps at an INVx1 that drove six
SE pins over 155 um of routed wire. The flow times nothing behind a port
under case analysis, so its repair never sees those slews. The tree is now
built without INVx1, INVx2 and BUFx2 and with 30% of the slew limit in hand
(commits ``f58f0b0`` and ``b682f8b``). A trial with 20% in hand left three
pins at up to 333.5 ps, and its routed repair, aimed 3 ps high on hold,
left two FF hold misses of 0.9 ps that the flow read as +6.0 ps, so the
routed repair now aims 10 ps high.

=======================================  ==========  =========  ==========  ===========
layout                                   setup ps    setup      hold FF ps  slew pins
                                         (sign-off)  endpoints  (sign-off)  over, SS
=======================================  ==========  =========  ==========  ===========
``801ea6f``                              -42.7       2,058      met         94
trial: 20% in hand, hold aimed 3 ps      -36.4       739        -0.9        3
``b682f8b``: 30% in hand, hold 10 ps     -32.2       845        -2.4        3
=======================================  ==========  =========  ==========  ===========

The trial's figures come from ``signoff run --only electrical,slack`` on a
build with six threads, not kept, and the last row from the whole sign-off
run on the ``b682f8b`` layout. The flow's own report on that layout reads
func SS setup -45.7 ps (TNS -31.2 ns) and hold +24.4 ps at SS and +9.6 ps
at FF.

The wider slew margin did not reach the last three pins (``load_slew13198``,
``load_slew13203`` and ``load_slew12967``, up to 327.2 ps). All three sit on
one net that a BUFx2 from the placement repair (``load_slew13161``) drives
to 26 pins, which the tree's pass left alone. Also, hold at FF
now misses by 2.4 ps on 20 CHI transmit inputs into the port slices of
link 1. On the worst of them (``chi1_tx_snp_valid``) the flow reads
+10.4 ps. The difference lies in the clocks: sign-off takes the budget from
another register near the mean (3.4 ps earlier), and puts the capture
register 7.2 ps later. Both misses are small enough for an ECO on the
routed database (hold buffers on the 20 D pins, a larger cell for
``load_slew13161``), which is the next step.

A second trial, not kept, tested two fixes on that layout with
``signoff run --only electrical,slack``:

- The tree's buffers and inverters set don't-touch right after it is built,
  so that timing repair cannot shrink them. ``load_slew13161`` stayed a
  BUFx8, and the electrical check passed in both modes.
- The routed repair aimed 16 ps high on hold. It added about 19,000 nets of
  hold buffers in its first round and still left hold at FF at -5.3 ps on
  60 endpoints (the receive ready of link 3 into its slice), with setup at
  -36.6 ps. A flow-wide hold margin is the wrong tool for a gap that only
  the port budgets show.

The don't-touch fix is ready for the next layout. It was not committed here,
because the layout that had the whole sign-off run must stay the one that
the flow builds.

Kept tree and a hold margin on the port inputs
----------------------------------------------

Commit ``624c1b7`` takes both fixes into the flow in a form that acts only
where sign-off found the misses:

- The ``scan_en`` tree is set don't-touch as soon as it is built, before
  the timing repair after the tree, as in the second trial.
- The routed repair sees the CHI and container inputs 10 ps early in both
  modes, through their minimum input delay, and the budget is restored
  before the constraints are written. Register-to-register paths keep the
  common 10 ps.

Sign-off (``signoff run --only electrical,slack`` on that layout, 8 threads)
then passed the electrical check and met hold at every corner. The worst
hold path is ``chi2_tx_rsp_flit[42]`` into ``u_slice2_tx_rsp.skid_data[42]``
at FF, which already has a hold buffer:

::

    func FF  hold   +0.4 ps   chi2_tx_rsp_flit[42] -> u_slice2_tx_rsp.skid_data[42]
    func SS  setup -35.5 ps   chi0_rx_dat_ready -> u_slice0_rx_dat.main_data_n[43]
             743 of 37871 endpoints miss, by 11.62 ns in all

=======================================  ==========  =========  ==========  ===========
layout                                   setup ps    setup      hold FF ps  slew pins
                                         (sign-off)  endpoints  (sign-off)  over, SS
=======================================  ==========  =========  ==========  ===========
``b682f8b``                              -32.2       845        -2.4        3
``624c1b7``: tree kept, ports 10 ps      -35.5       743        +0.4        0
=======================================  ==========  =========  ==========  ===========

The port margin gave far less than it asked for (+0.4 ps where about
+7 ps was expected). Timed at FF alone on the flow's own extraction, the
worst path reads +4.7 ps, so with the margin it stood at -5.3 ps against the
repair's aim of +10 ps: the repair reported hold checks that it could not
mend within its margin, and its fourth round was undone. The flow's route report reads func SS
setup -47.7 ps (TNS -28.5 ns) and hold +20.6 ps at SS and +5.4 ps at FF,
the latter on shift paths. Flat timing of this layout (``make
flat-timing``) reads func SS setup -42.4 ps and FF hold +1.8 ps, inside the
partition. Global routing overflowed by 577 tracks (82 on ``b682f8b``),
none of them in the window at the notch's corner, and detailed routing left
only the 10,922 markers between the CHI pins and the notch.

All 743 setup misses are ready inputs of ports 0 to 2 into their receive
slices (323 on ``chi0_rx_dat_ready``, 276 on ``chi1_rx_dat_ready``, 83 on
``chi2_rx_dat_ready``, 57 on the other channels), and four are the 32-bit
event counters of ``u_top_regs`` (up to -28.2 ps), whose launch register
is clocked 84 ps after the capture register once the derate is applied. On
the worst ready path the capture register is clocked 79 ps before the
mean-arrival register that the budget counts from.

Useful skew and the ready selecting last
----------------------------------------

These runs of 2026-12-24 start from the layout of commit ``624c1b7`` (the
DEF that the whole sign-off run on ``96ad42b`` read) and are all trials; none
was kept.

Where the ready leg's time goes. The router's own table of failing paths on
that routed database (its extraction, func SS) splits the worst path,
``chi0_rx_dat_ready`` into ``u_slice0_rx_dat.main_data_n[43]``, as follows:

==================================  ========
share                               ps
==================================  ========
port budget (CHI, from the mean)    345.0
clock, capture against reference    90.5
uncertainty                         21.0
library setup                       22.0
logic, 5 gates                      111.9
buffers, 5                          108.1
wire (152 um, 320 ends)             34.8
other                               4.4
slack                               -47.7
==================================  ========

Room for useful skew. A timing session of its own (openroad, sign-off's
SS and FF extractions of the whole run on ``96ad42b``, the func constraints,
derates set to 1 for the clock arrivals) read the mean clock arrival at
603.2 ps at SS and 371.3 ps at FF, and the clock arrival, setup and hold
slack of each register of the receive and port slices of links 0 to 3.
The 739 register ends that miss setup already sit up to 16 ps after the
mean at SS. Delaying each one's clock by its miss over 0.95 would close it
and leaves its output leg and its hold at FF in hand (the worst end,
``main_data_n[43]``, has 113.9 ps on its output and over 100 ps of hold),
but sign-off's clocks check holds registers on port paths within 5% of the
period (34.5 ps) of the mean at every corner. For 314 of the 739 ends that
window leaves less room than the miss needs at SS: 18.8 ps against 37.0 ps
at ``main_data_n[311]``. At FF the window leaves room for all. Useful skew
can therefore take part of the miss but not all of it.

=====  ==============================================  ==============  ============  ========
trial  change                                          setup ps        TNS ns        hold FF
                                                       (SS, func)                    ps
=====  ==============================================  ==============  ============  ========
A      tree built with 35 ps of useful skew within     -97.0 after     4,263 ends    
       50 ps of skew                                   the tree        miss
B      routed repair as before, then the router's      -47.6           -28.5         +2.5
       clock-tree repair with 35 ps of useful skew,
       then three rounds for any gain
C      ready selects last in every slice, the select   -78.9 (GRT)     -35.9         +0.8
       kept whole by synthesis
D      as C, in the 24 receive slices only             -63.8 (GRT)     -3.3          -1.2
D      routed, the flow's report                       -56.0           -6.9          +10.0
D      routed, sign-off slack and electrical           -71.6           -29.8         +8.0
E      as D, on ports 0 to 2 only, the select given    none: global
       both polarities of the ready                    route stopped
=====  ==============================================  ==============  ============  ========

For comparison the kept layout reads -74.1 ps (TNS -63.6 ns) at global route
by the same report, -47.7 ps routed and -35.5 ps (743 ends, 11.6 ns) in
sign-off.

- A's tree came out with 73.5 ps of skew, and global routing ended with
  congestion, so the run was stopped there.
- B's clock-tree repair changed 154 clock cells and gained nothing, and all
  three later rounds were undone for too little gain.
- C and D put the output entry's load under a select of its own:
  ``out_ready ? next : (main_valid ? held : next)``, with the last select a
  module that synthesis keeps whole, so that the ready reaches one gate of
  each bit (55,995 cells against 45,454). The ready leg's logic fell from
  111.9 ps in 5 gates to 33 to 49 ps in one. In C, the transmit slices'
  flit inputs then passed three levels before the select and missed by up
  to 78.9 ps, so D kept the old form there.
- D passed the testbench (742.4 Gb/s, latencies 5 and 6 cycles), coverage
  (99.5% of lines, 97.5% of branches), the mutants and the equivalence check
  of the routed netlist, and sign-off's electrical check, and port 0's ready
  no longer missed. But sign-off read setup -71.6 ps on 3,621 of 37,861
  ends (29.8 ns in all): the container input ``c2c5_rx_data[403]`` into
  link 5 (-71.6 ps, behind a delay cell as its port buffer and two hold
  buffers), the ready of port 5 into its receive slice (-41.3 ps on 320
  ends, where hold repair put two buffers ahead of the select, since that
  slice sits by its port and its leg needs hold delay at FF), the flit
  inputs of port 2 (-45.4 ps) and still the ready of port 1 (-22.6 ps on
  159 ends). D was taken back.
- In D the select took one polarity of the ready and built the other behind
  an inverter, so the ready passed two inverters and four buffers before the
  last gate (245 ps to the D pin on port 1). E gives the select both
  polarities from outside the kept module, so that each gets a tree of its
  own, and keeps the old form on ports 3 to 5, whose legs are short and
  need hold delay. Synthesis gave 44,490 cells (45,454 before), and the
  testbench passed. But the global route overflowed by 16,020 tracks in the
  band along the bottom edge that holds the container ports' buffers, where
  hold repair after the tree had put 4,989 buffers against 2,535 in the kept
  layout, and the flow stopped there. The tree is built anew for each
  netlist, and the container inputs' hold into the links follows the links'
  clock pins against the mean arrival, so a change far from the ports moved
  their hold. E was not taken further.

Where trial E left it
---------------------

The receive ready of every link and the receive flit outputs of links 0 to
2 are the last setup misses. Their port legs lose 60 to 90 ps to the derate
alone, and a ready fans out to 320 multiplexers. Useful skew is bounded by
the port window, the tree builder's and the router's own skew gave nothing,
and a ready that selects last cut its logic but moved the misses to other
legs (trials A to E above). Closing them needs a shorter top clock, so that
the derate costs less, the select of trial D on the long legs of ports 0 to
2 alone together with a fanout tree of its ready built by hand, or a receive
slice whose payload is gated by a clock gate that the tree places beside its
registers.

SLVT and useful skew on the routed top
--------------------------------------

These runs of 2026-12-25 start again from the synthesis netlist of commit
``624c1b7`` (unchanged since) and end in the flow of commit ``e8594a0``.

Until then every cell of the top was LVT, though the specification allows
up to 35% SLVT (the partition has 3.9%). A timing session of its own on the
routed database of commit ``624c1b7`` (the router's session, its
extraction, func SS) loaded the SLVT views beside the LVT ones and let
setup repair exchange cells for their SLVT twins alone, which have the
same footprint and pins, so that nothing moved and no wire changed: 1,069
cells changed, and setup went from -47.7 ps (TNS -28.5 ns) to -6.8 ps
(TNS -0.12 ns, 61 ends on ``chi0_rx_dat_ready``) with hold at FF unchanged
(+5.4 ps). That made SLVT the next step, in these runs through detailed
routing:

===  ==================================================  ===========  =========  ==========  ===========
run  change                                              flow, setup  TNS ps     sign-off    sign-off
                                                         ps (routed)             setup ps    ends
===  ==================================================  ===========  =========  ==========  ===========
S1   SLVT loaded, barred except in the routed repair     -17.5        -5,743     -13.4       623
S2   SLVT free in every repair                           -14.6        -970       -8.2        52
S3   S2, SLVT twins of the flops that still miss, and a  -12.4        -359       -5.9        14
     second routed repair (``e8594a0`` without skew)
X2   S3 and a delay buffer ahead of the leaves of late   -12.3        -89        -6.8        6
     registers, 2 ps beyond the flow's miss
X3   as X2 with no guard beyond the flow's miss          -5.6         -21        -3.6        1
     (``e8594a0``)
===  ==================================================  ===========  =========  ==========  ===========

The flow's figures are its routed repair's own (func SS), sign-off's are
from ``signoff run --only slack,electrical`` on each layout (the electrical
check passed on all five, and hold at FF was +4.8, +8.2, +8.2, +6.2 and
+6.1 ps).

- S1 barred SLVT from every repair but the routed one, by the flow's list
  of barred cells. Setup repair's exchanges of threshold voltage pass that
  bar, so 80 SLVT cells came in by placement already; the routed repair
  left 1,000 SLVT cells. The global route overflowed by 150 tracks against 577.
- S2 let every repair use SLVT, as the partition does. Setup at the route
  gate came to -34.2 ps against -73.4 ps in S1, and 14,988 cells
  were SLVT after routing.
- No repair sizes a register, and the misses of S2 ended at LVT flops. In
  S3 each flop whose D pin misses setup at SS after the routed repair gets
  its SLVT twin (242 flops: about 4 ps less setup time and 10 ps less
  clock-to-output at SS), and a second routed repair mends the hold this
  takes. A run of the same flow with that repair's extra rounds
  (``-more_rounds``) gave the same layout to the picosecond.
- The registers at the last misses of S2, 47 of 49 of them in the receive
  data slice of port 0, were clocked between 4 ps before and 12 ps after the mean arrival, with
  58 ps or more in hand on the paths that they launch and 20 ps or more of
  hold at FF, read in sign-off's own extractions of S2 in a session of
  openroad with the derates set to 1. A smaller leaf buffer at the same
  place would clock them later, but on the S3 database BUFx8 was the
  smallest that kept the clock slew at its loads under 55 ps at SS, for
  about 5 ps. X2 and X3
  instead put a delay buffer (BUFx2, BUFx3, BUFx4 or BUFx4f, the least that
  covers the leaf's miss) beside each such leaf, ahead of its input, and
  take it out again unless every load stays within 28 ps of the mean at SS
  and FF, keeps 15 ps on the paths it launches and 10 ps of hold at FF, and
  sees at most 65 ps of clock slew at SS (flow/c2c_gateway/route_skew.tcl).
  The router legalizes the new buffers and routes their nets and the
  leaves' parent nets again. X2 left the worst leaf as it was: the one
  buffer that covered its miss and guard took 10.4 ps of hold at FF where
  8.7 ps was free (read in a session of its own on the S3 database). X3
  drops the 2 ps guard, since sign-off read these ends 4 to 6 ps better
  than the flow on S1 to S3, and buffered 15 of 26 leaves, each 14.0 to
  15.4 ps later at SS and 7 to 9 ps at FF. The registers on port paths then
  stood at most 20.5 ps from the mean by the flow's report.
- The last miss in sign-off, ``chi0_rx_req_ready`` into
  ``u_slice0_rx_req.main_data_n[31]`` (-3.6 ps), is not among the ends
  that the flow reads as missing, so the skew step does not see it.

The flow's route report read the CHI output ports of X2 and X3 at up to
-43.4 ps, where the flow's routed repair read nothing worse than -12.3 ps
and sign-off met them. Its session read the constraints, which pick the
register that the port budgets count from, before the parasitics. Reading the
parasitics before the constraints and again after them (for the loads that
the constraints set), the report of X3 reads -3.5 ps, and that order is now
the report's (commit ``e8594a0``).

The whole sign-off run on this layout (record Sign-off runs) reads the same
-3.6 ps on one endpoint, with hold +6.1 ps at FF and the clocks check
passed. Flat timing of the same layout (``make flat-timing`` on a build of
commit ``dddf1b1``) reads func SS setup -27.0 ps, all of it on CHI output
ports (``chi2_tx_snp_ready``, ``chi0_rx_dat_flit``), which sign-off meets;
why flat timing's port budgets read these legs lower was not established.
Its FF hold reads +1.8 ps, inside the partition, as before.

Hold buffers off near-critical paths
------------------------------------

The last miss of the layout of commit ``e8594a0`` in sign-off was
``chi0_rx_req_ready`` into ``u_slice0_rx_req.main_data_n[31]`` (-3.6 ps at
SS in func). Timed in a session of openroad on sign-off's own extraction of
that layout, the end had 36.3 ps of hold at FF, and its setup path ran
through two hold buffers, one of which (``hold91728``, BUFx2, 18.8 ps at SS
and 9.2 ps at FF) drove the flop alone::

    hold91351/Y (BUFx2_ASAP7_75t_SL)        0.0250    1.1277 v
    hold91728/Y (BUFx2_ASAP7_75t_SL)        0.0188    1.2485 v
    u_slice0_rx_req.main_data_n[31]/D                 1.2486 v
                                                     -0.0036   slack (VIOLATED)

Hold repair inserts such buffers on the global routes and again on the
routed database, and nothing takes them out once the tree, the SLVT flops or
the skew buffers have given the path its hold back. We added an ECO step on
the routed database, after the second routed repair
(flow/c2c_gateway/route_eco.tcl). Every end within the routed repair's
setup margin (5 ps) at SS in func loses the hold buffers on its worst
path, slowest first, as long as every path through the buffer keeps the
routed repair's hold margin (10 ps) at both corners in both modes once the
buffer's own delay is gone. The loads join the buffer's input net, and only
those nets are routed again. The step runs in the router's session with the
10 ps input hold margin of the routed repair still set.

In the flow of commit ``1564eea``, 317 ends were under the margin and 162
buffers came out (42 on CHI ports, 18 on container outputs, 102 on
register-to-register paths; 65 HB2xp67, 33 BUFx4, 31 BUFx2, 28 HB1xp67, 5
HB3xp67), each leaving at least 10.0 ps of hold by the estimate. The
detailed route of those nets took 11 s and ended with no violation but the
notch markers.

=============================================  ============  ============
figure                                         ``e8594a0``   ``1564eea``
=============================================  ============  ============
flow, routed, setup WNS at SS (ps)             -5.6          -2.9
flow, route report, setup WNS / TNS (ps)       -3.5 / -20.1  -3.2 / -3.2
flow, routed, hold at FF (ps)                  +9.9          +10.0
sign-off, setup at SS, func (ps)               -3.6, 1 end   +0.6
sign-off, hold at FF, func (ps)                +6.1          +6.1
=============================================  ============  ============

Sign-off's figures are from ``signoff run --only slack,electrical`` on each
layout (electrical passed on both). The route report's last miss,
``chi3_rx_dat_flit[140]`` (-3.2 ps), is an output port that sign-off meets.

- A first trial of the step, in a session of its own on the routed database
  of ``e8594a0``, read the constraints before the extraction, so that the
  port budgets counted from a register picked on an unextracted tree. It
  read the CHI outputs at -36.7 ps and took out 306 buffers. That order is
  not the flow's, and the trial was not kept.
- The hold estimate leaves out the wires that the router lays again. In
  the router's session with the input hold margin set, hold at FF came to
  8.8 ps after the step where the estimate kept 10 ps, and 10.0 ps with the
  budgets restored.

Flat timing (``make flat-timing`` on a build of commit ``dddf1b1``) read
CHI output ports at up to -27.0 ps at SS, which sign-off meets. Its path to
``chi2_tx_snp_ready`` counts the output budget from
``u_link5/u_rx_unpacker.gen_channel[1].lanes_q[126]``, since in a flat
netlist the register nearest the mean arrival of clk_core is picked among the
partitions' registers too.

Flat timing against the budgets' reference
------------------------------------------

An earlier reading of that path put the cause in the reference's arrival
(569 ps against a mean of about 607 ps). That compared the reference's
early arrival, derated by 5%, with the mean of plain arrivals, and it was
wrong. We timed the CI build of commit ``7216db4`` (layout of
``1564eea``, the flow's extraction) at SS in two sessions of the router's
timer with the func constraints, one on the top's netlist with the
partition's slow view and one flat:

================================================  ===========  ===========
figure                                            top's view   flat
================================================  ===========  ===========
mean arrival of clk_core at the registers (ps)    607.4        608.7
worst setup, all ends (ps)                        -3.4         -27.0
ends failing                                      1            107
worst CHI output (ps)                             -3.4         -27.0
CHI outputs failing                               1            39
worst CHI output, clock-path credit off (ps)      -33.1        -34.3
CHI outputs failing, credit off                   516          616
================================================  ===========  ===========

The flat run's 107 ends are CHI outputs, link 2's c2c outputs and four CHI
inputs into the port slices, every one a port path.

The means agree, and so does the data path: ``chi2_tx_snp_ready`` arrives
at 927.5 ps in both. What differs is the credit for the clock path that the
launching register shares with the register the budgets count from. The
top's view picked ``u_slice2_rx_dat.main_data_n[288]``, which shares most
of its tree with ``u_link_ctrl2.fatal_seen`` (63.0 ps of credit, +29.9 ps
of slack). The flat run's reference inside ``u_link5`` shares only the root
buffer with the top's port registers (7.4 ps of credit, -27.0 ps). The CHI
output budgets are therefore met only with credit from a nearby reference.
Sign-off counts from ``u_port_slice1_tx_dat.skid_data[260]``, another of
the top's own registers. Against a reference that shares no clock path below
the root, as a register on the mesh side would, the CHI outputs miss by
about 33 ps at SS on 516 ports. Closing that needs the port registers'
clocks earlier or shorter output paths (fewer hold buffers, faster output
buffers) and a new route of the top, which this layout does not have.

Outputs against a register on the mesh side
-------------------------------------------

The register on the mesh side that takes a CHI output shares none of the
top's clock tree, so no part of the derate on the tree's 600 ps is taken
back for it. The flow now gives each functional output a second budget for
its repairs on the routed database (flow/c2c_gateway/mesh_budgets.tcl):
the same 345 ps (CHI) or 280 ps (container) against a clock with no tree,
whose edge comes at the mean arrival of clk_core at SS less the early
derate of 5%. The route report prints these budgets in a line of its own.
Timed on the CI build of commit ``7216db4`` (layout of ``1564eea``), they
read -26.4 ps on 106 outputs, where flat timing read -27.0 ps on 107 ends.

Each trial below ran the top's flow from the synthesis netlist of that
build with 4 threads pinned, and its figures are the flow's route report
(setup and hold with sign-off's own budgets, then the mesh budgets) on
2026-12-25. Port registers are those on port paths, against the mean
arrival at SS (sign-off allows 34.5 ps).

====  ==========================================  ========  =========  =======  ===============  ========  ========
run   change from the layout of ``1564eea``       setup     TNS        hold FF  mesh budgets     port      overflow
                                                  ps        ps         ps       ps (outputs)     regs ps   tracks
====  ==========================================  ========  =========  =======  ===============  ========  ========
M1    fatal flags and the gates behind them at    -10.9     -4,208.6   -4.7     -1.6 (3)         36.1      116
      their ports, receive slices of links 0
      and 1 at 12%, mesh budgets on the global
      route's repair and the routed repairs
M2    as M1, mesh budgets on the routed           -5.6      -2,821.3   +10.1    +4.1 (0)         38.6      169
      repairs only
M3    none up to the global route (the same       -3.9      -5.9       +10.1    -28.5 (149)      21.1      119
      database, by checksum); mesh budgets on
      the routed repairs, set at the route gate
M4    M3, and the route gate estimates the        -6.6      -1,238.3   -0.6     +2.9 (0)         20.7      119
      parasitics before it reads the constraints
M5    M3, with an extraction ahead of the         +0.9      0          -6.6     -27.7 (112)      20.8      119
      routed repairs that the timer did not take
M6    M3, with the routed extraction handed to    -4.9      -32.3      +10.1    -1.6 (3)         20.6      119
      the timer before the budgets are set
M7    M6, and link 0's receive slices at 15% of   +2.3      0          +10.1    +5.7 (0)         25.9      45
      their path
M8    M6, and link 0's receive slices at 12%      -2.7      -2.7       +10.1    +7.1 (0)         22.6      487
====  ==========================================  ========  =========  =======  ===============  ========  ========

- A first run of M1 set the budgets for the tree's repair as well. That
  repair took itself back as out of reach (-73.3 ps against its 40 ps
  margin on ``chi2_tx_snp_ready``), so the budgets stay out of the repairs
  before the routed database.
- In M1 and M2 the moved cells changed the tree. The gated skid entries of
  port slice 0 came 38 ps after the mean, past sign-off's bound, and the
  input legs of M2 lost about 5 ps at every link, so neither was kept. The fatal
  flags need no move in M7: its ready outputs meet the mesh budgets where
  they stand.
- In M3 the budgets' edge came from the mean arrival on global routes
  (645.0 ps), where the extracted tree's mean is 607.8 ps, so they were
  37 ps too loose and changed nothing. From M6 on, the routed database is
  extracted for the timer before the budgets are set (edge 575.9 ps from a
  mean of 606.2 ps).
- In M6 the last misses were the ready input of link 0's receive data slice
  into its output entry's enables (-5.4 ps) and three of its outputs (-1.6 ps),
  both legs of the same slice at 25% of its path, while its leg from the
  partition kept 46.6 ps. Moving the slice toward the port shortens both.
  At 12% the global route overflowed by 487 tracks, at 15% by 45.
- M7 is the layout of commit ``644b612``. Its flow's route report meets
  setup at every corner for the first time (+2.3 ps at SS), and the CHI
  and container outputs meet their budgets against the mesh side's
  register with 5.7 ps in hand. The CI run of that commit rebuilt the DEF
  of the trial byte for byte. Its whole sign-off run reads setup at SS in
  func at +2.9 ps (on link 0's leg from the partition into the receive
  data slice, which the move made longer) and hold at FF at
  +8.3 ps, where the layout of ``1564eea`` read +0.6 and +6.1 ps (record
  Sign-off runs, section Top, whole run on 644b612).

Flat timing of M7 (``make flat-timing``) reads -9.8 ps at SS in func, TNS
-4,651.7 ps, on 2,102 ends, every one a CHI input into its slice, and no
output. In the flat netlist the mean arrival of clk_core is 611.8 ps, since
it takes in the partitions' registers, where the route report's mean over
the top's own registers is 595.9 ps. The reference that the flat run picks
(``u_link4/u_rx_reassembly.u_output.back_q[265]``) arrives late at
652.5 ps, and the input budgets count from that. The top's tree came out
11.5 ps earlier against the partitions' registers than in the layout of
``1564eea`` (mean 607.4 ps there, flat 608.7 ps), and flat timing moves
the miss from the outputs to the inputs. Closing both needs the top's
registers clocked near the partitions' mean, which this layout does not
have.
