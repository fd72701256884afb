Release 1.2
===========

Commit ``08ba9af`` was cloned into an empty folder beside the locked limits
and built with ``make signoff SIGNOFF_FLAGS=--record``: four flow threads,
twelve for detailed routing and the ECO, eight for sign-off. Release 1.2 is
the ECO-ready base: the ``REVISION`` register with its metal revision on
tie cells (``629a097``), 48 spare groups, the revision ties' spares and
decap after the ECO (``08ba9af``). Function, throughput, outline, pins and
limits are those of release 1.1.

The first attempt stopped in the ECO stage's detailed routing, 96 minutes
in: the kernel's out-of-memory killer ended the router (24 GB) while the
closure run's ECO route of the same sources ran beside it. ``make signoff``
was started again in the same checkout and build folder. The stages up to
detailed routing were kept by their content hashes, and the ECO stage and
everything after it ran anew. While the run went on, the checkout was
brought forward to ``d01ad20`` (during the first attempt), ``58f31bd``
(at the restart), ``94e0147`` (during the finishing stage) and ``ab7d789``
(for the own checks' second run, below). None of these commits changes an
input of a flow stage: they change documents, the trial's scripts and the
damage script of the SLVT check, and ``d01ad20`` states the revision ties'
2 um, which the spare check reads. Release 1.2 is therefore commit ``ab7d789``, the last one that
changes a script of the build or its checks (see Own checks), with the flow
inputs of ``08ba9af``; documents and records follow it. The closure run of the same
flow inputs in the working build gave the same figures at every stage, to
the picosecond and the cell.

Flow
----

======================================  ===========  ===========  ============  ==========
Stage                                   SS setup     SS TNS       FF hold       Cells
                                        WNS (ps)     (ps)         WNS (ps)
======================================  ===========  ===========  ============  ==========
detailed placement (spares placed)      -7.1         -69.0        ideal clock
clock tree                              -8.1         -69.2        -0.2
global route                            -16.0        -70.7        +5.0
detailed route, extracted (ECO input)   +7.0         0            -2.9
final, after the ECO                    +4.9         0            +6.4          142,306
======================================  ===========  ===========  ============  ==========

The spares stage placed 48 groups of 46 cells and the eight revision spares
in 9 s. The clock tree stage took the 48 spare gates off the clock before
the tree and hung them afterwards on free-clock nets arriving near 385 ps
at SS (the farthest 68.2 um from its net's nearest pin). The ECO added
2,199 cells for the hold misses at FF, then placed 83,438 decap cells
(14,632.9 um^2) and 76,692 fill cells in the sites left, and routed every
net again with 0 violations (1,758 s). Its hold repair cost setup 2.1 ps.
The other stage times: synthesis 299 s, placement stages 280 s, clock tree
2,443 s, global route 530 s, detailed route 1,303 s, finishing 268 s,
views 133 s.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS cardigan_cpe: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` is N/A since ``--record`` writes ``runs/signoff.csv`` rather
than comparing it; the file it wrote is committed. With nothing open,
``signoff run --release`` then ran in the working checkout on the release
run's databases (``-D run`` and ``-D final`` on the clone's build folders,
eight threads):

.. code-block:: text

   SIGNOFF PASS cardigan_cpe: 30 passed; not applicable: frozen, antenna, levels, faults

``lock`` passed and ``record`` passed 17 of 17 items: every figure of
``runs/signoff.csv`` was measured again within its bar (1,632 s on eight
threads, beside the own checks and the trial).

========================  ====================================================================
Group                     Figure
========================  ====================================================================
bench                     12 of 12 runs pass, 24.0 cycles per update, ``REVISION`` read back
                          as ``0x0_0001_0200`` in three of them
coverage                  100% of lines (982), 98.97% of branches (288 of 291)
mutants                   26 of 30 (86.7%, two more proved equivalent), control 17 of 20 (85%)
gatesim                   24 of 24 runs (synthesized and final netlists, four start states)
equiv                     14,554 registers, 83 outputs, 706 macro inputs proved equal
rtl                       14,670 RTL registers, 83 outputs, 706 macro inputs proved equal
setup, SS                 +4.9 ps func, +543 ps shift
hold                      SS +10.9 ps, TT +9.1 ps, FF +4.9 ps, the same in both modes
slew                      0 pins over 320 ps; worst 315.1 ps at SS (``u_norm/_6109_/A``)
capacitance               0 pins over; worst 10.87 of 23.04 fF at FF
clocks                    tree 14,553 clock pins, clock slew 42.4 ps at TT, port skew
                          40.2 ps at SS (limit 50); skew 61.4 ps, mean latency 384.8 ps
ir                        VDD 0.98% (6.84 mV), VSS 0.81% (5.69 mV), both at the delay line
power                     49.79 mW at TT on the workload, 27.8 mW of it in the macros
drc                       0 violations in the judged rules, on 94 of 468 windows
lvs                       0 shorts, 0 of 139,791 nets open, 0 unlabelled ports
routing                   0 violations, opens or shorts, nothing above M7
goals                     24 cycles per update (at most 24), die 44,862 um^2 (at most 44,862)
========================  ====================================================================

Against release 1.1 the block gained 0.46 mW (49.33 to 49.79 mW): the spare
gates' clock pins, the longer wires of the tree nets they hang on and 2%
more buffers in the ECO. Setup at SS is 1.9 ps thinner (+6.8 to +4.9 ps),
and hold at its worst corner 0.5 ps thinner (+5.4 ps at SS to +4.9 ps at
FF). Port skew rose from 28.9 to 40.2 ps, still under its 50 ps bar, and
the worst slew from 310.8 to 315.1 ps against 320 ps. Nothing was done to
win these back, since every bar holds, and each is noted as open in the
README.

What the groups left out, as their notes say: the paths through the SRAMs
and the power and IR figures rest on the macros' typical-only abstract views,
so they are estimates; the decap cells have no Liberty view, so power leaves
them out; the DRC deck ran on a sample of 94 of the die's 468 windows and
does not judge 51,810 markers in 15 rules that stock blocks break too; the
kit has no LVS deck, so LVS traced the GDS's metal and vias to the cells'
pins and extracted no device; equiv and rtl compare with ``scan_en`` at 0
and leave ``scan_out`` out, which the own scan shift check covers; the
power's activity comes from a run without cell delays, so glitch power is
left out.

Own checks
----------

Every own check passed on the final database. Of the damaged inputs,
twelve failed on their fault as they should, and one was not built: the
SLVT check's damage stopped on ``ODB-0368 Attempt to change master of
dont_touch instance u_ingress/g_metal_revision\[2\].g_low.u_tie``, since
the spares stage makes the revision ties and the spares dont_touch, so
``own check-vt-bad: FAIL, the damaged input was not caught`` and the target
ended with an error. The damage script now leaves dont_touch cells alone
(``ab7d789``, a script of the checks, no flow input), the checkout was
brought to that commit and ``scripts/own_checks.sh`` ran again in full on
the same databases: every own check passed again and all thirteen damaged inputs failed on their faults (834 s).

==================  ====================================================================  ======
Check               Figure                                                                Result
==================  ====================================================================  ======
scan shift          8 chains of 1,818 flops, ``scan_out[i]`` follows ``scan_in[i]``       pass
                    true, in the database and in simulation
reset, four-state   ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast`` and            pass
                    ``m_axis_tuser`` known after every edge from r+2 to q+300
clock-gated flops   14,482 of 14,544 (99.57%) behind 371 gates (limit 85%), 384 spare     pass
                    flops counted apart
SLVT share          0 of 142,297 cells (limit 28%)                                        pass
utilization         outline equal to the derivation from the freeze netlist               pass
                    (51.97% at freeze); 52.65% at the start today, 57.68% final,
                    92.10% with taps and decap
floorplan           frozen outline, banks, pins, layers, bands, 8 chains of 1,818,        pass
                    384 spare flops off the chains
reserved M7         1,292 of 3,916 tracks blocked, none of the signal shapes on them      pass
skew                SS 62.9 ps (mean insertion 411.9 ps), TT 48.9 ps (303.4 ps),          pass
                    FF 38.0 ps (211.3 ps), 14,554 sinks with 10 SRAM clock pins
pin table           ``doc/pins.rst`` equals the table from the final database             pass
cell tables         ``doc/cells.rst`` equals the tables from the synthesis report         pass
macro clocks        workload on the RTL: banks clocked in 8.70% of the cycles, the        pass
                    delay line in 72.48%, no edge without an access, no access
                    without an edge
spares              48 groups of 46 cells as the plan's kit, every input on a tie, no     pass
                    output loaded, farthest logic cell 29.0 um from a complete group
                    (limit 35 um), 8 revision ties each with a spare within 2 um
==================  ====================================================================  ======

The spare check's damaged copy (``spare_g00_nand2x1_0/A`` left open and
group 47 removed) failed on both faults, with the count of every kind and of
the groups short by one group.

Trial metal change
------------------

The trial of ``runs/eco_trial.rst`` ran on this run's final database too,
with the same outcome as on the closure run: bit 0 of the metal revision
moved to its spare tie, the net routed alone on M2 and M3 with 0 router
violations and 0 new checker markers, and frozen, routing, drc, lvs, rtl,
slack, bench and electrical all pass.
