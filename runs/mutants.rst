Mutants
=======

The sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and runs every bench run against each. It passes with 26 of
the 30 and 14 of the 20 caught. We ran it at both levels with
``make mutants-link`` and ``make mutants-top``. Each survivor was
answered with a better test or shown to be equivalent. No RTL was changed.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - before
     - after
     - left
   * - partition
     - 28 of 30 and 18 of 20 caught (149 s)
     - 28 of 30 and 19 of 20 caught (240 s)
     - ``credit_ctrl.v:91``, ``tx_header_queue.v:43``, ``tx_packer.v:408``,
       all equivalent
   * - top
     - 27 of 30 and 20 of 20 caught (1032 s)
     - 30 of 30 and 20 of 20 caught (618 s)
     - none

The partition's last run followed the RTL change to the ring node's refusal
of accesses that a core reset met and to the depth of the DAT header queue.
Before it the partition gave 29 of 30 and 19 of 20 (190 s). The change moved
``tx_packer.v:407`` to line 408, and the new draw took
``tx_header_queue.v:43``, which survived and is equivalent. The top gave
30 of 30 and 20 of 20 on the same RTL, in the CI run of commit ``0ad698b``.

The top's figures come from runs of
``signoff run signoff/c2c_gateway.toml --only mutants``, the first before the
header-burst and overrun tests below, the last on commit ``ce24172`` with the
reset check of full receive paths (2026-12-25). Both proved two more mutants
equivalent. The first runs at the top gave 25 of 30 (652 s) and then 27 of 30
with 19 of 20 (528 s). The two catches are by the runs ``test=credits,seed=1``
and ``test=malformed,seed=9``.

Partition survivors
-------------------

``tx_ingress.v:148``, ``dat_valid_q`` inverted in the DAT queue's used count.
The mutant lets the DAT input take a 17th flit when the queue is full and the
flit in the input register was written in the previous cycle. The extra flit
lands in the entry whose data already sits in the packer's staging register,
so nothing is corrupted, and only the ready port shows it. The credits test
now checks that with every credit withheld the DUT holds exactly its queue's
worth of flits in each channel (16 at the partition, 18 at the top with the
slice):

.. code-block:: text

   BENCH FAIL 863000: link 0: the DUT holds 17 DAT flits without credits, expected 16

``rx_header_queue.v:66``, the overflow block of REQ entry 18 stuck at 1. The
malformed test sent its message without a credit into a full queue whose
tail was at entry 0. The far die now sends enough REQ messages beforehand that
the tail sits two entries short of the wrap, counting the output stage entries
behind the queue that also take credits (2 at the partition, 4 at the top).
The blocked write then overwrites entry 18, and the first flit drained in
``FATAL`` is wrong:

.. code-block:: text

   BENCH FAIL 5313000: link 0 to mesh REQ: unexpected flit ... at cycle 7699

``credit_ctrl.v:91``, ``candidate > 5'd0`` stuck at 0 for the RSP channel. The
mutated term is the one for a spend of four headers in one container, whose
candidate is the counter plus the container's return minus 4. The term is 1
only when RSP takes four headers with the counter and the return at 5 or
more. We used to call the mutant equivalent because a channel never takes more
than two headers in a container. That is wrong, because the header-burst step
of the credits test makes RSP take three and four. The mutant is still
equivalent, for the reason below.

The credits test reaches that step at the partition. A probe in a debug build
(not part of the bench) counted the RSP spends of three or more in the
partition's run:

.. list-table::
   :header-rows: 1

   * - headers taken
     - counter plus return
     - containers
   * - 3
     - 3
     - 1
   * - 3
     - 4
     - 1
   * - 4
     - 4
     - 1

The one spend of four leaves the counter at 0, where the term is 0 in the
good design as well. No input can do better, because RSP never holds more than
three credits while two or more of its headers wait. The proof rests on three
facts: a TX queue gains at most one header a cycle, a container returns at
most one credit a channel, and the only credit that arrives without a select is
the return counted on the entry to ``UP``, once after each core reset.

- A channel that room does not limit takes as many headers as its credit and
  its queue allow. Afterwards its counter or its queue is empty, so it takes at
  most one header in the next container.
- REQ never wants more than two headers and a container has room for three,
  so room never limits it. It takes at most two in its first container in
  ``UP`` and at most one after.
- Room limits SNP only where REQ took two. SNP takes at most two in each of the
  first two containers and at most one after them.

From the third container on, REQ and SNP therefore leave RSP room for at least
one header. Every select in ``UP`` that leaves an RSP header waiting leaves the
RSP counter at 3 or less, by induction:

- Where room does not limit RSP, its counter or its queue is empty afterwards.
- Where room limits RSP from the third container on, RSP still takes a header,
  so the counter does not rise. RSP held two or more headers, so the previous
  select left one waiting as well, with the counter at 3 or less.
- RSP gets no room at all only in the first two containers, where the entry
  credit and two returns bring the counter to 3 at most.

