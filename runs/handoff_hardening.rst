Hand-off hardening
==================

Release 1.1 met every target of the specification, but read as chip
integration reads its hand-off it had three weaknesses (H-1 to H-3 of
``doc/design_review.rst``). No constraint limited the clock slew, the
hand-off read hold better than sign-off, and the per-level clock table never
ran. This record gives the cause and fix of each, and the block before and
after. "Before" is the release 1.1 build of 7cb6528 (:doc:`release_1_1`),
read by the checks of be98d08 on sign-off's parasitics, with sign-off's
figures from its recorded runs. "After" is the release 1.2 build, a clean
clone of be98d08 (:doc:`release_1_2`).

Clock slew limit (H-1)
----------------------

Every constraint file now carries ``set_max_transition 70 -clock_path`` for
``clk`` and ``ring_clk``, in ``func`` and ``shift``, and the hand-off's
stand-alone constraints carry it unchanged (all 24 files of the release 1.2
hand-off). The limit is derived in
``doc/plan.rst`` from the kit's clock-pin tables (227 ps), the duty cycle
at 1.0 GHz (222 ps) and the insertion budget (70 ps at twelve stages). The
layout reads a copy of the constraints without the limit until the tree is
built. With the limit read earlier, timing-driven placement weighed the edges
of the ideal clock nets and moved cells, and the tree builder took 70 ps as
its aim at the registers in place of the libraries' pace, which doubled the
lane's tree skew. With the copy, both partitions' placement and trees are
those of release 1.1.

The partitions' trees already met the limit. The top's did not. Each trunk
ran 188 um on M7 over the codec, which has no rows for a buffer, and on
sign-off's parasitics the branch buffers and the leaf buffers behind them
saw 74 to 85 ps at SS. Drawing the trunk five tracks wide did not help on
sign-off's parasitics, since sign-off's extraction holds one width a layer and
prices M7 at 12.5 ohm a micron whatever the drawn width. On one re-placed top
the router also detoured the wide trunk over M6, and its branch buffer saw
136.7 ps. Each trunk now runs through a vertical channel beside the codec,
where two BUFx16f relay buffers cut it into three legs of about 88 um with a
length bound each, and the top's tree buffers are sized for 50 ps edges by
the placement estimate. The relays add three stages and about 60 ps of
insertion. On the routed top the feed of lane 3 went round the crowded band
above the codec, and its clock pin arrived 14 ps after the other lanes'. The
top's ECO stage now reads the lanes' clock pins on the extracted wires and
resizes the sink buffer of a lane pin more than 5 ps from the lanes' median.

``make check-clock-slew`` reads the slew at every pin of every clock tree,
each level from its own final layout and parasitics, at SS, TT and FF in both
modes. Both modes give the same figures. Slowest edges, in ps, with the limit
at 70 ps:

.. table:: Slowest clock edge by level, clock and corner

   =========  ============  ==================  ==================  ==========================================
   level      clock         before SS, TT, FF   after SS, TT, FF    pin after (at every corner)
   =========  ============  ==================  ==================  ==========================================
   sgc_top    ``clk``       74.2, 71.6, 71.3    52.8, 45.7, 42.6    ``clkbuf_leaf_1_clk_port531_delay543/A``
   sgc_top    ``ring_clk``  84.8, 74.0, 69.9    48.6, 41.5, 38.4    ``clkbuf_2_0__f_ring_clk_port535/A``
   sgc_lane   ``clk``       62.8, 52.6, 49.0    63.1, 52.9, 49.2    ``clkbuf_leaf_1_clk/A``
   sgc_lane   ``ring_clk``  33.5, 24.7, 20.7    33.5, 24.8, 20.8    a ring register's clock pin
   sgc_codec  ``clk``       56.6, 44.9, 40.1    56.8, 45.0, 40.0    ``clkbuf_leaf_3_u_delta__0709_/A``
   sgc_codec  ``ring_clk``  47.3, 41.1, 39.3    47.7, 41.4, 39.7    ``clkbuf_2_2__f_ring_clk/A``
   =========  ============  ==================  ==================  ==========================================

