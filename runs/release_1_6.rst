Release 1.6
===========

Release 1.6 releases the close command (command op 2, ``doc/interface.rst``)
that release candidate 1.6 made as a functional ECO (:doc:`functional_eco`),
with the candidate's review findings L-1 to L-4 fixed. ``rtl/`` carries the
close. The lane is release 1.5's layout, unchanged. The codec is release
1.5's layout with the close in metal alone, and release 1.5's sources, from
which its base is built, are ``rtl/`` with the close's patch taken back out
(``make rtl-1.5``, checked against the checksums of 7287b97's ``rtl/``). The
top is built in all layers from ``rtl/`` on the codec's ECO'd views, since its
spares cannot take its part of the close in time. The locked vectors were
renewed: ``tests/cases/errors`` holds the values that the model gives its
unchanged stimulus under the close, and ``workload_close`` and
``reset_core_close`` joined the locked set, 121 files in all.

Every level was built from a clean clone of main at 26d30ce into an empty
build folder, with no file's date changed and no commit brought forward.
``make -j3 final-top views-lane metal-eco-codec final-codec`` took 18
minutes on four threads a job, and ``make signoff SIGNOFF_FLAGS=--record``
ran the whole sign-off of the lane, the codec and the top at 1.0 GHz and then
at 1.1 GHz, one run at a time on eight cores, and then ``make
checks-grades``. The same build then ran ``signoff run --release`` at every
level and grade, each into a folder of its own, and beside those runs ``make
handoff``, the power breakdown, the partitions' leakage runs at SS, the
close's directed runs on the final netlists and the comparisons of the kept
layouts. The six recorded runs took 88 minutes together and the project's
checks 3.5 minutes. The commits after 26d30ce add the records, documents,
pictures and the recorded figures (f079045), a target for the ECO'd codec's
picture, and the fixes of the power breakdown (51cdf3e, L-7) and of the
hand-off manifest (2bc5ddf, L-8), which ran on this build from their own
commits. ``make test`` (CI) passed on a clean clone of fdbacc1 (18 minutes,
with an empty home folder), whose build inputs are those of 26d30ce; its run
on the declaration of this release is given at the end of this record.

.. list-table:: Verdicts at 26d30ce
   :header-rows: 1

   * - configuration
     - run with ``--record``
     - run with ``--release``
     - release run time
   * - sgc_lane
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - 8.0 min
   * - sgc_lane_1g1
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - 8.3 min
   * - sgc_codec
     - SIGNOFF PASS, 29 passed, frozen included
     - SIGNOFF PASS, 30 passed
     - 8.4 min
   * - sgc_codec_1g1
     - SIGNOFF PASS, 29 passed, frozen included
     - SIGNOFF PASS, 30 passed
     - 8.0 min
   * - sgc_top
     - SIGNOFF PASS, 29 passed, levels included
     - SIGNOFF PASS, 30 passed, levels included
     - 22.6 min
   * - sgc_top_1g1
     - SIGNOFF PASS, 29 passed, levels included
     - SIGNOFF PASS, 30 passed, levels included
     - 22.7 min

::

   SIGNOFF PASS sgc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sgc_lane_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sgc_codec: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sgc_codec_1g1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sgc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sgc_top_1g1: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs passed one more check than the recorded runs, the record,
which a run with ``--record`` writes and does not judge. The codec's
``frozen`` check read 0 changes of base layers, placement, pins and outline
in every run.

The release runs read ``signoff/pending``, whose one row (the clock path
limit, a 'tool:' item) lies outside sign-off's own checks. It was tried again
with sign-off 1.6d on the lane that release 1.6 keeps, at 1.1 GHz with the
constraints' limit set to 40 ps: the electrical check passed all 13 items,
holding clock pins to the Liberty's 0.32 ns, so the row stays.


Kept layouts
------------

``make check-release-1-5-layouts`` held the lane and the base of the codec's
ECO to the build of release 1.5 (a clean clone of 6befb4a), and ``make
check-candidate-layouts`` held the codec's ECO and the top to the build of the
release candidate (a clean clone of 0c2efcc brought forward to 035fb8f and
0c2efcc). Each stage's DEF, the final netlist and the partitions' views
compare byte for byte, the parasitics but for their date line, and the GDS by
shapes and cells, since the stream carries its writing time (excerpts of the
two reports, the compared build folders' paths left out)::

   sgc_lane   layout/6_final.def           bytes             same
   sgc_lane   views/sgc_lane_fast.lib      bytes             same
   sgc_codec  layout/3_place.def           bytes             same
   sgc_codec  layout/6_final.def           bytes             same
   every file of 2 levels is the same as in ...
   sgc_codec  layout/6_final.def           bytes             same
   sgc_codec  views/sgc_codec_fast.lib     bytes             same
   sgc_top    layout/2_spares.def          bytes             same
   sgc_top    layout/6_final.gds           shapes and cells  same
   every file of 2 levels is the same as in ...

So the lane and the codec's base are release 1.5's layouts, and the codec's
ECO and the top are the candidate's, though the top is now built by the
release flow from ``rtl/`` and not by the candidate's rebuild target. The
codec's ``frozen`` check found 0 changes of base layers, placement, pins and
outline against release 1.5's base in the same build.


The project's checks
--------------------

The project's own checks passed on the same build (``make checks-grades``,
within ``make signoff``: ``make checks`` at 909 ps and its timing checks again
at 1000 ps; the memory gate check prints a line for each of its 37 runs, the
two new directed runs among them, all passing)::

   reset_x: sgc_top pass, 400 clk and 80 ring_clk cycles without an unknown control output
   scan_shift: sgc_top pass, 28 chains, 96 bits through each after it filled
   memory gates in shift: pass, 29 memories
   clk func slow: 34389 sinks, insertion 365.3 to 462.8 ps, skew 78.3 ps with the derates on unshared paths (both periods)
   clock targets: pass, report build/checks/p909/clock/slew.rpt
   clock targets: pass, report build/checks/p1000/clock/latency.rpt
   block 151876 cells, 24298.7 um2, hold buffers 2505 (185.2 um2, 0.8% of the area), SLVT 11684 (7.7%)
   p909  flat timing func slow, setup: worst slack 13.9 ps, total 0.0 ps, 0 of 77616 endpoints failing
   p909  flat timing func fast, hold: worst slack 2.5 ps, total 0.0 ps, 0 of 76853 endpoints failing
   p1000 flat timing func slow, setup: worst slack 99.7 ps, total 0.0 ps, 0 of 77616 endpoints failing
   p1000 flat timing func fast, hold: worst slack 2.5 ps, total 0.0 ps, 0 of 76853 endpoints failing
   flat timing shift slow, setup: worst slack 754.0 ps, total 0.0 ps, 0 of 104929 endpoints failing
   flat timing shift fast, hold: worst slack 2.5 ps, total 0.0 ps, 0 of 104129 endpoints failing
   sgc_lane    54.17%  54.44%  54.4%  ...  54%  53.5 to 54.4%
   sgc_codec   45.16%  46.23%  46.2%  ...  46%  45.5 to 46.4%
   utilization check passed
   sgc_lane: 13 groups, 195 spare cells, 21.99 um2, farthest of 26217 logic cells 29.5 um from a group (reach 30.0 um)
   sgc_codec: 8 groups, 120 spare cells, 13.53 um2, farthest of 28586 logic cells 28.8 um from a group (reach 30.0 um)
   sgc_codec: 24 spares used by the metal-only ECO, 96 free, farthest 58.3 um from the logic that it joins, 8 beyond the reach
   sgc_top: 11 groups, 165 spare cells, 18.60 um2, farthest of 9483 logic cells 23.7 um from a group (reach 30.0 um)

The spares left are all of the lane's 195 and the top's 165, and 96 of the
codec's 120. The codec's 8 used spares beyond the reach are those of the
candidate (each group has two NAND2 and the patch needs ten).

The close's 14 directed runs at both periods (``make close-netlist``, 28
runs) passed on the final netlists of the build, the ECO'd codec, the top and
the lane, with the kit's cell models.


