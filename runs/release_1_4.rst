Release 1.4
===========

Release 1.4 recovers power (P-1 to P-3 of the design review). Every memory
clock pin has a clock gate enabled by its own port's enable, and the block
spends 127.25 mW on the workload against 197.02 mW at release 1.3, 35.4%
less, with every target of release 1.3 held (:doc:`power_recovery`, from the
breakdown of :doc:`power_breakdown_1_3`). Every level was built from a clean
clone of main at c220b87 into an empty build folder. Both partitions were
first built to GDS and views side by side (``make -j2 final-lane views-lane
final-codec views-codec``, 6 minutes on four threads each), and then ``make
signoff SIGNOFF_FLAGS=--record`` ran each level's whole sign-off one at a
time on eight cores, built the top on those very layouts and ran ``make
checks``, in 50 minutes. The recorded figures were committed as b27c9e8 and
the power of every level was added to the integration notes as 0d00a3d, and
the clone was brought forward to 0d00a3d. Each level's whole sign-off was
then run again with ``--release`` on the same build, into a folder of its
own, and passed.

``make handoff`` then failed its read of the lane's timing views: at each
corner two to five input ports (``li_data``) read their hold up to 0.48 ps
better through the view than on the layout, over the 0.1 ps that the read
allows. The lane views' hold margin was raised from 2.5 to 3.5 ps (780cf54,
``doc/integration.rst``). The lane's views were written again from the
same layout, the top was built again on them (4 minutes), and at 780cf54 the
top's whole sign-off was run again with ``--record`` and ``make checks``
again, which reran what the new top changed. Its figures were committed as
da37806, the clone was brought forward to da37806, the top's whole sign-off
was run with ``--release`` once more, and ``make handoff`` built every view
into an empty folder of the same build from the recorded runs' reports. The
runs of the lane and the codec were not repeated, since no input of theirs
changed after 0d00a3d: the margin enters only the views, which they do not
read. The make rules of the views do not depend on the margin setting, so
the lane's views were deleted by hand to be written again.

The commits after c220b87 add the recorded figures, records, documents and
pictures, the lane views' margin, and fixes to the power breakdown's Liberty
reader and to the ECO stage's placement of a patch, and change no other
layout stage or constraint. The locked testbenches and their vectors are as
in release 1.3. The RTL changed after the freeze by the memory clock gates
alone (:doc:`rtl_freeze`).

.. list-table:: Verdicts
   :header-rows: 1

   * - level
     - run with ``--record``
     - run with ``--release``
     - release run time
   * - sgc_lane
     - SIGNOFF PASS, 28 passed (c220b87)
     - SIGNOFF PASS, 29 passed (0d00a3d)
     - 7.5 min
   * - sgc_codec
     - SIGNOFF PASS, 28 passed (c220b87)
     - SIGNOFF PASS, 29 passed (0d00a3d)
     - 8.7 min
   * - sgc_top
     - SIGNOFF PASS, 29 passed, levels included (c220b87, and on the top
       built again at 780cf54)
     - SIGNOFF PASS, 30 passed, levels included (0d00a3d, and again at
       da37806)
     - 24.2 min at 0d00a3d, 23.6 min at da37806, DRC the longest item

::

   SIGNOFF PASS sgc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sgc_codec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sgc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs read ``signoff/pending``, whose one row (the clock path
limit, a 'tool:' item) lies outside sign-off's own checks. It was tried again
with sign-off 1.6d on release 1.3's lane at the start of this work, whose
electrical check passed with the limit set to 40 ps and a worst clock pin of
63.0 ps, so the row stays.