Before, the top's slowest pins were ``clkbuf_leaf_3_clk_port531/A`` and
``clkbuf_2_4__f_ring_clk_port533/A`` at SS, and ``clk_branch532/A`` at TT and
FF. The check fails the release 1.1 layouts at 10 of its 36 items, all at the
top, and passes the release 1.2 layouts::

   clock targets failed: clk sgc_top func slow: clock slew over 70.0 ps at 3 pins, largest 74.2 at clkbuf_leaf_3_clk_port531/A
   clock targets failed: ring_clk sgc_top func slow: clock slew over 70.0 ps at 4 pins, largest 84.8 at clkbuf_2_4__f_ring_clk_port533/A
   clock targets: pass, report build/checks/clock/slew.rpt

The lane keeps the thinnest margin, 6.9 ps at SS, at the leaf buffer on the
net that also clocks the accumulator's clock gates. The router's own
parasitics, which the checks read until this change, gave the release 1.1
top 78.6 and 78.7 ps at its branch buffers. With release 1.1's constraints,
which set no clock path limit, the check fails all 36 items.

Sign-off's electrical check holds clock pins to the Liberty limit, 320 ps,
and not to the constraints' clock path limit. A top timing run of an
intermediate build passed it with 134 ps at ``clk_branch532/A`` at FF. The
item stands in ``signoff/pending`` with a reason starting 'tool:', and
``make check-clock-slew``, which ``make checks`` and so ``make signoff`` run,
is the check of the limit.

Each level's own tree at SS, from the per-level clock table (``func``; depth
in stages from the level's clock pin to its registers and memories, cells and
area of the tree's buffers, inverters and gates):

.. table:: Clock trees at SS

   =========  ============  =======  =========  ============  ================  ===============  =========
   level      clock         depth    cells      area (um2)    insertion (ps)    skew (ps)        build
   =========  ============  =======  =========  ============  ================  ===============  =========
   sgc_top    ``clk``       10-12    397        69.7          331.4 to 407.2    56.8             before
   sgc_top    ``clk``       14-15    430        74.9          386.5 to 476.6    62.6             after
   sgc_top    ``ring_clk``  6        41         7.5           213.1 to 246.7    14.4             before
   sgc_top    ``ring_clk``  9        38         8.2           266.0 to 307.7    13.6             after
   sgc_lane   ``clk``       6-7      333        73.4          184.6 to 250.0    54.4             after
   sgc_lane   ``ring_clk``  2        7          1.8           62.6 to 78.5      9.2              after
   sgc_codec  ``clk``       6-8      246        57.4          192.0 to 250.8    49.4             after
   sgc_codec  ``ring_clk``  3        16         2.9           99.0 to 119.1     13.2             after
   block      ``clk``       12-15                             384.7 to 483.8    79.7             after
   block      ``ring_clk``  8-9                               259.8 to 307.7    28.4             after
   =========  ============  =======  =========  ============  ================  ===============  =========

The partitions' trees are those of release 1.1 (lane ``clk`` 184.7 to
248.3 ps before, codec 191.5 to 250.3 ps). The block's rows are read flat;
before they were 324.8 to 420.2 ps with 82.2 ps of skew for ``clk`` and
207.1 to 248.8 ps with 29.3 ps for ``ring_clk``. The partitions' clock pins
now sit 195.2 to 235.4 ps from the block's ``clk`` pin at SS (135.6 to
173.5 ps before).

The relays make the deepest path fifteen stages, three more than the twelve
on which the limit's insertion bound was derived. At fifteen stages that
bound gives 60 ps. The limit is kept at 70 ps, since the trunk's own stages
run at 30 to 41 ps and the insertion stays 116 ps inside its limit, and
``doc/plan.rst`` lists the premise as open.

Per-level clock table (H-3)
---------------------------

``make check-clocks-levels`` stopped with STA-0231 on the first table it
built, the lane's. The timer
gives a dangling output the net ``NULL``, which the parasitics loader took for
a real net, and it then passed the pin's name to ``report_net``. A ``NULL``
net now counts as none, and ``report_net`` takes the net itself, so escaped
bus names never reach it. The level tables now need the level's extracted
parasitics rather than falling back to a placement estimate, and run at SS,
TT and FF. ``make checks`` runs the table, and it gives each level's own tree
beside the block's, joined from the levels and read flat (the table above).
On release 1.1's layouts, ``make check-flat`` with the mended loader gives
release 1.1's figures exactly. The loader was seen to fail on a level's
parasitics with one loaded net removed, and on the block's joined parasitics
with one net removed whose only load lies at the top. The table was seen to
fail on a copy of a lane table edited to a late arrival of 446.6 ps
(insertion 617.6 ps and skew 278.5 ps against 600 and 100 ps).