A spend of four needs four credits and four waiting headers. The previous
select then left a header waiting and the counter at 3 or less, so the counter
plus the return is exactly 4 and the candidate is 0. The prover leaves the
mutant undecided because the bound depends on the whole history since reset.
The same probe, over the credits test and a random mix of withheld grants,
mesh rates and entries to ``UP`` with and without ``READY``, found at most 1
REQ or SNP credit and at most 3 RSP credits while two or more headers of the
channel waited.

``tx_header_queue.v:43``, bit 1 of the constant in ``candidate > 5'd2``
inverted in the level update of the SNP transmit queue. The mutated term is the
one for a pop of two headers, which then sets level bit 2 ("at least three
headers") when one or two headers remain. It is equivalent. Only the select
reads that bit, and it takes a third SNP header only with three credits,
counting the return in the container at hand. A pop of two always leaves the
SNP counter at 0, so in the next cycle SNP has at most one credit and the
select takes the same headers with either value of the bit. The pops, and with
them every other register, stay equal, and the next update rewrites the bit
from the same count.

The counter is 0 after a pop of two because SNP never holds two credits while
two of its headers wait. It enters ``UP`` with at most the credit counted on
entry, and the three facts given for ``credit_ctrl.v:91`` keep the bound:

- REQ never holds two credits while two of its headers wait, by the same
  argument without the room. It takes at most two headers in a container, so
  SNP always has room for one, even beside a full data beat.
- A select that takes no SNP header while SNP has a credit therefore found its
  queue empty, and it leaves at most the one header written in that cycle.
- A select that takes SNP headers and leaves two credits and two headers
  started from two credits and two headers, because a container returns at
  most one credit and a queue gains at most one header a cycle.

A pop of two therefore starts from at most one credit and one return, and
spends both. We checked this three ways:

- A probe in a debug build (not part of the bench) found 4 SNP pops of two in
  the twelve runs, all in the header bursts of the credits run and all leaving
  three or more headers, so the bench never makes the mutated term differ.
- A debug test queued one to five SNP headers while the far die was held in
  ``DOWN``, entered ``UP`` with and without ``READY`` and withheld grants at
  random, over 4000 rounds in four seeds. The probe counted 1817 pops of two,
  529 of them leaving one or two headers, and at most one SNP credit, return
  included, in the cycle after each. With the mutant in a scratch copy of the
  RTL, level bit 2 was wrong in those 529 cycles, and the CHI valid and ready
  outputs, the events and the containers matched the design's cycle for cycle.
- A model check of the transmit control (link state, credits, the three TX
  queues and the select, with every other input free) proves both bounds, the
  empty counter after a pop of two, and that wherever the mutant's bit differs
  the select cannot take a third SNP header. Its cover reaches such a cycle
  four cycles after reset. With the same term moved to a pop of one, the check
  fails eight cycles after reset, as it should, because a queue left with one
  header can then hold many credits.

The argument holds for any input at the partition's ports, so it holds at the
top as well.

``tx_packer.v:408``, the clock-gate enable of granule 1 stuck at 1. It is
equivalent. Granule 1 of the assembled container is nonzero only when a
select bit of granule 1 is set, and then ``used[1]`` is set too. No DAT
header or data lands in granule 1, because the header sits in granule 7-N with
N at most 4. The register loads whenever the granule is used and once more
after, and it loads during reset, so it holds zero whenever its gate is
closed, which is what the mutant loads in those cycles. Only power changes.

Top survivors
-------------

``rx_reassembly.v:184``, bit 61 of link 0's DAT header stuck at 1. Both the
mesh agent and the far die tagged each flit with a constant top nibble (0xA and
0xF), so bit 61 was always 1. Both now draw the whole header word at random.

``sync_ff.v:14``, the core-reset synchronizer of link 4's ring node stuck at
1. The handshake test reset the core during accesses to nodes 0, 3 and 6 only.
It now also resets the core while a request reaches each link's node. The ring
node then raises a request that the core side never takes, and no response
comes:

.. code-block:: text

   BENCH FAIL 24073000: handshake: no response with the core reset at ring cycle 15 (node 5)

``counters.v:36``, the write select of link 4's ``MALFORMED_COUNT`` stuck at 0.
The ring test wrote and read the counters of one link. It now writes a
distinct value to all 24 counters and reads them all back.

``ring_master.v:78``, the idle count loaded with 1 instead of 0 after a host
frame. The response then starts after seven idle host cycles instead of eight
and meets a pass-through frame leaving the delay line. The ring test now sends
a pass-through frame at each ring cycle around an access's response (cycles
16 to 26 after the request starts):

.. code-block:: text

   BENCH FAIL 59698000: ring_out frame of 12 bytes ending at ring cycle 5969

``c2c_link.v:89``, link 4's ``enable_q`` stuck at 1. The ring test cleared the
enable of link 2 alone. It now writes ``LINK_ENABLE`` as 0x15 and then 0x2A and
reads every link's ``LINK_STATUS`` after each.

