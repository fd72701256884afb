Cardigan-CPE specification
==========================

Cardigan-CPE predicts the uplink channel of every scheduled user one to four
sounding periods ahead. Each sounding occasion brings 64 frequency-domain
estimates per user and antenna port. We turn them into a delay profile with a
64-point inverse DFT, keep up to eight strong delay taps per port, and run an
order-8 complex NLMS predictor on the time series of every tap. The block is
one flat ASAP7 partition, ``cardigan_cpe``, with one clock, ``clk``, at
1.0 GHz. Ports, packets, registers and bank words are specified in the
interface document.

Data flow
---------

Estimates enter on the west edge and flow east.

================  ===================  ============================================================
Unit              Module               Function
================  ===================  ============================================================
Ingress           ``cpe_ingress``      input skid buffer, block framing, configuration packets,
                                       settings and reselect marks, registers, command queue
Transform         ``cpe_idft``         64-point inverse DFT, radix-2^3 single-path delay
                                       feedback, block admission
Tap selector      ``cpe_tap_select``   bin rounding and power, strongest eight bins, ping-pong
                                       profile buffer, block descriptors
Sequencer         ``cpe_sequencer``    slot grid and per-slot decisions, clear flags, readbacks,
                                       reply order, ``init_done``
Normalization     ``cpe_norm``         energy and innovation power, step size, update operand g
Reduction         ``cpe_reduce``       sum of the lane partials, rounding, error, forecasts,
                                       output beat register
Lane (x LANES)    ``cpe_lane``         two history positions of every stream and their banks,
                                       one complex multiplier, weight update, forecast shift,
                                       bank sweep
Egress            ``cpe_egress``       output FIFO, stall request, AXI4-Stream master
================  ===================  ============================================================

SRAMs, clock gates and the reset registers sit behind wrappers:
``cpe_sram_256x64`` (``fakeram_256x64``), ``cpe_sram_32x46``
(``fakeregfile_32x46``, two-port) and ``cpe_clock_gate`` (``ICGx1`` cell). The
one kit cell that the RTL instantiates outside a wrapper is the tie cell. The
ingress instantiates eight of them, ``TIELOx1`` for a 0 and ``TIEHIx1`` for a
1, one for each metal revision bit of the ``REVISION`` register, so that each
bit is a cell of its own that a metal-only change can reconnect.

Number formats
--------------

All arithmetic is on two's complement integers. Two operations recur.

``rnd(v, n)``
    v divided by 2^n, rounded to nearest with ties away from zero:
    ``sign(v) * floor((|v| + 2^(n-1)) / 2^n)`` for n > 0, and v for n = 0.

``sat(v, b)``
    v clamped to the b-bit signed range [-2^(b-1), 2^(b-1) - 1].

Complex values are pairs (re, im), each component treated alone. A product of
two complex numbers is formed exactly and rounded once per component.

=====================  ======  ================================================
Quantity               Bits    Format
=====================  ======  ================================================
input estimate         16      Q1.15
transform rail         23      integer, sample units of the input
profile bin, sample    12      integer
weight                 16      Q2.14
prediction y           14      integer
error e                14      integer
update operand g       18      integer, one weight LSB per sample unit is 2^12
forecast output        16      integer with four fraction bits
twiddle                16      Q2.14
window energy E        32      unsigned, sum of squared sample magnitudes
innovation power P     16      unsigned, scaled by 2^-4
base step              16      unsigned Q0.16
threshold              16      unsigned Q0.16
energy floor           24      unsigned, squared sample units
=====================  ======  ================================================

Transform
---------

The transform computes, for each well-formed block of inputs x[n],

    X[k] = sum over n of x[n] * exp(+j 2 pi n k / 64)

without the 1/64 factor, as the radix-2^3 decimation-in-frequency flow graph
below. Its rounding points define the result bit for bit.

Write the array as a[p], p = 0 to 63 with bits p5 (most significant) to p0,
and load a[n] = x[n] sign-extended to 23 bits. Stage s (1 to 6) pairs a[p]
with a[p + 2^(6-s)] for every p whose bit p(6-s) is 0, and replaces them by
``sat(u + v, 23)`` and ``sat(u - v, 23)``. After some stages every element is
multiplied by a twiddle that depends on its index:

========  ===============================================  ======================
After     Exponent e (the factor is W^e, W = e^(j2pi/64))  Kind
========  ===============================================  ======================
stage 1   16 * p5 * p4                                     trivial (j)
stage 2   8 * p3 * (p5 + 2 p4)                             constant (W8)
stage 3   (4 p2 + 2 p1 + p0) * (p5 + 2 p4 + 4 p3)          general
stage 4   16 * p2 * p1                                     trivial (j)
stage 5   8 * p0 * (p2 + 2 p1)                             constant (W8)
========  ===============================================  ======================

A factor with e = 0 leaves the element unchanged. A factor of j maps (r, i)
to (sat(-i, 23), r). Every other factor is applied as

    re = sat(rnd(r*c - i*s, 14), 23), im = sat(rnd(r*s + i*c, 14), 23)

with (c, s) = (TWC[e], TWS[e]) from the twiddle table, where
TWC[e] = rnd-to-nearest of 2^14 cos(2 pi e / 64) and TWS[e] that of
2^14 sin(2 pi e / 64), ties away from zero (no entry is a tie). After stage 6,
a[p] holds X[bitrev6(p)], and the transform emits the bins in the order
p = 0 to 63.

In hardware the stages are single-path delay feedback butterflies with delay
lines of 32, 16, 8, 4, 2 and 1 samples. The 32-sample line is the two-port
32x46 macro, and the others are flip-flops. The j factors are swaps, the two
W8 factors use constant multipliers with two pipeline stages each, and the
general factor uses the one complex multiplier, with three stages, fed by a
counter-indexed twiddle table. Every register of the pipeline moves on one
step signal.

Tap selection
-------------

