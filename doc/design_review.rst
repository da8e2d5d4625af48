Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. The first
review gave DR-1 to DR-18. A second review of the changed plan gave R2-1 to
R2-5, all of which held and are fixed in the specification. The runs named in
the last column are described in :doc:`verification`.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The codec returned one credit per beat while the top reserved two per
       data frame. Dense frames of 160 bits share beats, so after about 46
       completions the top held one credit, never two, and ingress stopped.
     - serious
     - The codec returns the whole reservation of a frame, part of it when
       the frame is packed and one credit for each beat it opened when that
       beat has left, and one skid entry stays out of the pool.
     - top bench ``backpressure``
   * - DR-2
     - Resuming at the next beat after a malformed frame read a frame body as
       a header. A malformed frame at bit 200 and a good one at bit 250 made
       the good frame's values parse as a command or a forged block.
     - serious
     - A malformed frame is skipped by its encoded length, at most 725 bits,
       and the first beat after a core reset starts with a header.
     - top bench ``errors``
   * - DR-3
     - With one or two expected peers and back-to-back rounds, the next round
       read the residual while the previous completion was still writing it,
       so it used a stale residual or overran 12 cycles. A save or open right
       behind a completion raced the same way.
     - serious
     - A residual write buffer. A first peer of that slot takes the residual
       from the buffer, and a save, load or open waits until it is written.
     - lane bench ``rounds`` and ``holds``, top bench ``hazards``
   * - DR-4
     - With a registered ready the codec saw a stall one cycle late and had a
       second frame in its output flop, so two or three frames reached a full
       dispatch queue. Eight peers 32 slots apart send eight frames to one
       lane in a row.
     - serious
     - Every receiver of a registered ready keeps room for the transfers in
       flight, and the dispatch queues stall the codec before they are full.
     - top bench ``lockstep``, ``backpressure``
   * - DR-5
     - The tracker's read-modify-write had no bypass. Two peers of one slot in
       consecutive cycles both read ``arrived`` = 0, both were tagged first,
       the second overwrote the first, and the round never completed.
     - serious
     - Updates in flight are forwarded to lookups of the same tracker word,
       for both slots of the word.
     - top bench ``hazards``
   * - DR-6
     - At ``LANE_COORDS`` = 4 the last half word issues in cycle 8, its sums
       form in cycle 11, and the block leaves at cycle 13 or later. Values 5
       to 7 do not divide a word.
     - serious
     - ``LANE_COORDS`` is 8 or 4, and 4 only if the lane still meets 12
       cycles. It is 8.
     - first synthesis record, lane bench ``latency``
   * - DR-7
     - Three 64x256 macros in a column need 140 um against a lane edge of
       127 um, and rotating them turns their M4 stripes vertical.
     - serious
     - Two facing stacks of two accumulator macros with the datapath between
       them, the residual macros back to back against the second stack, all
       in R0 or MY.
     - lane floorplan run, floorplan check in CI
   * - DR-8
     - The codec outline gave 49.3% utilization against the target of 46%.
     - serious
     - Lanes of 145 by 127.2 um, a middle column of 41.3 um, the codec 41.3 by
       176.7 um and the hub 41.3 by 65.8 um, revised after the first
       synthesis.
     - floorplan check on the placed lane and codec, first placement record.
       The codec's RTL shrank later, and the codec was shortened to
       176.256 um, where it reads 46.3%.
   * - DR-9
     - Fixing hold at every partition input for data 50 ps before the clock
       pin asks about 210 ps of hold delay per input at FF, about 8% of the
       codec's cells before any other hold fix.
     - serious
     - Each partition input fixes hold for its earliest real launch less the
       skew budget. SRAM clock pins arrive no later than the flops that drive
       them.
     - hold-buffer area check in the first run of the project's checks, the
       sign-off runs of the lane and the codec at FF, and the flat FF hold of
       the top's first run to GDS (+11.1 ps, an estimate on a copy of the
       constraints). The project's flat check has not run on it.
   * - DR-10
     - Skew budgets of 30 ps across partition pins and 60 ps inside left
       nothing for the 5% derate on unshared clock paths, which adds 22 to
       35 ps and gives 112 to 125 ps against 100 ps.
     - serious
     - 20 ps across partition pins, 50 ps inside, 30 ps for the derate.
     - clock check per partition in the first run of the project's checks,
       the lane's passing sign-off, and the flat skew of the top's first run
       to GDS (83.5 ps, an estimate). The project's clock check has not run
       on the whole block.
   * - DR-11
     - ``in_ready`` from a synchronously reset flop took a beat at the edge
       that applied a reset asserted in mid-cycle, and the beat was lost.
     - minor
     - Gating of ``in_ready`` and ``out_valid`` by the asynchronous reset was
       planned, and is superseded by the fix of R2-5. A beat taken before
       ``in_ready`` falls is discarded with the rest of the state.
     - top bench ``reset_core``
   * - DR-12
     - Ring copies of registers disagreed with the core after a reset of one
       domain, and a second write to a node whose handshake was busy was
       lost.
     - minor
     - One owner domain per register, control pushed to the core again when
       ``rst_n`` ends, counters copied to the ring, and a busy write marked in
       the returning header.
     - top bench ``ring``, ``reset_core``, ``reset_ring``, ``reset_both``,
       lane bench ``ring`` and ``reset``
   * - DR-13
     - A bucket exponent of 240 and a shift of 28 give a new scale of 268,
       which wraps in E8M0.
     - minor
     - The new scale saturates at 254 and SCALE_SAT counts it. An ingress
       scale of 255 is malformed.
     - top bench ``errors``, lane bench ``extremes``
   * - DR-14
     - The unit table did not add up to the planned sizes, the die was not
       exactly 4:3, and the hub is not at the centre of the four lanes.
     - minor
     - Table and sizes corrected. In the outline revised after the first
       synthesis, lanes 0 and 3 reach the hub's lower edge over 56 to 90 um
       of vertical channel.
     - first synthesis records, first placement record
   * - DR-15
     - Eight save commands fit in one ingress beat, and the credits allowed
       all eight. Each lane then sent eight residual beats in eight cycles,
       up to four beats a cycle reached an encoder that takes one, and the
       backlog of 21 beats overflowed the two-entry collect queues.
     - serious
     - At most one save between dispatch and the encoder, and the encoder
       takes residual beats first.
     - top bench ``residual``
   * - DR-16
     - When the last peer's run completes consecutive slots, each completion
       read and wrote the residual on one port, and a bucket of eight peers
       ran at 0.89 blocks a cycle (0.80 with four peers, 0.67 with two).
     - serious
     - The first peer reads the residual and adds it, so a completion only
       writes. Loads and saves are rejected once a round has started. A slot
       with one expected peer runs at half rate, as stated.
     - top bench ``workload``, ``hazards``
   * - DR-17
     - Every header is 32 bits, so no frame can start in the last 31 bits of a
       beat, and a zero bit left at bit 255 made the next header read as a
       residual load.
     - minor
     - No frame starts in the last 31 bits. The sender fills them with zeros
       and the parser skips to the next beat.
     - top bench ``boundary``
   * - DR-18
     - Peers in lockstep at a slot stride that is a multiple of four send
       eight blocks in a row to one lane, and two-entry dispatch queues then
       run at 0.36 blocks a cycle.
     - minor
     - The throughput workload sends each peer's slots in interleaved runs of
       16, and the lockstep case is stated as a limit with no rate.
     - top bench ``workload``, ``lockstep``
   * - R2-1
     - Saves that arrive during a run of completions meet completing blocks
       in the collect queues, so the save's four beats and the blocks
       together overflow them.
     - serious
     - A save is dispatched only when no completing block is outstanding
       between dispatch and the encoder. Frames behind it wait.
     - top bench ``residual``
   * - R2-2
     - Once the shift ``k`` exceeds 15 the rounding error needs more than 16
       bits, so the stored residual clamps and error feedback is lost.
     - serious
     - A residual exponent ``r = max(0, k - 15)`` per slot, carried in
       residual frames and applied when the residual is added.
     - lane bench ``extremes``, ``exponents`` and ``rounds``, top bench
       ``residual`` and ``hazards``
   * - R2-3
     - In the throughput workload a lane completes four slots and then issues
       four first peers that take every residual port cycle, so a one-block
       write buffer overflows.
     - serious
     - A four-block buffer, same-slot checks on every entry, and first-peer
       issue held whenever the buffer could overflow.
     - lane bench ``wbuf``, ``holds`` and ``workload``, top bench
       ``workload``
   * - R2-4
     - Blocks that wait in the lane's input skid room before issue add their
       wait to the latency and exceed 12 cycles.
     - serious
     - The top holds an offered block stable and the lane pulses its
       registered ready only when issue can start, so no block waits inside
       the lane.
     - latency limit in every lane bench run, with completing blocks offered
       back to back in ``wbuf`` and ``workload``
   * - R2-5
     - Gating ``in_ready`` and ``out_valid`` by an asynchronously asserted
       reset changes them in mid-cycle and drives them into a neighbour that
       is still running.
     - serious
     - Reset assertion is synchronized too, and the port signals fall from
       flops at the edge at which the internal reset starts.
     - port check in every top bench run, with ``rst_n`` falling inside the
       cycle in ``reset_core`` and ``reset_both``

