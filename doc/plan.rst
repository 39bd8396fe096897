Garut-C2C plan
==============

Garut-C2C is the coherent die-to-die gateway of a two-die server processor.
One gateway sits on the facing edge of each die and carries CHI traffic
between that die's mesh and six x32 die-to-die modules at 24 GT/s. The top
``c2c_gateway`` holds six placements ``u_link0`` to ``u_link5`` of one
hardened partition ``c2c_link``, one for each module, and the logic that the
six links share. The kit is ASAP7 and ``clk_core`` runs at 1.45 GHz (690 ps).

Each partition packs CHI flits into one 512-bit container a cycle on transmit
and unpacks one container a cycle on receive. The top holds a register slice
on every CHI channel (two in series on the transmit channels of links 0 and
1), the link control, the register ring master, the error
and traffic counters and the reset synchronizers. What is seen at the ports
and registers is given in the interface specification, and its tables are
not repeated here.

Function
--------

On transmit, ``tx_ingress`` takes the four CHI channels (REQ, SNP, RSP and
DAT) on valid/ready from the top's slices. Headers go into one queue per
channel of ``HDR_DEPTH`` entries. DAT payload is compacted to its valid
32-bit words on the way in and written to the TX data queue (128 x 256 bits),
and the DAT header keeps the payload's queue index in a queue of its own.
That queue has max(``HDR_DEPTH``, 8) entries, because each DAT flit holds
its entry for six cycles and fewer than six entries would cost rate at a
depth of 4. At most that many payloads (16 at the chosen depth) wait in the
data queue's 128 rows. Each cycle ``tx_packer``
picks up to four headers and at most one data message under the link credits
and builds one container.

On receive, ``rx_unpacker`` registers the container at the partition's bottom
edge, decodes it and writes up to four headers into the REQ, SNP and RSP
queues in one cycle. Data is expanded back to a 256-bit beat, with zeros in
the words that the mask leaves out, and written to the reassembly buffer
(128 x 256 bits) beside a 128-entry descriptor array that holds the whole DAT
header. ``credit_ctrl`` keeps the TX credit counters and the RX returns, and
the link state machine sits beside it.

Ordering is kept within each channel and is free across channels, as CHI
allows. The throughput is one container a cycle in each direction of each
partition, which is 512 x 1.45 = 742.4 Gb/s.

Flits
-----

REQ, SNP and RSP flits are one 64-bit header each, and a DAT flit is a 64-bit
header and 256 bits of data (the interface specification, section Flits). The
gateway reads one header field only, the word-enable mask ``BE`` in bits 7:0
of the DAT header. Every other header bit is carried unchanged and never read,
so the layout of the other fields stays the mesh's own and the gateway needs
no change when it moves. Keeping every header within one 64-bit granule is
what lets the container hold any header in any header slot.

Container
---------

A container is 512 bits of granules, a 16-bit control field and a valid bit
(the interface specification, section Container). The x32 module at 24 GT/s
moves 768 Gb/s, which is 768 / 1.45 = 529.7 raw bits in each cycle. The
container takes 512 + 16 + 1 = 529 bits, so it fits with 0.66 bit a cycle to
spare (0.12%). The adapter must add no bits of its own. A wider control field
does not fit. The first plan's 28 bits made 540 bits a cycle, so the link
would either overflow or pace to 728 Gb/s.

The control field stays at 16 bits because the layout is canonical. Headers
start at granule 0 in REQ, SNP, RSP order, and the data message sits at the
top end, so the counts alone place every message and no granule needs a
kind tag.

========================================  =======  ========
field                                     codes    bits
========================================  =======  ========
``HC``, header counts (r, s, p)           35       6
``DC``, data message and its N            6        3
``RET_*``, one return for each channel    2 x 4    4
``ST``, sender's link state               3        2
reserved                                           1
total                                              16
========================================  =======  ========

``HC`` needs 6 bits because 35 triples have r + s + p at most 4. Coding
``HC`` and ``DC`` jointly would save one bit (195 legal pairs in 8 bits), but
the separate fields decode in fewer levels and 16 bits already fit.

Every legal layout fits in eight granules. Headers take granules 0 to h-1 and
a data message with N data granules takes granules 7-N to 7, which is ``DC``
granules from the top. The two ranges do not overlap exactly when
h + ``DC`` is at most 8. The table counts the layouts for each number of
headers.

======  ================  ====================  =======  ===================
h       (r, s, p) codes   ``DC`` values legal   layouts  most granules used
======  ================  ====================  =======  ===================
0       1                 0 to 5                6        5
1       3                 0 to 5                18       6
2       6                 0 to 5                36       7
3       10                0 to 5                60       8
4       15                0 to 4                75       8
total   35                                      195
======  ================  ====================  =======  ===================

So the only excluded pair is four headers beside a full beat (15 codes of
``HC`` with ``DC`` = 5), and the transmitter sends at most three headers
beside a full beat. Three headers and a full beat, or four headers and a
three-granule message, fill the container exactly.

A partial write takes N = ceil(n/2) data granules for its n valid words, so
each of the 256 masks falls into one of five sizes.

===  ============  ======
N    valid words   masks
===  ============  ======
0    0             1
1    1 or 2        36
2    3 or 4        126
3    5 or 6        84
4    7 or 8        9
===  ============  ======

A DAT flit with ``BE`` = 0x00 therefore has no data granule. It still carries
its DAT header, takes a reassembly entry and is delivered with a zero beat.

Credits
-------

Every message is sent under a link credit for its channel (the interface
specification, section Credits). The REQ, SNP and RSP credits equal the far
side's RX header queue depth, and the DAT credits equal its 128 reassembly
entries. A return rides in every container in each direction, at most one a
channel a cycle, and the link sends a container every cycle while it is up,
so a return never waits for a message.