The selector turns each bin into a profile sample

    b = (sat(rnd(X.re, 10), 12), sat(rnd(X.im, 10), 12))

with power ``pw = b.re^2 + b.im^2`` (24 bits unsigned), and writes b at its
natural index into the block's half of the profile buffer.

Bins rank by power, and between equal powers the lower delay bin ranks
higher. On a reselect block the selector keeps the eight highest-ranked bins
and then drops every kept bin with ``pw * 2^16 < threshold * peak``, where
peak is the highest power of the block and threshold is the block's snapshot.
The fraction is of the peak power, and a bin exactly at it is kept.
The remaining bins, sorted by ascending delay, become taps 0 to n-1 of the
(user, port), and taps n to 7 become not valid. Because the rank is a total
order on (power, delay), the result does not depend on the bit-reversed
arrival order. For example, an all-zero block has peak 0, every bin passes the
threshold, and its taps are bins 0 to 7.

On a block without a reselect the tap positions stay as they are, and each
stream reads its tap from the stored tap field (lane 3's spare field at four
lanes).

Predictor
---------

Stream s has a history x[0..7] of 12-bit complex samples (x[0] newest), eight
Q2.14 complex weights w[0..7], a window energy E, an innovation power P and a
tap index with its valid bit. In each slot of a stream whose tap is valid, h
is the profile sample at the stream's tap index, and the stream does the
following.

1. Prediction. ``acc = sum over p of conj(w[p]) * x[p]``, exactly.
   ``y = sat(rnd(acc, 14), 14)`` and ``e = sat(h - y, 14)``.
2. Step. The normalization unit forms mu_m from E and P (see
   `Normalization`_) and the update operand
   ``g = sat(shift(mu_m * conj(e), s - 12), 18)``, where s is the position of
   the leading one of D = max(E + floor, 1), and ``shift(v, n)`` is
   ``rnd(v, n)`` for n > 0 and ``v * 2^-n`` for n <= 0.
3. Update. ``w'[p] = sat(w[p] + rnd(g * x[p], 12), 16)`` per component, for
   every p.
4. History. ``x' = [h, x[0], ..., x[6]]``, and
   ``E' = E + |h|^2 - |x[7]|^2``, exactly.
5. Innovation power. ``q = min(65535, rnd(|e|^2, 4))`` and
   ``P' = P + rnd(q - P, 3)``.
