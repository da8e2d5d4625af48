Release 1.2
===========

Release 1.2 hardens the hand-off (:doc:`handoff_hardening`, H-1 to H-3 of
the design review). Every level was built from a clean clone of main at
be98d08 into an empty build folder. Both partitions were first built to GDS
and views side by side (``make -j2 final-lane views-lane final-codec
views-codec``, 7.3 minutes on four threads each), and then ``make signoff
SIGNOFF_FLAGS=--record`` ran each level's whole sign-off one at a time on
eight cores, built the top on those very layouts and ran ``make checks``, in
51.1 minutes. The recorded figures were committed as aad8bff, the pending row
of the clock path limit as 823fe69, and the clone was brought forward to
823fe69. Each level's whole sign-off was then run again with ``--release`` on
the same build, into a folder of its own, while ``make handoff`` built every
view into an empty folder of the same build from the recorded runs' reports.
The commits after be98d08 add the recorded figures, the pending row, records,
documents and pictures, and change no layout stage, view or constraint.

.. list-table:: Verdicts
   :header-rows: 1

   * - level
     - run with ``--record`` (be98d08)
     - run with ``--release`` (823fe69)
     - release run time
   * - sgc_lane
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - 7.9 min
   * - sgc_codec
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - 7.2 min
   * - sgc_top
     - SIGNOFF PASS, 29 passed, levels included
     - SIGNOFF PASS, 30 passed, levels included
     - 21.6 min, DRC the longest item

::

   SIGNOFF PASS sgc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sgc_codec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sgc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs read ``signoff/pending``, whose one row (the clock path
limit, a 'tool:' item) lies outside sign-off's own checks.

The project's own checks passed on the same build (``make checks``)::

   reset_x: every level pass on the RTL and on its final netlist
   scan_shift: sgc_top pass, 28 chains, 96 bits through each after it filled
   clk func slow: 34247 sinks, insertion 384.7 to 483.8 ps, skew 79.7 ps with the derates on unshared paths
   ring_clk func slow: 1373 sinks, insertion 259.8 to 307.7 ps, skew 28.4 ps with the derates on unshared paths
   clock targets: pass, report build/checks/clock/latency.rpt
   clock targets: pass, report build/checks/clock/latency_levels.rpt
   clock targets: pass, report build/checks/clock/slew.rpt
   block 149334 cells, 24030.1 um2, hold buffers 2587 (187.1 um2, 0.8% of the area), SLVT 7997 (5.4%)
   flat timing func slow, setup: worst slack 41.2 ps, total 0.0 ps, 0 of 77638 endpoints failing
   flat timing func fast, hold: worst slack 3.7 ps, total 0.0 ps, 0 of 76819 endpoints failing
   flat timing shift slow, setup: worst slack 731.6 ps, total 0.0 ps, 0 of 104929 endpoints failing
   flat timing shift fast, hold: worst slack 3.7 ps, total 0.0 ps, 0 of 104129 endpoints failing
   sgc_lane    53.93%  54.23%  54.2%  ...  54%  53.5 to 54.4%
   sgc_codec   44.83%  45.87%  45.9%  ...  46%  45.5 to 46.4%
   utilization check passed

Flat timing and the clock checks read the parasitics that the back end now
extracts as sign-off does.

Figures against the targets
---------------------------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
   * - setup at SS, 5% OCV, 30 ps uncertainty
     - 1.0 GHz
     - lane +19.2 ps, codec +9.5 ps, top +67.4 ps, flat +41.2 ps
   * - hold at FF
     - no violation
     - lane +3.1 ps, codec +2.6 ps, top +2.6 ps, flat +3.7 ps in both
       modes
   * - clock insertion, block port to any flop or memory clock pin, SS
     - 600 ps
     - 384.7 to 483.8 ps
   * - clock skew, partition boundaries included, SS with derates
     - 100 ps
     - 79.7 ps
   * - clock slew at every clock tree pin of every level, SS, TT and FF,
       both modes (the project's limit)
     - 70 ps
     - 63.1 ps at SS, the lane's ``clkbuf_leaf_1_clk/A``; top 52.8 ps,
       codec 56.8 ps
   * - hold buffers
     - under 10% of cell area
     - 0.8% of the block (lane 0.7%, codec 1.6%, top 0.2%)
   * - SLVT share of cells
     - 32%
     - 5.4% of the block
   * - utilization, signed-off layout, read in whole percent
     - lane 54%, codec 46%
     - lane 54.23%, codec 45.87%, both met
   * - outline and channels
     - 4:3, channels at most 12 um
     - 403.2 x 302.4 um, 12 um (the ``die_area_um2`` goals pass at every
       level)
   * - static IR drop, shared between the levels
     - 3% per rail
     - lane 0.53%, codec 0.60%, top 1.90%, 2.5% at most in all
   * - merge rate, top bench workload
     - 0.99
     - 0.998
   * - requantization latency, lane bench
     - 12 cycles
     - 10 cycles
   * - stall between peers of one slot
     - 0
     - 0
   * - power on the workload
     - none
     - lane 38.7 mW, codec 32.2 mW, block 197.0 mW
   * - coverage and mutants
     - 90% lines and branches, 85% of mutants
     - lane 99.5% and 99.5%, 90% of mutants; codec 100% and 99.5%, 90%;
       top 99.8% and 99.6%, 90%

Against release 1.1 the insertion rose by about 60 ps, since the top's
trunks now run through the vertical channel behind two relay buffers each,
and the top's ``clk`` tree is 14 to 15 stages deep against 10 to 12. The
skew is 79.7 ps against 82.2 ps for release 1.1 read on the same
parasitics. The lane and codec layouts are those of release 1.1 but for the
area recovery after global routing, which now sees the clock pins' slew
limit.

Tests
-----

``.ci/run``, which installs what it needs and runs ``make test``, passed on a
clean clone of be98d08 with an empty home folder in 11.8 minutes, beside the
release's own sign-off runs: the reference model's tests and the vectors'
check, the lane through global placement with its floorplan check, the proofs
of the placed lane and the synthesized codec, the early sign-off of every
level, and sign-off's lock, design, bench, coverage and mutants checks of
every level. It passed again on a clean clone of 1b292de, which adds the
records, in 10.8 minutes.

Hand-off
--------

``make handoff`` at 823fe69 built every view and report into an empty folder
of the release build in 18.1 minutes on four threads, from the recorded
runs' reports, and every read passed. The manifest names 823fe69 with a
clean working tree for all 49 files. Each of the 18 reads of a constraint
file gives sign-off's worst setup and hold to within 0.001 ps (the top
2.639 ps of hold at FF against sign-off's 2.638 ps, the codec 2.600 ps, the
lane 3.147 ps), and each of the 12 timing views reads every boundary arc at
least 0.08 ps worse than the layout (:doc:`handoff_hardening`).

Not run
-------

The typical corner is read but not signed off. The memories' timing rests on
typical-only views with a 10% derate, so every figure through a memory is an
estimate, and the power and IR drop count the memories at the specification's
estimated power. Sign-off's electrical check does not judge the clock path
limit, so only ``make check-clock-slew`` does (``signoff/pending``). The
hand-off LEF carries no antenna data, and no LVS was run on the hand-off
files.
