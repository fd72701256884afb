Design review
=============

The plan was reviewed against the requirements before the RTL was written,
by reading alone, and again for a second set of cases found in the plan. Each
row gives the failing case, its severity, what the design does about it, and
the test or run that covers it. Bench runs are named by their ``+test``
argument (see the test plan in the testbench folder).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With a forecast round trip of 8 cycles, F4 of one stream meets F1 of
       the next on the lane multipliers, since no table exists when 3R is a
       multiple of 24.
     - high
     - R = 9, one register on the return to lane 0. The reservation table in
       the specification, section Schedule.
     - RTL assertions on every multiplier and adder level in all runs;
       ``workload`` measures the cycles per update.
   * - DR-2
     - A step packet right after block N changes the register while N's
       streams are still waiting, so N runs on the new step.
     - high
     - Each block carries a snapshot of the settings and its reselect mark,
       taken at its first beat.
     - ``config``: settings and reselect packets between and inside blocks,
       bit-exact against the model.
   * - DR-3
     - A clear written into the bank in a free slot is undone by the
       write-back of the stream in flight; a readback in that window returns
       stale weights.
     - high
     - Clear flags applied in each stream's own slot; readbacks wait for the
       write-back of every block ahead.
     - ``clear_readback``.
   * - DR-4
     - The last block of an occasion waits in the transform for the next
       occasion.
     - medium
     - After a block's end the transform advances with empty samples.
     - ``framing`` and ``reset_resume`` (isolated and discarded blocks);
       every run ends with all forecasts out.
   * - DR-5
     - A registered ``m_axis_tready`` sends a beat twice.
     - medium
     - ``m_axis_tready`` enables the output register and the FIFO read
       directly.
     - ``backpressure`` with random ready; placed timing of the path at SS.
   * - DR-6
     - Bins tied for eighth place are kept by arrival order, which is bit
       reversed.
     - low
     - Rank by power, then lower delay, in RTL and model alike.
     - ``ties``.
   * - DR-7
     - One capture register loses the delay line's read data at a stall.
     - high
     - Two-entry skid buffer in every SRAM wrapper.
     - ``stall_slot`` and ``stall_block``: stalls of every length ending at
       every offset of the slot and of a transform block.
   * - DR-8
     - The stall holds the registers that would end it.
     - high
     - A named stall-exempt set (specification, section Stall).
     - ``backpressure`` (long backpressure then release) and
       ``clear_readback`` (readback storm), with beat counts checked.
   * - DR-9
     - ``s_axis_tready`` accepts a beat while the ingress resets.
     - high
     - Handshake registers reset at the edge that samples ``rst_n`` low,
       and ``m_axis_tlast`` and ``m_axis_tuser`` with ``m_axis_tvalid``.
       Exact cycles in the specification, section Reset.
     - ``reset_beats``: reset at every beat position with tvalid held high,
       and an access in the first cycle after reset; ``reset_traffic``.
   * - DR-10
     - The two-lane fallback was miscounted and does not fit the core.
     - medium
     - Corrected count; two lanes would need their own floorplan and review.
     - Trial synthesis record in the runs folder.
   * - DR-11
     - The cell estimate left out hold repair at the SRAM inputs and on scan
       paths.
     - low
     - Estimate raised to 52,000 to 58,000 placed cells; SRAM clock pins
       balanced with their launching registers.
     - Placed and routed cell counts in the run records.
   * - DR-12
     - The IR limit is given wholly to the block.
     - medium
     - None: the 2.5% is the block's own drop from its M7 pins, reported in
       the integration notes so that the SoC adds its own.
     - Sign-off ``ir`` with feeds at the assumed M8 crossings.
   * - DR-13
     - One reserved M7 track in three leaves 0.032 um straps.
     - low
     - Bands of 32 tracks in every 96, listed in the integration notes.
     - Reserved-track check on the routed database.
   * - DR-14
     - The kit's macro models do not compile or OR the write data.
     - low
     - Own models from the Liberty pins, named as the macros' models in the
       sign-off configuration.
     - Every bench run, and gate-level runs with those models.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A clear that zeroes the stream's state as well as its weights leaves
       the running energy too low for good, or loses the tap index and its
       valid bit.
     - high
     - A clear replaces only the weight words. History, energy, innovation
       power and tap are kept.
     - ``clear_readback``: clear, then history and weight readbacks and
       further blocks, bit-exact.
   * - R2-2
     - A second queued readback overwrites the first reply, hangs the block
       behind a stall, or returns the next block's weights.
     - high
     - A readback reads only when the reply register is free and every block
       ahead has written back; the next block waits for every readback ahead
       of it.
     - ``clear_readback``: two readbacks back to back between two blocks of
       one (user, port).
   * - R2-3
     - After a reset in mid-block the estimator sends the rest of the block,
       and every later frame straddles two blocks.
     - high
     - ``tlast`` or the 64th beat ends every block; a block that is not well
       formed is discarded and keeps its reselect mark.
     - ``reset_resume`` (resume in mid-block) and ``framing``.
   * - R2-4
     - The stall freezes the ingress skid buffer while ``s_axis_tready`` is
       still high, and a beat is lost in every stalled cycle.
     - high
     - ``s_axis_tready``, the skid buffer's input side and its count keep
       running during the stall.
     - ``stall_slot`` and ``stall_block``, with input beats offered in 85% of
       cycles while the output stalls.
   * - R2-5
     - A weight readback right after a clear, with no block in between,
       returns the old weights.
     - medium
     - A weight readback of a stream with a clear pending returns zero.
     - ``clear_readback``.
   * - R2-6
     - Forecast beats do not say which delay bin they belong to, so a
       reselect moves a forecast to the wrong bin unseen.
     - medium
     - ``m_axis_tuser[15:10]`` carries the stream's tap index on every
       forecast beat; a stream without a valid tap sends nothing.
     - ``config`` (reselects that move taps), bit-exact on tuser.

