Cardigan-CPE interface
======================

Cardigan-CPE has one clock, ``clk``, one synchronous active-low reset,
``rst_n``, an AXI4-Stream slave for channel estimates and configuration
packets, an AXI4-Stream master for forecasts and readback replies, and eight
scan chains. Every input goes straight into a flip-flop and every output comes
straight from one, except ``m_axis_tready`` (see `Output stream`_).

Ports
-----

========================  =====  =====  ======  ==========================================
Port                      Dir    Width  Edge    Function
========================  =====  =====  ======  ==========================================
``clk``                   in     1      south   clock, 1.0 GHz in ``func``, 200 MHz in ``shift``
``rst_n``                 in     1      south   synchronous reset, active low
``scan_en``               in     1      south   scan shift enable, 0 in functional mode
``scan_in``               in     8      south   scan chain inputs
``scan_out``              out    8      south   scan chain outputs
``s_axis_tdata``          in     32     west    estimate or configuration word
``s_axis_tuser``          in     14     west    user, port, occasion, configuration flag
``s_axis_tlast``          in     1      west    last beat of a block or packet
``s_axis_tvalid``         in     1      west    beat valid
``s_axis_tready``         out    1      west    beat accepted
``m_axis_tdata``          out    64     east    two forecasts, or a readback word
``m_axis_tuser``          out    16     east    stream, beat, reply flag, tap index
``m_axis_tlast``          out    1      east    last beat of a stream update or reply
``m_axis_tvalid``         out    1      east    beat valid
``m_axis_tready``         in     1      east    beat accepted
========================  =====  =====  ======  ==========================================

A transfer happens at a rising edge of ``clk`` at which both ``tvalid`` and
``tready`` of the port are high. In the RTL the scan ports are present and
``scan_out`` is tied low. Scan insertion connects them after synthesis.

Input stream
------------

Each beat carries one item. A beat with ``s_axis_tuser[13]`` low is a channel
estimate, and a beat with it high is a configuration packet.

======================  ======  ==================================================
Field                   Bits    Meaning
======================  ======  ==================================================
``tuser[2:0]``          3       user (0 to 7)
``tuser[4:3]``          2       antenna port (0 to 3)
``tuser[12:5]``         8       occasion number, carried for the host and not used
``tuser[13]``           1       configuration flag
``tdata[15:0]``         16      estimate: real part, Q1.15 two's complement
``tdata[31:16]``        16      estimate: imaginary part, Q1.15 two's complement
======================  ======  ==================================================

A block is the 64 estimates of one (user, port) for one occasion, in
subcarrier order, with ``tlast`` on the 64th beat. User, port and occasion are
taken from the block's first beat. Configuration beats may appear anywhere,
also between the beats of a block. They are not samples and do not count
towards the block's 64 beats.

A block ends at the first estimate beat with ``tlast`` high, or at its 64th
estimate beat, whichever comes first. Only a block of exactly 64 beats with
``tlast`` on the 64th and on no other beat is well formed. Any other block is
discarded: it produces no forecast, does not use up the pending reselect of its
(user, port) and does not change any stream. The next estimate beat starts a
new block. So after a reset in mid-block the remaining beats of that block form
one discarded block, and the block after it is aligned again.

``s_axis_tready`` is low in reset and during the bank initialization after it
(see the plan, `Reset`). After that it falls only when the two-entry input
buffer is full, for example while the transform waits for a free profile half
or a packet waits for room in the command queue (see the plan, `Front end`).

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A configuration packet is one beat. ``tdata[31:28]`` holds the opcode, and the
user and port of a packet come from ``tuser[2:0]`` and ``tuser[4:3]``.
``tlast`` is ignored on configuration beats. Unknown opcodes are accepted and
ignored.

======  ==============  =====================================================================
Code    Name            Action
======  ==============  =====================================================================
0x1     ``SET_STEP``    base step := ``tdata[15:0]``, unsigned Q0.16
0x2     ``SET_THRESH``  threshold fraction := ``tdata[15:0]``, unsigned Q0.16
0x3     ``SET_FLOOR``   energy floor := ``tdata[23:0]``, unsigned, in sample units squared
0x4     ``RESELECT``    mark a reselect pending for (user, port), or for all 32 if ``tdata[0]`` is 1
0x5     ``CLEAR``       clear the weights of the 32 streams of user, or of all 256 if ``tdata[0]`` is 1
0x6     ``READ_REG``    return register ``tdata[3:0]``
0x7     ``READ_BANK``   return word ``tdata[7:0]`` of bank ``tdata[11:8]``
======  ==============  =====================================================================

Payload bits that an opcode does not name are ignored.

Packets act in input order. A block is *ahead* of a packet when the block's
first beat was accepted before the packet, and *behind* it otherwise.

* Settings (step, threshold, floor) and reselect marks apply to every block
  behind the packet and to no block ahead of it. Each block takes a snapshot
  of the settings and of its (user, port)'s reselect mark at its first beat,
  and the mark is then consumed, unless the block is discarded, in which case
  it stays pending for the next block of that (user, port).