6. Forecasts. With z = x', for k = 1 to 4:
   ``acc_k = sum over p of conj(w'[p]) * z[p]``,
   ``out_k = sat(rnd(acc_k, 10), 16)`` is sent, and
   ``f_k = sat(rnd(acc_k, 14), 12)`` is shifted in, ``z = [f_k, z[0], ..., z[6]]``.
7. Write-back. History x', weights w', E', P' and the tap are stored.

The weight clear and the reselect change what the slot reads, never what it
computes.

* A stream with a clear pending reads zero weights in place of its weight
  words. History, E, P and the tap are kept. The flag is then consumed.
* On a reselect block, a stream whose new (valid, index) differs from the
  stored one reads zero history, weights, E and P, and stores the new tap. The
  whole pair is compared, with the index of a tap that is not valid taken as
  0, and such a tap is stored as valid 0, index 0. A stream that becomes not
  valid stores zeros and that tap, sends nothing and keeps any clear pending.
* A stream whose tap is not valid, and stays so, sends nothing, stores
  nothing and keeps any clear pending.

Normalization
-------------

The step is mu = base x F(P) / (E + floor), formed as follows.

1. ``i = min(15, bitlength(P))`` and ``stepq = rnd(base * FACTOR[i], 8)``,
   where FACTOR[i] is 64 + 64i/15 rounded to nearest, so FACTOR runs from
   64 (0.5) to 128 (1.0) in Q1.7.
2. ``D = max(E + floor, 1)``, s = bitlength(D) - 1, and m is the six bits
   below the leading one of D (``(D >> (s-6)) & 63`` for s >= 6, and
   ``(D << (6-s)) & 63`` otherwise).
3. ``mu_m = rnd(stepq * RECIP[m], 16)`` with
   ``RECIP[m] = rnd-to-nearest of 2^22 / (129 + 2m)``.

mu_m / 2^(14+s) approximates mu / D, so the update in step 3 of the predictor
equals 2^14 mu conj(e) x / D in weight units. The reference model gives the
exact FACTOR, RECIP and twiddle tables, and the RTL takes them from the
package that the model writes.

Front end
---------

Beats land in a two-entry skid buffer behind the registered
``s_axis_tready``. The ready register is loaded high when ``init_done`` is
high, neither reset stage is asserted, and the buffer will hold fewer than two
beats after that edge. We handle the head of the buffer in input order. An
estimate leaves when the transform takes it, and a configuration beat is
parsed in place. A packet that needs the four-entry command queue (``CLEAR``,
``READ_REG``, ``READ_BANK``) waits at the head while the queue is full, so
``s_axis_tready`` falls once the buffer behind it fills.

A block starts at a frame boundary of the transform when its first beat is at
the head of the buffer and a profile half is free in that cycle. The half is
reserved from that step on, the lower-numbered free half first. The transform
then takes one beat per step and holds while the next beat is missing. After
the block's last beat it steps with zero samples until the bins are out. At a
boundary with no block ready and bins of an earlier block still in flight, it
steps an empty frame. Once nothing is in flight the element counters return
to the frame boundary at once, so an isolated block never waits for a frame
to end. Note that while a block is being received the transform steps only on
its beats, so bins of an earlier block still in flight wait for them. For
example, when a block follows directly, the last 14 bins of the block ahead
leave only after that block's last beat.

Discarded blocks pass through the transform and the selector like any other,
and their descriptor carries the discard flag. A well-formed block's half is
freed by the sequencer's release, once the block's last slot has fetched its
sample. A discarded block's half is freed when its descriptor is handed over.
At most two blocks hold halves.

A command's tag counts every block whose first beat has gone to the
transform, a block still in progress included. ``BLOCKS`` and ``DISCARDS`` change at each block's end. A block
consumes the reselect mark of its (user, port) at its first beat, and a
discarded block returns the mark at its end, ORed with any mark set since.

Release 1.3 drops a clear or readback packet that would stop the input, a
rule that release 1.2.1 made in metal on the 1.2 mask set. Such a packet waits for every block ahead of it, and while a
block is being received the transform steps only on that block's beats, so a
packet inside a block can wait for the beats of the block behind it. With
the queue and the sequencer's command register full, the next packet would
wait at the head of the skid buffer in front of those beats for good. The
ingress therefore keeps two counts of the clear and readback packets that it
has kept: those since the first beat of the latest block, and those since
the first beat of the block before it (the window). At each block's first
beat, discarded blocks included, the window takes the first count and the
first count restarts at zero. A clear or readback packet that reaches the
head while a block is being received (a nonzero beat count) is dropped when
the window holds five or more. It is popped without waiting for room in the
queue, acts on nothing, sends no reply and adds one to ``DROPS``, which
saturates at 15. Packets between blocks are counted but never dropped,
since the transform then flushes the block ahead. The first block after
reset has no block before it, so its window starts at its own first beat
and the packets ahead of it, which wait for no block, are not counted. A
drop thus follows from the input order alone, and the model gives it
bit-exact. Both counts saturate at five and ``DROPS`` at 15. The counts
sit behind a clock gate that a block's first beat or a kept packet opens,
and ``DROPS`` behind one that a drop opens. Release 1.2 has no counts and stops the input instead;
release 1.2.1 drops the same packets with counts in Johnson code on spare
flops off the scan chains, where release 1.3 has binary counts on scan
flops.

During a stall the parser, the transform and the selector hold. The skid
buffer's input side, ``s_axis_tready`` and the command queue keep running.
The drop waits for the stall like every configuration packet.

Without a stall the front end has these latencies.

==============================================================  ============
Step                                                            Edges
==============================================================  ============
beat accepted at the port to the transform input register       1 at least
input register to bin register (15 registers, 63 line samples)  78
bin register to the profile buffer                              2
last bin in the bin register to ``block_valid``                 10
last beat accepted to ``block_valid``                           89
first beat accepted to ``block_valid``, beats back to back      152
==============================================================  ============

Delay line accesses
-------------------

The 32-sample line of stage 1 is the two-port macro. It is read two steps
ahead into a register and written one step behind from a register. With
element i of a frame in the input register, a step writes element i-1 at
address i-1 and reads address i+2 for element i+2, both modulo 32. In the
first half of a frame an element is written as it arrives, and the read
returns the difference that the frame before left at that address. In the
second half the read returns element i-32 of the same frame, and the
difference takes its place. So element n of a frame is written at index n+1
and read back at index n+30, modulo 64, and the reads at index 0 to 29 and
the write at index 0 belong to the frame before.

A frame that no block entered carries only zero samples. It writes zeros in
its first half, reads them back in its second half and writes zero
differences, which the next frame reads in its first half. None of these
accesses is needed, so the line skips them as follows. The first-half reads
of such a frame are still made, because they return the differences of the
frame before, which may hold a block.

========  ================================  ================================
Index     Write skipped when                Read skipped when
========  ================================  ================================
0         the frame before had no block     the frame before had no block
1 to 29   this frame has no block           the frame before had no block
30 to 63  this frame has no block           this frame has no block
========  ================================  ================================

A read is skipped exactly when the write of its word was skipped, so a line
written at every step would return zero there. The wrapper answers a skipped
read with zero in the cycle in which the macro would deliver the word, and
keeps zero on its output until the next read, as the macro's output keeps
the word it read last. The read skid buffer therefore still receives one
word for every step, and it queues and drains them as before. Apart from the
first block after a reset, described below, every register of the transform
holds the same value in every cycle as with a line accessed at every step.

A restart comes only when neither the frame at the input nor the frame
before it has a block, and that frame before has run to its end, because the
frame after a restart always holds a block. Every word of the line is then
zero. A restart keeps both frame flags, so the step that starts the next
block skips its read and write, and that block's first-half reads return
zero. After a reset the line holds unknown words or those of an earlier
block, so the frame ahead of the first block counts as one with a block and
its accesses are made. Those reads feed only bins of that empty frame, which
leave with ``bin_valid`` low, so after a reset in mid-traffic they may see
older words than a line accessed at every step, with no effect on any
output.

The flags of the frame at the input and of the frame before, and the read
and write flags of the next step, are registers loaded with the element
counters and held by the stall. Each port's enable is the step and one of
those registers. In the workload a block that arrives alone takes 142 steps,
64 with its beats and 78 to push its bins out, and each port is accessed in
64 of them.

Schedule
--------

The sequencer starts stream slots on a fixed grid of 96 / LANES cycles, 24 at
four lanes, counted in active cycles from reset. A slot that is not ready at
a grid point waits for the next one, because the reservation table keeps the
passes apart only modulo 24, not for every larger gap. A block has eight
slots, taps 0 to 7 in order, whether or not each tap is valid, and a
discarded block has none. Each lane has one complex multiplier with two
pipeline stages and makes six passes of two products per slot: prediction P,
update U and forecasts F1 to F4. Forecasts come back from the spine to lane 0
every R = 9 cycles, which gives this fixed reservation table, in cycles after
the bank read modulo 24.

=========================  ======  ======  ======  ======  ======  ======
Pass                       P       U       F1      F2      F3      F4
=========================  ======  ======  ======  ======  ======  ======
issue, cycles after read   1, 2    11, 12  19, 20  28, 29  37, 38  46, 47
modulo 24                  1, 2    11, 12  19, 20  4, 5    13, 14  22, 23
=========================  ======  ======  ======  ======  ======  ======

No two passes of up to three streams in flight meet on a multiplier or on a
reduction adder level. The RTL asserts this every cycle.

Slot timing
~~~~~~~~~~~

The tables give the edge at which each step's register loads, counted from
the slot's bank read at edge 0. The sequencer decides a slot in cycle -3, the
cycle that ends at edge -2. A pass that issues at edge c has its operands
selected in the cycle before and loaded into the multiplier's operand
register at edge c, and the multiplier's two stages follow at c+1 and c+2.

==============================================================  ==============  ==============
Slot start and stream state                                     Four lanes      Two lanes
==============================================================  ==============  ==============
slot start register and slot record, clear flag cleared         -2              -2
lane token                                                      -1              -1
history and weight bank read                                    0               0
read data in a lane register set                                1               1
E, P, tap and x[7] at the spine                                 2               2
slot flags, profile request, clear flag restored                3               3
flags in the lanes, D and FACTOR[i], profile sample register    4               4
h at the spine, s and m, base x FACTOR in carry-save form       5               5
zeroed weights (clear) or history and weights (reselect)        5               7
stepq and RECIP[m]                                              6               6
stepq x RECIP in carry-save form                                7               7
mu_m and the shift amounts, new energy E'                       8               8
==============================================================  ==============  ==============

==============================================================  ==============  ==============
Prediction, update and write-back                               Four lanes      Two lanes
==============================================================  ==============  ==============
P operands, the first straight from the bank                    1, 2            1 to 4
lane partial sum, in multiplier stage 2                         4               6
spine receive register, zero for a slot with zero weights       5               7
reduction adder levels 1 and 2                                  6, 7            8, 9
error e                                                         8               10
g before its shift, the carry-save pair added                   9               11
g at the spine                                                  10              12
U operands, g straight from the spine                           11, 12          13 to 16
U products                                                      13, 14          15 to 18
selected weight and low half of the update in the update stage  14, 15          none
new weights                                                     15, 16          16 to 19
new innovation power P'                                         12              14
history shift, lane 0 takes h                                   13              17
spare fields for the write in the lanes                         14              18
history and weight bank write                                   17              20
==============================================================  ==============  ==============

==============================================================  ==============  ==============
Forecasts                                                       Four lanes      Two lanes
==============================================================  ==============  ==============
F1, F2, F3, F4 operands                                         19, 28, 37, 46  20, 31, 42, 53
F1 lane partial sum                                             22              25
F1 spine receive                                                23              26
F1 adder levels 1 and 2                                         24, 25          27, 28
F1 rounded (fed-back sample and output value)                   26              29
F1 sample in lane 0's return register                           27              30
shift, first F2 operand from the shift input                    28              31
forecast beat 0 (F1, F2) in the output register                 36              41
forecast beat 1 (F3, F4) in the output register                 54              63
==============================================================  ==============  ==============

Each forecast round trip repeats the F1 steps R cycles later. A beat enters
the egress FIFO one edge after the output register and reaches
``m_axis_tdata`` one edge after that at the earliest.

At four lanes the weight update has a register of its own, the update
stage. The adder for ``w + rnd(g x, 12)`` is split at bit 10. The tag
decode, the weight select, the rounding and the low ten bits come before
the register, and the high bits, the saturation and the weight register's
load select after it. This splits the path from the product register to
the weights into two parts of about equal depth for the 1.2 GHz grade, and
it moves the new weights and the bank write one edge later. No issue cycle,
adder level or output cycle moves, because the stage is inside the lane and
the F1 operands load at edges 19 and 20, after both new weights. At two
lanes the write already lands at edge 20, so that build has no update
stage.

The RTL asserts that every write-back lands at its edge in the table, within
20 active (not stalled) cycles of its read, and after the last weight update
of its slot.

Each lane holds a slot in one of two register sets, because a slot's
forecasts still run when the next slot reads its banks. Each set steps
through the table by its own age counter. The forecast recursion is a shift
along the chain 0, 1, 2, 3. Every lane sends the oldest position of both its
register sets to the next lane, and the select between them is made at the
receiving end. Lane 0 takes h from the spine's sample register at the history
shift, and each fed-back forecast from its one return register.

Ordering, clear and readback
----------------------------

The ingress tags every command (clear or readback) with the number of blocks
started ahead of it, modulo 16. The sequencer holds one command in its own
register, which keeps taking commands from the queue during a stall.

* A block's first slot, or the retirement of a discarded block, waits while
  the command register holds a command with the block's tag, and while that
  register is empty but the queue is not.
* A clear is applied once every slot of the blocks ahead of it has been
  decided. It sets the clear flags of the user's 32 streams, or of all 256.
* A stream's clear flag is read and cleared when its slot is decided, and
  restored at edge 3 if the stream is not valid after the slot.
* A register or bank readback issues once every slot of the blocks ahead of
  it has been decided, no slot is still before its write edge (edge 17 at
  four lanes, 20 at two), and the reply register is free.
* A reply is pushed after the forecast beats that were still due when it
  issued, and a forecast beat due in the same cycle goes first.
* A bank number of 2 x LANES or more, and a weight read with a clear pending,
  give a zero reply without a bank access.

A readback issued at edge a requests its lane at a+1 and reads the bank at
a+2. The word reaches the lane's readback register at a+3 and the reply
register at a+4. The sequencer holds a readback while any slot lies between
its decision and its write edge, so this window moves with the write edge,
and the bank read at a+2 comes at least three edges after the write of any
slot ahead. The lanes assert that no readback reads a bank before a slot's
write. Since a readback takes its bank only while no slot is before its
write, bank conflicts never arise, and the schedule never waits for a
readback inside a block.

Stall
-----

The global stall is registered. The egress raises its request when the FIFO
count after an edge reaches seven of its eight entries. Every unit registers
the request into its own stall register (one copy per unit, kept through
synthesis), which holds every pipeline register, clock gate and SRAM chip
enable of the unit in the next cycle. Because the units take the request one
edge after it rises, the core can push one more beat in the cycle between,
and the eighth entry holds it. The egress ignores pushes in stalled cycles,
so the core's output register simply holds its beat until the stall ends.

These registers keep running during a stall, each behind its own gate or
enable without the stall.

====================  =============================================================
Unit                  Registers
====================  =============================================================
every unit            stall register and stage-2 reset register
ingress               ``s_axis_tready``, the skid buffer's input side and count, the
                      command queue
sequencer             command register, reply register (its own enables, though it
                      changes only in active cycles)
SRAM wrappers         read skid buffers
egress                FIFO read side and count, output register, ``m_axis_tvalid``
====================  =============================================================

The descriptor handshake between the tap selector and the sequencer includes
the stall on both sides.

Reset
-----

``rst_n`` is synchronous and active low. Stage 1 is one register in the top,
fed by the inverted ``rst_n``. Every unit registers it again into its own
stage-2 reset register, kept through synthesis, and resets its control
registers from that. Datapath registers have no reset. The port handshake
registers ``s_axis_tready`` and ``m_axis_tvalid`` take ``rst_n`` itself as
well as both stages, so they reset at the edge that samples ``rst_n`` low.
``m_axis_tvalid`` then stays low while stage 2 clears the egress FIFO. The
egress output register's control bits, ``m_axis_tlast`` and
``m_axis_tuser``, reset with ``m_axis_tvalid``, so that no control output is
unknown after reset. ``m_axis_tdata`` has no reset. Clock
gates are forced open while stage 2 is asserted, except the macro clock
gates, the read skid entries and the delay line's zero answer, which hold no
reset state.

Let edge r be the first rising edge at which ``rst_n`` is sampled low, and
edge q the first after it at which ``rst_n`` is sampled high.

* Transfers on either port can complete up to and including edge r, and
  none completes from edge r+1 until reset ends. An input beat accepted at
  edge r is discarded by the reset.
* Every control register is in its reset state after edge r+2. The minimum
  reset length is therefore one cycle: ``rst_n`` low at a single edge.
* After release each lane writes zero to every word of its two banks with its
  own address counter, word 0 at edge q+2 and word 255 at edge q+257. The
  sequencer runs an identical counter and raises ``init_done`` after edge
  q+257, so ``s_axis_tready`` is high after edge q+258 and the first input
  transfer can complete at edge q+259. ``m_axis_tvalid`` stays low until a
  forecast or reply is ready.

Clock gating
------------

Every register group with an enable sits behind a ``cpe_clock_gate`` whose
enable includes the stall, except the stall-exempt registers listed in
`Stall`_. Its test enable is ``scan_en``, so every flop
shifts in scan mode. At least 85% of the flops are behind gates.

A gate's clock leads its registers, so at 833 ps the longest enables are
shortened without moving the cycle in which a gate opens. The decodes of
the transform's counters and of the ingress's beat count come from
registers loaded with the counters, the tap list ranks the next bin a cycle
ahead in registers held by the stall, and the egress output register's
enable takes ``m_axis_tready`` in its last cell, the FIFO state from two
registers loaded with its next count. Port terms, skid buffer terms, the
stall and the reset enter last. Each changed enable is asserted equal to
its direct form in every cycle after the first reset (R13-6, R13-7).

Macro clocking
--------------

Each SRAM clock pin has a clock gate of its own inside the macro's wrapper.
A bank's gate is opened by the bank's chip enable, so the bank is clocked
only in the cycles in which it is read or written: the slot read at edge 0
and the write-back at edge 17 of each slot (edge 20 at two lanes), a
readback, and the 256 writes of the zero sweep after reset. The delay line
has one gate on each port, opened by that port's enable. Each enable is the
transform's step in the steps that access the line (section Delay line
accesses), so a frame without a block clocks neither port.