One further finding was not taken. It held that the egress outputs cannot meet
their output delay of 450 ps after 400 ps of clock insertion. The port budgets
count from the mean clock arrival at the registers, because the transport
engine is clocked from the same balanced distribution, so the insertion delay
does not come out of the budget. The egress path keeps 520 ps for
clock-to-output, the port driver and the wire, which the first placement must
show.


Review of the revised plan
--------------------------

The plan then changed: the outline was revised from the first synthesis,
credits return early, the lane holds a transfer before acceptance and buffers
its residual writes, and reset assertion is synchronized. The changed plan was
reviewed again by reviewers who had no part in it and got only the
requirements and the plan. Their findings are R3-1 to R3-8.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - A write-buffer entry was held from a completion's acceptance until its
       fourth word was written, at least 19 cycles, while a lane completes a
       block every 4 cycles. A run of completions was accepted at cycles 0,
       4, 8, 12, 19 and so on, 0.84 blocks a cycle over four lanes, and the
       workload's runs of 16 gave 0.914 at two peers a round.
     - serious
     - Residual words are written as they leave the requantizer, so a
       reservation ends 14 cycles after acceptance on a free port. Only first
       peers, loads and opens are held, at five reservations, and a
       completing block that is not a first peer is never held.
     - top bench ``workload``, lane bench ``workload``, ``wbuf`` and
       ``holds``
   * - R3-2
     - Admission checked only a frame and the one ahead against the free
       credits, and nothing checked the reservation at the lane queue head.
       With ``out_ready`` low and 2 credits free, two last peers behind a
       busy lane's head and one for another lane all passed admission and
       reserved 6 credits, leaving the free count at -4.
     - serious
     - Credits are checked and reserved only as a completing block or a save
       enters its lane queue head, and admission does not look at them. The
       plan and the interface state the same rule. An assertion in the top
       holds the free count between 0 and 63 in every cycle.
     - top bench ``credits``, and the credit assertion in every top bench
       run, which fires in ``backpressure`` when the credit check is taken
       out
   * - R3-3
     - A slot with one expected peer completed again while first peers of
       other slots kept the residual port busy. The completion accepted at
       cycle 33 found two buffer entries of its slot, formed at 15 and 31,
       and neither the source of its residual nor the order of the two
       writes was defined. Writing the older entry last leaves a stale
       residual in the macros.
     - serious
     - The newest entry of a slot feeds its next first peer, entries are
       written oldest first with all four words together, and a save, load
       or open waits until no entry of the slot is left. The lane was already
       built this way, and the plan and the interface now say so.
     - lane bench ``entries``, top bench ``hazards``
   * - R3-4
     - The ``rst_n`` minimum of 16 cycles rested on three ``ring_clk``
       periods being exactly 15 ``clk`` cycles. At a ``ring_clk`` of 199 MHz
       they are 15.08 ns, so a counter handshake source could leave reset
       while its destination still saw the old request.
     - minor
     - ``rst_n`` is held for at least 17 cycles, which covers three
       ``ring_clk`` periods and the synchronizer's setup window for a
       ``ring_clk`` of 188 MHz or more.
     - top bench ``reset_core`` and ``reset_both``, lane bench ``reset`` and
       the project's four-state reset check, all at 17 cycles
   * - R3-5
     - Reset wires were bounded to 500 ps in the top and 500 ps in each
       partition, so two synchronizers could see one reset edge about 1.1 ns
       apart. The top's can catch it at edge E0 while a lane's sees it inside
       the setup window of E1 and catches it at E2, two cycles apart against
       the stated one.
     - minor
     - ``rst_n`` is bounded to 400 ps in the top and 250 ps in each
       partition, 810 ps with skew and the synchronizer window, inside one
       cycle. ``ring_rst_n`` keeps 500 ps at both levels.
     - the reset bounds of the constraints, timed at every layout stage and
       by sign-off, and held to 650 ps from the block pin in the project's
       flat check
   * - R3-6
     - No outcome was given for a ring reset that cuts a TRACK_SLOT read. A
       destination that leaves reset while a request is raised takes it
       again, so TRACK_DATA could hold the old slot's entry while TRACK_SLOT
       reads 0.
     - minor
     - The core side of the TRACK_SLOT handshakes takes the ring reset
       through a synchronizer, and the ring side loads TRACK_DATA only while
       a read is pending, so both registers read 0 after a ring reset.
     - top bench ``reset_both``, which sweeps ring resets across a
       TRACK_SLOT transfer and reads both registers before the next write
   * - R3-7
     - The plan and the floorplan quoted different cell counts for the same
       first synthesis (codec 30,522 and 32,772, lane 24,502 and 24,487, top
       11,878 and 12,123).
     - minor
     - Both chapters quote the first synthesis records of the three levels.
     - first synthesis records
   * - R3-8
     - The floorplan placed the codec register files 10.8 um above the core
       edge, at y = 11.34 um, 12 nm off the 48 nm grid of their M4 pins.
     - minor
     - The placement script already puts each pair on the first grid point
       above its target. The floorplan now gives those positions, 11.376 and
       40.464 um.
     - floorplan check, which holds every side-pin macro of the lane and
       the codec to the 48 nm grid, and no router marker in the routed
       codec's last sign-off run

