Router checker markers on the release 1.2 database
==================================================

The router's own DRC checker (``drt::check_drc``, the check that the splice
step of a metal change runs on its window) finds markers on the final
database of release 1.2 although the router ended with 0 violations. The
trial metal change met 9 of them in its window and took them as the base's.
Before a real metal change trusts the base's markers, we ran the checker once
over the whole die of the release run's ``final.odb`` (commit ``ab7d789``),
counted the markers by rule and layer, and looked at each class in the GDS
and with the kit's KLayout deck.

The short answer is that all 499 markers are made by the checker itself.
Each one lies on a line where the metal read by one of the checker's blocks
ends, and at every one the GDS has continuous metal that meets the width and
spacing rules. None is a violation in the GDS, so the change has nothing of
the base to mend.

Run
---

``scripts/base_markers.tcl`` runs the checker on a copy of the database with
four threads and writes the checker's report and a table by rule and layer.

.. code-block:: text

   CPE_MARKERS_DB=<copy of final.odb> CPE_MARKERS_OUT=<folder> \
     openroad -exit -no_init -threads 4 scripts/base_markers.tcl

The whole die in one session grew past 8 GB within 30 s and was stopped.
The script therefore checks the die in 6 x 5 tiles, one session each, since
the checker keeps its memory from one call to the next. Each tile is checked
with a 5 um margin and keeps the markers whose lower left corner lies in the
tile itself. Without the margin (4 x 4 tiles) the sum was 474, and 25
markers near tile edges were lost. A second tiling of 8 x 6 tiles with 8 um
margins gave the same 499 markers line for line, and the 9 markers of the
trial's window are among them.

.. code-block:: text

   base_markers: tile 0 0 (0 0) (46770 40803) 12 markers
   ...
   base_markers: 499 markers in 19 classes (723 listed by 6 x 5 tiles with 5 um margins), 802 s

The script fails with a ``FAIL base_markers`` line on a missing or unreadable
database, a tile that does not finish, a report line it cannot read, or a
count that differs from the checker's own. It was seen to fail on a missing
database, on a text file given as the database, on a grid of ``0 4`` and
with ``openroad`` taken off the path of the tile sessions.

Counts
------

The 499 markers sit at 179 places, since one place often carries several
rules (a gap of 8 nm on one net is reported as spacing, as end-of-line
keep-out on both sides and as end-of-line spacing).

=====================  =====  =======  ==============  ==============
Rule                   Layer  Markers  One net         Two nets
=====================  =====  =======  ==============  ==============
Metal Spacing          M1     9        9
Metal Spacing          M2     25       25
Metal Spacing          M3     49       49
Metal Spacing          M4     3        2               1 (with VSS)
Metal Spacing          M5     2        2
Min Width              M2     1        1
Min Width              M3     14       14
Lef58EolKeepOut        M2     78       77              1
Lef58EolKeepOut        M3     183      169             14
Lef58EolKeepOut        M4     30       30
Lef58EolKeepOut        M5     6        6
Lef58SpacingEndOfLine  M2     5        5
Lef58SpacingEndOfLine  M3     18       18
Lef58SpacingEndOfLine  M4     8        8
Lef58SpacingEndOfLine  M5     2        2
Corner Spacing         M2     23                       23
Corner Spacing         M3     36       1               35
Corner Spacing         M4     6                        6
Short                  M4     1                        1 (macro)
Total                         499      418             81
=====================  =====  =======  ==============  ==============

Every net named is a signal or clock net of the block, apart from VSS and
the SRAM instance in the two markers at one macro pin below. No marker is on
M6 or M7, and none is a cut short.

Where they are
--------------

All 499 markers lie within 50 nm of a line x = 1.995 + 3.99k um or
y = 1.995 + 3.99k um. Placed at random, about one marker in twenty would.
The checker works through the die in blocks of 7 x 7 gcells (3.99 um, with
gcells of 0.57 um) and reads the metal up to about 2 um around each block,
so these lines are where the metal read by one block ends.

