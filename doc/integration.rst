Cardigan-CPE integration notes
==============================

Cardigan-CPE is delivered as one flat ASAP7 block, ``cardigan_cpe``, with a
die of 250.614 x 179.010 um (origin at the lower left corner), fixed at RTL
freeze, and its core inset by 2.16 um on every side. These notes give what
the SoC top level needs to place it, route over it, feed its supplies, reset
it and test it through its scan chains.

Pins
----

=========================================  ======  ================================
Pins                                       Edge    Layer
=========================================  ======  ================================
``s_axis_*``                               west    between the two bank rows
``m_axis_*``                               east    between the two bank rows
``clk``, ``rst_n``, ``scan_en``,
``scan_in[7:0]``, ``scan_out[7:0]``        south   between lanes 3 and 2
``VDD``, ``VSS``                           top     M7 straps in the free bands
=========================================  ======  ================================

Port budgets and loads are those of the specification (plan, section Clocks
and modes), as ``flow/cardigan_cpe.sdc`` sets them in both modes:

==================================================  =========  =================  ==================  =============  ==============
Ports                                               Direction  ``func`` (1.0 ns)  ``shift`` (5.0 ns)  Minimum delay  Driver or load
==================================================  =========  =================  ==================  =============  ==============
``s_axis_tdata``, ``tuser``, ``tvalid``, ``tlast``  in         400 ps             400 ps              0              BUFx2
``s_axis_tready``                                   out        400 ps             400 ps              0              4 fF
``m_axis_tready``                                   in         500 ps             500 ps              0              BUFx2
``m_axis_tdata``, ``tuser``, ``tvalid``, ``tlast``  out        500 ps             500 ps              0              10 fF
``rst_n``                                           in         450 ps             450 ps              0              BUFx2
``scan_in[7:0]``                                    in         400 ps             2.0 ns              0              BUFx2
``scan_en``                                         in         held at 0          2.0 ns              0              BUFx2
``scan_out[7:0]``                                   out        400 ps             2.0 ns              0              4 fF
``clk``                                             in         1.0 GHz            200 MHz                            BUFx4
==================================================  =========  =================  ==================  =============  ==============

An input budget is the time the SoC takes after the clock edge, and an output
budget the time it needs before the next one, both counted from the mean
clock arrival at the block's registers (see Clock below). The block draws
nothing on M8 or M9.

The pin table (Cardigan-CPE pins) lists every signal pin with its direction,
edge, layer and position, and the M7 supply straps. It is written from the
final database by ``scripts/pin_table.tcl`` (``make pins``), and
``make pins-check`` fails when the committed table no longer matches the
database. The pins are placed by the floorplan stage and do not move after it.

Reserved M7 tracks
------------------

