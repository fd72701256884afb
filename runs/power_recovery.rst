Power recovery: SRAM clocks gated by their accesses
===================================================

Release 1.0 drew 70.75 mW at TT on the sustained workload, as sign-off's
power group reads it. Of that, 20.80 mW are the specification's fixed macro
powers, which the configuration adds to each instance, and 49.95 mW come
from the final netlist's own activity. Split by ``scripts/power_table.py``,
26.90 mW of those 49.95 mW were the ten SRAM clock pins. Every figure here
rests on the kit's abstract, typical-only SRAM views, so all are estimates.

The "before" run is the release 1.0 run of commit ``f1b40b5``
(``runs/release_1.0.rst``). The "after" run is the release 1.1 run of
commit ``9db0107`` (``runs/release_1.1.rst``). The closure run of the same
commit in the working build gave the same figures to the last digit.

Cause
-----

The macro views charge the clock pin 1.345 pJ at every rising and every
falling edge, with no condition on the enable:

.. code-block:: text

   pin(clk)  capacitance : 0.025;  clock : true;
     internal_power() rise_power ... values ("1.345, 1.345")
                      fall_power ... values ("1.345, 1.345")

At 1.0 GHz that is 2.69 mW a pin. All ten pins hung on the free-running
tree, so sign-off's ``power/instances.tsv`` gave each bank 2.82 mW, 2.69 mW
of it internal power:

.. code-block:: text

   g_lane[0].u_lane/g_macro[0].u_history/u_macro  fakeram_256x64  0.002693  1.93e-06  0.000129  0.002824

The own macro clock check, run on the 1.0 RTL with the workload, counted
the accesses against the edges. A bank is read and written once in each
24-cycle slot, plus the 256 writes of the zero sweep, and the delay line
moves on the transform's step:

====================  =======  ===========  ==========  ==========  ==========
Macro pin             Cycles   Edges (1.0)  Accesses    Reads       Writes
====================  =======  ===========  ==========  ==========  ==========
each history bank     50,049   50,049       4,352       2,048       2,304
each weight bank      50,049   50,049       4,352 to    2,048 to    2,304
                                            4,353       2,049
delay line ``rclk``   50,049   50,049       36,274      36,274
delay line ``wclk``   50,049   50,049       36,274                  36,274
====================  =======  ===========  ==========  ==========  ==========

The bank writes are the 2,048 write-backs and the 256 sweep writes, and the
reads are 2,048 slot reads and one readback in lanes 0 and 3. So 91.3% of
the bank clock edges and 27.5% of the delay line's did no work.

The transform advances in 72.5% of the cycles, not about a third: the
input arrives in 34% of the cycles, and the rest are the steps with zero
samples that push each block's bins out, since blocks come apart in this
workload.

Changes
-------

1. One clock gate for each macro clock pin, inside the wrapper, opened by
   the port's enable (commit ``b4549b1``, specification section Macro
   clocking). The enables already include the stall. The RTL bench passes
   unchanged. On the workload the own check now counts 4,352 or 4,353 edges
   at each bank (8.70% of the cycles) and 36,274 at each delay-line pin
   (72.48%), with no edge without an access and no access without an edge.
2. The clock tree takes the gates off before it is built, places each
   beside its macro's pin, sizes it to ``ICGx4`` and hangs it where the
   macro clock meets its launching registers (commit ``a37ff0f``). The first
   try kept ``ICGx1``, which took 193 ps into the 25 fF pin and landed the
   macro clocks 96 ps after their launching registers:

   .. code-block:: text

      cts: g_lane\[0\].u_lane/g_macro\[0\].u_history/u_macro/clk ... 0 buffers, gate 193.0 ps, clock 523.2 ps, launching registers 426.7 ps

   With ``ICGx4`` and trunk nets among the candidates the gate takes 75 to
   81 ps and the macro clocks land 5 to 23 ps after their launching
   registers:

   .. code-block:: text

      cts: g_lane\[1\].u_lane/g_macro\[0\].u_history/u_macro/clk ... on clknet_leaf_55_clk, 16.2 um away, 0 buffers, gate 81.1 ps, clock 422.4 ps, launching registers 427.1 ps
      cts: u_idft/u_line/u_macro/rclk ... 38.2 um away, 0 buffers, gate 76.3 ps, clock 453.6 ps, launching registers 434.7 ps

