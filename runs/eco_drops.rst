Metal change of release 1.2.1: drop rule, DROPS and metal revision 1
=====================================================================

Release 1.2.1 is the block's first metal-only change. Release 1.2 stops its
input for good when a host sends a sixth clear or readback packet into a
window that the command queue cannot drain (specification, section Front
end). The change drops such a packet instead, counts it in a new register,
``DROPS`` at ``READ_REG`` address 0x7, and moves bit 0 of the metal revision
to its spare tie, so that ``REVISION`` reads ``0x0_0001_0201``. It is made
on the release 1.2 final database with placed spares only. Base layers,
placement, outline, pins and the limits stay as they are.

The rule, as the interface document (section Configuration packets) states
it: a clear or readback packet that reaches the head of the input while a
block is being received is dropped when five clear and readback packets have
already been kept since the first beat of the block before it. The first
block after reset counts from its own first beat.

Method
------

The frozen RTL, model, vectors, bench and flow stay as they are, so make
rebuilds the 1.2 base. The change has three parts.

==========================  ===========================================================
File                        Content
==========================  ===========================================================
``eco/drops.patch``         the patch to copies of ``rtl/``, ``model/``, ``tb/`` and
                            ``tests/cases/``: the ingress RTL, the model's rule, the
                            new ``drops`` case (written by the patched
                            ``model/gen_cases.py``), the bench's opening case and its
                            notes, and the ``REVISION`` reply of ``clear_readback``
``eco/drops_edits.tcl``     the gate-level form: each new function on a named spare
                            instance and each net it taps, as ``new_net``, ``move_pin``
                            and ``open_pin`` lines, written by hand
