First placement of the three levels
===================================

The lane, the codec and the top were taken through floorplan, scan swap and
stitching, global placement, timing-driven repair and detailed placement with
``make place-lane place-codec place-top``. The top read the two partitions as
blocks from abstracts of their placed layouts. Timing is at SS with 5% OCV
and 30 ps of setup uncertainty, on ideal clocks and placement parasitics.

The first floorplan placed the lane at 66% utilization against the target of
54%, and its codec and hub could not hold the synthesized cells at all. The
outline was resized from the synthesized areas, as the floorplan chapter of
the documentation derives, and the die grew from 355.3 by 266.5 um to 403.2 by 302.4 um.

.. list-table:: Outline before and after
   :header-rows: 1

   * - level
     - first size (um)
     - utilization
     - new size (um)
     - utilization
   * - lane
     - 145 x 127.2
     - 65.5%
     - 154.032 x 145.2
     - 54.0%
   * - codec
     - 41.3 x 176.7
     - 87% (estimate)
     - 71.136 x 191.616
     - 46.0%
   * - hub
     - 41.3 x 65.8
     - 108% (estimate)
     - 71.136 x 86.784
     - 47% (top cells over the hub)

Three faults were found and mended on the way.

* The first stitching ran the chains in one serpentine from the south edge
  up, so the codec's last chain ended at its north edge, 190 um from
  ``scan_out[3]`` on the south edge::

     u_decout.dec_valid$_SDFF_PP0_/QN   72.5
     scan_out[3] (out)                 233.4
     slack (VIOLATED)                  -13.4

  Each chain now takes a slice along the scan port edge and runs out and
  back, and the path met with 43.9 ps.
* The top's crossing bounds named ``all_registers -clock clk``, which at the
  top includes the partitions, so ``u_lane3/ring_out[5]`` to ``ring_out[5]``
  took a 1 ns bound against a 2 ns output delay (-1,284 ps). The constraints
  now name the top's own registers.
* The codec's south pins were 48 nm off the block's pins, because the codec's
  settings held an old origin. The floorplan check now compares every top pin
  with the codec pin under it.

.. list-table:: Results, slack at SS
   :header-rows: 1

   * - level
     - die (um)
     - core (um2)
     - utilization
     - cells
     - WNS (ps)
     - TNS (ps)
     - run time (s)
   * - lane
     - 154.032 x 145.2
     - 22,008
     - 54.0%
     - 28,129
     - +17.0
     - 0
     - 18
   * - codec
     - 71.136 x 191.616
     - 13,332
     - 46.0%
     - 36,604
     - +36.9
     - 0
     - 21
   * - top
     - 403.2 x 302.4
     - 121,156
     - 87.5%
     - 18,718
     - +90.8
     - 0
     - 62

Cells count standard cells, taps and scan flops. The top's utilization
counts the partitions as macros. Run times are on four threads and include
the abstracts, which the top waits for.

The worst paths of both partitions run from the last flop of a chain to its
``scan_out`` port, which has an output delay of 750 ps in functional mode:
``u_input.held_slot[4]`` to ``scan_out[3]`` in the lane (+17.0 ps) and
``u_ingress.g_entry[2].stored[173]`` to ``scan_out[0]`` in the codec
(+36.9 ps). Among register paths the lane's worst is in the requantizer
(``u_requant.second_pair`` to ``u_output.lo_data[116]``, about +50 ps) and
the codec's in the parser's bit pointer (about +47 ps). The top's worst is
the ``rst_n`` bound into ``u_lane2`` (+90.8 ps).

Not checked yet: the clock trees, hold, routing and congestion in the
channels, the grid's IR drop and every figure of sign-off. All top figures
rest on placed abstracts and typical-only SRAM views and are estimates. The
early sign-off run of the lane passed its tap rule but could not judge the
constraints, because the lane's sign-off configuration had no modes yet.

.. figure:: sgc_top_placed.png

   The top after placement, with the lanes, the codec and the tracker.
