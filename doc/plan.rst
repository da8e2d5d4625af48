Design
======

Ottoman-SGC aggregates quantized sparse gradient blocks for one 200G port of
the training NIC. Peers send blocks of 32 coordinates, each a header with an
E8M0 scale, the sorted indices of its nonzero entries and their stochastically
rounded INT4 values. The block adds every peer block of a slot into 32-bit
accumulators, and when the last expected peer has arrived it requantizes the
slot with error feedback and sends the result on its egress stream. It is built
in ASAP7 for 1.1 GHz (909 ps) at SS, 0.63 V, 100 C, and the same layout is
also signed off as a 1.0 GHz grade.

The behaviour at the ports and partition buses is defined in
:doc:`interface`, which is the reference for verification.


Partitions and names
--------------------

.. table:: Levels, clocks and parameters

   ========================  ====================================================================
   item                      name
   ========================  ====================================================================
   top level                 ``sgc_top``, also a sign-off level
   codec partition           ``sgc_codec``, placed once as ``u_codec``
   lane partition            ``sgc_lane``, placed four times as ``u_lane0`` to ``u_lane3``
   core clock and reset      ``clk`` (1.1 GHz, or 1.0 GHz for the slower grade), ``rst_n``
   ring clock and reset      ``ring_clk`` (200 MHz, asynchronous to ``clk``), ``ring_rst_n``
   modes                     ``func``, and ``shift`` with both clocks at 100 MHz,
                             ``scan_en`` = 1 and ``test_mode`` = 1
   sizing parameter          ``LANE_COORDS`` in ``sgc_pkg``, coordinates per lane per cycle, 8
   ========================  ====================================================================

Every partition has the same clock, reset, ring and test port names. The codec
parses and encodes the streams, the four lanes hold the slots and do all the
arithmetic, and the top's own logic (the hub) tracks the slots and steers
blocks between the codec and the lanes.


Data flow
---------

An ingress beat enters the codec, which aligns the next frame to bit 0,
decodes its header and moves the bit pointer by the frame's length, one frame
per cycle. A data frame's deltas are unpacked and prefix-summed to indices,
and its values are scattered into a dense 128-bit block of 32 INT4 values. The
codec hands each well-formed frame to the top on ``dec``.

The top looks the slot up in the tracker, tags a data block first or last,
and queues it for lane ``slot[1:0]`` as local slot ``slot[7:2]``. Consecutive
slots therefore rotate over the lanes. Each lane merges one block every
``32 / LANE_COORDS`` cycles, four cycles at ``LANE_COORDS`` = 8, so four lanes
merge one block per cycle.

A lane that completes a slot sends the requantized block on ``lo``, and a save
sends four residual beats. The top merges the four ``lo`` buses into one
``enc`` stream, and the codec encodes each block with its minimal delta width,
packs the frames into 256-bit beats, and sends them through its skid buffer on
the egress stream.

.. table:: Units and planned cells

   ==========  ============================  =================================================================  ======
   partition   unit                          function                                                           cells
   ==========  ============================  =================================================================  ======
   codec       ingress window and aligner    three-beat window, barrel shift of the next frame to bit 0         4,000
   codec       frame parser                  header decode and bit pointer, one frame per cycle                 1,500
   codec       delta decoder                 unpack ``n`` deltas of width ``w``, prefix sum to indices          3,000
   codec       scatter crossbar              values to their coordinates, 32 by 32                              4,000
   codec       encoder                       nonzero mask, compaction, deltas, minimal width                    5,500
   codec       egress packer and skid        bit packing into beats, 64-beat buffer, credits                    3,300
   top         slot tracker                  expected and arrived peers, exponent, open flags, forwarding       2,000
   top         dispatch                      per-lane queues with room for transfers in flight                  3,000
   top         collect                       per-lane output queues, merge to the encoder, egress credits       4,000
   top         port buffers and test         buffers, scan and reset distribution                               300
   lane        issue and aligner             word sequencing, shift by scale minus bucket exponent              3,500
   lane        accumulator                   ``LANE_COORDS`` saturating 32-bit adders, read-add-write           1,500
   lane        residual store                residual port scheduling, first-peer residual add                  1,500
   lane        requantizer                   block maximum, new scale, rounding, residual, write buffer         13,800
   all         ring node                     one per partition and one in the top                               700
   ==========  ============================  =================================================================  ======

The planned sizes are 22,000 cells for the codec, 21,000 per lane and 10,000
for the top's own logic, 116,000 in all with 29 macros. The first synthesis of
each level at full RTL replaces them. The table quotes the records *First
synthesis of the lane*, *First synthesis of the codec* and *First synthesis
of the top* in ``runs/``, which :doc:`floorplan` quotes as well.

