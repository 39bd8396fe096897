Useful skew for flat timing
===========================

The top's layout of commit ``73baa19`` met setup at SS in sign-off
(+5.5 ps), but flat timing of the same layout read CHI ready inputs into
their receive slices at -12.7 ps on 103 ends (TNS -353.7 ps), where
-9.8 ps had been listed before the ring and DAT repairs. This record covers
the change that answers it, a skew step of the routed top driven by a plan
from flat timing (commit ``75aba45``), and the trials beside it, all of
2026-12-26.

Cause
-----

We timed the flat netlist with the flow's extraction and read, for each
register of the top on a path from an input port, the worst setup slack of
its input paths and of the CHI outputs that it launches.

- The input budgets count from the register nearest the mean arrival of
  every register. In the flat netlist that register sits inside
  ``u_link1``, behind the partition's own three delay buffers and the BUFx4
  on the link's clock pin, and its late clock comes at 650.4 ps. The
  capture flop of the worst end (``u_slice2_rx_snp.main_data_n[55]``)
  has its early clock at 553.0 ps.
- The flat mean is 608.5 ps. The top's own registers average 589.5 ps and
  the partitions' 597.1 to 624.1 ps, one link to the next.
- Inputs and outputs of one register pull against each other. For
  ``u_slice2_rx_snp.main_data_n[19]`` flat timing read -10.8 ps on the
  ready input and +26.0 ps on the flit output, a window of 15.2 ps. The
  receive DAT slice of port 3 had windows of 83 ps or more, with the
  output hold at FF (17 to 29 ps) the tighter side.

We first tried moving the reference rather than the registers. With the six
BUFx4 on the links' clock pins taken out of the flat netlist by hand, flat
timing read the CHI inputs at +18.7 ps, the CHI outputs at -0.5 ps and the
inputs' hold at FF at -2.2 ps on 220 ends. In the top's view the container
inputs into the links would lose the buffer's 31 ps against their 26.1 ps
of sign-off slack. So the link clock stays as it is.

Fix
---

The registers that flat timing reads short are clocked later, leaf by leaf.

- ``make flat-skew-plan`` runs flat timing in func at SS and FF and in scan
  at FF on a layout routed without the step (``make route-top
  GATEWAY_SKEW_PLAN=``). For each leaf clock buffer of registers on input
  paths it writes the worst input setup, the least setup of the paths that
  its registers launch and their least hold at the data and scan inputs.
  ``scripts/flat_timing/skew_plan.py`` keeps the leaves under 3 ps and
  writes ``flow/c2c_gateway/flat_skew.tsv`` (93 leaves), which is committed.
  Made again from the layout of ``73baa19`` in the build, it came out
  byte for byte the same.
- After the hold-buffer ECO, ``flow/c2c_gateway/route_plan.tcl`` puts a
  delay buffer ahead of each planned leaf. It takes the least of BUFx2 to
  BUFx6f in LVT or SLVT that covers the leaf's need, or else the largest
  that keeps 5 ps of launch setup and 5 ps of hold in flat timing, 10 ps of
  hold at FF in the flow, every register within 28 ps of the mean and the
  clock slew within 65 ps. Each leaf's outcome is written to
  ``5_route_plan.txt``.

On the layout of ``75aba45`` the step took 28 of the 93 leaves, 23 of them
covered in full. The rest had no hold to give at FF. Lines from
``5_route_plan.txt``::

    clkbuf_leaf_147_clk_core  BUFx3_L    51  15.7  14.5  8.1  52.4  partly
    clkbuf_leaf_70_clk_core   BUFx3_L    49  12.9  15.0  7.9  42.9  covers
    clkbuf_leaf_53_clk_core   BUFx2_SL   11  11.7   7.8  4.3  36.7  partly

and from the route log, for the leaf of the last miss::

    Leaf clkbuf_leaf_150_clk_core left as it is: no delay fits (room 31.7 ps at SS, 5.0 ps at FF).

