Garut-C2C interface
===================

Garut-C2C carries CHI traffic between one die's mesh and six x32 die-to-die
modules. The top ``c2c_gateway`` holds six copies ``u_link0`` to ``u_link5``
of the hardened link partition ``c2c_link``. This note gives everything that
can be seen at the ports and registers of both levels, and is written so that
a testbench can be built from it alone. The plan explains why the design is
built this way.

Conventions
-----------

- Every functional port is synchronous to ``clk_core`` (690 ps), apart from
  the ring ports, which are synchronous to ``clk_ring`` (10 ns). The two clocks
  are asynchronous to each other.
- A cycle is one ``clk_core`` period. Edge *n* ends cycle *n-1* and starts
  cycle *n*. A value "in cycle *n*" is stable on the port from just after edge
  *n* to edge *n+1*.
- A valid/ready channel transfers one flit in each cycle in which both
  ``valid`` and ``ready`` are high. Once ``valid`` is high it stays high, with
  the flit unchanged, until the transfer. ``ready`` may change at any cycle
  and never depends combinationally on ``valid``.
- Resets are active low and synchronous. "In reset" means from the edge that
  samples the reset low up to the edge that samples it high again, plus the
  internal reset pipeline given in `Resets`_. A ring frame that starts in the
  last cycle of the ring reset's effect is taken. Containers and CHI
  transfers are taken from the next cycle.

Top-level ports
---------------

``k`` runs from 0 to 5 and names the link.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.45 GHz
   * - ``clk_ring``
     - in
     - 1
     -
     - ring clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - none
     - core reset, synchronized inside
   * - ``rst_ring_n``
     - in
     - 1
     - none
     - ring reset, synchronized inside
   * - ``chi<k>_tx_req_valid``, ``_flit``
     - in
     - 1, 64
     - core
     - REQ flits from the mesh to the link
   * - ``chi<k>_tx_req_ready``
     - out
     - 1
     - core
     -
   * - ``chi<k>_tx_snp_valid``, ``_flit``, ``_ready``
     - in, in, out
     - 1, 64, 1
     - core
     - SNP flits from the mesh
   * - ``chi<k>_tx_rsp_valid``, ``_flit``, ``_ready``
     - in, in, out
     - 1, 64, 1
     - core
     - RSP flits from the mesh
   * - ``chi<k>_tx_dat_valid``, ``_flit``, ``_ready``
     - in, in, out
     - 1, 320, 1
     - core
     - DAT flits from the mesh
   * - ``chi<k>_rx_req_valid``, ``_flit``
     - out
     - 1, 64
     - core
     - REQ flits from the link to the mesh
   * - ``chi<k>_rx_req_ready``
     - in
     - 1
     - core
     -
   * - ``chi<k>_rx_{snp,rsp,dat}_*``
     - as REQ
     - 64, 64, 320
     - core
     - SNP, RSP and DAT flits to the mesh
   * - ``c2c<k>_tx_valid``
     - out
     - 1
     - core
     - container present
   * - ``c2c<k>_tx_data``
     - out
     - 512
     - core
     - container granules
   * - ``c2c<k>_tx_ctrl``
     - out
     - 16
     - core
     - container control field
   * - ``c2c<k>_rx_valid``, ``_data``, ``_ctrl``
     - in
     - 1, 512, 16
     - core
     - received container
   * - ``c2c<k>_link_up``
     - in
     - 1
     - core
     - the adapter's link is trained and carries containers
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - 8, 1
     - ring
     - register ring input
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - 8, 1
     - ring
     - register ring output
   * - ``scan_en``
     - in
     - 1
     - none
     - scan shift enable, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 104
     - both
     - scan chains: bits 16k to 16k+15 belong to link k (bit 16k+15 is its
       ``clk_ring`` chain), bits 96 to 103 to the top (bit 103 is its
       ``clk_ring`` chain)

``scan_out`` is low in the RTL. The chains are stitched after synthesis.

Partition ports
---------------

