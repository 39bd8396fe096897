Equivalence of the routed top
=============================

The top's placed netlist proved equal to the RTL in every CI run, but the
routed one ended undecided within the 300 s budget (exit 2, "no relation
between the registers was found"). The checker's diagnosis named the cause:

::

    diagnosis: registers without partner (clock gates): candidate
      clone_10_u_slice3_rx_dat_u_skid_gate_u_icg, ... and 176 more
    diagnosis: 312 registers have no partner

The clock tree builder copies each clock gate down to its leaf clusters, so
the RTL's 85 gates become 321 ICG cells in the routed database. The checker
counts each gate as stored state, which gave 15,914 states against the
RTL's 15,678, exactly 236 more. Another 38 ring registers behind copied
gates lost their partners with them.

Fix
---

The equivalence target now folds the copies back in the copy of the
netlist that it compares (commits ``074cd22`` and ``b624fca``). Gates are
grouped by the nets that their CLK, ENA and SE pins reach through buffers,
so the grouping is by logic and not by name. Each group keeps the gate
without the ``clone_`` prefix and takes the others' loads. On the routed
top the grouping gives exactly 85 groups with one original each. All ICG
cells of the kit have the same function, and every BUF and HB cell passes
its input A. The written netlist itself is left as it is, and the list of
assumptions is the same as for the placed top (``scan_en`` held at 0).

Runs
----

All on 8 threads, on a copy of the routed top database taken from the
working build before commit ``624c1b7``, unless marked.

=================================================  ==============  ====  =======
input                                              verdict         exit  wall
=================================================  ==============  ====  =======
routed top, copies left apart                      INCONCLUSIVE    2     264 s
routed top, 236 copies merged into 85 gates        EQUIVALENT      0     10.9 s
placed top (nothing to merge)                      EQUIVALENT      0     9.5 s
routed netlist as written, unedited                EQUIVALENT      0     8.3 s
one AND2x2 changed into an OR2x2                   NOT-EQUIVALENT  1     44 s
an output buffer changed into an inverter          NOT-EQUIVALENT  1     43 s
a copied ring gate's enable moved to another gate  NOT-EQUIVALENT  1     48 s
routed top of commit ``624c1b7``, 3 threads        EQUIVALENT      0     10 s
=================================================  ==============  ====  =======

In the last bad input the moved copy matched the other gate in logic and
joined its group, as it should, and the checker then found the line-data
registers clocked by the wrong gate (at ``ring_out_data[6]``). The merge
does not hide a miswired copy. The three bad netlists were edited copies of
the written one and are not kept in the repository.

What is not covered: gates and buffers are recognized by the cell name
patterns ``ICGx*``, ``BUFx*`` and ``HB*``, which were compared with the
kit's Liberty by hand and are not read from it by the script.