``eco/metal_change.tcl``    patch, route and splice steps that apply an edit file to a
                            final database (the trial's script, generalized)
==========================  ===========================================================

``make eco-drops`` applies the patch, synthesizes the patched RTL for
``equiv``, runs the three steps on ``build/cardigan_cpe/final/final.odb``,
extracts the changed database, reports the slack through every changed net
(``eco/timing.tcl``), streams the GDS and signs it off with
``signoff/cardigan_cpe_drops.toml``. ``make signoff`` does this after the
base and runs the own checks and the hand-off views on both databases.

The patched RTL says the change exactly as the gates do it: the same
registers in the same codes, the same cut point, and the same function on
every state, unreachable ones included. So ``rtl`` and ``equiv`` prove it
register by register with no invariant of the queue.

* ``kept_block`` and ``kept_window`` count from 0 to 5 in a Johnson code
  (000, 001, 011, 111, 110, 100) and stay at 5. At a block's first beat the
  window takes the block count, or zero before the first block since reset
  (``block_seen``), and the block count restarts. Each kept clear or
  readback packet steps both.
* The drop does not add a path to the skid buffer's pop. The three gates
  that form ``queued`` from the opcode now read ``eco_queued_opcode``, which
  is low while a block is being received and the window is full. A dropped
  packet then parses like an unknown opcode: it leaves the skid buffer
  without waiting for room, and ``queue_push`` stays low.
* ``drops`` is a 4-bit binary count whose clock gate closes at 15.
* ``DROPS`` joins the readback value through an AND-OR in front of each of
  ``command[3:0]``, selected by ``READ_REG`` at address 7, where the old value
  is zero.
* Every new flop is a spare ``DFFHQNx1`` with no reset pin. Reset reaches it
  through D and opens its group's clock gate, so from any start the counts
  read zero after reset (R121-2). The gates open on the ingress reset or when
  their counts move, as every clock gate of the design does.

Bench and vectors
-----------------

The patched model drops by the same rule, and the patched
``model/gen_cases.py`` writes a new case, ``drops``, that the ``ties`` run
plays first after its power-on reset, at the full input rate, before its
own case (``tb/README.rst`` of the patched copy). It opens with a ``DROPS``
readback (reads 0) and has readbacks inside its first block (R121-2), then
sends five and one, three and three, seven in one block, drops in a block
ended by ``tlast`` and in one ended by its 64th beat, and more blocks and
packets: 3,191 input beats, 415 output beats, 24 blocks (2 discarded),
21 dropped packets, and ``DROPS`` reads 0, 0, 0, 1, 1, 1, 2, 2, 8, 8, 14,
14, 14 and then 15 twelve times. Every other case keeps its release 1.2
output, but ``clear_readback``'s ``REVISION`` reply.

The two-block splits stop release 1.2 only when they meet an idle
transform. In a busy stream the second block of the pair waits for a free
profile half while the first leaves the transform, and nothing hangs, so
800 ignored packets (opcode 0) stand ahead of each pair. A sweep on the
release 1.2 RTL needed at least 400 before five and one and 300 before
three and three.

The same vectors on the release 1.2 RTL stop the ``ties`` run at the
bench's watchdog, with the sixth packet at the head of the input:

.. code-block:: text

   BENCH FAIL: watchdog: no transfer on either port for 10000 cycles at edge 11307 (pass 1:
   1035 of 3191 input beats taken, 36 of 415 output beats received) (test ties, case drops)

With the earlier drops left out of copies of the case, three and three
stops release 1.2 at 2,064 of 3,190 beats and seven in one block at 2,189
of 3,189, and with all 21 dropped packets left out the run passes, so the
stop comes from exactly those packets. On copies of the patched ingress, a
count per block instead of over two blocks stops at the watchdog like
release 1.2, a drop after three fails at output beat 19, a ``DROPS`` that
wraps fails at beat 239, and a window gate without the reset fails from an
all-ones start at beat 18. The ``config`` case, with 16 readbacks ahead of
its first block and one inside it, fails at beat 32 on an ingress whose
window runs from reset, which is why the first block's window starts at
its own first beat.

The mutant draw of the patched RTL holds two mutants in the new logic
(``take`` stuck at 1 in the first-beat term, and a bit of the ``drops``
reset value inverted); the ``ties`` run catches both. Its survivors are the
seven of release 1.2, each with its reason in ``tb/README.rst``.

Spares used
-----------

Two groups beside the ingress, each within about 20 um of the nets that it
taps, and the spare of revision bit 0's tie.

==================  ==============================================================  =====
Group               Cells                                                           Count
==================  ==============================================================  =====
``spare_g24``       ``ICGx1``, 7 ``DFFHQNx1`` (``kept_block``, ``kept_window``,      27
                    ``block_seen``), 4 ``NOR2x1``, 4 ``NAND2x1``, 2 ``OR2x2``,
                    2 ``AND2x2``, 2 ``AO22x1``, ``AOI22x1``, ``AOI21x1``,
                    ``OAI21x1``, ``XNOR2x1``, ``BUFx2``
``spare_g25``       ``ICGx1``, 4 ``DFFHQNx1`` (``drops``), 4 ``INVx2``, ``INVx4``,  27
                    4 ``NAND2x1``, 2 ``OR2x2``, 2 ``AND2x2``, 2 ``XOR2x1``,
                    ``XNOR2x1``, ``NOR2x1``, ``AOI21x1``, 2 ``AO22x1``,
                    2 ``AOI22x1``
revision            ``spare_revision_tie_0`` (``TIEHIx1``) drives bit 0; the old    1
                    ``TIELOx1`` is left open
==================  ==============================================================  =====

That is 11 flops, 2 clock gates, 41 gates and a tie, 55 cells. No cell was
added, moved, resized or removed. The 11 flops are on no scan chain
(``doc/plan.rst``, section ECO readiness).

Changed nets and masks
----------------------

The patch step lists each existing net that gains or loses a pin, with its
base route, before anything is routed (``reports/changed_nets.txt``). Taps
were chosen from that list so that none has a base route above M4. The
ingress's datapath nets (``head[*]``) and one control net that runs on M5
and M6 gave the same functions from higher layers and were left alone.

===================================  ========  =====================================================
Net                                  Kind      Base route, removed
===================================  ========  =====================================================
``u_ingress/_1266_`` (first beat)    tapped    M2 0.79 um, M3 1.26 um
``u_ingress/_1259_`` (beat 0)        tapped    M2 0.47 um, M3 0.13 um
``u_ingress/_1116_`` (no push)       tapped    M2 2.20 um, M3 1.93 um
``u_ingress/_1263_``                 tapped    M3 0.20 um
``u_ingress/_0665_`` (address 7)     tapped    M2 0.09 um, M3 0.09 um
``u_ingress/reset``                  tapped    M2 12.78 um, M3 4.23 um, M4 0.97 um
``u_ingress/command[52]``            tapped    M2 3.35 um, M3 2.18 um, M4 0.47 um
``u_ingress/head[3]``                tapped    M2 3.69 um, M3 1.44 um, M4 1.22 um
``u_ingress/_1107_`` (opcode)        rewired   M2 4.39 um, M3 1.78 um, M4 1.98 um
``u_ingress/command[0]`` to ``[3]``  cut       M2 0.1 to 1.2 um, M3 1.2 to 1.6 um, M4 6.5 to 12.0 um
``u_ingress/metal_revision[0]``      revision  M2 0.23 um, M3 3.17 um
four tie nets of the two groups      tie       M2 and M3 about 10 um each, M4 up to 1.8 um
===================================  ========  =====================================================

Each of these 18 nets lost its whole route and was routed again, together
with 52 new nets, 70 in all. Eight of the existing nets and the g25 tie nets had M4 in
their base route, so M4 changes whatever the new nets need, and M4 was
allowed to them too (``ECO_TOP_LAYER = M4``).

The masks that change are M1, M2, M3, M4, V1, V2 and V3. M1 counts because
every VIA12 has its lower metal there. The splice step's list
(``reports/layers_changed.txt``) equals this plan, and ``frozen`` holds
V0, V4 to V9, M5 to M9 and Pad unchanged.

=====  =======  =====
Layer  Removed  Added
=====  =======  =====
M1     211      260
M2     919      1325
M3     667      1360
M4     67       430
V1     211      260
V2     368      592
V3     43       279
=====  =======  =====

Routing in the scratch session
------------------------------

The trial held every other net as special wiring. On this change that left
10 checker markers after the splice, corner spacing between a new route and
a held neighbour, because the router checks special wiring for spacing and
shorts only. The route step therefore turns every held net with a shape
within a routing cell of the changed nets' guides back into a regular net
with fixed wiring, cut to the shapes near the guides and with its pins
disconnected in the scratch session, so the router keeps it and checks it in
full (1,573 neighbours near 774 routing cells). Markers that a pass still
leaves become small routing blockages for the next pass.

.. code-block:: text

   eco_route: 139771 nets held as special wiring, 2474853 shapes, 70 nets to route on M1 to M4
   eco_route: 1573 neighbours near 774 routing cells kept as fixed regular wiring
   eco_route: 0 router violations
   eco_route: pass 1 leaves 10 new checker markers, blocked for the next pass
   eco_route: 9 routing blockages over earlier markers
   eco_route: pass 2 leaves no new checker marker
   eco_splice: 0 new shapes on M7, 0 of them on reserved tracks
   eco_splice: 12 checker markers in 1 windows, 0 of them new

The 12 markers that remain in the window are the base's own (the patch step
lists them before the change), artefacts of the checker's 7-gcell blocks
(``runs/base_markers.rst``).

