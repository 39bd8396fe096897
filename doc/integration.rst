Garut-C2C integration notes
===========================

``c2c_gateway`` is one hardened L-shaped block on each die's facing edge.
It connects the die's mesh to six x32 die-to-die modules and is placed with
the mesh cross-point tile in its upper-right notch. These notes give what the
block needs from the blocks around it and what it hands over. Port behaviour
is in the interface specification and the reasons are in the plan.

Adapter
-------

Each container port pair ``c2c<k>_*`` faces one PHY adapter. The block needs
the following from it:

- The one-way latency L, from the ``c2c<k>_tx`` ports of one die to the
  ``c2c<k>_rx`` ports of the other, is at most 4 ``clk_core`` cycles. The
  credits hold a single header channel at full rate up to L = 6, so the
  figure has two cycles of margin. Beyond that the link still works but runs
  slower (20/21 of full rate at L = 7).
- The adapter carries the 529 bits of a container unchanged and adds none,
  because the module moves only 529.7 bits a cycle.
- ``c2c<k>_link_up`` is high while the link is trained and carries one
  container every cycle. While it is high, ``c2c<k>_rx_valid`` must be high
  in every cycle. A low ``link_up`` or a missing container after the link is
  up is a fatal link error, which needs a core reset of both dies.
- The block sends a container every cycle while it is out of core reset, in
  every link state, and the adapter must take every one.

Mesh
----

The six CHI ports are valid/ready channels on ``clk_core``. The mesh may
hold ``chi<k>_rx_*_ready`` low at any time. The block reads only the mask
``BE`` of a DAT header and carries every other header bit unchanged, so the
mesh's header layout is its own. Order is kept within each channel and is
free across channels.

Clocks and resets
-----------------

========================  ===============  ==================================
signal                    figure           note
========================  ===============  ==================================
``clk_core``              690 ps           enters on the notch's horizontal
                                           edge near its inner corner
``clk_ring``              10 ns            asynchronous to ``clk_core``
``rst_core_n``            64 ``clk_core``  active low, asynchronous at the
                          cycles at least  pin, synchronized inside
``rst_ring_n``            8 ``clk_ring``   active low, asynchronous at the
                          cycles at least  pin, synchronized inside
========================  ===============  ==================================

Both clocks must run for the whole of every reset, since every register has
a synchronous reset. The resets may be applied in either order or together.
A reset takes effect 4 cycles of its clock after the pin is sampled, and
ends 4 cycles after the pin is sampled high. The container ports go one
cycle sooner: ``c2c<k>_tx_valid`` falls, and received containers are
ignored, from 3 cycles after ``rst_core_n`` is sampled low. A core reset of one die alone
while the link is up leaves the other die in ``FATAL``. Resetting that die,
while it is still ``FATAL``, brings the link up again. Both dies may also be
reset together.

Register ring host
------------------

The host sends six-byte frames on ``ring_in`` at 100 MHz, with at least one
cycle of ``ring_in_frame`` low between frames. It keeps one access to this
block open at a time and waits for the response before the next request,
because a request that arrives while one is open is dropped. Frames for nodes
7 to 15 and all responses pass through unchanged, 7 ``clk_ring`` cycles
later, so further ring stops can follow on ``ring_out``. The block sends its
own response only after ``ring_in`` has been idle for 8 cycles, so that it
never meets a frame passing through. A host that sends frames with shorter
gaps delays the response until the first gap of 8. A response with status
0x01 means that a core reset met the access and it was not performed. Up to
26 ring cycles after a core reset's effect ends, every access may still be
refused this way, so the host waits that long after a core reset or repeats
a refused access.

Pins
----

========================================  ============================================
pins                                      edge and layers
========================================  ============================================
``c2c<k>_*``                              bottom, below link k, in the adapter's order,
                                          M3 and M5
``chi0_*`` to ``chi2_*``                  notch's vertical edge, one third each,
                                          M4 and M6
``chi3_*`` to ``chi5_*``                  notch's horizontal edge, above their links,
                                          M3 and M5
``clk_core``                              notch's horizontal edge, 0.5 um from its
                                          inner corner, M5
``clk_ring``, ``rst_*``, ``ring_*``,      left, M4 and M6
``scan_*``
========================================  ============================================

Along the bottom edge each link's pins run from left to right in the
adapter's order: ``c2c<k>_tx_valid``, ``c2c<k>_tx_ctrl[0]`` to ``[15]``,
``c2c<k>_tx_data[0]`` to ``[511]``, then ``c2c<k>_link_up``, then
``c2c<k>_rx_valid``, ``c2c<k>_rx_ctrl[0]`` to ``[15]`` and
``c2c<k>_rx_data[0]`` to ``[511]``. Each port sits straight below its
link's pin, on the same layer (M3 and M5 in turn), and ``c2c<k>_link_up`` is
on M5 midway between the groups. Link k's origin is at x = 5.184 + 182.016k
um, so its TX group spans x = 28.92 to 90.18 um and its RX group x = 92.18
to 153.43 um, each plus 182.016k, at 0.116 um a pin.

On the notch's vertical edge, port 0 (for the farthest link) is the lowest
third, port 2 the middle one and port 1 the top one. Ports 3 to 5 run from
the notch's corner eastwards. Within a port the bits follow the link's own
pin order.

Power
-----

