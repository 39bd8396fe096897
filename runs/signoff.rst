Sign-off runs
=============

Both levels from an empty build folder, make signoff on 0cc9add
----------------------------------------------------------------

``make signoff SIGNOFF_FLAGS='-j 7 --record'`` from commit ``0cc9add`` in
a fresh clone on 2026-12-27, 18:26 to 21:35, pinned to 7 cores, with a CI
run of the same commit beside it for its first 59 minutes (30 steps
passed). It built both levels, ran the partition's sign-off (18:28 to
19:03) and the top's (19:29 to 21:35), and exited 0. The routed DEFs are
CI's byte for byte, the partition's that of ``dc242cb`` (md5
``ad6f482a``) and the top's that of the route step's trial C (md5
``90bbe57e``, record Outputs against the mesh stop's register). With
``--record`` the record check does not apply, and the lock check found no
locked copy beside the clone, so it did not apply either. ``signoff run
--only lock`` on the working copy of the same commit passed at both
levels (2 of 2 items each).

The partition gave SIGNOFF PASS with the figures of its earlier runs, and
``--record`` left its rows of runs/signoff.csv as they were:

::

    SIGNOFF PASS c2c_link: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The top gave SIGNOFF OPEN. Its placement check stopped on the same range
check inside the tool (1212 against 763), so the 'tool:' row stays:

::

    OPEN  placement    3 of 4 items passed, 222 s
            error legal: check_placement gave no verdict; see .../placement/legal.log [open: tool: ...]
    PASS  slack        36 of 36 items passed, 683 s
    PASS  mutants      2 of 2 items passed, 4610 s
    PASS  lvs          7 of 7 items passed, 6959 s
    PASS  routing      6 of 6 items passed, 7115 s
    PASS  drc          3 of 3 items passed, 7519 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN c2c_gateway (not signed off): 27 passed; open: placement; not applicable: lock, frozen, antenna, rebuilt, faults, record

Lines of the top's slack check::

    setup/func/SS          +10.2 ps  chi2_rx_snp_ready to u_slice2_rx_snp.main_valid$_DFFE_PP_/D
    output_setup/func/SS   +69.9 ps  u_slice2_rx_snp.main_data_n[39]$_DFFE_PP_/QN to chi2_rx_snp_flit[39]
    hold/func/FF            +5.0 ps  chi5_tx_dat_flit[112] to u_slice5_tx_dat.main_data_n[112]$_DFFE_PP_/D
    output_hold/func/FF    +48.2 ps  u_slice3_rx_dat.main_valid$_DFFE_PP_/QN to chi3_rx_dat_valid

==========================  ===============  ===============
top figure                  ``75aba45``      ``0cc9add``
==========================  ===============  ===============
setup, func SS              +10.1 ps         +10.2 ps
hold, FF                    +5.5 ps          +5.0 ps
port registers from mean    22.0 ps          22.0 ps
static IR drop VDD / VSS    0.88 / 0.68%     0.88 / 0.68%
power                       1,354.6 mW       1,354.6 mW
cell area                   15,219 um2       15,219 um2
==========================  ===============  ===============

Memory, sampled every 10 s over the make run's process tree: the top's
sign-off process reached 30.6 GB and the tree 33.6 GB at 21:22, during the
LVS, routing and DRC checks. The partition's run stayed under 12 GB.

Both levels from an empty build folder, make signoff on 6c6f5b7
----------------------------------------------------------------

``make signoff SIGNOFF_FLAGS='-j 7'`` from commit ``6c6f5b7`` in an empty
build folder on 2026-12-27, 07:49 to 11:10, pinned to 7 cores, with a CI
run of the same commit beside it for its first 68 minutes (29 steps
passed). The make run built the kit copy, both flows and both levels'
views, then ran the partition's sign-off and the top's, and exited 0. Both
routed DEFs are those of CI's build of ``75aba45`` byte for byte, and the
record check of each level found every figure of runs/signoff.csv again.

The partition (07:49 to 08:28) gave SIGNOFF PASS:

::

    PASS  slack        36 of 36 items passed, 818 s
    PASS  drc          3 of 3 items passed, 1313 s
    PASS  ir           2 of 2 items passed, 1465 s
    PASS  clocks       16 of 16 items passed, 2278 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS c2c_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top (08:59 to 11:10) gave SIGNOFF OPEN. Its placement check stopped
once more on the range check inside the tool (1212 against 763), so the
'tool:' row stays:

::

    OPEN  placement    3 of 4 items passed, 216 s
            error legal: check_placement gave no verdict; see .../placement/legal.log [open: tool: ...]
    PASS  slack        36 of 36 items passed, 776 s
    PASS  routing      6 of 6 items passed, 6843 s
    PASS  lvs          7 of 7 items passed, 7357 s
    PASS  drc          3 of 3 items passed, 7818 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN c2c_gateway (not signed off): 29 passed; open: placement; not applicable: frozen, antenna, rebuilt, faults

Main figures, the same as the records of ``dc242cb`` and ``75aba45``:
partition setup +20.2 ps (func SS) and hold +3.8 ps (FF), power 206.2 mW;
top setup +10.1 ps (func SS) and hold +5.5 ps (FF), power 1,354.6 mW, cell
area 15,219 um2 outside the partitions.

Partition, whole runs on the layouts of 2026-12-26
--------------------------------------------------

``signoff run signoff/c2c_link.toml`` on the two partition layouts of the
RTL of commit ``56d84ed`` with the macro's check derates (record Ring reset
window, DAT rate and macro check derates). Layout A (04:17 to 04:58, pinned
to 7 cores) failed three checks:

::

    FAIL  ir           1 of 2 items passed, 1387 s
            fail drop/VDD: 1.038 % (at most 1), 7.27 mV at _073376_ (24.948, 58.59)
    FAIL  clocks       15 of 16 items passed, 2407 s
            fail port_skew/func/SS/clk_core: 0.035079 ns (at most 0.0345), ... 4 of 21498 port registers over
    FAIL  record       18 of 19 items passed, 0 s
            fail excepted_endpoints: 448, recorded as 438 (within 0.02)

Layout B, of commit ``dc242cb`` with the macro columns' clock drivers moved
in (05:22 to 06:09, pinned to 8 cores), passed every check but the record,
which compares with the figures of ``c27151a``:

::

    PASS  slack        36 of 36 items passed, 873 s
    PASS  drc          3 of 3 items passed, 1334 s
    PASS  ir           2 of 2 items passed, 1476 s
    PASS  clocks       16 of 16 items passed, 2778 s
    FAIL  record       18 of 19 items passed, 0 s
            fail excepted_endpoints: 448, recorded as 438 (within 0.02)
    SIGNOFF FAIL c2c_link (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

=====================================  ==============  ==============
figure                                 ``c27151a``     layout B
=====================================  ==============  ==============
setup, func, worst corner (SS)         +14.9 ps        +20.2 ps
hold, func, worst corner (FF)          +2.8 ps         +3.8 ps
static IR drop, VDD                    0.92%           0.81%
power (mW)                             205.6           206.2
cell area (um2)                        13,614          13,618
=====================================  ==============  ==============

Layout B's setup at SS, TT and FF reads +20.2, +86.1 and +117.6 ps and its
hold +17.5, +9.1 and +3.8 ps in func (scan: setup +4786.0 ps at SS, hold
+18.0, +9.1 and +3.8 ps). Its registers on port paths lie within 27.9 ps of
the mean at SS (at most 34.5), and the drop on VSS is 0.75%.

The run with ``--record`` on layout B (08:45 to 09:17, after the top's run
below) wrote the new figures to runs/signoff.csv and gave SIGNOFF PASS:

::

    PASS  slack        36 of 36 items passed, 347 s
    PASS  drc          3 of 3 items passed, 1072 s
    PASS  ir           2 of 2 items passed, 1377 s
    PASS  clocks       16 of 16 items passed, 1921 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS c2c_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top, whole run on 75aba45
-------------------------

``signoff run signoff/c2c_gateway.toml --record -j 7`` from commit
``75aba45`` on its routed top, with the skew step from flat timing's plan
(record Useful skew for flat timing), 2026-12-26, 18:54 to 21:48, pinned to
7 cores beside a CI run of the same commit (29 steps passed in 84 minutes),
which rebuilt the top's and the partition's DEFs byte for byte. The
partition is unchanged, and the levels check read its PASS run on layout B.
Excerpt, with the notes and the pending text of the open item cut:

::

    PASS  slack        36 of 36 items passed, 911 s
    OPEN  placement    3 of 4 items passed, 929 s
            error legal: check_placement gave no verdict; see .../placement/legal.log
    PASS  ir           2 of 2 items passed, 3675 s
    PASS  mutants      2 of 2 items passed, 5111 s
    PASS  clocks       16 of 16 items passed, 8901 s
    PASS  lvs          7 of 7 items passed, 9219 s
    PASS  routing      6 of 6 items passed, 9473 s
    PASS  drc          3 of 3 items passed, 10042 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN c2c_gateway (not signed off): 28 passed; open: placement; not applicable: frozen, antenna, rebuilt, faults, record

legal.log ends on ``vector::_M_range_check: __n (which is 1212) >=
this->size() (which is 763)``, as on ``73baa19``. Against the run on
``73baa19``:

=====================================  ==============  ==============
figure                                 ``73baa19``     ``75aba45``
=====================================  ==============  ==============
setup, func, SS / TT / FF (ps)         +5.5 / +80.9    +10.1 / +87.0
                                       / +115.3        / +122.9
output setup, func, SS (ps)            +74.7           +61.4
setup, scan, SS / TT / FF (ps)         +4030.5 /       +4032.0 /
                                       +4278.6 /       +4279.7 /
                                       +4384.4         +4384.6
hold, func and scan, SS / TT / FF      +17.8 / +11.6   +14.1 / +11.2
(ps)                                   / +4.6          / +5.5
port registers from the mean, SS (ps)  22.3            22.0 (at most
                                                       34.5)
static IR drop, VDD / VSS              0.88% / 0.68%   0.88% / 0.68%
power (mW)                             1354.5          1354.6
cell area (um2)                        15,216          15,219
=====================================  ==============  ==============

The worst setup end at SS is ``chi2_rx_snp_ready`` into
``u_slice2_rx_snp.main_valid``, as before, and the worst hold end at FF is
again ``chi5_tx_dat_flit[112]`` into ``u_slice5_tx_dat.main_data_n[112]``.
The worst output setup is ``chi2_rx_snp_flit[39]``, launched from the leaf
that the skew step clocks 14.5 ps later. runs/signoff.csv holds this run's
figures.

Top, whole run on 8842a08
-------------------------

``signoff run signoff/c2c_gateway.toml --record -j 7`` from commit
``8842a08`` on the routed top of commit ``73baa19``, with the route ECO on
the top's input paths (record Hold buffers on the top's input paths),
2026-12-26, 11:58 to 14:33, pinned to 7 cores beside a CI run of
``8842a08`` (29 steps passed in 64 minutes), which rebuilt the top's and
the partition's DEFs byte for byte. The partition is unchanged, and the
levels check read its PASS run on layout B. Excerpt, with the notes and the
pending text of the open item cut:

::

    OPEN  placement    3 of 4 items passed, 398 s
            error legal: check_placement gave no verdict; see .../placement/legal.log
    PASS  electrical   13 of 13 items passed, 731 s
    PASS  slack        36 of 36 items passed, 737 s
    PASS  ir           2 of 2 items passed, 2792 s
    PASS  mutants      2 of 2 items passed, 5650 s
    PASS  clocks       16 of 16 items passed, 7581 s
    PASS  routing      6 of 6 items passed, 7680 s
    PASS  lvs          7 of 7 items passed, 8336 s
    PASS  drc          3 of 3 items passed, 8917 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN c2c_gateway (not signed off): 28 passed; open: placement; not applicable: frozen, antenna, rebuilt, faults, record

legal.log ends on ``vector::_M_range_check: __n (which is 1212) >=
this->size() (which is 763)``, as on ``0ad698b``. Against the run on
``0ad698b``:

=====================================  ==============  ==============
figure                                 ``0ad698b``     ``73baa19``
=====================================  ==============  ==============
setup, func, SS / TT / FF (ps)         -3.2 / +80.1    +5.5 / +80.9
                                       / +115.8        / +115.3
output setup, func, SS (ps)            \-              +74.7
setup, scan, SS / TT / FF (ps)         +4111.1 /       +4030.5 /
                                       +4281.8 /       +4278.6 /
                                       +4385.0         +4384.4
hold, func and scan, SS / TT / FF      +24.6 / +16.6   +17.8 / +11.6
(ps)                                   / +9.7          / +4.6
port registers from the mean, SS (ps)  22.2            22.3 (at most
                                                       34.5)
static IR drop, VDD / VSS              0.90% / 0.71%   0.88% / 0.68%
power (mW)                             1356.0          1354.5
cell area (um2)                        15,565          15,216
=====================================  ==============  ==============

The worst setup end at SS is ``chi2_rx_snp_ready`` into
``u_slice2_rx_snp.main_valid``, and the worst hold end at FF is
``chi5_tx_dat_flit[112]`` into ``u_slice5_tx_dat.main_data_n[112]``, an
input leg that lost its hold buffers to the ECO; before it, the worst hold
ends were scan shifts between skid entries (+9.7 ps). runs/signoff.csv holds
this run's figures.

Top, whole run on 0ad698b
-------------------------