Figures against the targets
---------------------------

Sign-off's figures are from the recorded runs, the flat and clock figures
from ``make checks-grades``. The candidate's figures are from its record and
release 1.5's from its own.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 1.1 GHz (909 ps)
     - 1.0 GHz (1000 ps)
     - release candidate 1.6, 1.1 GHz
     - release 1.5, 1.1 GHz
   * - setup at SS, 5% OCV, 30 ps uncertainty
     - no violation
     - lane +8.3, codec +7.4, top +22.6, flat +13.9 ps
     - lane +35.3, codec +34.4, top +72.7, flat +99.7 ps
     - the same
     - lane +8.3, codec +7.5, top +25.7, flat +21.6 ps
   * - hold at FF, both modes
     - no violation
     - lane +2.5, codec +1.8, top +1.8, flat +2.5 ps
     - the same
     - the same
     - lane +2.5, codec +1.7, top +4.0, flat +2.5 ps
   * - clock insertion, block port to any flop or memory clock pin, SS
     - 600 ps
     - 365.3 to 462.8 ps
     - the same
     - the same
     - 369.8 to 470.2 ps
   * - clock skew, partition boundaries included, SS with derates
     - 100 ps
     - 78.3 ps
     - the same
     - the same
     - 80.8 ps
   * - clock slew at every clock tree pin of every level (the project's
       limit)
     - 70 ps
     - 62.5 ps at SS, at a memory gate's output in the lane and in the
       codec
     - the same
     - the same
     - 62.5 ps
   * - hold buffers, SLVT share of cells
     - under 10% of cell area, 32%
     - 0.8%, 7.7% of the block
     - the same
     - the same
     - 0.8%, 7.6%
   * - utilization, signed-off layout, read in whole percent
     - lane 54%, codec 46%
     - lane 54.44%, codec 46.23%
     - the same
     - the same
     - the same
   * - static IR drop, shared between the levels
     - lane and codec 1%, top 2%
     - lane 0.29%, codec 0.15%, top 1.23%
     - lane 0.27%, codec 0.14%, top 1.19%
     - the same
     - the same
   * - spare cells within reach of every logic cell; used
     - 30 um
     - farthest lane 29.5 um, codec 28.8 um, top 23.7 um; codec 24 used
     - the same
     - the same
     - 29.5, 28.8 and 28.4 um; none used
   * - merge rate (top bench, workload)
     - at least 0.99
     - 0.998
     - 0.998
     - 0.998
     - 0.998
   * - power on the workload (sign-off, typical corner)
     - block at most 177.3 mW
     - lane 28.04 mW, codec 12.04 mW, block 131.50 mW
     - lane 27.13 mW, codec 11.48 mW, block 126.93 mW
     - block 131.50 mW
     - lane 28.04, codec 12.03, block 131.51 mW
   * - mutants caught (all, control), sign-off's figure
     - 85%, 70%
     - lane 100%, 95%; codec 96.7%, 95%; top 96.7%, 100%
     - the same
     - lane 100%, 95%; codec 93.3%, 95% and top 86.7%, 100%, measured
       with ``errors`` left out
     - lane 100%, 95%; codec 93.3%, 95%; top 90%, 100%
   * - mutants caught by the locked bench alone, which binds at a release
     - 85%, 70%
     - lane 90%, 85%; codec 90%, 95%; top 90%, 90%
     - the same
     - not figured
     - not recorded
   * - line and branch coverage
     - 90%, 90%
     - lane 100%, 100%; codec 100%, 99.5%; top 100%, 99.8%
     - the same
     - top 99.6% lines, 97.4% branches, measured with ``errors`` left out
     - lane 100%, 100%; codec 100%, 99.5%; top 99.8%, 99.6%
   * - cells, as sign-off counts them over all levels; placed
     - about 116,000 planned
     - 136,100; 151,876
     - the same
     - the same
     - 136,136; 151,592
   * - outline and channels
     - 4:3, at most 12 um
     - 403.2 x 302.4 um, 12 um
     - the same
     - the same
     - the same

