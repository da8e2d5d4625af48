Scan chains of the top regrouped by clock leaf
==============================================

On the codec's layout with halved M5 straps the top's hold cells rose to
282.9 um2, 9.4% of its cell area against the specification's 10%. About two
thirds of them padded scan hops, where a flop's QN drives the next flop's SI
with no logic between. The chains are stitched by location before the tree
exists, so neighbours in a chain often hang from different leaf buffers, and
at FF the derate on both branches below their common buffer asks about 20 ps
of such a hop::

   233.8  clock network delay (propagated)
          u_hub.g_dispatch[3].u_dispatch.back[130]$_DFF_P_/QN
   272.1  u_hub.u_tracker.write_entry[11]$_DFF_P_/SI
   273.8  clock network delay (propagated)
    -8.5  slack (VIOLATED)

The clock tree stage now regroups each of the top's three chains once the tree
is built. A chain keeps its flops, its scan ports and its length, and its
flops are grouped by the net at their clock pin, the groups in the order in
which the chain first reached them. No synchronizer flop starts or ends a
chain, as before. The 2,201 flops of each ``clk`` chain fall under 135 leaves
and the 279 of the ``ring_clk`` chain under 12.

.. list-table:: Top routed on the same partitions, before and after
   :header-rows: 1

   * - figure
     - stitched by location
     - regrouped by leaf
   * - hold WNS after the tree, before repair (ps)
     - -14.0
     - -2.9
   * - hold TNS after the tree, before repair (ps)
     - -550.3
     - -7.1
   * - hold cells (um2)
     - 282.9
     - 115.9
   * - share of the top's cell area
     - 9.4%
     - 4.0%
   * - setup WNS at SS, final (ps)
     - +81.8
     - +59.8
   * - hold WNS at FF, final (ps)
     - +12.3
     - +12.4
   * - router markers
     - 0
     - 0

``make check-scan`` shifts through all 28 chains of the block and
``make check-cells`` passes (block 6.2%). Sign-off's timing groups pass on the
regrouped top::

   PASS  electrical   13 of 13 items passed, 102 s
   PASS  slack        36 of 36 items passed, 103 s
   PASS  clocks       16 of 16 items passed, 258 s
   figures: period_ns=1 setup_slack_ns=0.064826 hold_slack_ns=0.011928

Flat with the extracted parasitics of both levels, read with the reset bounds
of the partitions' synchronizers at 650 ps as in the flat check, ``clk``
arrives between 326.7 and 421.1 ps at SS with 80.6 ps of skew, setup keeps
+19.7 ps at SS and hold +11.7 ps at FF in both modes. The flat check itself
still stops on the constraints in ``func``, as :doc:`top_route` says.
The lane and the codec still pad their own chains in the old order.