``signoff run signoff/c2c_gateway.toml --record -j 7`` from commit
``0ad698b`` on its routed top (2026-12-26, 06:13 to 08:45, pinned to 8
cores beside a CI run of the same commit, which rebuilt the top's and the
partition's DEFs byte for byte). Excerpt, with the notes and the pending
text of the open item cut:

::

    OPEN  placement    3 of 4 items passed, 280 s
            error legal: check_placement gave no verdict; see .../placement/legal.log
    PASS  electrical   13 of 13 items passed, 1108 s
    FAIL  slack        35 of 36 items passed, 1115 s
            fail setup/func/SS: -0.003213 ns (at least 0), chi1_rx_dat_ready to u_slice1_rx_dat.main_data_n[45]$_DFFE_PP_/D; 7 of 37845 endpoints miss, by 0.01193 ns in all
    PASS  ir           2 of 2 items passed, 3371 s
    PASS  mutants      2 of 2 items passed, 5268 s
    PASS  clocks       16 of 16 items passed, 8319 s
    PASS  lvs          7 of 7 items passed, 8471 s
    PASS  routing      6 of 6 items passed, 8627 s
    PASS  drc          3 of 3 items passed, 9084 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail c2c_link: build/signoff/c2c_link/report.json says FAIL
    SIGNOFF FAIL c2c_gateway (not signed off): 26 passed; failed: slack, levels; open: placement; not applicable: frozen, antenna, rebuilt, faults, record

legal.log ends on ``vector::_M_range_check: __n (which is 1212) >=
this->size() (which is 763)``. The levels check read the partition's run
of layout B, which had failed its record check. Once the partition's run
with ``--record`` had passed, ``signoff run signoff/c2c_gateway.toml --only
levels`` with its own ``--out`` passed (1 of 1 items, 25 s). Against the run on
``644b612``:

=====================================  ==============  ==============
figure                                 ``644b612``     ``0ad698b``
=====================================  ==============  ==============
setup, func, SS / TT / FF (ps)         +2.9 / +86.0    -3.2 / +80.1
                                       / +124.7        / +115.8
setup, scan, SS / TT / FF (ps)         +4016.1 /       +4111.1 /
                                       +4260.6 /       +4281.8 /
                                       +4395.3         +4385.0
hold, func and scan, SS / TT / FF      +16.4 / +15.8   +24.6 / +16.6
(ps)                                   / +8.3          / +9.7
port registers from the mean, SS (ps)  24.2            22.2 (at most
                                                       34.5)
static IR drop, VDD / VSS              0.94% / 0.64%   0.90% / 0.71%
power (mW)                             1355.4          1356.0
cell area (um2)                        15,730          15,565
=====================================  ==============  ==============

The seven setup misses are CHI ready inputs of port 1 into its receive DAT
slice (record Ring reset window, DAT rate and macro check derates, section
Top setup). runs/signoff.csv holds this run's figures.

Partition, whole run
--------------------

``signoff run signoff/c2c_link.toml --record`` on the routed partition of
commit ``c27151a``, whose RTL, constraints and layout are unchanged since.
It was run again on 2026-12-24 (``-j 8``, 2,018 s) from a fresh build of
commit ``9e000fc``, because the top's levels check reads the partition's
run under build/, and gave SIGNOFF PASS with the same figures.
The testbench changes of this landing (idle flit lines driven with new data)
were made while it ran, so its bench, gatesim and power checks saw either the
old or the new mesh agent. It is signed off.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 29 s
    PASS  placement    4 of 4 items passed, 29 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  grid         7 of 7 items passed, 43 s
    PASS  structure    6 of 6 items passed, 47 s
    PASS  macros       7 of 7 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 188 s
    PASS  crossings    6 of 6 items passed, 241 s
    PASS  lvs          7 of 7 items passed, 370 s
    PASS  coverage     3 of 3 items passed, 908 s
    PASS  rtl          6 of 6 items passed, 995 s
    PASS  bench        16 of 16 items passed, 1033 s
    PASS  power        4 of 4 items passed, 1168 s
    PASS  electrical   13 of 13 items passed, 1219 s
    PASS  parasitics   3 of 3 items passed, 1223 s
    PASS  corners      11 of 11 items passed, 1224 s
    PASS  slack        36 of 36 items passed, 1229 s
    PASS  ir           2 of 2 items passed, 1335 s
    PASS  routing      6 of 6 items passed, 1470 s
    PASS  drc          3 of 3 items passed, 2159 s
    PASS  gatesim      24 of 24 items passed, 2187 s
    PASS  mutants      2 of 2 items passed, 2348 s
    PASS  exceptions   3 of 3 items passed, 2727 s
    PASS  constrained  19 of 19 items passed, 2728 s
    PASS  clocks       16 of 16 items passed, 2728 s
    PASS  sdc          21 of 21 items passed, 2730 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS c2c_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first whole run with ``--record`` wrote the figures to runs/signoff.csv
and failed only its record check, because the pending row that stood for the
missing record had nothing left to cover. The row was removed and the run
above followed.

Main figures: setup +14.9 ps and hold +2.8 ps (worst over SS, TT and FF,
both modes), clock latency 317 ps and skew 49 ps at SS, power 205.6 mW,
static IR drop 0.92% (6.45 mV), utilization
75.8%, 76,366 placed cells. The power figure rose from 201 mW because the
testbench now drives new data on idle flit lines.

Top, placement check again
--------------------------

The placement check was run again alone on the routed top of commit
``96ad42b`` with the same sign-off version (1.6d), to see whether its
'tool:' row still holds: ``signoff run signoff/c2c_gateway.toml --only
placement --out`` a folder of its own (2026-12-24, 64 s, pinned to four
cores). It stopped on the same range check:

::

    OPEN  placement    3 of 4 items passed, 62 s
            pass placed: 0 instances are not placed
            pass inside: 0 cells lie outside the die
            error legal: check_placement gave no verdict; see .../placement/legal.log
            pass taps: 12.42 um (at most 30), from FILLER_0_10386 at (560.844, 0.54) to a tap; 0 cells are too far

and legal.log ends on:

::

    RESULT 1 vector::_M_range_check: __n (which is 1250) >= this->size() (which is 763)

The row stays in signoff/pending, and the project's legality check of the
routed database (``make legal-top``) stands in.

A run of the placement check alone on the layout of ``1564eea`` with the
same version (2026-12-25, 78 s) stopped on the same range check, at 1225
against 763 as in the whole run below.

Top, whole run on 644b612
-------------------------

``signoff run signoff/c2c_gateway.toml --record -j 7`` from commit
``644b612`` on its routed top, whose flow meets each output's budget
against a register on the mesh side as well (2026-12-25, 17:29 to 19:21,
pinned to 7 cores). A build of the same flow in a scratch clone gave this
layout, and the CI run of ``644b612`` (24 steps passed, on 8 cores beside
this run) rebuilt the top's DEF byte for byte. Excerpt, with the notes and
the pending text of the open item cut:

::

    OPEN  placement    3 of 4 items passed, 623 s
            error legal: check_placement gave no verdict; see .../placement/legal.log
    PASS  electrical   13 of 13 items passed, 628 s
    PASS  slack        36 of 36 items passed, 632 s
    PASS  ir           2 of 2 items passed, 2528 s
    PASS  mutants      2 of 2 items passed, 4249 s
    PASS  clocks       16 of 16 items passed, 5222 s
    PASS  lvs          7 of 7 items passed, 5647 s
    PASS  routing      6 of 6 items passed, 5798 s
    PASS  drc          3 of 3 items passed, 6710 s
    SIGNOFF OPEN c2c_gateway (not signed off): 28 passed; open: placement; not applicable: frozen, antenna, rebuilt, faults, record

and legal.log ends on ``vector::_M_range_check: __n (which is 1230) >=
this->size() (which is 763)``. The figures against the run on
``7216db4`` below:

=====================================  ==============  ==============
figure                                 ``1564eea``     ``644b612``
=====================================  ==============  ==============
setup, func, SS / TT / FF (ps)         +0.6 / +77.6    +2.9 / +86.0
                                       / +114.4        / +124.7
output setup, func, SS (ps)            +36.9           +72.6
setup, scan, SS / TT / FF (ps)         +4052.2 /       +4016.1 /
                                       +4298.3 /       +4260.6 /
                                       +4400.7         +4395.3
hold, func, SS / TT / FF (ps)          +18.2 / +13.6   +16.4 / +15.8
                                       / +6.1          / +8.3
hold, scan, SS / TT / FF (ps)          +18.2 / +13.6   +16.4 / +15.8
                                       / +6.2          / +8.3
port registers from the mean, SS (ps)  \-              24.2 (at most
                                                       34.5)
static IR drop, VDD / VSS              0.87% / 0.63%   0.94% / 0.64%
power (mW)                             1357.8          1355.4
cell area (um2)                        16,350          15,730
=====================================  ==============  ==============

The worst setup end is now ``u_link0/chi_rx_dat_flit[198]`` into
``u_slice0_rx_dat.main_data_n[198]``, link 0's leg from the partition, which
the move of its receive slices toward the port made longer, and the worst
output setup is ``c2c0_tx_data[214]``. runs/signoff.csv holds this run's
figures.

Top, whole run on 7216db4
-------------------------

``signoff run signoff/c2c_gateway.toml --record -j 8`` from commit
``7216db4`` on the same routed top of commit ``1564eea`` (2026-12-25, 12:06
to 14:04, pinned to 8 cores). The commit adds the resets run's check of full
receive paths to the top's bench, and the CI run of the same commit (24
steps passed) rebuilt the top's DEF byte for byte. Excerpt, with the notes
and the pending text of the open item cut:

::

    PASS  bench        16 of 16 items passed, 138 s
    PASS  coverage     3 of 3 items passed, 198 s
    OPEN  placement    3 of 4 items passed, 207 s
            error legal: check_placement gave no verdict; see .../placement/legal.log
    PASS  slack        36 of 36 items passed, 937 s
    PASS  gatesim      24 of 24 items passed, 996 s
    PASS  mutants      2 of 2 items passed, 2219 s
    PASS  ir           2 of 2 items passed, 2364 s
    PASS  drc          3 of 3 items passed, 6826 s
    PASS  lvs          7 of 7 items passed, 6947 s
    SIGNOFF OPEN c2c_gateway (not signed off): 28 passed; open: placement; not applicable: frozen, antenna, rebuilt, faults, record

Every figure equals the run on ``c7702d7`` below, and runs/signoff.csv did
not change. The mutant check now catches all 30 and all 20. Sign-off's worst
output setup at SS is +36.9 ps, on ``chi1_tx_dat_ready`` from
``u_link_ctrl1.fatal_seen``, an end that flat timing reads at -24.5 ps
(record Top setup closure, section Flat timing against the budgets'
reference).

Top, whole run on c7702d7
-------------------------

``signoff run signoff/c2c_gateway.toml --record -j 8`` from commit
``c7702d7`` on the routed top of commit ``1564eea``, whose flow adds the
ECO that takes hold buffers off near-critical paths (2026-12-25, 07:02 to
08:47, pinned to 8 cores). A build of the same flow in a scratch clone gave
this layout, and the CI run of ``c7702d7`` (24 steps passed, on 7 cores
beside this run) rebuilt the top's DEF byte for byte. Excerpt, with the
notes and the pending text of the open item cut:

::

    OPEN  placement    3 of 4 items passed, 178 s
            error legal: check_placement gave no verdict; see .../placement/legal.log
    PASS  electrical   13 of 13 items passed, 729 s
    PASS  slack        36 of 36 items passed, 735 s
    PASS  power        4 of 4 items passed, 939 s
    PASS  ir           2 of 2 items passed, 2141 s
    PASS  clocks       16 of 16 items passed, 5752 s
    PASS  sdc          21 of 21 items passed, 5779 s
    PASS  routing      6 of 6 items passed, 5822 s
    PASS  drc          3 of 3 items passed, 6254 s
    PASS  lvs          7 of 7 items passed, 6306 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN c2c_gateway (not signed off): 28 passed; open: placement; not applicable: frozen, antenna, rebuilt, faults, record

