Hold buffers on the top's input paths
=====================================

On the layout of commit ``0ad698b`` the top missed two timing figures that
the layout before it had met or listed: sign-off's setup at SS in func
(-3.2 ps on 7 ends) and flat timing (-19.0 ps on 5,137 ends, where
-9.8 ps on 2,102 ends was listed). Both come from the legs from the CHI and
container inputs into the top's slices. This record covers the one change
of the top's layout that answers them, an ECO step of the routed database
(``flow/c2c_gateway/route_eco.tcl``), and the trials beside it, all of
2026-12-26.

Cause
-----

Each input leg has its budget (345 ps for CHI, 280 ps for the containers)
counted from the register nearest the mean clock arrival. With the 5%
derate on about 600 ps of tree, the capture flop's early clock comes some
60 to 90 ps before that register's late one at SS. At FF, with an input
minimum of 0, the leg must take at least the capture flop's late clock
less that register's early one, plus the hold time. The hold repairs
filled most legs with delay cells. Sign-off's reports of the whole run on
``0ad698b`` show how much more than needed: of the 5,520 input ends within
25 ps of a setup miss at SS, all but 190 had more than 25 ps of hold at FF,
and the 7 failing ends had about 36 ps (``hold129585``, an HB1xp67 of 22 ps
at SS, sat on one of them).

The flow kept that delay for two reasons. The routed repair lets the
inputs arrive 10 ps early for hold (the flow's one reference register for
both corners had read a port 12.8 ps better than sign-off on the layout of
``b682f8b``), and the routed hold-buffer ECO added its own 10 ps of hold
margin on top and took buffers off only under 5 ps of setup. A timing
session of its own on the routed database, with the fast corner alone as
sign-off loads it, put the register nearest the mean at FF 3.0 ps later
than the flow's reference, so the port margin now stood at 13 ps plus the
ECO's 10.

Flat timing reads the same legs about 20 ps shorter than sign-off does in
the top's view. In the flat netlist the register nearest the mean stands
inside a partition, whose registers are clocked later than the top's own,
and on the layout of ``0ad698b`` its late clock came at 648.3 ps where the
top's reference came at 635.4 ps. The flow's extraction, which flat timing
reads, differs from sign-off's by up to 6 ps on these legs.

The ECO
-------

After the routed repairs, in the same session:

1. The inputs' earliest arrival is set, for the ECO alone, to the
   difference between the early clock edge of the register nearest the mean
   at FF and that of the flow's reference (+3.0 ps), so that hold on an
   input leg is judged as sign-off judges it at FF. The common hold margin
   of 10 ps stays on top, in both modes at both corners.
2. Every end under its setup margin at SS loses hold buffers, slowest
   first, while a path through the buffer keeps that hold margin without
   it. Paths from input ports have a margin of 25 ps, which covers flat
   timing's later reference; register paths keep 5 ps. Only a buffer with
   one load may go.
3. After the incremental route and a new extraction, each end still under
   its margin has the LVT cells of its path swapped for their SLVT twins,
   slowest first, where the end gains and every path through the cell keeps
   the hold margin. A twin keeps the wires.

Each removal is listed in ``5_route_eco.txt`` and each swap in
``5_route_eco_vt.txt``, beside the route's reports.

Trials
------

Each trial ran the top's route step (``make route-top``, 4 threads pinned)
on a copy of the flow from the global route of ``0ad698b``, which every
trial shares by checksum. Flat timing is ``make flat-timing`` on the trial's
results. Sign-off is ``signoff run --only slack`` (8 cores) on the trial's
layout: setup at SS and hold at FF in func.

=====  =========================================  ========  ==========  ========  ========  ===================  ===========
trial  ECO                                        removed   SLVT        flow      sign-off  flat setup at SS     kept
                                                  buffers   swaps       setup /   setup /   ps (ends, TNS ps)
                                                                        hold ps   hold ps
=====  =========================================  ========  ==========  ========  ========  ===================  ===========
0      layout of ``0ad698b``: 5 ps margin, hold   36        0           +1.3 /    -3.2 /    -19.0 (5,137,        \-
       10 ps over the port margin                                       +10.2     +9.7      -39,855.0)
