Release 1.3
===========

Release 1.3 makes the block ready for a metal-only fix (S-1 to S-3 of the
design review). Every level carries spare cells (:doc:`metal_eco_readiness`),
the lane has a metal-only ECO stage rehearsed on this release's lane
(:doc:`eco_rehearsal`), and the surviving mutants of release 1.2 are traced
(:doc:`mutants_survivors`). Every level was built from a clean clone of main
at bb6e2ec into an empty build folder. Both partitions were first built to
GDS and views side by side (``make -j2 final-lane views-lane final-codec
views-codec``, 6.5 minutes on four threads each), and then ``make signoff
SIGNOFF_FLAGS=--record`` ran each level's whole sign-off one at a time on
eight cores, built the top on those very layouts and ran ``make checks``, in
70.6 minutes beside the ECO's development runs and CI. The recorded figures
were committed as 627e3b1, and the clone was brought forward to it. Each
level's whole sign-off was then run again with ``--release`` on the same
build, into a folder of its own, and ``make handoff`` built every view into
an empty folder of the same build from the recorded runs' reports. The
commits after bb6e2ec add the recorded figures, records, documents and
pictures, and change no layout stage, view or constraint. The RTL, the
locked testbenches and their vectors are as in release 1.2.

.. list-table:: Verdicts
   :header-rows: 1

   * - level
     - run with ``--record`` (bb6e2ec)
     - run with ``--release`` (627e3b1)
     - release run time
   * - sgc_lane
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - 11.5 min
   * - sgc_codec
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - 9.9 min
   * - sgc_top
     - SIGNOFF PASS, 29 passed, levels included
     - SIGNOFF PASS, 30 passed, levels included
     - 27.3 min, DRC the longest item

::

   SIGNOFF PASS sgc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sgc_codec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sgc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs took longer than release 1.2's because CI and the ECO's
runs shared the machine with them. The release runs read ``signoff/pending``,
whose one row (the clock path limit, a 'tool:' item) lies outside sign-off's
own checks. It was tried again with sign-off 1.6d, whose electrical check
passed a lane whose constraints set the limit to 40 ps, with 63.1 ps at a
leaf buffer, so the row stays.

The project's own checks passed on the same build (``make checks``)::

   reset_x: every level pass on the RTL and on its final netlist
   scan_shift: sgc_top pass, 28 chains, 96 bits through each after it filled
   clk func slow: 34373 sinks, insertion 374.1 to 468.7 ps, skew 75.2 ps with the derates on unshared paths
   ring_clk func slow: 1373 sinks, insertion 248.4 to 296.3 ps, skew 28.3 ps with the derates on unshared paths
   clock targets: pass, report build/checks/clock/latency.rpt
   clock targets: pass, report build/checks/clock/latency_levels.rpt
   clock targets: pass, report build/checks/clock/slew.rpt
   block 149914 cells, 24120.9 um2, hold buffers 2326 (174.7 um2, 0.7% of the area), SLVT 7645 (5.1%)
   flat timing func slow, setup: worst slack 24.9 ps, total 0.0 ps, 0 of 77638 endpoints failing
   flat timing func fast, hold: worst slack 3.7 ps, total 0.0 ps, 0 of 76819 endpoints failing
   flat timing shift slow, setup: worst slack 730.6 ps, total 0.0 ps, 0 of 104929 endpoints failing
   flat timing shift fast, hold: worst slack 3.7 ps, total 0.0 ps, 0 of 104129 endpoints failing
   sgc_lane    54.02%  54.29%  54.3%  ...  54%  53.5 to 54.4%
   sgc_codec   44.95%  46.06%  46.1%  ...  46%  45.5 to 46.4%
   utilization check passed
   sgc_lane: 12 groups, 180 spare cells, 20.30 um2, 24 flops on 9 clock nets, farthest of 25827 logic cells 29.7 um from a group (reach 30.0 um)
   sgc_codec: 8 groups, 120 spare cells, 13.53 um2, 16 flops on 8 clock nets, farthest of 28495 logic cells 30.3 um from a group (reach 30.0 um)
   sgc_top: 7 groups, 105 spare cells, 11.84 um2, 14 flops on 7 clock nets, farthest of 9230 logic cells 28.2 um from a group (reach 30.0 um)

The spare counts leave out the two tie cells of each group, which the areas
include.