* A clear applies to every slot of the user's streams that belongs to a block
  behind the packet. Blocks ahead of it run on the old weights.
* A readback returns the value as it stands after every block ahead of it and
  every earlier packet, and before any block behind it. Its reply leaves after
  all forecasts of the blocks ahead of it and before any forecast of a block
  behind it.

Clear and readback packets wait in a command queue until the blocks ahead of
them are done, and a packet that arrives inside a block waits at least until
that block ends. While a block is being received, the transform steps only on
its beats, so the last bins of the block ahead leave only as the beats of the
next block come in. A packet inside a block can therefore wait for the beats
of the block behind it. The queue and the sequencer's command register hold
five such packets, so the host must send at most five clear and readback
packets from the first beat of one block to the last beat of the next.
Settings and reselect packets are not limited.

The releases differ when the host breaks this rule.

* Release 1.2 (metal revision 0 of its mask set). A sixth packet waits at the
  head of the input buffer in front of the remaining beats of a block, so that
  block can never end and the input stops until the next reset. The rule that
  release 1.2 stated, five per block, did not prevent this. With two blocks
  back to back, five readbacks inside the first and one inside the second
  stop the input, and so do three and three.
* Release 1.2.1 (metal revision 1 of the same mask set) and release 1.3 (a
  new mask set, with the rule in its base layers). A clear or readback packet
  that reaches the head of the input while a block is being received (after
  its first estimate beat and before the beat that ends it) is dropped when
  five clear and readback packets have already been kept since the first
  beat of the block before it. A dropped packet leaves the input buffer, acts
  on nothing and sends no reply, and ``DROPS`` counts it. Packets between
  blocks are counted but never dropped, because the transform then flushes
  the block ahead. Discarded blocks count like well-formed ones, and after
  reset the count starts at zero. The first block after reset has no block
  before it, so its window starts at its own first beat, and the packets
  ahead of it, which wait for no block, are not counted. A drop therefore
  depends only on the order of the input, never on how fast the queue
  drains. Both releases drop the same packets.

After reset the settings are step 0x0800, threshold 0x0CCD (0.05) and floor
0x000400, and every (user, port) has a reselect pending.

Registers
~~~~~~~~~

``READ_REG`` returns a 64-bit word with the register in the low bits and zeros
above it. The value is the one in force for the next block behind the packet.

=======  ===============  ====================================================
Address  Register         Contents
=======  ===============  ====================================================
0x0      ``ID``           ``32'h43504531``, then ``LANES`` in bits 35:32
0x1      ``STEP``         base step, 16 bits
0x2      ``THRESH``       threshold fraction, 16 bits
0x3      ``FLOOR``        energy floor, 24 bits
0x4      ``BLOCKS``       well-formed blocks accepted since reset, 32 bits, wrapping
0x5      ``DISCARDS``     blocks discarded since reset, 32 bits, wrapping
0x6      ``REVISION``     release and metal revision, 24 bits
0x7      ``DROPS``        packets dropped since reset, 4 bits, saturating at 15
                          (zero in release 1.2)
0x8-0xF  reserved         zero
=======  ===============  ====================================================

``BLOCKS`` and ``DISCARDS`` count blocks that ended ahead of the readback.
A block in progress when the packet arrives counts only after it ends, so
its count shows in a later readback. ``DROPS`` counts every packet dropped
ahead of the readback in input order.

``REVISION`` holds these fields.

=====  ==============  ========================================================
Bits   Field           Contents
=====  ==============  ========================================================
35:24  unused          zero
23:16  major           1
15:8   minor           the release's minor number, 2 or 3
7:0    metal revision  the metal-only changes made on the release's mask set
=====  ==============  ========================================================

Major and minor are the release number, fixed in the RTL. A metal-only
change leaves them as they are and flips metal revision bits instead. Each
of these bits comes from a tie cell of its own, with a spare tie cell of the
other value placed beside it, so that one bit is flipped by moving one
connection. Every release reads a value of its own.

==========  ===========================  ==================  ==================
Release     Mask set                     Drop rule           ``REVISION``
==========  ===========================  ==================  ==================
1.0         1.0                          none                none, 0x6 reads 0
1.1         1.1                          none                none, 0x6 reads 0
1.2         1.2, metal revision 0        none                ``0x0_0001_0200``
1.2.1       1.2, metal revision 1        in metal            ``0x0_0001_0201``
1.3         1.3, metal revision 0        in the base layers  ``0x0_0001_0300``
==========  ===========================  ==================  ==================

Releases 1.0 and 1.1 have no ``REVISION`` register: address 0x6 is
reserved there and reads zero, so software tells them apart from later
releases by that zero. Release 1.3 is the first mask set with the drop rule
in its base layers. A
later metal-only change on the 1.3 mask set reads ``0x0_0001_0301`` and up,
so it never reads like a part of the 1.2 mask set.

Banks and word layouts
~~~~~~~~~~~~~~~~~~~~~~