The RX header queues and their credits are ``HDR_DEPTH`` + 4 deep, and the
TX header queues hold ``HDR_DEPTH``. The four extra entries were added so
that a single header channel holds full rate for an adapter latency L of up
to 4, as shown below, when ``HDR_DEPTH`` was still planned at 12.
``HDR_DEPTH`` is now 16, chosen from the first synthesis counts, so the RX
header queues and their credits are 20 deep.

================  ======================  ==============================
``HDR_DEPTH``     RX queues and credits   synthesized cells a partition
================  ======================  ==============================
4                 8                       35,258
8                 12                      39,340
12                16                      43,921
16                20                      48,208
================  ======================  ==============================

The requirements estimate about 53,000 cells a partition, and 16 is the
depth nearest to it. Each step of 4 adds about 4,300 cells, and the size
grows with depth because every header queue entry is 64 flops.

Credit round trip
~~~~~~~~~~~~~~~~~

The round trip R is the number of cycles from the select that spends a credit
to the first select that can spend it again. A single channel sends one flit
a cycle only when its credits are at least R. Two choices keep R short. The
RX side sets a return straight into its TX control flop in the cycle in which
it frees an entry, and the TX select adds the returns from the received
container register without waiting for the counter to count them. L is the
one-way latency of the adapter pair and PHY, from the ``c2c_tx`` ports of one
die to the ``c2c_rx`` ports of the other, in ``clk_core`` cycles.

Cycle s is the cycle in which the select spends a credit, and the stages
are those of the RTL for one header channel with the far mesh ready.

==========  ==============================  =====================================
cycle       where                           what happens
==========  ==============================  =====================================
s           select                          credit spent from the counter plus
                                            the return in the received
                                            container register, one-hot granule
                                            selects computed
s+1         select registers                granule AND-OR from the queue
                                            entries into the container flops
s+2         ``c2c_tx`` ports                container sent
s+2+L       far ``c2c_rx`` ports
s+3+L       far container register          ``HC`` decode, lane extraction,
                                            accept
s+4+L       far lane registers              queue write mask
s+5+L       far RX queue entry              entry read into the output stage,
                                            so it frees, and the return is set
                                            straight into the far TX control
                                            flop
s+6+L       far ``c2c_tx`` ports            return sent
s+6+2L      near ``c2c_rx`` ports
s+7+2L      near container register         the select takes the return and
                                            spends the credit again
==========  ==============================  =====================================

So R = 7 + 2L. DAT frees its entry one cycle later, after the read issue and
the landing of the beat, so its round trip is 8 + 2L against 128 credits. A
loopback of one partition to itself, L cycles each way, with 16 credits held
one header a cycle on a single channel for L = 1 to 4 and gave 16/17 at
L = 5 and 16/19 at L = 6, exactly 16/R.

The table gives the rate of a single header channel in Gb/s against L, out
of 742.4 Gb/s, for the credit depths that the choices of ``HDR_DEPTH`` give.

====  =====  ============  =============  =============  =============
L     R      20 credits    16 credits     12 credits     8 credits
====  =====  ============  =============  =============  =============
2     11     742.4         742.4          742.4          539.9
3     13     742.4         742.4          685.3          456.9
4     15     742.4         742.4          593.9          395.9
5     17     742.4         698.7          524.0          349.4
6     19     742.4         625.2          468.9          312.6
7     21     707.0         565.6          424.2          282.8
====  =====  ============  =============  =============  =============

A container of 529 bits takes 689 ps on a 768 Gb/s module, which is a whole
cycle. So L = 2 would leave about 1 ps for the serializer, the PHYs, the
deserializer and the crossing (281 ps with the whole 280 ps input budget).
We therefore require L of at most 4 from the adapter. There R = 15, and the
20 credits hold full rate with 5 to spare, up to L = 6. The testbench's link
model runs at L = 2 and at L = 4.

With 8 credits a single header channel falls to 8/11 of full rate at L = 2
and to 8/15 at L = 4. The requirement's figure of about a third holds for
queues without the four extra entries (4/11). Either way the throughput
figure fails at low depth. With the credits cut to 4 in a scratch copy of
the RTL, the partition's workload run read 245.0 Gb/s for REQ alone and
failed, where the design reads 742.4 in every phase and direction at L = 2
and at L = 4.

DAT has 128 credits, far above its round trip of 8 + 2L, so DAT alone holds
one full beat a cycle at any L up to 4.

Each RX queue entry e is written from lane e mod 4, so ``HDR_DEPTH`` must be
a multiple of 4. The accepted values are therefore 4, 8, 12 and 16.

Link start and link states
~~~~~~~~~~~~~~~~~~~~~~~~~~

Credits start at zero on both sides. A counter reloaded to its maximum after
a one-sided reset would overflow the far side's full queue, and a counter
reloaded to zero at power-up would never receive a credit, so the credits are
granted afresh at every start. Each side keeps one link state and sends it in
``ST``: ``DOWN``, ``READY`` and ``UP``, with ``FATAL`` sent as ``DOWN`` (the
interface specification, section Link states).

The start sequence is as follows:

- After a core reset a side is in ``DOWN``. It sends no message and no
  return.
- Once ``ctl_enable`` and ``ctl_link_up`` are high, a side in ``DOWN`` that
  sees ``DOWN`` or ``READY`` from the far side goes to ``READY``.
- A side in ``READY`` that sees ``READY`` or ``UP`` goes to ``UP``. It goes
  back to ``DOWN`` when ``ctl_link_up`` falls, a cycle brings no container or
  a container is malformed (see Protocol models).
- In ``UP`` each RX side grants its whole free count through the return bits,
  one a channel a cycle. The header channels are fully granted after 20
  cycles and DAT after 128.

