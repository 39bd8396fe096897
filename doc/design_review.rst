Garut-C2C design review
=======================

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They tried to break it
by working concrete cases through it step by step: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the
clock and power plans and the design's own hazards. They reported only the
faults that they could show with a failing case, and the plan was then fixed
as the table says. A second round on the fixed plan found R12 to R15. It
worked on paper only and ran nothing.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A 28-bit control field made a container of 540 bits, while the module
       moves 529.7 bits a cycle. The link would overflow every 52 containers
       or pace to 728 Gb/s, below 742.
     - high
     - Canonical layout with a 16-bit control field, 529 bits in all. The
       adapter adds no bits.
     - ``c2c_link_tb +test=partial``, ``c2c_link_tb +test=malformed``,
       ``c2c_gateway_tb +test=workload``
   * - R2
     - The credit loop took 9 + 2L cycles, so at L = 2 a single REQ stream
       ran at 12/13 of full rate at depth 12.
     - high
     - Returns are set straight into the TX control flop, and the select adds
       returns from the container register, so R = 7 + 2L. The depth was
       raised later by R12.
     - ``c2c_gateway_tb +test=workload``, ``c2c_gateway_tb +test=workload
       +link_delay=4``, ``model/packer.m``
   * - R3
     - The throughput figure could not fail. At saturation a DAT message
       rides in every container, so the figure read 742.4 Gb/s at any depth.
     - medium
     - The workload runs in phases (all channels, each header channel alone,
       DAT alone) and reports the least rate over phases, links and
       directions.
     - ``c2c_gateway_tb +test=workload``, seen to fail at ``HDR_DEPTH`` = 4
   * - R4
     - A DAT flit on an empty queue was written at edge n and staged at edge
       n+1, so the macro read the row that it was writing.
     - medium
     - A DAT header becomes eligible only once its payload is staged.
     - ``c2c_link_tb +test=latency`` (isolated DAT flits on an idle link),
       with the macro model's unknown on a same-row read
   * - R5
     - A mask of zero gave zero data granules, which the format did not
       allow, and a 56-bit descriptor dropped the mask, so a write with mask
       0x03 reached the mesh as a full beat.
     - medium
     - A data message may have no data granule and still takes an entry. The
       descriptor keeps all 64 header bits.
     - ``c2c_link_tb +test=partial`` (masks 0x00, each single word, random)
   * - R6
     - After a core reset of one die, a credit counter reloaded to 12
       overflowed the far side's full queue, one reloaded to 0 never got a
       credit, and a lost container lost its returns for good.
     - high
     - Credits start at zero and are granted afresh after both sides leave
       ``DOWN``. A return above the maximum is a link error, and link loss
       after ``UP`` is fatal.
     - ``model/link.m``, ``c2c_gateway_tb +test=dieresets``,
       ``c2c_gateway_tb +test=linkloss``
   * - R7
     - The ring side never saw a core reset, so a request in flight was
       performed on fresh logic and answered as good. A ring reset cleared
       configuration and could take all six links down.
     - high
     - The core's in-reset level is synchronized into ``clk_ring`` and the
       node answers 0x01. Four-phase handshake. Configuration lives in
       core-domain registers.
     - ``c2c_link_tb +test=handshake`` (a core reset in each ring cycle of a
       handshake), ``c2c_gateway_tb +test=resets`` (a ring reset in
       mid-traffic)
   * - R8
     - A gated register whose enable stayed low during reset kept its start
       value, and a gated valid register replayed a stale container.
     - medium
     - A gate opens during the reset of its registers. Valid and state flops
       are not gated. The latch cycle counts in the reset lengths.
     - ``tools/xcheck.sh``, ``c2c_gateway_tb +test=resets`` (random start)
   * - R9
     - With CHI port 2 on the notch's horizontal edge, about 1,370 signals
       crossed the notch's corner in a 30 um strip with about 1,300 usable
       horizontal tracks.
     - high
     - CHI ports 0 to 2 on the notch's vertical edge, ports 3 to 5 on its
       horizontal edge. As placed, 305 signals cross the corner, against 2,007
       horizontal tracks in the 31.3 um strip.
     - global route of the top without overflow (``make place-top``, then
       the routing stages), crossings counted in the plan
   * - R10
     - The partition's area left out the scan flops, so 172 x 120 um started
       at 68.5%, not 63%.
     - medium
     - The partition is sized with scan flops counted (172 x 132 um
       estimated), and both levels are recomputed from the first synthesis.
     - ``make synth-link``, ``make place-link`` (placed utilization against
       63%)
   * - R11
     - Macros clocked 50 ps early at SS were only 28 ps early at FF, against
       about 68 ps of hold need, so about 7,500 inputs missed hold by about
       8 ps.
     - medium
     - The macro branch is at least 40 ps early at FF (about 70 ps at SS).
       Every macro input is registered inside the partition and hold repair
       stays on.
     - ``signoff run signoff/c2c_link.toml`` (hold at FF after the tree,
       with the hold buffers counted)
   * - R12
     - A 529-bit container takes 689 ps on a 768 Gb/s module, so L = 2 left
       about 1 ps for serializer, PHYs, deserializer and crossing. At L = 3,
       R = 13 and a single header channel at depth 12 ran at 12/13
       (685 Gb/s), and at L = 4 at 594 Gb/s.
     - high
     - RX header queues and credits of ``HDR_DEPTH`` + 4, 16 at
       ``HDR_DEPTH`` = 12, which holds full rate up to L = 4 (R = 15). The
       adapter must give L of at most 4. ``HDR_DEPTH`` was later set to 16
       from the synthesis counts, which gives 20 credits.
     - ``c2c_gateway_tb +test=workload +link_delay=4``
   * - R13
     - The top's IR check left out the six links' current, though 96 macros
       at 3.0 mW and about 342,000 of 364,000 cells draw through the top's M8
       and M9 straps and via stacks.
     - high
     - Each link's full-rate power from its own sign-off enters the top as
       the power of ``c2c_link``. Sign-off reads it from the partition's run
       under build/, and a whole run fails its levels check without it, but
       a run of the ir check alone then takes the links at 0 W. The
       partition's abstract gives its M6 supply straps as short segments,
       so that sign-off draws the current over the whole link, and ``make
       ir-top`` gives the drop at each pin (runs/ir.rst).
     - ``signoff run signoff/c2c_gateway.toml`` (ir), from the first full
       pass
   * - R14
     - With the dies reset one after the other, A went on to ``UP`` while B
       was ``FATAL``, and B's reset then waited for a ``DOWN`` from A that
       never came.
     - high
     - ``READY`` state between ``DOWN`` and ``UP``. A side leaves ``DOWN`` on
       seeing ``DOWN`` or ``READY`` and enters ``UP`` on seeing ``READY`` or
       ``UP``.
     - ``model/link.m`` (resets in either order, with the recovery rule
       that the model settled), ``c2c_gateway_tb +test=dieresets``
   * - R15
     - A core reset during a ring read could return cleared data as a good
       response, because the acknowledge was captured before the in-reset
       level crossed.
     - medium
     - The handshake's read-data register has no reset and loads only for a
       new request. A read acknowledged before the reset may complete with
       its old value.
     - ``c2c_link_tb +test=handshake`` (a core reset in each ring cycle of a
       read)