The block routes signals on M2 to M7. M8 and M9 carry only power, in 2 um
straps: M8 alternates the rails every 3 um, and M9 has five straps of a rail
under each bump column. The block is fed from the package's supply bumps,
taken as a 40 um grid for each rail, VDD at (10 + 40i, 10 + 40j) um and VSS
at (30 + 40i, 30 + 40j) um from the die's lower left corner, each a 16 um
pad over five M9 straps of its net. Static IR drop is
held to 3.0% a rail in all, shared as 1.0% inside each link and 2.0% at the
top. Any drop in the package or the chip's grid comes on top of that. The 96
macros are counted at 3.0 mW each, an estimate until the macros have
characterized power.

Scan
----

The block has 104 scan chains on ``scan_in[103:0]`` and ``scan_out[103:0]``.
Bits 16k to 16k+15 belong to link k, with bit 16k+15 on ``clk_ring``, and
bits 96 to 103 belong to the top, with bit 103 on ``clk_ring``. In scan mode
both clocks run at 10 ns and ``scan_en`` is held high. The chains invert,
because the kit's scan flop has only an inverted output. ``scan_en`` is low
in functional mode, and the functional constraints hold it there, so the
scan ports carry no functional timing. In scan mode the scan ports have 5 ns
outside the block.

Timing at the ports
-------------------

Port delays count from the mean clock arrival at the block's registers, and
the minimum delays are 0. The block is closed for setup at SS with 5% OCV and
for hold at SS and FF, with 21 ps of setup and 8 ps of hold uncertainty. The
ports are modelled with a BUFx4 driver and a 4 fF load.

==================  ==========================  ==========
ports               outside the block           clock
==================  ==========================  ==========
``chi<k>_*``        345 ps in and out           clk_core
``c2c<k>_*``        280 ps in and out           clk_core
``ring_*``          4.5 ns in and out           clk_ring
==================  ==========================  ==========

Every CHI port meets a register slice inside the block. The container ports
go straight to the links' container registers, which sit at their bottom
edges directly above the pins.

Sign-off counts the budgets from a register of the block's own near the mean
arrival. Outputs also meet them against a register whose clock shares none
of the block's tree, as the mesh's and the adapters' registers do (3.2 ps in
hand at SS on the layout of commit ``0cc9add``, the flow's route report), so
the output budgets hold without credit for a shared clock path. Input paths
earn no such credit in either view. Timed flat with a partition's register
as the reference, whose clock comes about 20 ps after the top's own mean,
the CHI inputs miss setup by up to 5.8 ps at SS, and five CHI outputs of
port 3 miss hold by 2.5 ps at FF where that register shares only the
tree's root with theirs (open items of the README).

Hand-off views
--------------

The block is handed over as routed GDS, a LEF abstract, a Liberty timing view
for each corner (SS, TT and FF), the final netlist, SPEF and the SDC for each
mode, for the top and for ``c2c_link``. The kit set-up script
``flow/kit/setup.sh`` makes the run-time copy of the platform without the
withdrawn 128x64 macro, and every view is built against that copy. Each
timing view is written in a session of its own with one corner loaded, from
the constraints without the driving cell on the clock port.

==========================  ======================================  ==============================
target                      view                                    file
==========================  ======================================  ==============================
``make kit``                platform copy                           ``build/kit/asap7``
``make route-link``         routed partition                        ``build/c2c_link/final.gds``,
                                                                    ``final.def``, ``final.v``,
                                                                    ``final.spef``
``make abstract-link``      partition LEF and Liberty               ``build/c2c_link/abstract/``,
                                                                    ``c2c_link.lef``,
                                                                    ``c2c_link_slow.lib``,
                                                                    ``c2c_link_typ.lib``,
                                                                    ``c2c_link_fast.lib``
``make route-top``          routed top                              ``build/c2c_gateway/final.gds``,
                                                                    ``final.def``, ``final.v``,
                                                                    ``final.spef``
``make abstract-top``       top LEF and Liberty                     ``build/c2c_gateway/abstract/``,
                                                                    ``c2c_gateway.lef``,
                                                                    ``c2c_gateway_slow.lib``,
                                                                    ``c2c_gateway_typ.lib``,
                                                                    ``c2c_gateway_fast.lib``
``make signoff``            both levels signed off                  ``build/signoff/``
==========================  ======================================  ==============================

Each target makes what it needs first, so all of them run from a clean
checkout: ``make abstract-top`` runs both flows, and ``make signoff`` builds
both levels, signs off the partition and then the top, whose levels check
reads the partition's run. ``SIGNOFF_FLAGS`` passes options such as ``-j``
to both sign-off runs.

The constraints for each mode are ``constraints/c2c_link_func.sdc``,
``constraints/c2c_link_scan.sdc``, ``constraints/c2c_gateway_func.sdc`` and
``constraints/c2c_gateway_scan.sdc``.

The partition's LEF gives each M6 supply strap as segments of about
10.8 um, cut between the top's M7 straps of the same net. The metal is that
of whole straps. A static IR tool that loads a block at the middle of each
supply pin shape then spreads each link's current over its area.

The top's LEF has obstructions on every layer over the L outline and none
over the notch, which stays free for the mesh tile. The timing model
leaves out path exceptions given with -through or -to, such as the false
paths to the scan outputs, so the top's Liberty views may be tighter than
the block.