M7 is vertical with a 64 nm pitch, and track i lies at x = 0.016 + 0.064 i um
from the die's left edge. The block leaves a third of the tracks to the SoC's
fronthaul buses as bands of 32 tracks in every 96: every track with
i mod 96 from 64 to 95 is reserved. That is 2.048 um of every 6.144 um, and
1,292 of the 3,916 tracks over the die's width, in 41 bands. The first
reserved band runs from x = 4.096 um to x = 6.112 um (the outer edges of
tracks 64 and 95), and the bands repeat every 6.144 um. The last one is cut
by the right edge: it holds tracks 3,904 to 3,915 only (x = 249.856 to
250.592 um, 22 nm short of the die's edge). The block has a routing
obstruction over each band for the whole die height, and the floorplan check
holds the layout to this list.

The free bands carry one VDD and one VSS strap each, 0.544 um wide, centred
1.024 um and 3.072 um into the band, so both stay 0.75 um clear of the
reserved tracks. They are the block's supply pins.

Power
-----

The grid has M1 and M2 followpins, M5 and M6 straps at a 5.4 um pitch and the
M7 straps above. The banks' M4 rails are joined from those M5 straps. The
delay line has a denser grid of its own (M5 straps of each net every 0.96 um,
0.576 um M6 straps of each net every 1.536 um), because it draws about as
much as a bank from a sixth of the area, and it sits under a VSS and a VDD
strap of the SoC grid assumed below.

The IR analysis takes each macro's power as the specification's 2.5 mW
(256x64) or 0.8 mW (32x46) plus its Liberty view's power at the workload's
activity: about 2.9 mW for each bank and 4.8 mW for the delay line. Both
rest on the macros' abstract views, so the drop is an estimate.

The block expects the SoC's M8 straps to run horizontally over it, VDD and
VSS in turn 10.8 um apart, so that each net repeats every 21.6 um: VDD at
y = 5.4 + 21.6 k um and VSS at y = 16.2 + 21.6 k um from the block's origin,
with a via stack down to every block M7 strap of the same net that they
cross. The IR analysis feeds the block at exactly those crossings, 320 points
on each net, which ``flow/power_sources.tcl`` writes into the
sign-off configuration from the power grid stage. A coarser SoC grid raises
the drop.

On the release 1.2 run (``runs/release_1.2.rst``) the block draws 49.79 mW
at TT over the sustained workload (50 us of the ``workload`` case at full
load), of which 27.8 mW in the nine macros (20.8 mW of them the
specification's fixed powers), 6.6 mW in the clock network and 1.3 mW of
leakage. Release 1.1 drew 49.33 mW and release 1.0 70.75 mW, before the
macro clocks were gated (``runs/power_recovery.rst``). The static drop with
those feeds is 0.98% on VDD (6.84 mV) and 0.81% on VSS (5.69 mV), both at
the delay line, against the 2.5% limit. Both figures rest on the macros'
Liberty powers and the assumed SoC grid, so they are estimates, and the
activity comes from a simulation without cell delays, so glitch power is
left out.

Every free site of the core holds a decap cell where one fits (83,438
``DECAPx1`` to ``DECAPx10`` cells, 14,632.9 um^2, about 236 pF between the
rails in ngspice) and fill elsewhere. The decap is there for the clock edge
that ends a stall, which opens every clock gate at once and draws an
estimated 32.8 pC; with the decap and the idle logic the block alone would
droop at most 81 mV over that edge, before the SoC grid feeds it. The decap
cells have no Liberty view and are left out of the gate netlists and of the
power figures like fill and taps.

Clock
-----

``clk`` enters on the south edge and drives one tree, balanced over every
register and the ten SRAM clock pins (the eight banks take one each, the
delay line two). Each SRAM clock pin sits behind a clock gate of its own
(``ICGx4``, beside the pin), which opens only in the cycles in which that
macro port is read or written, and in shift. Its insertion delay from the
``clk`` pin and its skew over those 14,554 sinks, the macro pins behind
their gates included, on the final database of the release 1.2 run
(``scripts/check_skew.tcl``, with the sign-off extraction):

=======  =============  =============  =============  ==========
Corner   Earliest (ps)  Mean (ps)      Latest (ps)    Skew (ps)
=======  =============  =============  =============  ==========
SS       389.4          411.9          452.4          62.9
TT       287.0          303.4          335.9          48.9
FF       199.4          211.3          237.4          38.0
=======  =============  =============  =============  ==========

The 48 spare clock gates hang on the tree too, with their enables tied
closed, so their 384 flops carry no clock and are not counted as sinks.

The port budgets count from the mean arrival at the registers that the ports
reach, 384.8 ps at SS, 283.9 ps at TT and 226.4 ps at FF as sign-off reads
it, and those registers lie within 40.2 ps of that mean at SS.

The SoC sees the macro clock gates only through the power figures: a bank's
clock runs in 2 cycles of every 24 at full load and the delay line's while
the transform steps, so the block's current follows the traffic more
closely than in release 1.0. The timing
models carry the insertion delay as the clock tree path arcs of ``clk``,
so the SoC's tree balances against the model.

Reset
-----

``rst_n`` is synchronous and active low. One plain register on ``clk``
samples it (stage 1), and every unit registers that once more (stage 2). The
block has no reset synchronizer, so the SoC must drive ``rst_n`` from the
``clk`` domain within its 450 ps input budget, and ``clk`` must run
throughout the reset and the bank clearing that follows it. Besides stage 1,
``rst_n`` reaches the two handshake registers, the egress output register's
control bits and that register's clock gate directly.

Let edge r be the first rising edge of ``clk`` at which ``rst_n`` is sampled
low, and edge q the first edge after it at which ``rst_n`` is sampled high.
The minimum reset is ``rst_n`` low at a single edge (q = r+1), because every
control register is in its reset state after edge r+2 whatever the length. A
longer reset only moves edge q.

=========  ==================================================================
Edge       Event
=========  ==================================================================
r          ``rst_n`` sampled low, and the last edge at which either port
           can complete a transfer
r+1        ``s_axis_tready`` and ``m_axis_tvalid`` low
r+2        every control register in its reset state
q          ``rst_n`` sampled high
q+2        the lanes write zero to word 0 of every bank
q+257      the lanes write word 255, and the sweep ends
q+258      ``s_axis_tready`` rises
q+259      first edge at which an input transfer can complete
=========  ==================================================================

An input beat accepted at edge r is lost with the reset. When a reset
lands inside a block, the beats of that block sent after it form one
discarded block, and the next block is aligned again (interface, section
Input stream). The settings return to their reset values and every
(user, port) has a reselect pending (interface, section Configuration
packets). History, weights and stream state are zero after the sweep.

The ports behave as follows.

=====================  ===========================  ==============================================
Port                   In reset, after edge r       After the reset
=====================  ===========================  ==============================================
``s_axis_tready``      low                          low until edge q+258, then low only while the
                                                    two-entry input buffer is full
``m_axis_tvalid``      low                          low until the first forecast or reply
``m_axis_tlast``       0                            0 until the first beat, then carried with it
``m_axis_tuser``       0                            as ``m_axis_tlast``
``m_axis_tdata``       no reset                     valid only while ``m_axis_tvalid`` is high
``scan_out``           no reset                     meaningful only in shift
=====================  ===========================  ==============================================

``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tuser``
reset at the edge that samples ``rst_n`` low, so they are low after edge r,
also after a reset of a single edge or at power-up. ``m_axis_tvalid`` then
stays low while stage 2 clears the output FIFO, so no beat from before the
reset leaves the block. ``m_axis_tdata`` keeps loading from the output FIFO
during reset, and the FIFO has no reset either. After the first reset from
power-up it can therefore be unknown in simulation, and after a later reset
it shows an old word. Each ``scan_out`` is the inverted output of the last
flop of its chain. Placement decides which flop that is, and most are
datapath registers without reset, so ``scan_out`` toggles with traffic in
functional mode and can be unknown after reset.

Scan chains
-----------

Every flop of the block is an SDFH scan flop, 14,803 in the current netlist,
on eight chains. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The
chains are stitched after global placement. The flops are ordered along a
serpentine over horizontal strips of 15 rows, from the south edge up, and
that order is cut into eight equal parts, so chain 0 lies in the south of the
block and chain 7 in the north. The nine SRAM macros are not on the chains.

=======  ================  =================  =======  ========================
Chain    Input             Output             Flops    ``scan_out`` after shift
=======  ================  =================  =======  ========================
0        ``scan_in[0]``    ``scan_out[0]``    1,850    true
1        ``scan_in[1]``    ``scan_out[1]``    1,850    true
2        ``scan_in[2]``    ``scan_out[2]``    1,851    inverted
3        ``scan_in[3]``    ``scan_out[3]``    1,850    true
4        ``scan_in[4]``    ``scan_out[4]``    1,850    true
5        ``scan_in[5]``    ``scan_out[5]``    1,851    inverted
6        ``scan_in[6]``    ``scan_out[6]``    1,850    true
7        ``scan_in[7]``    ``scan_out[7]``    1,851    inverted
=======  ================  =================  =======  ========================

The lengths were read from the global placement database of the current
build, where the chains are made. They follow the flop count of the
synthesized netlist, so an RTL or synthesis change moves them. Later stages
add buffers on the chains but no flops, and ``scripts/check_scan_shift.sh``
traces the chains again on the final database.

ASAP7's SDFH has only a QN output, so every stage inverts. A flop stores the
bit it shifts in and passes its inverse to the next flop's SI. A bit entering
at ``scan_in[i]`` is therefore stored true in the first, third and every odd
flop counted from the input, and inverted in the even ones. On the way out it
is inverted once for every flop it still passes. With an even chain length,
a flop at an odd position unloads its stored value true and one at an even
position unloads it inverted. ``scripts/check_scan_shift.tcl`` counts the
inversions along each chain in the database (one for every flop, plus any
inverter on the way), and the shift simulation expects ``scan_out[i]`` to
repeat ``scan_in[i]`` one chain length later, inverted when that count is
odd. The chains have 1,850 or 1,851 flops and no inverter between them, so
``scan_out[i]`` repeats ``scan_in[i]`` one chain length later, true on the
chains of 1,850 and inverted on those of 1,851.

Shift runs on ``clk`` at 200 MHz (5.0 ns), the ``shift`` mode of the
constraints. ``scan_en`` must be held at 1 for every shift edge and at 0 for
the capture edge. It is also the test enable of every clock gate, so all
gates are open during shift, and in capture they follow their functional
enables. ``rst_n`` has no effect on the shift, since every flop takes SI
while ``scan_en`` is high.

In the RTL, which has no chains, ``scan_en`` high opens every clock gate and
every register loads its functional input, so the state is undefined after a
shift until a reset, which must follow before functional use. The RTL's
assertions stand aside while ``scan_en`` is high and from then until the
next reset.

=================  ==========  ===============  ======================
Port               Direction   Budget in shift  Budget in ``func``
=================  ==========  ===============  ======================
``scan_in[7:0]``   in          2.0 ns           400 ps
``scan_en``        in          2.0 ns           held at 0
``scan_out[7:0]``  out         2.0 ns           400 ps
=================  ==========  ===============  ======================

The budgets count from the mean clock arrival at the registers, and the
minimum delays are zero. ``scan_en`` reaches about 15,000 SE and TE pins and
is never timed at 1 GHz. Sign-off times it at the 5 ns shift period after its
2.0 ns budget. It may therefore change only between shift and capture, and it
must settle one shift period ahead of the first edge that uses the new value,
a capture edge at 1 GHz included.

Revision and spare cells
------------------------

``READ_REG`` register 0x6, ``REVISION``, reads ``0x0_0001_0200`` in release
1.2: major 1, minor 2, metal revision 0 (``doc/interface.rst``). Each metal
revision bit is a tie cell of its own, ``u_ingress/g_metal_revision[N].g_low.u_tie``,
with a spare tie of the other value, ``spare_revision_tie_N``, within 2 um.
A metal-only change flips a bit by moving the bit's load from one tie to
the other, so software can tell the metal revisions apart. Release 1.3, a
new mask set with the drop rule of release 1.2.1 in its base layers, reads
``0x0_0001_0300``; the interface document lists every release's value.

The block carries 48 spare groups (``spare_g00`` to ``spare_g47``), 2,208
cells with an area of 308.6 um^2. Each group has 30 gates, ``BUFx2``,
``BUFx6f``, ``INVx4`` and ``HB4xp67``, eight ``DFFHQNx1`` behind a spare
``ICGx1`` whose enables are tied low, and two low and one high tie. Every
input sits on a tie, every output is open, and the combinational spares and
ties are dont_touch. In release 1.2 the spares are RVT and every logic cell
lies within 29.0 um of a complete group. From release 1.3 the groups stand
on 48 fixed sites that follow from the floorplan alone, and the kit is LVT
but for the delay cell and the ties, so that a fix of release 1.2.1's size
can close at 833 ps; on the placements of the 1.3 RTL every logic cell lies
within 32.7 um of a group. The spares are in the gate netlists and the
abstract's cell area like any other cell; the spare flops are on no scan
chain. ``doc/spares.rst`` lists each group's place and the revision ties,
generated by ``scripts/spare_table.tcl`` (``make spares-table``).
For a later fix, ``[frozen]`` can name the spares by the prefix
``spare_``.

Release 1.2.1
-------------

Release 1.2.1 is metal revision 1 of the same base (``runs/eco_drops.rst``).
For the SoC it changes the following.

* Software. A clear or readback packet that reaches the head of the input
  while a block is being received is dropped once five clear and readback
  packets were kept since the first beat of the block before it, and
  ``DROPS`` (``READ_REG`` 0x7) counts it, up to 15. The host rule is at most
  five clear and readback packets from the first beat of one block to the
  last beat of the next. The rule that release 1.2 stated, five per block,
  did not prevent the hang: two back-to-back blocks with five readbacks in
  the first and one in the second stop release 1.2's input until reset.
  Software can tell the revisions apart by ``REVISION``, ``0x0_0001_0200``
  for metal revision 0 and ``0x0_0001_0201`` for metal revision 1, and
  should read ``DROPS`` after a burst of readbacks.
* Masks. M1, M2, M3, M4, V1, V2 and V3 change; every other layer, the
  placement, the pins and the outline are those of release 1.2.
* Views. The LEF abstract and the pin table are those of release 1.2, byte
  for byte. The netlists, the SPEF and the GDS change. The port budgets
  are the same, but each mode's SDC now refers them to
  ``g_lane[1].u_lane/g_set[1].g_weight[0].weight[6]``'s clock pin in place
  of ``weight[8]``'s, the register nearest the mean arrival once the 11 new
  flops count among the sinks. The Liberty models move by less than 2 ps:

  ======  ==================  ==================  ================  ================
  Corner  Clock to output     Clock to output     Setup up to       Hold up to
          1.2 (ps)            1.2.1 (ps)          1.2, 1.2.1 (ps)   1.2, 1.2.1 (ps)
  ======  ==================  ==================  ================  ================
  SS      519.5 to 702.9      520.4 to 703.8      100.1, 101.9      270.0, 270.8
  TT      377.6 to 508.7      378.3 to 509.4      38.8, 40.0        207.4, 208.1
  FF      295.8 to 397.7      296.4 to 398.3      8.3, 9.1          168.1, 167.7
  ======  ==================  ==================  ================  ================

  The clock pin's load in the models rises from 13.12 to 13.14 fF.
* Test. The change adds 11 non-scan flops (spares ``spare_g24`` and
  ``spare_g25``); the scan chains are those of release 1.2.

Hand-off views
--------------

``make views`` writes the views of the block from the final database into
``build/cardigan_cpe/final/views/`` and checks them. No view is committed:
each is rebuilt from the checkout, and the figures below are those of the
release 1.2 run (``runs/release_1.2.rst``).

=============================  ==============================================
File                           Contents
=============================  ==============================================
``cardigan_cpe.gds``           layout with decap and fill, as the flow streams it (the
                               SRAMs as their abstract cells)
``cardigan_cpe.lef``           abstract, ``CLASS BLOCK``, the die outline
``cardigan_cpe.v``             gate netlist with the spares, without tap, decap and fill cells
``cardigan_cpe_pg.v``          the same netlist with ``VDD`` and ``VSS``
                               ports and every cell's supply pins connected
``cardigan_cpe_nominal.spef``  parasitics of the routed block
``cardigan_cpe_SS.lib``        timing model at SS, 0.63 V, 100 C (setup)
``cardigan_cpe_FF.lib``        timing model at FF, 0.77 V, 0 C (hold)
``cardigan_cpe_TT.lib``        timing model at TT, 0.70 V, 25 C
``cardigan_cpe_func.sdc``      functional constraints at 1 GHz, ``scan_en``
                               held at 0, written by ``write_sdc``
``cardigan_cpe_shift.sdc``     shift constraints at 200 MHz, ``scan_en`` free
                               with its 2.0 ns budget, written by ``write_sdc``
=============================  ==============================================

Abstract
~~~~~~~~

The abstract has the 151 signal pins where the layout has them, on M4 along
the west and east edges and on M5 along the south edge, and ``clk`` is
marked ``USE CLOCK``. ``VDD`` and ``VSS`` are pins on the M7 straps of the
free bands. The obstructions cover M1 to M6 whole. On M7 they cover each
free band and stop at the outer edge of its last track's wire, 32 nm (one
spacing) short of the first reserved track, so a fronthaul wire on track 64
or 95 of a band keeps legal spacing from the block. The reserved bands are
open over the whole height, and nothing is drawn on M8 or M9.

The abstract starts from ``write_abstract_lef -bloat_occupied_layers``,
which covers every layer that holds any shape of the block. That is what the
SoC should see on M1 to M6, where an opening would only let top-level wires
run beside the block's nets. Neither this option nor the default (each shape
bloated by ten pitches and merged) leaves the reserved bands open, because
the database carries the routing blockages that keep the block's own router
off them, and the tool copies those into the obstructions. The flow
therefore rewrites the M7 obstruction from the band positions in the
database and drops the implant layers that the tool also lists.

