Hand-off views
==============

The hand-off was built with ``make handoff`` at 3212e37 on the final
databases of the release 1.1 build (:doc:`release_1_1`), a clean clone of
7cb6528 built with ``make signoff SIGNOFF_FLAGS=--record`` and brought forward
to 3212e37, which only adds the recorded figures. The views, the reports and
the reads of the views were built in 1,053 s on four threads, one session at a
time, into an empty folder, and every view read clean. The manifest lists 49
files and names 3212e37, with a clean working tree, for every file. The
hand-off of release 1.0 was built at 74b5c31 (:doc:`release_1_0`), and its
figures are named where they are quoted below.

.. list-table:: Views and their sizes
   :header-rows: 1

   * - view
     - files
     - size
   * - merged GDS of the block
     - ``sgc_top.gds``
     - 191.6 MB
   * - abstracts
     - ``sgc_top.lef``, ``sgc_lane.lef``, ``sgc_codec.lef``
     - 95, 59 and 136 kB
   * - block timing views, ``func`` and ``shift`` at three corners
     - ``sgc_top_MODE_CORNER.lib``
     - 1.6 MB each
   * - partition timing views, ``func`` at three corners
     - ``sgc_lane_CORNER.lib``, ``sgc_codec_CORNER.lib``
     - 1.0 MB, 2.4 to 2.5 MB each
   * - final netlists
     - ``sgc_top.v``, ``sgc_lane.v``, ``sgc_codec.v``
     - 3.7, 5.6 and 5.2 MB
   * - parasitics
     - ``sgc_top.spef``, ``sgc_lane.spef``, ``sgc_codec.spef``
     - 29.2, 43.1 and 38.9 MB
   * - constraints, two modes at three corners for each level
     - 18 files ``LEVEL_MODE_CORNER.sdc``
     - 4.6 to 6.3 kB each
   * - reports
     - clock latency, flat timing at four mode and corner pairs, the reads
     - 1.1 MB in all

Clock latency
-------------

Insertion of ``clk`` in ``func``, in ps from the block's clock port, flat
with the extracted parasitics of every level. The clock pin columns give the
early and late arrival at the partition's pin, and the flop columns the
earliest early arrival, the mean of the midway arrivals and the latest late
arrival of the flops behind it. ``shift`` gives the same figures.

.. table:: ``clk`` at the slow corner

   ==========  ===============  ======  ========  =====  ======
   instance    clock pin        flops   earliest  mean   latest
   ==========  ===============  ======  ========  =====  ======
   top         -                4,402   332.9     365.8  403.8
   u_codec     136.0, 156.1     5,699   326.2     362.0  402.5
   u_lane0     143.6, 164.3     6,028   328.4     364.3  409.1
   u_lane1     146.1, 167.7     6,028   328.3     364.5  409.4
   u_lane2     146.1, 167.7     6,028   328.3     364.4  409.4
   u_lane3     149.3, 170.9     6,028   333.4     369.7  414.9
   ==========  ===============  ======  ========  =====  ======

.. table:: ``clk`` at the fast corner

   ==========  ===============  ======  ========  =====  ======
   instance    clock pin        flops   earliest  mean   latest
   ==========  ===============  ======  ========  =====  ======
   top         -                4,402   202.3     222.4  245.2
   u_codec     88.0, 100.5      5,699   198.1     221.7  245.1
   u_lane0     92.8, 105.6      6,028   201.5     222.7  247.9
   u_lane1     99.1, 113.2      6,028   207.1     228.9  254.6
   u_lane2     99.1, 113.1      6,028   207.0     228.8  254.5
   u_lane3     98.8, 112.5      6,028   207.4     229.0  254.5
   ==========  ===============  ======  ========  =====  ======

Lanes 1 and 2 hang on leaves of their own in the top's tree and differ by
less than 0.1 ps at their clock pins (146.12 and 146.09 ps early at SS).
The codec has a smaller outline in release 1.1, 71.136 x 169.152 um against
71.136 x 176.256 um (:doc:`area_recovery`), and the back end changed, so every
insertion moved. The codec's clock pin is reached at 136.0 and 156.1 ps at SS
against 167.4 and 191.4 ps in release 1.0, and the latest flop at 414.9 ps
against 453.7 ps.