With both dies reset together, both sides see ``DOWN``, go to ``READY``
together and then to ``UP`` together. The ``READY`` state is what lets the
dies be reset one after the other. Without it, a side left ``DOWN`` on seeing
``DOWN`` and went straight to ``UP``. Take die A reset alone while the link
is up. A sends ``DOWN``, B sees the loss and goes to ``FATAL``, which sends
``DOWN``, and A, seeing ``DOWN``, went on to ``UP``. When B was reset in
turn, it waited for a ``DOWN`` from A that never came, and the link stayed
down. With ``READY``, A stops in ``READY`` while B is in ``FATAL``, because
B's ``DOWN`` does not let it go further. After B's reset, B sees A's
``READY`` and goes to ``READY``, A sees B's ``READY`` and goes to ``UP``, and
B follows on A's ``UP``. The same holds in the other order.

A side in ``READY`` may receive ``UP`` before it has sent its own ``UP``,
since the far side moves first. The returns in that container are counted in
that cycle, because the far side grants from its first ``UP`` container on.
A message or a return in any other container received in ``READY`` is
malformed.

Link loss
~~~~~~~~~

A container that is lost takes its returns with it, and those credits cannot
be recovered without a restart. So any link error in ``UP`` is fatal: a low
``ctl_link_up``, a cycle without a container, a received ``DOWN``, a
malformed container, a return above the counter's maximum or a message that
finds no free entry at the receiver. The last two are both counted as credit
overflow. In ``FATAL`` the partition stops both directions, holds every CHI
transmit ready low and counts the event, while flits already in the RX
queues still drain to the mesh.

Recovery needs a core reset of every die that is in ``FATAL``, and a die in
``DOWN`` or ``READY`` needs none. The dies can be reset together, or one
after the other as long as each later die is still in ``FATAL`` or in reset
when the earlier reset ends. A die that is reset after the link has come up
again is a new one-sided reset, so it takes the link down and the other die
goes to ``FATAL`` again. A die that is reset alone while the link is up
therefore leaves the other die ``FATAL``, and resetting that die brings the
link back up.

Transmit pipeline
-----------------

The select is computed one cycle ahead from registered queue state, the
credit counters and the returns in the received container register. It drives
one-hot granule multiplexers that are registered into the container flops at
the partition's bottom edge. The first four entries of the REQ, SNP and RSP
queues can each land in any of granules 0 to 3, the DAT header in any of
granules 3 to 7 and each staged data granule in up to four places, so each
multiplexer is an AND-OR of registered inputs.

The payload of the next data message is read two cycles ahead into a staging
register, and a DAT header becomes eligible only once its payload is staged.
A DAT flit on an empty queue is written at edge n, so a read for it at edge
n+1 would target the row that the macro is still writing, which returns
unknown data. Waiting for the staged payload costs the TX side two cycles,
and TX latency has no bound.

Receive latency
---------------

The bounds count from cycle 0, in which the container is on the ``c2c<k>_rx``
ports, to the cycle in which the flit is valid on the ``chi<k>_rx`` ports,
with the mesh ready and nothing queued ahead. The top passes the container
ports straight to the partition.

=====  ========================================  ==============================================
cycle  header path                               data path
=====  ========================================  ==============================================
1      container register                        container register
2      kind decode and lane extraction           word expansion
3      queue write                               macro write, descriptor write
4      partition output register, at the         macro read issued, descriptor read
       partition's ports
5      top CHI slice, at the top's ports         read data register after the macro access,
                                                 the bank select and the wire, at the
                                                 partition's ports
6                                                top CHI slice, at the top's ports
=====  ========================================  ==============================================

Both paths use their whole bound, so a stage can be removed but never added.
The read issued in cycle 4 falls one edge after the write of cycle 3, so it
never meets the row being written. The descriptor array is in flops, and it
is read in cycle 4 into a register beside the macro output.

The RX output toward the mesh does not wait on the slice's ready in the same
cycle. A two-entry output stage takes the ready, and the queue and macro
reads refill it. DAT reads are issued without looking at that stage. A beat
that lands while the stage is full is dropped together with the read behind
it, and both are read again, so the mesh's ready never reaches the macro read
port and a ready mesh still gets one DAT flit a cycle. A loopback of one
partition gave 4 cycles for headers and 5 for data at its own ports, for
every L tried.

Resets
------

Every register has a synchronous reset, apart from payload registers. Each
reset pin is synchronized in its own domain by two ``sync_ff`` stages and
distributed through a pipelined register tree of the same depth everywhere.
The tree has one stage at the top, with a copy for each link placed near
that link, and one more inside the partition, so the registers see a reset 4
cycles of their clock after the pin is sampled. The top's own registers get
a local stage of the same depth. The effects of each reset alone, and the rule that
no port accepts a transfer while the logic behind it is in reset, are in the
interface specification, section Resets.

A core reset alone empties the queues, zeroes the credits, takes the links to
``DOWN`` and clears the counters and the top registers. The core's in-reset
level is synchronized into ``clk_ring`` at each ring node. While it is set,
the node answers with status 0x01 and performs nothing. A request reaches
its node up to 18 ring cycles after its first byte reaches the block, through
the ring master's six-byte delay line and one stage for each node ahead, and
a minimum core reset lasts under five ring cycles, so it can end before the
request arrives. Each node therefore also answers 0x01 for a request that
completes within 23 ring cycles of its last in-reset sample. With the two
synchronizer edges, a request may be refused up to 26 ring cycles after the
reset's effect ends, and none that overlaps a core reset is performed. A ring reset alone
clears the ring's own registers and ends an access in flight without a
response. It leaves traffic and every core-domain register unchanged, because
all configuration that the core uses lives in core-domain registers written
through the handshake.

The handshake's read-data register on the core side has no reset and loads
only for a new request. A read whose acknowledge the ring side has already
seen may therefore complete after a core reset with status 0x00 and the
value read before the reset, and never with cleared data reported as good.

