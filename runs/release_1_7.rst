Release 1.7
===========

Release 1.7 is release 1.6 with the four repairs of the ring registers and
the resets (:doc:`ring_repairs`), laid out once at every level as a new run
from ``rtl/``. The codec is no longer release 1.5's layout with a metal-only
ECO, and the ECO stage is no longer part of the build (``doc/eco.rst``). The
interface gained the twelve sentences of issue 37, and the README and the
integration notes list the residual order, which the design keeps, as a
departure from the requirements.

The build is a clean clone of main into an empty folder. ``make -j3
final-top views-lane views-codec`` at 6a5dcd0 took 17 minutes on four threads
a job. Two levels then missed sign-off's timing at 909 ps in a run of
``--only slack,electrical``, and each was fixed by a change to the ECO stage
on the routed database, after which the clone was brought forward and
``make`` redid the stages whose inputs changed:

* The lane missed setup by 4.6 ps from ``li_valid`` to the enable of
  ``u_input.u_held_gate``, a clock gate that the tree had hung 15 ps earlier
  than in a probe build of release 1.6's sources. The ECO rounds mended only
  register data pins. They now try the kit's other clock gates for a gate
  whose enable misses setup, then a clock buffer in front, keeping a change
  only if the end and the level's worst setup gain and hold stays at 4 ps
  (17b3ea0). The gate as ICGx1 at LVT gave the end +12.0 ps. At SLVT hold
  fell to 3.9 ps, and a clock buffer took it to -6.6 ps, so neither was kept.
  The new lane views rebuilt the top from its floorplan (8 minutes).
* The top then missed hold by 0.3 ps at FF in shift from ``ring_rst_n`` to
  the hub's ring reset synchronizer, where the back end read 8.1 ps:
  sign-off's reference register for the port's budget came 9.9 ps later and
  the capture clock 18.2 ps later, on other branches of the ring clock's
  trunk. The top's ECO stage now keeps 14 ps of hold at its own ends behind
  an input port (1cf2756). Two ends took one delay cell each.

``--only slack,electrical`` at 909 ps then passed at every level, and ``make
signoff SIGNOFF_FLAGS=--record`` ran at ac9d312 (103 minutes, every level's
whole sign-off at 1.0 GHz and then 1.1 GHz, and ``make checks-grades``). The
commits between 1cf2756 and ac9d312 change benches, checks and the extra
benches of the sign-off configurations, none of them an input of the layout. The same
build then ran ``signoff run --release`` at every level and grade, each into
a folder of its own, and beside those runs ``make handoff``, the power
breakdown and the directed runs on the final netlists. A second clean clone
of ac9d312 built all three levels again (16.6 minutes) to the same final
DEFs (lane ``29df0426``, codec ``a4cc3e51``, top ``5a434911``) and views byte
for byte, and to the same GDS records apart from their dates.

.. list-table:: Verdicts at ac9d312
   :header-rows: 1

   * - configuration
     - run with ``--record``
     - run with ``--release``
     - release run time
   * - sgc_lane
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - 8.5 min
   * - sgc_lane_1g1
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - 10.7 min
   * - sgc_codec
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - 10.5 min
   * - sgc_codec_1g1
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - 9.1 min
   * - sgc_top
     - SIGNOFF PASS, 29 passed, levels included
     - SIGNOFF PASS, 30 passed, levels included
     - 26.7 min
   * - sgc_top_1g1
     - SIGNOFF PASS, 29 passed, levels included
     - SIGNOFF PASS, 30 passed, levels included
     - 27.4 min

::

   SIGNOFF PASS sgc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sgc_lane_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sgc_codec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sgc_codec_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sgc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sgc_top_1g1: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs passed one more check than the recorded runs, the record,
which a run with ``--record`` writes and does not judge; the main figures lay
within 2% of ``runs/signoff.csv``, which the recorded runs wrote.

The release runs read ``signoff/pending``, whose one row (the clock path
limit, a 'tool:' item) lies outside sign-off's own checks. It was tried again
with sign-off 1.6d on the new lane at 1.1 GHz with the constraints' limit set
to 40 ps: the electrical check passed all 13 items, so the row stays.