``READ_BANK`` names a bank by ``tdata[11:8]``: bank ``2j`` is lane j's history
bank and bank ``2j+1`` is lane j's weight bank, for j below ``LANES``. Any other
number returns a zero word, and the reply still carries that bank number. The
word address is the stream number.

The stream number is ``{user, port, tap}`` (bits 7:5, 4:3 and 2:0), where tap
t is the t-th kept delay bin of the (user, port) in ascending delay. Lane j
holds history positions 2j and 2j+1, where position 0 is the newest sample.

=========================  ================  =======================================
Bank word, four lanes      Bits              Contents
=========================  ================  =======================================
history, lane j            ``[11:0]``        position 2j, real part, 12-bit signed
                           ``[23:12]``       position 2j, imaginary part
                           ``[35:24]``       position 2j+1, real part
                           ``[47:36]``       position 2j+1, imaginary part
                           ``[63:48]``       spare field, below
weights, lane j            ``[15:0]``        weight of position 2j, real, Q2.14
                           ``[31:16]``       weight of position 2j, imaginary
                           ``[47:32]``       weight of position 2j+1, real
                           ``[63:48]``       weight of position 2j+1, imaginary
=========================  ================  =======================================

===========  =========================================================
Spare field  Contents
===========  =========================================================
lane 0       window energy E, bits 15:0
lane 1       window energy E, bits 31:16
lane 2       innovation power P, 16 bits
lane 3       bit 6 tap valid, bits 5:0 tap index (delay bin), bits 15:7 zero
===========  =========================================================

A weight readback of a stream whose clear is still pending returns zero, since
that is the word its next slot will use. Every other readback returns the word
as stored. At two lanes the bank words and their readback differ (see the
plan, `Two lanes`).

Output stream
-------------

A stream update sends two beats, and a readback one.

================  ======  ====================================================
Field             Bits    Forecast beat
================  ======  ====================================================
``tdata[15:0]``   16      beat 0: forecast 1 real; beat 1: forecast 3 real
``tdata[31:16]``  16      beat 0: forecast 1 imaginary; beat 1: forecast 3 imaginary
``tdata[47:32]``  16      beat 0: forecast 2 real; beat 1: forecast 4 real
``tdata[63:48]``  16      beat 0: forecast 2 imaginary; beat 1: forecast 4 imaginary
``tuser[7:0]``    8       stream number
``tuser[8]``      1       beat number
``tuser[9]``      1       0
``tuser[15:10]``  6       tap index (delay bin) of the stream
``tlast``         1       high on beat 1
================  ======  ====================================================

Forecasts are signed 16-bit numbers in sample units with four fraction bits
(see the plan, `Number formats`).

================  ======  ====================================================
Field             Bits    Reply beat
================  ======  ====================================================
``tdata``         64      register or bank word
``tuser[7:0]``    8       word address (register number for ``READ_REG``)
``tuser[8]``      1       0
``tuser[9]``      1       1
``tuser[13:10]``  4       bank number, zero for ``READ_REG``
``tuser[14]``     1       1 for ``READ_BANK``, 0 for ``READ_REG``
``tuser[15]``     1       0
``tlast``         1       1
================  ======  ====================================================

A stream whose tap is not valid sends nothing. Forecasts leave in the order of
their blocks, and within a block in tap order.

``m_axis_tvalid`` and ``m_axis_tdata`` come from the output register. A beat
leaves at every edge where ``m_axis_tvalid`` and ``m_axis_tready`` are both
high, and ``m_axis_tready`` loads the next beat into that register in the same
edge, so a beat is never sent twice.

Where requests meet
-------------------

====================================================  =================================================
Requests                                              Outcome
====================================================  =================================================
setting or reselect versus blocks in flight           applies only to blocks behind the packet
two settings between the same two blocks              the later one stands
reselect of a (user, port) with no later block        stays pending until its next well-formed block
clear versus a stream's own slot in flight            the slot ahead runs on the old weights; the
                                                      next slot behind the clear uses zero weights
clear versus history, energy, power and tap index     kept; a clear replaces only the weights
readback versus write-back of a block ahead           readback waits until the write-back is done
readback of weights with a clear pending              returns zero
two readbacks queued back to back                     replies in input order, each after the
                                                      forecasts ahead of it
readback versus the schedule (one bank)               the readback reads only while no slot is
                                                      before its write, so a bank conflict never
                                                      arises; the next block's first stream starts
                                                      only after every readback ahead of it has
                                                      issued
stall versus SRAM reads in flight                     read data is kept in the wrapper's skid buffer
                                                      and delivered in order after the stall
stall versus input beats                              ``s_axis_tready``, the ingress skid buffer's
                                                      input side and count and the command queue
                                                      keep running; beats accepted in a stalled
                                                      cycle are kept
clear or read packet versus a full command queue      the packet waits at the head of the input
                                                      buffer, and ``s_axis_tready`` falls once the
                                                      buffer is full
input that stops inside a block                       replies behind that block, and forecasts of
                                                      an earlier block whose bins are still in the
                                                      transform, wait until the block ends
reset versus transfers                                see the plan, `Reset`
====================================================  =================================================
