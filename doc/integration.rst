Integration
===========

Ottoman-SGC is one hard block per 200G port, four per NIC. It abuts the
transport engine on its south edge, where every wide interface, the ring, the
clocks and the test pins sit. The block owns its clock distribution and its
hold closure down to the pins of the south edge. This chapter lists what the
chip must provide and what the block hands over. The behaviour at the ports is
specified in :doc:`interface`.

Pins
----

All pins lie on the south edge in the transport engine's bit order, which is
the block's pin order. From west to east they are:

#. ingress: ``in_data[0]`` to ``in_data[255]``, ``in_valid``, ``in_ready``,
#. ring, clocks and test: ``ring_in[0]`` to ``ring_in[15]``, ``clk``,
   ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_en``, ``test_mode``,
   ``scan_in[0]`` to ``scan_in[27]``, ``scan_out[0]`` to ``scan_out[27]``,
   ``ring_out[0]`` to ``ring_out[15]``,
#. egress: ``out_data[0]`` to ``out_data[255]``, ``out_valid``,
   ``out_ready``.

Pin positions and layers are given in :doc:`floorplan`.

Clocks
------

``clk`` runs at 1.0 GHz, or at 1.1 GHz in the faster grade, and ``ring_clk``
at 200 MHz, asynchronous to each other. Both enter in the ring group in the middle of the south edge. In ``shift`` mode both run
at 100 MHz. Inside the block the insertion delay from the clock pin to any
flop or macro clock pin is at most 600 ps and the skew at most 100 ps, across
the partitions included.

Every clock path inside the block is limited to a slew of 70 ps at every
corner, and the hand-off constraints carry the same limit
(``set_max_transition -clock_path``, derived in :doc:`plan`). The block is
timed with each clock pin driven by a ``BUFx4_ASAP7_75t_R``, which gives
``clk`` and ``ring_clk`` an edge of about 20 ps at SS and 10 ps at FF at
the pin, and its latency report holds for that edge. The chip must deliver
both clocks within the 70 ps limit. A slower edge than the one timed delays
the block's root buffers by about 0.2 ps for each ps of slew, which the
chip's tree must allow for.

The port budgets count from the mean clock arrival at the block's registers,
because the transport engine is clocked from the same balanced distribution.
The chip's clock tree must therefore reach the block's clock pin earlier than
its own registers by the block's insertion delay, which the clock latency
report gives per partition instance and per macro clock pin.

.. table:: Port timing at the block pins

   ==========================  ======  ===================================================
   interface                   clock   budget
   ==========================  ======  ===================================================
   ingress inputs              clk     input delay 400 ps
   ingress ``in_ready``        clk     output delay 450 ps
   egress outputs              clk     output delay 450 ps
   egress ``out_ready``        clk     input delay 400 ps
   ring                        ring    2.0 ns each way
   scan, ``scan_en``           both    4.0 ns each way in ``shift``
   resets                              asynchronous
   ==========================  ======  ===================================================

Resets and start-up
-------------------

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins, active low, and can
be driven in any order. They must be held low for the lengths below, with the
clocks running and ``ring_clk`` from 188 to 200 MHz. The derivation is in
:doc:`interface`. Each domain can be reset alone while the other keeps
running.

.. table:: Minimum reset lengths

   =========  =================  =====================
   grade      ``rst_n``          ``ring_rst_n``
   =========  =================  =====================
   1.0 GHz    17 ``clk`` cycles  4 ``ring_clk`` cycles
   1.1 GHz    19 ``clk`` cycles  4 ``ring_clk`` cycles
   =========  =================  =====================

A chip that runs a 1.1 GHz block at 1.0 GHz can keep the 19 cycles.

A typical start-up is:

#. hold both resets with both clocks running, then release them,
#. write each lane's SEED over the ring and read back the node's STATUS until
   its busy bit is clear,
#. open the slots of the first bucket with command frames,
#. send peer blocks once ``in_ready`` is high.

