Lane signed off
===============

The lane was rebuilt from synthesis with the stacked macros four rows apart,
slew repair after each hold repair and the ECO stage between detailed routing
and fill, and signed off with
``signoff run signoff/sgc_lane.toml --record``. The verdict is SIGNOFF PASS
with 28 checks passed. Frozen, antenna, rebuilt, levels, faults and record
have nothing to judge. The figures are in ``runs/signoff.csv``.

The back end took about three minutes from the placed DEF to GDS and views on
four threads, and the sign-off run twelve minutes.

.. list-table:: Sign-off figures against the first routed lane
   :header-rows: 1

   * - figure
     - first routed lane
     - signed off
   * - setup slack, func at SS
     - +2.5 ps
     - +18.8 ps
   * - hold slack, func and shift at FF
     - +10.9 ps
     - +5.9 ps
   * - mean clock insertion at SS
     - 213 ps
     - 213 ps
   * - clock skew, derates included
     - 23.5 ps
     - 23.1 ps
   * - port register skew
     - 17.6 ps
     - 16.6 ps
   * - clock slew at the registers
     - 29 ps
     - 33 ps
   * - router markers
     - 7
     - 0
   * - cell area (without fill and taps)
     - 4,548 um2
     - 4,551 um2
   * - hold cells
     - 6.4%
     - 6.6%
   * - power, IR drop
     - 37.8 mW, 0.56%
     - 38.9 mW, 0.54%


Failures on the way
-------------------

Two runs between the first routed lane and this one failed, each on one item.

The first failed ``electrical`` on two delay cells that hold repair had put on
long wires::

   fail slew/func/SS: 2 pins over; worst hold4586/Y 0.3424 ns (at most 0.32), hold4461/Y 0.3407 ns (at most 0.32)

Hold repair does not watch the slew limit. Every hold repair is now followed
by ``repair_design -slew_margin 5``.

The second failed ``slack`` by 1 ps of setup on a scan input::

   fail setup/func/SS: -0.000959 ns (at least 0), scan_in[1] to u_residual.g_entry[3].g_word[0].stored[54]$_DFF_P_/SI

The scan input's window is narrow: 750 ps of input delay at SS against the
first flop of the chain, and -10 ps at FF, which hold repair had padded with
two delay cells. The route stage's repair had left 1.1 ps, and the last
detailed route and sign-off's own extraction took it. The ECO stage now
repairs again on the routed database until 3 ps of setup and hold is left
everywhere, in up to three rounds. In this build the lane left the route
stage with +15.7 ps and the ECO stage had nothing to do.


Clean rebuild
-------------

The lane was then rebuilt from synthesis in a fresh build folder with the
scripts of ``f51024d`` (port buffers kept through later repairs, the ECO
stage's faster flop twins) and signed off again. It gives SIGNOFF PASS with
29 checks passed, ``record`` included: setup +17.9 ps at SS, hold +7.4 ps at
FF, mean insertion 212 ps, skew 21.7 ps, port register skew 15.5 ps, clock
slew 31 ps, cell area 4,530 um2 with 6.3% hold cells, 38.9 mW and 0.53% drop.
The ECO stage found nothing to repair.


Not checked
-----------

The lane's figures inside the top (flat timing, skew across partitions) are
not part of these runs.
