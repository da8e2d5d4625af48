Release 1.5
===========

Release 1.5 adds a 1.1 GHz grade (G-1 to G-7 of the design review). The block
is built once, with the core clock at 909 ps, and that one layout is signed
off at both grades: by the configurations of release 1.4 at 1000 ps and by
their 1.1 GHz twins (``signoff/*_1g1.toml``) at 909 ps. Every target of
release 1.4 holds at both grades (:doc:`speed_grade`).

Every level was built from a clean clone of main at 6befb4a into an empty
build folder. Both partitions were built to GDS and views side by side
(``make -j2 final-lane views-lane final-codec views-codec``, 10 minutes on
four threads each), and ``make signoff-lane`` and ``make signoff-codec`` with
``SIGNOFF_FLAGS=--record`` ran each partition's whole sign-off at 1.0 GHz and
then at 1.1 GHz, one run at a time on eight cores, and built the top on
those very layouts. The top's runs failed the crossings check at both grades
(G-7), so the top's configurations gained the scan inputs' crossing in
7f69af4. The clone was brought forward to 7f69af4, whose other changes to
the build's inputs (the scan exception's condition in the constraints, and
global placement reading them again after stitching) leave every layout as
it was: a clean build of cdf99bd gave each level's final DEF and netlist
byte for byte, and each GDS but for the stream's date stamps. Their dates
were set back so that make would not rebuild, and ``make signoff-top
SIGNOFF_FLAGS=--record`` ran the top's whole sign-off at both grades. The
recorded figures were committed as 2e248c4. The same build then ran
``signoff run --release`` at every level and grade, each into a folder of its
own, and beside those runs ``make checks-grades``, the pictures, ``make
power-breakdown``, ``make handoff`` and the leakage runs at SS.

The commits after 6befb4a add the records, documents and pictures, the
constraints' and the top configurations' changes above, and ECO stage fixes
(:doc:`eco_rehearsal_1_5`, where the ECO'd lane passed its whole sign-off at
both grades after the release runs). ``make test`` (CI) passed on clean
clones of 6f311c6, 2987abe and 7287b97 (the declaration, 15 minutes with an
empty home folder). The locked testbenches and their vectors are as
in release 1.4. The RTL is that of release 1.4.

.. list-table:: Verdicts
   :header-rows: 1

   * - configuration
     - run with ``--record``
     - run with ``--release``
     - release run time
   * - sgc_lane
     - SIGNOFF PASS, 28 passed (6befb4a)
     - SIGNOFF PASS, 29 passed (7f69af4)
     - 8.6 min
   * - sgc_lane_1g1
     - SIGNOFF PASS, 28 passed (6befb4a)
     - SIGNOFF PASS, 29 passed (7f69af4)
     - 8.0 min
   * - sgc_codec
     - SIGNOFF PASS, 28 passed (6befb4a)
     - SIGNOFF PASS, 29 passed (7f69af4)
     - 8.1 min
   * - sgc_codec_1g1
     - SIGNOFF PASS, 28 passed (6befb4a)
     - SIGNOFF PASS, 29 passed (7f69af4)
     - 8.0 min
   * - sgc_top
     - SIGNOFF PASS, 29 passed, levels included (7f69af4; failed the
       crossings check at 6befb4a)
     - SIGNOFF PASS, 30 passed, levels included (7f69af4)
     - 31.0 min, DRC the longest item
   * - sgc_top_1g1
     - SIGNOFF PASS, 29 passed, levels included (7f69af4; failed the
       crossings check at 6befb4a)
     - SIGNOFF PASS, 30 passed, levels included (7f69af4)
     - 29.2 min

::

   SIGNOFF PASS sgc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sgc_lane_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sgc_codec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sgc_codec_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sgc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sgc_top_1g1: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The recorded runs took 9.8 min (lane), 12.8 min (codec) and 22 min (top) at
each grade, the release runs the times above. The release runs of the lane
and the codec ran beside ``make checks-grades``, ``make power-breakdown``,
``make handoff`` and the partitions' leakage runs.

The release runs read ``signoff/pending``, whose one row (the clock path
limit, a 'tool:' item) lies outside sign-off's own checks. It was tried again
with sign-off 1.6d on the lane of the first 909 ps closure run, whose
electrical check passed with the constraints' limit set to 40 ps and a worst
clock pin of 62.2 ps, so the row stays.

The project's own checks passed on the same build (``make checks-grades``:
``make checks`` at 909 ps and its timing checks again at 1000 ps; the memory
gate check prints a line for each of its 35 runs, all passing)::

   reset_x: every level pass on the RTL and on its final netlist
   scan_shift: sgc_top pass, 28 chains, 96 bits through each after it filled
   memory gates in shift: pass, 29 memories
   clk func slow: 34381 sinks, insertion 369.8 to 470.2 ps, skew 80.8 ps with the derates on unshared paths (both periods)
   clock targets: pass, report build/checks/p909/clock/latency.rpt
   clock targets: pass, report build/checks/p909/clock/slew.rpt
   clock targets: pass, report build/checks/p1000/clock/latency.rpt
   block 151592 cells, 24268.3 um2, hold buffers 2574 (189.2 um2, 0.8% of the area), SLVT 11523 (7.6%)
   p909  flat timing func slow, setup: worst slack 21.6 ps, total 0.0 ps, 0 of 77616 endpoints failing
   p909  flat timing func fast, hold: worst slack 2.5 ps, total 0.0 ps, 0 of 76853 endpoints failing
   p1000 flat timing func slow, setup: worst slack 80.8 ps, total 0.0 ps, 0 of 77616 endpoints failing
   p1000 flat timing func fast, hold: worst slack 2.5 ps, total 0.0 ps, 0 of 76853 endpoints failing
   flat timing shift slow, setup: worst slack 758.6 ps, total 0.0 ps, 0 of 104929 endpoints failing
   flat timing shift fast, hold: worst slack 2.5 ps, total 0.0 ps, 0 of 104129 endpoints failing
   sgc_lane    54.17%  54.44%  54.4%  ...  54%  53.5 to 54.4%
   sgc_codec   45.16%  46.23%  46.2%  ...  46%  45.5 to 46.4%
   utilization check passed
   sgc_lane: 13 groups, 195 spare cells, 21.99 um2, farthest of 26217 logic cells 29.5 um from a group (reach 30.0 um)
   sgc_codec: 8 groups, 120 spare cells, 13.53 um2, farthest of 28586 logic cells 28.8 um from a group (reach 30.0 um)
   sgc_top: 7 groups, 105 spare cells, 11.84 um2, farthest of 9324 logic cells 28.4 um from a group (reach 30.0 um)


Figures against the targets
---------------------------

Sign-off's figures are from the recorded runs, the flat and clock figures
from ``make checks-grades``. Release 1.4's figures are from its record.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 1.1 GHz (909 ps)
     - 1.0 GHz (1000 ps)
     - release 1.4 (1000 ps)
   * - setup at SS, 5% OCV, 30 ps uncertainty
     - no violation
     - lane +8.3 ps, codec +7.5 ps, top +25.7 ps, flat +21.6 ps
     - lane +35.3 ps, codec +34.5 ps, top +80.8 ps, flat +80.8 ps
     - lane +16.3, codec +10.6, top +34.8, flat +29.7 ps
   * - hold at FF, both modes
     - no violation
     - lane +2.5 ps, codec +1.7 ps, top +4.0 ps, flat +2.5 ps
     - the same
     - lane +3.8, codec +3.6, top +2.5, flat +4.1 ps
   * - clock insertion, block port to any flop or memory clock pin, SS
     - 600 ps
     - 369.8 to 470.2 ps
     - the same
     - 370.7 to 469.2 ps
   * - clock skew, partition boundaries included, SS with derates
     - 100 ps
     - 80.8 ps
     - the same
     - 79.0 ps
   * - clock slew at every clock tree pin of every level (the project's
       limit)
     - 70 ps
     - 62.5 ps at SS, at a memory gate's output in the lane and in the
       codec
     - the same
     - 63.2 ps
   * - hold buffers
     - under 10% of cell area
     - 0.8% of the block
     - the same
     - 0.7%
   * - SLVT share of cells
     - 32%
     - 7.6% of the block
     - the same
     - 5.7%
   * - utilization, signed-off layout, read in whole percent
     - lane 54%, codec 46%
     - lane 54.44%, codec 46.23%
     - the same
     - lane 54.39%, codec 46.22%
   * - static IR drop, shared between the levels
     - lane and codec 1%, top 2%
     - lane 0.29%, codec 0.15%, top 1.23%
     - lane 0.27%, codec 0.14%, top 1.19%
     - lane 0.38%, codec 0.15%, top 1.20%
   * - spare cells within reach of every logic cell
     - 30 um
     - farthest lane 29.5 um (13 groups), codec 28.8 um, top 28.4 um
     - the same
     - 26.0 um (14 groups), 29.1 um, 29.7 um
   * - merge rate (top bench, workload)
     - at least 0.99
     - 0.998
     - 0.998
     - 0.998
   * - requantization latency, stall (lane bench)
     - 12 cycles, 0
     - 10 cycles, 0
     - 10 cycles, 0
     - 10 cycles, 0
   * - power on the workload (sign-off, typical corner)
     - block at most 177.3 mW
     - lane 28.04 mW, codec 12.03 mW, block 131.51 mW
     - lane 27.13 mW, codec 11.47 mW, block 126.94 mW
     - lane 27.28, codec 11.30, block 127.25 mW
   * - mutants caught by the design's own bench (all, control)
     - 85%, 70%
     - lane 100%, 95%; codec 93.3%, 95%; top 90%, 100%
     - the same
     - lane 90%, 85%; codec 90%, 95%; top 90%, 90%
   * - outline and channels
     - 4:3, at most 12 um
     - 403.2 x 302.4 um, 12 um
     - the same
     - the same

At 1.1 GHz the block spends 131.51 mW, 4.26 mW (3.4%) more than release
1.4 at 1.0 GHz. The cause is the clock, since every part that toggles with
it grows with the frequency: against the same layout at 1.0 GHz
(``make power-breakdown``), the memory clock pins take 1.61 mW more, the
register clock pins 1.09 mW, the clock tree and gates 0.70 mW and the data
logic 1.13 mW, while the specification's 64 mW of memory estimates are
counted unchanged. At 1.0 GHz the block spends 126.94 mW, 0.31 mW less than
release 1.4.

.. table:: Leakage at SS, mW, as information (``make power-ss-LEVEL``, one ``--only power`` run a level and grade with ``signoff/power_ss/``)

   =========================  =========  =========  =============
   level                      1.1 GHz    1.0 GHz    release 1.4
   =========================  =========  =========  =============
   sgc_lane                   0.982      0.982      0.970
   sgc_codec                  0.769      0.768      0.745
   sgc_top, own cells         0.229      0.228      0.241
   block                      4.926      4.924      4.866
   =========================  =========  =========  =============

Leakage does not follow the clock, so both grades read the same. It rose by
0.06 mW in the block over release 1.4, with the SLVT share (5.7% to 7.6%)
that the closure at 909 ps took: the repair's faster cells and the area
recovery's faster thresholds at smaller sizes.


Hand-off
--------

``make handoff`` built every view from the release build's layouts and its
recorded sign-off runs into an empty folder of the same build, in 30
minutes beside the release runs: 66 files, with each level's constraints at
both grades (``LEVEL_func_1g0_CORNER.sdc``, ``LEVEL_func_1g1_CORNER.sdc``
and ``LEVEL_shift_CORNER.sdc``), the top's timing views of each grade, the
spare cell lists and the integration notes with both grades' power. Every
read of a level's constraints gave sign-off's worst slack of its grade
(``ports: 1740 slacks as on the layout within 0.001 ps`` for the top's), and
every read through a timing view was pessimistic by at least 0.085 ps
(``scan_out[19]``, setup), against the layout. The manifest names the commit
as ``7f69af4-dirty``, since the clone held the recorded figures of
``runs/signoff.csv`` that 2e248c4 commits.


Not run
-------

The typical corner is read but not signed off. The memories' timing rests on
typical-only views with a 10% derate, so every figure through a memory is an
estimate, and the power and IR drop count the memories at their views'
power plus the specification's estimates. Sign-off's electrical check does
not judge the clock path limit, so only ``make check-clock-slew`` does
(``signoff/pending``), and the 1.1 GHz configurations cannot bound the
period to 909 ps themselves, so ``make check-grade-configs`` holds it.
Sign-off's crossings check takes the scan inputs' entry of the top on its
reason alone. The locked benches, and so sign-off's bench and gate-level
runs, still reset ``rst_n`` for 17 cycles at every period, fewer than the
19 that 1.1 GHz needs, and the four-state reset simulation (``make
check-reset-x``, on a locked bench) runs at 1.0 GHz only. The hand-off LEF
carries no antenna data, and no LVS was run on the hand-off files.