``tx_header_queue.v:40``, bit 2 of the constant in the count update of link
2's RSP transmit queue inverted. The mutated term is the pop of four headers,
which then leaves the count where it was instead of four lower, and the queue
sends four stale entries. A channel takes four headers in one container only
with four credits and four queued headers at once. Returns add at most one
credit a container and the packer sends a waiting header in every container
that has room, so the two never meet while each channel takes one header a
container. They meet once the DUT has counted a return on its entry to UP,
which the interface specification defines for a container with ``ST`` =
``UP`` that arrives in ``READY``. A far side that follows the link states
always sends ``READY`` first, so the DUT never sees that container. The far
die of the bench can now skip ``READY`` and enter ``UP`` straight from
``DOWN`` on the DUT's ``READY``. The credits test then runs four rounds, each
after a reset of both dies:

- The mesh fills the TX queues while the far die is held in ``DOWN``, with
  full DAT beats.
- The far die enters ``UP`` at once. With the counted return, REQ and SNP
  take two headers in the first containers, so beside the full beats RSP
  falls three credits behind the headers it holds.
- The far die withholds its DAT grants and, 0 to 3 cycles later, its REQ and
  SNP grants. RSP then sends three headers beside the last beat, and in one
  round four in the container after it.

A probe in a debug build (not part of the bench) counted two pops of three
and one of four in that queue. The stale entries reach the far die:

.. code-block:: text

   BENCH FAIL 3857000: link 2 to far die RSP: unexpected flit ...5fafef148f9b5270 at cycle 5590

``clock_gate.v:9``, the clock inverted at the gate of link 3's REQ receive
entry 4. The entry loads half a cycle early, with the same enable and data.
In zero-delay simulation this shows only when the entry is written in the
cycle in which it leaves a full queue, because the leaving entry counts as
free. A message sent on a credit finds at most 19 entries in use, so the
malformed test now sends REQ messages beyond the credits while the mesh takes
one flit a cycle. Every 30 cycles the far die sends one more message ahead of
its returns, and the queue's level steps up by one. Once all 20 entries are
in use, each message lands in the head entry that leaves in the same cycle,
which the debug probe counted 29 times a link. The next step finds no free
entry, and the test checks that the link goes to ``FATAL`` with cause credit
overflow and that the flits accepted before are delivered in order. With the
mutant the mesh receives the new message in place of the leaving one:

.. code-block:: text

   BENCH FAIL 23153000: link 3 to mesh REQ: flit 1043 at cycle 33554 is ...d477125cc40882f0, expected ...

``rx_output_stage.v:38``, ``active_next`` stuck at 1 in the logic of link 2's
RSP output stage. The mutant keeps the stage's valid high for one cycle more
after the partition's last reset stage is sampled low. At the top the RX slice
takes its reset from the leaf that loads at the same edge, so the slice is in
reset in that cycle and the valid at the port never shows it. The flit lines
do. In the design the stage's front entry is free at the edge where the port's
valid falls, takes the back entry's flit, and the slice takes it next, so with
a full receive path the lines show the first waiting flit and then the fourth
in the first two reset cycles. The mutant shows the third instead. A trace of
a scratch copy with the mutant on link 2's RSP channel alone gave this:

.. list-table::
   :header-rows: 1

   * - cycle of the reset
     - ``chi2_rx_rsp_valid``
     - design
     - mutant
   * - before
     - 1
     - flit 1
     - flit 1
   * - first
     - 0
     - flit 1
     - flit 1
   * - second
     - 0
     - flit 4
     - flit 3

The resets run now ends with a core reset while the mesh holds every ready low
and the far dies have filled every receive path, and it checks the flit lines
of all four RX channels of all six links in those two cycles. The mutant
fails it:

.. code-block:: text

   BENCH FAIL ... link 2: chi_rx_rsp_flit ... in reset cycle 2, expected ..., waiting flit 4 (receive paths full)

The check holds the design as built rather than a rule of the interface
specification, which leaves the flit lines open while valid is low. A change
of the slice depth or of the order in which the stage and the slice leave
reset will fail it, and the test must then follow the design. The later reset
cycles show older queue contents and are not checked. The mutant check of
``ce24172`` passed with the bench, coverage (98.7% of lines, 95.7% of
branches by sign-off's count) and the gate-level runs of both netlists, each
from a run of its own check.

``chi_slice.v:30`` is no longer drawn. The slice's main entry now loads
whenever it is free, and the OR it named is gone.

The malformed run
-----------------

The top's mutant check could not run before, because the run
``test=malformed,seed=9`` failed with ``MALFORMED_COUNT`` near three times the
injected count. The counter is right. The bench injected too many containers.
Verilator 5.046 compiles a ``push_back`` on a queue reached through
``agents[k].far`` inside a loop by pushing into one temporary queue, which it
never reloads, and copying that into each far die in turn. The far die of link
k then held k + 1 entries, so link 3 sent each malformed container four times
in a row:

.. code-block:: text

   PUSH 196650 link 0 kind 1 size 1
   PUSH 196650 link 1 kind 1 size 2
   ...
   PUSH 196650 link 5 kind 1 size 6

The four-state simulator gave one entry per link, and the partition bench,
with one link, was not affected. The tests now fill these queues through
methods of the far die and the mesh agent (``inject_next``, ``force_mask``),
and the injection step checks that each far die holds exactly one container to
inject. The same fault had sent the forced masks of the latency and partial
tests several times at the top. The listed miss for this run is removed.