Timing of the changed nets
--------------------------

``eco/timing.tcl`` reports the worst path through each changed net, one
corner a session, on OpenROAD's extraction of the changed database, setup at
SS and hold at SS, TT and FF, in both modes (``reports/timing_*.txt``).

======  ======  ==================  =====================  ================================
Corner  Check   Worst               Through                To
======  ======  ==================  =====================  ================================
SS      setup   +80.0 ps (func)     ``_1266_``             ``spare_g24_dffhqnx1_4/D``
SS      setup   +253.0 ps (shift)   ``eco_window_n2``      ``g_queue[2]`` gate's ``ENA``
SS      hold    +67.9 ps            ``eco_block_0``        ``spare_g24_dffhqnx1_1/D``
TT      hold    +43.6 ps            ``eco_block_0``        ``spare_g24_dffhqnx1_1/D``
FF      hold    +29.1 ps            ``eco_block_0``        ``spare_g24_dffhqnx1_1/D``
======  ======  ==================  =====================  ================================

The new paths by function, at SS for setup and FF for hold:

==============================================================  ==========  =========
Path                                                            Setup (SS)  Hold (FF)
==============================================================  ==========  =========
first beat (``_1266_``) into the window count bits              +80.0 ps    +29.1 ps
window step into the g24 gate's ``ENA``                         +99.0 ps    +75.6 ps
drop decision (``eco_queued_opcode``) into the queue's gates,   +148.0 ps   +79.0 ps
the parse and pop, and ``s_axis_tready``
drop into the g25 gate's ``ENA``                                +352.3 ps   +94.8 ps
``DROPS`` count bits                                            +642.8 ps   +48.9 ps
``DROPS`` into the readback value (``command[3:0]``)            +214.4 ps   +33.9 ps
==============================================================  ==========  =========