Result
------

Sign-off's power group on the final database of each run, workload at TT:

.. code-block:: text

   release 1.0:  total: 70.75 mW on the run test=workload, mode func, corner TT
   release 1.1:  total: 49.33 mW on the run test=workload, mode func, corner TT

=====================================  ==========  ==========  ==========
Power at TT, workload (mW)             1.0         1.1         Change
=====================================  ==========  ==========  ==========
total, as sign-off reports it          70.75       49.33       -21.42
fixed macro power (configuration)      20.80       20.80       0
macros' own power (Liberty views)      28.12       6.99        -21.13
of it, the ten clock pins              26.90       5.77        -21.13
each bank                              2.82        0.37        -2.45
delay line                             5.52        4.04        -1.48
clock tree buffers and inverters       6.22        5.91        -0.31
clock gates                            0.21        0.24        +0.03
flops                                  4.33        4.32        -0.01
combinational                          11.07       11.06       -0.01
=====================================  ==========  ==========  ==========

==============  ============  ============  ============  ============
Unit            Macros 1.0    Macros 1.1    Logic 1.0     Logic 1.1
==============  ============  ============  ============  ============
transform       5.52          4.04          9.35          9.39
each lane       5.65          0.74          1.55 to 2.15  1.47 to 2.11
tap selector                                0.96          0.94
normalization                               0.47          0.44
reduction                                   0.58          0.56
sequencer                                   0.46          0.46
ingress                                     0.18          0.20
egress                                      0.14          0.12
top level                                   2.12          2.16
==============  ============  ============  ============  ============

Logic here is flops, clock gates, clock tree and combinational cells, and
the unit columns leave out the fixed macro power. The full tables of both
runs come from ``python3 scripts/power_table.py build/signoff/cardigan_cpe``.
The power target of at most 52.0 mW is met with 2.67 mW in hand, and each
bank's own Liberty power of 0.37 mW is under its 0.6 mW bar. The static IR
drop fell from 1.27% to 0.98% on VDD and from 1.06% to 0.81% on VSS, still
at the delay line.

The ten gates cost 0.03 mW together, and the clock tree lost 0.31 mW, as the
macro pins left the free tree's leaves.

What was looked at and not changed
----------------------------------

The macros' data, address and enable pins cost 0.07 mW in all nine views
(internal and switching power of the pins), so holding them steady between
accesses could save at most that, plus part of the hold buffers' switching
on those nets. The bank addresses already hold between accesses (one to
three changes outside an access in the workload). The history banks' write
data changes in 5,000 to 7,900 cycles without an access, because the default
branch of the bank-port logic drives the write-back set's registers, which
shift at the forecasts. Holding it would need a new term on 512 write data
bits in each lane's bank path, which has hold buffers on every pin, for a
saving of a few hundredths of a milliwatt, so it was not done.

In the transform nothing is clocked without work. Every pipeline register's
D pin toggles exactly as often as its Q pin, so no register captures a value
it already holds, and the combinational power (5.66 mW) sits in the general
multiplier (2.25 mW), the two W8 rotations (1.39 mW) and the butterflies.
The one candidate left is the delay line's accesses in the empty frames that
flush a block's bins out. Those frames carry only zeros, and about 78 of
every 142 steps are spent on them in this workload. Dropping their writes
and the reads that only return zeros would save an estimated 1.7 mW of
macro clock power, but the enables then depend on the frame records at the
input and in the middle with their boundary offsets, and the read skid
buffer and the ``line_one_read`` assertion assume a read at every step. It
is left for a later release, with its estimate.

Not checked
-----------

The figures rest on typical-only abstract views, and a real macro spends
much of its energy on the accesses, which gating keeps. The activity comes
from a simulation without cell delays, so glitch power is left out. The
bench holds ``scan_en`` at 0, so the gates' behaviour in shift is covered
only by the scan shift check, which shifts every chain.