Macro clocking
--------------

The change that gates the SRAM clocks (specification, section Macro
clocking) was reviewed the same way, by reading the requirements, the
specification, the wrappers and the kit's views.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MC-1
     - The saving rests on views that charge every clock edge 1.345 pJ,
       enabled or not, and the delay line as much as a bank. In a real macro
       much of the energy goes with the accesses, which gating keeps.
     - medium
     - The power figures of the specification, the run record and the
       README are marked as estimates.
     - Sign-off's power group on the workload, split by
       ``scripts/power_table.py``.
   * - MC-2
     - The specification said a readback takes its bank in a stalled cycle.
       A readback issued at edge a with the stall set at a+1 has its enable
       held low by the lane's ``access`` term, so the bank is read at the
       first active edge instead.
     - low
     - The sentence is removed. A stalled cycle clocks no macro.
     - ``backpressure`` and ``clear_readback`` (bit-exact replies);
       ``check_macro_clocks`` on ``workload``, ``backpressure``,
       ``stall_slot`` and ``stall_block``, no macro edge without its enable.
   * - MC-3
     - The specification said every clock gate is forced open in reset. The
       macro gates are not, which is harmless because the macros hold no
       reset state and their enables are low in reset.
     - low
     - The Reset section names the macro gates and the read skid entries as
       the exceptions.
     - ``reset_traffic``, ``reset_beats`` and ``reset_resume``; the zero
       sweep still gets all 256 write edges (``check_macro_clocks``).
   * - MC-4
     - The bank wrapper's header says the macro's output goes unknown after
       a cycle without a read. With the gate it holds until the next read.
     - low
     - The read skid buffer takes the output only in the cycle after a read,
       so nothing depends on it. The comment is left until the next RTL
       change, since the RTL is frozen.
     - RTL assertions ``read_in_time`` and ``line_one_read`` in every run.
       Mended in release 1.2 with the REVISION change.

