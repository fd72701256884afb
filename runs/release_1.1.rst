Release 1.1
===========

Commit ``9db0107`` was cloned into an empty folder beside the locked limits
and built with one ``make signoff SIGNOFF_FLAGS=--record``: four flow
threads, twelve for detailed routing and the ECO, eight for sign-off. The
run rebuilt every result from the checkout, ran every sign-off group in both
modes at every corner on the final database after the ECO, and then the own
checks and their damaged inputs. The whole target took 12,003 s, about
3 hours 20 minutes. The closure run of the same sources in the working
build ran beside it, about an hour ahead, and the ``--release`` run beside
its own checks, so it was slower than alone (release 1.0: 8,090 s).

The change since release 1.0 is the macro clock gating: RTL of commit
``b4549b1``, clock tree of ``a37ff0f``, and the own macro clock check of
``59f3e7d`` (``runs/power_recovery.rst``). The closure run gave the same
figures at every stage, to the picosecond and the cell.

Flow
----

======================================  ===========  ===========  ============  ==========
Stage                                   SS setup     SS TNS       FF hold       Cells
                                        WNS (ps)     (ps)         WNS (ps)
======================================  ===========  ===========  ============  ==========
detailed placement                      -6.6         -64.8        ideal clock
clock tree                              -6.6         -66.9        +0.3
global route, before repair             -47.8        -8,949.9     -8.7
global route                            -19.3        -56.9        +5.0
detailed route, extracted (ECO input)   +2.8         0            -14.0
final, after the ECO                    +6.8         0            +6.0          138,250
======================================  ===========  ===========  ============  ==========

The clock tree placed each of the ten macro clock gates beside its pin,
sized it to ``ICGx4`` and hung it on the net at which the macro's clock
lands nearest the mean arrival at its launching registers. The gates take
75 to 81 ps, and the macro clocks land 5 to 23 ps after those registers.
Detailed routing ended with no violation (1,698 s). The ECO moved no
register, added 1,850 cells for the hold misses at FF, routed all 135,733
signal nets again and ended with no violation (2,157 s). The other stage
times: synthesis 339 s, placement stages 354 s, clock tree 1,471 s, global
route 651 s, finishing 386 s, views 189 s and the three timing models about
90 s each.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS cardigan_cpe: 29 passed; not applicable: frozen, antenna, levels, faults, record

``antenna`` is N/A since the kit has no antenna rules, ``levels`` since no
macro is a hardened block, ``faults`` since no fault is listed, and
``record`` since ``--record`` writes ``runs/signoff.csv`` rather than
comparing it. The file it wrote equals the committed ``runs/signoff.csv``.
``lock`` passed, since the clone stood beside the locked limits this time.

With nothing open, ``signoff run --release`` then ran in the working
checkout, on the release run's databases (``-D run`` and ``-D final`` on the
clone's build folders, eight threads, 3,057 s):

.. code-block:: text

   SIGNOFF PASS cardigan_cpe: 30 passed; not applicable: frozen, antenna, levels, faults

``lock`` passed (no locked file changed) and ``record`` passed 17 of 17
items: every figure of ``runs/signoff.csv`` was measured again within its
bar, setup 0.006815 ns, hold 0.005412 ns and power 49.334 mW among them.

========================  ====================================================================
Group                     Figure
========================  ====================================================================
bench                     12 of 12 runs pass, 24.0 cycles per update
coverage                  100% of lines (981), 98.97% of branches (287 of 290)
mutants                   26 of 30 (86.7%, two more proved equivalent), control 17 of 20 (85%)
gatesim                   24 of 24 runs (synthesized and final netlists, four start states)
equiv                     14,554 registers, 83 outputs, 706 macro inputs proved equal
rtl                       14,670 RTL registers, 83 outputs, 706 macro inputs proved equal
setup, SS                 +6.8 ps func (``u_tap_select.ending_threshold[13]`` to
                          ``product_high[30]``), +769 ps shift (``scan_en`` to an SE pin)