Review of the signed-off build
------------------------------

The first build that passed sign-off at every level was reviewed in turn. Its
findings are C-1 to C-4, each with the run that measured it.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C-1
     - The flat check read each level's parasitics on its own and allowed
       the timer's note about loads not joined to their drivers on any net.
       A lane's ``lo_data[0]`` has 0.364 fF inside the lane and 7.750 fF up
       the channel. With the channel part missing, the read gave no warning
       and timed the path 56.5 ps early. Read in the other order, OpenSTA left
       all 2,292 boundary nets annotated in part and 3,951 endpoints up to
       110.6 ps early.
     - serious
     - The levels' files are joined into one, in which each net through a
       partition pin is one network from its driver to every load. The
       allowance is removed, and a loaded net without parasitics or a driver
       annotated in part stops the session. The figures before were right
       (+45.3 and +12.4 ps).
     - ``make check-flat``, record *Flat timing with the parasitics of both
       levels joined*
   * - C-2
     - The partitions padded their scan hops in the order stitched before the
       tree: 5,160 hold cells in each lane and 4,481 in the codec, 26,530 in
       the block (6.4% of cell area), and the lane grew from 53.9% at
       placement to 55.7% at sign-off.
     - moderate
     - Every level regroups its chains by clock leaf once the tree is built,
       with chain count, ports and lengths kept and no synchronizer at an
       end. The block has 11,035 hold cells (2.9% of cell area), and the lane
       reads 54.7% at sign-off.
     - ``make check-scan`` on all 28 chains, sign-off's ``equiv`` and
       ``power``, record *Scan chains of the partitions regrouped by clock
       leaf*
   * - C-3
     - The plan called the lane's 55.7% inside a 54 +- 3% target, but the 3
       points are the floorplan check's own tolerance, and the two
       partitions' outlines were sized on different bases.
     - minor
     - Utilization is judged on the signed-off layout for both partitions,
       with the placed figure beside it, and the check's tolerance is named
       as the project's own. The lane (54.7% against 54%) and the codec
       (45.1% against 46%) stand in ``signoff/pending`` as misses, since the
       outlines are locked.
     - sign-off's placement figure in the final run, :doc:`plan`
       (*RTL freeze*)
   * - C-4
     - The thinnest margins were at partition ports: setup +7.3 ps in the
       lane and +5.3 ps in the codec at SS, hold +1.8 ps in the codec at FF.
     - minor
     - All are port budget paths, the first flop of a chain behind its scan
       input or the codec's ``dec_ready``. In the flat block the same ends
       read 149 to 413 ps of setup and about 40 ps of hold. The ECO stage
       stops at a 4 ps floor of its own timing, and the codec's hold end sits
       on it. No margin target is added.
     - record *Scan chains of the partitions regrouped by clock leaf*
       (*Thin margins*)