The project's own checks passed on the same build (``make checks``, the
top's lines from the run at 780cf54; the memory gate check prints a line for
each of its 30 runs, all passing)::

   reset_x: every level pass on the RTL and on its final netlist
   scan_shift: sgc_top pass, 28 chains, 96 bits through each after it filled
   memory gates lane_workload: pass, 6 memories
   memory gates top_workload: pass, 29 memories
   memory gates shift: pass, 29 memories
   memory gates in shift: pass, 29 memories
   clk func slow: 34389 sinks, insertion 370.7 to 469.2 ps, skew 79.0 ps with the derates on unshared paths
   ring_clk func slow: 1373 sinks, insertion 243.4 to 294.7 ps, skew 32.3 ps with the derates on unshared paths
   clock targets: pass, report build/checks/clock/latency.rpt
   clock targets: pass, report build/checks/clock/latency_levels.rpt
   clock targets: pass, report build/checks/clock/slew.rpt
   block 150425 cells, 24198.7 um2, hold buffers 2320 (177.9 um2, 0.7% of the area), SLVT 8517 (5.7%)
   flat timing func slow, setup: worst slack 29.7 ps, total 0.0 ps, 0 of 77672 endpoints failing
   flat timing func fast, hold: worst slack 4.1 ps, total 0.0 ps, 0 of 76853 endpoints failing
   flat timing shift slow, setup: worst slack 742.0 ps, total 0.0 ps, 0 of 104929 endpoints failing
   flat timing shift fast, hold: worst slack 4.1 ps, total 0.0 ps, 0 of 104129 endpoints failing
   sgc_lane    54.06%  54.39%  54.4%  ...  54%  53.5 to 54.4%
   sgc_codec   44.90%  46.22%  46.2%  ...  46%  45.5 to 46.4%
   utilization check passed
   sgc_lane: 14 groups, 210 spare cells, 23.68 um2, 28 flops on 15 clock nets, farthest of 26010 logic cells 26.0 um from a group (reach 30.0 um)
   sgc_codec: 8 groups, 120 spare cells, 13.53 um2, 16 flops on 9 clock nets, farthest of 28396 logic cells 29.1 um from a group (reach 30.0 um)
   sgc_top: 7 groups, 105 spare cells, 11.84 um2, 14 flops on 8 clock nets, farthest of 8973 logic cells 29.7 um from a group (reach 30.0 um)

