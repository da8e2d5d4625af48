Power recovery
==============

The power breakdown of release 1.3 (:doc:`power_breakdown_1_3`) found the
memories' clock pins spending 91.5 of the block's 197.0 mW on the workload.
Each memory view charges its clock pin on every edge, whether or not the
port is enabled (1.345 pJ an edge on ``fakeram7_64x256``, about 5.5 mW for a
register file at 1.0 GHz), and the pins were clocked in every cycle while the
ports were enabled in 3.5% (codec skid), 25% (lane residual), 31% (lane
accumulator) and 45% (tracker) of cycles. Every memory clock pin now has a
clock gate enabled by exactly that port's enable, and the block's power on
the workload fell from 197.02 to 127.25 mW, 35.4% less, against a target of
at most 177.3 mW (P-2 of the design review).

Every figure after the change comes from the release 1.4 build, a clean
clone of c220b87 whose whole sign-off runs with ``--record`` gave SIGNOFF
PASS at every level, with the top built again at 780cf54 on lane views with a
larger hold margin and recorded again (:doc:`release_1_4`), and its ``make
checks``. The
breakdowns were made by ``make power-breakdown`` at 2e64fe8 from the
sign-off runs of each build. Sign-off's power settings are those of release
1.3: the top bench's workload, the typical corner, mode ``func``, and the
specification's estimate added to each memory.

Changes
-------

.. list-table::
   :header-rows: 1

   * - change
     - commit
     - report line that calls for it
     - measured gain
   * - a clock gate in front of every memory clock pin, enabled by ``ce``
       (accumulator and residual memories) or by ``wen`` and ``ren`` apart
       (skid and tracker register files), test enable ``scan_en``
     - e00f0ec
     - ``lane accumulator memory clock pins x4  43.038``, ``codec skid
       register file clock pins  21.520``, ``lane residual memory clock
       pins x4  21.519``, ``top tracker register file clock pins  5.380``
     - lane 38.697 to 27.275 mW, codec 32.301 to 11.296 mW, the top's own
       cells and tracker 9.932 to 6.850 mW, block 197.021 to 127.246 mW
   * - in the partitions' trees each gate takes the place of the memory's
       own clock buffer, placed beside the pin and tuned (tap and ICG size)
       to clock the memory about 10 ps ahead of the mean flop
     - e734e00
     - a gate takes 35 to 70 ps at SS to drive a memory pin, against about
       20 ps for a buffer, and the memories' inputs need 50 ps of hold
     - lane memories 12 to 18 ps and codec memories about 11 ps ahead of
       the mean flop at SS, setup lane +16.3 ps and codec +10.6 ps
   * - the same for the tracker's two gates in the top's tree
     - 4ff4464
     - as above
     - the tracker's pins within 1 ps of their target at the tree step
   * - the top's own flops wait for the latest partition: up to three
       buffers ahead of the branch loads that lead to them, sized to move
       their mean by the partition's lateness, and the partitions and the
       tracker tuned again
     - c220b87
     - ``block flat clk func slow ... skew 94.9 ps`` with the first three
       changes: lanes 1 and 2 sat 34 ps after the top's flops, and the
       tracker 10 ps ahead of them
     - flat skew 94.9 to 79.0 ps; the top's setup fell from +65.2 to
       +34.8 ps

The gates cost 1 to 8 uW each. The memories' own power (view and access,
without the estimates) fell from 2.87 to 1.01 mW for an accumulator memory,
2.82 to 0.80 mW for a residual memory, 5.51 to 0.32 mW for a skid register
file and 5.51 to 2.57 mW for the tracker. Each memory still draws clock
power in the cycles in which it is enabled, and the tracker's enables stand
high in long stretches rather than only in the cycles of an access.

The 40 ps by which the top's flops came earlier after the first three
changes were traced in scratch runs of the top's tree step: about 30 ps
followed the partitions' new timing views, whose memories now sit behind
gates, and about 10 ps the tracker's gates among the sinks. With the
partitions' clock pins first on the branch net, the top's register tree was
built 6 to 7 stages deep instead of 9, and only lanes 1 and 2 were moved
behind the far branch buffer.

Tried and dropped
-----------------

- Memory clock pins taken off their gates while the tree is built, as the
  old buffers were: the builder then treated each gate as a flop, and a gate
  that drives a 25 fF pin takes 45 to 70 ps at SS, so the memories came 30 to
  60 ps after the flops even fed from one or two levels up.
- The gate's tap walked up to three levels of the tree: with the 50 ps edge
  rule it chose badly in the codec and left some memories about 60 ps late.
  The builder's own buffer behind the gate, taken out after the tree, gives
  the gate a leaf that runs 60 to 70 ps ahead of the flops.

Not tried
---------

The target was met by 50 mW with the first change, and every further gate
or enable must pass the checks at limits and mode changes again. These stay
for a later release, with their size from the breakdowns:

- clock gates on registers that are clocked every cycle through hold
  multiplexers and rarely change: the requantizer's random source (0.12 mW a
  lane), the residual path's exponent, ``pending`` and ``entry_slot`` flops
  (0.31 mW a lane for the exponents) and the issue's ``s1_values``, about 1.5
  to 2 mW in the block;