1      25 ps on input paths, hold against         4,819     0           +1.2 /    +4.9 /    -19.1 (174, -951.2)  no
       sign-off's reference at FF                                       +7.6      +3.9
2      1 and only one-load buffers                4,665     0           +3.1 /    +5.5 /    -17.1 (329,          no
                                                                        +7.5      +4.6      -1,828.2)
3      2 and SLVT twins on the paths left         4,665     240         +3.1 /    +5.5 /    -12.7 (103, -353.7)  yes
                                                                        +7.5      +4.6
4      3 and the capture flops' SLVT twins        4,665     386         +3.1 /    not run   -10.0 (38, -95.8);   no
                                                                        +7.5                flat hold at FF
                                                                                            -2.7 (17 ends)
5      3, with the first routed repair timing     4,674     237         +3.3 /    not run   -14.6 (238,          no
       the inputs 20 ps later than their budget                         +5.9                -1,141.5)
=====  =========================================  ========  ==========  ========  ========  ===================  ===========

- In trial 1 a BUFx2 with 11 loads went, and its HB1xp67 driver then took
  99 ps at SS on ten paths beside the one that gained; ``chi3_rx_rsp_ready``
  into its receive slice read -19.1 ps in flat timing. Trial 2 allows only
  buffers with one load.
- In trial 2 the worst flat ends had no buffer that might go: an input
  buffer that a hold repair had sized to an HB1xp67 (``chi2_tx_dat_flit[307]``,
  68 ps at SS) and the ready's fan-out trees. Trial 3 gives those paths
  SLVT twins (240 cells).
- Trial 4 also gave 146 capture flops their twins, whose clock-to-output is
  shorter. Flat timing, whose reference comes later, then read CHI outputs
  of port 3's receive DAT slice 2.7 ps short of hold at FF.
- In trial 5 the first routed repair took back its larger repairs as
  ending worse (-58.8 ps against its tighter budgets) and kept rounds that
  ended at -24 ps, and the ECO then found 914 ends under their margin after
  the buffers went, where trial 3 found 479.

Trial 3 is the kept flow (commit ``73baa19``). Its last flat misses are 103
CHI ready ends into receive slices (``chi2_rx_snp_ready`` and
``chi3_rx_dat_ready`` into ``main_data_n``, -12.7 ps), each leg the ready's
fan-out tree of SLVT gates with no hold buffer left, which sign-off reads
at +5.5 ps or more in the top's view. The row ``flat_c2c_gateway_setup``
lists them.

Flat timing gate
----------------

``make flat-timing`` now fails on a negative worst setup or hold slack of
the routed layouts unless signoff/pending has the row
``flat_c2c_gateway_setup`` or ``flat_c2c_gateway_hold`` whose first figure
in ps is that slack to one decimal, and fails on such a row once its check
meets. Against the new row it fails on the CI build of ``0ad698b`` (-19.0 ps)
and passes as open on the layout of ``73baa19`` (-12.7 ps); without the row
it fails on both.

Sign-off
--------

The whole sign-off run with ``--record`` from commit ``8842a08`` on the
layout of ``73baa19`` (record Sign-off runs, section Top, whole run on
8842a08) ends SIGNOFF OPEN with 28 checks passed and only placement open,
on its 'tool:' row. Its slack check passes 36 of 36 items: setup at SS in
func +5.5 ps (was -3.2 ps on 7 ends), hold at FF +4.6 ps (was +9.7 ps),
both on CHI input legs, and it asked for the row
``c2c_gateway:slack:setup/func/SS`` to go, which it did. Flat timing of
the same layout (``make flat-timing`` in the build of ``73baa19``, and in
the CI run of ``8842a08``) reads -12.7 ps on 103 ends, TNS -353.7 ps, and
hold +3.9 ps at FF inside a partition.

Weaknesses
----------

- The ECO kept 10 ps of hold at FF on every input leg as it judged it, and
  sign-off read the worst such leg at +4.6 ps: the flow's extraction and
  the estimate of the register nearest the mean put sign-off's capture
  clocks up to 5.4 ps later than the ECO saw. A later layout that moves the
  tree could take that margin.
- Flat timing and the top's view still count the input budgets from
  different registers, about 20 ps apart; the ECO's 25 ps setup margin on
  input paths covers that only where a path has a hold buffer to lose or an
  LVT cell to swap.