The partition ``c2c_link`` uses the top's names without the index, so
``chi_tx_req_valid`` is ``chi<k>_tx_req_valid`` one register slice further in
and ``c2c_rx_data`` is ``c2c<k>_rx_data`` itself. On links 0 and 1 each
transmit channel has two slices in series, so ``chi_tx_*`` there is two slices
further in. Each slice holds up to two flits. In addition:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``rst_core_n``
     - in
     - 1
     - core
     - core reset from the top's reset tree, already synchronous
   * - ``rst_ring_n``
     - in
     - 1
     - ring
     - ring reset from the top's reset tree, already synchronous
   * - ``ctl_enable``
     - in
     - 1
     - core
     - the link may leave ``DOWN``
   * - ``ctl_link_up``
     - in
     - 1
     - core
     - ``c2c<k>_link_up``, registered once at the top
   * - ``evt_tx_msg``
     - out
     - 1
     - core
     - pulse: a container that carries at least one message was sent
   * - ``evt_rx_msg``
     - out
     - 1
     - core
     - pulse: a container that carries at least one message was accepted
   * - ``evt_malformed``
     - out
     - 1
     - core
     - pulse: a malformed container was received
   * - ``evt_fatal``
     - out
     - 1
     - core
     - pulse: the link entered ``FATAL``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - both
     - chains 0 to 14 on ``clk_core``, chain 15 on ``clk_ring``

All ``evt_*`` outputs are registered and high for exactly one cycle for each
event. ``evt_tx_msg`` is high in the cycle in which its container is on
``c2c_tx``. For a container on ``c2c_rx`` in cycle 0, ``evt_rx_msg`` and
``evt_malformed`` pulse in cycle 2 and ``evt_fatal`` in cycle 3, as it does
for ``ctl_link_up`` low or ``c2c_rx_valid`` low in cycle 0. A message that
finds its receive queue full is found at the queue write, so its
``evt_fatal`` comes one cycle later.

At the partition's own ports the outputs are low, and received containers are
ignored, from the edge that samples ``rst_core_n`` low. They come back one
cycle after the edge that samples it high.

Flits
-----

REQ, SNP and RSP flits are one 64-bit header. A DAT flit is a 64-bit header and
eight 32-bit data words:

.. list-table::
   :header-rows: 1

   * - bits of ``*_dat_flit``
     - field
   * - 63:0
     - DAT header
   * - 64+32i+31 : 64+32i
     - data word i, for i from 0 to 7

The gateway carries every header bit unchanged and reads one field only, the
word-enable mask ``BE`` in bits 7:0 of the DAT header. Bit i of ``BE`` is set
when word i is valid. The other fields are the mesh's own, and the gateway
never reads them.

A DAT flit whose ``BE`` is not ``0xFF`` is a partial write. Its invalid words
are not carried, and they arrive as zero at the far side. A DAT flit with
``BE = 0x00`` carries no data at all.

Container
---------

A container has 512 bits of data, a 16-bit control field and a valid bit. The
data is eight 64-bit granules, granule g in ``c2c_*_data[64g+63:64g]``.

Control field
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - 5:0
     - ``HC``
     - header counts (r, s, p) of REQ, SNP and RSP headers, coded as below
   * - 8:6
     - ``DC``
     - 0: no data message. 1 to 5: one data message with N = DC-1 data
       granules. 6 and 7 are illegal.
   * - 9
     - ``RET_REQ``
     - one REQ credit returned
   * - 10
     - ``RET_SNP``
     - one SNP credit returned
   * - 11
     - ``RET_RSP``
     - one RSP credit returned
   * - 12
     - ``RET_DAT``
     - one DAT credit returned
   * - 14:13
     - ``ST``
     - sender's link state: 0 ``DOWN``, 1 ``READY``, 2 ``UP``. 3 is illegal.
   * - 15
     - reserved
     - 0

``HC`` is the position of (r, s, p) in the list of all triples with
r + s + p at most 4, ordered by r, then s, then p, all ascending. So (0,0,0) is
0, (0,0,1) is 1, (0,0,4) is 4, (0,1,0) is 5, (0,4,0) is 14, (1,0,0) is 15,
(2,0,0) is 25, (3,0,0) is 31, (4,0,0) is 34. Codes 35 to 63 are illegal.
Equivalently, HC = T(r) + U(4-r, s) + p, where T(r) counts the triples with a
smaller first count and U(m, s) = s(m+1) - s(s-1)/2 counts those with the same
first count and a smaller second count.

Layout
~~~~~~

With h = r + s + p headers:

- Granules 0 to r-1 carry REQ headers, r to r+s-1 SNP headers, and r+s to
  h-1 RSP headers, each channel in its queue order.
- A data message with N data granules puts its DAT header in granule 7-N and
  its data in granules 8-N to 7.
- The data granules carry the valid words of the beat, compacted: the j-th
  valid word (counting from word 0) goes to granule 8-N+j/2, in its low half
  for even j and its high half for odd j. N = ceil(n/2) for n valid words, so
  a full beat takes four granules and ``BE = 0x00`` takes none. For odd n the
  high half of the last data granule is zero when sent and is ignored when
  received.