Figures against the targets
---------------------------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
   * - power on the workload (this release's target)
     - block at most 177.3 mW, no level above release 1.3
     - lane 27.28 mW (38.70), codec 11.30 mW (32.30), block 127.25 mW
       (197.02)
   * - setup at SS, 5% OCV, 30 ps uncertainty
     - 1.0 GHz
     - lane +16.3 ps, codec +10.6 ps, top +34.8 ps, flat +29.7 ps
   * - hold at FF
     - no violation
     - lane +3.8 ps, codec +3.6 ps, top +2.5 ps, flat +4.1 ps in both
       modes
   * - clock insertion, block port to any flop or memory clock pin, SS
     - 600 ps
     - 370.7 to 469.2 ps
   * - clock skew, partition boundaries included, SS with derates
     - 100 ps
     - 79.0 ps
   * - clock slew at every clock tree pin of every level, SS, TT and FF,
       both modes (the project's limit)
     - 70 ps
     - 63.2 ps at SS, the codec's ``clkbuf_0_u_ingress__1031_/A``; lane
       62.6 ps at a memory gate's output, top 62.5 ps at a clock gate of
       the hub's dispatch
   * - hold buffers
     - under 10% of cell area
     - 0.7% of the block (lane 0.5%, codec 1.9%, top 0.2%)
   * - SLVT share of cells
     - 32%
     - 5.7% of the block
   * - utilization, signed-off layout, read in whole percent
     - lane 54%, codec 46%
     - lane 54.39%, codec 46.22%, both met
   * - outline and channels
     - 4:3, channels at most 12 um
     - 403.2 x 302.4 um, 12 um (the ``die_area_um2`` goals pass at every
       level)
   * - static IR drop, shared between the levels
     - 3% per rail
     - lane 0.38%, codec 0.15%, top 1.20%, 1.58% at most in all
   * - merge rate, top bench workload
     - 0.99
     - 0.998
   * - requantization latency, lane bench
     - 12 cycles
     - 10 cycles
   * - stall between peers of one slot
     - 0
     - 0
   * - coverage and mutants, the design's own bench
     - 90% lines and branches, 85% of mutants, 70% of control mutants
     - lane 99.5% and 99.5%, 90% and 85% of mutants; codec 100% and
       99.5%, 90% and 95%; top 99.8% and 99.6%, 90% and 90%
   * - spare cells (the project's plan)
     - every logic cell within 30 um of a group
     - lane 14 groups, codec 8, top 7 in the hub; farthest cell 26.0,
       29.1 and 29.7 um, the top's channels left out

With the extra benches, sign-off's coverage and mutants checks read lane
100% and 100% with 100% of mutants and 95% of control mutants, codec 100%
and 99.5% with 93.3% and 95%, and top 99.8% and 99.6% with 90% and 100%,
as at release 1.3.

Against release 1.3 the lane's and the codec's setup grew by 2.8 and 2.4 ps
and the flat setup by 4.8 ps. The top's own setup fell from +64.6 to
+34.8 ps and its hold from 3.1 to 2.5 ps, since its flops now wait about
40 ps for the latest partition, which brought the flat skew back from
94.9 ps, as the gates first left it, to 79.0 ps (:doc:`power_recovery`).
The top as first built at c220b87 read +32.8 ps and +2.7 ps, and 78.6 ps of
flat skew.
The lane's spare stage placed 14 groups instead of 12.

Tests
-----

``.ci/run``, which installs what it needs and runs ``make test``, passed on a
clean clone of c220b87 with an empty home folder in 13.9 minutes, beside the
release's own sign-off runs: the reference model's tests and the vectors'
check, every bench run with the memory gate checker bound in, the lane
through global placement with its floorplan check, the proofs of the placed
lane and the synthesized codec, the early sign-off of every level, and
sign-off's lock, design, bench, coverage and mutants checks of every level,
the extra benches included. On a clean clone of f6f13f6, which adds
records and documents, a first run failed in 8.8 minutes at the top's
mutants check, which could not start one bench run (``prlimit: failed to
execute ... test=lockstep.sh: Text file busy``) while the top's release run
loaded the machine; a second run on a new clone of the same commit passed in
13.1 minutes. It passed again on a clean clone of d116674, which declares the
release, in 12.5 minutes.

Hand-off
--------

``make handoff`` at da37806 built every view and report into an empty folder
of the release build in 20.8 minutes on four threads, beside the top's
release run, from the recorded runs' reports, and every read passed. The
manifest names da37806 with a clean working tree for all 52 files, the three
spare cell lists and the integration notes with the power of every level
among them. Each of the 18 reads of a constraint file gives sign-off's worst
setup and hold to within 0.001 ps (the top 2.499 ps of hold at FF, the codec
3.627 ps, the lane 3.822 ps), and each of the 12 timing views reads every
boundary arc at least 0.078 ps worse than the layout. The first ``make
handoff``, at 0d00a3d on the lane views with a hold margin of 2.5 ps, failed
on those views as told above.

Metal-only ECO rehearsal
------------------------

The ECO stage started from this build's lane layout and signed the ECO'd lane
off with ``signoff/sgc_lane_eco.toml``: SIGNOFF PASS, 29 passed, in 8.8
minutes, with ``frozen`` finding no change to the base layers, placement,
pins and outline and 45 nets rerouted. Its first run failed setup by 50.2 ps
through a patch gate placed off its path, which the stage's placement now
avoids. The top's timing checks and flat timing with the ECO'd lane in all
four instances read as with the released lane to within 0.2 ps
(:doc:`eco_rehearsal_1_4`).

Not run
-------

The typical corner is read but not signed off. The memories' timing rests on
typical-only views with a 10% derate, so every figure through a memory is an
estimate, and the power and IR drop count the memories at their views'
power plus the specification's estimates. The power recovered rests on the
views' clock pin energy, which a real memory with its enable low would not
draw in full. Leakage at SS was read as information only (4.87 mW in the
block, 4.68 at release 1.3). Sign-off's
electrical check does not judge the clock path limit, so only ``make
check-clock-slew`` does (``signoff/pending``). The hand-off LEF carries no
antenna data, and no LVS was run on the hand-off files. The top was not built
again on the ECO'd lane, and no whole sign-off of the top was run with it.
Capture cycles with ``test_mode`` high and ``scan_en`` low were not run
with the memory gate checker. The new tests that catch surviving mutants run
as extra benches, which do not count at a release.