Timing models
~~~~~~~~~~~~~

Each model is written by ``write_timing_model`` in an OpenROAD session of
its own, with the libraries of that corner alone, the block's SPEF and the
func mode constraints (``scan_en`` held at 0). The tool takes the latest
clock-to-output arrival over every corner in a session, so with SS loaded
the FF model would carry the slow clock-to-output and hide hold at the top.
On a routed database a shared session gave the FF model a clock-to-output
189 to 280 ps later than a session of its own.

The sessions set ``cpe_sdc_no_drivers``, which leaves the port drivers out
of the constraints. The tool adds a driver's delay to every arc behind its
port, and the SoC's own driver would then be counted twice. On a routed
database the clock driver alone moved every arc by 25 to 29 ps at SS and by
10 to 11 ps at FF, and the data drivers lowered the hold constraints of the
inputs by 4 to 15 ps at SS and 2 to 7 ps at FF. The tool also sets port
delays, loads and derates aside while it works, so the arcs carry no OCV
derate, and the SoC applies its own.

A model contains:

* on ``clk``, the minimum and maximum clock insertion delay as clock tree
  path arcs, which the SoC's clock tree balances against;
* on every input, a scalar setup and hold constraint to the rising edge of
  ``clk``, measured at the pin;
* on every output, a clock-to-output arc from the rising edge of ``clk``,
  tabulated over the load;