The first ingress beat after a core reset must begin with a header. The
sender never starts a frame in the last 31 bits of a beat and fills them with
zeros. The lanes take no block until the seed push that follows a core reset
has arrived, which delays the first merge by a few ``ring_clk`` cycles but
loses nothing.

Opening and closing slots
-------------------------

A slot is opened by an open command and stays open through its rounds. A
close command retires it without a core reset, so the other slots keep their
rounds. Release 1.5 lacks the close, and there only a core reset closes a
slot.

To retire a slot, the host sends its last peers, a save where the residual
is wanted, and then a close. The round that the last peer completes still
sends its requantized block, and a save ahead of the close still sends its
residual frame. A close in mid round discards the partial round and counts it
in OPEN_ABORT. After the close, late or stray peers of the slot are dropped
and counted in CLOSED_DROP, and residual loads and saves in RESIDUAL_REJECT,
until the next open. A close of a closed slot counts nothing. A close is one
32-bit frame, never malformed, and FRAMES_IN counts it. After a close,
TRACK_DATA of the slot reads 0 in its open bit, its expected and its arrived
count, and bits [31:24] of the close as its exponent, which a conforming
sender leaves at 0. A core reset still closes every slot.

The op field of a command is bits [3:2]: 0 open, 1 save, 2 close and 3 save.
Release 1.5 read bit 2 alone, so a sender written for it must keep bit 3 of
an open at 0. An open that sets bit 3, which release 1.5 took as an open, is
now a close, and its slot ends up closed. A save that sets bit 3 (op 3) is
still a save. Bits [7:4] of every command and bits [31:16] of a save or a
close are reserved and sent as 0.

Residual order
--------------

The lane adds a slot's error-feedback residual to the first peer of each
round and not, as the requirements describe, when the last expected peer
arrives. Software that models the block must follow the order of
:doc:`interface` (Accumulation). The two orders give the same result unless
a contribution or a partial sum of the round clamps to 32 bits, which the
lane counts in ACC_SAT. The residual memory has one port, and the first peer
reads it so that a completion only writes it, which keeps the merge rate at
0.99 or more.

For example, take a slot of two expected peers with bucket exponent ``e``,
residual exponent 15 and residual 32767 at coordinate 0. A first peer of 7
at scale ``e + 29`` and a last peer of -8 at scale ``e + 28``, every other
coordinate zero, leave the lane as -1 at scale ``e``. Adding the residual
last would give 1,073,709,055 and a block of 7 at scale ``e + 27``. A chip
whose software counts ACC_SAT can tell which rounds may differ.

Register ring
-------------

The ring enters at ``ring_in`` and leaves at ``ring_out`` after six register
stages, one per node. Hop counts are counted from the block's first node (top
0, codec 1, lanes 0 to 3 at 2 to 5). A packet that leaves the block with
``done`` = 0 found no target in it, and its hop count has been decremented
six times.

Scan
----

The block has 28 scan chains on ``scan_in[27:0]`` and ``scan_out[27:0]``, each
within one partition and one clock domain. Scan shift runs in ``shift`` mode
with ``scan_en`` and ``test_mode`` high, and ``test_mode`` makes both internal
resets follow their pins. In ``func`` the scan ports keep their port delays and
hold checks but have no setup check, since with ``scan_en`` low ``scan_in``
reaches no register and ``scan_out`` carries no function. A chip that samples
``scan_out`` must do so in ``shift``.

Spare cells
-----------

Every level holds groups of spare cells for fixes in the metal layers alone,
planned in :doc:`plan` and placed as :doc:`floorplan` describes: 13 groups in
each lane, 8 in the codec and 10 in the top's hub, 15 cells each. Their
instances are named ``spare_gNN_FUNCTION_K``, and the inputs of a free spare
are on its group's tie nets ``spare_gNN_lo`` and ``spare_gNN_hi``, with its
output open. The spare flops are clocked by the core clock tree and are in no
scan chain. The netlists and parasitics hold the spares as they are placed.

