First synthesis of the lane
===========================

The lane was synthesized at full RTL (``d84720d``) with ``make synth-lane``,
against ``constraints/sgc_lane_func.sdc`` at the slow corner, with the late
derate raised to 10% for synthesis. It has 24,502 cells against the planned
21,000, 1.17 times the plan and well inside the limit of 1.5 times the
ceiling of 42,000. The synthesis estimate meets the 1.0 ns clock with 2 ps to
spare.

.. list-table:: Cells by unit
   :header-rows: 1

   * - unit
     - cells
     - registers
     - area (um2)
     - planned cells
   * - ``u_requant``
     - 10,869
     - 1,857
     - 1,412
     - 13,800
   * - ``u_residual``
     - 5,392
     - 2,538
     - 1,064
     - 1,500
   * - ``u_accum``
     - 3,620
     - 574
     - 486
     - 1,500
   * - ``u_issue``
     - 2,001
     - 507
     - 280
     - 3,500
   * - ``u_regs`` (ring node and registers)
     - 1,798
     - 469
     - 251
     - 700
   * - ``u_output``, ``u_input``, resets, glue
     - 822
     - 316
     - 127
     -
   * - total
     - 24,502
     - 6,261
     - 3,619
     - 21,000

Six macros add 7,446 um2. SLVT cells are 1,226 of the 24,502 (5.0%), LVT
2,268 and the rest RVT.

The residual store is the largest miss against the plan. Its write buffer was
made four blocks deep after the plan was sized, and holds 2,048 bits of
residuals with their slot tags in flops. The accumulator's saturating adders
run over three pipeline stages, whose operands are flops too. The requantizer
came in under its plan, so the lane as a whole is 17% over.

The latest paths by the estimate run from the requantizer's control flops
through the output multiplexer::

   Path from u_requant/second_pair$_SDFF_PP0_/QN to u_output/lo_data[88]$_DFF_P_/D:
     starts at 49.216, arrives at 939.317, is needed at 941.699, slack 2.381
   Path from u_requant/k_shift[3]$_DFFE_PP_/QN to u_output/lo_data[71]$_DFF_P_/D:
     starts at 48.819, arrives at 940.593, is needed at 943.326, slack 2.734

``second_pair`` drives 156 pins through two inverters before the output
multiplexer, so placement will decide whether this path holds.

Hierarchy
---------

A first run let synthesis optimize across the module borders and then group
the cells back into their modules. It gave 23,089 cells, 6% fewer, but left
6,181 cells in the lane's own module, where no unit could claim them. The flow
keeps every module without crossing its borders, so that each unit can be
counted and compared with its plan.

``LANE_COORDS``
---------------

``LANE_COORDS`` stays 8. At 4 the last half word of a block issues in cycle 8
after acceptance, its sums form in cycle 11 and the block leaves the lane at
cycle 13 at the earliest, past the 12-cycle limit (DR-6). Values 5 to 7 do not
divide a word. The planned lane size is corrected to the measured 24,500
cells.

Equivalence
-----------

``make equivalence-lane`` proved the netlist equal to the RTL in 6 s, with
``scan_en`` held low and the six macros compared at their pins::

   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...
   assuming inputs held at constants: scan_en=0; ... boxes, compared at their pins alone: 6

Not checked here: timing after placement, hold, and the netlist after the
scan flops are swapped in.
