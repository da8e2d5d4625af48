Interface
=========

Ottoman-SGC is seen through two 256-bit streams, a 16-bit register ring, two
clocks with their resets, and the scan ports. This chapter defines what can be
observed at those ports and at the buses between the partitions, fully enough
to build a checking model from it. The bit-exact reference model in ``model/``
follows this chapter.

Every result of the block equals the result of handling the ingress frames one
at a time in stream order. The exceptions are the order of egress frames of
different slots, the beat boundaries of the egress stream, the moment at which
a counter value reaches the ring, and the two outcomes of a reset that cuts a
transfer between the clocks. Each is described below.


Ports
-----

.. table:: Ports of ``sgc_top``

   =====================  =========  =====  ====================================================
   port                   direction  clock  function
   =====================  =========  =====  ====================================================
   ``clk``                in                core clock, 1.0 GHz or 1.1 GHz by grade
   ``rst_n``              in                core reset, active low, asynchronous at the pin
   ``ring_clk``           in                ring clock, 200 MHz, asynchronous to ``clk``
   ``ring_rst_n``         in                ring reset, active low, asynchronous at the pin
   ``in_data[255:0]``     in         clk    ingress beat
   ``in_valid``           in         clk    ingress beat valid
   ``in_ready``           out        clk    ingress beat taken at this edge if valid
   ``out_data[255:0]``    out        clk    egress beat
   ``out_valid``          out        clk    egress beat valid
   ``out_ready``          in         clk    egress beat taken at this edge if valid
   ``ring_in[15:0]``      in         ring   ring word from the previous node of the chip
   ``ring_out[15:0]``     out        ring   ring word to the next node of the chip
   ``scan_en``            in                scan shift enable
   ``test_mode``          in                test mode, resets follow their pins
   ``scan_in[27:0]``      in                scan chain inputs
   ``scan_out[27:0]``     out               scan chain outputs
   =====================  =========  =====  ====================================================

A beat is transferred at a rising edge of ``clk`` at which valid and ready are
both high. ``in_ready`` and ``out_valid`` are driven from flops. The block takes
every ingress beat that is valid while ``in_ready`` is high, so the sender may
raise and drop ``in_valid`` and change ``in_data`` in any cycle. Once
``out_valid`` is high, ``out_data`` and ``out_valid`` hold until the beat is
taken. The only exception is a core reset, which drops ``out_valid`` at once
(see Resets).

The figures in cycles in this chapter hold with ``clk`` at its grade and
``ring_clk`` from 188 to 200 MHz, and the reset lengths also with a slower
``clk`` (see Resets).

``in_ready`` is high while the codec holds fewer than four beats, counted from
the oldest beat that the parser still needs. Beats that lie wholly inside a
malformed frame that is being skipped are taken and dropped.


Stream frames
-------------

Both streams are bit streams. Bit ``b`` of a stream is bit ``b mod 256`` of
beat ``floor(b / 256)``, counting only transferred beats. Every field is
little-endian, so bit 0 of a field is its lowest stream bit. A frame can start
at any bit below 225 within a beat and can cross beat boundaries. Every frame
starts with a 32-bit header whose bits [1:0] give its kind.

.. table:: Frame kinds

   ====  =========  ==========================================  ====================================  ===============
   kind  name       ingress                                     egress                                length in bits
   ====  =========  ==========================================  ====================================  ===============
   0     pad        rest of the beat is idle                    rest of the beat is idle              to the beat end
   1     data       peer block of one slot                      requantized block of one slot         32 + n(w + 4)
   2     residual   residual load of one slot                   saved residual of one slot            544
   3     command    open, close or save a slot                  never sent                            32
   ====  =========  ==========================================  ====================================  ===============

.. table:: Data frame header (kind 1)

   =======  =====  ==========================================================
   bits     field  meaning
   =======  =====  ==========================================================
   [1:0]    kind   1
   [7:2]    n      number of listed coordinates, 0 to 32
   [15:8]   slot   global slot, 0 to 255
   [23:16]  scale  E8M0 scale of the block, 0 to 254
   [26:24]  w      delta width, 0 to 5
   [31:27]         reserved
   =======  =====  ==========================================================

The body of a data frame holds ``n`` deltas of ``w`` bits and then ``n``
values of 4 bits. Delta ``j`` lies at frame bits ``32 + j*w`` upward and value
``j`` at ``32 + n*w + 4*j`` upward. The first delta is the first index, and
every later delta is the index minus the previous index minus one, so the
indices are strictly increasing and a dense block has ``n`` = 32 and ``w`` = 0.
Values are two's complement INT4 (-8 to 7) in index order. Coordinates that are
not listed are zero. An ingress frame may list a zero value, and a data frame
with ``n`` = 0 is a peer whose contribution is zero.

.. table:: Residual frame header (kind 2)

   =======  =====  ==========================================================
   bits     field  meaning
   =======  =====  ==========================================================
   [1:0]    kind   2
   [7:2]           reserved
   [15:8]   slot   global slot
   [19:16]  r      residual exponent, 0 to 15
   [31:20]         reserved
   =======  =====  ==========================================================

The body holds 32 residuals of 16 bits in two's complement. Residual ``i``
lies at frame bits ``32 + 16*i`` upward. Residual ``i`` stands for the value
``residual_i * 2^r``.

.. table:: Command frame (kind 3)

   =======  ========  ==========================================================
   bits     field     meaning
   =======  ========  ==========================================================
   [1:0]    kind      3
   [3:2]    op        0 open, 1 save, 2 close, 3 save
   [7:4]              reserved
   [15:8]   slot      global slot
   [23:16]  expected  open: expected peers per round, 1 to 255
   [31:24]  exponent  open: bucket exponent, 0 to 254
   =======  ========  ==========================================================

A save ignores bits [31:16]. A close uses them for nothing but the debug
read-back of its slot (see Register ring), and a sender sets them to zero.
Reserved bits are ignored on ingress and are zero on egress.

