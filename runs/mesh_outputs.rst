Outputs against the mesh stop's register
========================================

The route report of the layout of commit ``75aba45`` read ten CHI snoop
flit outputs of port 2 short of their budgets against the register on the
mesh side, which the integration notes promise the chip:

::

    mesh slow      setup wns     -5.2 tns      -18.6  failing outputs 10

The layout routed without the skew step (``73baa19``) read +5.1 ps there.
This record covers the change to the skew step, the gate that now holds
the route report to signoff/pending, and the trials beside them, all of
2026-12-27.

Cause
-----

Every failing output (``chi2_rx_snp_flit[2, 3, 19, 22, 26, 31, 39, 44,
51, 52]``) is launched by a flop of ``u_slice2_rx_snp.main_data_n``. Their
leaf ``clkbuf_leaf_147_clk_core`` hangs behind the step's buffer
``skew_plan148972`` (BUFx3, 40.9 ps at SS), which clocks them 14.5 ps later
at SS by the step's own estimate. The worst path::

    556.0 ^ clkbuf_leaf_22_clk_core/Y (BUFx12_ASAP7_75t_L)
    596.8 ^ skew_plan148972/Y (BUFx3_ASAP7_75t_L)
    639.7 ^ clkbuf_leaf_147_clk_core/Y (BUFx12_ASAP7_75t_L)
    738.9 v u_slice2_rx_snp.main_data_n[39]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_L)
    889.7 v chi2_rx_snp_flit[39] (out)
    884.5   data required time (mesh edge 560.5 + 690 - 21 - 345)
     -5.2   slack (VIOLATED)

The step bounded the paths that a leaf's registers launch only by 5 ps of
setup in flat timing. Flat timing counts the outputs from its reference
inside a partition, about 20 ps after the top's own, and read these flit
outputs at +21 ps or more. The step ran while the mesh budgets were set
but never read them. The only other leaf short of its mesh budget was
``clkbuf_leaf_148_clk_core`` (-1.0 ps on the paths that its registers
launch, 11.9 ps later).

Fix
---

The step now bounds each leaf's room at SS by the flow's own setup slack
on the paths that its registers launch, less 2 ps, read with the mesh
budgets on (``flow/c2c_gateway/route_plan.tcl``). The step's estimate of
the later clock on the two leaves above read 0.5 and 1.2 ps above what the
route report then measured, so 2 ps covers it. The routed skew step before
it already reads the same slack with 15 ps in hand, and the routed repairs
work to the mesh budgets, so no other repair step clocks a register later
without them.

The route report lists each failing output under the mesh line, and
``make mesh-top`` (in CI after ``slack-top``) fails when one of them is not
named by the row ``flow_c2c_gateway_mesh_setup`` in signoff/pending.

Trials
------

Each trial ran the top's route step (``make route-top``, 4 threads on 4
cores) from the global route of ``75aba45``, which none of them changes.
Flat timing is ``make flat-timing`` on the trial's results.

=====  ==============================================  ======  =========  ==================  ==============  ====
trial  step                                            leaves  mesh wns   flat setup at SS    flow setup /    kept
                                                               ps         ps (ends, TNS ps)   hold ps
=====  ==============================================  ======  =========  ==================  ==============  ====
0      layout of ``75aba45``                           28      -5.2 (10)  -4.9 (29, -53.2)    +3.0 / +8.4     \-
A      launch setup in the flow kept at 5 ps           26      +5.5       -10.8 (29, -80.5)   +2.9 / +8.3     no
B      A, and SLVT twins for registers that leave      27      +5.5       -11.2 (19, -59.8)   +2.9 / +8.3     no
       the leaf less room than it needs
C      launch setup in the flow kept at 2 ps           28      +3.2       -5.8 (25, -46.5)    +2.9 / +8.3     yes
D      C, and the outputs' hold counted 20 ps late     28      +2.8       -9.3 (74, -234.8)   +1.7 / +5.8     no
       in the routed repairs
=====  ==============================================  ======  =========  ==================  ==============  ====

- In trial A the leaves of ``u_slice2_rx_snp`` had 3.8 ps (leaf 147) and
  4.7 ps (leaf 148) of room at SS, under the least delay that any buffer
  gives, so both were left out and the ready input into them read
  -10.8 ps in flat timing.