Review of release 1.0
---------------------

Release 1.0 met every target of the specification but utilization, and its
two misses were reviewed against the reasons recorded for them. The findings
are E-1 to E-3, each with the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E-1
     - The codec's miss was left standing because its outline was locked,
       but the locked die area goal is a ceiling and not a fixed outline. At
       45.1% on a 12,538 um2 outline, an outline about 2% smaller meets 46%
       and still passes that ceiling.
     - moderate
     - The codec's outline is sized down to its target on the signed-off
       basis. Its width, its column and its south edge stay, so the channels
       stay 12 um and the south pins keep their places, and the height that
       it frees goes to the hub above it.
     - the codec's whole sign-off and ``make check-utilization`` in
       ``make checks``, record *Area recovery*
   * - E-2
     - The lane grows 0.8 points between placement and sign-off, from
       53.93% to 54.75%, inside a fixed outline, so it ends over its target.
       The hold cells alone are 109.4 um2, half a point of the core.
     - moderate
     - The growth between the placed and the final layout is broken down
       by kind, with the area of each, and recovered at its largest causes.
       Hold repair no longer pads ends that already meet hold, cells with
       setup to spare are sized down after global routing, and hold cells
       that the extracted routes leave with surplus slack are taken out or
       made lighter. The lane's hold cells fell from 109.4 to 29.3 um2, and
       it reads 54.24%. No logic, flop, scan chain, clock gate or macro is
       removed.
     - the lane's whole sign-off and ``make check-utilization`` in
       ``make checks``, record *Area recovery*
   * - E-3
     - No check read utilization on the final layouts. Only the globally
       placed lane was checked, in CI, and only against the project's own
       tolerance of 3 points.
     - minor
     - ``make checks`` reads the final layouts of both partitions on
       sign-off's basis, gives the placed figure beside each, and fails when
       a figure taken to one decimal does not round to its target. A layout
       that cannot be read fails the check.
     - ``make check-utilization``, which gives sign-off's figures on the
       layouts of release 1.0 and fails both partitions there

Review of release 1.1
---------------------

Release 1.1 met every target of the specification. Its hand-off was then read
as chip integration reads it, and three of the items that its record left open
were found to be weaknesses of the block. The findings are H-1 to H-3, each
with the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H-1
     - No constraint limited the clock slew, so only the general slew limit
       bounded the trees. The branch buffers over the codec's trunk ran at
       78.7 ps at SS while the lanes' leaves ran at 30 to 40 ps, and nothing
       would stop a later tree or ECO from running a branch far slower.
     - moderate
     - A limit of 70 ps on every clock path, derived in :doc:`plan` from the
       library's characterization, the duty cycle and the insertion budget,
       is set for both clocks in both modes at every level and in the
       hand-off constraints. The top's trunks run through a vertical
       channel in three legs behind relay buffers, and its tree buffers are
       sized for 50 ps edges. The partitions' trees already met the limit.
     - ``make check-clock-slew`` in ``make checks``, every tree pin of every
       level at each corner and mode, and sign-off's electrical check,
       record *Hand-off hardening*
   * - H-2
     - Each level read from the hand-off netlist, parasitics and constraints
       gave a better FF hold than sign-off (the codec 4.1 against 2.4 ps),
       and the port comparison allowed a view to be up to 10 ps better than
       the layout. A chip closing its hold on these views could be left
       short by up to 2.8 ps.
     - moderate
     - The hand-off carried the router's own extraction, which leaves out
       the via resistance and reads 6 to 9% more capacitance than sign-off's.
       Every level is now extracted once as sign-off extracts it, and the
       hand-off, the partition views and the project's checks read that
       extraction. The residual of a lumped Liberty pin is carried as a
       margin on each view, and no boundary arc may read more than 0.1 ps
       better than the layout.
     - the reads of ``make handoff``, each held to sign-off's worst slack
       and to the layout, record *Hand-off hold against sign-off*
   * - H-3
     - ``make check-clocks-levels`` stopped on a pin name given to
       ``report_net``, so the per-level clock table was never produced.
     - minor
     - The load count takes the pin's net, and a dangling output's empty
       net counts as none. The table runs in ``make checks`` and gives each
       level's own tree beside the block's.
     - ``make check-clocks-levels`` in ``make checks``, record *Hand-off
       hardening*

Review of release 1.2
---------------------

