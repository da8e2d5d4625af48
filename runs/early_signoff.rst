Early sign-off of the three levels
==================================

Each level's constraints were judged with ``signoff run --early`` in both
modes at the three corners: the lane and the top on their synthesized
netlists, the lane again on its placed DEF after scan stitching (``make
early-lane``), and the codec on a netlist of its RTL before that RTL was
committed.

.. list-table::
   :header-rows: 1

   * - level
     - input
     - verdict
     - timed endpoints
     - endpoints under exceptions
   * - lane
     - synthesized netlist
     - PARTIAL, 4 passed
     - 15,355
     - 542
   * - lane
     - placed DEF, stitched
     - PARTIAL, 5 passed (taps too)
     - 34,148
     - 542
   * - top
     - synthesized netlist
     - PARTIAL, 4 passed
     - not judged
     - 730
   * - codec
     - netlist of the uncommitted RTL
     - PARTIAL, 4 passed
     - 14,319
     - 764

On the lane's placed DEF::

   PASS  placement    2 of 2 items passed, 5 s
           note: only taps were judged, by the rows and by the 25434 of 25434 cells that lie on one
   PASS  exceptions   3 of 3 items passed, 73 s
   PASS  constrained  19 of 19 items passed, 74 s
   PASS  sdc          21 of 21 items passed, 74 s

Two faults were found on the way and mended in the constraints. A budget
entry named ``ring_*`` also caught ``ring_rst_n`` in ``shift`` and asked
8.0 ns of it, so the ring entries now name ``ring_in*`` and ``ring_out*``.
At the top, with the partitions read from their timing views,
``all_registers -clock clk`` also returned the partitions, which have clock
pins on both clocks, so the crossing bounds caught ``u_lane3/ring_out`` on its
way to the block's ``ring_out`` and gave it 1.0 ns against its 2.0 ns budget.
The bounds now start at the top's own registers.

At the top the partitions had no timing views yet, so paths into and out of
them, unconstrained endpoints behind them and whether each exception matches
a path there were not judged.

``make ci`` runs all of CI's steps in 4 min 53 s on four threads, with the
lane synthesized, floorplanned and placed afresh. Its only failure is the
top's design check, which finds a tool switch in the RTL::

   fail rtl/tool_switches: 1 places where one tool reads other code than another, assertions aside:
     rtl/sgc_top_collect.sv:39 `ifndef SYNTHESIS

It was reported to the top's owner and is open.