Minimum lengths
~~~~~~~~~~~~~~~

The tree is a pipeline of equal depth, so it delays a reset by 4 cycles
without shortening it. A minimum length must cover what the reset has to
clear: the handshakes that cross to the other clock, the clock gates' latch
cycle and the sampling of the asynchronous pin.

The ring handshake sets the core reset's length. The core side of a ring node
takes a request only after it has seen the request low since its reset, so a
request still high when the core leaves reset is never performed on fresh
logic. That leaves one condition. The ring side must see the in-reset level,
or it would wait for an acknowledge that never comes. The level reaches the
node's first ``clk_ring`` stage at the next ring edge, and that edge may go
metastable, so the level must span two ring edges.

===========================================================  ===============
core reset                                                   ``clk_core``
===========================================================  ===============
in-reset level held over two ``clk_ring`` edges (20 ns)      29
setup and wire into the ring node's first stage              1
clock gates' latch cycle                                     1
sampling of the asynchronous pin                             1
needed                                                       32 (22.1 ns)
specified                                                    64 (44.2 ns)
margin                                                       32 (22.1 ns)
===========================================================  ===============

The specified 64 cycles span four ring edges, so the ring side sees the level
even with two edges lost.

The ring reset is short because the handshake needs nothing from it. The
ring side's acknowledge synchronizer resets to 1, so after a ring reset the
node raises no request until it has sampled the acknowledge low, and the
core side drops its acknowledge within a few core cycles once the request
falls.

===========================================================  ===============
ring reset                                                   ``clk_ring``
===========================================================  ===============
edge that clears the ring registers                          1
clock gates' latch cycle                                     1
sampling of the asynchronous pin                             1
needed                                                       3 (30 ns)
specified                                                    8 (80 ns)
margin                                                       5 (50 ns)
===========================================================  ===============

Both clocks must run for the whole of a reset, since every reset is
synchronous. The two resets can be applied in either order or together.

Clocks and clock gating
-----------------------

``clk_core`` (690 ps) clocks every functional register and all 96 macros.
``clk_ring`` (10 ns) clocks the ring stops and the ring master, and is
asynchronous to ``clk_core``. Every crossing goes through a ``sync_ff`` of
two stages or through the four-phase handshake of a ring node, which never
raises a new request before the last acknowledge has fallen. The crossings
are bounded in the constraints by a maximum delay that ignores clock latency,
with hold not checked.