Release 1.2 met every target of the specification and was then reviewed for
production. Each finding below has the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S-1
     - The block had no spare cells. A one-gate fix in a lane after the
       base layers were released needed new base layers for all four lane
       instances.
     - moderate
     - Groups of 17 spare cells (NAND2, NOR2, inverters, AOI22, OAI22, AO32,
       two buffers, two clocked flops and their own tie cells) are inserted
       after global placement at every level, one group for each square of
       the core within a 30 um reach of its logic (lane 12, codec 8, hub 7),
       kept from repair and listed in the hand-off. The partitions' spares
       fit under their utilization bounds.
     - ``make check-spares`` in ``make checks``, the whole sign-off runs of
       release 1.3, record *Metal-only ECO readiness*
   * - S-2
     - With spares in place, nothing could map a changed netlist onto them,
       route only the changed nets and show that the base layers stayed as
       they were.
     - moderate
     - ``make metal-eco-lane`` finds the changed logic by matching the
       netlist of the changed RTL to the released layout's netlist, maps it
       onto the free spares by synthesis restricted to their cells, connects
       the nearest ones, proves the edited netlist against the changed RTL
       and routes only the touched nets with every other wire held. It is
       rehearsed on the lane with the change of :doc:`eco`.
     - whole sign-off run of ``signoff/sgc_lane_eco.toml`` with
       ``[frozen]`` from the release 1.3 lane, the top's timing checks and
       flat timing with the ECO'd lane, record *Metal-only ECO rehearsal on the lane*
   * - S-3
     - Sign-off's mutants check caught 27 of 30 mutants at every level, and
       17, 19 and 18 of 20 in the control logic of the lane, the codec and
       the top. No record named the 15 survivors, and none had a better
       test. The locked testbenches cannot take one, since each reads only
       the case folders of its own run list, and the top-level testbench
       already has sign-off's 12 runs.
     - moderate
     - Each survivor is traced through the RTL. Directed testbenches of the
       lane and the block and a run of ``reset_core`` at a 0.75 ns core
       period, all extra benches of the sign-off configurations, catch 8 of
       them. Of the other 7, three are long counters, one is logic that no
       input of the block reaches, and one shows only under a reset shorter
       than the specified minimum. Codec 2 and top 10 only move the cycle at
       which ``in_ready`` rises and stay open. The extra benches do not
       count at a release.
     - ``signoff run --only bench,coverage,mutants`` of every level with the
       extra benches, record *Surviving mutants*

Review of release 1.3
---------------------

Release 1.3 met every target and could take a metal-only fix. Its power on
the workload had never been broken down or worked. Each finding below has
the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P-1
     - Sign-off gave the lane 38.70 mW, the codec 32.30 mW and the block
       197.02 mW on the workload, and nothing said which unit, which kind
       of cell or which clock spent it, so no change could be judged by its
       gain.
     - moderate
     - ``make power-breakdown`` splits each level's sign-off power by unit
       and, within each unit, into register clock pins, clock tree and
       gates, data logic and memories, adds the block up from the levels
       and names its ten largest consumers. It fails on a missing or
       unreadable report and on rows that do not add up to sign-off's
       total. A power run a level at SS gives leakage at the slow corner.
     - records *Power breakdown of release 1.3* and *Power recovery*
   * - P-2
     - The memories' clock pins spent 91.5 mW of the block, clocked on every
       cycle while their ports were enabled on 3.5% (codec skid), 25% (lane
       residual), 31% (lane accumulator) and 45% (tracker) of cycles.
     - moderate
     - A clock gate in front of every memory clock pin, enabled by exactly
       that port's enable and opened by ``scan_en`` in shift. In the trees
       each gate takes the place of the memory's own clock buffer and is
       tuned to clock the memory about 10 ps ahead of the mean flop.
     - whole sign-off runs of release 1.4, ``make check-memory-gates`` and
       ``make check-memory-gates-scan``, record *Power recovery*
   * - P-3
     - The locked benches pass with a memory clock gate that is wrong: the
       tracker's read clock enabled a cycle late, a residual memory gated by
       a plain AND, or a gate whose test enable is tied low. Their checks
       compare the block's outputs, which these faults reach in none of the
       runs.
     - minor
     - A checker bound into every memory wrapper keeps an ungated copy of
       the memory, compares its read data, and sees the memory's clock pin
       rise in every enabled cycle; it runs in every bench run of the lane
       and the block, and in shift on the RTL and on the stitched netlists.
       Each of the faults above fails it.
     - ``make check-memory-gates`` (in CI and ``make checks``), ``make
       check-memory-gates-scan`` (in ``make checks``)


Review of release 1.4
---------------------

