First synthesis of the top
==========================

The top's own logic was synthesized at full RTL (``60acafb``) with
``make synth-top``, the codec and the four lanes standing as black boxes. It
has 11,878 cells against the planned 10,000, 1.19 times the plan and inside
the ceiling of 20,000. The synthesis estimate meets the 1.0 ns clock with 6 ps
to spare.

.. list-table:: Cells by unit
   :header-rows: 1

   * - unit
     - cells
     - registers
     - area (um2)
     - planned cells
   * - dispatch, four lanes (``u_hub.g_dispatch``)
     - 5,123
     - 1,896
     - 792
     - 3,000
   * - collect (``u_hub.u_collect``)
     - 2,222
     - 1,335
     - 492
     - 4,000
   * - ring node and registers (``u_hub.u_regs``)
     - 2,042
     - 554
     - 285
     - 700
   * - slot tracker (``u_hub.u_tracker``)
     - 1,815
     - 517
     - 274
     - 2,000
   * - ingress queue, egress credits, admission, resets
     - 676
     - 347
     - 140
     - 300
   * - total
     - 11,878
     - 4,649
     - 1,983
     - 10,000

The tracker's register file adds 1 macro. SLVT cells are 118 of the 11,878
(1.0%).

Dispatch is the largest miss. Each lane's queue has three entries, to keep
room for the transfers in flight behind a registered ready (DR-4), and each
entry holds a whole ``li`` transfer of about 157 bits. Collect came in under its plan, and the register
block carries four 32-bit counters with their copies to ``ring_clk``.

The latest paths by the estimate stay inside the hub::

   Path from u_hub/u_ingress/read_pointer$_SDFFE_PP0P_/QN to u_hub/u_ingress/count[1]$_SDFF_PP0_/D:
     starts at 0.000, arrives at 938.226, is needed at 943.918, slack 5.692
   Path from u_hub/u_ingress/read_pointer$_SDFFE_PP0P_/QN to u_hub/u_tracker/frame_match_older$_SDFF_PP0_/D:
     starts at 0.000, arrives at 936.939, is needed at 943.398, slack 6.460

Not checked here: the paths to and from the partitions, which need their
timing views, and timing after placement.