The project's checks
--------------------

``make checks-grades``, within ``make signoff``, ran ``make checks`` at 909
ps and its timing checks again at 1000 ps. The memory gate check printed a
line for each of its 48 runs, the repairs' runs among them, all passing::

   reset_x: sgc_top pass, 400 clk and 80 ring_clk cycles without an unknown control output
   scan_shift: sgc_top pass, 28 chains, 96 bits through each after it filled
   memory gates shift: pass, 29 memories
   clk func slow: 34414 sinks, insertion 375.6 to 480.4 ps, skew 85.3 ps with the derates on unshared paths (both periods)
   sgc_lane   clk  func  slow  6689  63.1  70.0  6.9  u_res_ram1.u_macro_gate.u_icg/GCLK
   block  151510 cells, 24224.4 um2, hold buffers 2348 (178.9 um2, 0.7% of the area), SLVT 13220 (8.7%)
   p909  flat timing func slow, setup: worst slack 32.6 ps, total 0.0 ps, 0 of 77670 endpoints failing
   p909  flat timing func fast, hold: worst slack 4.4 ps, total 0.0 ps, 0 of 76898 endpoints failing
   p1000 flat timing func slow, setup: worst slack 102.5 ps, total 0.0 ps, 0 of 77670 endpoints failing
   flat timing shift slow, setup: worst slack 723.4 ps, total 0.0 ps, 0 of 104929 endpoints failing
   flat timing shift fast, hold: worst slack 4.4 ps, total 0.0 ps, 0 of 104129 endpoints failing
   sgc_lane    54.13%  54.37%  54.4%  ...  54%  53.5 to 54.4%
   sgc_codec   45.17%  46.28%  46.3%  ...  46%  45.5 to 46.4%
   utilization check passed
   sgc_lane: 13 groups, 195 spare cells, 21.99 um2, ..., farthest of 26150 logic cells 29.7 um from a group (reach 30.0 um)
   sgc_codec: 8 groups, 120 spare cells, 13.53 um2, ..., farthest of 28672 logic cells 29.3 um from a group (reach 30.0 um)
   sgc_top: 10 groups, 150 spare cells, 16.91 um2, ..., farthest of 9175 logic cells 24.5 um from a group (reach 30.0 um)

Every spare is free. The top plans its groups for a reach of 28 um as at
release 1.6 and now holds 10 of them. On the final netlists ``make
repairs-netlist`` passed every run of the repairs and ``make close-netlist``
the close's 28 runs, with the kit's cell models (20 minutes together).


Figures against the targets
---------------------------