Every check but placement passes. The placement check stopped on the same
vector range check (1225 against 763), a fault of the command that stays in
signoff/pending as a 'tool:' row, so the top is not signed off. Setup and
hold are met at every corner in both modes:

=====  ======  ==============  ============
mode   corner  setup ps        hold ps
=====  ======  ==============  ============
func   SS      +0.6            +18.2
func   TT      +77.6           +13.6
func   FF      +114.4          +6.1
scan   SS      +4,052.2        +18.2
scan   TT      +4,298.3        +13.6
scan   FF      +4,400.7        +6.2
=====  ======  ==============  ============

The worst setup end at SS is ``chi2_tx_req_valid`` into
``u_slice2_tx_req.skid_valid`` and the worst hold end at FF
``u_slice1_rx_rsp.skid_data[54]`` into ``main_data_n[54]``. Static IR drop:
0.87% (6.11 mV) on VDD and 0.63% (4.43 mV) on VSS. Power 1,357.8 mW, cell
area 16,350 um2, wire length 2.12 m. The figures are in runs/signoff.csv.

Top, whole run on dddf1b1
-------------------------

``signoff run signoff/c2c_gateway.toml -j 8`` from commit ``dddf1b1`` on
the routed top of commit ``e8594a0`` (2026-12-25, 02:52 to 05:00, pinned to
8 cores). The flow of ``dddf1b1`` differs from that of ``e8594a0`` only in
comments, and a build from a clean clone of ``dddf1b1`` gave the same DEF
and netlist byte for byte, as did the CI run of commit ``cd073ed`` (24
steps passed, 45 minutes on 14 cores). This run was made without
``--record``.
Excerpt, with the notes and the pending text of each open item cut:

::

    OPEN  placement    3 of 4 items passed, 225 s
            error legal: check_placement gave no verdict; see .../placement/legal.log
    PASS  power        4 of 4 items passed, 899 s
    PASS  electrical   13 of 13 items passed, 1184 s
    OPEN  slack        35 of 36 items passed, 1189 s
            fail setup/func/SS: -0.003565 ns (at least 0), chi0_rx_req_ready to u_slice0_rx_req.main_data_n[31]$_DFFE_PP_/D; 1 of 37846 endpoints miss, by 0.003565 ns in all
    PASS  ir           2 of 2 items passed, 2304 s
    PASS  clocks       16 of 16 items passed, 7222 s
    PASS  constrained  19 of 19 items passed, 7224 s
    PASS  sdc          21 of 21 items passed, 7243 s
    PASS  drc          3 of 3 items passed, 7442 s
    PASS  lvs          7 of 7 items passed, 7466 s
    PASS  routing      6 of 6 items passed, 7616 s
    FAIL  record       16 of 19 items passed, 0 s
            fail cell_area_um2: 16362, recorded as 15427 (within 309)
            fail excepted_endpoints: 3820, recorded as 3832 (within 0.02)
            fail setup_slack_ns: -0.003565, recorded as -0.035523 (within 0.0138)
    SIGNOFF FAIL c2c_gateway (not signed off): 27 passed; failed: record; open: placement, slack; not applicable: frozen, antenna, rebuilt, faults

Setup at SS misses by 3.6 ps on one endpoint (-35.5 ps on 743 in the run
on ``96ad42b``), and the placement check stopped on the same vector range
check (1225 against 763), so both stay in signoff/pending. The clocks check
passed with the delay buffers of the useful skew step, DRC, LVS and routing
are clean, and hold is met at every corner in both modes:

=====  ======  ==============  ============
mode   corner  setup ps        hold ps
=====  ======  ==============  ============
func   SS      -3.6            +18.2
func   TT      +77.0           +13.6
func   FF      +114.4          +6.1
scan   SS      +4,051.9        +18.2
scan   TT      +4,298.3        +13.6
scan   FF      +4,400.7        +6.2
=====  ======  ==============  ============

Static IR drop: 0.87% (6.11 mV) on VDD and 0.63% (4.44 mV) on VSS. Power
1,357.9 mW, cell area 16,362 um2 (15,427 before), wire length 2.12 m.

The record check fails because the run was made without ``--record``:
runs/signoff.csv still holds the top's figures of the run on ``96ad42b``,
and cell area, the count of excepted endpoints and setup slack moved with
the new layout. It stands in signoff/pending until the next whole run of
the top, which writes them with ``--record``; this run's figures are the
ones above.

Top, whole run on 96ad42b
-------------------------

``signoff run signoff/c2c_gateway.toml --record -j 12`` on the routed top
of commit ``96ad42b`` (2026-12-24, 16:06 to 18:22, pinned to 12 cores). The
partition's abstract now gives its M6 supply straps as segments, and the
routed top's DEF is the same as that of commit ``624c1b7``. Excerpt, with
the notes and the pending text of each open item cut:

::

    OPEN  placement    3 of 4 items passed, 193 s
            error legal: check_placement gave no verdict; see .../placement/legal.log
    PASS  electrical   13 of 13 items passed, 767 s
    OPEN  slack        35 of 36 items passed, 774 s
            fail setup/func/SS: -0.035523 ns (at least 0), chi0_rx_dat_ready to u_slice0_rx_dat.main_data_n[43]$_DFFE_PP_/D; 743 of 37871 endpoints miss, by 11.62 ns in all
    PASS  power        4 of 4 items passed, 1398 s
    PASS  ir           2 of 2 items passed, 2568 s
    PASS  routing      6 of 6 items passed, 4279 s
    PASS  drc          3 of 3 items passed, 4980 s
    PASS  clocks       16 of 16 items passed, 7028 s
    PASS  constrained  19 of 19 items passed, 7030 s
    PASS  sdc          21 of 21 items passed, 7041 s
    PASS  lvs          7 of 7 items passed, 7342 s
    SIGNOFF OPEN c2c_gateway (not signed off): 27 passed; open: placement, slack; not applicable: frozen, antenna, rebuilt, faults, record

The static IR check passes: 0.94% (6.55 mV) on VDD and 0.60% (4.22 mV) on
VSS, against 7.70% and 7.62% on the same layout with whole straps
(record Static IR drop). Setup at SS is unchanged at -35.5 ps on 743
endpoints, and the placement check stopped again on the vector range check
(1250 against 763), so both stay in signoff/pending. Every other figure
equals that of the run on ``624c1b7``: hold +0.4 ps at FF, power
1,354.1 mW, cell area 15,427 um2, wire length 2.10 m, and DRC ran on 770
of 3,850 windows.

Top, whole run on 624c1b7
-------------------------

``signoff run signoff/c2c_gateway.toml --record -j 12`` on the routed top
of commit ``624c1b7``, run from commit ``b23fcde`` (2026-12-24, 10:01 to
11:48, pinned to 12 cores). Excerpt, with the notes and the pending text of
each open item cut:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    6 of 6 items passed, 55 s
    PASS  design       14 of 14 items passed, 61 s
    PASS  bench        16 of 16 items passed, 103 s
    PASS  equiv        6 of 6 items passed, 148 s
    PASS  crossings    8 of 8 items passed, 153 s
    PASS  coverage     3 of 3 items passed, 160 s
    OPEN  placement    3 of 4 items passed, 163 s
            error legal: check_placement gave no verdict; see .../placement/legal.log
    PASS  rtl          6 of 6 items passed, 163 s
    PASS  gatesim      24 of 24 items passed, 520 s
    PASS  parasitics   3 of 3 items passed, 644 s
    PASS  electrical   13 of 13 items passed, 647 s
    OPEN  slack        35 of 36 items passed, 651 s
            fail setup/func/SS: -0.035523 ns (at least 0), chi0_rx_dat_ready to u_slice0_rx_dat.main_data_n[43]$_DFFE_PP_/D; 743 of 37871 endpoints miss, by 11.62 ns in all
    PASS  corners      11 of 11 items passed, 651 s
    PASS  power        4 of 4 items passed, 652 s
    PASS  grid         7 of 7 items passed, 749 s
    PASS  macros       7 of 7 items passed, 765 s
    PASS  mutants      2 of 2 items passed, 1012 s
    OPEN  ir           0 of 2 items passed, 1830 s
            fail drop/VDD: 7.7011 % (at most 2), 53.9 mV at u_link1 (273.195, 73.041)
            fail drop/VSS: 7.6176 % (at most 2), 53.3 mV at u_link5 (1001.26, 72.657)
    PASS  drc          3 of 3 items passed, 4608 s
    PASS  routing      6 of 6 items passed, 5973 s
    PASS  clocks       16 of 16 items passed, 6146 s
    PASS  exceptions   3 of 3 items passed, 6146 s
    PASS  constrained  19 of 19 items passed, 6148 s
    PASS  sdc          21 of 21 items passed, 6162 s
    PASS  lvs          7 of 7 items passed, 6414 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN c2c_gateway (not signed off): 26 passed; open: placement, ir, slack; not applicable: frozen, antenna, rebuilt, faults, record

This is the top's first whole run that ends OPEN rather than FAIL. Every
miss stands in signoff/pending: setup at SS (-35.5 ps, 743 endpoints, all
but four of them on the receive ready of ports 0 to 2), the static IR drop
and the placement check, the last two as 'tool:' rows. Hold is met at every
corner in both modes (+0.4 ps at FF), the slew limit holds on every pin,
and the four constraint checks finished inside the run with ``patience =
6`` (their shared audit took about 100 minutes beside the DRC windows).

The placement check stopped on the same vector range check as before
(1250 against 763). Its cause is the top's rows: the band under the links
has none, so the rows leave a gap in y. The same check on a scratch copy
with empty rows put into the gap returned without a violation, and the
router's own placement check of the routed database passes (``make
legal-top``, which fails on a copy with one cell moved onto another).

