Speed grade 1.1 GHz
===================

The block is built once, with the core clock at 909 ps (1.1 GHz), and that
one layout is signed off at both grades: by the 1.1 GHz configurations at
909 ps and by the 1.0 GHz configurations of release 1.4 at 1000 ps. The
period is a make variable of the build (``CORE_PERIOD``, 909 by default) and a
variable of each sign-off configuration's ``func`` mode, which the
constraints read. Everything else the specification fixes stays at its
absolute value.

Release 1.4 had setup margins of +16.3 ps (lane), +10.6 ps (codec),
+34.8 ps (top) and +29.7 ps (flat) at 1000 ps, against the 91 ps that a
909 ps period takes away.


Trial at 909 ps
---------------

Release 1.4's RTL and flow were built at 909 ps with nothing else changed
(commit 2ada092, which only made the period a parameter and gave the block
buses 70% of the period outside the partition and 30% inside, as at 1.0 GHz).
Every level went to its final layout, and ``make path-classes-LEVEL`` (at
bdc1c59) grouped the ends that miss setup in ``func`` at SS by class at the
tree, global route and final stages. The global route figures come from a
fresh global route of the stage's database, before the stage's own repair.

.. list-table:: Trial, setup in ``func`` at SS, worst and total (ps)
   :header-rows: 1

   * - level
     - placed
     - tree
     - global route
     - final
     - hold at FF, final
     - SLVT, placed
     - utilization, placed
   * - lane
     - -73.3 / -239.9
     - -101.9 / -501.7
     - -80.5 / -423.4
     - -70.8 / -214.1
     - -12.4
     - 3.1%
     - 54%
   * - codec
     - -95.5 / -236.4
     - -80.4 / -433.5
     - -73.1 / -425.9
     - -65.8 / -254.5
     - -12.0
     - 4.0%
     - 45%
   * - top (partitions by their views)
     - +93.1
     - +36.7
     - +25.6
     - +44.3
     - +4.1
     - 1.3%
     - -

Flat, on the trial's final layouts (``make check-flat``): setup +4.6 ps in
``func`` at SS, hold +3.9 ps at FF in both modes.

.. list-table:: Trial, failing ends by class at the final stage
   :header-rows: 1

   * - class
     - lane: ends, worst, total (ps)
     - codec: ends, worst, total (ps)
     - top
   * - scan paths timed in ``func``
     - 8, -70.8, -211.5
     - 8, -65.8, -249.0
     - none
   * - port budgets
     - none (1, -4.6 at global route)
     - 1, -2.4, -2.4
     - none
   * - loops inside one unit
     - none
     - 1, -3.0, -3.0
     - none
   * - between units
     - 1, -2.5, -2.5
     - none
     - none
   * - logic into memory inputs and clock gate enables
     - none
     - none
     - none (1, -5.2 at global route)
   * - memory outputs, partition crossings, bounded crossings
     - none
     - none
     - none

The classes and their causes, as read from the paths:

* Scan paths in ``func``. Every ``scan_in`` port reaches the ``SI`` pin of
  its chain's first flop through two or three hold delay cells (140 ps at
  SS), which the -10 ps minimum input delay asks for, and the 750 ps port
  delay leaves 129 ps after uncertainty. Every ``scan_out`` port is driven
  by its chain's last flop, which the tree clocks up to 40 ps after the mean
  arrival that the 800 ps budget counts from. ``u_requant.g_line[1].
  stored[85] -> scan_out[0]``: launch at 252.1 ps against a mean of 212.9,
  404.0 ps arrival against 302.2 required, -101.9 ps at the tree stage.
  With ``scan_en`` held low these paths carry no function, and their setup
  repair also stopped the hold repair on the same ports, which left the
  final hold at -12 ps. Flat, where the top's real wires replace the
  budgets, the same paths met (+39.1 ps to ``scan_out[16]``, +84.4 ps from
  ``scan_in``).
* Port into a clock gate enable (``li_valid -> u_input.u_held_gate``,
  ``dec_ready -> u_decout.u_output_gate``). The gate sits near the root of
  the tree, 128 ps ahead of the mean arrival that the port budget counts
  from, and the gate's enable setup is 62.8 ps at SS.
* The codec's ``u_parser.pointer`` increment, the lane's
  ``u_accum.s3_sum -> u_requant.k_shift`` and the hub's dispatch gate enable:
  a few ps each, on paths that the repair left while it spent its effort on
  the scan ports.