.. table:: Planned cells and the first synthesis records

   ==========  =======  ===========================  =======
   level       planned  first synthesis              ceiling
   ==========  =======  ===========================  =======
   codec       22,000   30,522                       44,000
   lane        21,000   24,502                       42,000
   top's own   10,000   11,878                       20,000
   ==========  =======  ===========================  =======

The outline was revised from these figures, as described in
:doc:`floorplan`.

Sizing of ``LANE_COORDS``
~~~~~~~~~~~~~~~~~~~~~~~~~

A lane handles a block as four words of eight coordinates, because the
accumulator macros are 256 bits wide. ``LANE_COORDS`` can therefore be 8 or
4, and values from 5 to 7 do not divide a word. At 4 each word takes two
cycles, the last half word issues in cycle 8 after acceptance and its sums
form in cycle 11. The requantizer that meets 10 cycles at 8 would then deliver
the block at cycle 14, against the limit of 12 (see Lane pipeline).
``LANE_COORDS`` is 8, and the lane RTL is written for that value only.


Sizes
-----

The sizes that are not set by the floorplan or the port budgets follow from
the frame format and the arithmetic.

.. list-table:: Sizes and their derivation
   :header-rows: 1
   :widths: 30 12 58

   * - quantity
     - size
     - derivation
   * - longest well-formed ingress data frame
     - 320 bits
     - ``n`` = 32 at ``w`` = 5, legal when every delta is 0
   * - longest egress data frame
     - 228 bits
     - ``n`` listed values leave gaps that sum to at most ``32 - n``, so the
       widest delta needs ``bitlen(32 - n)`` bits, and ``n * (w + 4)`` peaks
       at ``n`` = 28, ``w`` = 3
   * - residual frame
     - 544 bits
     - 32-bit header and 32 residuals of 16 bits
   * - longest malformed skip
     - 725 bits
     - ``n`` = 63 and ``w`` = 7 read from the header
   * - ingress window
     - 3 beats
     - a residual frame starting at bit 224 ends at bit 767
   * - egress reservation
     - 2 and 3 beats
     - 228 bits from bit 224 end at bit 451, and 544 bits at bit 767
   * - credit return per cycle
     - up to 3
     - the unused part of one packed data frame's reservation and the credit
       of one departed beat
   * - accumulator
     - 32 bits
     - 255 peers at ``d`` = 20 sum to at most ``255 * 8 * 2^20``, below
       2^31, so a clamp needs peer scales far above the bucket exponent
   * - shift ``k``
     - 0 to 28
     - a 32-bit sum needs up to 32 bits signed, four of which are kept
   * - residual exponent ``r``
     - 4 bits
     - ``r' = k - 15`` is at most 13
   * - tracker entry
     - 24 bits
     - expected, arrived and exponent of 8 bits, padded to 32, two a word
   * - ``li`` and ``lo``
     - 159 and 147 wires
     - 128-bit payload with its fields, 306 per lane and 1,224 for four
   * - ``dec`` and ``enc``
     - 159 and 153 wires
     - 128-bit payload with its fields, ``enc`` with the 4-bit credit return
   * - ring packet
     - 3 words
     - a header with an 8-bit address and a 3-bit hop count for six nodes,
       then 32 data bits in two 16-bit words
   * - random bytes
     - 4 outputs
     - 32 coordinates take a byte each, eight from each 64-bit output


Memories
--------

.. table:: Macros

   ======================  =====  ========  ======================================================  =========================
   macro                   count  where     organisation                                            use
   ======================  =====  ========  ======================================================  =========================
   ``fakeram7_64x256``     16     lanes     four per lane, macro ``k`` holds word ``k``,            accumulators
                                            address = local slot
   ``fakeram_256x64``      8      lanes     two per lane, address = local slot * 4 + word,          residuals
                                            macro 0 coordinates 0 to 3 of the word, macro 1 4 to 7
   ``fakeregfile_64x64``   4      codec     one 256-bit beat across the four                        egress skid buffer
   ``fakeregfile_128x64``  1      top       two slots a word                                        slot tracker
   ======================  =====  ========  ======================================================  =========================

Every macro sits behind a wrapper module (``sgc_acc_ram``, ``sgc_res_ram``,
``sgc_skid_ram`` and ``sgc_tracker_ram``) with a behavioural model in
``ram/``. All 29 are single-clock in use, and both clocks of a register file
are ``clk``. Read data appears after the edge that samples the read.

The sizes follow from the data:

* A lane holds 64 local slots of 32 accumulators of 32 bits, 65,536 bits. A
  word of eight accumulators is 256 bits, so each of the four words of a slot
  gets its own 64-word macro. Word ``k`` of a block is read in cycle ``t`` and
  written in ``t + 3``, and the next block of the lane reads that macro in
  ``t + 4``, so the single port of each macro sees at most one read and one
  write in every four cycles, never in the same cycle.
* A lane holds 64 slots of 32 residuals of 16 bits, 32,768 bits, which is two
  256-word macros of 64 bits. Side by side they give one word of eight
  residuals (128 bits) per cycle, the rate at which a first peer consumes
  them.
* The tracker holds 256 slots of expected count, arrived count and exponent,
  24 bits padded to 32, so two slots share a 64-bit word of one 128-word
  register file. The 256 open flags are flops instead, so a reset clears them
  in one edge and the tracker is usable in the first cycle after the reset.
* The skid buffer holds 64 beats of 256 bits, four 64-word register files side
  by side. The credit loop sets the depth (see Egress credits).


Lane pipeline
-------------

The lane accepts a data block in one transfer and issues it as four words, one
per cycle. Word ``k`` reads accumulator macro ``k`` in cycle ``t``, adds in
``t + 1`` and ``t + 2``, and writes in ``t + 3``. The same word of the next
block of that slot is read no earlier than ``t + 4`` and sees the new sum
without a stall or a bypass. Back-to-back peers of one slot within a round are
therefore accepted every four cycles.

The first peer of a round reads the slot's residual word in place of the
accumulator word and adds ``res << r`` to its aligned contribution. The last
peer writes no accumulator and hands its 32 sums to the requantizer. Adding the
residual with the first peer instead of the last gives the same sum unless a
clamp occurs, and it keeps the residual memory off the path of a completing
block, which then only writes.

A completing block must leave the lane within 12 cycles of its acceptance,
counted from the acceptance edge to the first edge at which ``lo_valid`` is
high. The four words are read in the four cycles after acceptance, and the
sums of the last word form in cycle 7, two add cycles after its read data. The
requantizer folds each word into the block maximum as its sums arrive, so
after cycle 7 it needs only the last fold, the width with ``k`` and the new
scale, and the rounding with its clamp before the output register. The lane's
pipeline puts ``lo_valid`` on the tenth edge, two cycles inside the limit. The
rounding error and the new residual are formed behind the rounding and go to
the residual write buffer, off the latency path, where they are complete 15
cycles after acceptance.

Residual port and write buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two residual macros give one word per cycle, shared by first-peer reads,
completion writes, loads, saves and open clears. A round of ``P`` peers takes
four reads and four writes, eight port cycles, while the lane spends ``4P``
cycles on its blocks. For ``P >= 2`` the port keeps up with one block every
four cycles. A slot that expects one peer needs eight port cycles per block
and runs at one block every eight cycles.

The new residual of a completing block waits in a write buffer and is written
in port cycles that first-peer reads leave free. The buffer holds four blocks.
In the throughput workload every peer sends its slots in runs of 16, so the
last peer's run completes four slots in each lane, and the next run's first
peers follow at once and take every port cycle with their reads. The four
completed residuals must wait in the buffer until the middle peers of that run
leave the port free. A one-block buffer overflows here.

A completing block is reserved from its acceptance until its fourth residual
word has been written. Its buffer entry is taken when the first word leaves
the requantizer, 10 cycles after acceptance, and each word is written in the
first cycle after its arrival in which no issued transfer uses the port, so
with a free port the reservation ends 14 cycles after acceptance. A lane that
completes a block every four cycles therefore holds up to four reservations.

Only transfers that use the residual port wait for the buffer. A first peer
(also one that is last), a residual load beat and an open are held while five
or more completing blocks are reserved. Middle peers and completing blocks
that are not first peers are never held, so a run of completions is accepted
every four cycles. Once five completions are reserved, no new transfer takes
the port and it drains one word a cycle, which is the fastest rate at which
completions can fill the buffer. The fifth reservation is still in the
requantizer's ten cycles ahead of the buffer, so the four entries never
overflow.

Every buffer entry is checked against the slot of each new transfer. A first
peer of a slot that has an entry takes its residual and ``r`` from the entry
instead of the macros. A save, load or open of such a slot waits until no
entry of the slot is left.

Several entries can hold one slot, up to all four, when the slot completes
again while first peers of other slots keep the port busy. Only the newest
entry of a slot is used. A first peer takes its residual from the newest
entry, and its ``r`` from the slot's residual exponent, which the newest
completion set when its fourth word entered the buffer. Entries are written
to the macros in order of age, all four words of one entry before the next,
so the macros end with the newest residual and an older entry never
overwrites a newer one. No completion replaces or cancels an older entry.

