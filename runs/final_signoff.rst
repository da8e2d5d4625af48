Final sign-off of every level
=============================

Every level was built from a clean clone of main at 6398468 in one build
folder. Its later commits, up to ea4e7bd, were pulled before the top's run and
the checks, and change only ``checks/``, ``doc/`` and ``runs/``; the RTL,
constraints, flow and sign-off settings are those of the commit that adds this
record. The steps were both partitions to GDS and views
(``make final-lane views-lane final-codec views-codec``, five minutes on two
jobs of four threads), the lane's and the codec's whole sign-off runs with
``--record``, the top on those very layouts (``make final-top``, four minutes),
its whole sign-off run with ``--record``, and ``make checks``. Each whole run
ran alone, on eight cores.

.. list-table:: Verdicts
   :header-rows: 1

   * - level
     - verdict
     - run time
   * - sgc_lane
     - SIGNOFF PASS, 28 passed
     - 8 min
   * - sgc_codec
     - SIGNOFF PASS, 27 passed
     - 8 min
   * - sgc_top
     - SIGNOFF PASS, 29 passed, levels included
     - 22 min, most of it DRC

::

   SIGNOFF PASS sgc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sgc_codec: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   PASS  levels       2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1320 s
   SIGNOFF PASS sgc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Sign-off figures (setup at SS, hold at FF, both modes)
   :header-rows: 1

   * - figure
     - lane
     - codec
     - top
   * - setup slack
     - +7.3 ps
     - +5.3 ps
     - +109.5 ps
   * - hold slack
     - +8.0 ps
     - +1.8 ps
     - +12.7 ps
   * - mean clock insertion at SS, own registers
     - 212 ps
     - 229 ps
     - 367 ps
   * - clock skew, own registers
     - 23.4 ps
     - 15.5 ps
     - 16.0 ps
   * - static IR drop
     - 0.53%
     - 0.60%
     - 1.9%
   * - utilization (cells, taps and macros over the core)
     - 55.7%
     - 46.3%
     - 86.9% (partitions as macros)
   * - power on the workload
     - 38.9 mW
     - 32.4 mW
     - 198.0 mW
   * - synthesized cells
     - 24,158
     - 25,789
     - 11,918 (134,304 over all levels)

The project's own checks passed on the same build (``make checks``):

::

   scan_shift: sgc_top pass, 28 chains, 96 bits through each after it filled
   clk func slow: 34247 sinks, insertion 320.3 to 415.7 ps, skew 81.8 ps with the derates on unshared paths
   ring_clk func slow: 1373 sinks, insertion 193.1 to 236.5 ps, skew 31.0 ps with the derates on unshared paths
   clock targets: pass
   block 172977 cells, hold buffers 26530 (1635.4 um2, 6.4% of the area), SLVT 7615 (4.4%)
   flat timing func slow, setup: worst slack 45.3 ps, total 0.0 ps, 0 of 77638 endpoints failing
   flat timing func fast, hold: worst slack 12.4 ps, total 0.0 ps, 0 of 76819 endpoints failing
   flat timing shift slow, setup: worst slack 726.3 ps, total 0.0 ps, 0 of 104929 endpoints failing
   flat timing shift fast, hold: worst slack 12.4 ps, total 0.0 ps, 0 of 104129 endpoints failing

The four-state reset check passed on the RTL and on every level's netlist. The
latest memory clock pin at SS is 409 ps from the block clock port (lane 0's
accumulator word 0), within the 600 ps limit. The block's static drop is the
top's 1.9% plus a partition's at most 0.6%, within 3%.

Not checked here: the clock slew limit of an SDC (none sets
``set_max_transition -clock_path``), and the top figures' memory timing, which
rests on typical-only views of the memories with the 10% derate.