No class called for threshold changes beyond what the repair makes, for
sizing, placement bounds or the RTL: the SLVT share at placement was 1.3 to
4.0% of the 32% allowed, and the partitions met timing everywhere else.


Closure
-------

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - report line that calls for it
     - measured gain
   * - setup of the scan ports left out in ``func``, hold kept; both
       directions timed in ``shift`` at 100 MHz; sign-off's proof of the
       final netlist against the RTL with ``scan_en`` at 0 shows that
       ``scan_in`` reaches no state
     - b12e875
     - ``-101.9 u_requant.g_line[1].stored[85]$_DFF_P_/QN -> scan_out[0]``
       and 15 other scan ends, every failing end of the partitions but
       three of a few ps
     - placed lane -73.3 to +38.0 ps, codec -95.5 to +46.4 ps; final lane
       +6.1 / hold +4.1 ps, codec +6.6 / +4.0 ps, top +48.8 / +4.0 ps; flat
       setup +20.6 ps, hold +2.3 ps; the three small classes closed in the
       same run
   * - memory clock gates kept 10 ps ahead of the mean flop: the four
       nearest other leaves tried where the gate's leaf and its parent miss
       by over 8 ps, and a clock buffer of its own in front of a gate still
       early
     - 9915e2b
     - ``clk func slow ... skew 110.8 ps ... (u_codec/u_parser.pointer[6]
       late against u_lane2/g_acc[1].u_acc_ram.u_macro/clk early)`` after
       the first step, with ``u_skid.g_part[1]`` gates at 187.2 and
       191.4 ps against 224.5 and ``g_acc[1]`` at 189.4 against 218.9 at
       the tree step
     - every gate within 3.5 ps of its target but ``g_acc[1]`` (10.4 ps
       late, at the mean flop); block skew 88.3 ps, then 80.8 ps with the
       step below
   * - area recovery after global route: the faster thresholds tried at
       each smaller size after the cell's own, floor 20 ps instead of 30
     - 6befb4a
     - ``FAIL sgc_lane reads 54.5% on its final layout, outside 53.5 to
       54.4%`` (54.47%, then 54.45% with the faster thresholds alone)
     - lane 4279.6 to 4274.7 um2 of cells, 54.44%; codec 46.23%; SLVT of
       the block 7.2% to 7.6%

Tried and dropped:

* A skew bound of 25 ps for the partitions' tree builder (the bound is
  40 ps). The trees came out 20 ps later and 24 to 44 um2 larger, and both
  partitions went over their utilization band (lane 54.65%, codec 46.60%),
  though the memory gates reached their targets.
* A floor of 20 ps in the area recovery with the cell's own threshold alone
  recovered 1.5 um2 more (42.3 against 40.8 um2), not enough for the lane.

Every closure run took the partitions to their final layouts and the top
on them, about 11 to 15 minutes on 4 threads a run, two partitions side by
side. Placement was judged at once (every class had closed at the tree step
of the first step), so the runs were judged on the final layouts and the
project's checks, which a failing target showed only there.