.. table:: Earliest and latest memory clock pin of each kind, ``clk``

   ====================  =====  =======================================  ======  =====================================  ======
   memory                pins   earliest pin at SS                       early   latest pin at SS                       late
   ====================  =====  =======================================  ======  =====================================  ======
   fakeram7_64x256       16     u_lane1 and u_lane2 ``g_acc[3]``         325.0   u_lane3 ``g_acc[0]``                   398.9
   fakeram_256x64        8      u_lane2 ``u_res_ram1``                   335.4   u_lane3 ``u_res_ram0``                 392.4
   fakeregfile_64x64     8      u_codec ``g_part[3]`` ``rclk``           328.9   u_codec ``g_part[0]`` ``rclk``         394.0
   fakeregfile_128x64    2      tracker ``wclk``                         330.6   tracker ``rclk``                       378.5
   ====================  =====  =======================================  ======  =====================================  ======

At the fast corner the same kinds span 202.1 to 249.0, 205.0 to 241.7, 204.1
to 240.4 and 203.4 to 232.2 ps. All 34 memory clock pins of the 29 macros are
listed in the report, each register file with its read and its write clock.
``ring_clk`` reaches 1,373 flops at 205.6 to 246.7 ps at SS, and the
partitions' ``ring_clk`` pins at 125.8 to 180.4 ps.

::

   clk func: insertion 414.9 ps against 600, met; skew 76.6 ps against 100, met
   ring_clk func: insertion 246.7 ps against 600, met; skew 28.5 ps against 100, met
   clk shift: insertion 414.9 ps against 600, met; skew 76.6 ps against 100, met
   ring_clk shift: insertion 246.7 ps against 600, met; skew 28.5 ps against 100, met

The skew is the checks' own figure, with the derates on the paths that two
sinks do not share. Its worst pair is a flop of lane 3's residual stage
(``entry_slot[1][2]``), late, against the clock pin of lane 1's accumulator
memory ``g_acc[3]``, early. The skew of ``clk`` was 88.5 ps in release 1.0.

Flat timing
-----------

The flat reports are those of the project's checks on the same build, with
the parasitics of both levels joined at the partition pins.

::

   flat timing func slow, setup: worst slack 33.0 ps, total 0.0 ps, 0 of 77638 endpoints failing
   flat timing func fast, hold: worst slack 4.6 ps, total 0.0 ps, 0 of 76819 endpoints failing
   flat timing shift slow, setup: worst slack 724.2 ps, total 0.0 ps, 0 of 104929 endpoints failing
   flat timing shift fast, hold: worst slack 4.6 ps, total 0.0 ps, 0 of 104129 endpoints failing