Every figure of the layouts equals the candidate's, since the layouts are
the candidate's byte for byte. The mutants moved by more than 2% of the bar:
with the renewed ``errors`` passing, sign-off figures the codec and the top
again (the candidate's were measured with the case left out), and the two new
directed runs ``ingress_gaps`` and ``frames_out`` catch codec 2, top 8 and top
10 (:doc:`mutants_survivors`). The figures that bind at a release, the locked
bench's alone, are those of release 1.5.

``make power-breakdown`` failed on this build at 26d30ce, since it took the
codec's outline from ``build/sgc_codec/views``, which the release flow no
longer writes (L-7). The breakdown of 51cdf3e, which reads the views where
the top reads them, ran on the same build at both grades and gave each part
as the candidate's: at 1.1 GHz the block spends 131.50 mW, with 64.00 mW of
the specification's memory adders, 23.50 mW on the memory clock pins,
17.38 mW of data logic, 13.60 mW on register clock pins, 8.60 mW in the clock
tree and gates and 4.42 mW of memory access and leakage, and the tracker
4.383 mW.

.. table:: Leakage at SS, mW, as information (``make power-ss-LEVEL``, one ``--only power`` run a level and grade with ``signoff/power_ss/``)

   =========================  =========  =========  =====================
   level                      1.1 GHz    1.0 GHz    release 1.5, 1.1 GHz
   =========================  =========  =========  =====================
   sgc_lane                   0.982      0.982      0.982
   sgc_codec                  0.769      0.768      0.769
   sgc_top, own cells         0.244      0.244      0.229
   block                      4.941      4.940      4.926
   =========================  =========  =========  =====================

The lane and the codec leak as at release 1.5, since their cells are
release 1.5's and the codec's ECO only wires spares that were placed. The
top's own cells leak 0.015 mW more, since its layout was built again (17,231
placed cells). The top's runs ended after the declaration of this release.