Release 1.5 has no close. Its op field was bit 2 alone and bit 3 was
reserved, so it took op 2 for an open and op 3 for a save. Op 3 is still read
as a save, so a sender that set bit 3 on a save keeps its meaning. An open
that sets bit 3 is now a close.

Ingress rules
~~~~~~~~~~~~~

The first ingress beat after a core reset begins with a header at bit 0. A
pad header (kind 0, whatever its other bits) ends the beat, and the next frame
starts at bit 0 of the next beat. A sender that has nothing more to put into a
beat fills it with zeros, which is a pad. No frame starts at bit 225 or above
within a beat, because its header would cross the beat boundary. When the bits
after a frame begin at bit 225 or above, the parser skips to the next beat
whatever they hold, and the sender fills them with zeros.

A data frame is malformed when any of these holds:

* the scale is 255 (NaN),
* ``n`` is above 32,
* ``w`` is above 5,
* an index (the running sum of ``delta + 1``, less one) is above 31.

An open command is malformed when the expected count is 0 or the bucket
exponent is 255. Residual frames, saves, closes and pads are never
malformed.

A malformed frame is dropped and counted in MALFORMED. The parser skips it by
the length that its header encodes, ``32 + n(w + 4)`` bits with ``n`` and
``w`` read as unsigned fields (at most 725 bits, at ``n`` = 63 and ``w`` = 7),
so the frames behind it are parsed as sent. A malformed open command is 32
bits long.

Egress rules
~~~~~~~~~~~~

The egress stream carries data frames of completed slots and residual frames
of saves. A requantized data frame lists exactly the nonzero values (``n`` is
their count, 0 to 32), in index order, at the smallest ``w`` from 0 to 5 for
which every delta is below ``2^w``. A block of zeros gives a 32-bit frame with
``n`` = 0 and ``w`` = 0. The slot is the global slot and the scale is the new
scale. The longest egress data frame is 228 bits (``n`` = 28, ``w`` = 3).

Frames are packed back to back with the same rule on the last 31 bits of a
beat as on ingress. In every cycle in which the packer receives no new frame,
it sends the partly filled beat at once with the rest zero, which is a pad.
Every egress beat holds frame bits.
Egress beat boundaries therefore depend on timing, and a checker compares
frames, not beats. A saved residual reaches the packer in four consecutive
cycles, so a residual frame is never cut by such a pad.

Example of a data frame
~~~~~~~~~~~~~~~~~~~~~~~

A peer block for slot 45 (lane 1, local slot 11) with scale 130 has the values
5 at index 3, -2 at index 4, 7 at index 9 and -8 at index 17, and zero
elsewhere. The deltas are 3, 0, 4 and 7, the largest is 7, so ``w`` = 3 and
``n`` = 4. The frame is ``32 + 4 * 7`` = 60 bits long.

.. table:: Data frame for slot 45

   ============  =======================  =====================
   frame bits    field                    value
   ============  =======================  =====================
   [1:0]         kind                     1
   [7:2]         n                        4
   [15:8]        slot                     0x2D
   [23:16]       scale                    0x82
   [26:24]       w                        3
   [31:27]       reserved                 0
   [34:32]       delta 0                  3
   [37:35]       delta 1                  0
   [40:38]       delta 2                  4
   [43:41]       delta 3                  7
   [47:44]       value at index 3         0x5
   [51:48]       value at index 4         0xE
   [55:52]       value at index 9         0x7
   [59:56]       value at index 17        0x8
   ============  =======================  =====================

The header is 0x03822D11 and the whole frame, read as a 60-bit number, is
0x087E5F0303822D11. Placed at bit 0 of a beat, it fills ``in_data[59:0]``, and
the next frame may start at bit 60. The dense block that the codec passes on
is 0x0000_0000_0000_0080_0000_0070_000E_5000 (see Partition buses).


Slots and rounds
----------------

The block holds 256 slots. Slot ``s`` is kept by lane ``s[1:0]`` as local slot
``s[7:2]``, so consecutive slots rotate over the four lanes, and an egress
frame carries the global slot ``local * 4 + lane``.

The slot tracker in the top holds, for every slot, an open flag, the expected
peer count, the arrived peer count and the bucket exponent. A round of a slot
is the sequence of ``expected`` data frames that starts with ``arrived`` = 0.
The first of them is the round's first peer and the last completes the round.
A slot stays open after a round completes, and its next data frame starts the
next round with the same expected count and exponent.

.. table:: Effect of each ingress frame on its slot

   =============  ========================  ==============================  ==============================
   frame          slot closed               open, ``arrived`` = 0           open, ``arrived`` > 0
   =============  ========================  ==============================  ==============================
   data           dropped, CLOSED_DROP      first peer of a round           next peer of the round
   residual load  dropped, RESIDUAL_REJECT  residual and ``r`` replaced     dropped, RESIDUAL_REJECT
   save           dropped, RESIDUAL_REJECT  residual frame sent on egress   dropped, RESIDUAL_REJECT
   open           slot opened               slot opened again               round aborted, OPEN_ABORT
   close          stays closed, no count    slot closed                     round aborted, OPEN_ABORT,
                                                                            slot closed
   =============  ========================  ==============================  ==============================

A data frame of an open slot is tagged first when ``arrived`` is 0 and last
when ``arrived + 1`` equals ``expected``. The tracker then sets ``arrived`` to
0 after a last peer and to ``arrived + 1`` otherwise. A slot with ``expected``
= 1 has frames that are first and last at once. COMPLETIONS counts the last
peers.

An open sets the open flag, the expected count and the bucket exponent, sets
``arrived`` to 0 and clears the slot's residual to zero with ``r`` = 0. When
the slot had ``arrived`` > 0 the partial round is discarded and counted in
OPEN_ABORT. A residual load or a save is accepted only while the slot is open
with ``arrived`` = 0, that is before the first peer of a round or after its
last. A rejected load is counted once, not once per beat.