Clock gates (``clock_gate``, on the kit's ICG) gate the queue entries, the
pipeline stages, the data registers and the ring registers. A gate whose
registers have a reset also opens during that reset, because a register that
sees no clock edge keeps its start value through a synchronous reset. Valid
and state flops are never gated, so a stale container can't replay after a
reset. Every gate opens while ``scan_en`` is high.

Scan
----

Full scan uses 16 chains in each partition and 8 at the top, 104 in all. In
each partition chains 0 to 14 are on ``clk_core`` and chain 15 on
``clk_ring``, and at the top chains 0 to 6 are on ``clk_core`` and chain 7
on ``clk_ring``. No chain mixes domains or ends on a synchronizer's first
stage. The flops are swapped for scan flops after the floorplan and stitched
by location after the first global placement. The kit's SDFHx1 has only a
QN output, so every chain inverts. In ``scan`` mode both clocks run at 10 ns
and ``scan_en`` is held high. The scan ports stand in the RTL with their
outputs tied low.

The chain lengths follow from the synthesized flop counts. At ``HDR_DEPTH`` = 12
a partition's 19,565 flops give its 15 core chains about 1,300 flops each, and the top's
13,521 give its 7 core chains about 1,900 each and its ring chain 220. All
104 chains shift together, so a load takes about 19 us at 100 MHz, set by
the top's chains.

At the top the functional constraints hold ``scan_en`` at 0 and cut the paths
from ``scan_in`` and to ``scan_out``. Left free, ``scan_en`` needed a buffer
chain across the die to ``u_link5`` and cost 1.15 ns. The flow therefore
repairs no hold on the shift paths at placement, and that repair is done with
the scan constraints after the clock tree.

Memories
--------

The release withdraws the 128x64 two-port macro that the first plan used,
eight a partition. A kit set-up script makes a run-time copy of the platform
without any of its views, and every flow uses that copy. Both buffers are
rebanked on the 64x64 two-port macro ``fakeregfile_64x64``
(8.36 x 28.0 um), four macros wide for 256 bits and two deep for 128
entries.

=====================  =============================================  =========
buffer                 macros                                         entries
=====================  =============================================  =========
``u_tx_data_queue``    ``u_ram_b<bank>_s<slice>``, bank 0 to 1,       128
                       slice 0 to 3
``u_rx_reassembly``    ``u_ram_b<bank>_s<slice>``, bank 0 to 1,       128
                       slice 0 to 3
=====================  =============================================  =========

That gives 16 macros a partition and 96 in all, 3,745 um2 of macro in each
partition. Address bit 6 selects the bank. Slice s holds bits 64s+63 to 64s.
Both ports are clocked by ``clk_core``. The write mask is tied high because
every write is a full row. The macros stand behind the wrapper
``sram_64x64_tp``, and the project's own model of the macro gives an unknown
result for a read of the row being written.

The Liberty view of the macro is typical only, with 218 ps from clock to
output and 50 ps of setup and hold, so the constraints derate the macro by
10% (240 ps and 55 ps). Figures that rest on it are estimates until a
characterized view exists. The read cycle then holds the derated access, the
two-input bank select and the wire to the read register beside the macros.

=====================================================  =======
read cycle at SS (estimate)                            ps
=====================================================  =======
period                                                 690
setup uncertainty                                      -21
derated macro access                                   -240
left for bank select, wire, setup and OCV              429
macro clocked early on its own branch                  about +70
=====================================================  =======

The 55 ps hold on every macro input is met mostly by clocking the macros
early on their own branch of the tree, at least 40 ps early at FF, which is
about 70 ps at SS. Each macro has 78 registered inputs (two 6-bit addresses,
64 data bits and two enables), so a partition has 16 x 78 = 1,248. Meeting
hold by buffers alone would take about five on each, about 6,250 buffers a
partition or 13% of its cells. At FF the hold need is about 68 ps (55 ps of
derated hold, 8 ps of uncertainty and OCV). A branch only 28 ps early, which
is what 50 ps at SS gives, left about 7,500 inputs across the six links about
8 ps short. At 40 ps early the shortest register-to-macro paths meet it
without buffers. Every macro input comes from a register inside the
partition, so the inputs see no outside delay, and hold repair stays on for
the rest.

Floorplan and clocking
----------------------

Partition
~~~~~~~~~

The partition's core is sized for 63% utilization of cells and macros over
the core, with every flop counted at the area of its scan twin (SDFHx1,
0.36 um2). The die stays 172 um wide, so that six fit at the 182 um module
pitch with 10 um channels, and the height follows from the area.

===============================================  =====================
item                                             figure
===============================================  =====================
synthesized cells at ``HDR_DEPTH`` = 16          48,530
flops                                            21,563
cell area as synthesized                         13,125 um2
macro area, 16 macros                            3,745 um2
core as placed                                   170.91 x 134.46 um,
                                                 22,981 um2
die                                              172.00 x 137.16 um
placed setup slack at SS, ideal clocks           +40.0 ps
===============================================  =====================

The outline was first cut at ``HDR_DEPTH`` = 12 (43,921 cells, a core of
170.91 x 127.44 um at 63.2%) and then grown in height by the ratio of cell
and macro area at ``HDR_DEPTH`` = 16, so the density stays the same. The
figures come from the placement run of 12:00 recorded in runs/. The flops include the 8,192 descriptor flops and the 768 that the four extra
entries add to the three RX header queues at ``HDR_DEPTH`` = 12
(3 x 4 x 64). The routed figures come from the first full pass.

TX sits in the west half and RX in the east half. The TX data queue is a
2 x 4 array of upright macros on the west edge, mirrored so that their pins
face the core, and the reassembly buffer is the same on the east edge. Slice
s sits in row s from the bottom, with bank 0 on the inner column, so the bank
select is at the inner macro's pin edge. The two columns of a buffer are
4.32 um apart, twice the row halo, so that no row without taps is left
between them. The outer column's pins leave through that channel and cross
the inner macro on M5 and M6. The macros are flush with the core's bottom
edge, and the four rows stand 112.3 um high. Container pins are on the bottom edge on M3
and M5, the TX pair on the left and the RX pair on the right. CHI pins are on
the top edge in the same split, with clock, resets, ``ctl_*``, ``evt_*`` and
scan. ``ring_in_*`` is on the west edge and ``ring_out_*`` on the east edge,
so the ring chains from one link to the next across the channel.

The partition routes on M1 to M6. Power uses M1 rails, M5 straps over the
macros and the core, and M6 straps, which are the partition's supply pins.
The macros' supply pins are on M4.

Container pin order
~~~~~~~~~~~~~~~~~~~

The container pins follow the adapter's order, from left to right along the
bottom edge. Each group is spread evenly over its own span, clear of the
macro columns at both ends, and its pins alternate between M3 and M5. Pin i
of a group (0 for the valid bit) sits at the span's start plus (i + 0.5)
times the step, on M3 for even i and M5 for odd i.

=====  =====================================  ======  =================  =========
group  pins, left to right                    i       span (um)          step (um)
=====  =====================================  ======  =================  =========
TX     ``c2c_tx_valid``                       0       23.74 to 85.00     0.116
TX     ``c2c_tx_ctrl[0]`` to ``[15]``         1-16
TX     ``c2c_tx_data[0]`` to ``[511]``        17-528
RX     ``c2c_rx_valid``                       0       87.00 to 148.25    0.116
RX     ``c2c_rx_ctrl[0]`` to ``[15]``         1-16
RX     ``c2c_rx_data[0]`` to ``[511]``        17-528
=====  =====================================  ======  =================  =========

The top's ports ``c2c<k>_*`` sit on its bottom edge directly below link k's
pins in the same order, with ``c2c<k>_link_up`` between the two groups. Each
link has 1,059 container pins. At 0.116 um a pin, and 0.232 um between pins
on one layer, they use about one M3 track in six and one M5 track in five.

On the top edge the CHI transmit channels come first from the left, REQ,
SNP, RSP and DAT, each as valid, flit bits in ascending order and ready.
Then follow ``scan_in``, ``scan_en``, ``rst_ring_n``, ``clk_ring``,
``clk_core``, ``rst_core_n``, ``ctl_enable``, ``ctl_link_up``, ``evt_*`` and
``scan_out``, and then the receive channels in the same order. ``ring_in_*``
on the west edge and ``ring_out_*`` on the east edge sit at the same
heights, above the macro columns, on M4 and M6.

Top
~~~

The top is an L whose upper-right notch, 45% of the width and half of the
height, holds the mesh cross-point tile. The width is two 5 um margins, five
module pitches and one link, 2 x 5 + 5 x 182 + 172 = 1,092 um. Half the
height is a band of 5.184 um under the links, the link and a 31 um strip
above it, rounded up to whole rows. The band holds 11 rows for the buffers
that every switching container port needs, close to its pin. The database
takes the L as a polygon die with rows cut to it, and the power grid is kept
out of the notch.

=========================================  ==========================
item                                       figure
=========================================  ==========================
outline, with the 137.16 um partition      1,092 x 347.22 um
notch                                      491.4 x 173.61 um, from
                                           x = 600.588 um
free area in rows                          139,098 um2
top's own cells, synthesized               35,494 (13,521 flops)
top's own cell area, synthesized           5,711 um2 (4.2%)
top's own cell area, placed with port      9,088 um2 (6.5%)
and repair buffers
placed setup slack at SS, ideal clocks     -10.8 ps
=========================================  ==========================

The outline follows the partition's height, so it was cut again once the
partition grew at ``HDR_DEPTH`` = 16.

The top's own logic came out at 35,494 cells against the 22,000 estimate,
within the 44,000 ceiling. The CHI slices hold 12,288 payload bits, and the
kit's flops have only a QN output, so each bit of the two-entry slice maps
to two flops, an AO32 and two inverters. A slice written as a two-entry FIFO
straight from the input took 24,807 cells, but its read select fans out to
320 multiplexers and missed the port path by 152 ps, so the slice with its
outputs straight from flops stays. After placement the top holds 72,270
cells, of which 12,814 are port buffers and about 13,000 repair buffers.

The six links sit in one row along the bottom edge, ``u_link0`` to
``u_link5`` from left to right, at x = 5.184 + 182.016k um and y = 5.184 um,
all R0. The origins are snapped to 0.576 um, the common track pitch of M3 to
M7, and the channels are 10.0 um. The rows in the channels are removed,
because they are too short for taps, so the channels carry wires only. The
slices for links 2 to 5 and each link's control and counters settle in the
strip above their link without a region. Links 0 and 1 have three slice
regions each, on the path from their port on the notch's vertical edge to
the link's top edge, and each region spans the port's third of that edge so
that the wires crossing it spread over the port's height:

- The transmit port slices sit right at the port. Their port leg is a few
  microns, and the leg to the mid-way slice has a whole cycle.
- The transmit mid-way slices sit at 65% of the path from the port. The leg
  into the partition has the partition's 420 ps share less clock to output.
- The receive slices sit at 25% of the path. Their port legs have
  690 - 345 - 21 = 324 ps less setup, and lose 60 to 90 ps of that to the 5%
  clock derate on about 650 ps of latency, because the budget counts from
  the mean arrival with no credit for the shared tree. The leg from the
  partition keeps its 420 ps share.

A gate joins the slice whose registers reach it through the fewest gates, so
the multiplexers of a mid-way slice stay with it and not with the port slice
that feeds them.

The outline is as small as the partition row allows, and the top's own
logic fills only 6.7% of the rows after placement, against the 62% starting
figure. A smaller top would need a shorter row or a smaller notch, and
neither is ours to change. We report the measured figure and keep the miss
listed.

CHI ports 0 to 2 are on the notch's vertical edge and ports 3 to 5 on its
horizontal edge above their links, each port in one span. Links 0 to 2 reach
their ports along a spine that bends through the upper-left region. Only
link 3's west pins cross the notch's corner inside the strip.

=============================================================  =======
CHI wires                                                      count
=============================================================  =======
one direction (REQ, SNP, RSP 66 each, DAT 322)                 520
one port, both directions                                      1,040
crossing the notch's corner with port 2 on the horizontal      about
edge, as first planned                                         1,370
crossing the notch's corner as placed (part of link 3's TX     305
half)
horizontal tracks in the 31.3 um strip, M2, M4 and M6          2,007
=============================================================  =======

