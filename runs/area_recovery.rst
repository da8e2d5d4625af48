Area recovery
=============

Release 1.0 (:doc:`release_1_0`) met every target but utilization. The lane
signed off at 54.75% of its core against 54% and the codec at 45.08% against
46%, and both stood in ``signoff/pending``. This record brings both partitions
to their targets without removing logic, flops, scan chains, clock gates or
macros. The lane keeps its outline, and the codec is given a smaller one.

The specification gives the targets in whole percent, so a signed-off figure
that rounds to its target meets it (lane 53.5% to 54.4%, codec 45.5% to
46.4%), while the layout aims at the target itself. Utilization is cells, taps
and macros over the core rows of the final layout, as sign-off counts it, and
``make check-utilization`` now reads it on both partitions (E-3 in
``doc/design_review.rst``).

The figures of this release come from one build of a clean clone of 7cb6528
with ``make signoff SIGNOFF_FLAGS=--record``. Every level passed and
``make checks`` passed. The figures of release 1.0 come from the release
build of 5b3e4c5. Cell area by kind is that of ``scripts/area_by_kind.py``
between the placed and the final DEF of each build.

Lane
----

At release 1.0 the lane grew from 4,161.7 um2 of cells at detailed placement
to 4,342.7 um2 signed off. Hold cells took 108.8 um2 of the 181.1 um2 and the
clock tree 67.1 um2. By stage the tree added 133.8 um2 (63.8 of hold cells),
global routing 31.1 um2 and the repair after detailed routing 16.3 um2. Three
causes were found, and each is fixed in the back-end scripts that all levels
share.

Hold repair pads ends that already meet its margin whenever that margin is 0
or more. Global routing found 16 ends under 10 ps and inserted 489 cells::

   [INFO RSZ-0046] Found 16 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 489 hold buffers.
   [INFO RSZ-9495] 690 endpoints meet hold too narrowly for coupling and variation. They are padded for up to 0.6 % of the area

Margins of 0 and 5 ps at the tree and at global routing left the lane at
4,338.8 and 4,336.4 um2, so the stacked margins were not the cause. Every hold repair now
runs at -0.01 ps, which pads only failing ends. The ECO rounds keep their
4 ps end by end as before.

Nothing recovered area. After the repairs at global routing, a cell with at
least 60 ps of setup slack takes the smallest cell of its function and
threshold that keeps 30 ps, the worst setup and hold slack, and 10% of every
slew and load limit. A first version without the slew test broke 4,380 slew
limits. A floor of 20 ps in place of 30 gained 0.2 um2 more::

   area recovery: 5326 cells smaller, 40.9 um2

Hold cells placed on estimated wires were surplus on extracted ones. On the
routed layout of release 1.0, 448 hold cells had 30 ps or more of hold slack
at FF through them (``hold641``, an HB2xp67 of 26.6 ps, on a path with
47.9 ps). After the first extraction, a hold cell whose delay fits inside the
worst hold path through it, in both modes and at both corners with 4 ps kept,
is taken out, and the cells that stay then take the lightest delay cell that
keeps 4 ps. Taking them out first and lightening the rest afterwards matters
on the codec, where lightening within the same pass left 279 cells removable
instead of 604 (15.4 um2)::

   route: 479 hold cells taken out, 86 made lighter, 33.1 um2

.. list-table:: Lane cell area by kind, placed to final layout (cells, um2)
   :header-rows: 1

   * - kind
     - release 1.0
     - release 1.1
   * - clock tree
     - 309, 67.1
     - 309, 67.1
   * - hold cells
     - 1,667, 108.8
     - 399, 28.8
   * - repair buffers
     - 68, 5.0
     - 87, 6.0
   * - logic rebuilt by repair
     - 87, 9.7
     - 89, 9.9
   * - port buffers
     - 31, 2.3
     - 31, 2.3
   * - cells sized up
     - 469, +8.3
     - 232, +6.0
   * - cells sized down
     - 345, -8.0
     - 1,744, -39.3
   * - cells removed by repair
     - 137, -12.2
     - 131, -12.1
   * - growth from placement
     - 181.1
     - 68.6

