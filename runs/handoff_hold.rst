Hand-off hold against sign-off
==============================

The hand-off of release 1.1 (:doc:`handoff`) read better hold at FF than
sign-off at every level when each level was timed from its hand-off netlist,
parasitics and constraints: 4.1 against 2.4 ps at the codec, 4.1 against
3.6 ps at the lane and 7.2 against 4.9 ps at the top. The comparison of the
block's timing views with the layout allowed a port to read up to 10 ps
better, and ``scan_in[2]`` read 2.8 ps better hold. This record finds the
cause, fixes the parasitics, holds every read to sign-off's figures and every
boundary arc to the layout, and rebuilds the hand-off. All figures come from
the release 1.1 build of 7cb6528, its sign-off reports and its hand-off.
The hand-off commits were made on a branch from 039af29 and then placed on
main after the clock slew commits of H-1. The commits are named here by their
names on main. The builds up to the section on the back end's views held the
hand-off changes alone, without those of H-1, and that section's build was
made on main from 7d26344.

Cause
-----

The hand-off carried each level's ``6_final.spef``, which the router writes
with its own extractor at the end of the layout flow. Sign-off extracts
afresh in OpenROAD from the final DEF with the kit's rules, with the kit's
via resistance on every cut layer and coupling capacitance kept. The
technology LEF gives the cuts no resistance, and the router's extractor
takes none of these settings. On the same layouts the two give:

.. table:: Parasitics of the release 1.1 layouts

   =========  ===============  ===============  ====================
   level      router (pF)      sign-off (pF)    net capacitance,
                                                median ratio
   =========  ===============  ===============  ====================
   sgc_codec  39.57            36.38            0.905
   sgc_lane   49.99            46.29            0.887
   sgc_top    38.91            36.55            0.888
   =========  ===============  ===============  ====================

Sign-off's resistance is 1.9% higher on the median net. Its three files
(``SS``, ``TT``, ``FF``) are identical, since the kit has one set of rules.

The codec's worst FF hold end in ``func`` shows both effects. Sign-off
reports 2.4 ps from ``scan_in[2]`` through three hold cells to
``u_skid.out_data[8]$_DFF_P_/SI``. The same end read from the release 1.1
hand-off files gives 4.3 ps, and its worst end (``enc_data[54]``) 4.1 ps:

.. table:: ``scan_in[2]`` to ``u_skid.out_data[8]$_DFF_P_/SI``, ``func`` at FF, in ps

   ==============================================  ========  ========
   figure                                          sign-off  hand-off
   ==============================================  ========  ========
   input delay, ``-min``                           109.7     108.451
   data arrival at ``SI``                          166.6     166.0
   capture clock at ``CLK``                        146.3     143.8
   ``clkbuf_1_0__f_clk`` stage                     26.8      25.1
   ``clkbuf_leaf_2_clk`` stage                     24.4      23.3
   required time                                   164.2     161.7
   slack                                           2.4       4.3
   ==============================================  ========  ========

The hold cells' net after ``hold4498`` has 0.243 fF grounded in the router's
file and 0.192 fF in sign-off's, of which 0.119 fF is coupling. The data path
is therefore 0.6 ps faster at sign-off, while the longer clock nets, with
the via resistance, clock the capture flop 2.5 ps later. The budgets were
measured on the router's parasitics too, so the input delay came out 1.25 ps
early. The input delay is the reference register's early arrival less
10 ps. With sign-off's own ``FF.spef`` in place of the hand-off's, the
release 1.1 constraint file gives 1.184 ps on this end, and once the budgets
are measured on the same parasitics the read gives 2.392 ps, sign-off's
figure to the last digit.

The other candidates were checked and are not the cause. The hand-off
constraints carry sign-off's own derates (5% early and late, 10% on the
memories, which have typical views only). Sign-off reads the kit's NLDM
libraries of each corner, with its own copies of the sequential libraries
that drop the ``when`` condition of the clock gates' clock arc. The reads use
the stock libraries and still give sign-off's worst slack in every mode and
corner, so on this design the condition changes no worst path. Recovery,
removal and clock gating checks, which sign-off enables, changed nothing on
the codec at FF and are now enabled in every read. Each session loads one
corner, as sign-off does.

