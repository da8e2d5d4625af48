Metal-only ECO readiness
========================

Release 1.2 had no spare cells, so a functional fix after the base layers
were made could only be taken by new base layers, for all four lane
instances at once (S-1 of the design review). Release 1.3 places groups of
spare cells at every level and adds the metal-only ECO stage that connects
them (S-2, record *Metal-only ECO rehearsal on the lane*). The surviving mutants of
release 1.2 were traced at the same time (S-3, record *Surviving mutants*).

Spare cells
-----------

A group holds two NAND2, two NOR2, two inverters, an AOI22, an OAI22, an
AO32, a BUFx2, a BUFx4 and two clocked flops, 15 spare cells, with one tie
low and one tie high of its own (``doc/plan.rst``). The spare stage
inserts the groups between global and detailed placement, one at the centre
of the logic of each square of the core within the 30 um reach, and every
later stage keeps the gates and ties from repair. The spare flops hang on the
core clock tree and stay outside the scan chains.

At the top the first build put the 14 spare flops among the tree builder's
sinks. The builder then clocked the hub's flops at 364 ps against 412 ps
with the same placement and only those clock pins left open, and the flat
``clk`` skew read 102.9 ps against the limit of 100 ps. The top's spare flops
are therefore taken off the clock while its tree is built and put on the
nearest leaf of the hub's ungated flops afterwards. The skew then read 75.2 ps.

``make check-spares`` reads each final layout of the release 1.3 build::

   sgc_lane: 12 groups, 180 spare cells, 20.30 um2, 24 flops on 9 clock nets, farthest of 25827 logic cells 29.7 um from a group (reach 30.0 um)
   sgc_codec: 8 groups, 120 spare cells, 13.53 um2, 16 flops on 8 clock nets, farthest of 28495 logic cells 30.3 um from a group (reach 30.0 um)
   sgc_top: 7 groups, 105 spare cells, 11.84 um2, 14 flops on 7 clock nets, farthest of 9230 logic cells 28.2 um from a group (reach 30.0 um)
   sgc_top: channel cells, left out of the reach, up to 208.2 um from a group

The counts leave out the tie cells, which the areas include. The codec's
farthest cell lies 0.3 um beyond the reach, inside the 2% that the check
allows for cells that repair and legalization move after the spare stage.

Before and after
----------------

Before is the release 1.2 build (a clean clone of be98d08, record
*Release 1.2*). After is the release 1.3 build, a clean clone of bb6e2ec,
whose whole sign-off runs with ``--record`` passed at every level and whose
``make checks`` passed. Slack is sign-off's, in ps, setup at SS and hold at
FF. Flat timing, insertion, skew and clock slew come from ``make checks`` on
sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - spare groups and area
     - none
     - lane 12 (20.30 um2), codec 8 (13.53 um2), top 7 (11.84 um2)
   * - utilization, signed-off layout
     - lane 54.23%, codec 45.87%
     - lane 54.29%, codec 46.06%
   * - lane setup, func and shift
     - +19.2, +27.9
     - +13.5, +21.5
   * - lane hold, func and shift
     - +3.1, +3.1
     - +3.5, +3.5
   * - codec setup, func and shift
     - +9.5, +28.8
     - +8.2, +23.7
   * - codec hold, func and shift
     - +2.6, +2.6
     - +3.0, +3.0
   * - top setup, func and shift
     - +67.4, +754.9
     - +64.6, +756.8
   * - top hold, func and shift
     - +2.6, +2.6
     - +3.1, +3.1
   * - flat setup, func and shift
     - +41.2, +731.6
     - +24.9, +730.6
   * - flat hold, func and shift
     - +3.7, +3.7
     - +3.7, +3.7
   * - ``clk`` insertion at SS
     - 384.7 to 483.8 ps
     - 374.1 to 468.7 ps
   * - ``clk`` skew at SS with derates
     - 79.7 ps
     - 75.2 ps
   * - worst clock slew at SS (limit 70 ps)
     - lane 63.1, codec 56.8, top 52.8 ps
     - lane 63.0, codec 58.3, top 49.5 ps
   * - hold buffers, share of cell area
     - 0.8% (lane 0.7%, codec 1.6%, top 0.2%)
     - 0.7% (lane 0.6%, codec 1.7%, top 0.1%)
   * - SLVT share of cells
     - 5.4%
     - 5.1%
   * - clock power on the workload (TT)
     - lane 1.401, codec 1.638, top 1.242 mW
     - lane 1.412, codec 1.724, top 1.104 mW
   * - mutants, all and control, the design's own bench
     - lane 90% and 85%, codec 90% and 95%, top 90% and 90%
     - unchanged
   * - mutants with the extra benches
     - no extra bench
     - lane 100% and 95%, codec 93.3% and 95%, top 90% and 100%

The lane's setup fell by 5.7 ps on the same worst path as before, from
``scan_in[2]`` into the first flop of a chain. One flop of the input stage's
gated clock moved 0.16 um when the spares were legalized, the tree builder
grouped that gated net into other leaves, and the capturing flop now sits on
a leaf of 43 sinks against 35, with a slower edge. No spare is on that net.
The flat setup fell by 16.3 ps to the codec's parser pointer loop, whose
cells lie between two spare groups and not under one. Neither path was
mended, since both keep their margin.

The spare flops add 0.45 fF each to the clock: the lane's 24 add 0.4% to the
clock pins of its 6,288 registers and 0.011 mW of clock power. The top's tree
was rebuilt with its flops left out, and its clock power fell by 0.138 mW.
The mutants figures that bind at a release are those of the design's own
bench, and the extra benches do not change them (record *Surviving mutants*).

Not done
--------

The top's channels hold the queues facing the lanes with their clock, hold
and port buffers, 7,616 of the top's 16,797 standard cells on the first
build with spares, whose top layout the release build repeated
(``doc/floorplan.rst``). Their tracks carry the
partition buses and the clock trunks, so no group stands there, and the
channel logic lies up to 208 um from the nearest group. A fix in that logic
needs a long wire to the hub or a group placed in a channel row. A spare flop
that a fix takes into use is not in a scan chain, and the fix must say so.
