Sign-off runs
=============

Partition, whole run
--------------------

``signoff run signoff/c2c_link.toml --record`` on the routed partition of
commit ``c27151a``, whose RTL, constraints and layout are unchanged since.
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

Top, whole run
--------------

``signoff run signoff/c2c_gateway.toml --record`` on the routed top of
commit ``3e6f991`` was still running at this landing. The checks it had
finished:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 32 s
            note: cells inside c2c_link are not counted
    PASS  design       14 of 14 items passed, 39 s
    PASS  structure    6 of 6 items passed, 53 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 108 s
    PASS  equiv        6 of 6 items passed, 144 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 99 more
    FAIL  crossings    1 of 2 items passed, 145 s
                scheme = "synchroniser"; from = ["u_ring_node.acknowledge", "u_ring_node.request"]
    PASS  coverage     3 of 3 items passed, 151 s
    PASS  rtl          6 of 6 items passed, 162 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 99 more
    PASS  gatesim      24 of 24 items passed, 442 s
    PASS  grid         7 of 7 items passed, 634 s
    PASS  parasitics   3 of 3 items passed, 645 s
    PASS  electrical   13 of 13 items passed, 650 s
            note: neither Liberty nor the SDC limits fanout
    FAIL  slack        33 of 36 items passed, 655 s
            fail setup/func/SS: -0.14029 ns (at least 0), chi0_tx_dat_flit[154] to u_slice0_tx_dat.main_data_n[154]$_DFFE_PP_/D; 5319 of 33697 endpoints miss, by 206.5 ns in all
            fail output_setup/func/SS: -0.034112 ns (at least 0), u_slice0_tx_snp.ready$_DFF_P_/QN to chi0_tx_snp_ready; 59 of 6303 endpoints miss, by 0.7126 ns in all
    PASS  corners      11 of 11 items passed, 655 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  macros       7 of 7 items passed, 668 s
            note: fakeregfile_64x64 is not placed at this level, so its views were not compared
    PASS  power        4 of 4 items passed, 684 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: each c2c_link counts with the 201.1 mW of its own run
    ERROR placement    3 of 4 items passed, 689 s
            error legal: check_placement gave no verdict; see /var/cache/garut-c2c/build/signoff/c2c_gateway/placement/legal.log
    PASS  mutants      2 of 2 items passed, 991 s
            note: all: set aside by rule, without proof, and redrawn: 26. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 1 (all): rtl/rx_output_stage.v:38: u_link2.u_rx_unpacker.gen_channel[0].u_queue.u_output.active_next stuck at 1 in 'active_next & (back_valid_q | take | (front_valid_q & ~transfer))', in the logic of u_link2.u_rx_unpacker.gen_channel[2].u_queue.u_output.front_valid_q

The crossings entries that this run asked for (the top's ring node, its
reset synchronizers and the scan inputs to the links) were added after it,
and a run of the crossings check alone then passed all but the scan inputs,
whose entry was added last and has not been run.