Fix
---

``handoff/extract.tcl`` extracts each level in OpenROAD from its final DEF
with the kit's rules, the kit's via resistance on each cut layer and coupling
capacitance kept. Its file of each level equals sign-off's parasitics of
the same build (``SS``, ``TT`` and ``FF`` alike) but for the header lines. The budgets are measured on them, with the
parasitics read again after the constraints as sign-off reads them. Each
read of a hand-off constraint file now also compares its worst setup and hold
with the figures of the level's sign-off ``report.json`` for its mode and
corner, and fails on a difference over 0.05 ps.

The timing views, written from the new parasitics, still read better than
the layout at some ports. The worst is hold at ``ring_in[2]`` at FF,
127.5 ps through the view against 123.2 ps on the layout. On the layout, the
``BUFx4_ASAP7_75t_R`` driver into the routed port net takes 22.2 ps and the
path from the port to the flop 132.7 ps. Through the view, the same driver
into the pin's lumped 20.8 fF takes 14.5 ps, and the view's hold arc stands
for 144.4 ps from the pin to the flop, since the view was written without
the driver. A Liberty pin cannot hold the routed net, so this residual
cannot be removed where it arises. The views carry it as pessimism.
``handoff/view_margin.py`` adds a margin to every input's setup and hold
check, takes one off every output's early clock-to-output arc and adds one to
its late arc. Each level's margin is the largest residual of any mode and
corner with about 0.5 ps to spare for the next layouts:

.. table:: Margins, in ps

   ===========================  =======  =========  ========
   arc                          sgc_top  sgc_codec  sgc_lane
   ===========================  =======  =========  ========
   input setup                  +2.0     +2.0       +1.0
   input hold                   +5.0     +9.5       +2.5
   early clock-to-output        -1.0     -2.0       -1.0
   late clock-to-output         0        +0.5       +0.5
   ===========================  =======  =========  ========

The hand-off used to copy the partitions' timing views from the back end,
which writes them from the router's extraction. It now writes them from the
hand-off parasitics, as it writes the block's, and reads each of the 12 views
under one instance against its level's layout. The comparison in
``handoff/read_block.tcl`` now fails where a port reads more than 0.1 ps
better than the layout, in place of 10 ps, and leaves out the ports that
case analysis holds constant. The two arcs of an output are told apart
where their tables meet, because the lane's ``ring_out[13]`` and
``ring_out[14]`` have them on different load indices. Taken by the mean of
their values, the margins went to the wrong arcs there, and the read failed
at 0.71 ps better setup. The integration notes give the margins and the
reason.

The comparison with sign-off was seen to fail once through make, at fe932b7,
on the codec's ``func`` read at FF in a scratch hand-off folder given the
router's parasitics, as release 1.1 carried them
(``make HANDOFF=DIR DIR/work/read/sgc_codec_func_fast.rpt`` with
``DIR/sgc_codec/sgc_codec.spef`` copied from ``6_final.spef``)::

   worst setup slack 86.948 ps, sign-off 85.535 ps
   worst hold slack 4.064 ps, sign-off 2.392 ps
   fault: worst setup slack 86.948 ps, 1.413 ps from sign-off's 85.535 ps
   fault: worst hold slack 4.064 ps, 1.672 ps from sign-off's 2.392 ps

The comparison of the views with the layout was seen to fail through make,
at a4b47f3, on the block's ``func`` view at FF built without the hold
margin
(``make -W handoff/view_margin.py build/handoff/work/read/sgc_top_block_func_fast.rpt HANDOFF_MARGIN_HOLD=0``)::

   ports: input hold through the timing view less the layout, -1.096 to 4.268 ps over 304 ports
   fault: hold at ring_in[2] is 4.268 ps better through the timing view than on the layout, against 0.100 ps
   Error: read_block.tcl, 150 sgc_top views: 39 faults, the first: hold at ring_in[6] is 0.422 ps better through the timing view than on the layout, against 0.100 ps