``LEVEL/LEVEL_spares.tsv`` lists every spare of a level from its final
layout: instance, cell, lower left corner in the level's coordinates (um),
group, function and state. A spare that a metal-only ECO took is marked
``used``, with the gate of the patch that it implements, the net it drives,
the nets on its inputs, the logic cells that its output reaches (through
other used spares) and its distance from that logic, with the cause where
the distance exceeds the 30 um reach. The other spares are ``free``. The
partitions' lists hold each lane once, in the lane's own coordinates. A fix
that uses a spare must take its inputs off the tie nets, and keep the tie
cells in place.

Release 1.7 lays every level out anew from ``rtl/``, so every spare is free
and no path passes a spare gate.

Power
-----

The top carries the block's power on M8 and M9 straps over the whole die and
takes them to the partitions through M7. The chip grid feeds the M9 straps at
its bump pitch. The static IR drop limit of 3% per rail is shared as 1% inside
each partition and 2% in the top. Signals stay on M7 and below.

The power below is sign-off's on the workload of the top bench, at the
typical corner in functional mode with ``ring_clk`` at 200 MHz, from the
release 1.7 build (:doc:`release_1_7`), at each grade. Every memory
counts at its view's power plus the specification's estimate for it (lane
15.0 mW, codec 3.2 mW, tracker 0.8 mW), and each partition counts at the top
at its own run's power. Every memory clock pin has a clock gate that is
enabled only in the cycles in which the memory is accessed, and opened by
``scan_en`` in shift, so a workload with more memory traffic spends more.

.. list-table:: Power on the workload, mW, at 1.1 GHz and (in brackets) at 1.0 GHz
   :header-rows: 1

   * - level
     - total
     - memories
     - of which estimates
     - standard cells
     - leakage, cells and memories
     - static IR drop
   * - ``sgc_lane`` (each of four)
     - 28.10 (27.18)
     - 20.98 (20.61)
     - 15.00
     - 7.12 (6.57)
     - 0.81
     - 0.42% (0.39%)
   * - ``sgc_codec``
     - 11.92 (11.37)
     - 4.52 (4.49)
     - 3.20
     - 7.39 (6.88)
     - 0.54
     - 0.19% (0.17%)
   * - ``sgc_top``, own cells and tracker
     - 7.30 (6.95)
     - 3.47 (3.37)
     - 0.80
     - 3.83 (3.58)
     - 0.14
     - 1.23% (1.19%)
   * - block
     - 131.63 (127.04)
     - 91.91 (90.30)
     - 64.00
     - 39.70 (36.74)
     - 3.92
     - 1.65% at most, top and partition added

In release 1.3's power runs at the slow corner the cells leaked about 7.8
times more than at the typical one. The memories' views have one corner
only, so their leakage, 3.7 mW in the block, is the same figure at every
corner.

Hand-off
--------

``make handoff`` builds the views that chip integration takes into
``build/handoff`` (the make variable ``HANDOFF`` names another folder). It
starts from the final databases that ``make signoff`` leaves and builds
whatever is missing through the same targets. ``manifest.tsv`` lists every
file with its level, mode, corner and size, what it is, whether it rests on
estimates, and the commit it was built from, marked ``-dirty`` when the
working tree differed from that commit. The tools that run each step are
listed in ``tools/README.rst``.

The block is handed over at two speed grades, 1.0 GHz (``1g0``) and 1.1 GHz
(``1g1``), from one layout. Whatever is made from the ``func`` constraints
comes once for each grade, as ``func_1g0`` and ``func_1g1`` in its name, with
the core period written into the constraints, and is read against sign-off's
run of that grade. The ``shift`` constraints do not depend on the grade.