==================  ===========  ============================  =================
Macro               Clock pin    Gate enable                   Cycles at full load
==================  ===========  ============================  =================
history bank, x4    ``clk``      ``history_enable``            2 in 24
weight bank, x4     ``clk``      ``weight_enable``             2 in 24
delay line          ``rclk``     read port enable              one per step
delay line          ``wclk``     write port enable             one per step
==================  ===========  ============================  =================

The enables already hold for the registered stall, so a stalled cycle
clocks no macro. In an enabled cycle the macro sees the same edge as before. In a cycle without
its enable it sees none, where it used to see an edge that neither wrote nor
gave read data that is used, because the read skid buffer takes the macro's
output only in the cycle after a read. The macro's output now holds between
reads, and nothing relies on that.

The gates' test enable is ``scan_en``, as on every other gate, so the
macros are clocked during shift. Their enables then follow the scan data,
so a scan test does not keep the banks' contents, as before, and the zero
sweep after the next reset clears them.

We gate the macros because their views charge the clock pin 1.345 pJ at
every rising and every falling edge, whether or not the macro is enabled.
At 1.0 GHz that is 2.69 mW a pin, and the ten pins took 26.9 mW of the
49.95 mW that the netlist's own activity gave at release 1.0. At 2 cycles
in 24 a bank's clock pin takes about 0.22 mW. These are estimates, because
the views are abstract and typical only. They charge the small delay line
as much as a bank, and in a real macro much of the energy goes with the
accesses, which gating does not remove.

