ECO readiness
=============

Release 1.2 is the base that later metal-only fixes keep. It adds a
``REVISION`` register whose metal revision bits come from tie cells of their
own, 48 groups of spare cells, and decap in the free sites. The kit and its
placement rule are in the specification (sections ECO readiness and Fill and
decap). This record gives the reasons, the decap figure and the figures
before and after, from the release 1.1 run (commit ``9db0107``) and the
closure run of release 1.2 (flow inputs of commit ``08ba9af``), whose stage
figures the release run repeated.

Kit
---

A metal change in this block is most often one of three kinds: a logic fix
in one unit (a wrong condition in the front end's command path or in the
readback multiplexer, say), of about 30 gates with up to eight registers; a
new or changed clock gate enable; or a timing fix with a buffer, a stronger
driver or a delay cell. A group holds one of each need: 30 two-input and
complex gates, ``BUFx2``, ``BUFx6f``, ``INVx4`` and ``HB4xp67``, eight
``DFFHQNx1`` behind their own ``ICGx1``, and the ties. At 46 cells and
6.43 um^2 a group, 48 groups make 2,208 cells (1.6% of the final cells) and
309.0 um^2 (1.6% of the cell area).

The groups stand at the centres of the logic of 36 um squares, two in
squares with more than 4,500 cells. Thirteen squares are dense enough for
two, all of them in the lanes, the transform and the tap selector. On the
closure run's final database the farthest logic cell is 29.0 um from a
complete group, against the 35 um that the specification states, and no
group stands within 4 um of a macro or 10 um of its pin edge.

Spare flops sit behind their group's gate, tied closed, so they are off
the scan chains, draw no clock power and leave no unclocked register. The
tree builder gave the closed gates delay chains of their own (their clock
pins came 300 ps after the registers on the first try), so the tree stage
now takes them off the clock before the tree is built and hangs each on the
nearest net of the free clock that arrives about a gate's delay ahead of
the median register. On the closure run the 48 gates landed on nets 371 to
430 ps at SS after the clock port, against a median register of 430 ps,
the farthest 68 um from its net's nearest pin.

Revision ties
-------------

The eight metal revision bits are ``TIELOx1_ASAP7_75t_R`` cells in the RTL
(``u_ingress/g_metal_revision[N].g_low.u_tie``). Tie repair works on the
LVT ties that synthesis maps, so it never copies or moves these (review
finding R12-4): the closure run's final database holds all eight under
their RTL names. Each has a ``TIEHIx1_ASAP7_75t_R`` spare placed 0.5 um
beside it, and after legalization the farthest stands 1.92 um away (bit 4).
The first spare check read the specification's 1 um and failed on bits 4
and 5, so the specification now states 2 um.

Decap
-----

Decap goes where it fits in the ECO stage, after the hold buffers are
legalized and before the stage routes. The figure that decided it is an
estimate by ``scripts/decap_charge.tcl`` on release 1.1's final database at
TT with sign-off's parasitics and power table. The edge that ends a stall,
with every clock gate open at once, draws 32.8 pC, and the idle logic holds
168 pF between the rails. Alone, the block's own capacitance would droop by
195 mV (27.9%) over that edge. The decap in the free sites adds 236 pF and
brings the bound to 81 mV (11.6%). The SoC grid feeds the rails within the
edge, so both are bounds, not predictions.

======================================  ==========  =========================
Quantity                                Value       Note
======================================  ==========  =========================
charge of the edge that ends a stall    32.8 pC     gated clock network
charge of the logic that edge launches  16.3 pC     a whole cycle at the
                                                    sustained workload
idle logic between the rails            168 pF      half of 336 pF of nets
one ``DECAPx10`` (22 sites)             5.36 fF     ngspice, TT; 24 pA leakage
decap in the free sites after the ECO   236 pF      release 1.1 trial
======================================  ==========  =========================

Placed before the repair, decap would leave the hold buffers no room
(review finding R12-3): the stage needs a gap of five sites for the
smallest buffer it uses, and release 1.2's ECO added 2,199 cells. On the
closure run the stage legalized those first, then placed 83,438 decap cells
(14,632.9 um^2) and 76,692 fill cells, and routed every net with 0
violations. The decap cells have no Liberty view, so sign-off's power and
the gate netlists leave them out like fill and taps. Their leakage in
ngspice is about 2 uW in all.

Before and after
----------------

==============================  =====================  =====================
Figure                          Release 1.1            Release 1.2 closure
==============================  =====================  =====================
logic cells                     138,241                140,081
spare cells                     none                   2,208 and 8 revision
                                                       spares
decap cells                     none                   83,438 (14,632.9 um^2)
fill cells                      594,455                76,692
taps                            6,025                  6,025
flops                           14,544                 14,544 and 384 spare
final utilization               56.61%                 57.68%
with taps and decap             57.02%                 92.10%
clock-gated flops               99.57%                 99.57% (spares apart)
SLVT share                      0%                     0%
SS setup, flow final            +6.8 ps                +4.9 ps
FF hold, flow final             +6.0 ps                +6.4 ps
ECO cells added                 1,850                  2,199
==============================  =====================  =====================

The sign-off figures of the release run (power, setup and hold, skew, IR)
are in ``release_1.2.rst``. Cell counts are from the final databases,
with the nine macros left out.

What was not checked
--------------------

The spare kit was not tried on a real fix beyond the trial's tie change
(``eco_trial.rst``). The decap figure is an estimate from typical views and
abstract SRAM views, with no dynamic analysis. The ECO stage's branch that
keeps a clean routed database, which now adds decap to it, was not taken by
this run, since the routed database had hold misses at FF.
