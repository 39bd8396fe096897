Ring reset window, DAT rate and macro check derates
===================================================

Four faults were repaired together on 2026-12-26, and both levels were laid
out again once: a ring access that a short core reset met, the DAT rate at
``HDR_DEPTH`` 4, the macro's setup and hold checks that the constraints did
not derate, and a CI that ran no early sign-off and read no router DRC count.

Ring access across a short core reset
-------------------------------------

A node looked at the core's in-reset level only when a request completed.
At the top the ring master holds a host frame until its end, then sends it
down the chain one hop a ring cycle, so node 6 sees the last byte 13 ring
cycles after it left ``ring_in``. A minimum core reset (64 core cycles,
about 4.4 ring cycles) could start and end in that time, and the access was
then performed after the reset, or a read answered 0x00 with cleared data.

Each node now counts ring cycles since its last in-reset sample and refuses a
request that completes within 23 of them. The synchronizer of the in-reset
level resets to running, because the first version, whose counter started
at zero on a ring reset, refused the first access after a ring reset alone
(caught by the existing ``resets`` test at both levels).

The top's bench gained ``resetsweep``, which moves a minimum core reset from
before the request's first byte to after its response, at nodes 0, 3 and 6,
with reads of a known value and writes of SCRATCH and ``LINK_ENABLE``:

=====================================  ====================  ==============
run (seed 1)                           RTL before            RTL after
=====================================  ====================  ==============
``resetsweep``, 33 cases               21 errors             pass
the same, 3 ns steps, 822 cases        175 errors            pass
=====================================  ====================  ==============

With 3 ns steps, the latest reset end that still gave 0x01 lay 18, 15 and 12
ring cycles before the last byte at nodes 0, 3 and 6, inside the 26 cycles
that the specification allows. Accesses in the existing tests that must
answer 0x00 now wait out those 26 cycles after a core reset. The fine sweep
was run by hand and is not part of the bench, and the partition's bench has
no sweep of its own.

DAT rate at HDR_DEPTH 4
-----------------------

A DAT flit holds its header entry for six cycles, and the entries numbered
``HDR_DEPTH``. The DAT header queue now has max(``HDR_DEPTH``, 8) entries.
The new bench (``make dat-rate``) loops one partition back at L = 2 and 4
and offers a full beat every cycle:

=============  ==================================  ==========================
``HDR_DEPTH``  before                              after
=============  ==================================  ==========================
4              400 beats in 600 cycles (0.667)     600 in 600
8, 12, 16      600 in 600                          600 in 600
=============  ==================================  ==========================

Macro check derates
-------------------

The macro's delay derate (0.90 and 1.10) left its Liberty setup and hold at
50 ps. With ``-cell_check`` added in both partition modes and in flat
timing, the router's timer reads 55.00 ps for both on the routed partition
(``library hold time``, ``library setup time`` on a macro write-enable pin).

Partition layouts
-----------------

===========================  ====================  ====================
figure                       layout A              layout B
===========================  ====================  ====================
flow, setup SS / hold FF     +6.6 / +3.5 ps        +18.2 / +3.9 ps
sign-off setup / hold        +9.8 / +2.9 ps        see below
static IR drop, VDD          1.04% (fails 1%)      0.81%
port register skew, SS       35.1 ps (fails 34.5)  see below
===========================  ====================  ====================

Layout A is the repaired RTL with the check derates, signed off whole from
04:17 to 04:58. Its worst drop sat on the west column's clock driver
(``clkbuf_macro_west``, 7.27 mV at 24.95, 58.59 um), three microns from the
macro halo where a row's end is fed through the rails alone, beside hold
buffers on the macro inputs. Layout B puts both column drivers three strap
pitches in, clear of the buffers beside the macros; its drop was read by
``signoff run --only power,ir`` on a copy of the same flow. Layout A's
record check also failed on the count of excepted endpoints (448 against the
438 recorded for the layout of ``c27151a``), which the RTL change moved and
a run with ``--record`` takes up.

Top layout
----------

The top was laid out again on layout B's views. On layout A's views the
route gate had read -34.6 ps of setup and 95 tracks of overflow; on layout
B's it read -1.1 ps and 57 tracks. The flow's route report of the layout of
``0ad698b``:

===========================  ================
figure                       flow, final
===========================  ================
setup WNS, func SS           +1.3 ps, TNS 0
hold WNS, FF, both modes     +10.2 ps
outputs on the mesh budgets  +5.1 ps, 0 failing
registers on port paths      23.6 ps from the mean at SS
utilization of free area     10.4%
===========================  ================

The CI run of ``0ad698b`` rebuilt both levels' DEFs byte for byte. The
top's whole sign-off run on this layout is in the record Sign-off runs,
section Top, whole run on 0ad698b.

Top setup
---------

Sign-off reads func SS setup at -3.2 ps on 7 of 37,845 ends (TNS -11.9
ps), each a CHI ready input of port 1 into its receive DAT slice
(``chi1_rx_dat_ready`` to ``u_slice1_rx_dat.main_data_n[45]``), where the
flow's extraction gave +1.3 ps. The path's input budget counts from the
register nearest the mean arrival, whose late clock (635 ps with the 5%
derate) stands 84 ps after the capture flop's early one, and a hold buffer
of 22 ps stays on the path for hold at FF. Two trials on copies of the flow
did not close it:

- Every LVT capture flop under 8 ps of setup at SS took its SLVT twin as a
  last step (529 flops). The flow read +1.8 ps, and sign-off's slack check
  -3.5 ps on 5 ends, with hold down to +4.4 ps.
- The useful-skew step took leaves under +5 ps instead of under 0. No leaf's
  delay buffer kept the step's limits on launch room, hold and distance from
  the mean, so the layout stayed as it was.

Neither was kept. The row ``c2c_gateway:slack:setup/func/SS`` lists the miss.

Router DRC gate
---------------

Every route step now fails on a nonzero count in each DRC report that it
writes, unless signoff/pending lists that count. The partition's report is
empty. The top's three reports (the detailed route and the incremental
routes after the skew and hold-buffer steps) each hold the same 10,922
markers, 4,681 Lef58SpacingEndOfLine and 6,241 Short, every one within 1 nm
of the notch's two edges between a CHI pin and the area outside the
rectilinear die. They stay listed (``flow_c2c_gateway_route_drc``).

Early sign-off
--------------

``signoff run --early`` audits every port. It took 8.5 minutes on the
placed partition and 10.6 minutes on the top's synthesized netlist (both on
a copy of this flow), and 8.6 minutes with ``make place-top`` on the top's
placed DEF in the CI build of ``0ad698b``, where it gave SIGNOFF PARTIAL
with 4 checks passed. CI places each level in the foreground once it is
routed, starts its early run beside the later steps and counts it at the
end. In the first CI run of ``0ad698b`` the top's early run still made its
own prerequisites and stopped on a stage stamp that the foreground steps
had moved; the early targets now make nothing themselves.