hold                      SS +5.4 ps, TT +7.3 ps, FF +6.0 ps, the same in both modes
slew                      0 pins over 320 ps; worst 310.8 ps at SS
capacitance               0 pins over; worst 12.23 of 23.04 fF at FF
clocks                    tree 14,553 clock pins, clock slew 44.5 ps at TT, port skew
                          28.9 ps at SS (limit 50); skew 66.0 ps, mean latency 383.6 ps
ir                        VDD 0.98% (6.83 mV), VSS 0.81% (5.69 mV), both at the delay line
power                     49.33 mW at TT on the workload, 27.8 mW of it in the macros
drc                       0 violations in the judged rules, on 94 of 468 windows
lvs                       0 shorts, 0 of 137,794 nets open, 0 unlabelled ports
routing                   0 violations, opens or shorts, nothing above M7
size                      about 108,370 cells without buffers and ties (limit 150,000)
goals                     24 cycles per update (at most 24), die 44,862 um^2 (at most 44,862)
========================  ====================================================================

Both slacks end thicker than in release 1.0 (+0.4 ps setup at SS, +1.7 ps
hold at FF). The ECO's input was already met for setup, so its repair only
fixed hold, and the full reroute after it moved setup by 4 ps, the other way
this time. Nothing was done to gain that margin, and a later change can lose
it as easily.

What the groups left out, as their notes say: the paths through the SRAMs
and the power and IR figures rest on the macros' typical-only abstract views,
so they are estimates; the DRC deck ran on a sample of 94 of the die's 468
windows and does not judge 50,107 markers in 15 rules that stock blocks
break too; the kit has no LVS deck, so LVS traced the GDS's metal and vias
to the cells' pins and extracted no device; equiv and rtl compare with
``scan_en`` at 0 and leave ``scan_out`` out, which the own scan shift check
covers; the power's activity comes from a run without cell delays, so
glitch power is left out.

Own checks
----------

Every own check passed on the final database, and each failed on its damaged
input, on the fault put there:

==================  ====================================================================  ======
Check               Figure                                                                Result
==================  ====================================================================  ======
scan shift          8 chains of 1,818 flops, ``scan_out[i]`` follows ``scan_in[i]``       pass
                    true, in the database and in simulation
reset, four-state   ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast`` and            pass
                    ``m_axis_tuser`` known after every edge from r+2 to q+300
clock-gated flops   14,482 of 14,544 (99.57%) behind 371 gates (limit 85%)                pass
SLVT share          0 of 138,241 cells (limit 28%)                                        pass
utilization         outline equal to the derivation from the freeze netlist               pass
                    (51.97% at freeze); 52.64% at the start today, 56.61% final
floorplan           frozen outline, banks, pins, layers, bands, 8 chains of 1,818         pass
reserved M7         1,292 of 3,916 tracks blocked, none of 186 signal shapes on them      pass
skew                SS 68.2 ps (mean insertion 410.5 ps), TT 49.7 ps (302.8 ps),          pass
                    FF 35.6 ps (211.1 ps), 14,554 sinks with 10 SRAM clock pins
pin table           ``doc/pins.rst`` equals the table from the final database             pass
cell tables         ``doc/cells.rst`` equals the tables from the synthesis report         pass
macro clocks        workload on the RTL: banks clocked in 8.70% of the cycles, the        pass
                    delay line in 72.48%, no edge without an access, no access
                    without an edge
==================  ====================================================================  ======

The damaged inputs each failed on their fault, as in release 1.0, and the
new one too: the RTL with the bank gates tied open gave idle edges at 8 of
the 10 macro clock pins.

Views
-----

``make views`` wrote GDS, LEF, both netlists, the SPEF and the SDC of each
mode, and one timing model a corner, each in a session of its own:

==========================================  ==============  ==============  ==============
Figure (ps)                                 SS              FF              TT
==========================================  ==============  ==============  ==============
clock-to-output, every output               496.7 to 681.6  281.2 to 386.1  359.9 to 494.1
largest setup constraint of an input        82.8            6.1             31.7
largest hold constraint of an input         269.0           167.7           205.8
==========================================  ==============  ==============  ==============

The view check passed on all ten views, and on the damaged copy it failed on
each fault.