The new flops' clock comes through their group's gate, which hangs on the
free clock about a gate's delay ahead of the median register, so we read
their paths first. Their hold, flop to flop inside g24, is the tightest of
the change at +29.1 ps at FF, and their setup from the transform's take
through the first-beat net is the longest at +80.0 ps. The existing paths
of the rerouted nets keep more: the tightest are ``_1259_`` and ``_1107_``
into the queue's gates (+148.0 and +238.4 ps at SS). Sign-off's worst
slacks of the whole block moved by less than 1 ps from release 1.2's (table
below), and none of those paths runs through a changed net.

Sign-off
--------

``signoff/cardigan_cpe_drops.toml`` holds the locked limits and a
``[frozen]`` table against the base's ``final.odb``, whose ``keep`` has
``base_layers``, ``placement``, ``clock_tree``, ``pins``, ``pin_order``,
``outline`` and ``ports``, with every layer that the change leaves alone in
``layers``. The clock tree holds: the spare gates and flops were already
on it, and only a gate's enable moved. Its design file names the patched
copies, and ``equiv`` compares against the synthesis of the patched RTL.

The development run below signed the change off before the release, on
the release 1.2 run's own final database (the change of ``824b65a``, eight
threads, 33 min, 14.3 GB at most). The release's own runs are in ``runs/release_1.2.1.rst``.

===========  =======  ===============================================================
Group        Verdict  Figures
===========  =======  ===============================================================
frozen       PASS     20 of 20: 7 kept items, 13 held layers; 70 nets rerouted, 0 cells
                      moved (one added and one removed in the netlist figures: the
                      open old tie drops out and its spare joins)
equiv        PASS     14,565 registers, 83 outputs, 706 macro inputs proved against
                      the patched RTL's synthesis
rtl          PASS     14,681 registers' next states proved against the patched RTL
gatesim      PASS     24 of 24: 12 runs on the synthesized and on the final netlist,
                      each from three random starts and from all ones
bench        PASS     12 of 12 on the patched RTL, 24 cycles per update
coverage     PASS     100% of lines, 99.0% of branches
mutants      PASS     26 of 30 (2 more equivalent), 17 of 20 in control
slack        PASS     setup SS +4.9 ps (func), +542.8 ps (shift); hold SS +10.1,
                      TT +9.3, FF +4.8 ps
clocks       PASS     skew 66.2 ps, port skew 38.9 ps, clock slew 52.9 ps
electrical   PASS     0 pins over; worst slew 315.1 ps at SS
power        PASS     49.79 mW at TT on the workload (estimate)
ir           PASS     VDD 0.98%, VSS 0.81% (estimate)
routing      PASS     0 violations, 0 opens, 0 shorts
drc, lvs     PASS     deck 0 in the judged rules; 0 shorts, 0 of 139,843 nets open
others       PASS     structure, crossings, size, placement, grid, macros, sdc,
                      constrained, exceptions, corners, parasitics, design, goals,
                      rebuilt
===========  =======  ===============================================================

``record`` failed only because the run was not made with ``--record`` and
the file had no rows for the change yet; ``lock`` was not applicable in
the development folder, which has no locked limits beside it.

Power and IR are estimates, since they rest on typical-only abstract SRAM
views. The power equals release 1.2's to 0.01 mW: the new flops load only
when a block starts, a packet is kept or dropped, or at reset.

Checks of the script and the logic
----------------------------------

The script fails on an edit that names no cell, pin or net, on a cell that
is not a spare, a moved or added cell, an input left open, a router
violation, an antenna violation, a new checker marker, an M7 shape on a
reserved track and a route that the final DEF does not repeat exactly. A
copy of the route with one wire stretched onto a neighbour gave a new
marker and failed the splice.

Before any routing, the edits were applied to a copy of the base and its
netlist compared with the patched RTL register by register in a SAT miter
(scan held off, spare flops mapped by name and polarity). It passed, and it
failed on a wrong edit (bit 1 of ``DROPS`` fed from bit 2), on a load that
ignores ``block_seen``, on a ``block_seen`` without reset, and on the RTL of
the earlier rule against these edits. An early version of that miter
ignored the RTL's unknown values in a way that hid every mismatch where the
RTL gave 0; it was found by a wrong edit that passed, and mended.

Not run
-------

The KLayout deck ran on sign-off's windows, not on the whole die. The
router's checker ran on the change's window, not on the whole changed
database. The hand-off views and own checks of the change are in the
release record. No timing with the SoC.