Sign-off's figures are from the recorded runs, the flat and clock figures
from ``make checks-grades``, and release 1.6's from its own record.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 1.1 GHz (909 ps)
     - 1.0 GHz (1000 ps)
     - release 1.6, 1.1 GHz
   * - setup at SS, 5% OCV, 30 ps uncertainty
     - no violation
     - lane +12.7, codec +14.4, top +1.9 (its clock paths +40.9), flat
       +32.6 ps
     - lane +39.7, codec +41.4, top +1.9 (its clock paths +131.9), flat
       +102.5 ps
     - lane +8.3, codec +7.4, top +22.6, flat +13.9 ps
   * - hold at FF, both modes
     - no violation
     - lane +3.7, codec +2.5, top +2.4, flat +4.4 ps
     - the same
     - lane +2.5, codec +1.8, top +1.8, flat +2.5 ps
   * - clock insertion, block port to any flop or memory clock pin, SS
     - 600 ps
     - 375.6 to 480.4 ps
     - the same
     - 365.3 to 462.8 ps
   * - clock skew, partition boundaries included, SS with derates
     - 100 ps
     - 85.3 ps
     - the same
     - 78.3 ps
   * - clock slew at every clock tree pin of every level (the project's
       limit)
     - 70 ps
     - 63.1 ps at SS, at a memory gate's output in the lane
     - the same
     - 62.5 ps
   * - hold buffers, SLVT share of cells
     - under 10% of cell area, 32%
     - 0.7%, 8.7% of the block
     - the same
     - 0.8%, 7.7%
   * - utilization, signed-off layout, read in whole percent
     - lane 54%, codec 46%
     - lane 54.37%, codec 46.28%
     - the same
     - lane 54.44%, codec 46.23%
   * - static IR drop, shared between the levels
     - lane and codec 1%, top 2%
     - lane 0.42%, codec 0.19%, top 1.23%
     - lane 0.39%, codec 0.17%, top 1.19%
     - lane 0.29%, codec 0.15%, top 1.23%
   * - spare cells within reach of every logic cell; used
     - 30 um
     - farthest lane 29.7 um, codec 29.3 um, top 24.5 um; none used
     - the same
     - 29.5, 28.8 and 23.7 um; codec 24 used
   * - merge rate (top bench, workload)
     - at least 0.99
     - 0.998
     - 0.998
     - 0.998
   * - power on the workload (sign-off, typical corner)
     - block at most 177.3 mW
     - lane 28.10 mW, codec 11.92 mW, block 131.63 mW
     - lane 27.18 mW, codec 11.37 mW, block 127.04 mW
     - lane 28.04, codec 12.04, block 131.50 mW
   * - mutants caught (all, control), sign-off's figure
     - 85%, 70%
     - lane 100%, 95%; codec 96.7%, 95%; top 96.7%, 100%
     - the same
     - the same
   * - mutants caught by the locked bench alone, which binds at a release
     - 85%, 70%
     - lane 86.7%, 85%; codec 90%, 95%; top 90%, 85%
     - the same
     - lane 90%, 85%; codec 90%, 95%; top 90%, 90%
   * - line and branch coverage
     - 90%, 90%
     - lane 100%, 100%; codec 100%, 99.5%; top 100%, 99.8%
     - the same
     - the same
   * - cells, as sign-off counts them over all levels; placed
     - about 116,000 planned
     - 135,085 logic cells; 151,510 placed
     - the same
     - 136,100; 151,876

The top's worst setup at both grades is the reset wire bound from
``ring_rst_n`` to lane 2 (500 ps, a path delay limit that no period moves):
each lane's ``ring_rst_n`` now also enters a core-clock synchronizer of
``sgc_ring_hold``, whose setup the lane's view carries. The lane's mutants by
its locked bench alone fell from 90% to 86.7%, since the draw holds lines of
the repairs that only the directed runs reach (:doc:`mutants_survivors`).

``make handoff`` wrote 66 files, and the manifest names release 1.7 and
15995b0 with a clean working tree, a commit whose flow inputs are those of
ac9d312 but for the release's name in the manifest. Every read of a view held
the layout's port slacks within 0.008 ps, and the views were pessimistic by at
least 0.14 ps (``ring_out[4]``). The power breakdown (``make
power-breakdown``) added every unit up to sign-off's block figure, 131.625 mW
at 1.1 GHz, of which the memories' adder of the specification is 64.0 mW
(48.6%), the memory clock pins 23.5 mW and the lanes' accumulate pipelines
76.1 mW in all.

``make test`` (CI) passed on a clean clone of 23364be with an empty home
folder in 25.4 minutes, beside the release runs and with ``CI_JOBS=8``. That
commit holds every file of the declaration of this release but the README
and this record. On the declaration itself, 2668522, ``make test`` passed on
a clean clone with an empty home folder in 20.0 minutes, alone on the
machine and with the default jobs.

The residual order was kept. Adding the residual when the last peer
arrives, as the requirements describe, would make a completion read the
residual memory's one port as well as write it, which held a bucket of eight
peers at 0.89 blocks a cycle when it was first built (review item DR-16), so
the release lists the order as a departure instead. The two orders differ
only when a contribution or a sum of the round clamps, and the reference
model's test of the README's example (``tests/model``) gives the design's
result, -1 at scale e with one ACC_SAT event.

What was not run: leakage at SS (``make power-ss-*``), which was 4.94 mW in
the block at release 1.6; the close's coverage and mutant targets, whose
lines did not change.
