Speed grade at 1.2 GHz: trial rounds
====================================

Each round builds the main branch's RTL at 833 ps (``CPE_PERIOD=833``) with
SLVT open to the repair steps (``CPE_VT="L R SL"``) on the release
floorplan, then a clock tree with its repair after it. The figures are the
flow's own at SS with OCV and uncertainty on placement parasitics, not
sign-off's. Round 0 is the placed study (``runs/speed_grade_study.rst``),
whose tree had no repair. The rounds ran in folders of their own under
``build/sg``, each tree stage from a copy of ``flow/`` taken when it
started; rounds 3 to 6 share round 1's placement.

.. list-table::
   :header-rows: 1

   * - Round
     - Change, and the report that called for it
     - Placed, ideal clocks
     - Tree, before its repair
     - Tree, after its repair
   * - 0
     - Study: release 1.3 function RTL on the release 1.2 flow
     - WNS -23.0 ps, TNS -4,566.9 ps
     - -250.9 ps, TNS -63,730.6 ps, hold -88.0 ps SS
     - not run
   * - 1
     - RTL of commit ``c68bc38``: gate enables from registered decodes
       (study, class transform, ``u_idft/u_control_gate`` -250.9 ps), the
       egress enable with ``m_axis_tready`` last (class ``m_axis_tready``,
       -88.3 ps), the update stage (class lane passes, 466 of 676 endpoints
       in the weight update, -87.4 ps). Flow: the skid buffer and
       ``s_axis_tready`` in a strip by the west pins (class other ports,
       skid entry -170.5 ps), spares on fixed sites, SLVT kept out of the
       tree, gates copied to their leaves and hung on the free clock
     - -36.9 ps, TNS -7,002.4 ps
     - -252.0 ps, TNS -72,274.3 ps, hold -120.8 ps SS
     - -35.3 ps on 94 endpoints before hold repair; the stage then stopped
       on an error in its script, which had been edited while it ran
   * - 2
     - The whole ingress in the west strip (round 1's skid read pointer
       fanned out across the die to the framing gates, -252.0 ps)
     - -89.8 ps, TNS -6,284.3 ps: a chain of 14 repair buffers in the tap
       selection's list; dropped
     - not run
     - not run
   * - 3
     - Copies hung only on strong tree nets, at most two to a net, and
       hung again when late (round 1: ``u_ingress/u_skid_gate``'s copy on a
       delay chain's ``BUFx4``, its registers at 537 ps)
     - as round 1
     - -126.5 ps, TNS -33,824.9 ps, hold -79.6 ps SS
     - -33.5 ps, TNS -1,124.1 ps; hold -30.9 ps SS, -17.3 ps FF; 229
       buffers ahead of copies
   * - 4
     - Gates moved to their leaves in place: a copy replaces each leaf
       buffer on the same net, and two buffers take the gate's place, so
       no net is hung again and no buffer is added (round 3's 229)
     - as round 1
     - -107.0 ps, TNS -32,076.0 ps, hold -88.4 ps SS
     - -21.5 ps, TNS -291.5 ps, 88 endpoints; hold -30.9 ps SS, -30.7 ps
       FF; SLVT 3.59%
   * - 5
     - The SDC read again before the enables are judged, so that the port
       budgets follow the tree (round 4: ``m_axis_tready`` into the egress
       gates judged on ideal port budgets)
     - as round 1
     - -107.0 ps, TNS -32,038.0 ps, hold -74.3 ps SS
     - -21.5 ps, TNS -290.3 ps; hold -30.9 ps SS, -17.3 ps FF; 47 gates
       moved to 200 leaves
   * - 6
     - Copies that land more than 8 ps late become ``ICGx5``; a gated branch
       gets a delay buffer only while its own latest register stays ahead of
       the latest (round 4: 103 registers after 480 ps, 77 of them behind
       copies; a branch pushed past every other)
     - as round 1
     - -82.9 ps, TNS -28,458.7 ps, hold -85.8 ps SS
     - -24.3 ps, TNS -198.0 ps, 90 endpoints; hold -28.9 ps SS, -16.6 ps
       FF; SLVT 3.48%; 48 gates moved to 219 leaves, 217 copies made
       stronger
   * - 7
     - ``make trial TRIAL=build/sg/r8`` at commit ``f9c03f0``: the delay
       line's skipped accesses in the RTL (R13-8), round 6's flow, its own
       synthesis and placement
     - -36.5 ps, TNS -6,464.2 ps
     - -136.7 ps, TNS -40,068.1 ps, hold -70.8 ps SS
     - -40.3 ps, TNS -550.1 ps, 101 endpoints; hold +6.1 ps SS, -7.9 ps FF;
       SLVT 3.95%; 64 gates moved to 332 leaves

Round 4 read on its tree
------------------------

Skew by ``scripts/check_skew.tcl``, port register spread by
``flow/study_ports.tcl`` and the path classes by ``flow/study_paths.tcl`` on
round 4's ``7_cts.odb``, after the tree's repair:

==========================================  ===================  ==========================
Figure                                      Round 4              Bar
==========================================  ===================  ==========================
Setup WNS, TNS at SS                        -21.5 ps, -288.4 ps  0; go on within about 40 ps
Failing endpoints, clock gate enables       88, none             0
Skew at SS, TT, FF over 14,808 sinks        105.5, 74.9, 57.1    80 ps
Port register spread at SS, TT, FF          53.8, 43.9, 38.6     35 ps working bar
SLVT share                                  3.59%                28%
Cells (flow's count, spares included)       135,339              synthesized within 150,000
==========================================  ===================  ==========================

==============================  ==========  ========  =====================================================
Class                           Worst       Failing   Worst path
==============================  ==========  ========  =====================================================
stall                           +80.1 ps    0         lane 0 stall to a weight gate's enable
step and reduction              +300.2 ps   0         readback start to a lane's address gate
transform                       -5.6 ps     18        ``u_rotate2`` operand to rotated sum, 19 cells
normalization                   -4.1 ps     18        step carry-save to the quantized step
``m_axis_tready``               +5.0 ps     0         to the egress count
reset                           +37.8 ps    0         ``reset_s1`` to ``m_axis_tuser[12]``
lane passes                     -21.5 ps    25        product tag to the update stage, skew -130.2 ps
other port paths                +41.4 ps    0         ``s_axis_tvalid`` to a skid entry gate's enable
other                           -9.7 ps     27        tap selection's sample to its square, 23 cells, all SLVT
==============================  ==========  ========  =====================================================

No clock gate enable fails any more: the worst enable paths of the study
(-250.9, -170.5 and -88.3 ps) all pass after the tree's repair. What is left
is the skew. The latest sinks are the registers behind copies on heavy
leaves, whose ``ICGx3`` is slower than the leaf buffer it replaced (103
registers after 480 ps, 77 of them behind the copies of ``u_frame_gate``,
``u_output_gate`` and ``u_middle_gate``), and single registers behind
long-leaf buffers (``product_tag[0]`` of lane 1 at 517.5 ps). The egress's
``stall_request`` sets the port spread at 470.4 ps against a mean of
416.7 ps. The lane class's worst path has -130.2 ps of clock skew between
its launching product tag and the update stage.

Round 6 read on its tree
------------------------

The same readings on round 6's ``7_cts.odb``, the tree stage of commit
``4aecc31``:

==========================================  ===================  ===================
Figure                                      Round 4              Round 6
==========================================  ===================  ===================
Setup WNS, TNS at SS                        -21.5 ps, -288.4 ps  -24.3 ps, -231.6 ps
Failing endpoints, of them gate enables     88, 0                90, 2
Skew at SS, TT, FF                          105.5, 74.9, 57.1    91.3, 73.4, 58.6
Port register spread at SS, TT, FF          53.8, 43.9, 38.6     35.7, 29.7, 26.4
==========================================  ===================  ===================

==============================  ==========  ========  =====================================================
Class                           Worst       Failing   Worst path
==============================  ==========  ========  =====================================================
stall                           +68.8 ps    0         lane 0 stall to a weight gate's enable
step and reduction              +300.2 ps   0         readback start to a lane's address gate
SRAM read                       +241.9 ps   0         lane 0 history bank to the readback register
transform                       -5.6 ps     18        ``u_rotate2`` operand to rotated sum, 19 cells
normalization                   -3.7 ps     24        sequencer schedule to the square's carry-save, 25 cells
``m_axis_tready``               -10.6 ps    6         to a copy of the egress pointer gate
reset                           +28.4 ps    0         ``reset_s1`` to ``m_axis_tuser[10]``
lane passes                     -24.3 ps    14        product to the update stage's low half
other port paths                +21.7 ps    0         ``s_axis_tvalid`` to a skid entry gate's enable
other                           -10.5 ps    28        tap selection's sample to its square, 22 of 24 cells SLVT
==============================  ==========  ========  =====================================================

The port spread is at the working bar, with the first reset stage
``reset_s1`` the widest at 449.3 ps against a mean of 413.6 ps, and the
egress's output and pointer flops inside it. Skew still misses its bar at
SS by 11.3 ps: lane 2's history read skid buffer has its entries at 408.3 ps
and its count register at 499.6 ps. The remaining setup misses are
register paths of 19 to 25 cells that the repair left at -3.7 to -24.3 ps;
the update stage's first half (product to the low half of the weight
adder) is the worst of them.

Round 7 read on its tree
------------------------

``make trial`` read round 7 the same way (its first pass stopped after the
skew lines, whose pattern wanted a single space after ``ok``; fixed in
``flow/study.mk`` and run again):

==========================================  ===================  =======================
Figure                                      Round 7              Bar
==========================================  ===================  =======================
Setup WNS, TNS at SS (path classes)         -40.3 ps, -613.3 ps  go on within about 40 ps
Failing endpoints, of them gate enables     101, 2 (-0.5 ps)     0
Skew at SS, TT, FF over 14,813 sinks        77.9, 61.0, 48.4     80 ps
Port register spread at SS, TT, FF          30.2, 26.8, 24.9     35 ps working bar
SLVT share after the tree                   3.95%                28%
==========================================  ===================  =======================

==============================  ==========  ========  =====================================================
Class                           Worst       Failing   Worst path
==============================  ==========  ========  =====================================================
stall                           +33.7 ps    0         tap selection's stall to a profile entry gate
step and reduction              +389.0 ps   0         readback start to a lane's request
SRAM read                       +206.2 ps   0         lane 0 history bank to the readback register
transform                       -3.6 ps     15        multiplier product to its output
normalization                   -3.9 ps     25        square carry-save to the innovation
``m_axis_tready``               -37.6 ps    6         to the egress's ``beat_waiting`` through the next count
reset                           +27.1 ps    0         ``reset_s1`` to ``m_axis_tuser[14]``
lane passes                     -23.2 ps    28        multiplier accumulate flag to its product
other port paths                +37.2 ps    0         ``s_axis_tvalid`` to a skid entry gate's enable
other                           -40.3 ps    27        a tap list key to the threshold product, 25 cells, 24 SLVT
==============================  ==========  ========  =====================================================

Skew and the port spread now meet their bars on the tree, the latest sink
being lane 1's stall register at 482.4 ps. Setup sits at the working bar,
with the tap selection's list keys into the threshold products and
``m_axis_tready`` into the egress's new ``beat_waiting`` register as the
two classes to take next; the latter is a register that the egress enable
change added, whose input comes through the FIFO's next count.

Round 7's tree went on to global routing (``flow/route.tcl`` at commit
``a67a458``): -91.2 ps and TNS -14,317.9 ps before the stage's repair,
-61.9 ps and TNS -497.9 ps after it, hold +14.3 ps at SS and +5.0 ps at FF.
The stage then stops at its gate, which starts detailed routing only within
50 ps of setup. Every path over 48 ps runs from the tap list's lowest key
(``g_list[0].key``) into the threshold product (``product_low[26..30]``):
25 cells, all SLVT but the last, a multiply and its carry chain. That path
wants a change in the tap selection itself, a stage derived in the
specification or a product taken from registers a cycle ahead, before the
next full pass.

Round 4 routed
--------------

Round 4's tree went on through the route, ECO and finishing stages of
commit ``4aecc31`` (without the reroute step of its detailed route and ECO,
which neither route needed) to a final database and GDS, as a trial of the
routed timing at 833 ps. Figures at SS and FF from the flow:

======================================  ======================  =====================
Stage                                   Setup WNS, TNS at SS    Hold WNS at SS, FF
======================================  ======================  =====================
global route, before its repair         -72.8 ps, -14,742.1 ps  -33.0 ps, -28.3 ps
global route, after its repair          -22.3 ps, -181.5 ps     +10.9 ps, +2.5 ps
detailed route                          0 router violations
ECO, extracted before its repair        -0.8 ps, -1.6 ps        -2.4 ps, -5.5 ps
ECO, after its repair and new route     0 router violations, 1,909 cells added
final database, flow's extraction       -5.5 ps, -8.6 ps        +18.4 ps, +1.6 ps
======================================  ======================  =====================

The final database holds 143,868 cells without fill, decap and taps. The
extracted wires read setup about 20 ps better than the global route's
estimate, as release 1.2's did. ``doc/speed_grade_routed.png`` is its GDS,
M2 to M7, drawn by ``flow/routed_picture.py`` as ``make routed-picture``
does.

Sign-off of the routed trial
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both configurations ran in full on the trial's final database, from a clone
of commit ``c162055`` (whose RTL the trial holds):

    signoff run signoff/cardigan_cpe_1g2.toml -j 7 -D run=build/sg/r5/run -D final=build/sg/r5/final
    signoff run signoff/cardigan_cpe.toml -j 7 -D run=build/sg/r5/run -D final=build/sg/r5/final

::

    cardigan_cpe_1g2 (833 ps)
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.005512 ns (at least 0), u_tap_select/s1_sample[17]$_DFF_P_/QN to
            u_tap_select/s2_imag_square[22]$_DFF_P_/D; 2 of 30700 endpoints miss, by 0.008576 ns in all
    FAIL  clocks       7 of 10 items passed
            fail port_skew/func/SS/clk: 0.048517 ns (at most 0.04165), u_egress/stall_request$_SDFF_PP0_/CLK
            at 0.4351, mean 0.3866; 5 of 191 port registers over
            fail slew/func/TT: 78.077 ps (at most 60), g_lane[0].u_lane/u_multiplier/tag[0]$_DFF_P_/CLK; 16 of 14798 pins over
            fail slew/shift/TT: (the same)
    ERROR record       runs/signoff.csv has no row for cardigan_cpe_1g2
    SIGNOFF FAIL cardigan_cpe_1g2 (not signed off): 27 passed; failed: slack, clocks, record

    cardigan_cpe (1.0 GHz)
    FAIL  slack        nothing fails under the pending row cardigan_cpe:slack:setup/func/SS: remove the row
    FAIL  clocks       8 of 10 items passed (the same clock slew at TT)
    FAIL  routing      nothing fails under the pending row cardigan_cpe:routing:rules/Metal_Spacing/M6: remove the row
    FAIL  record       power_mw, setup_slack_ns, timed_endpoints, wire_length_um moved from release 1.2.1's
    SIGNOFF FAIL cardigan_cpe (not signed off): 26 passed; failed: routing, slack, clocks, record

================================  ==========================  ==========================
Figure                            1.2 GHz configuration       1.0 GHz configuration
================================  ==========================  ==========================
setup at SS                       -5.5 ps, 2 endpoints        +161.5 ps
hold                              passes at SS, TT and FF     passes at SS, TT and FF
power at TT (estimate)            61.27 mW (goal 62.4)        51.31 mW (goal 52.0)
port skew at SS                   48.5 ps (bar 41.65)         passes (bar 50)
clock slew at TT                  78.1 ps on 16 pins (60)     78.1 ps on 16 pins (60)
routing, drc, lvs, ir             pass                        pass
own skew check at SS, TT, FF      108.1, 75.9, 54.2 ps (bar 80 ps)
own spares check                  pass: 48 groups on their sites, 32.7 um; its damaged input fails
================================  ==========================  ==========================

Every other group passed in both, gatesim, equiv, rtl, electrical and ir
among them. The two pending rows of the main branch's 1.0 GHz run, setup in
the transform and the M6 spacing fault, no longer fail and are gone from
``signoff/pending``; the rows now name the trial's misses. The power figures
hold the RTL of ``c68bc38``, before the delay line's skipped accesses
(about 2.1 mW less at 1.0 GHz by estimate).

What the full pass still needs, from these readings: the tap selection's
square (2 endpoints, -5.5 ps), the port skew and the own skew, both set by
single registers late in the free registers' tree (the egress's
``stall_request``, a lane's multiplier tag), and the clock slew of 16 pins
behind one long-leaf split buffer. The trial metal change at 833 ps, the
views, the drop-in comparison and the release run are not done.