Hand-off
--------

``make handoff`` built every view from the release build's layouts and its
recorded sign-off runs into an empty folder of the same build, in 30
minutes beside the release runs: 66 files, with each level's constraints at
both grades, the top's timing views of each grade, the codec's views from its
ECO, the spare cell lists (the codec's 24 used spares marked) and the
integration notes. Every read of a level's constraints gave sign-off's worst
slack of its grade within 0.009 ps (``ports: 1752 slacks as on the layout
within 0.009 ps``), and every read through a timing view was pessimistic by
at least 0.059 ps (``scan_out[25]``, setup), against the layout. The manifest
names release 1.6 and marks the build's files with ``26d30ce32acd-dirty``,
since the clone held the recorded figures of ``runs/signoff.csv``, which
f079045 commits. Its header named the codec's source alone (L-8), so it was
written again with every level's source by the fixed script at 2bc5ddf,
after the integration notes, whose release 1.6 section 26d30ce did not yet
hold, were copied again from 9a8e72a; the manifest names that commit for
that file and 26d30ce for every other.


Not run
-------

The typical corner is read but not signed off. The memories' timing rests on
typical-only views with a 10% derate, so every figure through a memory is an
estimate, and the power and IR drop count the memories at their views'
power plus the specification's estimates. Sign-off's electrical check does
not judge the clock path limit, so only ``make check-clock-slew`` does
(``signoff/pending``), and the 1.1 GHz configurations cannot bound the
period to 909 ps themselves, so ``make check-grade-configs`` holds it. The
locked benches still reset ``rst_n`` for 17 cycles at every period, fewer
than the 19 that 1.1 GHz needs. The close's mutants were not run again on this
build (``make close-mutants`` ran on ``rtl/`` before it). The hand-off LEF carries no antenna data, and no LVS was run on the
hand-off files.


CI
--

``make test`` (CI) passed on a clean clone of 14f7faa, the declaration of
this release, with an empty home folder, in 16 minutes (945 s), beside the
top's leakage runs.