Figures against the targets
---------------------------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
   * - setup at SS, 5% OCV, 30 ps uncertainty
     - 1.0 GHz
     - lane +13.5 ps, codec +8.2 ps, top +64.6 ps, flat +24.9 ps
   * - hold at FF
     - no violation
     - lane +3.5 ps, codec +3.0 ps, top +3.1 ps, flat +3.7 ps in both
       modes
   * - clock insertion, block port to any flop or memory clock pin, SS
     - 600 ps
     - 374.1 to 468.7 ps
   * - clock skew, partition boundaries included, SS with derates
     - 100 ps
     - 75.2 ps
   * - clock slew at every clock tree pin of every level, SS, TT and FF,
       both modes (the project's limit)
     - 70 ps
     - 63.0 ps at SS, the lane's ``clkbuf_leaf_1_clk/A``; codec 58.3 ps,
       top 49.5 ps
   * - hold buffers
     - under 10% of cell area
     - 0.7% of the block (lane 0.6%, codec 1.7%, top 0.1%)
   * - SLVT share of cells
     - 32%
     - 5.1% of the block
   * - utilization, signed-off layout, read in whole percent
     - lane 54%, codec 46%
     - lane 54.29%, codec 46.06%, both met
   * - outline and channels
     - 4:3, channels at most 12 um
     - 403.2 x 302.4 um, 12 um (the ``die_area_um2`` goals pass at every
       level)
   * - static IR drop, shared between the levels
     - 3% per rail
     - lane 0.57%, codec 0.60%, top 1.90%, 2.5% at most in all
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
     - lane 38.7 mW, codec 32.3 mW, block 197.0 mW
   * - coverage and mutants, the design's own bench
     - 90% lines and branches, 85% of mutants, 70% of control mutants
     - lane 99.5% and 99.5%, 90% and 85% of mutants; codec 100% and
       99.5%, 90% and 95%; top 99.8% and 99.6%, 90% and 90%
   * - spare cells (the project's plan)
     - every logic cell within 30 um of a group
     - lane 12 groups, codec 8, top 7 in the hub; farthest cell 29.7,
       30.3 and 28.2 um, the top's channels left out

With the extra benches, sign-off's coverage and mutants checks read lane
100% and 100% with 100% of mutants and 95% of control mutants, codec 100%
and 99.5% with 93.3% and 95%, and top 99.8% and 99.6% with 90% and 100%.
Sign-off notes that the design's own bench alone binds at a release, and
gives the figures in the table for it.

Against release 1.2 the lane's worst setup fell by 5.7 ps and the flat worst
by 16.3 ps, both through placement changes that the spares brought, and the
skew fell by 4.5 ps since the top's spare flops are taken off the clock while
its tree is built (:doc:`metal_eco_readiness`). The release build's layouts
are the same files as those of the first build with spares, which shows that
the flow repeats at four threads.

Tests
-----

``.ci/run``, which installs what it needs and runs ``make test``, passed on a
clean clone of b18508e with an empty home folder in 13.9 minutes, beside the
release's own sign-off runs: the reference model's tests and the vectors'
check, the lane through global placement with its floorplan check, the proofs
of the placed lane and the synthesized codec, the early sign-off of every
level, and sign-off's lock, design, bench, coverage and mutants checks of
every level, the extra benches included. It passed again on a clean clone of
100da27, which adds the records and declares the release, in 13.0 minutes.

Hand-off
--------

``make handoff`` at 627e3b1 built every view and report into an empty folder
of the release build in 24.4 minutes on four threads, from the recorded
runs' reports, and every read passed. The manifest names 627e3b1 with a
clean working tree for all 52 files, the three spare cell lists
(``LEVEL_spares.tsv``) among them. Each of the 18 reads of a constraint file
gives sign-off's worst setup and hold to within 0.001 ps (the top 3.055 ps of
hold at FF, the codec 3.011 ps, the lane 3.525 ps, each equal to sign-off's),
and each of the 12 timing views reads every boundary arc at least 0.094 ps
worse than the layout.

Metal-only ECO rehearsal
------------------------

The ECO stage started from this build's lane layout and signed the ECO'd lane
off with ``signoff/sgc_lane_eco.toml``: SIGNOFF PASS, 29 passed, in 9.9
minutes, with ``frozen`` finding no change to the base layers, placement,
pins and outline and 45 nets rerouted. The top's timing checks and flat
timing with the ECO'd lane in all four instances read as before
(:doc:`eco_rehearsal`).

Not run
-------

The typical corner is read but not signed off. The memories' timing rests on
typical-only views with a 10% derate, so every figure through a memory is an
estimate, and the power and IR drop count the memories at the specification's
estimated power. Sign-off's electrical check does not judge the clock path
limit, so only ``make check-clock-slew`` does (``signoff/pending``). The
hand-off LEF carries no antenna data, and no LVS was run on the hand-off
files. The top was not built again on the ECO'd lane, and no whole sign-off
of the top was run with it. The new tests that catch surviving mutants run
as extra benches, which do not count at a release.