* ``VDD`` and ``VSS`` as power and ground ``pg_pin`` groups, on the corner's
  nominal voltage.

Since the arcs are measured from the ``clk`` pin, they include the insertion
delay. ``make views`` prints a summary of each model. On the final database
of the release 1.2 run it gave:

=========================================  ==============  ==============  ==============
Figure (ps)                                SS              FF              TT
=========================================  ==============  ==============  ==============
clock-to-output, every output              519.5 to 702.9  295.8 to 397.7  377.6 to 508.7
largest setup constraint of an input       100.1           8.3             38.8
largest hold constraint of an input        270.0           168.1           207.4
=========================================  ==============  ==============  ==============

No path from a port passes through an SRAM, so the arcs do not rest on the
typical-only SRAM timing. The SRAM clock pins enter the insertion delay with
the capacitance of their typical views. The models hold the functional mode
only, and scan shift at the top is timed on the netlist and SPEF.

Parasitics and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~

The SPEF is the finishing stage's own extraction with the platform's rules,
which have one nominal corner. The same file is read at SS, FF and TT.

``cardigan_cpe_func.sdc`` is written by ``write_sdc`` after the func mode
constraints are applied to the final database with the SPEF loaded at SS and
FF, and ``cardigan_cpe_shift.sdc`` the same way after the shift mode's are
applied over them with the case analysis on ``scan_en`` taken off. Both are
flat, so they need neither the block's Tcl nor the sign-off package.
Each port budget names the register that the mean-arrival rule picks (the
``-reference_pin`` of ``set_input_delay`` and ``set_output_delay``), and the
drivers, loads, OCV derates and the 10% on the SRAMs are those of the
specification (plan, section Clocks and modes). The SRAM derates appear twice
because the session reads the SRAM libraries once for each corner.