So the corner takes about 15% of the strip's raw horizontal tracks, where the
first plan needed more than the usable ones. The floorplan prints the count
on every run, and the top's global route without overflow checks it. A port
on the vertical edge has 55 um for its 1,040 pins, against 2,005 tracks on
M4 and M6 in that span, so those pins need more than every second track of
both layers. Port 0, which serves the farthest link, sits at the bottom of
that edge, port 2 in the middle and port 1 at the top. Ports 3 to 5 run from
the corner eastwards above their links.

The top routes signals on M2 to M7 and crosses the links on M7 only. M8 and
M9 carry power only and reach the links' M6 supply pins through via stacks.

=====  =======================================================
layer  top power grid
=====  =======================================================
M1     rails, with M2
M5     0.12 um straps at 2.16 um, in the free area
M6     0.288 um straps at 4.32 um, in the free area
M7     0.544 um VDD and VSS pairs at 10.8 um over the whole die,
       joined to the links' M6 pins with a cut pitch of 0.078 um
M8     2 um straps, the rails alternating every 3 um
M9     2 um straps, five a rail in every 40 um under its
       bump column, joined to M8 with a cut pitch of 0.114 um
=====  =======================================================

The package's supply bumps are taken as a 40 um grid for each rail, VDD at
(10 + 40i, 10 + 40j) um and VSS at (30 + 40i, 30 + 40j) um inside the die.
Each 16 um pad covers five M9 straps of its net, so the top's power sources
are points on those straps under each pad, 2,745 for VDD and 2,520 for VSS.

Clock tree
~~~~~~~~~~

``clk_core`` enters on the notch's horizontal edge near its inner corner,
which is near the middle of the link row. Inside the partition the macros
hang on a branch of their own that is clocked early, as given under Memories,
and the register tree is balanced apart from it. The partition's timing view
gives the top its clock latency, and the top's tree allows for it.
``clk_ring``, the resets and scan enter on the left edge.

Budgets
-------

Timing is closed for setup at SS (0.63 V, 100 C) with 5% OCV and for hold at
SS and FF, with 21 ps of setup uncertainty and 8 ps of hold uncertainty. Port
delays count from the mean clock arrival, and every minimum delay is 0.

=================  =================  ======================  ====================
interface          top, outside       partition, outside      partition, inside
=================  =================  ======================  ====================
CHI                345 ps             420 ps                  249 ps
container          280 ps             330 ps                  339 ps
ring               4.5 ns             4 ns                    5.98 ns
=================  =================  ======================  ====================