- Every granule that is not used is zero when sent and is ignored when
  received.

A container is legal when ``HC`` < 35, ``DC`` < 6, ``ST`` < 3, bit 15 is 0,
h + ``DC`` is at most 8, N equals ceil(popcount(``BE``)/2) of the DAT header
found in granule 7-N, and its messages and returns are allowed in the
receiver's link state (`Link states`_). Any other container with
``c2c_rx_valid`` high is malformed. Note that four headers and a full data
beat do not fit together, so the transmitter sends at most three headers
beside a full beat.

``c2c_tx_valid`` is high in every cycle in which the transmitting partition is
out of reset, in every link state. Containers with ``c2c_rx_valid`` low carry
nothing.

Link states
-----------

Each partition keeps one link state and sends it in ``ST``. The receiving
partition reads the far side's state from every container with
``c2c_rx_valid`` high.

.. list-table::
   :header-rows: 1

   * - state
     - sent as
     - messages sent
     - credit returns sent
     - leaves when
   * - ``DOWN``
     - 0
     - none
     - none
     - ``ctl_enable`` and ``ctl_link_up`` are high and a container arrives with
       ``ST`` = ``DOWN`` or ``READY``: to ``READY``
   * - ``READY``
     - 1
     - none
     - none
     - a container arrives with ``ST`` = ``READY`` or ``UP``: to ``UP``.
       ``ctl_link_up`` low, or a cycle with ``c2c_rx_valid`` low: to
       ``DOWN``
   * - ``UP``
     - 2
     - under credits
     - yes
     - link error: to ``FATAL``
   * - ``FATAL``
     - 0
     - none
     - none
     - only by a core reset

A core reset puts the state at ``DOWN``. In ``UP`` a link error is any of:

- ``ctl_link_up`` low, or a cycle with ``c2c_rx_valid`` low (cause: link loss),
- a container with ``ST`` = ``DOWN`` (cause: link loss),
- a malformed container (cause: malformed),
- a credit return that takes a TX credit counter above its maximum, or a
  message that arrives while its channel's receive queue (or, for DAT, the
  reassembly buffer) has no free entry (cause: credit overflow).

A container is taken as follows in each state:

- ``DOWN``: only ``ST`` is read. Messages and returns are ignored and are not
  malformed.
- ``READY``: a container with ``ST`` = ``UP`` moves the link to ``UP`` and its
  returns are counted in that cycle. Messages in any container received in
  ``READY``, and returns in one with ``ST`` other than ``UP``, make it
  malformed. A cycle with ``c2c_rx_valid`` low, or a malformed container,
  moves the link back to ``DOWN``, because the lost container may have
  carried a return from a far side that is already ``UP``. That side then
  sees ``DOWN`` and fails, so the loss is never silent. ``ctl_link_up`` low
  wins over a container with ``ST`` = ``UP`` in the same cycle.
- ``UP``: everything is taken. ``ST`` = ``READY`` is accepted.
- ``FATAL``: nothing is read.

``evt_malformed`` pulses for every malformed container in ``DOWN``, ``READY``
and ``UP``. In ``DOWN`` only ``ST``, ``HC`` < 35, ``DC`` < 6 and bit 15 are
checked, not h + ``DC`` or N. ``evt_fatal`` pulses once on entry to
``FATAL``.

In ``FATAL`` the transmit ready of every CHI channel is low at the
partition's ports, and the partition sends no message and no return. At the
top each transmit slice may still take the flits it has room for, two per
slice. They stay there until the next core reset. Flits already in the RX queues are still
delivered to the mesh. Flits waiting in the TX queues stay there until the
next core reset. Recovery needs a core reset of every die that is in ``FATAL``. A
die in ``DOWN`` or ``READY`` needs none. The dies may be reset together, or one
after the other as long as each later die is still in ``FATAL`` or in reset
when the earlier reset ends. The link then comes up again. A die that is
reset after the link has already come up again takes it down, and the other
die then enters ``FATAL``.

Credits
-------

Each channel has a credit counter on the transmit side, reset to 0, which
counts the free entries at the far side's receive queue.

.. list-table::
   :header-rows: 1

   * - channel
     - credit maximum
     - receive resource
   * - REQ, SNP, RSP
     - ``HDR_DEPTH`` + 4 (20 at the chosen ``HDR_DEPTH`` of 16)
     - RX header queue of the channel
   * - DAT
     - 128
     - RX reassembly entry