.. list-table:: Hand-off views
   :header-rows: 1

   * - file
     - contents
     - modes and corners
   * - ``sgc_top/sgc_top.gds``
     - the block's layout with the partitions' own layouts merged in
     - all
   * - ``sgc_top/sgc_top.lef``
     - abstract: 403.2 by 302.4 um, 610 signal pins, ``VDD`` and ``VSS``
       pins on the M8 and M9 straps, every layer from M1 to M9 obstructed
     - all
   * - ``sgc_top/sgc_top_SET_CORNER.lib``
     - timing view of the block, with ``clk`` and ``ring_clk``
     - ``func_1g0``, ``func_1g1`` and ``shift``, slow, typical and fast
   * - ``LEVEL/LEVEL.v``
     - final netlist of the top and of each partition, without fill cells
     - all
   * - ``LEVEL/LEVEL.spef``
     - parasitics of each level's final layout, extracted as sign-off
       extracts them
     - all
   * - ``LEVEL/LEVEL_SET_CORNER.sdc``
     - constraints of each level, port budgets and core period as plain
       numbers
     - ``func_1g0``, ``func_1g1`` and ``shift``, slow, typical and fast
   * - ``sgc_lane/sgc_lane.lef``, ``sgc_codec/sgc_codec.lef``
     - partition abstracts, as the top's layout read them
     - all
   * - ``sgc_lane/sgc_lane_CORNER.lib``, ``sgc_codec/sgc_codec_CORNER.lib``
     - partition timing views, as the top's layout and sign-off read them
     - ``func``, slow, typical and fast
   * - ``LEVEL/LEVEL_spares.tsv``
     - spare cells of each level: instance, cell, place, group, function,
       and what a metal-only ECO took
     - all
   * - ``reports/clock_latency.rpt``, ``reports/clock_latency.tsv``
     - insertion from each clock port to every partition instance's clock
       pin, its flops and every memory clock pin, and the skew across the
       block against the limits, from the checks' clock tables at the
       build's period (the period moves no clock arrival)
     - ``func`` and ``shift``, slow and fast
   * - ``reports/flat_SET_slow.rpt``, ``reports/flat_SET_fast.rpt``
     - flat setup at slow and hold at fast across both levels: worst paths
       overall and through each partition boundary, the nearest lane's
       boundary paths and the parasitic annotation
     - ``func_1g0``, ``func_1g1`` and ``shift``
   * - ``reports/read_views.rpt``
     - the views as a chip's timer read them
     - all
   * - ``budgets.rst``, ``integration.rst``
     - the partitions' port budgets with their derivation, and this chapter
     -

The slow corner is the kit's SS libraries at 0.63 V and 100 C, typical is TT
and fast is FF. The kit has one set of extraction rules, so one parasitics
file serves every corner.

The parasitics are extracted in OpenROAD from each level's final DEF with the
kit's rules, with coupling capacitance kept and the kit's via resistance on
every cut layer (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7,
6.3 on V8 and V9), since the technology LEF gives the cuts none. This is how
sign-off extracts them, and the files equal sign-off's own but for the header.
The back end extracts each level once, as ``6_final_rcx.spef``, and the
partitions' timing views, the project's checks and the hand-off read that
file. The router's own extraction, which the last layout stage writes as
``6_final.spef`` for its own reports, reads 6% to 9% more capacitance in all
and is not handed over.

To time the block flat, link the three netlists
with ``sgc_top`` on top, read the top's parasitics first and then each
partition's with ``read_spef -path`` and the instance name. Read the other
way round, OpenSTA annotates the nets through the partition pins only in
part, and says nothing. Every timing view is written one corner a session,
since a session with several corners gives the fast view the slow
clock-to-output.