Main figures: setup -35.5 ps (func SS), hold +0.4 ps (FF), power
1,354.1 mW with each link at 205.6 mW, cell area 15,427 um2 outside the
links, wire length 2.10 m, static IR drop 7.70% on VDD and 7.62% on VSS
by sign-off's model. DRC ran on 770 of the die's 3,850 windows, as
sign-off draws them. The flow's route report on this layout reads setup
-47.7 ps and hold +5.4 ps at FF, and flat timing (``make flat-timing`` on
the same build) reads func SS setup -42.4 ps and FF hold +1.8 ps.

Top, whole run on b682f8b
-------------------------

``signoff run signoff/c2c_gateway.toml --record -j 12`` on the routed top
of commit ``b682f8b`` (2026-12-24, 04:13 to 05:44). Excerpt, with the
notes and the pending text of each open item cut:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    6 of 6 items passed, 64 s
    PASS  design       14 of 14 items passed, 94 s
    PASS  bench        16 of 16 items passed, 110 s
    PASS  coverage     3 of 3 items passed, 170 s
    PASS  crossings    8 of 8 items passed, 175 s
    PASS  equiv        6 of 6 items passed, 184 s
    OPEN  placement    3 of 4 items passed, 187 s
            error legal: check_placement gave no verdict; see .../placement/legal.log
    PASS  rtl          6 of 6 items passed, 192 s
    PASS  gatesim      24 of 24 items passed, 622 s
    PASS  parasitics   3 of 3 items passed, 710 s
    OPEN  electrical   11 of 13 items passed, 715 s
            fail slew/func/SS: 3 pins over; worst load_slew13198/A 0.3272 ns (at most 0.32), load_slew13203/A 0.3249 ns (at most 0.32)
            fail slew/scan/SS: 3 pins over; worst load_slew13198/A 0.3272 ns (at most 0.32), load_slew13203/A 0.3249 ns (at most 0.32)
    OPEN  slack        33 of 36 items passed, 720 s
            fail setup/func/SS: -0.032244 ns (at least 0), chi0_rx_dat_ready to u_slice0_rx_dat.main_data_n[102]$_DFFE_PP_/D; 845 of 37871 endpoints miss, by 10.7 ns in all
            fail hold/func/FF: -0.002366 ns (at least 0), chi1_tx_snp_valid to u_port_slice1_tx_snp.main_valid$_DFFE_PP_/D; 20 of 37868 endpoints miss, by 0.02003 ns in all
            fail hold/scan/FF: -0.002366 ns (at least 0), chi1_tx_snp_valid to u_port_slice1_tx_snp.main_valid$_DFFE_PP_/D; 20 of 37972 endpoints miss, by 0.02002 ns in all
    PASS  corners      11 of 11 items passed, 721 s
    PASS  power        4 of 4 items passed, 722 s
            note: each c2c_link counts with the 205.6 mW of its own run
    PASS  grid         7 of 7 items passed, 745 s
    PASS  mutants      2 of 2 items passed, 1043 s
    PASS  macros       7 of 7 items passed, 1108 s
    OPEN  ir           0 of 2 items passed, 2235 s
            fail drop/VDD: 7.7011 % (at most 2), 53.9 mV at u_link1 (273.195, 73.041)
            fail drop/VSS: 7.6171 % (at most 2), 53.3 mV at u_link5 (1001.26, 72.657)
    PASS  routing      6 of 6 items passed, 4064 s
    ERROR exceptions   0 of 1 items passed, 4607 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log
    ERROR constrained  0 of 1 items passed, 4607 s
    ERROR clocks       0 of 1 items passed, 4607 s
    PASS  drc          3 of 3 items passed, 4937 s
            note: the deck ran on 770 of the die's 3850 windows; --seed draws others
            note: 880005 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed, 4993 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL c2c_gateway (not signed off): 21 passed; failed: clocks, sdc, constrained, exceptions; open: placement, ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Routing, DRC and LVS pass at the top for the first time in a whole run.
The four checks that failed did not run to an end: they share one
constraint audit of the func mode at SS, which walks every port, and it had
finished 2,449 of the 12,822 ports' second pass when the 60 minute time-out
ended it, while the DRC windows held the other cores. The configuration now
sets ``patience = 6``. A run of these four checks alone on the same layout
(``signoff run signoff/c2c_gateway.toml --only
clocks,sdc,constrained,exceptions`` with its own ``--out``, 05:45 to 07:27)
then passed all four:

::

    PASS  clocks       16 of 16 items passed, 6083 s
    PASS  exceptions   3 of 3 items passed, 6083 s
    PASS  constrained  19 of 19 items passed, 6084 s
            note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_ring_n
    PASS  sdc          21 of 21 items passed, 6092 s
    figures: timed_endpoints=88556 exceptions=17 excepted_endpoints=3832 max_delays_ns=10.69

The audit took 95 minutes with the other cores mostly free, so a whole run
at the top needs the new patience.

Main figures: setup -32.2 ps (func SS), hold -2.4 ps (FF, both modes),
power 1,352.5 mW with each link at 205.6 mW, cell area 15,167 um2 outside
the links, wire length 2.09 m. The flow's route report on this layout reads
setup -45.7 ps and hold +9.6 ps at FF, and flat timing (``make
flat-timing``, in the CI run of commit ``d7413d8``) reads func SS setup
-38.9 ps and FF hold -0.51 ps.