Release 1.4 met every target at 1.0 GHz. The next grade asks for the same
layout closed at 1.1 GHz, a core period of 909 ps, with every other target
held and both grades signed off. Each finding below has the run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G-1
     - Release 1.4's setup margins (10.6 to 34.8 ps) were all smaller than
       the 91 ps that a 909 ps period takes away, and nothing showed which
       paths would fail, by how much, or why.
     - serious
     - The core period is a parameter of the constraints and of the build
       (``CORE_PERIOD``, 909 ps by default), and the block buses' budgets
       follow it (70% outside a partition, 30% inside). ``make
       path-classes-LEVEL`` lists every end that misses setup in ``func`` at
       SS at a stage and groups them by class. The trial at 909 ps found the
       scan ports in ``func`` behind every failing end of the partitions
       but three of a few ps.
     - record *Speed grade 1.1 GHz*, trial
   * - G-2
     - At 909 ps the partitions missed setup by up to 70.8 ps and hold by up
       to 12.4 ps, on the scan ports, which carry no function with
       ``scan_en`` held low and whose setup repair stopped the hold repair
       of the same ports.
     - serious
     - The scan ports keep only their hold check in ``func``, and ``shift``
       times both directions at 100 MHz. Sign-off's proof of each final
       netlist against the RTL with ``scan_en`` at 0 shows that ``scan_in``
       reaches no state. The repair then closed every other class.
     - whole sign-off runs of release 1.5 at 1.1 GHz, ``make
       checks-grades``
   * - G-3
     - One layout for two grades, with no configuration, check, power
       figure or hand-off of the second grade, so the 1.0 GHz grade could
       move unseen.
     - moderate
     - Sign-off configurations of the 1.1 GHz grade (``*_1g1.toml``)
       written from the 1.0 GHz ones by ``scripts/grade_configs.py``, which
       ``make check-grade-configs`` holds to the period as the one
       difference (with the budgets and the power workload that follow
       it). ``make signoff``, ``make checks-grades``, ``make
       power-breakdown`` and ``make handoff`` cover both grades.
     - ``make check-grade-configs`` (CI), records *Speed grade 1.1 GHz*
       and *Release 1.5*
   * - G-4
     - After the first closure run the block's clock skew was 110.8 ps at
       SS, over its 100 ps limit. A memory clock gate of each partition
       hung on a leaf of the tree 30 to 40 ps early, and no size of the
       gate nor its parent leaf brought the memory to its place 10 ps ahead
       of the mean flop.
     - serious
     - Where the gate's own leaf and its parent miss by over 8 ps, the
       four nearest other leaves are tried, and a gate still early gets a
       clock buffer of its own in front of it, sized with the gate. A skew
       bound of 25 ps in the tree builder was tried and dropped, because
       its deeper trees took both partitions over their utilization band.
     - ``make check-clocks`` at both periods
   * - G-5
     - At 909 ps the repair left the lane at 54.45% of its core, which
       reads 54.5% and misses its band of 53.5% to 54.4%.
     - moderate
     - The area recovery after global route tries the faster thresholds at
       each smaller size after the cell's own, and keeps a floor of 20 ps
       instead of 30 ps, since the partitions gained 4 to 6 ps from global
       to detailed route.
     - ``make check-utilization``
   * - G-6
     - ``rst_n`` was specified at 17 ``clk`` cycles, derived at 1.0 GHz. At
       909 ps the 16 internal cycles give 14.54 ns, less than the three
       ``ring_clk`` periods and the setup time (15.99 ns at 188 MHz) that a
       handshake source must stay in reset. No bench showed it, since
       zero-delay simulation does not.
     - moderate
     - ``rst_n`` needs 19 cycles at 1.1 GHz (interface and integration
       notes). The directed benches take the period and the reset lengths,
       a sweep of each reset at its minimum length across a SEED and a
       TRACK_SLOT transfer runs at 909 ps, and a checker in every handshake
       fails when a source's reset is shorter than the rule. The locked
       benches keep 17 cycles at every period.
     - ``make check-resets-1g1`` (in ``make check-memory-gates``, CI and
       ``make checks``)
   * - G-7
     - Once the scan ports' setup left ``func``, sign-off's crossings check
       of the top took the block's ``scan_in`` ports for asynchronous inputs
       and failed both grades on 25 unlisted crossings into the partitions'
       ``scan_in`` pins. CI's early sign-off of the codec failed too, since
       on the synthesized netlist the two false paths matched no path.
     - minor
     - The top's configurations list that crossing in ``func`` with its
       reason. The constraints add the false paths only where ``scan_in``
       has loads, and global placement reads them again once it has
       stitched the chains, so that the layout is the same as before.
     - whole sign-off runs of the top at both grades, CI's early sign-off
       of every level


Review of release 1.5
---------------------