The partition's inside figure is the period less the outside budget and the
setup uncertainty, for instance 690 - 420 - 21 = 249 ps for CHI.

- CHI. Every CHI pin of the partition meets a top slice register. Inside the
  partition the pin is one register and a short wire away, which needs far
  less than 249 ps, so the top gets 420 ps for the clock to output of its
  slice and the long leg across the top. For links 0 and 1 the slice sits
  at 40% of the route from the port, so that leg is the other 60%.
- Container. The top has no register on the container paths, so its port
  buffer and the wire up to the partition's pin sit outside the partition
  and take 30 to 50 ps at placement. The top's 280 ps and those 50 ps make
  330 ps outside the partition, which leaves 690 - 330 - 21 = 339 ps inside
  for the container register at the pins. The first split of 290 ps left the
  top only 10 ps for its buffer and wire.
- Ring. Every node registers the ring. The 4 ns outside the partition stays
  within the top's 4.5 ns, so the top's ring master reaches ``u_link0`` and
  each link reaches the next with most of the 10 ns left.

The partition's other ports (``ctl_*``, ``evt_*`` and the reset and scan
inputs) face registers at the top, as the CHI pins do, and take the same
420 ps outside. In ``scan`` mode the scan ports take 5 ns of the 10 ns
period.

Cells are at most 35% SLVT, and LVT is unrestricted.

Static IR drop is at most 3% of the supply on each rail, shared out as 1.0% in
the partition and 2.0% at the top because the drops add. At the 0.7 V typical
supply that is 7 mV and 14 mV. The top's check must carry the links'
current. The six links hold 96 macros at 3.0 mW each (an estimate, since the
macros have no characterized power) and 289,248 of the 324,742 synthesized
cells, and all of that current flows through the top's M8 and M9 straps and via
stacks to the links' M6 pins. Each link's full-rate power from its own
sign-off run is therefore entered as the power of ``c2c_link`` at the top and
drawn at its M6 pins. Sign-off takes that figure from the partition's run
under build/, and its levels check fails a whole run without it. Sign-off's
solver loads a block at the middle of each supply pin shape, so the
partition's abstract gives its M6 supply straps as 10.8 um segments, cut
clear of the top's M7 straps, and each link's current enters the top's grid
at 400 points a rail. The solver reports one voltage for all pins of a link,
so the project's own check (``make ir-top``) solves each pin on its own and
holds the worst to 2.0%, and with the partition's own drop to 3.0%
(runs/ir.rst).

Sizes and margins
-----------------

=============================================  ==============  ==============================
item                                           figure          limit or margin
=============================================  ==============  ==============================
bits a cycle, container against module         529 / 529.7     0.66 bit a cycle
legal layouts                                  195             all within 8 granules
credit round trip at L = 4                     15              20 credits, 5 to spare
header latency, partition ports (loopback)     4 cycles        bound 4, 5 at the top
data latency, partition ports (loopback)       5 cycles        bound 5, 6 at the top
core reset                                     64 cycles       32 needed
ring reset                                     8 cycles        3 needed
synthesized cells a partition, depth 16         48,208          106,000 ceiling
synthesized cells of the top's own             35,494          44,000 ceiling
synthesized cells in all                       324,742
macros                                         96              16 a partition
partition utilization at the floorplan         64.0%           63% starting figure
top utilization of its rows, placed            6.7%            62% starting figure, missed
CHI wires at the notch's corner                305             2,007 tracks
macro hold buffers avoided                     about 6,250     a partition
IR share                                       1.0% and 2.0%   3.0% a rail
=============================================  ==============  ==============================

Protocol models
---------------

The credit, queue and link-state protocol is a main job of the block, so it
is model-checked with two small Murphi models before the RTL of the credit
and queue logic. ``make model`` runs them outside CI, in about four minutes
in all with 4 threads.

``model/link.m`` covers two dies stepping together one ``clk_core`` cycle at
a time. Each die has its link state, ``ctl_link_up``, TX credit counters, an
RX queue with its occupied and free-but-ungranted counts, and a mesh that may
offer a message or take a flit in any cycle. Containers run each way through
a pipe of L slots that carries the state and one return and one message with
its sequence number for each channel. Either die may take a core reset at any
time, ``ctl_link_up`` may fall and rise, and any container may be lost. The
model checks:

- credit ownership, so that while both dies are ``UP`` and nothing in flight
  is lost, the far counter, the messages and returns in flight, the occupied
  entries and the free entries not yet granted add up to the depth,
- data and order, so that every message taken in ``UP`` has the next
  sequence number and a granted entry,
- that no return takes a counter above its maximum and that nothing arrives
  that the receiving state does not expect,
- that from every state, once the faults stop and the dies are reset as the
  recovery rule allows, both reach ``UP`` and every waiting message leaves,
  with the model checker's deadlock check on as well.

``model/packer.m`` follows one header channel in one direction cycle by
cycle, with the stages of the round trip table and only the bypasses that the
plan states. It checks that no message is sent without a credit, that the
counter never passes its maximum, that credits are conserved over every
stage, that order is kept, that the RX queue never overflows and that nothing
deadlocks. With a saturating mesh, every container carries a message after a
warm-up once the depth is at least R, and at a depth of 1 every gap between
sends is exactly R.

==============================  ===========  =========  ============================
run                             states       seconds    result
==============================  ===========  =========  ============================
``link_l2``                     2,559,700    120        pass
``link_l1``                     197,600      7          pass
``link_ready_ignores_loss``     32,369       0          fails, as it must
``link_reset_each_once``        925,516      9          fails, as it must
``link_no_ready``               9,319        0          fails, as it must
``packer_l1_full``              35,134       1          pass (depth 9)
``packer_l1_short``             674          0          fails, as it must (depth 8)
``packer_l2_full``              156,244      3          pass (depth 11)
==============================  ===========  =========  ============================