A close of an open slot closes it, sets ``expected`` and ``arrived`` to 0,
and sets the bucket exponent to the frame's bits [31:24].
When the slot had ``arrived`` > 0 the partial round is discarded and counted
once in OPEN_ABORT, as an open does. The residual and ``r`` are kept, and the
next open clears them. A close of a closed slot counts nothing and changes
only the debug read-back of its entry (see Register ring). From a close until
the next open, the slot's data frames are dropped in CLOSED_DROP and its
residual loads and saves in RESIDUAL_REJECT. A round whose last peer came
before the close still sends its requantized block, and a save that came
before it still sends its residual frame.

A core reset closes every slot. The tracker memory keeps the other fields,
but no frame uses them before an open rewrites them.


Lane arithmetic
---------------

All arithmetic is two's complement. For a data frame of scale ``s`` on a slot
with bucket exponent ``e``, each of the 32 coordinates is handled alone. ``v``
is the coordinate's INT4 value.

Alignment
~~~~~~~~~

The shift is ``d = s - e``, from -254 to 254. The contribution is
``c = sat32(v * 2^d)`` for ``d >= 0`` and ``c = v >>> -d`` for ``d < 0``. The
right shift is arithmetic, so it rounds toward minus infinity, and from
``d <= -4`` on the contribution is 0 for a positive or zero value and -1 for a
negative one. ``sat32`` clamps to the range -2^31 to 2^31 - 1.

.. table:: Alignment examples

   =====  =====  ===========================  ===============
   ``v``  ``d``  exact value                  contribution
   =====  =====  ===========================  ===============
   -5     3      -40                          -40
   5      -3     0.625                        0
   -5     -3     -0.625                       -1
   7      -1     3.5                          3
   -7     -1     -3.5                         -4
   -1     -200   close to zero                -1
   -8     28     -2147483648                  -2147483648
   7      29     3758096384                   2147483647, clamped
   -8     29     -4294967296                  -2147483648, clamped
   =====  =====  ===========================  ===============

Accumulation
~~~~~~~~~~~~

Each slot has 32 accumulators of 32 bits, and a residual of 32 values of 16
bits with one residual exponent ``r`` (0 to 15). The sum of a coordinate is

* ``S = sat32(c + (res << r))`` for the first peer of a round, where ``res``
  is the stored residual, and
* ``S = sat32(acc + c)`` for every other peer, where ``acc`` is the
  accumulator.

A peer that is not last writes ``S`` into the accumulators. The last peer
writes no accumulator and requantizes ``S``. A block counts one ACC_SAT event
when any of its 32 coordinates was clamped, in the contribution or in the
sum. Adding the residual with the first peer rather than the last changes the
result only when a clamp occurs.

Block maximum and new scale
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Over the 32 sums ``S_i`` of the completing block:

* ``m`` is the OR of ``S_i XOR (S_i >>> 31)`` over all ``i``, low 31 bits,
* ``B = bitlen(m) + 1`` is the width that holds every sum as a signed number,
* ``k = max(0, B - 4)``, from 0 to 28, is the shift that brings the sums into
  INT4 range,
* the new scale is ``s' = e + k``.

When ``e + k`` is above 254, the new scale is 254, ``k`` becomes ``254 - e``,
and the block counts one SCALE_SAT event. Values that then fall outside the
INT4 range clamp in the rounding below.

Stochastic rounding
~~~~~~~~~~~~~~~~~~~

Each coordinate ``i`` takes a random byte ``R_i`` (0 to 255):

* ``f = S_i mod 2^k`` is the part shifted out, from 0 to ``2^k - 1``,
* ``F8 = f >> (k - 8)`` for ``k >= 8`` and ``F8 = f << (8 - k)`` otherwise,
  the top eight bits of the fraction,
* ``up = 1`` when ``F8 + R_i >= 256``, else 0,
* ``q_i = clamp((S_i >>> k) + up, -8, 7)``.

For ``k`` = 0 the fraction is zero and ``q_i = clamp(S_i, -8, 7)``.

Random generator
~~~~~~~~~~~~~~~~

Each lane has one xorshift64 generator with a 64-bit state ``x``. A step is
``x ^= x << 13``, then ``x ^= x >> 7``, then ``x ^= x << 17``, with logical
shifts on 64 bits. Each completing block takes the next four outputs
``o_0`` to ``o_3``, where an output is the state after a step. Coordinate
``i`` uses byte ``i mod 8`` of ``o_(i div 8)``, byte ``b`` being bits
``[8b+7:8b]``. Completing blocks take their outputs in the order in which the
lane accepts them, which is their order in the ingress stream among the frames
of that lane. Every completing block takes four steps, also when ``k`` = 0 and
the bytes are not used.

