Hand-off views
==============

The first ``make handoff`` ran on the final databases of a clean build of
a12f8ac, all three levels to GDS and views in one build folder, with the
project's flat checks of the same build. The hand-off scripts were those that
this record is committed with. The views, the reports, the reads of the
views and the project's flat and clock checks that they copy were built in 22
minutes on four threads, one session at a time, into an empty folder. Every
view read clean.

.. list-table:: Views and their sizes
   :header-rows: 1

   * - view
     - files
     - size
   * - merged GDS of the block
     - ``sgc_top.gds``
     - 192.0 MB
   * - abstracts
     - ``sgc_top.lef``, ``sgc_lane.lef``, ``sgc_codec.lef``
     - 95, 59 and 136 kB
   * - block timing views, ``func`` and ``shift`` at three corners
     - ``sgc_top_MODE_CORNER.lib``
     - 1.5 to 1.6 MB each
   * - partition timing views, ``func`` at three corners
     - ``sgc_lane_CORNER.lib``, ``sgc_codec_CORNER.lib``
     - 0.9 to 1.0 MB, 2.4 to 2.5 MB each
   * - final netlists
     - ``sgc_top.v``, ``sgc_lane.v``, ``sgc_codec.v``
     - 3.7, 5.9 and 5.4 MB
   * - parasitics
     - ``sgc_top.spef``, ``sgc_lane.spef``, ``sgc_codec.spef``
     - 30.5, 44.0 and 41.5 MB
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
   top         -                4,402   333.0     365.8  401.2
   u_codec     130.7, 149.8     5,699   326.6     362.4  402.0
   u_lane0     148.0, 169.1     6,028   330.6     366.4  409.0
   u_lane1     144.0, 165.7     6,028   325.2     361.1  404.0
   u_lane2     143.2, 164.8     6,028   324.0     359.9  402.6
   u_lane3     153.8, 175.8     6,028   336.4     372.6  415.7
   ==========  ===============  ======  ========  =====  ======

.. table:: ``clk`` at the fast corner

   ==========  ===============  ======  ========  =====  ======
   instance    clock pin        flops   earliest  mean   latest
   ==========  ===============  ======  ========  =====  ======
   top         -                4,402   200.3     219.1  245.1
   u_codec     83.8, 95.8       5,699   199.3     221.0  245.4
   u_lane0     100.1, 114.1     6,028   208.2     229.9  254.7
   u_lane1     100.2, 115.3     6,028   208.0     230.2  255.5
   u_lane2     99.5, 114.5      6,028   207.0     229.1  254.3
   u_lane3     105.3, 120.2     6,028   213.5     235.6  260.7
   ==========  ===============  ======  ========  =====  ======

.. table:: Earliest and latest memory clock pin of each kind, ``clk``

   ====================  =====  ===============================  ======  =====================================  ======
   memory                pins   earliest pin at SS               early   latest pin at SS                       late
   ====================  =====  ===============================  ======  =====================================  ======
   fakeram7_64x256       16     u_lane2 ``g_acc[3]``             320.3   u_lane3 ``g_acc[0]``                   407.3
   fakeram_256x64        8      u_lane2 ``u_res_ram1``           329.5   u_lane3 ``u_res_ram0``                 393.8
   fakeregfile_64x64     8      u_codec ``g_part[3]`` ``rclk``   326.6   u_codec ``g_part[3]`` ``wclk``         383.7
   fakeregfile_128x64    2      tracker ``wclk``                 328.2   tracker ``rclk``                       374.8
   ====================  =====  ===============================  ======  =====================================  ======

At the fast corner the same kinds span 207.3 to 259.1, 209.7 to 248.1, 201.6
to 236.4 and 196.7 to 224.4 ps. All 34 memory clock pins of the 29 macros are
listed in the report, each register file with its read and its write clock.
``ring_clk`` reaches 1,373 flops at 193.1 to 236.5 ps at SS, and the
partitions' ``ring_clk`` pins at 116.2 to 164.8 ps.