The worst hold at FF lies inside the codec, from ``chunk_start`` to
``chunk_length[1]`` of its encoder. The worst hold through a partition
boundary is 7.3 ps, out of the codec (``dec_data[104]`` into the hub's
ingress queue), against 29.9 ps into the codec in release 1.0. The nearest
lane, the one with the least wire on its boundary nets, is lane 2, whose
worst boundary hold is 57.7 ps in and 37.9 ps out (``lo_data[41]`` into the
hub's collect queue). These figures rest on the memories' typical-only views
and are estimates.

Reading the views
-----------------

Each of the 18 hand-off constraint files read clean on its netlist and
parasitics, and every port's slack equalled the measuring session's to within
0.001 ps, but for the codec's files in ``shift``, which differed by up to
0.009 ps (``in_data[103]`` at SS). The read allows 0.05 ps.

.. table:: Worst slack in the reads, in ps

   ==========  =======  ==========  =========  =========
   level       mode     SS setup    FF hold    TT hold
   ==========  =======  ==========  =========  =========
   sgc_top     func     53.3        7.2        7.9
   sgc_top     shift    763.1       7.2        7.9
   sgc_lane    func     17.5        4.1        8.2
   sgc_lane    shift    24.9        4.1        8.2
   sgc_codec   func     10.0        4.1        9.6
   sgc_codec   shift    27.8        4.1        9.6
   ==========  =======  ==========  =========  =========

The top's worst hold in the reads is at SS, 6.9 ps in both modes. The reads
time each level in OpenSTA on its own, from the hand-off files, so their
worst slack can differ from sign-off's by a few ps. The top's setup reads
53.3 ps against sign-off's 57.1 ps, and hold at FF reads better than sign-off
at every level (7.2 against 4.9 ps at the top, 4.1 against 3.6 ps at the
lane and 4.1 against 2.4 ps at the codec).

The block's abstract, 403.2 by 302.4 um, read under one instance with 610
signal pins matching the timing views and the netlist, ``VDD`` and ``VSS`` on
M8 and M9, and 15 obstructions. The budgets on the ports carry the block's
own 5% derates, as the constraints set them, because the model's
clock-to-output arcs carry no derate, whereas its setup and hold arcs already
contain the block's derates. The first one-instance read, on the a12f8ac
build, left them out and found every output better through the timing view
than on the layout. That read's figures are not given by this build.
On the release 1.1 build 1,212 port slacks were compared in ``func`` and
1,216 in ``shift``, and the widest differences are these:

::

   func slow:  most pessimistic setup at ring_in[3], 2282.3 ps through the timing view against 2285.5 ps on the layout
   func slow:  most optimistic hold at scan_in[2], 197.4 ps through the timing view against 194.7 ps on the layout
   func fast:  most optimistic hold at scan_in[2], 95.1 ps through the timing view against 92.3 ps on the layout
   shift slow: most pessimistic setup at rst_n, 4922.1 ps through the timing view against 4928.4 ps on the layout

The read holds every data port to at most 10 ps better than the layout, and
the integration notes state the derates that the chip puts on the views. The
resets in ``func`` are left out of the comparison, since only internal bounds
time them and the view gives them the synchronizers' setup alone (722 ps and
4,622 ps better than the bounds at SS for ``rst_n`` and ``ring_rst_n``). In
``shift`` they are compared with the other ports.

Two faults of the first runs were fixed. The constraint files first gave the
port delays to 0.01 ps, and the codec's ``shift`` file at SS then differed
from the layout by more than the 0.01 ps that the read then allowed. The
timer's own part of that is the difference of up to 0.009 ps that remains, so
the files now carry three decimals and the read allows 0.05 ps. The
one-instance read first loaded no cell abstracts, and linking warned about
every cell of the kit (ORD-2056).

Each read was seen to fail on a bad input, through make, on the release 1.0
hand-off at 74b5c31. The hand-off's scripts and its make include have not
changed since, and these runs were not repeated on this build:

- a port delay on ``no_such_port`` added to ``sgc_lane_func_slow.sdc``:
  ``constraints: 1 warnings, the first: Warning 366: ... port 'no_such_port'
  not found``;
- the ``li_*`` input delays taken out of the same file: ``317 faults, the
  first: check_setup: Warning: There are 158 input ports missing
  set_input_delay``;
- the ``out_valid`` pin taken out of ``sgc_top.lef``: ``4 faults, the first:
  1 pins of the timing view not in the abstract, first out_valid``;
- the clock latency report with one memory clock pin taken out of a table:
  ``clk func fast: 34246 sinks, the clock targets count 34247``;
- a port delay written with ``mean_clock_arrival`` given to the constraint
  writer: ``a use of the sign-off helper that cannot be written as a number``.

Not checked
-----------

The typical corner has no sign-off run, so its views and constraints are read
and compared but not judged. The top's constraints are read with the
partitions as their timing views, as sign-off reads them, and not flat. The
timing views leave out paths inside the block and path exceptions with
``-through`` or ``-to``, as the router notes while writing them. The GDS holds
the memories as empty cells, and the abstract has no antenna figures. The
partition abstracts are read by the top's layout and by sign-off, and not
again here. No LVS was run on the hand-off files, and the netlists keep the
tap cells, which a timer reads as empty boxes.
