Scan chains of the partitions regrouped by clock leaf
=====================================================

On main at a12f8ac the block carried 26,530 hold buffers, 15.3% of its
172,977 cells and 6.4% of its cell area. All but 1,409 of them sat in the
partitions, 5,160 in each lane and 4,481 in the codec, and most of those
padded scan hops. Of the lane's, 3,618 end at a scan input, and 2,506 of the
codec's. The partitions still kept their chains in the order stitched at global
placement, in which neighbours often hang from different leaf buffers, while
the top had already regrouped its own chains (:doc:`top_scan_order`).

The regrouping now lives in ``flow/scan_order.tcl``. The clock tree stages of
the partitions and of the top source it once the tree is built, the partitions
after their memory clock buffers are tuned, and call ``order_scan_chains``
with the chain count and the synchronizer name pattern of the level's
settings, ahead of timing repair. A chain keeps its flops, its scan ports and
its length, its flops are grouped by the net at their clock pin in the order
in which the chain first reached them, and no synchronizer flop starts or ends
it::

   scan order: chain 0, 1507 flops under 66 leaves
   scan order: chain 3, 1507 flops under 94 leaves
   scan order: chain 4, 236 flops under 6 leaves
   scan order: 12 buffers and inverters swept

The sweep also takes the leaf clock buffers that the tree builder left without
a sink (``clkbuf_leaf_10_clk`` in the lane, ``clkbuf_leaf_12_clk`` and
``clkbuf_leaf_13_clk`` in the codec).

Two faults of the moved code showed on the partitions. The lane's first tree
stage stopped with ``scan order: scan_in[0] reaches no scan input``, because
setup repair at placement had put a pair of inverters (``rebuffer1257``,
``rebuffer1258``) between ``scan_in[0]`` and its first flop and the walk
followed buffers only. It now follows inverters too, and sweeps those it
passed once they drive nothing.

The lane built after that fix failed sign-off's power check, whose workload
runs on the final netlist::

   error run: the workload test=workload fails on the final netlist: BENCH FAIL (20 errors), after: ERROR at  2231.500 ns: lo output 0 for slot 56 differs

The regrouping had moved the first cell on a chain's way out to the chain's
new last flop. Placement repair shares such a cell between the way to
``scan_out`` and the logic that the old last flop feeds (``rebuffer1416`` and
``rebuffer1268`` in the lane, ``load_slew1589`` in the codec), so that logic
read another register. Only the cells behind the last shared one move now, and
a chain whose last flop stays keeps its way out untouched. The top's chain 1
passes such a shared buffer (``load_slew1960`` also drives
``u_hub.g_dispatch[3].u_dispatch._1283_``), but its last flop stays, so the
top was never affected. Built with the new file on the partitions of a12f8ac,
the top's final DEF and netlist are identical to those of a12f8ac.

Results
-------

The before build is a clean clone of a12f8ac, and the after build ran the
flow of the commit that adds this record. Each built both partitions, their
views and the top on them in one folder. Hold buffers, cells and areas are
those of ``checks/cell_mix.py`` on the final DEFs. Utilization is cells, taps
and macros over the core, read from the placed and final DEFs with sign-off's
definition, which gives the 55.7% and 46.3% of :doc:`final_signoff` on the
before build. Slack and power are those of
``signoff run --only slack,electrical,power`` on each level, setup at SS and
hold at FF over both modes.

.. list-table:: Lane
   :header-rows: 1

   * - figure
     - before
     - after
   * - hold buffers
     - 5,160
     - 1,676
   * - hold buffer area, share of cell area
     - 314.0 um2, 6.9%
     - 109.4 um2, 2.5%
   * - cells, cell area
     - 30,700, 4,558.0 um2
     - 27,191, 4,342.7 um2
   * - utilization placed, final
     - 53.9%, 55.7%
     - 53.9%, 54.7%
   * - power on the workload
     - 38.94 mW
     - 38.87 mW
   * - setup slack at SS
     - +7.3 ps
     - +16.7 ps
   * - hold slack at FF
     - +8.0 ps
     - +7.6 ps

