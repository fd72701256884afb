Release 1.3 RTL on the release 1.2 flow at 1.0 GHz
===================================================

The main branch's ``make signoff`` builds the RTL of release 1.3 on the flow
of release 1.2 at 1.0 GHz. That layout is no release: the speed grade
replaces it. This run shows what it gives today, so that the pending list
holds each miss with its figure.

The run: ``make signoff`` in a clean clone of commit ``7f24af0`` whose build
folder had only CI's stages up to detailed placement, four flow threads,
twelve for routing and the ECO, eight for sign-off. The flow inputs are
those of the main branch that this record lands on.

.. code-block:: text

   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.002134 ns (at least 0), u_idft/u_stage3/data_out[45]$_DFF_P_/QN to
           u_idft/u_multiply/saved_real_sum[28]$_DFF_P_/D; 1 of 30054 endpoints miss, by 0.002134 ns in all
   FAIL  routing      5 of 6 items passed
           fail rules/Metal_Spacing/M6: 1 in .../routing/violations.txt: VSS and s_axis_tuser[13] at 6.872 85.564 um
   PASS  record       17 of 17 items passed
   SIGNOFF FAIL cardigan_cpe (not signed off): 28 passed; failed: routing, slack;
   not applicable: frozen, antenna, levels, faults

Every other group passed, among them rtl, equiv, gatesim (24 of 24), lvs,
drc, electrical, clocks, power and ir.

=================================  =====================  ==================
Figure                             Release 1.3 RTL        Release 1.2.1 base
=================================  =====================  ==================
setup at SS, func                  -2.1 ps (1 endpoint)   +4.9 ps
hold at SS, TT, FF                 +11.1, +11.8, +7.1 ps  +10.9, +9.1, +4.9 ps
port skew at SS, TT, FF            11.9, 10.9, 10.3 ps    40.2, 31.7, 27.4 ps
clock slew at TT                   41.6 ps                42.4 ps
power at TT (estimate)             50.21 mW               49.79 mW
IR drop VDD (estimate)             0.98%                  0.98%
cells without fill, decap, taps    142,269                142,306
router violations after the ECO    1                      0
=================================  =====================  ==================

Own checks on the final database: scan shift, four-state reset, clock
gating (99.57%), SLVT (0%), utilization, floorplan, M7 tracks, pin table and
macro clocks pass. Three fail:

* ``skew``: 125.4 ps at SS over 14,565 sinks (limit 80 ps), the latest sink
  ``u_norm/reciprocal_digits[4]`` at 544.6 ps, and 54.7 ps at FF.
* ``spares``: 49 groups against the plan's 48, and 213 logic cells up to
  45.6 um from a complete group (limit 35 um). The spares stage puts a group
  in each 36 um square with 150 cells or more, and the new RTL's placement
  has one such square more. With 49 groups the damaged copy, which removes
  one group, no longer fails on the group count, so the check of the damaged
  input fails too.
* ``cell_tables``: ``doc/cells.rst`` still held release 1.2's synthesis. It
  was generated again from this run's synthesis (``make cells``), and
  ``make cells-check`` then passed.

``skew`` and ``spares`` are listed in ``signoff/pending`` with these
figures, and so are the two sign-off items. They are for the speed grade, which builds
its own tree, sets the spares' sites, kinds and Vt and closes timing at
833 ps on the same database (``runs/speed_grade_study.rst``).