Port budgets in the constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The constraints in ``constraints/`` count each port delay from the mean
clock arrival at the level's own registers, which the sign-off command's
helper measures on the layout while the file is read. A chip flow has no
such helper, so the hand-off constraints give every port delay as a plain
number against the ideal clock edge at the clock port, one file for each mode
and corner. The arrival is that of the register nearest the mean, measured on
the final layout and parasitics in the way that sign-off measures it. A
``-max`` delay adds the register's late arrival to an input's budget and
takes it off an output's, and a ``-min`` delay does the same with the early
arrival, which is how the timer counts a reference pin. Each file names the
register and both arrivals in a comment, and sets ``set_propagated_clock``
itself, because its numbers hold only for the routed tree. The file names the
script and the commit that wrote it.

.. table:: Mean clock arrival at the top's own registers (build of a12f8ac)

   ============  ========  ==========  ================
   clock         corner    mean (ps)   early, late (ps)
   ============  ========  ==========  ================
   ``clk``       slow      365.7       337.8, 393.6
   ``clk``       typical   271.6       251.7, 291.4
   ``clk``       fast      219.0       203.6, 234.4
   ``ring_clk``  slow      219.9       204.2, 235.7
   ``ring_clk``  typical   166.3       154.8, 177.8
   ``ring_clk``  fast      136.1       126.9, 145.2
   ============  ========  ==========  ================

At the slow corner the ingress inputs therefore take ``-max 793.628`` (400 ps
after a late arrival of 393.6 ps) and ``-min 337.808``, and the egress
outputs ``-max 56.372`` and ``-min -337.808``. The partitions' files are
built the same way from their own registers, and :doc:`budgets` derives
their budgets.

Timing views
~~~~~~~~~~~~

Each timing view of the block is written by the router from the top's final
database and the hand-off parasitics, with the partitions by their own timing
views, in a session that loads one corner. Its constraints are the hand-off
file of that mode and corner without the ``set_driving_cell`` line, because
the model counts the clock port's driver into every arc. The partitions' views
are written by the back end from their own final databases and the same
parasitics, one corner a session, in ``func``, from the files in
``constraints/`` without that line. The top's layout and sign-off read the
very files that are handed over. Every arc counts from the clock edge at the
block's clock pin, with the block's clock tree inside:

- An input's setup and hold arcs hold the delay from the pin to its
  registers less the clock insertion to them, with the registers' setup or
  hold time. The block's 5% derates, and 10% on the memories, are already in
  them, and no clock uncertainty is.
- An output's clock-to-output arcs hold the insertion and the delay from the
  register to the pin, without derates. The early figure stands in the group
  that has an ``sdf_cond``, the late one in the group without.
- ``min_clock_tree_path`` and ``max_clock_tree_path`` of ``clk`` and
  ``ring_clk`` give the insertion for the chip's clock tree.
- In ``func``, ``rst_n`` and ``ring_rst_n`` carry only the setup of the
  first synchronizer stage, and ``scan_en`` and ``test_mode`` are held low
  and carry no arc. The block bounds the reset wire from the pin inside.
  ``shift`` holds ``test_mode`` high and times the scan ports and resets.

A Liberty input is one lumped capacitance, so a chip's driver into a view's
pin sees that capacitance and not the routed port net, and the view's own
delay from the pin is found without that driver. The two do not add up to
the delay of the same driver into the routed net. Read with sign-off's
parasitics on the release 1.1 build, the unmargined views of the block gave
the inputs up to 4.3 ps better hold (``ring_in[2]``) and 1.2 ps better setup
(``in_data[139]``), and the outputs up to 0.4 ps better hold
(``scan_out[12]``) than the layout. The codec's gave its inputs up to 9.1 ps
better hold, on the wide ingress bus, and its outputs 1.4 ps better hold and
0.2 ps better setup, and the lane's up to 2.2, 0.3 and 0.0 ps. Each level's
views carry this residual as pessimism, the same at every mode and corner,
with about 0.5 ps to spare for later layouts. The block's hold margin was
raised from 5.0 ps to 6.7 ps when the top, placed again over the partition
views with their margins, gave ``scan_in[10]`` a residual of 6.2 ps at SS.
The lane's hold margin was raised from 2.5 ps to 3.5 ps when the lane of
release 1.4 gave ``li_data[19]`` a residual of 3.0 ps:

.. table:: Margins in the timing views, in ps

   ===========================================  =========  =========  =========
   arc                                          sgc_top    sgc_codec  sgc_lane
   ===========================================  =========  =========  =========
   setup check of every input                   +2.0       +2.0       +1.0
   hold check of every input                    +6.7       +9.5       +3.5
   early clock-to-output arc of every output    -1.0       -2.0       -1.0
   late clock-to-output arc of every output     0          +0.5       +0.5
   ===========================================  =========  =========  =========

A chip timer that puts the budgets on the pins as plain numbers, with the
level's own 5% derates on cell and net delays and its clock uncertainty,
therefore reads each port's slack as on the layout or worse, by at most the
margin and the spread of the residual. At the block that is up to 9.0 ps on an
input's setup (12.2 ps at ``rst_n`` in ``shift``) and 7.7 ps on its hold, and
at the codec up to 13.6 and 26.1 ps. The read of the views below checks this
at every mode and corner. A layout whose residual outgrows a margin fails that
read, and the margin is then raised.

What the chip provides
~~~~~~~~~~~~~~~~~~~~~~

- ``clk`` and ``ring_clk`` at the block's pins ahead of the chip's own
  registers by the block's mean insertion, so that the budgets keep their
  meaning. The table above and the clock latency report give it.
- Data at the inputs within 400 ps of the mean clock arrival and no earlier
  than that arrival (0 ps for hold), and outputs captured by registers that
  allow 450 ps, with 2.0 ns each way on the ring against ``ring_clk``.
- A driver at each input no weaker than ``BUFx4_ASAP7_75t_R`` and at most
  5 fF at each output, as the budgets assume.
- ``rst_n`` and ``ring_rst_n`` as asynchronous inputs, false paths in the
  chip's timing, held as described under Resets and start-up. The block
  bounds its own wire from each pin to every synchronizer, 650 ps for
  ``rst_n`` and 1,000 ps for ``ring_rst_n``.
- ``scan_en`` and ``test_mode`` low in ``func``, and ``test_mode`` high with
  both clocks at 100 MHz in ``shift``.
- ``VDD`` and ``VSS`` on the M9 straps, within the top's 2% share of the IR
  drop limit.

Estimates and gaps
~~~~~~~~~~~~~~~~~~

The memories have typical timing views only, which every corner uses with a
10% derate. Every timing view of the block and the partitions, the flat
timing reports and the sign-off slack that the budgets were closed to rest
on them and are estimates, as the manifest and each timing view's comment
mark them. The clock latency report rests on them only through the
memories' clock pin capacitance. The GDS holds the memories as cells
without layout, since the kit gives none, so the chip merges its own. The
abstract has no antenna figures. The netlists contain the tap cells, which
have no timing view, so a timer reads them as empty boxes.

The top's layout and its sign-off read the partitions through the very views
that are handed over, margins included, so no partition boundary reads better
at the top than in flat timing. The codec's inputs read worse, by up to 17 ps
of hold at FF on the ingress bus, where the codec's hold margin covers the
widest spread of the lumped-pin residual. The top's hold repair mends a few of
these inputs, and ``runs/handoff_hold.rst`` gives the figures.

Reading the views
~~~~~~~~~~~~~~~~~

