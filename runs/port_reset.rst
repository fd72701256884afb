Port reset, checks in shift and the tree's dont-use list
========================================================

Three faults of the main branch at ``7e1927c`` went into one change that
was laid out once.

* Both stream handshakes reset from stage 1, which samples ``rst_n`` at
  edge r, so ``s_axis_tready`` and ``m_axis_tvalid`` stayed high after edge
  r and a beat could pass at edge r+1. An input beat taken there was then
  dropped by the reset, and a waiting output beat left during the reset, or
  at edge q itself after a reset of one edge.
* In scan shift every register of the RTL loads its functional input, and
  ``restart_after_zeros`` in ``cpe_idft`` stopped an RTL simulation at the
  second shift edge. No assertion looked at ``scan_en``.
* The tree stage lifted every SLVT cell for the repair after the tree,
  which also lifted the 82 SLVT members of the base dont-use list, so that
  repair could pick ``NAND2xp33``, ``SDFHx4`` or ``ICGx1`` in SLVT.

The change
----------

* ``cpe_ingress`` resets ``s_axis_tready`` on ``~rst_n | reset_s1``, and
  ``cpe_egress`` resets ``m_axis_tvalid``, ``m_axis_tlast`` and
  ``m_axis_tuser`` on ``~rst_n | reset_s1 | reset``. The output gate opens
  on ``~rst_n`` as well, so the two control fields reset at edge r with the
  handshake. The top passes ``rst_n`` to both units.
* Every RTL assertion now runs only while ``checks_on`` is high. It is set
  by a reset and cleared by any edge with ``scan_en`` high, and is low
  while ``scan_en`` is high. The concurrent assertions moved into the
  simulation-only block beside it.
* ``flow/cts.tcl`` sets the base dont-use list again right after SLVT is
  lifted. ``scripts/check_vt.tcl`` fails on any member of that list other
  than the cells that stages place by name.
* The specification and integration notes (sections Reset and Scan chains),
  review row DR-9 and the bench README follow. The locked bench now holds
  both handshakes low from edge r+1.

Tests
-----

=========================================================  =====================  ==========================
Test                                                       ``7e1927c``            This change
=========================================================  =====================  ==========================
locked bench, 12 runs (sign-off bench group)               4 of 12 pass           12 of 12 pass
four-state reset of the synthesized netlist                fails: all four        passes: known and low
(``scripts/check_reset_x.sh``, from edge r)                control outputs        after edge r
                                                           unknown after edge r
shift test, 3 runs at each lane count                      fails at the second    6 of 6 pass
(``make check-shift-assertions``)                          shift edge
                                                           (``restart_after_zeros``)
shift test on a copy with the guard undone                 fails as it should     fails as it should
``check_vt`` on a copy with a NAND2xp33 and an SDFHx4      not checked            fails on both cells
in SLVT
=========================================================  =====================  ==========================

The four-state reset check now samples after edge r itself (it started at
r+2) and also requires both handshakes low there. The ``7e1927c`` column
of the bench is the locked list of eight failing runs. The shift test is a
bench of its own beside the locked one (``tb/README.rst``). Coverage of
the locked runs fell from 100% to 98.59% of lines and from 99.16% to
97.05% of branches: the guard's shift branch in each checked module is
never reached with ``scan_en`` held at 0. The shift test reaches them, but
it is not a sign-off bench. Mutants stay at 26 of 30 and 17 of 20 (CI run
at ``e33cbd8``).

Layout
------

The layout was built at 1000 ps, the default of the Makefile now that the
1.2 GHz grade is not being closed. ``make signoff SIGNOFF_FLAGS=--record``
ran in a clean clone of ``00665a7`` with an empty build folder. Detailed
routing left 2 faults, and 6 after its two reroute rounds, all on M6 over
the delay-line macro by the west pins:

.. code-block:: text

   violation type: Short
       srcs: net:VSS net:s_axis_tuser[0]
       bbox = (2.6770, 88.6640) - (3.5390, 88.6720) on Layer M6
   violation type: Metal Spacing
       srcs: net:VDD net:u_idft/u_line/net7348
       bbox = (7.3810, 84.7680) - (7.7400, 84.8240) on Layer M6