It failed again at 1fbde93 on every partition view built without margins
(``HANDOFF_MARGINS_sgc_codec="0 0 0 0"``, and the same for the lane), for
instance::

   ports: input hold through the timing view less the layout, -9.197 to 6.217 ps over 429 ports
   fault: hold at in_data[157] is 6.217 ps better through the timing view than on the layout, against 0.100 ps
   Error: read_block.tcl, 161 sgc_codec views: 368 faults, the first: hold at dec_count[4] is 0.100 ps better through the timing view than on the layout, against 0.100 ps

Results
-------

Each of the 18 reads of a hand-off constraint file now gives sign-off's
worst setup and hold of its level, mode and corner to within 0.001 ps, at
the typical corner too. Release 1.1's figures are those that its reads
printed, to 0.1 ps.

.. table:: Worst slack of the reads against sign-off, in ps (difference in brackets)

   =========  =====  ========  =============  ================  ========  ============  ===============
   level      mode   SS setup  release 1.1    now               FF hold   release 1.1   now
                     sign-off                                   sign-off
   =========  =====  ========  =============  ================  ========  ============  ===============
   sgc_top    func   57.096    53.3 (-3.8)    57.096 (0.000)    4.929     7.2 (+2.3)    4.929 (0.000)
   sgc_top    shift  768.987   763.1 (-5.9)   768.987 (0.000)   4.929     7.2 (+2.3)    4.929 (0.000)
   sgc_lane   func   16.349    17.5 (+1.2)    16.350 (+0.001)   3.555     4.1 (+0.5)    3.555 (0.000)
   sgc_lane   shift  25.358    24.9 (-0.5)    25.359 (+0.001)   3.555     4.1 (+0.5)    3.555 (0.000)
   sgc_codec  func   10.166    10.0 (-0.2)    10.165 (-0.001)   2.392     4.1 (+1.7)    2.392 (0.000)
   sgc_codec  shift  30.482    27.8 (-2.7)    30.481 (-0.001)   2.392     4.1 (+1.7)    2.392 (0.000)
   =========  =====  ========  =============  ================  ========  ============  ===============

The block's timing views are compared port by port with the top's layout.
The table gives the largest amount by which a port reads better through the
view than on the layout, so a negative figure means that every port reads
worse. ``shift`` gives the same figures as ``func``.

.. list-table:: Block timing views less the layout, ``func``, largest per check, in ps
   :header-rows: 1

   * - views
     - corner
     - input hold
     - input setup
     - output hold
     - output setup
   * - release 1.1
     - SS
     - +2.68
     - +0.30
     - +0.46
     - -0.22
   * - release 1.1
     - FF
     - +2.87
     - +0.15
     - +0.26
     - -0.13
   * - release 1.1
     - TT
     - +2.82
     - +0.27
     - +0.26
     - -0.11
   * - sign-off's parasitics, no margin
     - SS
     - +3.88
     - +1.22
     - +0.41
     - -0.33
   * - sign-off's parasitics, no margin
     - FF
     - +4.27
     - +1.05
     - +0.26
     - -0.19
   * - sign-off's parasitics, no margin
     - TT
     - +4.22
     - +1.13
     - +0.19
     - -0.14
   * - now, with the margins
     - SS
     - -1.12
     - -0.78
     - -0.54
     - -0.33
   * - now, with the margins
     - FF
     - -0.73
     - -0.95
     - -0.69
     - -0.19
   * - now, with the margins
     - TT
     - -0.78
     - -0.87
     - -0.76
     - -0.14