``make handoff`` reads every view once as a chip flow would, and fails on
any fault. Each hand-off constraint file is read by OpenSTA on its level's
netlist and parasitics at its corner, the top with the partitions' timing
views. Each session loads one corner and enables recovery, removal and
clock gating checks, as sign-off does. The read fails on any warning from
the constraints (a name that matches nothing, for one), on a driver with
loads but no parasitics, and on anything that ``check_setup -verbose``
reports, such as an unconstrained endpoint or an input without a delay. Every port's setup and hold slack must
then equal, to 0.05 ps, its slack in the session that read the files in
``constraints/`` on the layout, and the worst setup and hold slack must equal
sign-off's for that level, mode and corner, from the ``report.json`` of the
sign-off run on the same build, to 0.05 ps. A ``func`` file is compared with
the run of its grade and a ``shift`` file with the 1.0 GHz run. The reads run
with no core period in the environment, so a file that still needed one would
fail.

Each level's abstract and each of its timing views are read in OpenROAD
under a one-instance netlist made from the level's netlist ports. The
outline must equal the layout's die, the pins of the abstract, the timing
view and the netlist must agree, and ``VDD`` and ``VSS`` must have pins on
M8 and M9 at the block and on M6 at a partition. The budgets are then put on
the ports with the level's own derates and uncertainty, and no data port
may come out more than 0.1 ps better than on the layout, which covers the
rounding of the view's tables to 0.01 ps and of the constraints to
0.001 ps. The clock ports and the ports that case analysis holds are left
out, and so are the resets in ``func``, where only the level's inner bounds
time them. The results are in ``runs/handoff.rst`` and
``runs/handoff_hold.rst``.

Release 1.7
~~~~~~~~~~~

Release 1.7 hands over every level laid out anew from ``rtl/``, with the
repairs of the ring registers and resets (``runs/ring_repairs.rst``). ``make
handoff`` builds the files, names and reads above from that build, each level
read against the sign-off runs of its own configuration, and the manifest
names the release. The block's outline and pins and the partitions' pins are
those of release 1.6, so a chip built around release 1.6 takes release 1.7's
abstracts unchanged. Each lane's ``ring_rst_n`` pin now also enters a
core-clock synchronizer, so the lane's view times it against ``clk`` as well,
and the top's reset wire bound to it keeps +1.9 ps.

A chip's software sees the repairs at the ring. A SEED write that meets a
push still running is pushed after it, and STATUS bit 1 stays set until then,
so a host that waits for the bit to fall after a write finds the written seed
in force. After both resets, whatever the state at power-up, the lanes take
no block until the push that follows the resets.

.. list-table:: Figures of release 1.7, ``func``, at 1.1 GHz and (in brackets) at 1.0 GHz
   :header-rows: 1

   * - figure
     - release 1.7
     - release 1.6
   * - setup at SS, lane, codec, top
     - +12.7, +14.4, +1.9 ps, the top's on its reset wire bound and +40.9 ps
       on its clock paths (+39.7, +41.4, +1.9 and +131.9 ps)
     - +8.3, +7.4, +22.6 ps (+35.3, +34.4, +72.7 ps)
   * - hold at FF, lane, codec, top
     - +3.7, +2.5, +2.4 ps (the same)
     - +2.5, +1.8, +1.8 ps
   * - flat setup at SS, flat hold at FF
     - +32.6 ps (+102.5 ps), +4.4 ps
     - +13.9 ps (+99.7 ps), +2.5 ps
   * - clock insertion and skew at SS, flat
     - 375.6 to 480.4 ps, 85.3 ps
     - 365.3 to 462.8 ps, 78.3 ps
   * - spares used and free
     - all free: lane 195 in 13 groups, codec 120 in 8, top 150 in 10
     - codec 24 used, 96 free; top 165 free in 11 groups; lane 195 free
   * - power on the workload, block
     - 131.63 mW (127.04 mW)
     - 131.50 mW (126.93 mW)
   * - static IR drop, lane, codec, top
     - 0.42%, 0.19%, 1.23% (0.39%, 0.17%, 1.19%)
     - 0.29%, 0.15%, 1.23% (0.27%, 0.14%, 1.19%)

The figures come from the release's whole sign-off runs and from ``make
checks-grades`` on the same build (:doc:`release_1_7`). Every read of the
hand-off is held to those sign-off runs.