Of the 29.5 um2 of hold cells left, 24.3 um2 sit behind input ports, on the
block buses, whose capture flops see the -10 ps minimum input delay and the
derates on unshared clock paths. A minimum input delay of 0 ps took another
9.2 um2 out, but was not taken, because the budget (``doc/budgets.rst``) is
the top's and its derivation stands. Moving the clock gate of ``u_input`` to
the mean arrival gave nothing, since its flops already sit there (220.1
against 221.5 ps).

The tree was left as it is. Its leaves run at 30 to 40 ps of slew against
the builder's aim of 37.5 ps, and every other cell list or slew aim gave a
larger tree, a later one, or more skew and hold:

.. list-table:: Lane clock tree tries at the tree stage
   :header-rows: 1

   * - change
     - tree (um2)
     - insertion at SS (ps)
     - hold TNS (ns)
   * - BUFx4 to BUFx12f (kept)
     - 67.1
     - 216 to 232
     - -10.0
   * - BUFx4 and BUFx6f only
     - 70.7
     - 223 to 240
     - -12.3
   * - leaves aimed at 55 ps of slew
     - about 54
     - 221 to 242
     - -20.8
   * - leaves aimed at 75 ps of slew
     - about 47
     - 213 to 246
     - -12.8
   * - with BUFx10 and BUFx12
     - 71.1
     - 219 to 231
     - -15.0
   * - with BUFx16f and BUFx24
     - 65.8
     - 251 to 262
     - -19.7

The lane's attempts, in order, were hold margins of 0 and 5 ps (4,338.8 and
4,336.4 um2, 54.7%), repair without padding (4,303.6 um2, 54.58%), area
recovery (4,262.7 um2, 54.39%), surplus hold cells taken out (4,231.5 um2,
54.25%) and lighter kept cells (4,230.2 um2, 54.24%). The lane reads 54.24%
and meets its target as the specification reads it. It does not reach 54.0%
itself. What growth is left is the clock tree, which is the builder's own at
its slew aim, the port and repair cells that the 1 GHz clock and sign-off ask
for, and the hold behind the block buses' budget.

Codec
-----

The codec's outline had been sized on its routed layout before its scan
chains were regrouped by clock leaf, which took 124 um2 of hold cells out
afterwards. The locked ``die_area_um2`` goal is a ceiling of 12,560 um2, so a
smaller codec passes it (E-1). Its width, its column and its south edge stay,
so the channels stay 12 um and its 530 south pins keep their places, and the
hub above it takes the height that it gives up.

A codec row holds 1,297 sites (70.038 um) and is 0.27 um high, so the height
is a whole number of rows, with the two margins of 0.54 um, rounded up to a
multiple of 0.192 um. Each outline was judged at global routing first. All of
them routed without overflow, from 176.256 down to 161.28 um, and the tightest
places, the aligner and the parser west of the skid buffer and the pin edges
of the register files, asked 109% to 118% in every one. The worst paths at
global routing were scan ports and ``enc`` inputs, never the datapath, and
every outline taken to GDS routed without a marker. Routing does not bind the
codec in this range, and the height is set by the target alone.