A first peer of a slot whose completion is still in the requantizer waits
before acceptance until the new residual has been formed and entered in the
buffer, 15 cycles after the completion's acceptance. This wait follows a
completion of the same slot and is separate from the stall between peers of
one round, which is zero. Every ``li`` transfer occupies the lane for four
cycles, so the lane decides on the next transfer no earlier than four cycles
after the last acceptance.

Requantizer
~~~~~~~~~~~

The requantizer forms the block maximum from the OR of ``S XOR (S >>> 31)``
over the 32 sums, finds ``k`` from its width, sets and saturates the new
scale, and rounds every coordinate stochastically with a byte from the lane's
xorshift64 generator. The arithmetic is defined bit for bit in
:doc:`interface`. The generator steps four times per completing block, and the
state, the seed copy and the reseeding rules live in the core domain.


Flow control
------------

Every partition port is registered within one gate of the pin, and every
ready comes from a flop. A receiver that drives a registered ready keeps room
for every transfer that can already be in flight when it deasserts the ready,
and stalls its sender that many entries before it is full.

Slot tracker
~~~~~~~~~~~~

The tracker reads an entry in cycle ``t`` and writes it in ``t + 2``. A lookup
whose tracker word matches an update still in flight takes the updated value,
for both slots of the word, so peers of one slot or of one word can arrive in
consecutive cycles. The open flags are flops set at the lookup, so the next
lookup sees them without forwarding. A debug read for TRACK_SLOT takes the
next lookup cycle ahead of the stream.

Dispatch
~~~~~~~~

Frames from ``dec`` enter a two-entry buffer in the top. Because
``dec_ready`` is a flop, the codec can make one more transfer after the top
has decided to stall, so ``dec_ready`` stays high only while the buffer will
hold at most one entry after the current cycle.

An admission stage passes the frame at the head of that buffer into the
tracker pipeline, one frame a cycle in stream order, when two conditions
hold:

* its lane's queue has room for it and for the frame one stage ahead, counted
  as if both went to the same lane,
* no save rule holds it back (see Collect and egress credits).

Admission does not look at the egress credits. Each lane has a queue of three
entries that shift towards the head, so that the head drives ``li`` from its
own flops and holds the offered transfer until the lane takes it. Two entries
keep a lane busy when consecutive slots rotate over the lanes, and the third
covers the frame in the tracker pipeline. When consecutive blocks go to one
lane, that queue fills and stalls the whole ingress, which is the lockstep
limit stated in :doc:`interface`.

A completing block or a save is offered to its lane only when 2 credits, or 3
for a save, are free, and it reserves them as it enters the head of its lane
queue. It enters only an empty head. One lane a cycle is granted its
reservation, round robin over the lanes that wait for one. The blocks behind a
waiting completion in that lane wait with it, and the other lanes go on. Other
transfers enter the head as soon as it is free.

The top holds an offered ``li`` transfer stable until it is taken. The lane
raises its registered ``li_ready`` for one cycle only when issue of that
transfer can start at once. A block therefore never waits inside the lane, and
the 12-cycle latency counts from acceptance.

Collect and egress credits
~~~~~~~~~~~~~~~~~~~~~~~~~~

``lo`` has no ready, so the top takes every lane output into a two-entry
queue per lane and merges the queues onto ``enc``, one transfer per cycle. A
lane that holds a residual beat anywhere in its queue is served first (the
lowest such lane), and the other lanes are served round robin. A lane sends
at most one block every four cycles, so four lanes never fill their queues
with blocks. A save sends four beats in
consecutive cycles, and two rules keep that from filling the queues. At most
one save is in flight between dispatch and the encoder, and a save is
dispatched only when no completing block is outstanding between the tracker
and the encoder. Every frame behind a save waits until the save's last beat
has reached the encoder. While the save's beats pass, no lane has a block to
send, and the collect stage serves a lane that holds a residual beat first.

The codec's skid buffer absorbs back-pressure on ``out_ready``, because lane
outputs cannot stall. Each frame reserves the most beats that it can touch,
two for a data frame (at most 228 bits) and three for a residual frame (544
bits), since no frame starts in the last 31 bits of a beat. The credits are
checked and reserved only at the head of a lane queue (see Dispatch), so the
free count never falls below zero however many completing blocks wait behind
busy lanes, and because the codec returns no more than was reserved it never
exceeds the pool. An assertion in the top checks both bounds in every cycle
out of reset. Returned credits count in the cycle in which they arrive.
Credits come back as beats leave on ``out_data``, whatever the lanes do, so a
frame that waits for credits waits only as long as ``out_ready`` holds the
egress back, and no deadlock can form.