.. list-table:: Closure runs, final layouts at 909 ps (flow's own timing; flat and clock figures from ``make checks`` at 909 ps)
   :header-rows: 1

   * - run
     - lane setup / hold
     - codec setup / hold
     - top setup / hold
     - flat setup / hold
     - skew
     - lane / codec utilization
   * - trial
     - -70.8 / -12.4
     - -65.8 / -12.0
     - +44.3 / +4.1
     - +4.6 / +3.9
     - -
     - -
   * - scan ports
     - +6.1 / +4.1
     - +6.6 / +4.0
     - +48.8 / +4.0
     - +20.6 / +2.3
     - 110.8
     - 54.45% / 46.40%
   * - skew bound 25 ps (dropped)
     - +4.2 / +4.0
     - +8.0 / +4.1
     - +25.1 / +5.0
     - -
     - -
     - 54.65% / 46.60%
   * - memory gates, nearby leaves
     - +7.4 / +4.1
     - +6.6 / +4.0
     - +39.9 / +4.6
     - -
     - 119.9
     - 54.47% / 46.40%
   * - memory gates, delay buffer
     - +6.5 / +4.1
     - +5.8 / +4.0
     - +31.2 / +5.9
     - +21.7 / +3.5
     - 88.3
     - 54.47% / 46.26%
   * - area recovery, floor 20 ps
     - +6.2 / +4.2
     - +6.3 / +4.0
     - +31.9 / +4.6
     - +24.8 / +3.4
     - 81.5
     - 54.47% / 46.24%
   * - area recovery, faster thresholds
     - +6.3 / +4.1
     - +5.3 / +4.0
     - +41.5 / +4.3
     - +26.6 / +2.9
     - 90.6
     - 54.45% / 46.24%
   * - both (release build's flow)
     - +6.0 / +4.1
     - +5.9 / +4.1
     - +24.8 / +5.1
     - +21.6 / +2.5
     - 80.8
     - 54.44% / 46.23%



Both grades against release 1.4
-------------------------------

The figures below are those of the release 1.5 build (:doc:`release_1_5`):
a clean clone of 6befb4a, its whole sign-off runs recorded at both grades
(the top's at 7f69af4 on the same layouts), and ``make checks-grades``.
Release 1.4's are from its record. Setup is at SS in ``func``, hold at FF in
both modes (the same in each), slew is the worst clock tree pin at SS.

.. list-table:: Lane and codec
   :header-rows: 1

   * - figure
     - lane 1.1 GHz
     - lane 1.0 GHz
     - lane 1.4
     - codec 1.1 GHz
     - codec 1.0 GHz
     - codec 1.4
   * - setup (ps)
     - +8.3
     - +35.3
     - +16.3
     - +7.5
     - +34.5
     - +10.6
   * - hold (ps)
     - +2.5
     - +2.5
     - +3.8
     - +1.7
     - +1.7
     - +3.6
   * - clock slew (ps)
     - 62.5
     - 62.5
     - 62.6
     - 62.5
     - 62.5
     - 63.2
   * - hold buffers, SLVT (share)
     - 0.6%, 7.6%
     - 0.6%, 7.6%
     - 0.5%, 5.2%
     - 1.7%, 9.2%
     - 1.7%, 9.2%
     - 1.9%, 7.2%
   * - utilization
     - 54.44%
     - 54.44%
     - 54.39%
     - 46.23%
     - 46.23%
     - 46.22%
   * - static IR drop
     - 0.29%
     - 0.27%
     - 0.38%
     - 0.15%
     - 0.14%
     - 0.15%
   * - farthest cell from a spare group (um)
     - 29.5
     - 29.5
     - 26.0
     - 28.8
     - 28.8
     - 29.1
   * - power on the workload (mW)
     - 28.04
     - 27.13
     - 27.28
     - 12.03
     - 11.47
     - 11.30
   * - mutants, all and control (own bench)
     - 100%, 95%
     - 100%, 95%
     - 90%, 85%
     - 93.3%, 95%
     - 93.3%, 95%
     - 90%, 95%

.. list-table:: Top and the block
   :header-rows: 1

   * - figure
     - 1.1 GHz
     - 1.0 GHz
     - release 1.4
   * - top setup, with the partitions' views (ps)
     - +25.7
     - +80.8
     - +34.8
   * - top hold (ps)
     - +4.0
     - +4.0
     - +2.5
   * - flat setup, flat hold (ps)
     - +21.6, +2.5
     - +80.8, +2.5
     - +29.7, +4.1
   * - insertion, SS (ps)
     - 369.8 to 470.2
     - the same
     - 370.7 to 469.2
   * - skew across the levels, SS with derates (ps)
     - 80.8
     - 80.8
     - 79.0
   * - top clock slew (ps)
     - 61.6
     - 61.6
     - 62.5
   * - hold buffers, SLVT, block (share)
     - 0.8%, 7.6%
     - 0.8%, 7.6%
     - 0.7%, 5.7%
   * - top static IR drop
     - 1.23%
     - 1.19%
     - 1.20%
   * - top's farthest cell from a spare group (um)
     - 28.4
     - 28.4
     - 29.7
   * - merge rate, requantization latency, stall
     - 0.998, 10 cycles, 0
     - the same
     - the same
   * - block power on the workload (mW)
     - 131.51
     - 126.94
     - 127.25
   * - top mutants, all and control (own bench)
     - 90%, 100%
     - 90%, 100%
     - 90%, 90%

Hold margins are thinner than at release 1.4 (codec +1.7 ps, lane +2.5 ps)
and still positive. Their paths were not worked further. The 1.0 GHz grade's
power is 0.31 mW below release 1.4's, and the 1.1 GHz grade's 4.26 mW above
it, from the clock's frequency (see :doc:`release_1_5`). Leakage at SS, as
information, is in the release record.