Release 1.5 is signed off at both grades. Its next step is a functional
change made as a released block takes one: the close command, in metal alone
on the released codec and top, with the lanes untouched. Each finding below
has the run that covers it, and the record is :doc:`functional_eco`.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F-1
     - The close was neither specified nor tested at its edges: a close that
       meets its slot while the last peer's block is still in the lane, next
       to an open or a data frame of that slot on ``dec``, behind a
       malformed frame, across a reset or under backpressure.
     - serious
     - The interface chapter, the integration notes, the model and the RTL
       patch ``eco/slot_close/rtl.patch`` change together. A directed block
       testbench of 14 runs, one for each case above and for op 3 and
       bit 3, checks frames, counters and TRACK_DATA from the slot table.
       Each run fails on the release 1.5 RTL and passes on the patched RTL
       and on the candidate's netlists. Generated cases with closes in a
       random mix, and the new values of the one locked case that the close
       changes, run through the locked block bench.
     - ``make close-released close-rtl close-netlist close-cases
       close-cover close-mutants`` (``close-released``, ``close-rtl`` and
       ``close-cases`` in CI)
   * - F-2
     - The metal-only ECO stage served the lane alone, reported a negative
       final slack without stopping, and could not place logic for the top's
       channels, which hold no spare group.
     - serious
     - One stage for every level: the top starts from the released top on
       the codec's ECO'd views. Changes are set right at released nets
       where one net serves many changed registers, with a solver's inputs
       where random ones cannot tell the points apart. The stage proves the
       edited netlist against the patched RTL, fails on negative setup at
       SS or hold at FF at the build's period and on new slew or
       capacitance faults, and lists every spare beyond ``ECO_REACH`` with
       its cause. The codec closes in metal; the top does not (F-4) and is
       rebuilt in all layers from the patched RTL.
     - ``make metal-eco-codec rebuild-top``, sign-off's ``frozen`` and
       ``equiv`` checks of ``sgc_codec_eco``, the bad placement run
       (``ECO_PLACE=farthest``)
   * - F-3
     - The ECO's wires on the codec's ``dec`` paths (+7.5 ps of setup at
       1.1 GHz, +1.7 ps of hold) or a changed top could move timing, the
       flat result or power unseen.
     - moderate
     - Whole sign-off runs of the candidate's lane, codec and top at both
       grades, the project's checks on the candidate at both periods, and
       the hand-off built on the candidate.
     - ``make signoff`` (the candidate), ``make candidate-checks-grades``,
       the hand-off of the candidate
   * - F-4
     - The top's part of the close cannot be made in metal. Proved equal to
       the patched RTL and routed clean, the top's ECO missed setup at 909 ps
       by 294.0 ps on the path from the tracker's frame register through the
       take term into the enable of a lane queue's clock gate, where the
       released path had 134 ps. Every spare gate of x1 drive with its wire
       costs about 75 ps, and the groups beside the tracker hold no AND2 or
       AOI21 of x2 drive and no NOR4.
     - serious
     - The top is rebuilt from the patched RTL in all layers on the codec's
       ECO'd views and the released lanes, and closed to every target. A
       later spare plan should put a fast AND2 or AOI21 and two NOR4 into
       the groups beside the tracker.
     - ``make rebuild-top``, whole sign-off runs of ``sgc_top_rebuilt`` at
       both grades
   * - F-5
     - The first form of the change marked a close only by a zero count, so
       the top tested eight bits on the take path. The top's ECO with it
       missed setup by 175.6 ps.
     - moderate
     - A close also carries ``dec_beat`` = 1, which no other command has,
       and the top tests that one bit.
     - the directed testbench and ``make close-cases`` on the patched RTL
   * - F-6
     - Random values at the cut points showed 4 of the top's 32 changed
       registers, since a close needs an eight-bit zero beside a set flag
       and a matching frame at once.
     - serious
     - A solver gives inputs that tell apart every point whose logic
       differs in shape; two rectifications found without them were
       proved wrong by the stage's proof, whose counterexamples then guide
       the next run.
     - the stage's proof in every ECO run
   * - F-7
     - A codec ECO let one patch gate drive eight spare NOR2 across six
       groups, with 468 ps of slew at SS against the 320 ps limit, which
       sign-off's electrical check failed.
     - moderate
     - A patch net with far-apart loads takes a spare buffer, and the stage
       fails on more slew or capacitance faults than the released layout.
     - the stage's final check, sign-off's ``electrical`` check of
       ``sgc_codec_eco``
   * - F-8
     - With the locked case ``errors`` failing, sign-off's coverage and
       mutants checks give no figure for the candidate's codec and top, so a
       pending row for them covers the whole check, not the one case.
     - moderate
     - The candidate's pending rows name the case as the cause. Coverage and
       mutants were measured on the patched RTL with the case left out, and
       the patched lines have their own coverage and mutants. The lock must
       be renewed from ``tests/cases/errors_close`` before release 1.6.
     - ``make close-coverage close-mutants``, the record
   * - F-9
     - The codec's ECO set three released nets right with all their loads,
       and one load of each was the next scan flop's SI, so the chain
       shifted through the patch's gates. Sign-off's proof at ``scan_en``
       0 and every functional test passed; the project's scan chain check
       of the candidate failed (chain 5 cut after
       ``u_codec.u_aligner.aligned_header[21]``).
     - serious
     - A net that a scan input reads is never set right as a whole, only at
       its other load pins, so the chains keep their wires.
     - ``make candidate-checks-grades`` (scan chains and shift)
   * - F-10
     - The rebuilt top's repair put a slew buffer of lane 2's collector
       31.4 um from its nearest spare group, over the reach and its 2%
       allowance, where no logic stood when the spare stage ran, so the
       candidate's spare check and its hand-off failed.
     - moderate
     - The rebuilt top plans its added groups over every free row site
       within 28 um (``SPARE_PLAN_REACH``), 11 groups in all; its farthest
       logic cell lies 23.6 um from a group. Without the variable the
       spare stage is as before.
     - ``make check-spares`` on the candidate, the candidate's hand-off


Review of release candidate 1.6
-------------------------------