Checks
~~~~~~

The ``views`` target ends with a check of the views against the final
database. Every view must be present and not empty. The LEF and both
netlists must have exactly the database's ports (``VDD`` and ``VSS`` only in
the LEF and the power netlist), the LEF pins must keep their direction and
layer, and the LEF must cover M1 to M7, nothing above, and none of the
reserved M7 tracks, which the check finds from the database's track grid. Each model must read back in OpenSTA and have every
signal port as a pin with its direction, ``VDD`` and ``VSS`` as ``pg_pin``
groups and ``clk`` as its one clock pin. The SPEF must name the design and
all its ports, and the SDC must hold the 1 GHz ``clk`` and ``scan_en`` at 0.
``make check-views-bad`` runs the same check on a damaged copy (a pin
removed from the LEF, a reserved band covered, the clock flag removed at SS,
an empty TT model, a port renamed in the netlist, a tap cell kept in the
power netlist, no SPEF) and fails unless each fault is reported.

What was not checked
--------------------

* The SRAM views are abstract and typical only. Their timing at SS and FF is
  the typical view with a 10% derate, the paths through them are estimates,
  and so are the power and IR figures, which take the macros' power from
  their Liberty views.
* The kit has no antenna rules, so no antenna check was made.
* The kit has no LVS deck: sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device. The SRAMs were taken as their LEF
  pins in DRC and LVS.
* The DRC deck ran on a sample of 94 of the die's 468 windows, and 51,810
  markers in 15 rules that stock blocks break too were not judged.
* The equivalence and RTL comparisons hold ``scan_en`` at 0. The chains were
  checked by a shift simulation of the final netlist, eight chains of 1,850
  or 1,851 flops end to end, not by ATPG; no fault coverage is claimed.
* The timing models hold the functional mode only. Scan shift at the top is
  to be timed on the netlist and SPEF with ``cardigan_cpe_shift.sdc``.
* Setup at SS has +4.9 ps and hold at FF +4.9 ps at sign-off: little in hand
  for the top level's own OCV and for hold inside a larger flat timing run.
* The decap figure is an estimate from typical views and the abstract SRAM
  views, with no dynamic analysis of the droop.
* Release 1.2.1 used two of the 48 spare groups and the spare tie of
  revision bit 0; 46 groups are untouched, and every logic cell still lies
  within 29.0 um of one.