Hand-off hold (H-2)
-------------------

The hand-off carried the router's own parasitics, which leave out the via
resistance and read 6 to 9% more capacitance than sign-off's, so every level
read better hold from the hand-off than at sign-off
(:doc:`handoff_hold`). Each level is now extracted once in the back end as
sign-off extracts it (``6_final_rcx.spef``), and the partition views, the
project's checks and the hand-off all read that file. A lumped Liberty pin
cannot reproduce the routed port net, so each timing view carries the
residual as a margin, and no boundary arc may read more than 0.1 ps better
than the layout.

On the release 1.2 build every read of a hand-off constraint file gives
sign-off's worst setup and hold at its level, mode and corner to within
0.001 ps, and every timing view reads each boundary arc worse than the
layout. The worst figures in ``func``, in ps, view or read less sign-off or
layout (a positive figure is optimistic):

.. table:: Hand-off against sign-off and the layout

   ==========  ====================================  ==================  ==================
   level       figure                                release 1.1         release 1.2
   ==========  ====================================  ==================  ==================
   sgc_top     read less sign-off, hold FF           +2.3 (7.2, 4.9)     0.0 (2.639, 2.638)
   sgc_top     read less sign-off, setup SS          -3.8 (53.3, 57.1)   0.0 (67.382)
   sgc_lane    read less sign-off, hold FF           +0.5 (4.1, 3.6)     0.0 (3.147)
   sgc_codec   read less sign-off, hold FF           +1.7 (4.1, 2.4)     0.0 (2.600)
   sgc_top     view less layout, most optimistic     +2.87 input hold    -0.08 output setup
   sgc_lane    view less layout, most optimistic     +7.1 at SS          -0.31 input hold
   sgc_codec   view less layout, most optimistic     +14.4 at SS         -0.36 output setup
   ==========  ====================================  ==================  ==================

The release 1.1 reads gave one decimal. Its partition views were those of the
back end, which the top's layout and sign-off also read. The pessimism that
the margins add reaches 7.7 ps of input hold at the block's ports and 26.1 ps
at the codec's, at SS. The read of each constraint file was seen to fail on
the router's parasitics (4.064 ps of hold at the codec against sign-off's
2.392 ps), and the view comparison on the block's views without the hold
margin (39 faults) and on partition views without margins (368 faults), all
recorded in :doc:`handoff_hold`.

Before and after
----------------

.. table:: Targets by level, in ps and percent

   ==========================  ================  ================
   figure                      release 1.1       release 1.2
   ==========================  ================  ================
   lane setup SS, func/shift   16.3 / 25.4       19.2 / 27.9
   lane hold FF, both modes    3.6               3.1
   codec setup SS, func/shift  10.2 / 30.5       9.5 / 28.8
   codec hold FF, both modes   2.4               2.6
   top setup SS, func/shift    57.1 / 769.0      67.4 / 754.9
   top hold FF, both modes     4.9               2.6
   flat setup SS, func/shift   41.7 / 724.6      41.2 / 731.6
   flat hold FF, both modes    4.5               3.7
   hold buffers, block         0.8%              0.8%
   hold buffers, lane/codec    0.7% / 1.6%       0.7% / 1.6%
   hold buffers, top           0.1%              0.2%
   SLVT share, block           5.1%              5.4%
   utilization, lane           54.24%            54.23%
   utilization, codec          45.89%            45.87%
   ==========================  ================  ================

Flat timing is read on sign-off's parasitics at both builds. On the
router's parasitics release 1.1 read 33.0 ps of setup and 4.6 ps of hold.
The top's setup and hold move with each placement of the top. Its worst
hold end is now the first scan flop behind ``scan_in[0]``, a port budget
path, and its setup rose from the 30.3 ps of the first top built with the
limit once the top was placed over the margined partition views. The lane
and codec stages changed only in the area recovery, which now sees the clock
pins' slew limit after the tree and sized a few more cells down, and the
lane's hold fell to 3.1 ps there.

Not run
-------

No lane or codec tree was changed, so the lane's 6.9 ps margin stands as
built. The top's trunk was judged on one placement besides the release's.
Sign-off's own electrical check does not judge the clock path limit (above).