Trials
------

Each trial ran the top's route step (``make route-top``, pinned to 7 or 8 cores) on
a copy of the flow from the global route of ``0ad698b``. Flat timing is
``make flat-timing`` on the trial's results.

=====  ===============================================  =======  ==================  ==============  ====
trial  step                                             leaves   flat setup at SS    flow setup /    kept
                                                                 ps (ends, TNS ps)   hold ps
=====  ===============================================  =======  ==================  ==============  ====
0      layout of ``73baa19``, no step                   0        -12.7 (103,         +3.1 / +7.5     \-
                                                                 -353.7)
1      buffer ahead of each planned leaf, 10 ps of      28       -4.9 (29, -53.2)    +3.0 / +8.4     no
       flat hold kept
2      buffer on the leaf's output for the planned      63       -10.2 (47,          not read        no
       registers alone                                           -135.6)
3      1 with 5 ps of flat hold kept                    28       -4.9 (29, -53.2)    +3.0 / +8.4     yes
4      3 ahead of the second routed repair, which       71       -8.0 (47, -91.6),   +4.0 / +6.0     no
       mends the hold                                            hold -2.7 at FF
=====  ===============================================  =======  ==================  ==============  ====

- Trial 2 clocked only the planned registers later, through a buffer of
  their own on the leaf's output. That buffer adds at least 17 ps at SS and
  9 ps at FF, so the step left most registers out for hold.
- Trial 3 has the same figures as trial 1. The flow's own hold at FF, not
  flat timing's, bounded every leaf that was left out.
- Trial 4 ran the step before the second routed repair with no hold kept
  in the flow, so that the repair would mend it. The repair and the ECO
  after it changed the paths that the plan had measured, and flat timing
  read -8.0 ps of setup and -2.7 ps of hold at FF on 5 ends.

Figures
-------

Before and after, from flat timing of each layout (``make flat-timing``)
and sign-off's slack check (``signoff run --only slack``, 7 cores):

==========================  ==================  ===================
figure                      ``73baa19``         ``75aba45``
==========================  ==================  ===================
flat setup at SS, func      -12.7 ps, 103 ends  -4.9 ps, 29 ends
flat hold at FF             +3.9 ps             +3.9 ps
flat CHI outputs at SS      +21.6 ps            +21.1 ps
sign-off setup at SS, func  +5.5 ps             +10.1 ps
sign-off hold at FF         +4.6 ps             +5.5 ps
flow setup / hold           +3.1 / +7.5 ps      +3.0 / +8.4 ps
flow mesh outputs at SS     +5.1 ps             -5.2 ps, 10 outputs
==========================  ==================  ===================

The row ``flat_c2c_gateway_setup`` in signoff/pending now gives -4.9 ps.
Flat timing's gate fails against that row on the layout of ``73baa19``,
whose figure is -12.7 ps, and passes as open on the layout of
``75aba45``. Sign-off's slack check had already failed on the layout of
``0ad698b`` (-3.2 ps) and passed on ``73baa19`` (record Hold buffers on
the top's input paths), and it passes on ``75aba45``.

Weaknesses
----------

- Flat timing still misses by 4.9 ps, on CHI ready inputs into the receive
  DAT slices of ports 0 and 1 and on three flit inputs of port 2. The
  leaves of those registers keep 5 ps or less of hold at FF in the flow.
- The plan names leaves of one layout. A change ahead of the route step
  that renames them or changes their loads stops the step (FLW 990 and
  FLW 906), and the plan must be made again.
- The flow's output budget against a register on the mesh side now reads
  -5.2 ps on 10 CHI outputs, since the step clocks some of their launching
  leaves up to 15 ps later. Flat timing, which that budget stands in for,
  reads every CHI output at +21.1 ps or more. The budget is reported, not
  gated, and we did not trace which outputs it names. Record Outputs
  against the mesh stop's register answers this.
