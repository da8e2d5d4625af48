First synthesis of the codec
============================

The codec was synthesized at full RTL with ``make synth-codec``, at high
effort, against ``constraints/sgc_codec_func.sdc`` at the slow corner with
the late derate raised to 10% for synthesis. Its RTL was taken from the
working copy, which passes the top bench (15 of 15 runs) but was not yet
committed, so the record names no commit. It has 30,522 cells against the
planned 22,000, 1.39 times the plan and inside the ceiling of 44,000. The
estimate misses the 1.0 ns clock by 8 ps.

.. list-table:: Cells by unit
   :header-rows: 1

   * - unit
     - cells
     - registers
     - area (um2)
     - planned cells
   * - ``u_encoder``
     - 6,582
     - 1,374
     - 909
     - 5,500
   * - ``u_aligner``, ``u_ingress``
     - 7,129
     - 1,749
     - 1,084
     - 4,000
   * - ``u_scatter``
     - 3,907
     - 159
     - 463
     - 4,000
   * - ``u_packer``, ``u_skid``
     - 6,617
     - 1,675
     - 994
     - 3,300
   * - ``u_delta``
     - 2,696
     - 708
     - 395
     - 3,000
   * - ``u_parser``
     - 1,477
     - 81
     - 194
     - 1,500
   * - ``u_regs`` (ring node and registers)
     - 1,256
     - 341
     - 177
     - 700
   * - ``u_decout``, resets, glue
     - 858
     - 325
     - 134
     -
   * - total
     - 30,522
     - 6,412
     - 4,350
     - 22,000

Four register files add 936 um2. SLVT cells are 5.1% of the cells.

The ingress window and the egress side are the misses. The ingress queue
holds four whole beats in flops (1,029 registers) ahead of the aligner, and
the packer and skid buffer hold 1,675 registers beside the four register
files. The planned codec size is corrected to the measured
30,500 cells.

The latest path is the parser's bit-pointer loop, a single-cycle recurrence
through the header select, the frame length and the add back into the
pointer, already in SLVT throughout::

   Path from u_parser/pointer[9]$_SDFFE_PP0P_/QN to u_parser/pointer[9]$_SDFFE_PP0P_/D:
     starts at 0.000, arrives at 951.144, is needed at 942.969, slack -8.175

The 10% derate of synthesis is 5% over sign-off's. The first placement met
this path with the sign-off derate, so it was reported to the codec's owner
and left in the RTL.

Not checked here: equivalence of the codec's netlist, timing after
placement at the revised outline, and the RTL once it is committed.