.. list-table:: Codec outlines tried (the flow's own slack, setup at SS and hold at FF in ps)
   :header-rows: 1

   * - die height (um)
     - back end
     - rows, core (um2)
     - placed
     - final
     - first overflow, tightest area
     - global route
     - final
   * - 176.256
     - 1.0
     - 648, 12,254
     - 43.0%
     - 45.1%
     - 705, 118%
     - +0.4, +1.6
     - +4.2, +4.1
   * - 172.608
     - 1.0
     - 635, 12,008
     - 43.9%
     - 46.1%
     - 48, 112%
     - +0.4, +6.7
     - +4.4, +6.1
   * - 169.344
     - 1.0
     - 623, 11,781
     - 44.8%
     - 46.9%
     - 568, 116%
     - +7.1, +2.9
     - +10.3, +5.1
   * - 166.272
     - 1.0
     - 611, 11,554
     - 45.6%
     - 47.6%
     - 62, 113%
     - +5.5, +3.8
     - +6.7, +4.8
   * - 161.280
     - 1.0
     - 593, 11,214
     - 46.9%
     - 49.4%
     - 55, 109%
     - +15.1, +2.4
     - +5.9, +4.3
   * - 169.344
     - 1.1, first form
     - 623, 11,781
     - 44.8%
     - 45.9%
     - 534, 117%
     - +3.6, +3.0
     - +18.0, +4.1
   * - 169.152
     - 1.1, first form
     - 622, 11,762
     - 44.8%
     - 46.0%
     - 103, 114%
     - -1.9, -1.5
     - +10.5, +4.0
   * - 168.768
     - 1.1, first form
     - 621, 11,743
     - 44.9%
     - 46.2%
     - 262, 112%
     - +4.6, +3.6
     - +16.8, +4.0
   * - 169.152
     - 1.1
     - 622, 11,762
     - 44.8%
     - 45.89%
     - not read
     - not read
     - +10.5, +4.0
   * - 168.768
     - 1.1
     - 621, 11,743
     - 44.9%
     - 46.15%
     - not read
     - not read
     - +16.7, +4.1

The first overflow is that of the first global route, before repair. Every
try ended global routing with none. On the back end of release 1.0 the target
asked 172.608 um, which signed off with ``--only`` at 46.08%. The new back end
takes some 110 um2 out of the final codec, so the target then asked about
622 rows. The first form of the new back end lightened kept hold cells inside
the removal pass, and its final form took 11 to 15 um2 more out of the codec.
On the final form 169.152 um reads 45.89% and 168.768 um reads 46.15%. The
final cell area moves by some 35 um2 with the placement between heights, more
than a row is worth, so the nearer of the two, 169.152 um, was kept on its own
final layout. The die is 12,033 um2 and the hub is 109.248 um high at
y = 193.152 um.

Top
---

The top's outline, lanes, channels and south pins are unchanged, and the
floorplan check passes at every level. The clock trunk over the codec is
188 um long in place of 195 (``doc/floorplan.rst``). The top runs the same
routing and ECO scripts, so its area recovery sized 5,764 cells down
(46.2 um2) on paths with slack to spare, and it no longer pads hold beyond
the need. Its hold cells fell from 119.3 to 3.4 um2. Setup at the top fell
from +108.0 to +57.1 ps and hold at FF from +12.9 to +4.9 ps.

The top's ``clk`` tree came out 12 levels deep (``Path depth 3 - 12``), one
fewer than the 13 of release 1.0 and two more than the 10 of the first
sign-off. The top's flops sit at 384.2 ps on average at SS at the tree stage,
against 426.5 ps at release 1.0 and 381.2 ps at the first sign-off, and the
partitions' clock pins are delayed to match them. The skew of the block fell
from 88.5 to 76.6 ps and its insertion from 352.2 to 453.7 ps to 325.0 to
414.9 ps.

Results
-------

.. list-table:: Lane
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - utilization, placed and signed off
     - 53.93%, 54.75%
     - 53.93%, 54.24%
   * - cell area, signed off
     - 4,342.7 um2
     - 4,230.2 um2
   * - hold buffers, share of cell area
     - 109.4 um2, 2.5%
     - 29.3 um2, 0.7%
   * - power on the workload
     - 38.87 mW
     - 38.69 mW
   * - setup at SS, func and shift
     - +16.7, +18.0 ps
     - +16.3, +25.4 ps
   * - hold at FF, func and shift
     - +7.6, +7.6 ps
     - +3.6, +3.6 ps
   * - clock latency, skew
     - 213.1, 22.1 ps
     - 212.7, 24.9 ps

.. list-table:: Codec
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - outline, core rows
     - 71.136 x 176.256 um, 12,254 um2
     - 71.136 x 169.152 um, 11,762 um2
   * - utilization, placed and signed off
     - 43.01%, 45.08%
     - 44.83%, 45.89%
   * - cell area, placed and signed off
     - 4,267.4, 4,521.1 um2
     - 4,272.1, 4,397.3 um2
   * - growth by kind, placed to final
     - hold cells 167.4, clock tree 59.3, port buffers 12.5, repair buffers
       13.1, repair logic 1.5, sizing +9.6, removed -9.8 um2
     - hold cells 69.9, clock tree 55.3, port buffers 12.5, repair buffers
       11.1, repair logic 23.7, sizing -19.1, removed -28.2 um2
   * - hold buffers, share of cell area
     - 168.6 um2, 3.7%
     - 70.5 um2, 1.6%
   * - power on the workload
     - 32.37 mW
     - 32.21 mW
   * - setup at SS, func and shift
     - +4.3, +6.2 ps
     - +10.2, +30.5 ps
   * - hold at FF, func and shift
     - +3.0, +3.0 ps
     - +2.4, +2.4 ps
   * - clock latency, skew
     - 228.2, 18.4 ps
     - 219.5, 20.1 ps
   * - die area against the 12,560 um2 ceiling
     - 12,538 um2
     - 12,033 um2

.. list-table:: Top and block
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - top utilization placed and signed off, partitions counted as macros
     - 86.60%, 86.91%
     - 86.18%, 86.36%
   * - top cell area, placed and signed off
     - 2,499.8, 2,876.1 um2
     - 2,500.8, 2,722.5 um2
   * - top growth by kind, placed to final
     - repair buffers 152.8, hold cells 119.3, clock tree 67.1, port buffers
       38.0, repair logic 10.8, sizing -6.5, removed -6.4 um2
     - repair buffers 146.3, clock tree 69.7, port buffers 38.1, repair
       logic 12.2, hold cells 3.4, sizing -40.0, removed -9.1 um2
   * - top hold buffers, share of its cell area
     - 119.3 um2, 4.1%
     - 3.4 um2, 0.1%
   * - block power on the workload
     - 197.8 mW
     - 196.8 mW
   * - top setup at SS, func and shift
     - +108.0, +762.4 ps
     - +57.1, +769.0 ps
   * - top hold at FF, func and shift
     - +12.9, +12.9 ps
     - +4.9, +4.9 ps
   * - flat setup at SS, flat hold at FF in both modes
     - +13.9 ps, +10.8 ps
     - +33.0 ps, +4.6 ps
   * - clock insertion, skew
     - 352.2 to 453.7 ps, 88.5 ps
     - 325.0 to 414.9 ps, 76.6 ps
   * - top ``clk`` tree depth
     - 13 levels
     - 12 levels
   * - hold buffers, SLVT share of the block
     - 2.9%, 4.7%
     - 0.8%, 5.1%
   * - placed cells of the block
     - 157,375
     - 149,294
   * - static IR drop, lane, codec, top
     - 0.53%, 0.60%, 1.90%
     - 0.53%, 0.60%, 1.90%

The logic cells are unchanged at every level (lane 24,152, codec 25,782, top
11,914 as sign-off counts them), and so is every bench figure (merge rate
0.998, latency 10 cycles, stall 0).

Hold margins are now those that the ECO keeps, 4 ps in the partitions (the
top ends its flow at 6.9 ps), read 0.4 to 2.0 ps lower at sign-off, where
release 1.0 carried the router's padding on top. The worst flat hold end lies
inside lane 0, from ``u_input.li_ready`` to the scan input of
``u_input.held_valid`` (+4.6 ps), and every lane boundary path keeps 53 ps or
more. The worst flat setup path now lies inside lane 2, from
``u_accum.s3_sum[98]`` to ``u_requant.k_shift[3]`` (+33.0 ps). The codec's
register paths, the worst at release 1.0, gained on its new layout (+10.2 ps
alone, against +4.3 ps).

Not run or open
---------------

- The lane reads 54.24%, inside its bounds, and not 54.0% itself.
- ``make check-clocks-levels``, a table of the project's own that
  ``make checks`` does not run, stops with STA-0231 in
  ``checks/load_design.tcl``, where ``report_net`` is given a pin's name. It
  does so on the release 1.0 lane as well. The flat ``check-clocks`` runs and
  passes.
- The tries of the codec's outline were built with the lanes of release 1.0
  for the top, and only the chosen outline was taken through the whole
  sign-off of every level.