In the workload the line's ports are clocked in 32.8% of the cycles, where
they were clocked at every step (72.5%) before frames without a block
skipped their accesses. By the same views that saves about 2.1 mW at
1.0 GHz, also an estimate.

Two lanes
---------

A two-lane build (``LANES`` = 2) computes the same function. Each lane holds
four history positions, and each bank word is 128 bits made of two 256x64
macros side by side, the first holding bits 63:0. Slots start every 48
cycles, and modulo 48 the passes occupy the multiplier in cycles 1 to 4 (P),
13 to 16 (U), 20 to 23 (F1), 31 to 34 (F2), 42 to 45 (F3) and 5 to 8 (F4).
The other timing is in the slot timing table above.

====================  ============  ==============================================
Bank word, two lanes  Bits          Contents
====================  ============  ==============================================
history, lane j       ``[95:0]``    positions 4j to 4j+3, 24 bits each, laid out
                                    as at four lanes
                      ``[127:96]``  spare field
weights, lane j       ``[127:0]``   weights of positions 4j to 4j+3, 32 bits each
====================  ============  ==============================================

Lane 0's spare field holds E. Lane 1's holds P in bits 15:0 and the tap in
bits 22:16. A readback returns the low 64 bits of the word. The two-lane build
elaborates and its forecasts match the model, but the bench does not cover its
readback layout.

