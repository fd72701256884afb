Timing study at 833 ps
======================

Release 1.3 closes the block at 1.2 GHz (833 ps) on the outline, pins and
floorplan of release 1.2 (plan, section Speed grade at 1.2 GHz). Before any
timing work we read where the design stands at that period, so that the
speed work starts from measured path classes. The study changes nothing for
timing: no RTL, bench or floorplan change came out of it.

What ran
--------

``make study`` on the main branch at the commit that adds this record
(function of release 1.3, ``runs/function_1.3.rst``), into ``build/study``:

==========================  =====================================================
Step                        Settings
==========================  =====================================================
synthesis                   ORFS with the release settings, ``CPE_PERIOD=833``
                            (ABC and the SDC at 833 ps), LVT and RVT
floorplan to placement      the release floorplan, grid, scan swap and stitch,
                            global placement, port buffers, electrical and
                            setup repair, spares, detailed placement; OCV 5%,
                            uncertainty 30 ps setup and 8 ps hold, SRAM arcs
                            derated 10%, at SS
SLVT                        open to repair (``CPE_VT="L R SL"``), held to 27% of
                            the cells by ``flow/vt_cap.tcl``; the cap never bound
clock tree                  the release tree stage on that placement
                            (``flow/cts.tcl``) with ``CPE_CTS_REPAIR=0``: no
                            setup or hold repair after the tree
early sign-off              ``signoff/cardigan_cpe_1g2.toml --early`` on the
                            placed database
skew                        ``scripts/check_skew.tcl`` on the tree at SS and FF,
                            then TT
port registers              ``flow/study_ports.tcl`` on the tree, one corner a
                            session
path classes                ``flow/study_paths.tcl`` on the placement (ideal
                            clocks) and on the tree (propagated clocks), at SS
==========================  =====================================================

The flow took 304 s for synthesis, 486 s for the placement's repair and
1,858 s for the tree, about 48 minutes on four threads; the readings took
7 minutes more. Every figure below is from that run.

Placement
---------

=====================================  ==============================  =========
Figure                                 Study at 833 ps                 Bar
=====================================  ==============================  =========
synthesized cells                      122,008                         150,000
placed cells (taps not counted)        130,362 with 2,254 spares
setup WNS at SS, before repair         -447.4 ps
setup WNS at SS, placed                -23.0 ps                        0
setup TNS at SS, placed                -4,566.9 ps                     0
failing endpoints, placed              580 of 45,083
SLVT share, placed                     2.82% (3,671 of 130,362)        28%
SLVT share, after the tree             3.05% (4,095 of 134,351)        28%
early sign-off, 1.2 GHz configuration  PARTIAL, 5 passed
=====================================  ==============================  =========