.. list-table:: Codec
   :header-rows: 1

   * - figure
     - before
     - after
   * - hold buffers
     - 4,481
     - 2,367
   * - hold buffer area, share of cell area
     - 292.5 um2, 6.3%
     - 168.6 um2, 3.7%
   * - cells, cell area
     - 32,198, 4,670.2 um2
     - 30,035, 4,521.1 um2
   * - utilization placed, final
     - 43.0%, 46.3%
     - 43.0%, 45.1%
   * - power on the workload
     - 32.36 mW
     - 32.37 mW
   * - setup slack at SS
     - +5.3 ps
     - +4.3 ps
   * - hold slack at FF
     - +1.8 ps
     - +3.0 ps

.. list-table:: Top, and the block with four lanes and the codec
   :header-rows: 1

   * - figure
     - before
     - after
   * - top hold buffers
     - 1,409
     - 1,964
   * - top hold buffer area, share of cell area
     - 86.9 um2, 3.1%
     - 119.3 um2, 4.1%
   * - top cells, cell area
     - 17,979, 2,830.5 um2
     - 18,576, 2,876.1 um2
   * - top utilization placed, final (partitions as macros)
     - 86.6%, 86.9%
     - 86.6%, 86.9%
   * - power on the workload, top without the partitions
     - 9.88 mW
     - 9.97 mW
   * - power on the workload, block
     - 198.0 mW
     - 197.8 mW
   * - setup slack at SS
     - +109.5 ps
     - +108.0 ps
   * - hold slack at FF
     - +12.7 ps
     - +12.9 ps
   * - block hold buffers, share of cells
     - 26,530, 15.3%
     - 11,035, 7.0%
   * - block hold buffer area, share of cell area
     - 1,635.4 um2, 6.4%
     - 725.5 um2, 2.9%

::

   before  figures: power_mw=38.942 period_ns=1 setup_slack_ns=0.007265 hold_slack_ns=0.008046
   after   figures: power_mw=38.874 period_ns=1 setup_slack_ns=0.016705 hold_slack_ns=0.007591
   before  figures: power_mw=32.359 period_ns=1 setup_slack_ns=0.00525 hold_slack_ns=0.001802
   after   figures: power_mw=32.371 period_ns=1 setup_slack_ns=0.00426 hold_slack_ns=0.003032
   after   block 157375 cells, 24768.1 um2, hold buffers 11035 (725.5 um2, 2.9% of the area), SLVT 7366 (4.7%)

The scan hops grow longer. Summed from the placed locations, the lane's hops
run 22.1 mm against 11.1 mm, and the codec's 15.5 mm against 10.5 mm. The
global route's wire length grew by 3.0% in the lane and 1.2% in the codec, with
no overflow and no router marker at any level. A new inter-leaf hop loads the functional
output of its flop (23 fF on ``u_ingress.g_entry[0].stored[247]``), and a new
last flop drives the long way to its scan output, so the codec's tree stage
left setup at -2.2 ps after repair against +2.2 ps before. The repair after
global routing recovered it, and the ECO stage mended one end in one round
(two ends before).

The top's hold buffers rose from 86.9 to 119.3 um2. The partitions' views
moved by a few ps on average at the ports (41 ps at most on one pin), and the top's timing-driven global placement
then moved 13,311 of its 18,420 cells, so the top's own tree differs. The
extra hold buffers sit mostly between the hub's ingress and tracker registers
(134) and on the top's own scan hops. The top built on the partitions of
a12f8ac, with the same flow, still has 86.9 um2.

The block power is the top's run plus each partition copy at its own run's
power, summed by hand for the after build. The top's power check counts a
partition with its own run only from a whole sign-off run of that partition,
which was not made here.

