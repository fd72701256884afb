Release 1.3 function: the drop rule in the RTL
===============================================

Release 1.3 is a new mask set, the block's 1.2 GHz grade. Before any timing
work its RTL takes the function of release 1.2.1, which that release made in
metal on spare cells of the 1.2 mask set: the drop rule of the command queue
and ``DROPS`` at ``READ_REG`` address 0x7 (interface, section Configuration
packets; specification, section Front end). ``REVISION`` reads
``0x0_0001_0300``, major 1, minor 3 and metal revision 0, so the new mask set
never reads like a part of the 1.2 mask set (review item R13-4).

What changed
------------

=========================  ======================================================
File                       Change
=========================  ======================================================
``rtl/cpe_ingress.sv``     The command window as RTL: two 3-bit binary counts
                           saturating at five and a ``block_seen`` flag behind
                           one clock gate, ``DROPS`` as a 4-bit count
                           saturating at 15 behind another, both gates with the
                           scan enable on their test pin like every other gate
                           of the design, so the eleven new flops are scan flops.
                           The drop parses the packet like an unknown opcode.
                           ``REVISION_MINOR`` is 3 and ``METAL_REVISION`` 0, so
                           every revision tie is a ``TIELOx1``, and the spares
                           stage places a ``TIEHIx1`` beside each.
``model/cpe_model.py``     The drop rule and ``DROPS`` as release 1.2.1's patch
                           gives them, ``REVISION`` 1.3.0.
``model/gen_cases.py``     The ``drops`` case, as in release 1.2.1's patch.
``tb/cpe_tb.sv``           The ``ties`` run opens with ``drops``, as in release
                           1.2.1's patch.
``tests/cases/``           Generated again by ``model/gen_cases.py``.
``eco/``                   Release 1.2.1's patch and gate edits leave the main
                           branch (they apply to release 1.2's RTL and are
                           rebuilt from release 1.2.1's commit). The trial's
                           patch now flips bit 0 of 1.3's ``REVISION``.
=========================  ======================================================

Release 1.2.1 kept its counts in Johnson code because its spare flops had to
be wired from the gates at hand, and off the scan chains because spares are
never stitched. The RTL form counts in binary. The bench, which plays the
same cases, cannot tell the two apart, and the mutant draw of the two RTLs is
the same.

Bench and vectors against release 1.2.1
---------------------------------------

Release 1.2.1's patched copies are its commit ``a2c6c1a`` with
``eco/drops.patch`` applied, as its ``make eco-rtl`` makes them:

.. code-block:: text

   git archive a2c6c1a rtl model tb tests eco/drops.patch | tar -x -C p121
   (cd p121 && patch -s -p1 < eco/drops.patch)
   diff -ru p121/tb/cpe_tb.sv tb/cpe_tb.sv
   diff -ru p121/tests/cases tests/cases

``tb/cpe_tb.sv`` is equal. The cases differ in one line, the ``REVISION``
reply of the ``clear_readback`` case:

.. code-block:: text

   --- p121/tests/cases/clear_readback/expect.hex
   +++ tests/cases/clear_readback/expect.hex
   @@ -239,7 +239,7 @@
    102030000000000000400
    10204000000000000000c
    102050000000000000000
   -102060000000000010201
   +102060000000000010300
    102070000000000000000
    102080000000000000000
    102090000000000000000

That bench and its vectors are the ones locked for the speed work.

Sign-off of the function
------------------------

``signoff run signoff/cardigan_cpe.toml -j 8 --only
lock,design,bench,coverage,mutants``, on the tree of this change (270 s for
the mutants on eight threads):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 24 s
   PASS  bench        15 of 15 items passed, 52 s
   PASS  coverage     3 of 3 items passed, 57 s
           note: 22 points in constant functions, or in code that constants switch off, are not counted
   PASS  mutants      2 of 2 items passed, 270 s
   figures: bench_cycles_per_update=24 bench_steady_from_ns=6632 bench_steady_to_ns=43472
   SIGNOFF PARTIAL cardigan_cpe (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, ...

=======================  ==========================  ===============================
Figure                   Bar                         Release 1.3 RTL
=======================  ==========================  ===============================
bench runs               every run passes            12 of 12
throughput               24 cycles per update        24.0
line coverage            90%                         100% (1,002 of 1,002)
branch coverage          90%                         99.01% (300 of 303)
mutants, main draw       85%                         26 of 30 (86.7%), 2 equivalent
mutants, control draw    70%                         17 of 20 (85%)
=======================  ==========================  ===============================

The three branches that no run takes are those of release 1.2 (the ``else``
of ``cpe_read_skid.sv`` line 40 and of ``cpe_sequencer.sv`` lines 248 and
536).

The draw
--------

The draw holds 52 mutants and is the one that release 1.2.1's patched RTL
gave, mutant for mutant. Two of them are in the new logic: the first beat's
``take`` stuck at 1 in ``block_start`` (main draw) and bit 2 of ``DROPS``'s
reset value inverted (control draw). The ``ties`` run catches both, since the
``drops`` case reads ``DROPS`` first after reset and drops packets only from
the second block on. The seven survivors are those of release 1.2, each read
again on the new draw. None of them is in the ingress's new logic, and the
reasons in ``tb/README.rst`` (section Surviving mutants) hold unchanged: no
port shows them within the bench's limits, so the bench was left as it is.

What was not run
----------------

The new RTL was synthesized and placed only in the 1.2 GHz study
(``runs/speed_grade_study.rst``). No gatesim, equivalence or register proof
(``rtl``) ran on a netlist of it, no layout of it was routed, and no
sign-off group beyond the five above ran on it. The drop logic of the RTL
and of release 1.2.1's spare gates were compared only through the bench,
not by a proof.