Repair swapped 3,928 cells to another Vt and upsized 741, inserted 574
buffers and cloned 34 gates. The tree stage's 424 new SLVT cells are all
dummy loads that the tree builder adds to balance its branches
(``clkload*``, 367 ``INV`` and 57 ``CKINVDC``): with SLVT loaded it takes
them in SLVT, where they only leak. The speed grade should keep SLVT from
the tree. The placed timing is with ideal clocks and
placement parasitics. The early sign-off passed lock, placement (taps),
sdc, constrained and exceptions: the SDC gives ``func`` 833 ps from the
configuration and meets the 1.2 GHz limits in both modes at every corner.
For comparison, the same RTL placed at 1.0 GHz reads -3.7 ps and -21.9 ps
(the CI run of commit ``7f24af0``, whose flow inputs are this run's).

.. image:: ../doc/speed_grade_placed.png
   :width: 560

The placement by unit (``flow/picture.tcl``): the transform (orange) on the
west side by its delay-line macro, the tap selector (green), the
normalization (purple), the sequencer (red) and the reduction tree (brown)
in the middle, the four lanes (pink and lilac) in the corners by their bank
macros, the egress (cyan) on the east edge and the ingress (blue) in the
centre, its skid buffer's enable logic about 125 um from its west pins.

Clock tree
----------

============================  =========  =========  =========  ==============
Figure                        SS         TT         FF         Bar
============================  =========  =========  =========  ==============
skew, all sinks with SRAMs    135.1 ps   105.6 ps   75.0 ps    80 ps
mean insertion delay          445.1 ps   326.9 ps   227.5 ps
port register spread          20.3 ps    16.1 ps    14.0 ps    41.7 ps (35)
setup WNS, no repair          -250.9 ps             +92.3 ps
hold WNS, no repair           -88.0 ps              -93.0 ps
============================  =========  =========  =========  ==============

The skew is over the bar because of two SRAM clock pins, those of lane 3's
history and weight banks, at 555.1 and 554.7 ps at SS. The tree stage hangs
each macro gate on a clock net near its pin so that the macro clock meets
its launching registers; for lane 3 it chose a net of the lane's token gate
arriving at 465.0 and 467.5 ps, 40 and 54 um away, so with the gate's 76 ps
the two bank clocks arrive about 105 ps after their launching registers
(447 to 448 ps). The other seven macro clocks arrive at 441.8 to 457.3 ps,
and the registers alone spread from 420.0 to 487.3 ps at SS, 67.3 ps. The
speed work reads that choice first.

Port register spread is the clock latency of each of the 187 registers on a
port path in ``func``, midway between early and late, against the mean over
all registers that the SDC's port budgets count from. Sign-off reads port
skew only on a routed database, so the study reads it itself. On release
1.2's tree the same script gives 39.5, 31.2 and 26.8 ps over 189 registers,
where sign-off read 40.2, 31.7 and 27.4 ps on the routed release database,
so the estimate tracks sign-off within 1 ps. The widest register is
``u_egress/stall_request`` at every corner, as in release 1.2.1, and all
three corners are under the working bar of 35 ps (review item R13-3).

From ``make study``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 19 s
   PASS  exceptions   3 of 3 items passed, 114 s
   PASS  constrained  19 of 19 items passed, 115 s
   PASS  sdc          20 of 20 items passed, 115 s
   SIGNOFF PARTIAL cardigan_cpe_1g2 (not signed off): 5 passed; not run: design, bench, ...
   placed: ok   SLVT 3671 of 130362 cells (2.82%), LVT 66407, RVT 60284, SRAM Vt 0; ...
   7_cts: ok   SLVT 4095 of 134351 cells (3.05%), LVT 69886, RVT 60370, SRAM Vt 0; ...
   FAIL slow skew 135.1 ps over 14565 sinks (...), insertion delay mean 445.1 ps, earliest 420.0 ps
        at g_lane[1].u_lane/u_multiplier/a_re[16]$_DFF_P_/CLK, latest 555.1 ps at
        g_lane[3].u_lane/g_macro[0].u_history/u_macro/clk, limit 80 ps
   ok   fast skew 75.0 ps over 14565 sinks (...)
   FAIL typical skew 105.6 ps over 14565 sinks (...)
   study_ports: SS 187 port registers, mean of all registers 416.5 ps, of the port registers 407.9 ps,
        widest 20.3 ps at u_egress/stall_request$_SDFF_PP0_/CLK (436.7 ps)
   study_ports: TT 187 port registers, ..., widest 16.1 ps at u_egress/stall_request$_SDFF_PP0_/CLK (322.4 ps)
   study_ports: FF 187 port registers, ..., widest 14.0 ps at u_egress/stall_request$_SDFF_PP0_/CLK (257.5 ps)

The comparison on release 1.2's tree ran ``flow/study_ports.tcl`` with
``CPE_PERIOD=1000``, ``CPE_VT="L R"`` and ``CPE_STUDY_DB`` on that run's
``7_cts.odb``. The 1.0 GHz run of the new RTL (``runs/main_1.3_1g0.rst``)
counts 187 port registers in sign-off too.

Setup and hold after the tree are before any repair. At 1.0 GHz the same
stage read -132.6 ps before its repair and -8.1 ps after it (release 1.2.1
run), so these figures show the work for the repair steps, not where the
flow would end.

Path classes
------------

Each endpoint's worst path is counted once, in the first class whose rule
it meets: stall, reset, ``m_axis_tready``, SRAM read, step and reduction,
transform, normalization, lane passes, other ports, other
(``flow/study_paths.tcl`` gives the rules). Depth counts the cells after the
launching register or port, the wire share is the net delays over the data
path, and the Vt counts include the launching register. Skew is the
capture clock's arrival minus the launch clock's; a negative skew takes from
the path.

Placed, ideal clocks:

====================  =======  ===============  ==========  =====  =========  =====  ========
Class                 Worst    Failing          TNS         Depth  Data path  Wire   L/R/SL
====================  =======  ===============  ==========  =====  =========  =====  ========
stall                 +312.8   0 of 1,163       0           6      461.9      5.9%   7/0/0
step and reduction    +477.4   0 of 395         0           2      264.7      5.2%   1/2/0
SRAM read             +281.2   0 of 117         0           3      478.5      4.1%   0/3/0
transform             -20.0    137 of 9,669     -1,172.0    17     794.8      3.1%   13/5/0
normalization         -22.8    53 of 2,411      -426.8      18     797.4      0.2%   11/7/1
m_axis_tready         +64.7    0 of 11          0           5      215.8      3.8%   4/1/0
reset                 +265.1   0 of 214         0           2      52.2       15.8%  2/0/0
lane passes           -20.2    260 of 6,879     -1,838.9    16     793.8      2.4%   13/1/3
other port paths      +28.3    0 of 11,159      0           6      351.7      16.6%  3/3/0
other                 -23.0    130 of 13,065    -1,129.2    16     792.2      0.6%   2/14/1
====================  =======  ===============  ==========  =====  =========  =====  ========

On the tree, propagated clocks, no repair:

====================  =======  ===============  ===========  =====  =========  =====  ========  ======
Class                 Worst    Failing          TNS          Depth  Data path  Wire   L/R/SL    Skew
====================  =======  ===============  ===========  =====  =========  =====  ========  ======
stall                 +56.6    0 of 1,269       0            8      514.6      5.8%   5/4/0     -152.8
step and reduction    +352.2   0 of 393         0            3      272.5      8.8%   1/3/0     -123.5
SRAM read             +160.7   0 of 214         0            3      478.1      4.1%   0/3/0     -154.2
transform             -250.9   582 of 9,744     -22,586.8    8      807.1      7.7%   4/4/1     -203.3
normalization         -63.0    123 of 2,408     -3,412.2     19     811.1      1.1%   10/4/6    -67.3
m_axis_tready         -88.3    2 of 11          -116.5       4      168.7      6.4%   3/1/0     -147.8
reset                 +100.8   0 of 270         0            4      468.9      18.3%  4/1/0     -167.2
lane passes           -87.4    676 of 6,726     -27,818.5    18     775.5      3.6%   17/1/1    -107.1
other port paths      -170.5   3 of 11,156      -358.4       3      330.4      21.8%  1/2/0     -154.9
other                 -170.5   282 of 12,892    -9,425.7     21     776.7      1.8%   7/6/9     -158.2
====================  =======  ===============  ===========  =====  =========  =====  ========  ======

All times in ps. In ``other``, the tree run's failing endpoints are 205
inside ``u_tap_select``, 53 inside ``u_reduce`` and 24 from ``u_sequencer``
into ``u_tap_select``. In the transform, 41 of them end in ``u_ingress``.

Across the classes the tree run has two kinds of failure:

==========================  ===========  ===========  ===========
Endpoints                   Failing      TNS (ps)     Worst (ps)
==========================  ===========  ===========  ===========
clock gate enables          59           -5,159.4     -250.9
registers and ports         1,609        -58,558.8    -87.5
==========================  ===========  ===========  ===========

Every path worse than -87.5 ps ends at the enable of a clock gate. A gate
sits ahead of its registers in the tree, so its clock arrives 150 to 200 ps
before theirs, and the ``ICGx1`` adds a setup time of about 75 ps at SS. At
1.0 GHz those enables passed after repair; at 833 ps they are the largest
single cause. The ``m_axis_tready`` path shows it (report excerpt, tree
run):

.. code-block:: text

   Startpoint: m_axis_tready (input port clocked by clk)
   Endpoint: u_egress/u_output_gate/u_icg
             (rising clock gating-check end-point clocked by clk)
                   ...
                   18.0    0.5  440.6 ^ u_reduce/pair_im[20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                         500.0  940.6 ^ input external delay
        1    1.1   12.0    3.6  944.3 ^ m_axis_tready (in)
        2    7.3   49.8   37.2  981.5 ^ input1/Y (BUFx2_ASAP7_75t_L)
        5    3.0   44.3   45.2 1026.6 v u_egress/_3548_/Y (NOR2x1_ASAP7_75t_R)
        4    4.6   28.6   43.3 1069.9 v u_egress/_3551_/Y (OR2x2_ASAP7_75t_L)
        1    4.4   68.9   37.6 1107.4 ^ u_egress/_3589_/Y (NAND2x1_ASAP7_75t_L)
                   69.0    1.9 1109.3 ^ u_egress/u_output_gate/u_icg/ENA (ICGx1_ASAP7_75t_R)
                   ...
                   23.3    1.2 1125.8 ^ u_egress/u_output_gate/u_icg/CLK (ICGx1_ASAP7_75t_R)
                         -30.0 1095.8   clock uncertainty
                         -74.7 1021.1   library setup time
                               -88.3   slack (VIOLATED)

The data path takes 168.7 ps of the 333 ps that the port leaves inside, but
the output gate's clock arrives at 292.8 ps against the reference register's
440.6 ps.

Cycle and lever by class
------------------------

The cycle is that of the worst path on the tree, read from the RTL. Slot
cycles count from the bank read edge of the 24-cycle update, and a register
enabled in cycle n loads at edge n+1. The lever is the first of the plan's
levers that the path calls for.

====================  ===================================  =======================================
Class                 Cycle of the worst path              Lever and reason
====================  ===================================  =======================================
stall                 every cycle (a bin into the          None needed: every endpoint passes on the
                      profile buffer)                      tree with +56.6 ps, though the profile
                                                           gate's clock is 152.8 ps early.
step and reduction    slot cycle -2, the slot token        None needed: 3 cells, +352.2 ps.
                      before the bank read
SRAM read             the readback capture after a bank    None needed: +160.7 ps with the macro
                      read, outside the reservation table  clock 154.2 ps late.
transform             every cycle, the step decision into  Sizing and replication: four cells of the
                      the control gate (placed: the        path (an OR3x1 at 187 ps slew, two BUFx2
                      twiddle multiplier's first cycle)    at fan-out 10, a NAND2x1) take 471 of its
                                                           807 ps, and the index decode starts 305
                                                           of the class's 582 failing paths.
normalization         slot cycle 9, the add, shift and     SLVT and sizing: 19 cells at 1.1% wire,
                      saturation of g, loaded at edge 10   14 not SLVT; g can take no stage, since a
                      for U's issue at 11                  register on it moves U onto F3 (R13-1).
m_axis_tready         every cycle, the output register's   Placement of the egress gate in the tree:
                      enable                               balance it to the mean arrival (R13-3).
reset                 every cycle, the reset term of a     None needed: +100.8 ps.
                      selector gate's enable
lane passes           slot cycles 13 and 14, the U pass's  A stage from the U products to the bank
                      weight update (U issued at 11 and    write, which the plan allows (the write
                      12)                                  lands at edge 16 of the 20-cycle bound);
                                                           466 of the 676 failing endpoints are
                                                           this update. The other 172 are the age
                                                           decode into the multiplier operands,
                                                           which sets the issue cycles: SLVT and
                                                           sizing only.
other port paths      every cycle, the ingress skid        Placement: the ingress sits about 125 um
                      buffer's entry enable                from its west pins (21.8% wire), and its
                                                           skid gate's clock is 154.9 ps early.
other                 every bin into the sorted tap list   A stage in tap selection within the
                      (placed: the place step at the end   selector's latency: the key comparison is
                      of a profile)                        21 cells with a carry chain of 10, nine
                                                           of them already SLVT.
====================  ===================================  =======================================

The clock gate enables of every class call for the tree first: the gates'
clock is early by about the depth of the branch below them. Moving a gate's
clock later, or cloning gates down to their leaf groups, keeps every cycle
count and is the first lever for the 59 enables. No class needs a new
reservation table on this reading; the lane passes' operand decode and the
normalization's g are the paths that a stage cannot serve.

What the study left out
-----------------------

* No routing: every figure uses placement parasitics (the platform's
  estimates, clock wires on M5), which at 1.0 GHz read about 30 ps
  optimistic against global routes.
* No repair after the tree, so setup and hold there are starting points.
  Hold was not classified.
* The classes are read at SS only; the tree's skew and port registers at
  SS, TT and FF.
* The SRAM arcs are the typical views with a 10% derate, so the SRAM read
  class is an estimate.
* Power, IR drop, DRC, LVS and every other sign-off group were not run.
* The spares stage placed 49 groups, not the plan's 48, and
  ``scripts/check_spares.tcl`` finds 177 logic cells more than 35 um from a
  complete group on this placement and on the 1.0 GHz placement of the same
  RTL. The stage's site rule follows the placement (one group for each
  36 um square with 150 cells or more), and the new RTL's placement crosses
  that threshold once more. The revision ties pass: every bit reads metal
  revision 0 on its own tie, and the same check with metal revision 1
  fails on them as it should. The spares' sites, kinds and Vt are the speed
  work's (review item R13-2).
