First routed lane and its sign-off
==================================

The placed lane (floorplan with abutting macro stacks) was carried through the
clock tree, global and detailed routing, fill and the GDS merge with
``make final-lane views-lane``, and then signed off with
``signoff run signoff/sgc_lane.toml``. The router ran on four threads. The
back end took about two minutes from the placed DEF to GDS, and the sign-off
run ten minutes.

The verdict was SIGNOFF FAIL, with 26 checks passed. Three items failed:

* ``routing``: seven markers of the router's checker, all at the foot of an
  upper macro of a stack.
* ``mutants``: the lane testbench caught 25 of 30 mutants (83.3%, limit 85%).
* ``record``: ``runs/signoff.csv`` has no row for the lane yet.

Timing, clocks, slew and load, LVS, DRC, the grid and IR drop all passed.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func at SS
     - +2.5 ps
   * - hold slack, func and shift at FF
     - +10.9 ps
   * - mean clock insertion at SS
     - 213 ps
   * - clock skew, derates included
     - 23.5 ps
   * - port register skew
     - 17.6 ps
   * - clock slew at the registers
     - 29 ps
   * - cell area (without fill and taps)
     - 4,548 um2
   * - hold cells
     - 293 um2, 6.4% of the cell area
   * - power, IR drop
     - 37.8 mW, 0.56%


Router markers
--------------

::

   fail rules/Metal_Spacing/M4: 5 ... VSS and _0001_ at 116.719 42.636 um, VSS and _0897_ at 33.700 47.436 um ...
   fail rules/Short/M4: 2 ... _0001_ and inst:u_res_ram1.u_macro at 116.731 42.636 um ...

Each upper macro of a stack has ``rd_out[0]`` 0.06 um above its lower edge,
and the macro below abutted it, so the router could reach the pin only across
the lower macro's obstruction. The floorplan now keeps four rows between
stacked macros, and the lane is routed again from its floorplan.


Clock tree
----------

The tree runs on M5 in BUFx12-class LVT cells with a skew bound of 40 ps. The
first tree hung each memory clock pin (25 fF, the load of a whole leaf) on the
input net of the leaf buffer nearest to it. That dragged the upper levels and
spread the flops over 51 ps at SS, and the memories landed from 52 ps early
to 37 ps late. Each memory now gets a small buffer at its clock pin before the
tree is built. The builder balances it like any leaf, and the buffer is then
sized and, where that serves, moved up one level to bring the memory about
10 ps ahead of the mean flop.

.. list-table:: Clock at SS after the tree, placement estimates
   :header-rows: 1

   * - memory clock
     - flop spread
     - memories against the mean flop
   * - on the nearest leaf's input net
     - 51 ps
     - -52 to +37 ps
   * - behind a buffer of its own, tuned
     - 16 ps
     - -13 to -1 ps


Extraction and hold
-------------------

The first routed run read the extracted wires without handing them to the
timer, so the timer kept ideal wires. It reported 150 ps of insertion and
-32.6 ps of hold, and repaired against that. The stages now extract for the
timer (or read back the written SPEF), and their figures then match sign-off
within a few ps (213 ps insertion, +2.5 ps setup at the route stage against
+2.5 ps at sign-off).

Shift mode failed hold at the reset synchronizers (rst_n to
``u_core_reset.u_sync.meta``, -62 ps at SS), because the functional mode
leaves hold out on the reset pins. Both modes are now loaded in every stage,
each at both corners, so the repairs see both. Hold delay cells (HB*xp67),
which the platform's pattern bars, were freed for the back end and cut the
hold cell area at the clock tree from 4.0% to 2.9%.

Eighteen input ports met logic with no buffer (``li_valid`` and
``ring_in``), which the electrical check fails. The clock tree stage now puts
a buffer at every input pin whose net reaches anything but register data pins.


Not checked
-----------

The flat timing with the top and the lane's abstract at the top were not run
in this record.
