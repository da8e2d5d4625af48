Synthesis effort
================

The first syntheses ran at the tool's medium effort, at which the codec's
estimate missed the clock by 34 ps on the delta decoder's prefix sum::

   Path from u_aligner/aligned_header[24]$_DFF_P_/QN to u_delta/partial_over[31]$_DFF_P_/D:
     starts at 0.000, arrives at 977.129, is needed at 943.596, slack -33.533

The header field fans out to 236 pins through two inverters, and five full
adders follow in a row, two of them at 140 and 165 ps with slews of 170 to
190 ps. Barring the full adder made it worse (52 ps short, 1,300 more cells).
High effort builds each level twice and keeps the better netlist; it took
the codec to 8 ps short and removed 2,150 cells, for about 30 s a level.
All three levels now synthesize at high effort.

.. list-table:: Medium and high effort, same RTL, SS with a 10% late derate
   :header-rows: 1

   * - level
     - cells, medium
     - cells, high
     - slack, medium (ps)
     - slack, high (ps)
     - cell area, high (um2)
   * - lane
     - 24,487
     - 24,148
     - +1
     - +4
     - 3,589
   * - codec
     - 32,679
     - 30,526
     - -34
     - -8
     - 4,350
   * - top
     - 12,108
     - 11,783
     - +1
     - +1
     - 1,969

The codec's latest path is now the parser's bit-pointer loop, which is
already SLVT throughout and was reported to the codec's owner::

   Path from u_parser/pointer[9]$_SDFFE_PP0P_/QN to u_parser/pointer[9]$_SDFFE_PP0P_/D:
     starts at 0.000, arrives at 951.144, is needed at 942.969, slack -8.175

The codec was synthesized from its working copy, before its RTL was
committed. SLVT cells stay under 6% at every level. The lane's netlist was
proved equal to its RTL again after the change.