Every beat is owned by the frame that opens it, which is the frame whose bits
come first in that beat. When the packer takes a frame, the codec returns at
once the part of the reservation that the frame did not use to open beats, and
it returns one credit for each beat when that beat has left on ``out_data``.
The credits outstanding are then the reservations of the frames not yet
packed plus one for every opened beat still in the codec, so the beats held
never exceed the pool. The pool is 63 credits, one fewer than the buffer,
which keeps one entry of margin.

The credits set the rate of a long run of completions. A run at one completion
per cycle holds two credits for each frame between the head of its lane queue
and the packer, some 20 cycles of lane, collect queue and encoder, and one
credit for each opened beat between the packer and the return, where a dense
frame of 160 bits opens 0.625 beats on average. That is about 46 credits,
inside the pool. Returning a frame's whole reservation only after its last
beat had left would hold two credits per frame over the whole loop of about 30
cycles, which 63 credits cover with no margin, and the throughput workload,
whose last peers complete 256 slots in a row, then fell short of its merge
rate.


Register ring
-------------

A 16-bit ring on ``ring_clk`` visits a node in the top, the codec and each
lane, in that order. Every node adds one register stage and decrements the
hop count of a packet that is not yet done, so the four identical lanes need
no identity pins. The packet format and the register map are in
:doc:`interface`. A node decodes the header of the word on ``ring_in`` in a
few gates before its output register, so the ring inputs are not registered
within one gate of the pin. The 2.0 ns ring budgets at 200 MHz cover this
logic.

Every register has one owner domain. Control written over the ring (SEED and
TRACK_SLOT) lives in ``ring_clk`` flops and reaches ``clk`` through a
four-phase request and acknowledge handshake (``sgc_handshake``). The counters
live in ``clk`` flops and reach their ``ring_clk`` copies through the same kind
of handshake, restarted as soon as the previous one completes. A write that
finds its handshake busy is refused and marked busy in the returning header. A
node whose core domain is in reset answers every access with the error flag.
The core side of the TRACK_SLOT handshakes also takes the ring reset, through
a two-flop synchronizer, so a ring reset drops a debug read that it cuts
instead of loading TRACK_DATA after the reset with an old entry.


Clocks
------

``clk`` clocks every flop and macro of the datapath, and ``ring_clk`` clocks
the ring nodes and the ring side of each handshake. The two domains meet only
in ``sgc_handshake`` and ``sgc_sync``, whose two-flop synchronizers are the
only crossing paths. Clock gates are the ICG cell behind ``sgc_clock_gate``,
with the test enable driven by ``scan_en``, and they gate the wide enabled
register banks. Every memory clock pin has a gate of its own, enabled by
exactly that port's enable (``ce_in``, ``wen_in`` or ``ren_in``), because the
memories' views charge the clock pin on every edge whether or not the port is
enabled. A memory does nothing on an edge with its enable low, so the gate
changes no function.

Clock slew
~~~~~~~~~~

Every clock path is limited to a slew of 70 ps at every corner, for ``clk``
and ``ring_clk`` in ``func`` and ``shift``, by ``set_max_transition
-clock_path`` in the constraints of every level. Both clocks run on trees
built alike, so they share the limit. The slow corner binds, because the
same trees have their slowest edges there. The limit is the smallest of three
bounds.

The first bound is the kit's characterization. The clock-pin tables of the
scan flops (SDFH) and the clock gate (ICG) span 5 to 320 ps of clock slew,
and those of the memories used (``fakeram7_64x256``, ``fakeram_256x64``,
``fakeregfile_64x64`` and ``fakeregfile_128x64``) span 9 to 227 ps, measured
from 20% to 80% where the cells measure from 10% to 90%. Outside them the
timing is extrapolated. The memories' tables are flat over their range
(``fakeram7_64x256`` gives 218 ps from clock to output and 50 ps of setup and
hold at any slew), so a memory's timing does not follow its clock slew at all
within the range. This bound is 227 ps.

The second bound is the duty cycle. At 1.1 GHz each phase lasts 454.5 ps. An
edge with a 10% to 90% slew S takes about 1.25 S from rail to rail, and the
flop then needs its minimum pulse width, which for SDFHx1 at SS is 56 ps up
to 40 ps of slew and equals the slew from 80 ps upwards (80.6 ps at 80 ps).
With 1.25 S + S within 454.5 ps the bound is 202 ps (222 ps at 1.0 GHz). ``ring_clk`` and both
clocks in ``shift`` have longer phases.

