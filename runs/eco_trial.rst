Trial metal change: metal revision 1
====================================

Release 1.2 drives each bit of the metal revision field (REVISION, address
0x6) from a kit tie cell of its own, ``u_ingress/g_metal_revision[N].g_low.u_tie``
(TIELOx1_ASAP7_75t_R), and the spares stage places a tie of the other value,
``spare_revision_tie_N`` (TIEHIx1_ASAP7_75t_R, output open), half a micron
beside it. A metal-only change then flips a bit by moving the bit's load
from the low tie onto the spare. The trial does this for bit 0, so that the
block reads metal revision 1. It is not released.

The frozen RTL and scripts stay as they are. The change is
``eco/metal_revision_1.patch``, which make applies to copies of ``rtl/``,
``model/`` and ``tests/cases/``: METAL_REVISION goes from 8'd0 to 8'd1 in
``rtl/cpe_ingress.sv`` and in the model, and the one line of the
clear_readback vectors that the model then writes anew (the readback of
address 6, ``0x010201``). The script ``eco/metal_revision.tcl`` works on a
copy of the final database. The sign-off configuration is
``signoff/cardigan_cpe_eco.toml``, with the locked limits and a ``[frozen]``
table against the base ``final.odb``. Its design file names the patched
copies, and every bench run gets ``+cases=`` for the patched vectors.

Method
------

``make eco-trial`` runs these steps. ``ECO_BASE`` names the final folder
that the change starts from (default: this checkout's) and ``ECO`` the folder
it writes (default ``build/eco``).

=============  ===========================================================
Target         What it does
=============  ===========================================================
eco-rtl        copies ``rtl/``, ``model/`` and ``tests/cases/`` into
               ``$(ECO)`` and applies the patch
eco-design     writes ``$(ECO)/design.json``, naming the patched files
               and cases
eco-synth      synthesizes the patched copy into ``$(ECO)/synth``, for equiv
eco-database   the three steps of ``eco/metal_revision.tcl`` below
eco-gds        streams ``$(ECO)/final.gds`` with ``flow/gds.py``
eco-signoff    ``signoff run signoff/cardigan_cpe_eco.toml`` into
               ``$(ECO)/signoff``, with ``ECO_SIGNOFF_FLAGS`` passed on
=============  ===========================================================

The script has three steps, one OpenROAD session each.

1. patch (from ``final.odb``): the bit's tie and spare are found by name
   (escapes taken out, slash read as dot). The tie's output is disconnected
   and the spare's output joins the net, so the loads keep their net and the
   low tie is left open. The net's old route is removed, since it ends on the
   tie's pin. The spares stage marks both ties and the net dont_touch, which
   odb enforces on connections, so the marks are lifted for the edit and set
   again.
2. route (scratch session from the patched DEF): every other net is made
   special, its wires, vias and patches turned into special wires, so the
   router treats them as fixed metal. The changed net is routed alone, from
   a fresh global route, on M2 to M3 (``ECO_TOP_LAYER``). The router's
   violations are counted, and any left fails the step.
3. splice (from the patched ``.odb``): the new route is read from the
   scratch DEF path by path into the patched database. The final DEF must
   give the net exactly as the router wrote it, and the router's checker
   runs on a window 2 um around the net's pins and wires. A marker there
   fails the step and removes the outputs, unless the base had it. The
   router's checker finds markers on the base itself (9 in the window of
   bit 0 on the closure run, end-of-line keep-out and spacing on M2 and M3
   of two ingress nets and a spare tie net, on the routed ECO database as
   well, where the router had reported none). The patch step therefore
   lists the base's markers on a window 4 um around the ties and loads, and
   the splice step fails on any marker that is not among them or that names
   a changed net.

We route in a scratch session because the router does not keep other wires
on the real database. Routing changed nets beside kept regular wires shorted
nearly every kept net (3,120,790 violations, ``eco_incremental.rst``), the
router also moves neighbours and clock trunks whatever the wire type or
dont_touch says, and lowering the top layer on a routed database stops at
the old guides (DRT-0155). Only the changed net's wire leaves the scratch
session, so every other net keeps its wires in the final database by
construction, and the frozen check confirms it.

Development run on release 1.1
------------------------------

The 1.2 base was not built yet, so the procedure was developed on a copy of
the release 1.1 final database with a stand-in of the same shape, made in the
copy only. A TIELOx1_ASAP7_75t_L with a single load was renamed to bit 0's
tie, and a TIEHIx1_ASAP7_75t_R named ``spare_revision_tie_0`` took the place
of two filler cells 0.32 um beside it, output open. The committed script ran
on it unchanged.

======================  ================================================
Item                    Stand-in on 1.1
======================  ================================================
net                     ``net1296``, load ``g_lane[0].u_lane/_5370_/A``
old route, removed      M2 0.86 um, M3 0.47 um, 2 VIA12, 2 VIA23
new route               M2 1.19 um, M3 0.50 um, 2 VIA12, 4 VIA23, 1 patch
held as special wiring  137,791 nets, 2,428,558 shapes
router violations       0
checker markers         0, in (220.318, 60.640) to (225.884, 65.450) um
layers changed          M1, V1, M2, V2, M3
======================  ================================================

M1 counts as changed because each VIA12 has its lower metal there, as the
frozen check counts vias. Every other layer (V0, V3 to V9, M4 to M9, Pad) is
held in the configuration's ``layers``.

Sign-off ran with ``--only frozen,routing,drc,lvs,rtl,slack`` on four
threads:

=========  =======  ==========================================================  ========
Group      Verdict  Figures                                                     Time (s)
=========  =======  ==========================================================  ========
frozen     PASS     22 of 22: 7 kept items, 15 held layers; 1 net rerouted,     367
                    0 cells moved
routing    PASS     6 of 6, 0 router violations                                 2,059
drc        PASS     3 of 3, 94 of 468 windows (the changed one among them)      2,086
lvs        PASS     7 of 7                                                      542
slack      PASS     36 of 36; setup +6.8 ps, hold +5.4 ps at SS                 1,247
rtl        FAIL     12 of 14,670 registers differ (expected: 1.1 netlist        828
                    against the 1.2 RTL, which has REVISION)
=========  =======  ==========================================================  ========

The run took 35 min. The frozen check's netlist figures read one cell added
and one removed: a tie with no connected signal pin is not counted as a cell,
so the spare joins and the low tie drops out. base_layers and placement found
every cell in its place.

=================  =============
Step               Time
=================  =============
patch              11 to 15 s
route              75 to 84 s
splice             36 to 40 s
GDS                20 s
synthesis          318 s
sign-off           35 min
=================  =============

Both checks of the script were seen to fail. A copy of the router's route
with one M2 segment stretched 0.195 um onto a neighbour gave
``FAIL eco_splice: 1 checker markers around the changed nets`` (a short on
M2 with ``net1288``), and the outputs were removed. Bit 9, which has no tie,
gave ``FAIL eco_patch``.

Closure run of release 1.2
--------------------------

The trial ran with ``make eco-trial SIGNOFF_CORES=4
ECO_SIGNOFF_FLAGS=--only frozen,routing,drc,lvs,rtl,slack,bench,electrical``
on the final database of the closure run, commit ``08ba9af`` (the
release's flow inputs), in 2,201 s.

.. code-block:: text

   eco_patch: 9 checker markers on the base in (131108 85100 139918 97150)
   eco_patch: u_ingress/metal_revision\[0\] now driven by spare_revision_tie_0/H, loads u_ingress/_1982_/A
   eco_patch: u_ingress/g_metal_revision\[0\].g_low.u_tie/L left open, removed route on M1 M2 M3 V1 V2
   eco_route: 139788 nets held as special wiring, 2476084 shapes
   eco_route: 0 router violations
   eco_splice: u_ingress/metal_revision\[0\] routed on M1 M2 M3 V1 V2
   eco_splice: 9 checker markers in (133009 87100) (137918 95150), 0 of them new
   eco_splice: layers changed M1 M2 M3 V1 V2

The new route runs 3.8 um from the spare tie's pin down to the load, on M2
and M3, since legalization had put the spare tie a row above the low tie.

==========  =======  ==============================================================  ========
Group       Verdict  Figures                                                         Time (s)
==========  =======  ==============================================================  ========
bench       PASS     15 of 15, the patched vectors read ``0x010201`` at address 6    64
frozen      PASS     22 of 22: base_layers, placement and clock tree unchanged,      252
                     15 held layers unchanged; 1 net rerouted, 1 cell added and
                     1 removed as counted by the netlist (the two ties)
rtl         PASS     6 of 6, the patched RTL against the changed netlist             349
lvs         PASS     7 of 7                                                          431
electrical  PASS     13 of 13                                                        583
slack       PASS     36 of 36; setup +4.9 ps, hold +4.9 ps, as the base              588
routing     PASS     6 of 6                                                          1,349
drc         PASS     3 of 3 on 94 of 468 windows                                     1,785
==========  =======  ==============================================================  ========

The change rewired M1 to M3 and V1 and V2, and every other layer kept its
shapes exactly. Both checks of the splice step were seen to fail on this
base: an M2 segment of the new route stretched 1.5 um over its neighbours
gave four new shorts (``FAIL eco_splice: 4 new checker markers around the
changed nets``), and the outputs were removed.

Release run of release 1.2
--------------------------

The same target ran on the release run's final database (``ECO_BASE`` on
the clone's final folder, ``ECO=build/eco_rel12``), beside the release
run's own checks and ``--release`` run, in 1,960 s, of which 2 minutes for
the three steps and the GDS. The steps printed the same lines as on the
closure run (the same net, load, 9 base markers and 0 new ones, 0 router
violations, M1 to M3 and V1 and V2 changed), and the eight groups passed
with the same figures: frozen 22 of 22 (1 net rerouted, 0 cells moved),
routing 6 of 6, drc 3 of 3, lvs 7 of 7, rtl 6 of 6, slack 36 of 36 (setup
+4.9 ps, hold +4.9 ps), bench 15 of 15 and electrical 13 of 13.

So a metal-only change on the 1.2 base reaches its spare, moves no cell and
leaves every layer above M3 and every via above V2 as it was. A real fix
with gates of a spare group follows the same steps, with more nets in the
route step's list.

What was not run
----------------

On the stand-in and on the closure run, sign-off ran only the groups in
the tables. Gate simulation, equiv, structure, crossings, the power and IR
groups, coverage and mutants, and the own checks were not run on the
changed database. The DRC deck, as in every run, checked a sample of the
windows.

Later releases
--------------

Release 1.2.1 generalized the script into ``eco/metal_change.tcl``, which
reads the change from an edit file. The trial's change is
``eco/metal_revision_1_edits.tcl`` (``make eco-trial``), and on the release
1.2 database the generic script wrote the same routed DEF, final DEF and
netlist as ``eco/metal_revision.tcl`` did, byte for byte. The trial's script
was then removed; it stands in commit ``ab7d789``.