Sizes and margins
-----------------

Transform rails
    The 23-bit rails hold the 16 input bits, six bits of growth from the six
    butterfly stages and one bit of margin. The rotations can raise a
    component by up to sqrt 2, so the largest component is
    64 x 32768 x sqrt 2, about 2.97M, below the rail limit of 4.19M. A
    16-bit input can therefore never saturate the transform, and the margin
    bit covers the rotation with a factor of 1.41 to spare.

Profile samples
    The selector drops 10 bits, six for the 1/64 that the transform leaves
    out and four to keep 12 of the 16 input bits. A profile LSB is thus 16
    input LSB. A delay tap up to the input's full scale fits the 12-bit
    range, where +1.0 becomes 2047, and only a stronger one saturates.

Profile buffer
    The buffer has two halves of 64 samples of 24 bits, 3,072 bits in flops.
    A block holds its half from admission until its last slot has fetched
    its sample, so under full load a new block is admitted about 10 cycles
    after the last slot of the block before it is decided. Its descriptor is
    ready 151 cycles later, about 30 cycles before the sequencer has run the
    192 cycles (eight slots of 24) of the block in between and can take it.
    Two halves therefore keep the schedule full.

Egress FIFO
    The FIFO has eight entries and raises the stall request at seven, since
    one beat can still be pushed after the request rises (see `Stall`_). At
    four lanes and full load the core pushes a forecast beat every 12 cycles
    on average, so the seven entries ride out about 80 cycles of
    ``m_axis_tready`` low before the core stalls.

Command queue
    The queue's four entries and the sequencer's command register let five
    commands wait for the blocks ahead of them. A sixth waits at the head of
    the skid buffer and holds up the input until a command issues. Since
    a packet inside a block can wait for the next block's beats, five
    clear and readback packets from the first beat of one block to the last
    beat of the next is the most the host may send, and releases 1.2.1 and
    1.3 drop the packet that would go beyond it.

Weights
    Q2.14 covers [-2, 2) in steps of 2^-14. A predictor of a tap that only
    rotates has its largest coefficient near 1, so the format has a factor
    of two in hand, and sat() bounds a runaway update. The prediction and
    forecast sums fit 32 bits with one bit to spare
    (8 x 2 x 2^15 x 2^11 = 2^30).

Update operand
    g is 18 bits because it shares the lane multiplier's 18-bit operand with
    the sign-extended weight. At that width g times a full-scale sample
    (2^11) moves a weight by 2^17 x 2^11 / 2^12 = 2^16 LSB, the whole Q2.14
    span, in one update.

Stream state
    E is at most 8 x 2 x 2048^2 = 2^26, so 27 of its 32 bits are used. P is
    bounded by the clamp of q at 65535 and fits its 16 bits exactly.

Write-back loop
    At four lanes the write lands at edge 17 of the 20-cycle bound. The
    loop alone would allow edge 16, and the one edge more is the update
    stage. The three spare cycles stay unused, because a register on a
    path between the lanes and the spine would move an issue cycle of the
    reservation table. At two lanes the P and U passes are two cycles
    longer each, so the write lands exactly at edge 20 and there is no
    update stage.

Bank words
    At four lanes a history word holds two 24-bit samples and a 16-bit spare
    field, all 64 bits used. Lanes 0 and 1 hold the halves of E, lane 2
    holds P, and lane 3 uses 7 of its 16 spare bits for the tap. A weight
    word holds two 32-bit weights. At two lanes the 128-bit words hold four
    positions, and the 32-bit spare fields use all 32 bits in lane 0 and 23
    in lane 1.

Clocks and modes
----------------

=========  =======  =======  ====================================
Mode       Clock    Period   ``scan_en``
=========  =======  =======  ====================================
``func``   ``clk``  1.0 ns   held at 0 by case analysis
``shift``  ``clk``  5.0 ns   free, 2.0 ns input budget
=========  =======  =======  ====================================