Loading a seed sets ``x = {32'h9E3779B9, seed}``. A core reset sets
``x = {32'h9E3779B9, 32'h0}`` and the core's copy of the seed to 0. The ring
side of a lane pushes SEED to the core after every accepted SEED write (with
the written value), when ``ring_rst_n`` ends, and when it sees the core reset
end through its synchronizer. A write that finds a push still running is
pushed after it, so when a write meets a push that a reset started, the
written value is in force. The core reloads the generator only when the
pushed value differs from its copy, and then stores it as its copy. A reload
falls between two completing blocks, never inside one, so every completing
block takes its four outputs from one sequence. A pushed seed is in force for
every completing block that the lane accepts after the push has arrived, at
most 9 ``ring_clk`` and 6 ``clk`` cycles after the write is taken. After a core reset the lane
takes no transfer until the first push after that reset has arrived, whether
or not its value differs from the copy, so a seed written before the reset is
in force for the first block after it.

Residual
~~~~~~~~

The rounding error ``err_i = S_i - q_i * 2^k`` is exact. The new residual
exponent is ``r' = max(0, k - 15)`` and the stored residual is
``res_i = sat16(err_i >>> r')``. Both replace the slot's residual. Without
scale saturation the error lies in ``-2^k < err_i < 2^k``, so the 16-bit
residual never clamps. With scale saturation it can, and the clamp is not
counted.

Example of a round of two peers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slot 6 (lane 2, local slot 1) is opened with two expected peers and bucket
exponent 100, which clears its residual. SEED of lane 2 is 0x12345678, and
this is the first completing block of the lane since the seed was loaded. The
first peer has scale 104 (``d`` = 4), the second scale 98 (``d`` = -2).
Coordinates not listed are zero throughout.

.. table:: Sums of slot 6

   ==========  =========  ===============  =========  ===============  =====
   coordinate  peer 1     contribution     peer 2     contribution     sum
   ==========  =========  ===============  =========  ===============  =====
   0           7          112              -8         -2               110
   1           -3         -48              5          1                -47
   5           0          0                3          0                0
   9           -8         -128             -1         -1               -129
   31          2          32               7          1                33
   ==========  =========  ===============  =========  ===============  =====

``m`` = 110 | 46 | 128 | 33 = 239, so ``B`` = 9, ``k`` = 5, the new scale is
105 and ``r'`` = 0. The generator starts at 0x9E3779B912345678 and gives
``o_0`` = 0xC77294DD2662A0D4, ``o_1`` = 0x50204348F1B6D095,
``o_2`` = 0xC7706022A71B3874 and ``o_3`` = 0x73B25B83659D9304.

.. table:: Rounding of slot 6

   ==========  =====  ====  =====  ===========  ====  =======  =========  ========
   coordinate  sum    f     F8     byte         up    ``q``    error      residual
   ==========  =====  ====  =====  ===========  ====  =======  =========  ========
   0           110    14    112    212 (0xD4)   1     4        -18        -18
   1           -47    17    136    160 (0xA0)   1     -1       -15        -15
   9           -129   31    248    208 (0xD0)   1     -4       -1         -1
   31          33     1     8      115 (0x73)   0     1        1          1
   ==========  =====  ====  =====  ===========  ====  =======  =========  ========

The requantized block is 0x1000_0000_0000_0000_0000_00C0_0000_00F4 on the
lane's output. Its egress frame lists indices 0, 1, 9 and 31 with deltas 0, 0,
7 and 21, so ``w`` = 5 and the frame is 68 bits long, 0x1CF4A9C0005690611 as a
number, with header 0x05690611.

Example with a residual exponent
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slot 46 (lane 2, local slot 11) is open with one expected peer and bucket
exponent 10, and a residual load has given it ``r`` = 3 with residual 1000 at
coordinate 2 and -20000 at coordinate 3. Its next completing block is the one
after the example above in lane 2, so it takes the next four outputs,
0x5E0EDFFB6416E922, 0x24C4C49ED2A0CC70, 0xDCC10D867D6891E8 and
0xBFD552B94C1D3ACB. The peer has scale 30 (``d`` = 20) with values 7, -3 and 1
at coordinates 2, 3 and 4. Being first and last, it adds the residual and
requantizes at once.

.. table:: Requantization of slot 46

   ==========  ========  ========  =========  =======  ===  =====  ========  ===  ===========  ========
   coordinate  ``c``     res << r  sum        f        F8   byte   up        q    error        residual
   ==========  ========  ========  =========  =======  ===  =====  ========  ===  ===========  ========
   2           7340032   8000      7348032    8000     1    22     0         7    8000         250
   3           -3145728  -160000   -3305728   888576   216  100    1         -3   -160000      -5000
   4           1048576   0         1048576    0        0    251    0         1    0            0
   ==========  ========  ========  =========  =======  ===  =====  ========  ===  ===========  ========

``m`` is 7503871, 23 bits, so ``B`` = 24, ``k`` = 20, the new scale is 30 and
``r'`` = 5. The residual errors are shifted right by 5 before they are stored,
and a save of slot 46 now sends ``r`` = 5 with residuals 250 and -5000 at
coordinates 2 and 3.


Residual load and save
----------------------

A residual load (ingress kind 2) replaces the 32 residuals of its slot and the
slot's ``r`` with the frame's. A save (command op 1 or 3) sends a residual
frame of kind 2 on egress with the slot, the slot's ``r`` and its 32 stored
residuals, and leaves them unchanged. An open clears them and a close keeps
them. A completing block replaces them with the new residual and ``r'``.


Egress order and credits
------------------------

Egress frames of one slot leave in the order of the ingress frames that caused
them. Frames of different slots can leave in any order, except around a save. A
save's residual frame leaves after the data frames of all completions ahead of
the save in the ingress stream and before those of all completions behind
it.

The codec's egress skid buffer holds 64 beats. The top starts with 63 egress
credits, one fewer than the buffer, as a margin. A completing block or a save
is offered to its lane only when 2 credits, or 3 for a save, are free, and it
reserves them as it enters the head of its lane queue. No other point checks
or reserves credits.

A frame opens a beat when it is the first frame to place bits in it. When the
codec has packed a frame's last bit, it returns on ``enc_credit`` the part of
the reservation that the frame did not use to open beats, three cycles later.
It returns one credit for each beat two cycles after the edge at which that
beat left on ``out_data``. A frame never opens more beats than it reserved,
since 228 bits starting below bit 225 end within two beats and 544 bits within
three. Back-pressure on ``out_ready`` therefore stops the lanes only through
the credits, and no frame is lost.


Partition buses
---------------

Every bus signal is driven from a flop of the sending partition, through at
most one gate. A transfer happens at a rising edge of ``clk`` with valid high,
and with ready high where the bus has a ready.

Dense payload. On ``dec_data``, ``enc_data``, ``li_data`` and ``lo_data`` a
data block puts coordinate ``i`` (INT4) at bits ``[4i+3:4i]``. A residual beat
``k`` (0 to 3) puts residual ``8k + j`` at bits ``[16j+15:16j]``.

.. table:: ``dec``, codec to top

   =====================  =====  =============================================================
   signal                 width  meaning
   =====================  =====  =============================================================
   ``dec_valid``          1      transfer offered
   ``dec_ready``          1      from the top, driven from a flop
   ``dec_kind``           2      1 data block, 2 residual load beat, 3 command
   ``dec_op``             1      command: 0 open or close, 1 save
   ``dec_slot``           8      global slot
   ``dec_scale``          8      data: scale, command: frame bits [31:24], residual: ``r`` in [3:0]
   ``dec_count``          8      command: expected peers, 0 for a close
   ``dec_beat``           2      residual: beat 0 to 3, command: 1 for a close, else 0
   ``dec_data``           128    data: dense block, residual: residual beat
   =====================  =====  =============================================================

A well-formed data frame is one ``dec`` transfer, a residual frame four in
beat order, and a command one. Malformed frames and pads give none. Fields
that a kind does not use are free.

``dec_op`` is bit 2 of the command header, so op 3 is a save. A close leaves
as an open with ``dec_count`` = 0, which no well-formed open has, and
``dec_beat`` = 1, and the top takes an open command with ``dec_beat`` bit 0
set for a close. The one-bit mark keeps the test off the lane queues' late
enables. The top writes the slot's tracker entry
for a close as for an open, with ``expected`` = 0, and never passes a close to
a lane. The open flag of a slot is set by an open and cleared by a core reset,
and the slot is open while its flag is set and its ``expected`` is not 0, so a
close needs no write of the flag.

The codec offers a frame on ``dec`` seven cycles after the ingress beat that
holds its last bit was taken, and holds every field until the transfer. A
malformed header is skipped without waiting for the frame's body. Behind its
``dec`` flops the codec keeps room for one more frame, so it loses none
whatever ``dec_ready`` does.

.. table:: ``enc``, top to codec

   =====================  =====  =============================================================
   signal                 width  meaning
   =====================  =====  =============================================================
   ``enc_valid``          1      transfer, taken in every cycle (no ready)
   ``enc_kind``           2      1 requantized block, 2 saved residual beat
   ``enc_slot``           8      global slot
   ``enc_scale``          8      data: new scale, residual: ``r``
   ``enc_beat``           2      residual: beat 0 to 3
   ``enc_data``           128    dense block or residual beat
   ``enc_credit``         4      codec to top: egress credits returned in this cycle, 0 to 15
   =====================  =====  =============================================================

The four beats of a saved residual follow one another on ``enc`` in beat
order without another transfer between them.

The codec returns at most 15 credits in one cycle and carries any rest into
the following cycles. With an empty skid buffer and ``out_ready`` high,
``out_valid`` rises nine cycles after the ``enc`` transfer of a requantized
block, and eight after the first beat of a saved residual.

.. table:: ``li``, top to lane

   =====================  =====  =============================================================
   signal                 width  meaning
   =====================  =====  =============================================================
   ``li_valid``           1      transfer offered, held with every field until taken
   ``li_ready``           1      from the lane, a flop, high for one cycle per transfer
   ``li_kind``            2      1 data block, 2 residual load beat, 3 command
   ``li_op``              1      command: 0 open, 1 save
   ``li_slot``            6      local slot
   ``li_scale``           8      data: peer scale, residual: ``r`` in [3:0]
   ``li_exp``             8      data: bucket exponent of the slot
   ``li_first``           1      data: first peer of the round
   ``li_last``            1      data: last peer of the round
   ``li_beat``            2      residual: beat 0 to 3
   ``li_data``            128    dense block or residual beat
   =====================  =====  =============================================================

The top holds an offered ``li`` transfer stable until it is taken. The lane
keeps a registered copy of the ``li`` fields and raises ``li_ready`` for one
cycle only when it can start work on that transfer at once, so every wait
happens before acceptance. Every accepted transfer occupies the lane for four
cycles, so acceptances are at least four cycles apart. A residual load is four
``li`` transfers in beat order and takes at least 16 cycles. A save and an
open are one transfer each. A transfer of kind 0 is taken and has no effect,
and the top never sends one. ``li_first`` and ``li_last`` are 0 except on
data blocks, and the other fields that a kind does not use are free.

The lane holds a transfer before acceptance in these cases:

* a first peer (also one that is last), a residual load beat or an open,
  while five or more completing blocks are reserved (a completing block is
  reserved from its acceptance until its fourth residual word has been
  written),
* a first peer, while a completing block of its slot is in flight, which ends
  15 cycles after that block's acceptance,
* a residual load beat or an open, while a completion of its slot is in
  flight or a buffer entry holds its slot,
* a save, while any completing block is in flight in the lane or a buffer
  entry holds its slot,
* every transfer, after a core reset until the first seed push has arrived.

Peers that are not first, middle and completing ones alike, are never held.

.. table:: ``lo``, lane to top

   =====================  =====  =============================================================
   signal                 width  meaning
   =====================  =====  =============================================================
   ``lo_valid``           1      transfer (no ready)
   ``lo_kind``            2      1 requantized block, 2 saved residual beat
   ``lo_slot``            6      local slot
   ``lo_scale``           8      data: new scale, residual: ``r``
   ``lo_beat``            2      residual: beat 0 to 3, data: 0
   ``lo_data``            128    dense block or residual beat
   =====================  =====  =============================================================

A save gives four ``lo`` transfers of kind 2 in consecutive cycles in beat
order, and they never meet a requantized block. The top forms the global slot
as ``{lo_slot, lane}``.


Requests that meet
------------------

Requests that meet on one slot, tracker word, memory or handshake have the
outcomes below. Wherever the table gives the result of stream order, the block
stalls internally as needed, and the stall is not visible except as time.

.. list-table:: Outcomes of requests on one resource
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - two data frames of one slot in consecutive cycles
     - stream order, the second sees the first's tracker update and accumulator sum, with no stall within a round
   * - data frames of the two slots of one tracker word (slots 2i and 2i + 1) in consecutive cycles
     - stream order, each slot keeps its own fields
   * - open followed at once by data of that slot
     - the data is the first peer of the new round
   * - open of a slot whose round has started
     - OPEN_ABORT, blocks of the old round that passed the tracker before the open still write the accumulators, and the next data frame starts a round that ignores them
   * - close of a slot whose round has started
     - OPEN_ABORT, the slot is closed, and blocks of the old round that passed the tracker before the close still write the accumulators
   * - close right behind a completing block of that slot
     - the completion's frame is sent, the slot is closed, and its residual is kept
   * - close followed at once by an open or data of that slot, or an open followed at once by a close
     - stream order: the open starts a new round, the data is dropped in CLOSED_DROP, and a slot opened and closed at once stays closed
   * - open right behind a completing block of that slot
     - the completion's frame is sent, then the residual is cleared
   * - residual load or save while a round is in progress
     - rejected and counted in RESIDUAL_REJECT
   * - residual load right behind a completing block of that slot
     - accepted, the loaded residual replaces the new one
   * - save right behind a completing block of that slot
     - accepted, the saved frame carries the new residual
   * - save during a run of completions
     - accepted, its frame leaves after the data frames of every completion ahead of it in the stream and before those of every completion behind it
   * - first peer right behind a completion of that slot
     - uses the new residual and ``r'`` of that completion
   * - completion of a slot while the residual of an earlier completion of
       that slot still waits to be written
     - the next first peer uses the newest completion's residual and ``r'``,
       and the residual memory ends with the newest residual
   * - several completing blocks in one lane
     - generator outputs are taken in stream order
   * - ring access to a node whose core is in reset
     - ``error`` set, a write is not taken, a read returns the ring copy
   * - ring write to a node whose handshake is busy
     - ``busy`` set, the write is not taken
   * - debug read of a tracker entry during traffic
     - a snapshot taken at a free time after the TRACK_SLOT write
   * - counter read during traffic
     - the latest copy (see Register ring)



Throughput and latency
----------------------

With ``LANE_COORDS`` = 8 each lane merges one block every four cycles, so the
four lanes together merge one block, 32 coordinates, per cycle when
consecutive data frames go to different lanes and every slot expects two or
more peers. The codec parses one frame per cycle. Peers of one slot within a
round are accepted by its lane every four cycles without a stall. The first
peer of a new round of a slot can wait longer, until the residual of the
previous round's completion has been formed 15 cycles after that completion
was accepted.

A slot that expects one peer is merged at one block every eight cycles in its
lane, because each of its blocks both reads and writes the residual memory.

A lane serves only its own slots. When consecutive data frames go to one lane,
for example from peers in lockstep whose slots differ by multiples of four, the
dispatch queues of the other lanes run empty. Peers of one slot within a round
are still taken every four cycles, and other streams that load one lane get
their results and no rate.

The requantized block of a completing block leaves its lane at most 12 cycles
after the lane accepted that block. The latency is counted in rising edges of
``clk`` from the edge at which ``li_valid`` and ``li_ready`` are both high to
the first edge at which ``lo_valid`` of the requantized block is high. The
lane's pipeline gives 10 for every block. The latency from ingress to egress is not
specified.


Register ring
-------------

The ring carries 16-bit words on ``ring_clk``. It enters the top's node at
``ring_in``, passes the codec's node and then the nodes of lanes 0 to 3, and
leaves at ``ring_out``. Every node adds one register stage, so a word takes six
``ring_clk`` cycles from ``ring_in`` to ``ring_out``.

A packet is three words, a header and then the low and high halves of a 32-bit
data word. Outside packets the words are zero. Packets can follow one another
without an idle word between them.

.. table:: Ring packet header

   =======  =========  ====================================================================
   bits     field      meaning
   =======  =========  ====================================================================
   [15]     start      1
   [14:12]  hop        remaining hops to the target: top 0, codec 1, lane 0 to 3 are 2 to 5
   [11]     write      1 write, 0 read
   [10]     done       set by the target node
   [9]      busy       set by the target when a write is refused as busy
   [8]      error      set by the target on an error
   [7:0]    address    register address within the node
   =======  =========  ====================================================================

A node that sees a header with ``done`` = 0 and ``hop`` not zero decrements
``hop`` and passes the packet. With ``done`` = 0 and ``hop`` = 0 the node is
the target. It sets ``done``, and it sets ``error`` when the address is not
mapped, when a write goes to a read-only register, or when the node's core
domain is in reset. Otherwise a write that finds the register's handshake
still busy sets ``busy``. A write with neither flag is taken. A read replaces
the two data words with the register value, which is the ring copy during a
core reset and zero for an unmapped address. A write returns its data words
unchanged. Packets with ``done`` = 1 pass
unchanged, and a packet that returns with ``done`` = 0 had a hop count above 5.

.. table:: Registers

   =======  ===============  =====  ======  ===========  ============================================================
   address  name             node   access  cleared by   meaning
   =======  ===============  =====  ======  ===========  ============================================================
   0x00     ID               all    ro      constant     0x53470100 top, 0x53470200 codec, 0x53470308 lane
   0x01     STATUS           all    ro      live         bit 0 core domain in reset, bit 1 handshake busy,
                                                         bits [31:2] read 0
   0x02     SEED             lane   rw      ring_rst_n   generator seed
   0x04     TRACK_SLOT       top    rw      ring_rst_n   a write starts a read of that slot's tracker entry
   0x05     TRACK_DATA       top    ro      ring_rst_n   ``{7'b0, open, exponent, arrived, expected}`` of the
                                                         slot that TRACK_SLOT names
   0x10     CLOSED_DROP      top    ro      both         data frames for a closed slot
   0x11     RESIDUAL_REJECT  top    ro      both         residual loads and saves rejected
   0x12     OPEN_ABORT       top    ro      both         opens and closes of a slot whose round had started
   0x13     COMPLETIONS      top    ro      both         blocks that the tracker tagged last
   0x10     MALFORMED        codec  ro      both         malformed frames dropped
   0x11     FRAMES_IN        codec  ro      both         well-formed data, residual and command frames parsed
   0x12     FRAMES_OUT       codec  ro      both         data and residual frames sent on egress
   0x10     ACC_SAT          lane   ro      both         data blocks with a clamped contribution or sum
   0x11     SCALE_SAT        lane   ro      both         new scales saturated at 254
   0x12     BLOCKS           lane   ro      both         data blocks accepted
   =======  ===============  =====  ======  ===========  ============================================================

The low byte of the lane's ID is ``LANE_COORDS``. Addresses that the table
does not list for a node are unmapped.

The top counts COMPLETIONS, CLOSED_DROP, RESIDUAL_REJECT and OPEN_ABORT at
the tracker lookup, before the lane takes the block.

FRAMES_IN counts every well-formed frame that the parser decodes, including
data for a closed slot, rejected loads and saves, and every close. Pads and
malformed frames are not counted, nor is a malformed open, which changes no
slot. FRAMES_OUT counts neither pads nor fill. It counts a frame when the
frame's last bit is packed, so under egress back-pressure it can lead the
frames seen on ``out_data`` by as many frames as the skid buffer holds. BLOCKS
counts every data block that the lane accepts, whatever its place in the
round.

TRACK_SLOT holds the slot number in bits [7:0], and its other bits read as
zero. After a TRACK_SLOT write, STATUS bit 1 of the top's node stays 1 until
TRACK_DATA holds the entry of that slot as it stood when the write reached the
core, so a read of TRACK_DATA after the bit has fallen returns it. The fields
of a slot that was never opened or closed since power-up are unknown, except
the open bit, which reads 0 after a core reset. After a
close the entry reads open 0, ``expected`` 0, ``arrived`` 0 and the close's
bits [31:24] as exponent, which a conforming sender sets to zero. For a slot
that was already closed this read-back is the only trace of the close. A core
reset that cuts a read ends the wait at once, and STATUS bit 1 falls.
TRACK_SLOT keeps the written slot, and TRACK_DATA keeps its old value or takes
the entry read before the core reset, whichever the reply reached first. The
codec has no writable register, any write to it returns ``error``, and its
STATUS bit 1 reads 0.

Every register has one owner domain. SEED and TRACK_SLOT live in ``ring_clk``
flops and reach the core through a four-phase request and acknowledge
handshake. A write is taken when its header passes its node. A write is
refused as busy from the moment it is taken until that
handshake has completed and its acknowledge has fallen again, and also while a
push is running or owed. STATUS bit 1 shows the node's busy flag, and STATUS bit 0 the core reset as the ring side sees
it through its synchronizer.

The counters are 32 bits wide, wrap, count in ``clk`` flops that ``rst_n``
clears, and are copied to ``ring_clk`` flops by a handshake that repeats
without pause. ``ring_rst_n`` clears the copies. A read returns the latest
copy, so a read shortly after an event or after a core reset can return the
earlier value. The copy is refreshed about every 8 ``ring_clk`` cycles, and a
read at least 20 ``ring_clk`` cycles after the last event returns the final
count, at either grade. A read from 20 ``ring_clk`` cycles after
``ring_rst_n`` rises returns the count. "both" in the table means that each reset
clears its own side.


Errors and events
-----------------

.. list-table:: Errors and events
   :header-rows: 1
   :widths: 40 18 12 30

   * - condition
     - counter
     - node
     - effect
   * - malformed data frame or open
     - MALFORMED
     - codec
     - dropped, skipped by its encoded length
   * - data frame for a closed slot
     - CLOSED_DROP
     - top
     - dropped
   * - residual load or save of a closed slot or during a round
     - RESIDUAL_REJECT
     - top
     - dropped
   * - open or close of a slot with ``arrived`` > 0
     - OPEN_ABORT
     - top
     - partial round discarded
   * - contribution or sum clamped to 32 bits
     - ACC_SAT
     - lane
     - clamped value used
   * - new scale above 254
     - SCALE_SAT
     - lane
     - scale 254, values clamp
   * - residual clamped to 16 bits
     - none
     - lane
     - clamped value stored
   * - ring access to an unmapped address or a write to a read-only register
     - none
     - target node
     - ``error`` in the header
   * - ring access while the node's core is in reset
     - none
     - target node
     - ``error`` in the header
   * - ring write while the register's handshake is busy
     - none
     - target node
     - ``busy`` in the header

A counter counts one event per frame or block, however many coordinates are
clamped.


Resets
------

``rst_n`` resets the core domain (``clk``) and ``ring_rst_n`` the ring domain
(``ring_clk``). Each partition synchronizes both pins itself. Assertion and
release are both synchronized, so the internal reset of a domain starts and
ends at its clock's edges, and no flop has an asynchronous reset. In
``test_mode`` the internal resets follow their pins.

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` clears the pipelines, the queues, the egress credits, the open flags
(every slot is closed), the core counters, the lanes' seed copies and
generators, and the ``clk`` side of every handshake. Memory contents are kept
but unused until rewritten, because an open clears a residual and a first
peer does not read the accumulators. Beats in the codec's window and frames in
flight are discarded.

``in_ready`` and ``out_valid`` fall from flops at the edge at which the core's
internal reset starts and stay low until it ends. A beat taken before
``in_ready`` fell is discarded with the rest of the state, and an egress beat
that was offered but not taken is lost. After the reset, ``in_ready`` rises
when the codec can take the first beat, which must begin with a header. The
lanes take no block until the seed push that follows the reset has arrived.

Inside the block, ``dec_ready`` and ``li_ready`` are low in reset as well. The
partitions enter and leave reset up to one cycle apart. A transfer on ``enc``
or ``lo``, which have no ready, that reaches a partition already in reset is
lost, and its sender is reset at the next edge, so no state depends on it.

The ring keeps running through a core reset. An access to a node whose core is
in reset returns with ``error`` set, and STATUS bit 0 of that node reads 1.
Because the ring sees the core reset through a synchronizer, an access within
a few ``ring_clk`` cycles of the start or end of the core reset can find
either state, and its flags tell which it found.

Ring reset alone
~~~~~~~~~~~~~~~~

``ring_rst_n`` clears the ring nodes, the ring copies of the counters, SEED
and TRACK_SLOT, and the ``ring_clk`` side of every handshake. The core keeps
running and no stream transfer is lost. Packets inside the ring are lost, and
``ring_out`` is 0 while the ring is in reset. After
the ring reset ends, every lane pushes its SEED of 0 to the core, which
reseeds its generator only if its copy differs from 0.

The top's node takes ring words again from the sixth rising edge of
``ring_clk`` after ``ring_rst_n`` rises, and words presented before it can be
lost. The nodes of the other partitions leave reset no more than one cycle
apart, and a packet reaches each of them one cycle later than the node before,
so a packet that the top's node takes is served throughout the ring.

When ``ring_rst_n`` cuts a SEED handshake, the core may or may not have taken
the new seed. The push of 0 that follows the ring reset reloads the generator
with seed 0 unless the core's copy is already 0.

When ``ring_rst_n`` cuts a TRACK_SLOT read, the reply is dropped. After the
ring reset TRACK_SLOT and TRACK_DATA both read 0 until the next accepted
TRACK_SLOT write, which is answered as usual. No reply from before the ring
reset is sent after it, because the core holds its side of the TRACK_SLOT
handshakes in reset as described below. The ring side also loads TRACK_DATA only from a reply that
arrives while a read is pending, and the ring reset clears that flag. The
minimum length of ``ring_rst_n`` is therefore unchanged by this path.

The core sees ``ring_rst_n`` through a two-flop synchronizer of its own. From
the pin's fall until it sees the ring's internal reset end, it holds its side
of every transfer from the ring, the SEED pushes and the TRACK_SLOT reads, in
reset. A request from before the ring reset, or from the ring's state at
power-up, is therefore never taken. A ``ring_rst_n`` pulse shorter than its
minimum can leave that hold set until the next ring reset, and the lanes then
take no seed push.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The minimum length of ``rst_n`` depends on the speed grade, because the core
reset must last a time that ``ring_clk`` sets. The lengths below hold while
``ring_clk`` runs from 188 to 200 MHz, which leaves the ring clock 6% of
tolerance below its 200 MHz. A core clock slower than its grade only makes the
cycles longer, so the row of the grade still holds.

.. table:: Minimum reset lengths

   =========  ==============  =================  =====================
   grade      ``clk`` period  ``rst_n``          ``ring_rst_n``
   =========  ==============  =================  =====================
   1.0 GHz    1.000 ns        17 ``clk`` cycles  4 ``ring_clk`` cycles
   1.1 GHz    0.909 ns        19 ``clk`` cycles  4 ``ring_clk`` cycles
   =========  ==============  =================  =====================

Each partition samples a reset pin through two synchronizer flops and two
further flops, so the internal reset starts and ends four edges after the pin
does. A pin edge inside a flop's setup window can be seen one edge late, so a
pin held low for ``L`` cycles gives an internal reset of at least ``L - 1``
cycles in every partition, and the partitions of one domain enter and leave
reset no more than one cycle apart, which the reset wire bounds derived in
:doc:`budgets` ensure.

Every flop that needs a reset is reset synchronously, so one edge of internal
reset clears the pipelines and queues. The longer lengths come from the
handshakes between the domains. A handshake source that is reset drops its
request and launches nothing until its reset ends, so its data holds, and it
must stay in reset until its destination can no longer see
the old request, which takes three destination cycles (two synchronizer flops
and the capture flop). Otherwise the destination could take the old request
after the source has raised a new one with new data, and capture data that is
changing. A handshake source also stays busy after its reset until the
acknowledge of its last request has fallen, and a destination that leaves
reset while a request is raised takes that request again, so neither needs
more time.

The core is the source of the counter copies, whose destination is
``ring_clk``. The dropped request reaches the first synchronizer flop at the
next ``ring_clk`` edge, or one edge later when it falls inside that flop's
setup window, so the source must stay in reset for three ``ring_clk`` periods
and one setup time (30 ps at SS). At 188 MHz that is 3 x 5.319 + 0.03 =
15.99 ns. Three nominal periods of 15 ns would leave no margin, because the
clocks are asynchronous. The internal reset is therefore rounded up to whole
``clk`` cycles, and the cycle that can be lost at the pin is added.

.. table:: Core reset length by grade

   =========  ==============  ===============  ==============  ==========
   grade      ``clk`` period  internal cycles  internal reset  ``rst_n``
   =========  ==============  ===============  ==============  ==========
   1.0 GHz    1.000 ns        16               16.00 ns        17 cycles
   1.1 GHz    0.909 ns        18               16.36 ns        19 cycles
   =========  ==============  ===============  ==============  ==========

At 1.1 GHz the 17 cycles of the 1.0 GHz grade give only 16 x 0.909 =
14.54 ns of internal reset, which covers three periods and the setup time only
down to a ``ring_clk`` of 207 MHz. The internal reset of either grade also
holds at least two rising edges of ``ring_clk``, so the ring domain is certain
to see the core reset, on which STATUS bit 0, the error flag and the seed push
after the reset depend.

The ring is the source of SEED and TRACK_SLOT, whose destination is ``clk``.
Three ``clk`` cycles and the setup time, 3.03 ns at 1.0 GHz and 2.76 ns at
1.1 GHz, are less than one ``ring_clk`` cycle. This comparison is the only
place where the ``clk`` period enters the ring reset, and a faster core clock
only widens it. The ring nodes pass words from one to the next without a
ready. When two neighbouring nodes enter reset one cycle apart, a word can
move from the one still running into the one that has just cleared, so each
node must stay in reset for two edges to flush it. A third edge lets an
acknowledge that the core raised as the reset began reach the ring side while
it is still in reset, so the first push after the reset is not mistaken for an
old one and dropped. With the cycle lost at the pin, ``ring_rst_n`` needs 4
``ring_clk`` cycles at both grades.

With both resets together, each domain follows its own rule above, and the
order in which the two pins rise is free. Whatever the state at power-up, no
lane takes a block before the push that follows both resets, and every lane
rounds with seed 0 until a SEED write.