The macro's own grid leaves 0.192 um between its wide M6 straps, and a
wire there meets the 0.072 um wide-metal spacing only on some tracks. The
run was stopped in the ECO, and ``2112b1d`` closes M6 over the macro to
signals before the global route. The same clone, pulled to ``2112b1d``,
then redid the stages from the global route on. Detailed routing ended
with no fault.

======================================  ==========================
Stage (flow's figures at SS and FF)     Result
======================================  ==========================
placement                               WNS -8.2 ps
tree, before its repair                 -65.5 ps setup, -61.9 ps hold at FF
tree, after its repair                  -4.7 ps setup, -0.9 ps hold at FF, SLVT 0.45%
global route                            +0.1 ps setup, +5.0 ps hold at FF, no overflow
detailed route                          0 faults
ECO, before and after                   -3.6 ps setup, -4.6 ps hold at FF; 0 faults after
final                                   +2.3 ps setup, +6.0 ps hold at FF, 141,517 cells
======================================  ==========================

Sign-off
--------

Both configurations ran one after the other with ``--record``, on the same
database. The pending list of ``7e1927c`` was still in place, so both
runs also failed on its stale rows (``record``, and the 1.2 GHz port skew,
which now passes):

.. code-block:: text

   SIGNOFF FAIL cardigan_cpe (not signed off): 28 passed; failed: record; open: clocks;
   not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL cardigan_cpe_1g2 (not signed off): 27 passed; failed: clocks, record; open: slack;
   not applicable: frozen, antenna, levels, faults

   fail slew/func/TT: 70.812 ps (at most 60), g_lane[1].u_lane/u_multiplier/flipped_im[3]$_DFF_P_/CLK;
   29 of 14803 pins over
   fail setup/func/SS: -0.16469 ns (at least 0), g_lane[2].u_lane/age[1][5]$_SDFFCE_PN0P_/QN to
   g_lane[2].u_lane/u_multiplier/flipped_re[4]$_DFF_P_/D; 1760 of 30704 endpoints miss (1.2 GHz)

====================================  ====================  ====================
Figure                                1.0 GHz               1.2 GHz
====================================  ====================  ====================
setup at SS, TT, FF (func)            +2.3, +177.6,         -164.7, +10.6,
                                      +255.7 ps             +88.7 ps
hold at SS, TT, FF                    +18.2, +11.4, +6.0 ps the same
port skew at SS (bar)                 32.8 ps (50 ps)       32.8 ps (41.65 ps)
clock slew at TT (bar 60 ps)          70.8 ps on 29 pins    the same
power at TT (estimate)                48.47 mW (goal 52.0)  57.88 mW (goal 62.4)
IR drop (estimate)                    0.55%                 0.65%
placed cells, synthesized             141,508, 122,923      the same
====================================  ====================  ====================

Every other group passed in both: lock, design, bench, coverage, mutants,
gatesim (24 of 24), rtl, equiv, lvs, drc, routing, electrical, power, ir,
crossings and the constraint groups.

Of the 29 slow clock pins, 24 hang on one of the tree stage's early-leaf
delay buffers: a ``BUFx4`` placed at the leaf's driver, a ``BUFx12``, that
takes over the leaf's whole load of 24 registers up to 44 um away (lane
1's multiplier operands, 66.8 to 70.8 ps at TT). The other 5 reach 60.9 ps
behind a leaf buffer of lane 0's update stage clock
(``clkbuf_2_1__f_g_lane[0].u_lane/g_update_stage.data_clk``). The own skew check reads 110.6 ps at SS (bar 80 ps). Between the
first and the 999th per mille the sinks span 394.7 to 463.4 ps. The
latest are eight ingress registers at 491.8 ps behind the frame gate's
leaf copy ``u_icg_leaf2``, which hangs one tree level below its sister
copies, and the earliest are lane 0's weight read skid entries at
381.3 ps.

``rst_n`` now reaches the port registers and the egress output gate's
enable directly. At 1000 ps the worst of those paths has +44.8 ps (the
output gate's leaf copies, flow's own timing on the final database with
the sign-off SDC). At 833 ps on this layout they miss with the rest of the
1.2 GHz grade: -122.2 ps at the output gate's enables, -42.8 ps at
``m_axis_tlast`` and -25.2 ps at ``s_axis_tready``, where a ``BUFx3``
input buffer and two long wires take 179 ps from the south pin to the
egress.

Own checks on the final database: scan shift (chains of 1,850 and 1,851
flops), four-state reset, clock gating, SLVT and dont-use cells (SLVT 838
of 141,508 cells, 0.59%, and no listed cell but those placed by name),
utilization, floorplan, M7 tracks, pin table, macro clocks and spares pass.
Skew misses as above. The cell table failed because ``doc/cells.rst`` still
held the synthesis of an earlier RTL; it was written again from this run's
synthesis (122,932 cells). Every check failed on its damaged input, the Vt
check also on the copy with the two forbidden cells:

.. code-block:: text

   damage: g_lane\[0\].u_lane/_2724_ becomes NAND2xp33_ASAP7_75t_SL
   damage: g_lane\[0\].u_lane/age\[0\]\[1\]$_SDFFCE_PN0P_ becomes SDFHx4_ASAP7_75t_SL
   FAIL forbidden cell NAND2xp33_ASAP7_75t_SL, on the dont-use list, in 1 instances (first g_lane\[0\].u_lane/_2724_)
   FAIL forbidden cell SDFHx4_ASAP7_75t_SL, on the dont-use list, in 1 instances (first g_lane\[0\].u_lane/age\[0\]\[1\]$_SDFFCE_PN0P_)

Early-leaf delay buffers
------------------------

The tree stage delays a leaf whose registers arrive far ahead of the
latest with a buffer at the leaf's driver, which takes over the whole
leaf. That buffer was always a ``BUFx4``. ``9bf32dc`` gives it the
driver's drive: the driver's own master for a ``BUFx8`` or ``BUFx12``, a
``BUFx8`` behind an ``ICGx4`` or ``ICGx5``, and a ``BUFx4`` otherwise. The
same clone of ``2112b1d``, moved to ``9bf32dc`` with its build folder
copied, redid the stages from the tree on, and ``make signoff
SIGNOFF_FLAGS=--record`` signed the result off with the same pending list:

.. code-block:: text

   SIGNOFF FAIL cardigan_cpe (not signed off): 28 passed; failed: record; open: clocks;
   not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL cardigan_cpe_1g2 (not signed off): 27 passed; failed: clocks, record; open: slack;
   not applicable: frozen, antenna, levels, faults

   fail slew/func/TT: 61.507 ps (at most 60), g_lane[0].u_lane/g_update_stage.stage_low_im[1]$_DFF_P_/CLK;
   6 of 14803 pins over

====================================  ======================  ======================
Figure                                ``2112b1d``             ``9bf32dc``
====================================  ======================  ======================
tree, after its repair (flow)         -4.7 ps                 -4.7 ps
global route (flow)                   +0.1 ps                 -0.6 ps
router faults after detailed route    0                       0
setup at SS, 1.0 GHz                  +2.3 ps                 +3.6 ps
hold at FF                            +6.0 ps                 +3.5 ps
setup at SS, 1.2 GHz                  -164.7 ps (1,760)       -163.4 ps (1,727)
clock slew at TT                      70.8 ps on 29 pins      61.5 ps on 6 pins
port skew at SS                       32.8 ps                 33.0 ps
own skew check at SS, FF              110.6, 57.4 ps          106.3, 54.8 ps
power at TT, 1.0 and 1.2 GHz          48.47, 57.88 mW         48.55, 57.97 mW
placed cells                          141,508                 141,432
``rst_n`` paths, worst at 1000 ps     +44.8 ps                +39.4 ps
``rst_n`` paths, worst at 833 ps      -122.2 ps               -127.6 ps
====================================  ======================  ======================

The six pins left are lane 0's update stage registers on a ``BUFx12`` leaf
of the tree builder at (90.8, 162.9) um, whose 16 registers reach 31 um
west, a span of 44 um. The tree stage splits only leaves over 50 um. Every
other sign-off group passed in both configurations, as before.

Own checks on that database: all pass but skew (106.3 ps at SS, the
eight ingress registers behind ``u_icg_leaf2`` now at 487.4 ps and the
lane 0 skid entries at 381.1 ps) and the cell table, which in that clone
still held the earlier synthesis; the table written again from this
synthesis matches (``make cells-check``). Every damaged input failed.
The Vt check reads SLVT 824 of 141,432 cells (0.58%) and no listed cell
but those placed by name.

Not run: the trial metal change (``make eco-trial``), the views' check
against release 1.2's abstract, and the power table by unit.