The packer model counts R = 7 + 2L, so 9 at L = 1 and 11 at L = 2, and a
depth of R - 1 loses full rate. Without the return bypass into the select R
is 8 + 2L. It also showed that one channel alone never puts more than one
header in a container, because returns arrive at most one a cycle and the
select spends each at once. The RX queue's four writes a cycle are still
needed for the far transmitter's bursts, and only the testbench exercises
them.

The ``link_no_ready`` variant is the start without ``READY``, and it
deadlocks. A die that leaves reset later sees the other's ``DOWN``, goes to
``UP`` and sends ``UP`` at once, so the other die waits in ``DOWN`` for ever
with no ``FATAL`` to call for a reset. ``READY`` removes that hang as well
as the one under Link start and link states.

The link model found two faults in the link states as first written:

- A side in ``READY`` ignored a cycle without a container and a malformed
  container. But the far side may already be ``UP`` and granting, so that
  container could carry a return. The near side then went to ``UP`` on the
  next container, and its credit was gone for good with no error. We decided
  that either fault takes a side in ``READY`` back to ``DOWN``. If the far
  side is not yet ``UP`` nothing is lost, since no return is sent before
  ``UP``. If it is ``UP``, it sees ``DOWN`` and goes to ``FATAL``, so the
  loss becomes a fatal link error. Going straight to ``FATAL`` would be as
  safe, but it would make a short gap during bring-up fatal. The testbench
  replays the case from ``tests/cases/ready_rx_loss.txt``.
- Recovery was worded as a core reset of both dies in either order. Two
  resets one after the other leave the link down when the die reset second
  is not yet ``FATAL`` as the first reset ends. The first die comes out, the
  link starts again, and the second reset is then a new one-sided reset. We
  decided the recovery rule given under Link loss. The testbench replays the
  case from ``tests/cases/second_reset_after_restart.txt``.

Other decisions in writing the models:

- ``ctl_link_up`` low wins over a ``UP`` container that arrives in ``READY``
  in the same cycle.
- ``ctl_enable`` is folded into ``ctl_link_up``, since it only gates the step
  from ``DOWN`` to ``READY``.
- A die builds its container from its state after taking the container of the
  same cycle, so it can spend a return in the cycle in which it arrives.
- A malformed container is taken like a lost one in every state.
- On entry to ``FATAL`` the counters and sequence numbers are left undefined
  and the TX queue is cleared, because nothing reads them before the next
  core reset.

The models leave out the following, to stay within five minutes:

- more than one channel in ``model/link.m``, because the channels share only
  the container and the link state and a second channel ran past five
  minutes,
- DAT and its 128 entries, the granule layout, counter saturation, the event
  pulses and the registers, all of which the testbench covers,
- the other channels and their shared limit of four headers, and the two
  cycles of DAT staging, in ``model/packer.m``,
- reset lengths. The link model lets a core reset end after 2L + 1 cycles or
  any time later, which covers the far die's reaction to it, in place of the
  64 cycles specified.

The sizes are one channel, a depth of 2, a TX queue of one entry and L of 1
and 2, the smallest at which a message and a return are in flight together
in both directions.

RTL freeze
----------

The RTL of both levels is frozen at commit ``bc67527``. The last changes
before the freeze came from the first full pass through the clock trees and
routing:

- The TX input registers of the partition load whenever their channel is
  ready, and the RX output stage's front entry holds through a data enable,
  because their clock gates' enables came straight from CHI ports and missed
  setup after the tree.
- The top's CHI slices load the skid entry whenever it is free and hold the
  output entry through a data enable, for the same reason.

Later RTL changes need a reason from a sign-off report, a review or a
failing test, and each names it in its commit. Changes after the freeze:

===========  ==========================================  ==========================================
commit       change                                      reason
===========  ==========================================  ==========================================
``46a8c66``  the slice's output entry loads whenever     sign-off slack report of the routed top
             it is free, so the input valid reaches      (commit ``3e6f991``): the valid of every
             only the flags                              slice reached its payload enables and
                                                         missed by 45 to 113 ps at every link
``46a8c66``  a second slice at the port on each          the same report: the CHI port legs of
             transmit channel of links 0 and 1           links 0 and 1 missed by up to 140 ps
``56d84ed``  each ring node refuses a request that       failing test ``resetsweep``: accesses that
             completes within 23 ring cycles of its      a minimum core reset met were performed
             last in-reset sample, and its in-reset      after it, or read as 0x00 with cleared
             synchronizer resets to running              data
``56d84ed``  the DAT header queue has                    failing DAT rate bench: two beats in
             max(``HDR_DEPTH``, 8) entries               three at ``HDR_DEPTH`` 4
===========  ==========================================  ==========================================

The outlines are frozen with the RTL:

===========  ===================  ==============================  =======================
level        die                  core                            utilization
===========  ===================  ==============================  =======================
c2c_link     172 x 137.16 um      (0.54, 2.16) to (171.45,        63% at the start,
                                  136.62), 170.91 x 134.46 um     75.8% routed
c2c_gateway  L of 1,092 x 347.22  the die                         10.2% of the area
             um, notch 491.4 x                                    outside the links,
             173.61 um from                                       routed (layout of
             x = 600.588 um                                       commit ``0cc9add``)
===========  ===================  ==============================  =======================

The macros are clocked early on a branch of their own from the partition's
clock port (a BUFx24, a BUFx16f for each column and one beside each macro),
and the register tree starts behind three BUFx12 at the port. The macros
lead the registers' mean latency by 52 ps at FF and 134 ps at SS on the
routed partition (review finding R11).
