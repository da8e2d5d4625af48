The top from the partitions' final views to GDS
================================================

The top was placed, clocked, routed and streamed with ``make final-top
picture-final-top``, with the lane and the codec read as blocks from their
final views and layouts (``TOP_PARTS``). Setup is at SS and hold at FF, both
modes loaded in one session, with 5% OCV and the constraints as committed.
The whole run takes 3.5 minutes on four threads, two of them in the GDS merge.

Clock tree
----------

The clock port lies under the codec, where the top has no rows. The root
buffer stands in the south channel at (198.40, 0.81), and the trunk runs north
on M7 over the codec, 209 um unbuffered, to the branch buffer at
(198.61, 209.52) in the channel between the codec and the hub. The router kept
the trunk on M7 as set. Below the branch the tree builder balances the
partitions by the clock tree delay in their views, but it took the lanes'
earliest registers rather than their mean and left the partitions' registers
12 to 18 ps behind the top's. Each partition clock pin now has a buffer of its
own that is sized, moved up a level or given one more buffer in front until
the pin arrives ahead of the top's mean by the view's tree delay at that
pin's slew. The tracker's clock pins are set 10 ps ahead of the mean.

.. list-table:: Clock pins after the tree, SS, placement parasitics (ps)
   :header-rows: 1

   * - pin
     - arrival
     - target
     - registers behind it
   * - ``u_lane0/clk``
     - 202.3
     - 202.6
     - 406.4
   * - ``u_lane1/clk``
     - 202.5
     - 202.6
     - 406.5
   * - ``u_lane2/clk``
     - 203.0
     - 202.7
     - 406.9
   * - ``u_lane3/clk``
     - 203.7
     - 203.2
     - 407.1
   * - ``u_codec/clk``
     - 169.9
     - 171.6
     - 405.0
   * - tracker ``rclk``
     - 394.0
     - 396.6
     - 
   * - tracker ``wclk``
     - 401.2
     - 396.6
     - 

The top's own flops averaged 406.6 ps. In this run ``ring_clk`` had its own
tree from its pin up the west channel, with its partition pins set the same
way. A later run gives it a trunk of its own over the codec, 2.4 um east of
the clk trunk, as the floorplan's clock plan has it. That moves the ring's
registers from 283 to 247 ps at SS after routing, and leaves ``clk`` as it was:
sign-off's three timing groups pass again with setup +68.3 ps and hold
+12.4 ps, and flat ``ring_clk`` skew falls from 37.2 to 29.4 ps. The picture
is of that run.

Faults found
------------

The reset bound took the tree's mean arrival. ``set_input_delay`` on
``rst_n`` counted from ``at_mean_arrival``, which after the tree is a
reference pin at 423 ps, and ``set_max_delay 500 -ignore_clock_latency``
does not take that off::

   0.0  422.9 v input external delay
        697.1 v u_lane2/rst_n (sgc_lane)
   500.0       max_delay
   -239.3      slack (VIOLATED)

The reset inputs now count from the clock edge and are bounded to the hub's
synchronizers and the partition pins (400 ps for ``rst_n``). While these paths
failed, setup repair also left six clock gate enables of the far dispatch
queues failing (``u_hub.u_tracker.frame[153]`` to
``g_dispatch[3].u_dispatch.u_head_gate.u_icg``, -32.9 ps), because each gate
is clocked about 150 ps ahead of its flops. With the reset bound mended the
same repair clears them (-91.4 ps after the tree, +56.7 ps after repair).
Making the gates leaves of the tree instead left each gate driving 150 flops
with 2.5 ns slews and was dropped.

Sign-off wants a buffer at every switching port, including ports that meet a
flop or a partition pin, so all 530 of them get one.

Results
-------

.. list-table:: Timing of the top by stage
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - hold cells
   * - tree built, before repair
     - -91.4
     - -8.5
     - 0%
   * - after the tree's repair
     - +56.7
     - +10.0
     - 1.8%
   * - global route, after repair
     - +36.8
     - +10.2
     - 7.1%
   * - detailed route, extracted
     - +65.8
     - +12.5
     - 8.7%
   * - final
     - +65.8
     - +12.5
     - 8.7%

Global routing ends with no overflow (the tightest spot, beside the tracker at
(197.2, 281.6), at 119% of the detailed router's reach). Detailed routing
on M2 to M7 leaves 0 markers and 0 antenna violations, and the ECO stage finds
nothing to do. Most of the 4,340 hold cells pad scan hops and port inputs in
the hub (1,603) and the channel above the codec (1,582). At the partition
boundaries flat hold at FF keeps 54.7 ps (``u_lane1`` to the collect queue) to
89.8 ps, because the top pads against the views' hold arcs.

``signoff run signoff/sgc_top.toml --only slack,electrical,clocks``::

   PASS  electrical   13 of 13 items passed, 116 s
   PASS  slack        36 of 36 items passed, 116 s
   PASS  clocks       16 of 16 items passed, 256 s
   figures: period_ns=1 setup_slack_ns=0.063067 hold_slack_ns=0.012397

Flat across both levels with each level's extracted parasitics, the
constraints' reset bounds read as 400 ps to the hub's synchronizers and
650 ps to the partitions' (see below):

.. list-table:: Flat results
   :header-rows: 1

   * - figure
     - func
     - shift
   * - setup WNS at SS
     - +23.3 ps
     - +730.6 ps
   * - hold WNS at FF
     - +11.1 ps
     - +11.1 ps
   * - ``clk`` insertion at SS
     - 343.6 to 441.0 ps
     - same
   * - ``clk`` skew at SS, derates on unshared paths
     - 83.5 ps
     - same
   * - ``ring_clk`` insertion, skew at SS
     - 255.0 to 309.8 ps, 37.2 ps
     - same

``make check-cells`` passes (hold cells 8.7% of the top's cell area and 6.6%
of the block's, SLVT 4.9% and 4.2%) and ``make check-scan`` shifts through all
28 chains.

The whole sign-off run on this layout (20.5 minutes) ends in SIGNOFF FAIL,
with 27 groups passed, DRC, LVS, the grid, IR drop, routing and power among
them, and three failed::

   FAIL  crossings    7 of 8 items passed, 74 s
           fail reset/rst_n: ring_rst_n reaches u_codec.ring_rst_n, which is no flip-flop, ...
   FAIL  levels       0 of 2 items passed, 0 s
           fail sgc_codec: no run of its own has judged this GDS; see 'signoff help levels'
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for sgc_top: run once with --record, and commit it

The reset pins of the top end at the partitions' reset pins, which the reset
scheme of the crossing check does not take as synchronizers. The partitions'
own whole runs have not passed on the GDS files that the top merges, and the
top has no recorded row yet.

Not checked
-----------

``make check-clocks`` and ``make check-flat`` do not load the committed
constraints in ``func``: read flat, the reset bounds name the partitions'
pins, which are hierarchical there, and the timer drops them with a warning.
The flat figures above come from a copy with those bounds rewritten and are
not the checks' own. All top figures rest on
the partitions' timing views and the tracker's typical-only view, and are
estimates until sign-off.

.. figure:: sgc_top_final.png

   The routed top, with the clock trunk over the codec.