The window given to the checker shows this. The gap marker of
``g_lane[0].u_lane/_0013_`` at x = 113.70 um was reported when the window's
right edge was at x = 115.4 um or beyond, and not when it was at 115.2 um or
less. The next block starts at x = 115.71 um, so the marker is reported by
that block, at the far edge of the metal it reads, 2 um outside its own area.
So the marker comes and goes with the window alone. The results do not
depend on the thread count (one and four threads gave the same report).

The shapes
----------

We looked at every marker in the GDS of the release run. Around each marker
the GDS metal of its layer was merged and checked for width and for spacing,
notches included (18 nm on M1 to M3, 24 nm on M4 and M5), and the share of
the marker's box covered by metal was measured. The check found no width or
spacing fault at any of the 499. Planted on a copy of a window, an 8 nm gap
between two wires was found as a spacing fault.

.. list-table::
   :header-rows: 1
   :widths: 34 8 58

   * - Place (um) and nets
     - Layer
     - What it is
   * - (113.688, 146.129), ``g_lane[0].u_lane/_0013_``
     - M3
     - The checker sees an 8 nm gap between two VIA23 landings. The GDS has
       one M3 rectangle from y = 146.106 to 146.664 over them, and the odb
       route has the same segment.
   * - (128.255, 161.604), ``g_lane[0].u_lane/load_sample[20]``
     - M2
     - An 8 nm gap on the track, reported as spacing, two end-of-line
       keep-outs and end-of-line spacing. The GDS wire is continuous.
   * - (104.760, 141.646), ``g_lane[0].u_lane/_1207_``
     - M3
     - A 9 nm long piece at the end of the wire, reported as Min Width. It
       abuts the VIA23 landing, and the merged end is 18 nm wide.
   * - (73.139, 69.792), ``clknet_0_u_idft/u_stage4/output_clk``
     - M4
     - A 38 nm gap between a VIA45 and a VIA34 landing. The GDS has the M4
       wire from x = 73.104 to 73.209 between them.
   * - (136.715, 89.766), ``u_ingress/_1676_`` and ``u_ingress/head[3]``
     - M2
     - The VIA23 landing at the end of ``head[3]`` lies 18 nm below
       ``_1676_``, which runs on past that end. One of the 9 markers of the
       trial's window.
   * - (124.877, 73.800), ``u_tap_select/_04706_`` and ``net6614``
     - M4
     - Two wires on adjacent tracks, 24 nm apart, whose ends overlap by
       1 nm.
   * - (179.365, 5.952), ``g_lane[2].u_lane/g_macro[0].u_history/macro_data[13]``
       and VSS
     - M4
     - The VIA45 on pin ``rd_out[13]`` of ``u_history/u_macro``
       (fakeram_256x64) reaches 3 nm into the macro's M4 obstruction, which
       covers the pin itself, and lies 51 nm from the end of the macro's
       96 nm VSS stripe.

Each of the 65 corner markers and the 15 two-net keep-out markers has,
within 30 nm, a line end beside a wire on the adjacent track that runs on
past the end at the minimum spacing. The GDS holds this arrangement 474,103
times on M2, 529,842 times on M3 and 103,628 times on M4, 4 to 5% of them on
the lines above. The checker marks only 80 of them, all on the lines.

Verdict
-------