.. list-table:: Partition timing views less the layout, ``func``, largest per check, in ps
   :header-rows: 1

   * - views
     - level
     - corner
     - input hold
     - input setup
     - output hold
     - output setup
   * - back end's views, as release 1.1 handed them over
     - sgc_codec
     - SS
     - +11.10
     - +1.98
     - +14.41
     - +1.57
   * - back end's views, as release 1.1 handed them over
     - sgc_codec
     - FF
     - +8.41
     - +2.91
     - +6.60
     - +2.60
   * - back end's views, as release 1.1 handed them over
     - sgc_codec
     - TT
     - +10.06
     - +2.13
     - +9.45
     - +2.33
   * - back end's views, as release 1.1 handed them over
     - sgc_lane
     - SS
     - +5.06
     - +0.96
     - +7.13
     - +1.47
   * - back end's views, as release 1.1 handed them over
     - sgc_lane
     - FF
     - +4.14
     - +0.24
     - +2.51
     - +1.58
   * - back end's views, as release 1.1 handed them over
     - sgc_lane
     - TT
     - +4.50
     - +0.34
     - +4.14
     - +1.36
   * - sign-off's parasitics, no margin
     - sgc_codec
     - SS
     - +9.08
     - +1.21
     - +1.27
     - -0.12
   * - sign-off's parasitics, no margin
     - sgc_codec
     - FF
     - +6.22
     - +1.40
     - +1.37
     - +0.17
   * - sign-off's parasitics, no margin
     - sgc_codec
     - TT
     - +7.83
     - +1.41
     - +1.39
     - +0.16
   * - sign-off's parasitics, no margin
     - sgc_lane
     - SS
     - +1.92
     - +0.30
     - +0.30
     - -0.07
   * - sign-off's parasitics, no margin
     - sgc_lane
     - FF
     - +1.96
     - +0.23
     - +0.26
     - +0.01
   * - sign-off's parasitics, no margin
     - sgc_lane
     - TT
     - +2.18
     - +0.20
     - +0.30
     - -0.02
   * - now, with the margins
     - sgc_codec
     - SS
     - -0.42
     - -0.79
     - -0.63
     - -0.65
   * - now, with the margins
     - sgc_codec
     - FF
     - -3.28
     - -0.60
     - -0.53
     - -0.36
   * - now, with the margins
     - sgc_codec
     - TT
     - -1.67
     - -0.59
     - -0.51
     - -0.36
   * - now, with the margins
     - sgc_lane
     - SS
     - -0.58
     - -0.70
     - -0.65
     - -0.59
   * - now, with the margins
     - sgc_lane
     - FF
     - -0.54
     - -0.77
     - -0.69
     - -0.51
   * - now, with the margins
     - sgc_lane
     - TT
     - -0.32
     - -0.80
     - -0.65
     - -0.55

The back end's views were compared outside make, with the same read, since
release 1.1 compared none. Their worst ports are the codec's ingress inputs
(``in_data``) for hold and its outputs to the top at SS.

The largest figures of release 1.1 stood at ``scan_in[2]``. With sign-off's
parasitics and no margin they stood at ``ring_in[2]`` (input hold),
``in_data[139]`` (input setup) and ``scan_out[12]`` (output hold).

With the margins, the most pessimistic data port reads 7.8 ps worse setup
(at TT) and 6.3 ps worse hold (at SS) than the layout, and ``rst_n`` in
``shift`` 8.3 ps worse setup.

``make handoff`` at df5dcc0 built every view, report and read into an empty
folder of the release 1.1 build in 1,196 s on four threads, one session at a
time, against 1,053 s for the release 1.1 hand-off (:doc:`handoff`). Every
read was clean, and the manifest lists 49 files, each built at df5dcc0 with a
clean working tree. The extraction takes about 10 s a level and the six
partition views about a minute, and the comparison with sign-off's figures
adds nothing measurable. Earlier builds with the block's views alone
compared, at fe91af7 and 712c94d, took 1,105 s and 1,229 s, the second on a
busier machine.

Partition views of the back end
-------------------------------

The top's layout and its sign-off read the partitions through the back
end's own views, which ``flow/views.tcl`` wrote from the router's extraction
without margins. Since bfac3d5 the back end extracts every level's final
layout once, as sign-off does, into ``6_final_rcx.spef``
(``flow/extract.tcl``, moved from ``handoff/``). It writes the partitions'
views from that file, one corner a session, and puts the margins of the
table above on them (``flow/view_margin.py``, also moved). The hand-off
copies these parasitics and partition views in place of its own, and the
checks read the same parasitics since 0b3ef7b. The new extraction of the
top equals sign-off's ``SS.spef`` of the same layout but for its 12 header
lines.