::

   clk func: insertion 415.7 ps against 600, met; skew 81.8 ps against 100, met
   ring_clk func: insertion 236.5 ps against 600, met; skew 31.0 ps against 100, met
   clk shift: insertion 415.7 ps against 600, met; skew 81.8 ps against 100, met
   ring_clk shift: insertion 236.5 ps against 600, met; skew 31.0 ps against 100, met

The skew is the checks' own figure, with the derates on the paths that two
sinks do not share. Its worst pair is a flop of lane 3's residual stage, late,
against lane 2's accumulator word 3, early.

Flat timing
-----------

The flat reports are those of the project's checks on the same build, with
the parasitics of both levels joined at the partition pins.

::

   flat timing func slow, setup: worst slack 45.3 ps, total 0.0 ps, 0 of 77638 endpoints failing
   flat timing func fast, hold: worst slack 12.4 ps, total 0.0 ps, 0 of 76819 endpoints failing
   flat timing shift slow, setup: worst slack 726.3 ps, total 0.0 ps, 0 of 104929 endpoints failing
   flat timing shift fast, hold: worst slack 12.4 ps, total 0.0 ps, 0 of 104129 endpoints failing

At FF the worst hold through a partition boundary is 30.6 ps, from
``scan_in[4]`` into the codec. The nearest lane, the one with the least wire
on its boundary nets, is lane 2, whose worst boundary hold is 64.9 ps in and
51.3 ps out. These figures rest on the memories' typical-only views and are
estimates.

Reading the views
-----------------

Each of the 18 hand-off constraint files read clean on its netlist and
parasitics, and every port's slack equalled the measuring session's to within
0.001 ps, but for the codec's files in ``shift``, which differed by up to
0.009 ps (the setup slack of ``in_data[204]`` at SS). The read allows
0.05 ps.

.. table:: Worst slack in the reads, in ps

   ==========  =======  ==========  =========  =========
   level       mode     SS setup    FF hold    TT hold
   ==========  =======  ==========  =========  =========
   sgc_top     func     110.3       13.2       23.5
   sgc_top     shift    753.9       13.2       23.5
   sgc_lane    func     9.0         8.0        21.6
   sgc_lane    shift    19.5        8.0        21.6
   sgc_codec   func     7.1         2.6        15.6
   sgc_codec   shift    7.1         2.6        15.6
   ==========  =======  ==========  =========  =========

The block's abstract read under one instance with 610 signal pins matching
the timing views and the netlist, ``VDD`` and ``VSS`` on M8 and M9, and 15
obstructions. The first one-instance read put the budgets on the ports with
the clock uncertainty alone and found every output about 30 ps better
through the timing view than on the layout (``out_data`` 29.7 to 31.7 ps at
SS), while the inputs agreed within 7 ps (``in_data`` within 2 ps). The
model's clock-to-output arcs carry no derate, whereas its setup and hold arcs
already contain the block's derates. With the block's own 5% derates added to
the read, as the constraints set them, every data port agreed within the
following:

::

   func slow:  most pessimistic setup at scan_in[9], 229.4 ps through the timing view against 235.9 ps on the layout
   func slow:  most optimistic hold at scan_in[9], 157.6 ps through the timing view against 152.0 ps on the layout
   shift fast: most optimistic hold at scan_in[26], 61.4 ps through the timing view against 57.2 ps on the layout

The read now holds every data port to at most 10 ps better than the layout,
and the integration notes state the derates that the chip puts on the
views. The resets in ``func`` are left out of the comparison, since only
internal bounds time them and the view gives them the synchronizers' setup
alone (713 ps and 4,611 ps better than the bounds).

Two faults of the first runs were fixed. The constraint files first gave the
port delays to 0.01 ps, and the codec's ``shift`` file at SS then differed
from the layout by 0.012 ps, more than the 0.01 ps that the read then
allowed. The timer's own part of that is the 0.009 ps on ``in_data[204]``
that remains, so the files now carry three decimals and the read allows
0.05 ps. The
one-instance read first loaded no cell abstracts, and linking warned about
every cell of the kit (ORD-2056).

Each read was seen to fail on a bad input, through make:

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
