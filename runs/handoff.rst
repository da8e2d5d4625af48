Hand-off views
==============

The hand-off was built with ``make handoff`` at 74b5c31 on the final
databases of the release build (:doc:`release_1_0`), a clean clone of 5b3e4c5
built with ``make signoff``. The views, the reports and the reads of the views
were built in 19 minutes on four threads, one session at a time, into an empty
folder, and every view read clean. The manifest names 74b5c31, with a clean
working tree, for every file. The first ``make handoff`` ran on a clean build of
a12f8ac, before the partitions' chains were regrouped, and its figures are
named where they are quoted below.

.. list-table:: Views and their sizes
   :header-rows: 1

   * - view
     - files
     - size
   * - merged GDS of the block
     - ``sgc_top.gds``
     - 191.2 MB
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
     - 3.8, 5.7 and 5.3 MB
   * - parasitics
     - ``sgc_top.spef``, ``sgc_lane.spef``, ``sgc_codec.spef``
     - 30.8, 44.0 and 41.5 MB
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
   top         -                4,402   361.4     398.3  436.9
   u_codec     167.4, 191.4     5,699   364.9     403.1  446.7
   u_lane0     190.4, 218.2     6,028   370.4     408.2  453.7
   u_lane1     187.5, 213.8     6,028   368.3     405.5  450.4
   u_lane2     183.7, 210.0     6,028   364.5     401.7  446.5
   u_lane3     189.0, 215.9     6,028   369.7     407.3  452.4
   ==========  ===============  ======  ========  =====  ======

.. table:: ``clk`` at the fast corner

   ==========  ===============  ======  ========  =====  ======
   instance    clock pin        flops   earliest  mean   latest
   ==========  ===============  ======  ========  =====  ======
   top         -                4,402   223.0     244.4  266.8
   u_codec     106.6, 121.6     5,699   222.6     245.8  273.0
   u_lane0     121.2, 138.4     6,028   228.2     250.8  277.0
   u_lane1     120.5, 137.1     6,028   227.7     250.0  276.0
   u_lane2     118.5, 135.1     6,028   225.7     248.1  274.0
   u_lane3     118.8, 135.4     6,028   225.9     248.3  274.2
   ==========  ===============  ======  ========  =====  ======

.. table:: Earliest and latest memory clock pin of each kind, ``clk``

   ====================  =====  ===============================  ======  =====================================  ======
   memory                pins   earliest pin at SS               early   latest pin at SS                       late
   ====================  =====  ===============================  ======  =====================================  ======
   fakeram7_64x256       16     u_lane2 ``g_acc[3]``             360.1   u_lane0 ``g_acc[0]``                   441.2
   fakeram_256x64        8      u_lane2 ``u_res_ram1``           369.5   u_lane0 ``u_res_ram0``                 432.3
   fakeregfile_64x64     8      u_codec ``g_part[3]`` ``rclk``   361.0   u_codec ``g_part[2]`` ``wclk``         425.4
   fakeregfile_128x64    2      tracker ``wclk``                 352.2   tracker ``rclk``                       410.6
   ====================  =====  ===============================  ======  =====================================  ======

At the fast corner the same kinds span 225.6 to 273.2, 228.2 to 264.5, 222.9
to 262.8 and 218.7 to 254.1 ps. All 34 memory clock pins of the 29 macros are
listed in the report, each register file with its read and its write clock.
``ring_clk`` reaches 1,373 flops at 197.5 to 239.3 ps at SS, and the
partitions' ``ring_clk`` pins at 118.7 to 170.4 ps.

::

   clk func: insertion 453.7 ps against 600, met; skew 88.5 ps against 100, met
   ring_clk func: insertion 239.3 ps against 600, met; skew 29.4 ps against 100, met
   clk shift: insertion 453.7 ps against 600, met; skew 88.5 ps against 100, met
   ring_clk shift: insertion 239.3 ps against 600, met; skew 29.4 ps against 100, met

The skew is the checks' own figure, with the derates on the paths that two
sinks do not share. Its worst pair is a flop of lane 0's residual stage, late,
against the tracker's write clock, early.

Flat timing
-----------

The flat reports are those of the project's checks on the same build, with
the parasitics of both levels joined at the partition pins.

::

   flat timing func slow, setup: worst slack 13.9 ps, total 0.0 ps, 0 of 77638 endpoints failing
   flat timing func fast, hold: worst slack 10.8 ps, total 0.0 ps, 0 of 76819 endpoints failing
   flat timing shift slow, setup: worst slack 721.2 ps, total 0.0 ps, 0 of 104929 endpoints failing
   flat timing shift fast, hold: worst slack 10.8 ps, total 0.0 ps, 0 of 104129 endpoints failing

At FF the worst hold through a partition boundary is 29.9 ps, into the codec.
The nearest lane, the one with the least wire on its boundary nets, is lane 2,
whose worst boundary hold is 73.4 ps in and 58.4 ps out (``lo_data[38]`` into
the hub's collect queue). These figures rest on the memories' typical-only
views and are estimates.

Reading the views
-----------------

Each of the 18 hand-off constraint files read clean on its netlist and
parasitics, and every port's slack equalled the measuring session's to within
0.001 ps, but for the codec's files in ``shift``, which differed by up to
0.009 ps. The read allows 0.05 ps.

.. table:: Worst slack in the reads, in ps

   ==========  =======  ==========  =========  =========
   level       mode     SS setup    FF hold    TT hold
   ==========  =======  ==========  =========  =========
   sgc_top     func     107.5       13.1       24.4
   sgc_top     shift    758.4       13.1       24.4
   sgc_lane    func     19.7        8.1        21.1
   sgc_lane    shift    20.0        8.1        21.1
   sgc_codec   func     3.8         4.3        16.1
   sgc_codec   shift    3.8         4.3        16.1
   ==========  =======  ==========  =========  =========

The reads time each level in OpenSTA on its own, from the hand-off files, so
their worst slack can differ from sign-off's by a fraction of a ps (codec
setup 3.8 against 4.3 ps).

The block's abstract read under one instance with 610 signal pins matching
the timing views and the netlist, ``VDD`` and ``VSS`` on M8 and M9, and 15
obstructions. The first one-instance read put the budgets on the ports with
the clock uncertainty alone and found every output about 30 ps better
through the timing view than on the layout (``out_data`` 29.7 to 31.7 ps at
SS), while the inputs agreed within 7 ps (``in_data`` within 2 ps). The
model's clock-to-output arcs carry no derate, whereas its setup and hold arcs
already contain the block's derates. With the block's own 5% derates added to
the read, as the constraints set them, every data port of the a12f8ac build
agreed within the following:

::

   func slow:  most pessimistic setup at scan_in[9], 229.4 ps through the timing view against 235.9 ps on the layout
   func slow:  most optimistic hold at scan_in[9], 157.6 ps through the timing view against 152.0 ps on the layout
   shift fast: most optimistic hold at scan_in[26], 61.4 ps through the timing view against 57.2 ps on the layout

On the release build the widest differences are on the ring inputs:

::

   func slow:  most pessimistic setup at ring_in[15], 2323.2 ps through the timing view against 2328.0 ps on the layout
   func slow:  most optimistic hold at ring_in[15], 199.2 ps through the timing view against 194.1 ps on the layout
   func fast:  most optimistic hold at ring_in[15], 95.5 ps through the timing view against 91.9 ps on the layout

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