Every class is an artefact of the checker. None is a violation in the GDS.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Class
     - Evidence
   * - Metal Spacing of one net (M1 to M5, 87)
     - The gap is metal in the GDS. The marker's box is fully covered in 86,
       and the M1 one that is not lies beside a covered one of the same
       net. The merged metal has no spacing or notch under the layer's
       minimum.
   * - Min Width (M2 and M3, 15)
     - The short piece abuts the same net's landing or wire. Every box is
       covered, and the merged metal is at least 18 nm wide.
   * - Lef58EolKeepOut and Lef58SpacingEndOfLine of one net (M2 to M5, 315)
     - In 312 the keep-out box lies on the net's own metal in the GDS
       (inside it, or along its edge at a gap of the classes above), so the
       line end that the checker sees is not there. The other 3 lie between
       two pieces of one net on adjacent tracks at the 18 nm minimum, which
       the net joins through vias on the next layer.
   * - Corner Spacing (M2 to M4, 65) and the keep-outs of two nets (M2 and
       M3, 15)
     - A line end beside a wire on the adjacent track. The GDS has this
       over a million times, and off the lines the checker marks none. The deck's
       corner rules (M2.S.6, M3.S.6) are clean at every sampled one, and on
       M4 it flags only the stock M4.S.5.
   * - Short and Metal Spacing with VSS at one SRAM pin (M4, 2)
     - Both are against the abstract of the kit's fake SRAM, whose M4
       obstruction covers its pins and whose pin sits 24 nm below its own
       VSS stripe. The macro has no layout in the GDS.

So the base has no real violation for the metal change to mend or to list,
and none of its nets needs a metal fix.

For the metal change this means two things. A base marker cannot turn up as
new in the splice step, because its window lies inside the patch step's and
so takes in no block that the patch step's window leaves out. But a new wire
of a changed net that crosses one of the lines can get a marker of the same
kind, and the splice step counts it as new because it names a changed net.
Such a marker has to be looked at in the GDS as above before it is judged.

KLayout deck on windows
-----------------------

We ran the flow's deck (``asap7.lydrc``, in a scratch copy with four
threads instead of eight) on 43 windows of 3 x 3 um clipped from the GDS,
around 57 markers with at least one of every class and up to four a class.

================================  =================================================
Where                             What the deck flagged
================================  =================================================
Within 30 nm of a marker          Nothing, except the stock M4.S.5 (parallel run
                                  under 44 nm on adjacent tracks) at 2 of the 4
                                  sampled M4 corner markers
Inside the windows                Only stock rules: M1.S.2 (18), M1.S.6 (7),
                                  M4.S.3 (2), M4.S.5 (64), M5.S.5 (2), V1.S.4 (11)
Within 100 nm of a window's edge  Widths, areas and enclosures of shapes cut by the
                                  clip, which we left out
================================  =================================================

So the deck flagged no rule that sign-off judges at any sampled marker. Its
silence at the gaps is weak evidence, though. We planted three pairs of M3
shapes 8 nm apart on a copy of a window. The deck flagged the pair of
200 nm plates (M3.S.1) and missed both the two 18 nm wires side by side and
the two 18 nm wires end to end. Each M3 spacing rule leaves out the errors
that touch edges of certain lengths, and an error between minimum-width
wires touches both their 18 nm ends and their long sides. So the GDS check
above carries the verdict for the gap classes, and the deck confirms it for
the corner classes only.

Time
----

=======================================================  ===============  ===========
Step                                                     Time             Peak memory
=======================================================  ===============  ===========
Whole die in one session (stopped)                       30 s             over 8 GB
``scripts/base_markers.tcl``, 6 x 5 tiles, 5 um margins  12 to 13 min     6.8 GB
Same, 8 x 6 tiles with 8 um margins (cross-check)        21 min           6.5 GB
GDS at every marker (merge, width, spacing, cover)       9 s              0.8 GB
Line-end count on M2 to M4 over the die                  2 min            2.1 GB
Deck on 43 windows                                       13 to 17 s each  0.4 GB
=======================================================  ===============  ===========

Not run
-------

The deck was not run on the whole die, nor on a window around every marker.
The block of 7 x 7 gcells agrees with the public source of the router's
checker, but the installed build's values were not read, so the 2 um reach
is taken from the window experiment and the markers' places.
The change's database was not checked here, and no database was edited.