- enables of the tracker's ports that follow its accesses: up to about
  2.4 mW, the tracker's remaining clock pin power;
- smaller repair buffers on the accumulator memories' write data: 0.42 mW a
  lane at most;
- power recovery by sizing and threshold choice: the standard cells' leakage
  at the typical corner is 0.12 mW in the whole block, so it could not
  recover a measurable share at the corner that sign-off's power uses.

Breakdown before and after
--------------------------

.. table:: The block by kind of power, mW

   ============================  =======  =======
   part                          1.3      1.4
   ============================  =======  =======
   memory clock pins              91.457   21.891
   memory adders (specification)  64.000   64.000
   data logic                     16.202   16.496
   register clock pins            12.491   12.522
   clock tree and gates            8.474    7.941
   memory access and leakage       4.396    4.395
   total                         197.021  127.246
   ============================  =======  =======

.. table:: Sign-off figures, mW

   =========  =======  =======  ======  ======  =======  =======
   level      total             macro           leakage
   ---------  ----------------  --------------  ----------------
   \          1.3      1.4      1.3     1.4     1.3      1.4
   =========  =======  =======  ======  ======  =======  =======
   sgc_lane    38.697   27.275  32.075  20.608    0.795    0.800
   sgc_codec   32.301   11.296  25.244   4.486    0.537    0.547
   sgc_top    197.021  127.246 193.400 123.766    0.142    0.143
   =========  =======  =======  ======  ======  =======  =======

.. table:: Units, mW (the lane once; the top's own cells and tracker)

   ======  =======================  =======  =======
   level   unit                     1.3      1.4
   ======  =======================  =======  =======
   lane    input stage                0.256    0.262
   lane    issue                      1.014    1.023
   lane    accumulate pipeline       26.024   18.586
   lane    requantizer                1.198    1.241
   lane    residual path              9.590    5.520
   lane    output                     0.045    0.057
   lane    ring node                  0.507    0.518
   lane    other                      0.064    0.070
   codec   ingress                    0.302    0.298
   codec   parser and aligner         2.935    2.892
   codec   delta prefix-sum           1.517    1.511
   codec   scatter and output         0.929    0.924
   codec   skid buffer               25.633    4.719
   codec   encoder                    0.269    0.265
   codec   packer                     0.200    0.202
   codec   ring node                  0.451    0.432
   codec   other                      0.064    0.053
   top     ingress                    0.185    0.190
   top     dispatch                   0.837    0.746
   top     collect                    0.138    0.111
   top     hub                        0.704    0.696
   top     tracker                    7.148    4.182
   top     egress                     0.047    0.044
   top     channel pipeline flops     0.670    0.681
   top     clock trunks               0.144    0.146
   top     other                      0.056    0.053
   ======  =======================  =======  =======

.. table:: Leakage at SS, mW, as information (one ``--only power`` run a level with ``signoff/power_ss/``)

   =========================  =====  =====
   level                      1.3    1.4
   =========================  =====  =====
   sgc_lane                   0.940  0.970
   sgc_codec                  0.687  0.745
   sgc_top, own cells         0.237  0.241
   block                      4.684  4.866
   =========================  =====  =====

The runs at SS of release 1.4 were made on its release build, as those of
release 1.3 on its own, and the top's counts each partition at its typical
run, so only the top's own leakage is read from it. The leakage at SS rose
by 0.18 mW in the block with the gates and the
codec's higher SLVT share (4.6% to 7.2%), against 69.8 mW recovered at the
typical corner.

The memory rows keep the specification's estimates (lane 12.0 and 3.0 mW,
codec 3.2 mW, tracker 0.8 mW). The top's dispatch and collect rows moved by
a few hundred flops between them and the channel pipeline flops, which are
counted by where the top's placement puts them.

.. table:: Ten largest consumers of the block after the change, mW

   ====  ===========================================  ======  =====
   rank  group                                        mW      share
   ====  ===========================================  ======  =====
   1     lane accumulator memory clock pins x4        13.349  10.5%
   2     lane accumulate pipeline data logic x4        7.154   5.6%
   3     lane residual memory clock pins x4            5.340   4.2%
   4     lane accumulator memory access x4             2.686   2.1%
   5     lane requantizer data logic x4                2.464   1.9%
   6     top tracker register file clock pins          2.440   1.9%
   7     lane issue data logic x4                      1.942   1.5%
   8     lane residual path register clock pins x4     1.865   1.5%
   9     lane accumulate pipeline clock pins x4        1.816   1.4%
   10    lane requantizer register clock pins x4       1.481   1.2%
   ====  ===========================================  ======  =====

