Release 1.0
===========

Release 1.0 closes the review of the first signed-off build (C-1 to C-4 of the
design review) on the final scripts. Every level was built from a
clean clone of main at 5b3e4c5 into an empty build folder with
``make signoff SIGNOFF_FLAGS=--record`` on eight cores, which builds both
partitions to GDS and views, runs each level's whole sign-off one at a time,
builds the top on those very layouts and runs ``make checks``. The whole
command took 58.5 minutes, of which the runs with ``--record`` took about 10
minutes for the lane, 10 for the codec and 26 for the top, each on eight
cores. The recorded figures were committed as dd9388b,
the clone was brought forward to it, and each level's whole sign-off was run
again with ``--release``, on the same build. The hand-off's read of its
constraints then stopped on an output without a net in the lane (fixed in
d823497 and 74b5c31), so the clone was brought forward to 74b5c31 and
``make handoff`` built every view into an empty folder. The commits after 5b3e4c5 add the
recorded figures, records, documents, picture rules and the hand-off scripts,
and change no layout stage, view or sign-off configuration.

.. list-table:: Verdicts
   :header-rows: 1

   * - level
     - run with ``--record`` (5b3e4c5)
     - run with ``--release`` (dd9388b)
     - release run time
   * - sgc_lane
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - 9.7 min
   * - sgc_codec
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - 9.7 min
   * - sgc_top
     - SIGNOFF PASS, 29 passed, levels included
     - SIGNOFF PASS, 30 passed, levels included
     - 26.5 min, most of it DRC

::

   SIGNOFF PASS sgc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sgc_codec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sgc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks passed on the same build (``make checks``)::

   reset_x: every level pass on the RTL and on its final netlist
   scan_shift: sgc_top pass, 28 chains, 96 bits through each after it filled
   clk func slow: 34247 sinks, insertion 352.2 to 453.7 ps, skew 88.5 ps with the derates on unshared paths
   ring_clk func slow: 1373 sinks, insertion 197.5 to 239.3 ps, skew 29.4 ps with the derates on unshared paths
   clock targets: pass
   block 157375 cells, 24768.1 um2, hold buffers 11035 (725.5 um2, 2.9% of the area), SLVT 7366 (4.7%)
   flat timing func slow, setup: worst slack 13.9 ps, total 0.0 ps, 0 of 77638 endpoints failing
   flat timing func fast, hold: worst slack 10.8 ps, total 0.0 ps, 0 of 76819 endpoints failing
   flat timing shift slow, setup: worst slack 721.2 ps, total 0.0 ps, 0 of 104929 endpoints failing
   flat timing shift fast, hold: worst slack 10.8 ps, total 0.0 ps, 0 of 104129 endpoints failing

Figures against the targets
---------------------------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
   * - setup at SS, 5% OCV, 30 ps uncertainty
     - 1.0 GHz
     - lane +16.7 ps, codec +4.3 ps, top +108.0 ps, flat +13.9 ps
   * - hold at FF
     - no violation
     - lane +7.6 ps, codec +3.0 ps, top +12.9 ps, flat +10.8 ps in both
       modes
   * - clock insertion, block port to any flop or memory clock pin, SS
     - 600 ps
     - 352.2 to 453.7 ps
   * - clock skew, partition boundaries included, SS with derates
     - 100 ps
     - 88.5 ps
   * - hold buffers
     - under 10% of cell area
     - 2.9% of the block (lane 2.5%, codec 3.7%, top 4.1%)
   * - SLVT share of cells
     - 32%
     - 4.7% of the block
   * - utilization, signed-off layout
     - lane 54%, codec 46%
     - lane 54.7%, codec 45.1%, both listed misses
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
     - lane 38.9 mW, codec 32.4 mW, block 197.8 mW
   * - coverage and mutants
     - 90% lines and branches, 85% of mutants
     - lane 99.5% and 99.5%, 90% of mutants; codec 100% and 99.5%, 90%;
       top 99.8% and 99.6%, 90%

Against the record of the first sign-off (:doc:`final_signoff`) the clock
insertion rose from 320.3 to 415.7 ps to 352.2 to 453.7 ps and the skew from
81.8 to 88.5 ps. The top's clock tree stage built a tree of 13 levels in
place of 10 on the new placement of the top, which moved most of its cells
once the partitions' views changed (:doc:`partition_scan_order`), so the top's
own flops sit at 426.5 ps on average at the tree stage against 381.2, and the
partitions' clock pins are delayed to match them. Both figures stay within
their limits. Flat setup fell from +45.3 to +13.9 ps. The worst flat path is
now a register path inside the codec's parser, whose launch clock arrives
56.8 ps after its capture clock, 49.9 ps of it given back as common path.

Tests
-----

``.ci/run``, which installs what it needs and runs ``make test``, passed on a
clean clone of 74b5c31 with an empty home folder in 12.3 minutes: the
reference model's 141 tests and the vectors' check, the lane through global
placement with its floorplan check, the proofs of the placed lane and the
synthesized codec, the early sign-off of every level, and sign-off's lock,
design, bench, coverage and mutants checks of every level.

Hand-off
--------

``make handoff`` at 74b5c31 built every view and report of
:doc:`handoff` into an empty folder in 19 minutes on four threads, and every read of the views
passed.

Not run
-------

The typical corner is read but not signed off. The memories' timing rests on
typical-only views with a 10% derate, so every figure through a memory is an
estimate, and the power and IR drop count the memories at the specification's
estimated power. No SDC limits the clock slew on clock paths, so the project's
check of it does not apply. The hand-off LEF carries no antenna data, and no
LVS was run on the hand-off files.