Release candidate 1.6 was signed off with only the locked case ``errors``
open. Its review asked that the close be released from one clean build of one
commit, from sources that hold it, with plain sign-off configurations. Each
finding below has the run that covers it, and the record is
:doc:`release_1_6`.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L-1
     - ``rtl/`` held release 1.5 and the close existed only as a patch, so
       a full rebuild or a derivative started from ``rtl/`` lost the close,
       and the hand-off's netlists proved equal to sources that ``rtl/``
       did not hold.
     - moderate
     - ``rtl/`` carries the close. Release 1.5's sources, from which the
       codec's base layout is built, are ``rtl/`` with the patch taken back
       out, checked against the checksums of that release's ``rtl/``. The
       ECO's patched copy must equal ``rtl/``. The close's directed bench
       moved to ``tb/``. Sign-off's equivalence proves every level's final
       netlist against ``rtl/``.
     - ``make rtl-1.5 check-release-1-5-layouts close-released close-rtl
       close-netlist``, sign-off's ``equiv`` and ``rtl`` checks
   * - L-2
     - Twenty sign-off configurations, six of them trials that no release
       carries, and ``sgc_codec.toml`` and ``sgc_top.toml`` signing off
       release 1.5, so a reader could not tell which file signs off the
       release.
     - moderate
     - ``sgc_lane``, ``sgc_codec`` and ``sgc_top`` with their 1.1 GHz
       twins sign off release 1.6, the codec's with its ``[frozen]`` table
       against release 1.5's base. The trial configurations are retired,
       their records kept in ``runs/``. ``tests/cases/errors`` holds the
       renewed values, ``errors_close`` is gone, and the pending list keeps
       only the ``tool:`` row.
     - ``make check-grade-configs``, ``signoff lock``, the release's
       sign-off runs
   * - L-3
     - The rebuilt top's mutants caught fell from 90% to 86.7%, measured
       with ``errors`` left out, and no record said which survived or why.
     - moderate
     - Sign-off's coverage and mutants of the codec and the top at both
       grades with the locked case passing: the top catches 27 of 30 as at
       release 1.5, since ``errors`` catches the survivor that its absence
       had added. Two new runs of the directed
       top bench catch three survivors (``in_ready`` under ingress gaps,
       FRAMES_OUT past 2^18 frames). Codec 19 is proved without effect
       while ``enc`` carries no kind 0, and the two long counters stay
       survivors with no test.
     - ``runs/mutants_survivors.rst``, ``make check-mutant-proofs``
   * - L-4
     - The candidate's figures came from a clean clone brought forward two
       commits, with a script's date set back so that make kept the base
       layouts.
     - moderate
     - One clean clone of one commit, ``make signoff`` with ``--record``,
       the release runs, the project's checks at both periods, the power
       breakdown and the hand-off, with no date changed and no commit
       brought forward. The layouts kept from release 1.5 and from the
       candidate are compared file by file.
     - ``runs/release_1_6.rst``
   * - L-5
     - ``make close-mutants`` had not run since the close took its final
       form: its mutant table still described the first form, a test on the
       count, so the script stopped before any mutant ran, and CI does not
       run it.
     - moderate
     - The table follows the patch as it stands, with mutants of the beat
       mark and of the new ``partial_beat`` line: 38 of 44 caught and 6
       without effect at the ports, two of those by argument and not by
       proof.
     - ``make close-mutants``
   * - L-6
     - The memory gate checker ran every sign-off run of the directed top
       bench but the two new ones, so a memory gate fault that only they
       reach would pass.
     - minor
     - ``ingress_gaps`` and ``frames_out`` run with the checker bound in.
     - ``make check-memory-gates`` (CI)
   * - L-7
     - ``make power-breakdown`` failed on the release build: it took the
       codec's outline from ``build/sgc_codec/views``, which the release
       flow no longer writes, since the codec's views are those of its ECO.
     - minor
     - The breakdown reads each partition's views where the top reads
       them (``--views``, from ``TOP_PART_sgc_lane`` and
       ``TOP_PART_sgc_codec``).
     - ``make power-breakdown`` on the release build
   * - L-8
     - The hand-off manifest took only the last ``--source`` that make
       passed, so the candidate's manifest and the first of release 1.6
       named the codec's source alone, not the top's or the lane's.
     - minor
     - Each ``--source`` adds a level, and a level given twice fails.
       Release 1.6's manifest was written again with every level.
     - ``make handoff`` (the manifest's second line)

Review of release 1.6
---------------------

The review of release 1.6 found four faults at the ring registers and the
resets, each shown on the RTL at the ports. Each is repaired in ``rtl/``, and
its directed runs (``tb/sgc_top_repairs_tb.sv`` and the lane's directed
bench) fail on release 1.6's sources and pass on ``rtl/`` and on the final
netlists, at both grades' periods. The record is :doc:`ring_repairs`.

.. list-table::
   :header-rows: 1
   :widths: 7 37 9 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R-1
     - A SEED write whose header passed the lane's node in the first ring
       cycles after the core reset ended was taken, but reached the push
       handshake while the reset's own push ran, so it was never pushed and
       the lane rounded from the old seed. STATUS bit 1 also read 0 while a
       push was owed.
     - serious
     - A write that finds the handshake busy owes a push, which sends the
       register's value once the running push is over. The busy flag, in
       STATUS bit 1 and in the refusal, covers an owed push.
     - ``top/seed_reset``, ``lane/seed_reset``: the write swept over every
       ring cycle from the start of the core reset to 40 cycles after it
   * - R-2
     - With both resets applied from power-up, the ring side ran on its
       power-up state for up to four ``ring_clk`` edges after
       ``ring_rst_n`` fell, longer than a minimum core reset, and a lane
       could take a seed from that state and round blocks with it before
       any push made after the resets.
     - serious
     - ``sgc_ring_hold``: the core sees the ring reset pin through a
       synchronizer of its own and holds its side of the seed push and of
       the TRACK_SLOT read in reset until it sees the ring's reset end.
     - ``top/power_up``, ``top/power_up_ring_held``, ``lane/power_up``,
       ``lane/power_up_ring_held`` from random power-up states, and the
       four-state runs with traffic straight after the resets
   * - R-3
     - A core reset that cut a counter copy let the handshake launch a new
       one at once, so the source register changed while the ring side
       could still capture it.
     - minor
     - A handshake source launches nothing while it is in reset, so its
       data holds from a request until the acknowledge has fallen, as the
       crossing's reason and the reset derivation assume.
     - ``top/copy_reset``, with a checker of the source data bound into
       every handshake, a core reset started in each ``clk`` cycle of a copy
   * - R-4
     - A TRACK_DATA read one or two lookups behind a data frame dropped for
       a closed slot showed that frame's ``arrived + 1``.
     - minor
     - The tracker forwards to later lookups only updates that it writes.
     - ``top/track_closed``, ``top/track_reset``: the frame swept over
       every cycle around the debug read's lookup