Targets before and after
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.3
     - release 1.4
   * - power on the workload
     - block at most 177.3 mW, no level above 1.3
     - lane 38.70, codec 32.30, block 197.02 mW
     - lane 27.28, codec 11.30, block 127.25 mW
   * - setup at SS, ``func`` / ``shift``
     - 0
     - lane +13.5 / +21.5, codec +8.2 / +23.7, top +64.6 / +756.8 ps
     - lane +16.3 / +20.7, codec +10.6 / +25.1, top +34.8 / +742.0 ps
   * - hold at FF, both modes
     - 0
     - lane +3.5, codec +3.0, top +3.1 ps
     - lane +3.8, codec +3.6, top +2.5 ps
   * - flat setup at SS (``func``) and hold at FF (both modes)
     - 0
     - +24.9 ps, +3.7 ps
     - +29.7 ps, +4.1 ps
   * - clock insertion at SS, flat
     - 600 ps
     - 374.1 to 468.7 ps
     - 370.7 to 469.2 ps
   * - clock skew at SS with derates, flat
     - 100 ps
     - 75.2 ps
     - 79.0 ps
   * - worst clock slew, every tree pin (project limit)
     - 70 ps
     - lane 63.0, codec 58.3, top 49.5 ps
     - lane 62.6, codec 63.2, top 62.5 ps
   * - hold buffers
     - under 10% of cell area
     - 0.7% (lane 0.6, codec 1.7, top 0.1)
     - 0.7% (lane 0.5, codec 1.9, top 0.2)
   * - SLVT share
     - 32%
     - 5.1% (lane 5.3, codec 4.6, top 4.9)
     - 5.7% (lane 5.2, codec 7.2, top 5.8)
   * - utilization, whole percent
     - lane 54%, codec 46%
     - 54.29%, 46.06%
     - 54.39%, 46.22%
   * - static IR drop
     - lane and codec 1%, top 2%
     - 0.57%, 0.60%, 1.90%
     - 0.38%, 0.15%, 1.20%
   * - spare cells, farthest logic cell
     - 30 um
     - lane 29.7, codec 30.3, top 28.2 um (12, 8, 7 groups)
     - lane 26.0, codec 29.1, top 29.7 um (14, 8, 7 groups)
   * - merge rate, requantization latency, same-slot stall
     - 0.99, 12 cycles, 0
     - 0.998, 10, 0
     - 0.998, 10, 0
   * - mutants of the design's own bench, all and control
     - 85%, 70%
     - lane 90 / 85, codec 90 / 95, top 90 / 90%
     - lane 90 / 85, codec 90 / 95, top 90 / 90%

The codec's farthest cell of release 1.3 lies within the 2% that the spare
check allows for cells moved after the spare stage. The lane's spare stage
placed 14 groups instead of 12, since the gates and their placement changed
the squares that hold logic. The top's setup fell by about the 40 ps by
which its flops now wait for the latest partition: its worst path runs from
the port ``out_ready`` into a skid read gate of the codec, whose launch
follows the top's flops. The flat hold at FF is 4.1 ps, inside lane 1's
requantizer.

Checks at limits and mode changes
---------------------------------

``make check-memory-gates`` binds a checker into every memory wrapper that
keeps an ungated copy of the memory on the wrapper's clock, compares its
read data after every edge, and sees the memory's own clock pin rise in
every cycle with its enable high, once and at the edge of ``clk``. It runs
the 29 runs that sign-off gives the lane and the block, the locked benches
unedited and the directed benches: core and ring resets alone and together
(``reset_core``, also at a 0.75 ns core period, ``reset_ring``,
``reset_both``, the lane's ``reset``), backpressure on both streams
(``backpressure``, ``credits``), residual load and save (``residual``, the
lane's ``holds`` and ``pending``), a slot's last peer (``hazards``,
``lockstep``, the lane's ``latency`` and ``rounds``), test mode (the directed
``test_mode`` runs) and the workload. A shift run on the RTL holds
``scan_en`` and ``test_mode`` high and sees every memory clock pin rise at
each of 72 shift clocks, and ``make check-memory-gates-scan`` does the same
at every shift clock of the scan flush of the block's stitched netlists. On
the release 1.4 RTL and netlists every run passed, 29 memories in each. No
fault of the design was found.

The checker was seen failing on scratch copies of the RTL: an accumulator
memory gated by ``we`` only, the tracker's read clock enabled a cycle late, a
residual memory gated by a plain AND of ``clk`` and ``ce`` (also with ``ce``
late), gates whose test enable is tied low, and a lane netlist with one
memory's clock pin tied low. The locked benches passed with three of these
faults (finding P-3), so the checker now runs in CI and in ``make checks``.
The directed ``test_mode`` runs hardly access the memories (0 and 1 enabled
cycles), so test mode is covered for the gates by the shift runs only.
Capture cycles with ``test_mode`` high and ``scan_en`` low were not run.

Not run or estimated
--------------------

The gain rests on the memory views' clock pin energy. The views are the
kit's typical-only estimates, and a real memory with its enable low draws
less clock power than they charge, so part of the gain would come from the
memory itself. The specification's estimates (64.0 mW) are counted as before.
A power run of the top with ``--only`` counts each partition at 0 mW unless
the partition's own run says SIGNOFF PASS, so block figures come only from
whole runs. The register clock pins are read from the Liberty tables at a
clock slew of 30 ps, and glitches are not counted, as in sign-off.