A message is sent only with a credit for its channel, and each sent message
spends one. A received return adds one. A return and a send in the same cycle
leave the counter unchanged, and a return that arrives in the cycle in which
the counter is 0 can be spent in that same select, so no cycle is lost.

The receive side holds a count of free entries not yet granted, reset to the
maximum. In ``UP`` it sends a return for a channel in every cycle in which
that count is above zero, and an entry that frees in a cycle in which the
count is zero sends its return in the next container. So after the link comes
up each receiver grants its whole free count, one credit a channel a cycle,
and DAT takes 128 cycles to be fully granted.

Transmit selection
------------------

In each container the transmitter sends, under credits:

- up to four headers in all, REQ first, then SNP, then RSP, each in queue
  order, and
- at most one data message, the oldest DAT flit, and at most three headers
  beside it when it has four data granules.

The order between channels is free: a REQ and an RSP that arrive in the same
cycle may leave in either order, in one container or in two. Order within a
channel is kept end to end. The transmitter sends a waiting message in the
first container that the rules allow once its credit is there. A header
taken in on the partition's CHI port in cycle 0 is waiting from cycle 2, and
a DAT flit from cycle 4, because its data is staged first. A message chosen
in cycle n is in the container on ``c2c_tx`` in cycle n+2, so on an idle link
with credits a header leaves in cycle 4 and a DAT flit in cycle 6. At the
top, add one cycle for each slice.

A partition holds up to ``HDR_DEPTH`` headers of each channel and up to
max(``HDR_DEPTH``, 8) DAT flits (16 at the chosen depth) between their
transfer on its CHI port and their selection for a container. Each transmit
slice at the top holds two more flits of its channel.

Receive side
------------

The receiver takes up to four headers and one data message from each
container. Headers of one channel go to that channel's RX queue in granule
order, so up to four writes land in one queue in one cycle and leave in
granule order. The queue gives one flit a cycle to the mesh.

A data message is expanded back to a full beat: word i of the delivered flit
is the compacted word for bit i of ``BE`` when that bit is set and zero when
it is clear. The DAT header is delivered unchanged. DAT flits leave in link
order.

Latency
-------

A container is on the ``c2c<k>_rx`` ports in cycle 0. With the mesh ready and
nothing queued ahead, a header is valid on ``chi<k>_rx`` ports by cycle 5 and a
DAT flit by cycle 6. At the partition's own ports the bounds are cycles 4 and
5, and the top's slice adds one cycle. The transmit side has no latency bound.

Register ring
-------------

The ring moves one byte a ``clk_ring`` cycle. A frame is exactly six
consecutive bytes with ``ring_*_frame`` high, followed by at least one cycle
with it low.

.. list-table::
   :header-rows: 1

   * - byte
     - request
     - response
   * - 0
     - bit 7 = 0, bits 6:4 = 0, bits 3:0 node
     - bit 7 = 1, bits 6:4 = 0, bits 3:0 node
   * - 1
     - bit 7 write, bits 6:0 register address
     - status: 0x00 done, 0x01 core in reset, 0x02 no such register
   * - 2 to 5
     - write data, bits 7:0 first (zero for a read)
     - read data, bits 7:0 first (zero for a write or an error)

Node 0 is the top's register block and node 1+k is ``u_link<k>``. The block
answers each request for nodes 0 to 6 with exactly one response on
``ring_out``. Every other frame, requests for nodes 7 to 15 and all responses,
passes from ``ring_in`` to ``ring_out`` unchanged. A frame whose length is not
six bytes is dropped. The host must wait for the response before it sends the
next request to this block, and a request that arrives while one is still
open is dropped without a response.

Inside the block the top's ring master sends the request along a chain of
nodes (top, ``u_link0`` to ``u_link5``) with byte 0 holding a hop count. Each
node takes a request whose hop count is zero, and forwards others with the
count decremented. Each partition is therefore identical and needs no node
number. At a partition's ring ports byte 0 of a request carries the hop count
in bits 3:0, and the response's byte 0 is 0x80. A node passes frames of any
length and answers without waiting for idle cycles, so only the top's ring
master may drive it.

Every register lives in the ``clk_core`` domain. A node crosses each access
into ``clk_core`` with a four-phase request and acknowledge handshake and
performs it there in one cycle. A ring access against traffic on the same
register is ordered by that cycle:

- A read returns the value that the register held at the start of that cycle,
  so an event counted in that cycle is not included.
- A write takes effect at the end of that cycle. An event counted in that same
  cycle is lost, and the written value stands.

While the core is in reset, or enters reset before the node has seen the
acknowledge, the response has status 0x01 and the request is not performed.
The same holds for any core reset between the request's first byte on
``ring_in`` and the node's acknowledge. A request whose last byte arrives up
to 26 ``clk_ring`` cycles after the core reset's effect ends may also be
answered 0x01, and is then not performed.
A read whose acknowledge the node saw before the reset may complete with
status 0x00 and the value read before the reset. A write whose acknowledge
the node saw was performed, and the reset may then have cleared it.

Link registers (nodes 1 to 6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ``LINK_STATUS``
     - RO
     - 0
     - 1:0 state (0 ``DOWN``, 1 ``READY``, 2 ``UP``, 3 ``FATAL``),
       2 ``ctl_link_up``, 3 ``ctl_enable``, 4 fatal by link loss,
       5 fatal by malformed container, 6 fatal by credit overflow. Bits 4
       to 6 are set for every cause present in the cycle that enters
       ``FATAL``.
   * - 0x01
     - ``TX_CREDITS``
     - RO
     - 0
     - 7:0 REQ, 15:8 SNP, 23:16 RSP, 31:24 DAT credit counters (DAT
       saturates its field at 128)
   * - 0x02
     - ``SCRATCH``
     - RW
     - 0
     - 31:0 free for software

Top registers (node 0)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ``ID``
     - RO
     - 0xC2C00001
     - block identifier
   * - 0x01
     - ``LINK_ENABLE``
     - RW
     - 0x3F
     - bit k drives ``ctl_enable`` of link k. Bits 31:6 read as zero and
       ignore writes.
   * - 0x02
     - ``LINK_FATAL``
     - RO
     - 0
     - bit k is set when link k has entered ``FATAL`` since the core reset
   * - 0x10 + 4k
     - ``MALFORMED_COUNT`` of link k
     - RW
     - 0
     - malformed containers received
   * - 0x11 + 4k
     - ``FATAL_COUNT`` of link k
     - RW
     - 0
     - entries to ``FATAL``
   * - 0x12 + 4k
     - ``TX_MSG_COUNT`` of link k
     - RW
     - 0
     - containers sent with a message
   * - 0x13 + 4k
     - ``RX_MSG_COUNT`` of link k
     - RW
     - 0
     - containers accepted with a message

Every counter saturates at 0xFFFFFFFF. A read of an address that no table lists answers 0x02 and a write to it or to
an RO register changes nothing and answers 0x02.

Resets
------

Both resets are synchronized inside the top and reach every register of
their domain through a pipelined tree, at the same depth everywhere.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect alone
   * - ``rst_core_n``
     - 64 ``clk_core`` cycles (44.2 ns, more than four ``clk_ring`` periods)
     - empties every queue, zeroes the credits, takes every link to ``DOWN``,
       clears the counters and the top registers. Ring accesses in flight end
       with status 0x01.
   * - ``rst_ring_n``
     - 8 ``clk_ring`` cycles (80 ns)
     - ends any ring access in flight without a response and clears the
       ring's own registers. Traffic and every core-domain register carry on
       unchanged.

No port accepts a transfer while the logic behind it is in reset: in core
reset every ``chi*_tx_*_ready``, ``chi*_rx_*_valid`` and ``c2c*_tx_valid``
is low and the received containers are ignored. In ring reset
``ring_out_frame`` is low and frames on ``ring_in`` are ignored. The first
cycle after a reset's effect ends may carry a transfer, and the design takes
it.

At the top, ``rst_core_n`` reaches the registers 4 ``clk_core`` cycles after
it is sampled (two synchronizer stages and two tree stages, the last one
inside the partition), and ``rst_ring_n`` reaches them 4 ``clk_ring`` cycles
after it is sampled. The container ports go one cycle sooner, because each
partition stops them on its incoming reset stage: ``c2c<k>_tx_valid`` falls,
and received containers are ignored, from 3 cycles after ``rst_core_n`` is
sampled low. Every other port follows at 4 cycles, and every port comes back
4 cycles after the pin is sampled high.

Memories
--------

Each partition holds 16 two-port macros ``fakeregfile_64x64`` behind the
wrapper ``sram_64x64_tp``. A read of the row that is written at the same edge
returns unknown data, so the design never issues one. The project's model of
the macro gives that unknown value.