- Trial B gave the launching registers of a short leaf their SLVT twins
  (about 10 ps less clock to output at SS). Leaf 147 then had 15.6 ps of
  room at SS but 2.8 ps at FF, since the twins need more hold at their
  data inputs, and was left out again.
- Trial C gave leaf 147 a BUFx4f_SL (6.6 ps later at SS for a need of
  15.7 ps) and leaf 148 a BUFx3_SL (7.2 ps for 10.1 ps).
- Trial D tried to answer flat timing's output hold below. The routed
  repair put no delay on the output paths in question (the arrival at
  ``chi3_rx_dat_flit[248]`` stayed at 395.8 ps at FF), and the layout lost
  2.5 ps of flow hold and 3.5 ps of flat setup.

Each layout has its own DEF (md5 ``63d27795`` for A, ``73a9c06e`` for B,
``90bbe57e`` for C, ``3230ee62`` for D).

Flat timing's output hold
-------------------------

Flat timing read hold at FF at -2.5 ps on five outputs of port 3 in trials
A, B and C, where it had read +3.9 ps (inside a partition) on ``75aba45``.
The launching registers, their leaf and the data path are the same in all
four layouts. What changed is the register that flat timing takes as its
reference, the one nearest the mean arrival, and with it the clock path
that the check credits as common:

===========  =======================================================================  ==============  ==============
layout       reference register                                                       common path ps  slack at FF ps
===========  =======================================================================  ==============  ==============
``75aba45``  ``u_link4/u_rx_reassembly.gen_descriptor[23].descriptor_q[58]``          16.5            +10.4
C            ``u_link2/u_tx_ingress.gen_header[1].u_queue.gen_entry[13].data_q[50]``  3.6             -2.5
D            ``u_link5/u_rx_reassembly.gen_descriptor[81].descriptor_q[39]``          12.1            +7.1
===========  =======================================================================  ==============  ==============

The slack is that of ``chi3_rx_dat_flit[248]``, whose data arrives at
395.2 ps at FF (395.8 ps in D) and whose reference's late clock comes at
392.8 to 393.3 ps in each layout. The flow read this output at +26.3 ps
of hold on trial A's layout, crediting 28 ps of common path to its own
reference. The miss stands in signoff/pending as
``flat_c2c_gateway_hold``.

Figures
-------

==========================  ======================  ======================
figure                      ``75aba45``             ``0cc9add`` (trial C)
==========================  ======================  ======================
flow mesh outputs at SS     -5.2 ps, 10 outputs     +3.2 ps, none failing
flow setup at SS            +3.0 ps                 +2.9 ps
flow hold at FF             +8.4 ps                 +8.3 ps
flat setup at SS, func      -4.9 ps, 29 ends        -5.8 ps, 25 ends
flat hold at FF             +3.9 ps                 -2.5 ps, 5 ends
skew step leaves            28                      28
sign-off setup at SS, func  +10.1 ps                +10.2 ps
sign-off hold at FF         +5.5 ps                 +5.0 ps
==========================  ======================  ======================

The sign-off figures of ``0cc9add`` come from ``make signoff`` on that
commit (record Sign-off runs).

Gate seen failing
-----------------

The route report of ``75aba45`` was written again from its routed database
with the current report script, and the gate read it::

    FAIL c2c_gateway: 10 outputs fail their mesh budgets at SS (worst -5.2 ps,
    total -18.6 ps), 10 not listed in signoff/pending as
    flow_c2c_gateway_mesh_setup: chi2_rx_snp_flit[39] -5.2 ps, ...

It also failed on that report with the count changed to 11, with the mesh
line taken out, and with a failing line that it cannot parse, and gave OPEN
with all ten outputs named in a scratch pending file. On the layout of
``0cc9add`` it passes.

Weaknesses
----------

- Flat timing's reference register moves with any change to the clock
  tree, and with it the common path credited on port paths. Its hold
  reading of the CHI outputs is a matter of which register lands nearest
  the mean, and we did not make the outputs hold against the least credit.
- The routed repair did not add hold delay at output ports in trial D,
  and we did not find out why.
- Leaf 147 still takes only 6.6 of the 15.7 ps that flat timing asks for,
  since its registers launch the same snoop flits that the mesh budget
  bounds.