``make views-lane views-codec final-top`` rebuilt both partitions' views and
the whole top, whose floorplan reads the views, in 5 min 39 s on four threads.
This was done at bfac3d5 in the build folder of 7d26344, with the H-1 trees.
The partition layouts did not change. The figures before are those of the top
that the build held, built on the back end's views as 7d26344 wrote them by
the same scripts with one more ECO step, which resizes the clock buffer at a
lane's clock pin. Each partition view was read under one instance against its
layout in a scratch hand-off folder, as ``make handoff`` reads it (``make
HANDOFF=DIR HANDOFF_SIGNOFF_TOLERANCE=1000
DIR/work/read/LEVEL_block_func_CORNER.rpt``). The tolerance stands in for
sign-off reports of these layouts, which the build lacks. The old views fail
that read at every corner, for instance::

   Error: read_block.tcl, 161 sgc_codec views: 862 faults, the first: setup at out_data[153] is 0.113 ps better through the timing view than on the layout, against 0.100 ps

.. list-table:: Back end's partition views less the layout, ``func``, largest per check, in ps
   :header-rows: 1

   * - views
     - level
     - corner
     - input hold
     - input setup
     - output hold
     - output setup
   * - 7d26344
     - sgc_codec
     - SS
     - +10.60
     - +2.06
     - +9.63
     - +1.39
   * - 7d26344
     - sgc_codec
     - FF
     - +8.47
     - +2.06
     - +4.13
     - +2.50
   * - 7d26344
     - sgc_codec
     - TT
     - +9.81
     - +1.75
     - +5.82
     - +2.21
   * - 7d26344
     - sgc_lane
     - SS
     - +5.10
     - +0.91
     - +6.48
     - +1.41
   * - 7d26344
     - sgc_lane
     - FF
     - +4.08
     - +0.14
     - +2.78
     - +1.72
   * - 7d26344
     - sgc_lane
     - TT
     - +4.49
     - +0.22
     - +4.02
     - +1.73
   * - bfac3d5
     - sgc_codec
     - SS
     - -1.01
     - -0.78
     - -0.62
     - -0.64
   * - bfac3d5
     - sgc_codec
     - FF
     - -3.35
     - -0.63
     - -0.45
     - -0.36
   * - bfac3d5
     - sgc_codec
     - TT
     - -1.78
     - -0.58
     - -0.51
     - -0.37
   * - bfac3d5
     - sgc_lane
     - SS
     - -0.39
     - -0.70
     - -0.64
     - -0.66
   * - bfac3d5
     - sgc_lane
     - FF
     - -0.31
     - -0.78
     - -0.69
     - -0.45
   * - bfac3d5
     - sgc_lane
     - TT
     - -0.37
     - -0.80
     - -0.66
     - -0.45

The top was then timed by sign-off alone
(``signoff run signoff/sgc_top.toml -D build=build -j 4 --only timing``,
8 checks passed in both runs), and the checks were run on the same layouts.
The boundary rows give the worst hold at FF in ``func`` of any path through
a partition's data pins. At the top they were read in an OpenSTA session of the
top's netlist with the views and sign-off's ``FF.spef``, whose worst hold is
within 0.2 ps of sign-off's, and flat from the checks' report. Flat timing before is given on the router's parasitics, which the
checks read then, and on sign-off's.