The third bound comes from the insertion and skew budget, and it binds. The
plan reaches the partition clock pins in 180 ps (:doc:`floorplan`) and a
partition's registers about 220 ps later at SS, with element delays read at
20 ps of input slew. With the 100 ps of skew above that mean, 100 ps of the
600 ps insertion limit is left for slower edges. A stage's delay grows with
its input slew: a BUFx12f into 23 fF takes 29.5 ps at 20 ps and 39.0 ps at
80 ps at SS, 0.159 ps for each ps of slew, or 0.166 ps with the late derate.
The deepest path of the block has twelve stages, so edges of L at every stage
add 12 x 0.166 x (L - 20) ps, which stays within 100 ps up to L = 70 ps. On
stages that two registers do not share, the same growth adds its derate to
the skew, 9.5 ps at the limit, within the 30 ps that the skew budget keeps
for the derate.

The two relay buffers of each top trunk (:doc:`floorplan`), which hold the
trunk's edges under the limit, make the deepest path fifteen stages. With
every edge of those fifteen at 70 ps the same sum gives 124 ps, 24 ps over
what the budget leaves, and the bound at fifteen stages is 60 ps. The limit
stays at 70 ps because the trunk's stages are driven over fixed legs of
about 88 um and keep edges of 30 to 41 ps on sign-off's parasitics, far from
the limit, and the insertion measured on the routed block stays more than
100 ps inside its limit (record *Hand-off hardening*). A tree whose deep
stages all ran near the limit could still reach 600 ps, so this premise is
listed as open.

At the typical corner the same cells give edges about 1.4 times sharper
(BUFx12f into 23 fF with a 40 ps input: 21.2 ps against 30.2 ps at SS), so
the limit lies near 50 ps there, inside the 60 ps that sign-off allows at
register clock pins on this kit.

The trees are built at SS to keep a margin under the limit, since global
routing and the ECO rounds can slow an edge. The top's trunks are cut into
legs of about 88 um by relay buffers in the vertical channels for this, and
its buffers are sized for edges of 50 ps (:doc:`floorplan`). The slowest
edges of the routed trees of release 1.2, read on each level's final layout
with sign-off's parasitics at SS (record *Hand-off hardening*), are the same
in both modes:

.. table:: Slowest clock edges at SS

   =========  ============  ==========  ==========================================  ======
   level      clock         edge (ps)   pin                                         margin
   =========  ============  ==========  ==========================================  ======
   sgc_lane   ``clk``       63.1        ``clkbuf_leaf_1_clk/A``                     6.9
   sgc_lane   ``ring_clk``  33.5        a ring register's clock pin                 36.5
   sgc_codec  ``clk``       56.8        ``clkbuf_leaf_3_u_delta__0709_/A``          13.2
   sgc_codec  ``ring_clk``  47.7        ``clkbuf_2_2__f_ring_clk/A``                22.3
   sgc_top    ``clk``       52.8        ``clkbuf_leaf_1_clk_port531_delay543/A``    17.2
   sgc_top    ``ring_clk``  48.6        ``clkbuf_2_0__f_ring_clk_port535/A``        21.4
   =========  ============  ==========  ==========================================  ======

The lane keeps the thinnest margin, at a leaf buffer on the net that also
clocks the accumulator's clock gates.


Resets
------

Each partition synchronizes ``rst_n`` and ``ring_rst_n`` itself in
``sgc_reset_sync``: two synchronizer flops, then ``rst_early``, then ``rst``.
Assertion is synchronized as well as release, so no flop has an asynchronous
reset and every port signal changes only at a clock edge. Port flops
(``in_ready``, ``out_valid``, ``li_ready``, ``dec_ready``) are cleared from
``rst_early``, so they fall at the edge at which ``rst`` rises, and no port
accepts a transfer while the logic behind it is in reset. All other flops
reset synchronously from ``rst``, and only where the function needs it. In
``test_mode`` both outputs follow the pin, so the scan controls the resets.

The effect of each reset alone, and the derivation of the minimum lengths of
17 ``clk`` cycles for ``rst_n`` and 4 ``ring_clk`` cycles for ``ring_rst_n``,
are given in :doc:`interface`.


Test
----

The design is full scan with clock gating. Scan chains stay within one
partition and one clock domain, so they need no lockup latches. Each lane and
the codec have four ``clk`` chains and one ``ring_clk`` chain, and the top has
two and one, 28 chains in all.

.. table:: Scan port slices

   ===================  ==========================================================
   bits of ``scan_in``  chains
   ===================  ==========================================================
   [2:0]                top: [1:0] ``clk``, [2] ``ring_clk``
   [7:3]                codec
   [12:8]               lane 0
   [17:13]              lane 1
   [22:18]              lane 2
   [27:23]              lane 3
   ===================  ==========================================================