Thin margins
------------

The lane's and the codec's worst setup at SS and the codec's worst hold at
FF, from sign-off's timing reports, are all port budget paths. The ECO stage
stops once the back end's own timing leaves 4 ps everywhere, and sign-off's
extraction reads these ends up to 2.3 ps worse.

.. list-table::
   :header-rows: 1

   * - figure
     - build
     - start, end
     - kind
     - ECO stage
     - sign-off
     - flat
   * - lane setup
     - before
     - ``scan_in[0]``, ``u_accum.s3_sum[37]$_DFF_P_/SI``
     - port budget (750 ps in)
     - no round, 8.1 ps
     - +7.3 ps
     - +149.1 ps (``u_lane1``)
   * - lane setup
     - after
     - ``scan_in[0]``, ``u_accum.s3_sum[37]$_DFF_P_/SI``
     - port budget (750 ps in)
     - no round, 17.6 ps
     - +16.7 ps
     - +177.0 ps (``u_lane1``)
   * - codec setup
     - before
     - ``dec_ready``, ``u_decout.dec_valid$_SDFF_PP0_/D``
     - port budget (700 ps in)
     - mended, left at 7.2 ps
     - +5.3 ps
     - +412.5 ps or more
   * - codec setup
     - after
     - ``scan_in[0]``, ``u_ingress.g_entry[2].stored[225]$_DFF_P_/SI``
     - port budget (750 ps in)
     - not touched, 5.3 ps
     - +4.3 ps
     - +279.6 ps
   * - codec hold
     - before
     - ``scan_in[2]``, ``u_skid.out_data[2]$_DFF_P_/SI``
     - port budget (-10 ps in)
     - mended, left at the 4 ps floor (4.1 ps)
     - +1.8 ps
     - +39.8 ps
   * - codec hold
     - after
     - ``scan_in[3]``, ``u_skid.out_data[85]$_DFF_P_/SI``
     - port budget (-10 ps in)
     - not touched, at the 4 ps floor (4.1 ps)
     - +3.0 ps
     - +39.8 ps

The flat column reads the same endpoint in the flat check's session of both
builds (``checks/flat_timing.tcl`` with the joined parasitics), setup at SS in
``func`` and hold at FF, the worst of the four lanes for the lane. In the flat
block these inputs come from the block's own scan ports at 400 ps and from the
hub's registers, so the partitions' 700 and 750 ps input budgets, which leave
room for the channels, give way to real wires with 150 to 400 ps to spare. For
``dec_ready`` the worst path to the end starts at the codec's own reset
register, so the path through the port reads at least that.

Five of the six are the first flop of a chain behind its scan input, which
the regrouping keeps in place, and the sixth is the ``dec_ready`` handshake
input. Their window is the 750 ps (or 700 ps) of input delay at SS against the
-10 ps at FF, with hold cells in between. The codec's setup end on ``scan_in[0]`` read +5.8 ps before, on a
flop that repair had sized to ``SDFHx3_ASAP7_75t_L``.

Checks
------

``make check-scan-sgc_lane check-scan-sgc_codec check-scan`` shifts through
every chain of the after build::

   scan_shift: sgc_lane pass, 5 chains, 96 bits through each after it filled
   scan_shift: sgc_codec pass, 5 chains, 96 bits through each after it filled
   scan_shift: sgc_top pass, 28 chains, 96 bits through each after it filled

``signoff run --only equiv`` proves the final netlist of each level of the
after build equal to its synthesized one. ``scripts/check_floorplan.py`` finds
the chains of the final lane and codec whole, balanced and free of
synchronizer ends (its utilization item fails on a final DEF, whose fill it
counts).

No whole sign-off run was made on either build, so clocks, IR drop, DRC, LVS,
crossings and the levels check are unchecked here, as are ``make checks``'
flat timing and clock reports. The power of scan shift was not measured.