.. list-table:: The top before and after, in ps
   :header-rows: 1

   * - figure
     - before
     - after
   * - sign-off, worst setup, ``func`` at SS
     - 30.3
     - 70.4
   * - sign-off, worst hold, ``func`` at FF
     - 7.0
     - 1.4 (``in_data[244]`` into ``u_codec``)
   * - flat, worst setup, ``func`` at SS
     - 23.3 (router), 29.9 (sign-off's)
     - 41.2
   * - flat, worst hold, ``func`` at FF
     - 4.6 (router), 4.2 (sign-off's)
     - 2.6 (top's own ``u_hub.u_tracker.u_ram``)
   * - hold buffers at the top
     - 90, 5.2 um2, 0.2%
     - 59, 3.4 um2, 0.1%
   * - ``u_codec`` inputs, hold through the view, flat
     - 16.0, 12.4
     - 1.3, 18.4
   * - ``u_codec`` outputs, hold through the view, flat
     - 7.9, 9.4
     - 9.9, 11.9
   * - lane inputs, hold through the view less flat
     - +1.7 to +2.0
     - -2.7 to -2.5
   * - lane outputs, hold through the view less flat
     - -0.4 to 0.0
     - -1.0 to -0.6

Before, every partition's inputs read 1.7 to 3.6 ps better hold at the top
than flat. Now no boundary reads better, and the codec's inputs read 17.1 ps
worse, which is the codec's 9.5 ps hold margin and the spread of the
lumped-pin residual over the ingress bus. The top's ECO stage mended six
hold ends on these margins, four of them ``u_codec/in_data`` bits. The flat
hold at FF fell to 2.6 ps on a path inside the top, whose layout was placed
and built again, and stays positive.

The hand-off's reads of the rebuilt top were run against the top's sign-off
run above, with the partition views copied from the back end. Each of the six
reads of a constraint file gave sign-off's worst setup and hold exactly (for
instance 70.361 and 6.994 ps at SS, 242.642 and 1.400 ps at FF, in
``func``). The read of the block's own views then failed at SS and TT in both
modes::

   fault: hold at scan_in[10] is 1.185 ps better through the timing view than on the layout, against 0.100 ps
   fault: hold at scan_in[27] is 0.208 ps better through the timing view than on the layout, against 0.100 ps

The new top's largest hold residual is 6.2 ps at ``scan_in[10]``, over the
5.0 ps margin set on release 1.1, so the block's hold margin was raised to
6.7 ps. All six reads are then clean, with every input at least 0.5 ps worse
hold than on the layout and every output at least 0.03 ps worse setup.

The lane and the codec were then timed by sign-off alone as well, on their
unchanged layouts (lane 19.2 ps of setup at SS and 3.1 ps of hold at FF,
codec 9.5 and 2.6 ps). ``make handoff HANDOFF=DIR HANDOFF_SIGNOFF=DIR2``,
with ``DIR2`` naming the three timing runs, then completed the scratch folder
in 577 s. All 18 reads of a constraint file gave sign-off's worst setup and
hold to within 0.001 ps, and all 12 view reads were clean. The manifest
lists 49 files. The folder was built up in steps over 7d26344 to 10dbc01, so
its stamps name several commits, and some of them ``-dirty``.

Not checked
-----------

The rebuilt top breaks the clock slew limit of H-1, so ``make
check-clocks`` and ``make check-clock-slew`` fail on it. The trunk into
``clk_branch532/A`` takes 136.7 ps at SS on sign-off's parasitics (95.6 ps
on the router's), and ``ring_clk_branch534/A`` 70.2 ps. On the top before,
the same pins read 73.1 and 75.8 ps on sign-off's parasitics, over the
limit as well, against 50.7 and 50.4 ps on the router's, which the checks
read until 0b3ef7b. The trunks were then cut into legs behind relay buffers,
and the release 1.2 build passes both checks (:doc:`handoff_hardening`). The partitions' trees stay under the limit, with 63.1 ps
at worst (the lane's ``clkbuf_leaf_1_clk/A`` at SS). ``make
check-clocks-levels``, ``check-flat``, ``check-utilization`` and
``check-cells`` pass. Sign-off was run for timing alone at every level, and
no whole sign-off or clean ``make handoff`` into an empty folder was run on
this build.

The margins were set on the release 1.1 layouts. On the layouts of this build
they leave every partition port at least 0.3 ps worse than the layout, and
every port of the block at least 0.03 ps worse once its hold margin was
raised. The reads of release 1.1 are compared at the 0.1 ps that their reports
gave.