Within a partition's slice, bits [3:0] are its ``clk`` chains and bit [4] its
``ring_clk`` chain. ``scan_out`` has the same slices. The RTL ties the scan
outputs low, and the chains are stitched by location after the first global
placement. In ``shift`` mode both clocks run at 100 MHz with ``scan_en`` and
``test_mode`` high.


Spare cells
-----------

Every level carries groups of spare cells, so that a late fix can be made in
the metal layers alone. A group holds the functions that the synthesized
netlists use most, at the smallest drive that the flow allows (the kit's
``xp`` cells are barred), all in RVT:

.. table:: One spare group

   ==========  ==========================  =====  ==============
   function    cell                        count  inputs on
   ==========  ==========================  =====  ==============
   NAND2       ``NAND2x1_ASAP7_75t_R``     2      high tie
   NOR2        ``NOR2x1_ASAP7_75t_R``      2      low tie
   inverter    ``INVx1_ASAP7_75t_R``       2      low tie
   AOI22       ``AOI22x1_ASAP7_75t_R``     1      high tie
   OAI22       ``OAI22x1_ASAP7_75t_R``     1      low tie
   AO32        ``AO32x1_ASAP7_75t_R``      1      high tie
   buffer      ``BUFx2_ASAP7_75t_R``       1      low tie
   buffer      ``BUFx4_ASAP7_75t_R``       1      low tie
   flip-flop   ``DFFHQNx1_ASAP7_75t_R``    2      low tie (D)
   tie low     ``TIELOx1_ASAP7_75t_R``     1
   tie high    ``TIEHIx1_ASAP7_75t_R``     1
   ==========  ==========================  =====  ==============

A group is 17 cells and 1.691 um2. Flops, inverters and AO32 lead every
synthesized netlist (the lane's has 6,262 ``DFFHQNx1``, 5,760 ``INVx1`` and
4,098 ``AO32x1``). The kit has no multiplexer cell, and synthesis builds
every multiplexer from AO32 or AO22 and an inverter, so AO32 is the group's
multiplexer. The two-input and complex gates follow the netlists' counts of
NAND2, NOR2, AOI and OAI cells, and the second buffer drive serves a fix that
drives a longer net.

Each group has its own tie cells. The inputs of the gates of AND type are on
the high tie and all others on the low one, so both constants stand ready in
every group for a fix that needs one, such as a NAND2 used as an inverter.
Outputs are left open. Every spare is named ``spare_gNN_FUNCTION_K`` with its
group ``NN`` and its index ``K`` within the group, and the ties drive the
nets ``spare_gNN_lo`` and ``spare_gNN_hi``.

The spare flops are plain flops on the core clock tree, outside the scan
chains. On the tree, a fix that uses one rewires only its D and QN, and the
tree keeps the cells, places and sinks with which it was built, balanced and
signed off. A flop that waited unclocked would need a new sink on a routed
leaf in the fix, which changes that leaf's load and its skew after sign-off.
The cost is small: the lane's 24 spare flops add 0.45 fF each, 0.4% of the
clock pins of its 6,288 registers, and in the partitions the tree builder
balances them like any other sink. At the top the spare flops are taken off
the clock while the tree is built and then put on the nearest leaf that
clocks the hub's ungated flops. With its 14 spare flops among the sinks, the
builder had put the hub's flops at 364 ps against 412 ps without them, the
same placement with only their clock pins left open, and lanes 2 and 3 some
50 ps after the rest, which gave 102.9 ps of flat skew against the limit of
100 ps. They stay out of the chains because a spare with a tied D has
nothing to test, and a chain through it would need its own hops and hold
cells, for a scan flop 0.073 um2 larger, where the lane has little area left.
A flop that a fix takes into use is therefore not reached by scan, and the fix
must say so.

The reach of a group is 30 um, the straight distance from any placed logic
cell of a level to the centre of the nearest group. A 30 um wire on M2 and M3
adds about 6.5 fF and 1.2 kohm at the placement estimate (0.218 fF and
38.6 ohm a micron), some 4 ps of wire delay, so a fix costs little more than
the gate that it adds. The core is cut into squares whose half diagonal is the
reach, 42.4 um on a side or less, and every point of a square lies within the
reach of its centre. Each square that holds logic takes a group at the centre
of that logic, and a cell still beyond the reach takes a group of its own.
Groups stand at least 3 um from any macro, clear of the keep-outs. At the top
only the hub is spare area, since the channels carry the partition buses and
the clock trunks.