Cases worked through without a fault: a late or glitching enable (the
gate's ENA setup and hold are timed at sign-off in both modes), the read
skid buffer against a macro output that now holds, the zero sweep, scan
shift with the gates opened by ``scan_en``, the two delay-line gates on one
enable, and equivalence across the flow's resize of the gates to ``ICGx4``.

ECO readiness
-------------

The plan of release 1.2 (spare groups, revision ties, decap) was read for
faults in ordinary operation of the flow.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12-1
     - Tie cells in the RTL stop every Verilator run that has no model for
       them, ``check_macro_clocks`` first, so ``make test`` fails.
     - high
     - Models of ``TIELOx1`` and ``TIEHIx1`` from their Liberty functions in
       ``sim/``, given to the macro clock check and its damaged RTL. The
       netlist simulations already take the kit's cell models.
     - ``make test`` and ``make signoff`` on the new RTL, damaged copies
       included (release 1.2 run).
   * - R12-2
     - Spare flops stop the tree builder (dont_touch), leave unclocked
       registers, or fail the gating, skew, scan and floorplan checks.
     - high
     - Flops and their gate are not dont_touch. The gate's enables are tied
       low, which the timer reads as a constant clock, so no register is
       unclocked. The tree builder gave the closed gates delay chains 300 ps
       late, so they are hung on the built tree. Each check says how spares
       count.
     - Placement and clock tree stages with spares, ``check_timing_setup``
       and the constrained group, ``check_gating``, ``check_skew``,
       ``check_floorplan`` and ``check_scan_shift`` on the final database.
   * - R12-3
     - Decap in the free sites before the ECO leaves no room for its hold
       buffers.
     - medium
     - Decap goes in after the ECO stage's legalization and before its
       routing.
     - The release 1.2 ECO stage: 2,199 cells legalized, then 83,438 decap
       cells, routed with 0 violations.
   * - R12-4
     - Tie repair copies each tie cell to every load and removes the
       original, so a revision tie placed beside its spare, or the spares'
       ties, would move or multiply.
     - high
     - The revision ties are RVT and tie repair works on the LVT ties. The
       spares and their ties are created after tie repair.
     - ``check_spares``: count by kind, the eight revision ties under their
       RTL names, each spare within 2 um.
   * - R12-5
     - An incremental reroute of a routed database shorted nearly every kept
       net (3.1 million violations).
     - high
     - The trial routes the changed net alone in a scratch session that
       holds every other net as special wiring, then splices the route in.
     - The trial on the closure and release databases: 0 router violations,
       0 new checker markers, frozen layers unchanged (``runs/eco_trial.rst``).

Release 1.2.1
-------------

The plan of release 1.2.1 (the drop rule of the command queue, ``DROPS`` and
metal revision 1 on placed spares) was read for faults in ordinary operation.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R121-1
     - The rule of five per block leaves the hang in place, since the
       packets of the block ahead wait for the next block's beats. Two
       back-to-back blocks with five readbacks in the first and one in the
       second stop the input on release 1.2, and would under a per-block
       count too.
     - high
     - A window of two blocks: a clear or readback inside a block is
       dropped once five were kept since the first beat of the block before
       it. The first block after reset counts from its own first beat.
     - The ``drops`` case in the ``ties`` run at full input rate: five and
       one, three and three and seven in one block stop release 1.2 at the
       watchdog and pass on the patched RTL with ``DROPS`` read back; a
       per-block count fails the same run (``runs/eco_drops.rst``).
   * - R121-2
     - The spare flops have no reset pin, and a gate opened only when a
       count moves never loads the reset, so from an all-ones start the
       window reads full and ``DROPS`` 15, and the first packet of the first
       block is dropped.
     - medium
     - Reset reaches every used spare flop through its D input and opens
       its group's gate.
     - gatesim from three random starts and from all ones on the changed
       netlist, with a ``DROPS`` readback as the first packet after reset
       and readbacks inside the first block.
   * - R121-3
     - The trial's method reroutes a changed net whole, so a tapped net
       whose base route uses M4 or higher changes those masks too, and the
       rerouted net's existing paths change delay. A top layer chosen from
       the new nets alone undercounts masks and timing.
     - medium
     - The changed nets are listed with their base layers before taps are
       chosen, taps that run above M4 are avoided, removed layers count as
       changed, and every path through a changed net is timed.
     - The splice step's list of changed layers against the plan, ``frozen``
       with the other layers held, and the slack through every changed net
       at SS, TT and FF in both modes (``runs/eco_drops.rst``).

Release 1.3
-----------

The plan of release 1.3 (the drop rule and ``DROPS`` in the RTL of a new mask
set, then the 1.2 GHz grade on the same outline and pins) was read for
faults. The function of release 1.3 answers R13-4, and the update stage of
the speed grade answers R13-1. The speed grade's other rows follow with its
timing work.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13-1
     - A register on a path between the lanes and the spine moves an issue
       cycle. One on g puts U at 12 and 13, onto the F3 of the slot before,
       and one on the forecast return makes R = 10, where F4 meets the P of
       the slot two later. The one register that the table allows, in the
       lane between the U products and the bank write, moves the write from
       edge 16 to 17. A write left at edge 16 stores position 1's old
       weight, which loads at that same edge, and a readback window that
       ends three edges before the write lets a readback take the bank in
       the write's cycle.
     - high
     - No stage between the lanes and the spine, whose paths are closed by
       replication, sizing and placement. At four lanes the update stage
       splits the weight adder at bit 10. The write edge, the sequencer's
       readback window and the lane's assertions all follow one schedule
       function, which puts the write at edge 17. The two-lane build has no
       stage and keeps edge 20.
     - The twelve locked runs with the reservation assertions
       (``one_issue``, ``one_level1``, ``one_level2``), the loop assertions
       (``write_in_time``, ``weights_final``) and ``readback_after_write``
       on. Copies with the write left at edge 16 or moved one edge late
       fail all twelve runs, and one with the readback window three edges
       short fails six.
   * - R13-4
     - Release 1.2.1's vectors, kept for the new mask set, would hold
       ``REVISION`` at ``0x0_0001_0201`` for a part whose drop rule is
       rewritten in its base layers. Software could not tell the two parts
       apart, and a later metal change on either mask set would read the
       same value.
     - medium
     - The drop rule goes into the RTL with ``REVISION`` at
       ``0x0_0001_0300`` (major 1, minor 3, metal revision 0), its ties
       drawn for metal revision 0 beside spares of the other value. Each
       release reads a value of its own (``doc/interface.rst``).
     - The ``clear_readback`` run against the new vectors, which differ from
       release 1.2.1's in that one reply alone, and the spare check's tie
       values, metal revision 0 on every tie (``runs/function_1.3.rst``).

Decisions
---------

A readback waits for a cycle in which the schedule leaves its bank free, and
the next block waits for every readback ahead of it, so a bank conflict never
arises and the stall is raised by output backpressure alone. The requirements
name a bank conflict as a stall source; with this ordering there is no such
conflict to stall for.
