Release 1.1
===========

Release 1.1 brings both partitions to their utilization targets
(:doc:`area_recovery`, E-1 to E-3 of the design review). Every level was
built from a clean clone of main at 7cb6528 into an empty build folder. Both
partitions were first built to GDS and views side by side
(``make -j2 final-lane views-lane final-codec views-codec``, 6.1 minutes on
four threads each), and then ``make signoff SIGNOFF_FLAGS=--record`` ran each
level's whole sign-off one at a time on eight cores, built the top on those
very layouts and ran ``make checks``, in 51.7 minutes. The recorded figures
were committed as 3212e37, the clone was brought forward to it, and each
level's whole sign-off was run again with ``--release`` on the same build,
while ``make handoff`` built every view into an empty folder of the same
build (:doc:`handoff`). The commits after 7cb6528 add the recorded figures,
records, documents and pictures, and change no layout stage, view or sign-off
configuration.

.. list-table:: Verdicts
   :header-rows: 1

   * - level
     - run with ``--record`` (7cb6528)
     - run with ``--release`` (3212e37)
     - release run time
   * - sgc_lane
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - 9.5 min
   * - sgc_codec
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - 8.7 min
   * - sgc_top
     - SIGNOFF PASS, 29 passed, levels included
     - SIGNOFF PASS, 30 passed, levels included
     - 26.5 min, DRC the longest item

::

   SIGNOFF PASS sgc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sgc_codec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sgc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks passed on the same build (``make checks``)::

   reset_x: every level pass on the RTL and on its final netlist
   scan_shift: sgc_top pass, 28 chains, 96 bits through each after it filled
   clk func slow: 34247 sinks, insertion 325.0 to 414.9 ps, skew 76.6 ps with the derates on unshared paths
   ring_clk func slow: 1373 sinks, insertion 205.6 to 246.7 ps, skew 28.5 ps with the derates on unshared paths
   clock targets: pass
   block 149294 cells, 24040.7 um2, hold buffers 2660 (191.3 um2, 0.8% of the area), SLVT 7606 (5.1%)
   flat timing func slow, setup: worst slack 33.0 ps, total 0.0 ps, 0 of 77638 endpoints failing
   flat timing func fast, hold: worst slack 4.6 ps, total 0.0 ps, 0 of 76819 endpoints failing
   flat timing shift slow, setup: worst slack 724.2 ps, total 0.0 ps, 0 of 104929 endpoints failing
   flat timing shift fast, hold: worst slack 4.6 ps, total 0.0 ps, 0 of 104129 endpoints failing
   sgc_lane    53.93%  54.24%  54.2%  ...  54%  53.5 to 54.4%
   sgc_codec   44.83%  45.89%  45.9%  ...  46%  45.5 to 46.4%
   utilization check passed

Figures against the targets
---------------------------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
   * - setup at SS, 5% OCV, 30 ps uncertainty
     - 1.0 GHz
     - lane +16.3 ps, codec +10.2 ps, top +57.1 ps, flat +33.0 ps
   * - hold at FF
     - no violation
     - lane +3.6 ps, codec +2.4 ps, top +4.9 ps, flat +4.6 ps in both
       modes
   * - clock insertion, block port to any flop or memory clock pin, SS
     - 600 ps
     - 325.0 to 414.9 ps
   * - clock skew, partition boundaries included, SS with derates
     - 100 ps
     - 76.6 ps
   * - hold buffers
     - under 10% of cell area
     - 0.8% of the block (lane 0.7%, codec 1.6%, top 0.1%)
   * - SLVT share of cells
     - 32%
     - 5.1% of the block
   * - utilization, signed-off layout, read in whole percent
     - lane 54%, codec 46%
     - lane 54.24%, codec 45.89%, both met
   * - outline and channels
     - 4:3, channels at most 12 um
     - 403.2 x 302.4 um, 12 um (the ``die_area_um2`` goals pass at every
       level, the codec at 12,033 against 12,560 um2)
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
     - lane 38.7 mW, codec 32.2 mW, block 196.8 mW
   * - coverage and mutants
     - 90% lines and branches, 85% of mutants
     - lane 99.5% and 99.5%, 90% of mutants; codec 100% and 99.5%, 90%;
       top 99.8% and 99.6%, 90%

Against release 1.0 the clock insertion fell from 352.2 to 453.7 ps to 325.0
to 414.9 ps and the skew from 88.5 to 76.6 ps. The top's tree is 12 levels
deep against 13, and its flops sit at 384.2 ps on average at the tree stage
against 426.5. Hold is thinner at every level, since the back end no longer
pads it beyond the 4 ps that the ECO keeps.

Tests
-----

``.ci/run``, which installs what it needs and runs ``make test``, passed on a
clean clone of 46871c9 with an empty home folder in 13.8 minutes, beside no
other run: the reference model's 141 tests and the vectors' check, the lane
through global placement with its floorplan check, the proofs of the placed
lane and the synthesized codec, the early sign-off of every level, and
sign-off's lock, design, bench, coverage and mutants checks of every level.

Hand-off
--------

``make handoff`` at 3212e37 built every view and report of :doc:`handoff`
into an empty folder of the release build in 17.6 minutes on four threads,
and every read of the views passed. The manifest names 3212e37 with a clean
working tree for all 49 files. The views read hold at FF 0.5 to 2.3 ps better
than sign-off does (top 7.2 against 4.9 ps, codec 4.1 against 2.4 ps), so a
chip that reads them sees slightly more hold margin than the block has.

Not run
-------

The typical corner is read but not signed off. The memories' timing rests on
typical-only views with a 10% derate, so every figure through a memory is an
estimate, and the power and IR drop count the memories at the specification's
estimated power. No SDC limits the clock slew on clock paths, so the project's
check of it does not apply. The hand-off LEF carries no antenna data, and no
LVS was run on the hand-off files. ``make check-clocks-levels``, which
``make checks`` does not run, stops on the lane (:doc:`area_recovery`).