.. table:: Spare groups per level

   =========  ===============  =======  ======  ==========  ===========
   level      squares          groups   cells   area (um2)  core points
   =========  ===============  =======  ======  ==========  ===========
   sgc_lane   4 x 4, 12 logic  12      204     20.30       0.092
   sgc_codec  2 x 4, 8 logic   8       136     13.53       0.115
   sgc_top    hub, 6 logic     7       119     11.84       -
   =========  ===============  =======  ======  ==========  ===========

The spares fit in the room that release 1.2 left under the utilization
bounds, with the lane at 54.23% and the codec at 45.87%. Release 1.3 reads
54.29% for the lane and 46.06% for the codec on the signed-off layouts,
inside 53.5% to 54.4% and 45.5% to 46.4%. Placement and repair do not come
out the same with the spares in, and the other cells took 6.1 um2
less than in release 1.2 in the lane and 8.8 um2 more in the codec.


RTL freeze
----------

The RTL in ``rtl/`` and ``ram/`` is frozen at commit 628e460. Every later
change to it must carry a written reason from a report, a review finding or a
failing test, in its commit message and in a record in ``runs/``. The record
*RTL freeze* lists the last changes before the freeze and the reason for each.

The outline of every level is fixed at the freeze. The core of a partition is
its die less 0.54 um on every side.

Utilization is counted as placed cells, taps and macros over the core rows,
fill and decap excluded, and is judged on the signed-off layout, with the clock
tree, hold cells and the repairs of every later stage in place. That is the
figure that sign-off's placement check gives. The figure at detailed
placement, before the tree, is given beside it.

The specification gives both targets in whole percent, so a signed-off figure
that rounds to its target meets it. Taken to one decimal, the lane meets 54%
from 53.5% to 54.4% and the codec meets 46% from 45.5% to 46.4%. The layout
aims at the target itself and does not spend the rounding as a margin.
``make checks`` reads both partitions' final layouts on this basis, with the
placed figure beside each, and fails when either figure lies outside its
bounds. A partition outside its bounds is a listed miss in
``signoff/pending``. The floorplan check holds the globally placed design to
within 3 points of the target. These 3 points are an early tolerance of the
project's own, which catches a mis-sized floorplan but says nothing about the
final figure.

.. table:: Outline and utilization

   =========  ==================  ===================  ==========  =========  ==========  ======
   level      die (um)            core rows (um)       core (um2)  placed     signed off  target
   =========  ==================  ===================  ==========  =========  ==========  ======
   sgc_lane   154.032 x 145.2     152.928 x 143.91     22,008      53.93%     54.24%      54%
   sgc_codec  71.136 x 169.152    70.038 x 167.94      11,762      44.83%     45.89%      46%
   sgc_top    403.2 x 302.4       402.12 x 301.32      121,156     -          -           -
   =========  ==================  ===================  ==========  =========  ==========  ======

The placed and signed-off figures are those of release 1.1 (record *Area
recovery*), and both partitions meet their targets. The core is counted over
the rows, as sign-off counts it. The lane's outline was fixed at the RTL
freeze. The codec's was sized down after release 1.0 on its signed-off
layout, since its locked die area is a ceiling and not a fixed outline.

The lane's width holds its macro row (two accumulator macros, the 33 um
datapath channel and a residual macro, 116.2 um) and a port strip of about
35 um, and its height gives the core that the first synthesis asked at 54%.

The rest follows from the lanes and the 4:3 outline. The die is
2 x 145.2 + 12 = 302.4 um high and 4/3 x 302.4 = 403.2 um wide, which leaves a
middle column of 403.2 - 2 x 154.032 - 2 x 12 = 71.136 um. The codec was
sized from its first synthesis and placed at 46.0% of a 191.616 um die. Its
RTL then shrank, and it was cut to 176.256 um on its routed layout before
its scan chains were regrouped by clock leaf, which left release 1.0 at
45.1%. On the back end of release 1.1 its signed-off cells, taps and macros
take about 5,400 um2, which at 46% ask 621 or 622 rows of 0.27 um. With the
two margins of 0.54 um and the height a multiple of 0.192 um, that is
168.768 or 169.152 um. Both were built to the final layout, and their final cell
areas differ with the placement by more than a row is worth, so the one that
reads nearer 46% on its own final layout, 169.152 um at 45.89% against
46.15%, was kept. Its width, its column and its south edge stay, so its south
pins keep their places. The hub takes the remaining
302.4 - 169.152 - 2 x 12 = 109.248 um of the column, 7,771 um2, against the
2,722 um2 of the top's own cells at release 1.1. :doc:`floorplan` places
every partition
within this outline.