In ``shift`` mode ``scan_en`` is left free rather than held at 1, so that its
own net, which reaches about 15,000 SE and TE pins, is timed at sign-off: its
paths to every scan flop's SE pin and every clock gate's TE pin must settle
within one shift period after the 2.0 ns input budget, at SS, and meet hold
at FF. Held at 1, those paths would not be timed at all. The shift paths
themselves (each flop's Q to the next SI) are timed in the same mode, since
the scan multiplexers are then timed on both inputs. The flow, which repairs
at 1 GHz, gives the paths from ``scan_en`` five cycles (one shift period),
and sign-off's ``shift`` mode is what shows that the net meets that period.

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes, with 5%
OCV derates, and 10% on the SRAMs, whose views are typical only. Setup is
signed off at SS (0.63 V, 100 C) and hold at SS and FF.

The macro clock gates sit in the tree. Each stands beside its macro's
clock pin and is sized up to ``ICGx4`` in the flow, because the pin is
25 fF and ``ICGx1`` would take about 190 ps to drive it at SS. The gate
takes its clock from the net of the register tree at which the macro's
clock pin lands nearest the mean arrival at the registers that launch the
macro's inputs, so the macro pins are balanced with the rest and the 80 ps
skew limit covers them behind their gates. The gate's enable is timed like
a register's data input against the gate's own clock, which comes about
75 ps ahead of the macro's.

Floorplan
---------

The block is 250.614 um wide and 179.010 um tall (44,862.4 um^2), and its
core is inset by 2.16 um on every side, from (2.16, 2.16) to
(248.454, 176.850). The inset is a multiple of the row height (0.27 um) and
of the M4 pitch (0.048 um), so the south banks have their pins on track.

================  =========================================================
Object            Place
================  =========================================================
lanes 0 and 1     history and weight banks flush with the north edge, at a
                  quarter and three quarters of the core width
lanes 3 and 2     the same on the south edge
banks of a lane   history mirrored (MY), weights R0, pin edges facing
                  across a 15 um channel for the lane logic
delay line        the 32x46 macro against the west edge, mirrored so that
                  its pins face the transform, from y = 78.0 to 94.8 um
                  between a VSS and a VDD strap of the assumed SoC M8 grid
spine             sequencer, normalization and reduction at the centre,
                  within about 60 um of every lane
``s_axis_*``      west edge, between the bank rows
``m_axis_*``      east edge, between the bank rows
clock, reset,     south edge between lanes 3 and 2, ``clk`` on M5 at the
scan              middle of that gap
================  =========================================================

Rows stop 2 um short of every macro, and taps stand every 25 um. The grid
has M1 and M2 followpins, M5 and M6 straps at a 5.4 um pitch and one VDD and
one VSS strap on M7 in each free band (the first band only has room for its
VSS strap inside the core). The delay line draws about as much current as a
bank from a sixth of the area, so it has a grid of its own, laid from its M4
rails: M5 straps of each net every 0.96 um and 0.576 um M6 straps of each net
every 1.536 um, joined to the M7 straps over it. Of every 96 M7 tracks, 64 to 95 are
reserved for the SoC over the whole height, and the block has a routing
blockage on them. Signals use M2 to M7 and clocks M4 to M7.
The integration notes give the exact track and strap positions (section
Reserved M7 tracks).

Size
----

The specification started from an estimate of about 50,000 placed cells. The
synthesized netlist at four lanes has 121,958 cells (the nine SRAM macros,
their ten clock gates and the eight revision ties among them) with an area
of 21,460.3 um^2. Scan, the spares, the clock tree, repair and the ECO's
hold buffers bring the final database of release 1.2 to 142,306 cells, the
nine macros and 2,216 spares included and taps, decap and fill left out.

=============  =======  ======  ===========
Unit           Cells    Flops   Area (um^2)
=============  =======  ======  ===========
each lane      11,006   957     2,780.9
               to       to      to
               11,147   981     2,794.2
transform      32,501   3,087   4,140.6
tap selector   18,903   4,087   2,631.8
normalization  14,455   807     1,890.4
sequencer      4,570    791     567.0
reduction      3,074    672     458.0
egress         2,244    743     343.1
ingress        1,985    480     282.1
total          121,958  14,544  21,460.3
=============  =======  ======  ===========

The multipliers take 44% of the netlist, with 25,152 cells in the four lane
complex multipliers, 18,185 in the transform's general multiplier and its two
W8 rotations, and 9,831 in the normalization multipliers. Almost a third of
the 14,544 flops sit in two register arrays, the tap selector's profile
buffer (3,072 flops) and the transform's delay lines of 16 samples and less
(1,426 flops). The four lanes together hold 44,214 cells. Two lanes would
save at most half of them and would double the slot to 48 cycles, which
misses the 24 cycles per update.

The measured size stands as the corrected plan. The tables by unit and by
kind are in doc/cells.rst, which scripts/unit_cells.py generates from the
synthesis statistics.

ECO readiness
-------------

Once the base layers are out, a fix can only rewire cells that are already
placed. The block therefore carries 48 groups of spare cells, 2,208 cells
with an area of 308.6 um^2 (1.6% of the cells and 1.7% of the cell area of
release 1.1). A group is sized for the fixes a metal change makes here: a
logic change of about 30 gates with up to eight flops in one unit (the
front end's command path and the readback path included), a clock gate's
enable, or a timing fix with a buffer, a stronger driver or a delay cell.

================  ==  =========  =====  ===========
Spare cell        Vt  Per group  Total  Area (um^2)
================  ==  =========  =====  ===========
``INVx2``         L   4          192    11.2
``NAND2x1``       L   4          192    16.8
``NOR2x1``        L   4          192    16.8
``AND2x2``        L   2          96     8.4
``OR2x2``         L   2          96     8.4
``XOR2x1``        L   2          96     16.8
``XNOR2x1``       L   2          96     16.8
``AOI22x1``       L   2          96     14.0
``OAI22x1``       L   2          96     14.0
``AO22x1``        L   2          96     12.6
``AOI21x1``       L   2          96     11.2
``OAI21x1``       L   2          96     11.2
``BUFx2``         L   1          48     3.5
``BUFx6f``        L   1          48     7.0
``INVx4``         L   1          48     4.2
``HB4xp67``       R   1          48     4.9
``DFFHQNx1``      L   8          384    112.0
``ICGx1``         L   1          48     12.6
``TIELOx1``       R   2          96     4.2
``TIEHIx1``       R   1          48     2.1
Total                 46         2,208  308.6
================  ==  =========  =====  ===========

The kit is LVT, but for the delay cell and the ties, which stay RVT. The
groups stand on fixed sites that follow from the floorplan alone. An 8 by
6 grid is laid over the core with its outer sites 9 um inside the core
edges, and a site whose group would come within 4 um of a macro, or 10 um
of its pin edge, moves to the nearest clear point on a 0.25 um grid. So
every placement of the floorplan gets the same 48 sites, and no group
stands in a lane's channel between its banks or in front of the delay
line's pins. Every logic cell has a complete group within 35 um.

The spares are created after tie repair and scan stitching, in the flow's
spares stage ahead of detailed placement, so no later step rebuilds them.
Their instance names start with ``spare_g`` and the group number. Every
input is held by one of the group's two low ties, outputs stay open, and
the high tie stands spare for a fix that needs a one. The combinational
spares and the ties are dont_touch, so repair never resizes, buffers or
removes them. The flops and the clock gate are not, because the tree
builder must reconnect the gate's clock pin.

The eight spare flops of a group hang on the group's own clock gate, whose
``CLK`` is on the clock tree and whose ``ENA`` and ``SE`` are tied low. The
flops never see an edge, so they draw no clock power, and the timer treats
their clocks as constant, which leaves no unclocked register. The tree
builder would give each closed gate a delay chain of its own, so the gates
are taken off the clock before it runs and each is hung afterwards on the
nearest net of the free clock that arrives about a gate's delay (45 ps)
ahead of the median register, as the design's own gates do. A fix opens
the gate by moving its enable from the tie to the new logic. The spare
flops are plain ``DFFHQNx1`` on no scan chain and not on ``scan_en``.

The project's own checks count spares as follows. A spare is used once a
signal pin other than its clock is on a net that is not its group's tie
net, and used spares count as logic. The floorplan check requires every
spare flop to be off the chains and states how many of them a change uses.
The gating check counts used spare flops with the design's flops (each must
sit behind a gate whose enable is on logic) and the unused ones apart. The
skew check leaves out the spare gates, which are no sinks like the design's
own gates, and only those spare flops whose gate is still tied closed,
since they carry no clock; a used spare flop is a sink like any other. The
spare check (``scripts/check_spares.tcl``) holds the final database to this
section: the count by kind and of groups, used and unused together, every
unused input on a tie and no unused output loaded, every used input driven
and every used flop behind an opened gate, every logic cell within the
distance above of a complete group, and the revision ties below, whose
value must equal the metal revision that the database is meant to carry.

Release 1.2.1, the first metal change, used groups ``spare_g24`` and
``spare_g25`` beside the ingress: 11 flops, both clock gates, 41 gates, and
the spare tie of revision bit 0 (``runs/eco_drops.rst``). The other 46
groups are untouched.

Each bit of the ``REVISION`` register's metal revision comes from a kit
tie cell instantiated in the RTL (``TIELOx1`` for the 0 bits of releases
1.2 and 1.3), an RVT tie that the flow's tie repair, which works on the LVT ties,
does not copy or move. The spares stage places a spare tie of the other
value 0.5 um beside each of them (``spare_revision_tie_0`` to ``_7``), and
keeps both dont_touch. Legalization moves some by a row or two, so the
final database holds each spare tie of the other value within 2 um of its
bit's tie. A metal-only change flips a bit by moving the
bit's load from one tie's output to the other.

Fill and decap
--------------

Every free site of the core holds a decap cell where one fits and a fill
cell elsewhere. The decap cells are ``DECAPx10`` down to ``DECAPx1`` (22 to
4 sites wide), and ``FILLER`` and ``FILLERxp5`` close the gaps of fewer
than four sites. Both come in the Vt of their neighbours.

We add decap for the edge that ends a stall. The stall holds every clock
gate in the same cycle (see `Stall`_), so the first edge after it switches
the whole gated clock network at once: 381 gates, the 3,069 tree buffers
below them and the clock pins of 14,482 flops. In the stalled cycle before,
only the trunk above the gates switched. The idle logic is the only
reservoir that the block has of its own, and it holds far less than that
edge draws.

The figures below are estimates on the final database of release 1.1
(commit ``9db0107``) at TT and 0.7 V, made by ``scripts/decap_charge.tcl``.
The edge is timed with every gate open and the data still. A net takes its
charge on the rising edge whole, and a cell's internal charge is split
evenly between the two edges. The idle logic holds half of its nets'
capacitance between the rails, because a net held high couples its load to
VSS through its driver. The decap cells were simulated in ngspice on the
kit's extracted netlists.

===========================================  ==========  =========================
Quantity                                     Value       Note
===========================================  ==========  =========================
charge of the edge that ends a stall         32.8 pC     gated clock network
charge of the logic that edge launches       16.3 pC     a whole cycle at the
                                                         sustained workload
idle logic between the rails                 168 pF      half of 336 pF of nets
one ``DECAPx10`` (22 sites)                  5.36 fF     24 pA leakage
decap in the free sites after the ECO        236 pF      85,744 cells
droop of the clock edge, no decap            195 mV      27.9% of 0.7 V
droop of the clock edge, with decap          81 mV       11.6% of 0.7 V
===========================================  ==========  =========================

The droop is the charge divided by the capacitance, as if nothing else fed
the rails during the edge. It overstates the real droop, since the SoC grid
brings charge in over M8 and M9 within the edge, but the decap more than
halves it at no cost in area or timing.

Decap goes in during the ECO stage, after its hold buffers are legalized and
before it routes. Placed earlier, it would leave no gap wide enough for the
smallest buffer that the repair may use (``BUFx2``, five sites), and the
stage needs free sites for its hold buffers (1,850 cells in release 1.1,
2,199 in release 1.2). On release 1.2 the stage placed 83,438 decap cells
(14,632.9 um^2) and 76,692 fill cells and routed with 0 violations. The
finishing stage's fill then finds no gap left.

Where the ECO finds nothing to mend, the stage adds the same cells to the
routed database, whose wires they do not touch because the cells have no
signal pin. That branch has a known fault, older than the decap: it writes
the database after extraction, which drops the router's patches, and a
trial on release 1.1's database gave thousands of M2 area and V1 enclosure
errors. No release has taken the branch, since each ECO had hold misses to
mend. The fix (write the routed copy with decap and fill ahead of the
extraction) waits for the next change to the flow.

The decap cells have no Liberty view, so sign-off's power leaves them out,
and the netlists leave them out like fill and taps. They switch nothing,
and their leakage is about 1 uW in ngspice, so the power figures stand.

RTL freeze
----------

The RTL is frozen. The outline was derived from the scan-inserted netlist
of the frozen RTL at 52% starting utilization and 1.4:1 (16,638.0 um^2 of
cells and 5,720.1 um^2 of macros over a 246.294 x 174.690 um core), and it
is written into the floorplan stage as fixed numbers that do not change
again. From here on an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit.
