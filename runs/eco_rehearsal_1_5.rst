Metal-only ECO rehearsal on the release 1.5 lane
================================================

The metal-only ECO stage (``doc/eco.rst``) was rehearsed again on the lane of
the release 1.5 candidate, a clean clone of 6befb4a built at the 909 ps core
period and brought forward to 7f69af4 without a rebuild, whose lane signed
off there with SIGNOFF PASS at both grades (DEF sha256 ``45fcc254``, 13 spare
groups, 195 spare cells). The rehearsal ran in a build folder seeded from
another build of the same flow files. Its lane, codec and top final DEF and
netlists are those of the release build byte for byte (DEF sha256
``45fcc254``, ``80080f69`` and ``725194ea``), and so are the partitions'
views, so the rehearsal's lane is the release's lane. The change is the
rehearsal patch of release 1.3 (``eco/lane_rehearsal/rtl.patch``,
:doc:`eco_rehearsal`), and no release carries it. The commands were those of
release 1.4, where each sign-off and top timing target now runs the 1.0 GHz
configuration and then the 1.1 GHz one::

   make eco-synth-lane eco-rtl-lane
   make metal-eco-lane
   make eco-test-lane eco-bench-lane eco-bench-top
   make timing-top-eco-lane eco-flat-lane

The ECO's whole sign-off runs (``make signoff-eco-lane-1g0
SIGNOFF_FLAGS=--record`` and the same with ``-1g1``) started once the
release build's own ``--release`` runs had ended, since only one whole
sign-off run may hold the machine at a time. That came after the rest of
this record was written, which therefore gives the lane's figures after the
ECO from its configurations of both grades run with the timing, ``frozen``
and equivalence checks alone (see Timing). The whole runs then gave SIGNOFF
PASS at both grades with the same figures::

   SIGNOFF PASS sgc_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sgc_lane_eco_1g1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

They took 9.2 and 8.7 minutes on eight cores, gave setup +34.8 and +7.8 ps at
SS, hold +2.5 ps at FF, the lane's power on the workload 27.13 and
28.05 mW, and 90% of all mutants and 85% of the control mutants by the
design's own bench, and ``runs/signoff.csv`` holds their rows.

The stage was run first at 6befb4a and, after the two fixes below, again on
the files of 7f69af4, whose constraints add the scan ports' exceptions only
where the chains exist. That run gave the same synthesized netlist, the same
final DEF and netlist byte for byte (sha256 ``58f3302b`` and ``43c0c2cf``)
and the same figures. The patched RTL was synthesized with the release's own
script, at 909 ps, in 14 s.


Changed logic
-------------

Matching the patched netlist to the released final netlist found the same
four changed registers and one new one as in releases 1.3 and 1.4. The patch
took 5 gates of the patched netlist and 15 nets of the released one, and
synthesis onto the free spare cells gave 17 gates. The edited netlist was
proved equal to the patched RTL before routing.

.. table:: Spares used and their distance to the mean of the cells and registers that each joins

   ======================  ===============================================  ==============
   spare                   logic                                            distance (um)
   ======================  ===============================================  ==============
   ``spare_g12_dff_0``     register ``issue_nan``                           18.5
   ``spare_g12_oai22_0``   its load, under ``li_ready``                     12.0
   ``spare_g12_inv_1``     ``li_ready``, from its register's output         11.6
   ``spare_g12_nand2_0``   NaN detection of ``held_scale``                  4.1
   ``spare_g12_nand2_1``   NaN detection                                    1.3
   ``spare_g11_nor2_0``    NaN detection                                    17.0
   ``spare_g07_nand2_1``   NaN detection                                    34.3
   ``spare_g08_nand2_0``   NaN detection                                    38.2
   ``spare_g07_nor2_0``    NaN detection                                    16.6
   ``spare_g11_nand2_0``   NaN detection                                    8.2
   ``spare_g11_inv_1``     NaN detection, inverted                          7.0
   ``spare_g11_nor2_1``    ``issue_left``                                   5.3
   ``spare_g11_ao32_0``    ``issue_right_amount[0]``                        6.4
   ``spare_g11_nand2_1``   ``issue_right_amount[1]``                        8.0
   ``spare_g07_nand2_0``   word 0 of a NaN block                            17.1
   ``spare_g07_nor2_1``    word 0 of a NaN block                            6.5
   ``spare_g03_nor2_1``    ``s2_clamped``                                   8.6
   ``spare_g03_inv_0``     ``s2_clamped``                                   6.9
   ======================  ===============================================  ==============

Group g12 lies between the ``held_scale`` registers and the issue registers,
g11 beside the issue registers and g03 beside ``s2_clamped``. The two NAND2
that read four ``held_scale`` bits with 268 to 404 ps of setup slack sit 34.3
and 38.2 um from the logic that they join, beyond the reach of 30 um that the
spare plan states, because the patch needs seven NAND2 and g12 and g11 have
two each. The stage reports this and goes on, as in releases 1.3 and 1.4.


Placement of the patch
----------------------

The first run of ``make metal-eco-lane`` completed without a fault, but its
final timing missed setup at SS at 909 ps, at the ``li_ready`` output::

   final timing: setup -8.9 ps (TNS -8.9), hold 4.0 ps (TNS 0.0)

   u_input.li_ready$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)   5.8 fF     332.0 v
   u_input._179_/Y (INVx1_ASAP7_75t_SL)                  23.7 fF    457.2 ^   253.6 ps slew
   li_ready (out)                                                   465.5 ^
   output external delay                                 -636.0     456.6     -8.9 slack

The patch loads ``issue_nan`` while ``li_ready`` is high, and its AO32 read
``li_ready`` on the port net and its inverse on the register's output. The
port net was touched, so the router drew all its wires again, and with the
same length of wire its load went from 18.1 to 23.3 fF on sign-off's
extraction. There the released path had 44.4 ps of slack against the 636 ps
budget at 909 ps and lost 48.7 ps. The
stage was at fault twice. It read a value on a port net while the block holds
that value inside, and it placed the patch with no regard to the slack of
the nets that it reads, which at 909 ps is far smaller than at 1.0 GHz.

The first fix keeps every port net as released: a value is read
from a net inside the block wherever one holds it, in either polarity, and a
net read in both polarities is one input of the patch. ``li_ready`` is now
read on its register's output alone, through a spare inverter. With that
alone, the OAI22 and the inverter that read it went to g11, 50 um away, and
the same path missed by 48.8 ps.

The second fix weighs each read by its released slack. A new
session of the stage times the released lane on sign-off's extraction at the
build's period, and every net that the patch reads with under 250 ps of
setup slack (``ECO_LATE_SLACK``) counts its driver four times when the patch
is placed, as the released value of a changed register already did. Eight
of the 15 inputs are such reads: ``li_ready``'s register output (44.4 ps), the
four released values (138.4 to 157.9 ps), and three ``held_scale`` bits
(140.0, 170.1 and 245.8 ps). The cell most tied to these points takes its
spare first, so both g12 NAND2 took the three tight ``held_scale`` bits
and the gates on ``li_ready`` to g12. The stage's final setup at SS went to
+5.2 ps, against +6.0 ps in the released layout's own final report::

   eco: released slack of 17 nets that the patch reads
   assign: 8 inputs read late, _1928_ 245.8 ps, u_issue._0664_ 157.9 ps, ...
   final timing: setup 5.2 ps (TNS 0.0), hold 4.1 ps (TNS 0.0)

A weight for the paths to output ports alone was tried first and dropped. It
mended ``li_ready`` (+11.7 ps) but left ``held_scale[0]``, with 140 ps of
slack, on a NAND2 in g08 38 um away, and ``issue_right_amount[1]`` missed by
16.4 ps.

Sign-off measures a port budget from the mean clock arrival and not from the
flow's reference register. Its slack check, run alone at 1.1 GHz on the
first layout (``signoff run signoff/sgc_lane_eco_1g1.toml --only
corners,parasitics,slack``, 3.6 min), passed with ``li_ready`` at +24.6 ps
against +72.3 ps in the released lane, so the first layout would have met
sign-off while it missed the flow's own constraints, to which every release
is closed.


Routing
-------

The patch touched 43 nets: 18 new ones, the 15 released nets that it reads
(two of them the old data nets of their registers), the old data nets of
``issue_left`` and ``issue_right_amount[1]``, which lose their registers
because the patch reads those values before their inverters, and the 8 tie
nets that the spares left. The first round left 5 markers, and the second,
with the 108 held nets within 1 um of them released to the router, left
none. The router moved 3 of those 108 nets
(``u_regs._010_``, ``u_regs._056_``, ``u_regs._385_``), and every other net
is as released. The touched nets took 294.6 um of wire in the released
layout and 949.6 um after, 655.0 um more. Fill found no gap, check_antennas
found no violation, and every supply pin stayed connected.

::

   eco: round 1, 27861 nets held with 672620 shapes, 43 to route, 0 free to move
   eco: round 1 leaves 5 markers
   eco: round 2, 27753 nets held with 668252 shapes, 43 to route, 108 free to move
   eco: round 2 leaves 0 markers
   splice: 43 touched nets routed (18 new), 3 of 108 released nets rerouted, 0 other nets differ from the released layout
   fill: 0 cells added
   route: 0 router markers, 0 antenna violations
   metal ECO: 58 s from the released layout to the final database

The stage took 58 s from the released layout to the final database, with the
slack session, and 2 min 22 s with the GDS, the extraction and the three
timing views, on four threads. At 6befb4a, with the release build's own runs
on the machine, the same run took 84 s and 3 min 9 s.


Timing
------

The lane's and the top's figures before the ECO are those of the release
build's own whole sign-off runs at each grade. The ECO's whole sign-off runs
came later, as said above, so the lane's figures after it come from its own
configurations of both grades run with the timing, ``frozen`` and
equivalence checks alone::

   signoff run signoff/sgc_lane_eco.toml -D eco=build/sgc_lane_eco -D layout=build/sgc_lane_eco/layout \
     -D start=build/sgc_lane/layout -j 4 --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,frozen,equiv \
     --out build/signoff/sgc_lane_eco_checks

and the same with ``sgc_lane_eco_1g1``. The top's figures after it come from
sign-off's timing checks of the same top layout with the ECO'd lane's views
in all four instances (``make timing-top-eco-lane``). Flat timing reads the
lane's netlist and parasitics in all four instances, with the released lane
(``make check-flat-p1000 check-flat-p909``) and with the ECO'd one (``make
eco-flat-lane``). Shift has no core period, so its flat figures serve both
grades.

.. table:: Worst slack before and after the ECO, in ps

   ===================================  ==========  ==========  ==========  ==========
   check                                1.0 GHz     1.0 GHz     1.1 GHz     1.1 GHz
                                        before      after       before      after
   ===================================  ==========  ==========  ==========  ==========
   lane sign-off, setup at SS           +35.3       +34.8       +8.3        +7.8
   lane sign-off, hold at FF            +2.5        +2.5        +2.5        +2.5
   top sign-off, setup at SS            +80.8       +80.8       +25.7       +25.7
   top sign-off, hold at FF             +4.0        +4.0        +4.0        +4.0
   flat, setup at SS, ``func``          +80.8       +80.8       +21.6       +21.6
   flat, hold at FF, ``func``           +2.5        +2.5        +2.5        +2.5
   flat, setup at SS, ``shift``         +758.6      +758.5      +758.6      +758.5
   flat, hold at FF, ``shift``          +2.5        +2.5        +2.5        +2.5
   ===================================  ==========  ==========  ==========  ==========

The lane's worst setup at SS is at the same end before and after, the
clock gate enable of the input stage (``li_valid`` to
``u_input.u_held_gate``), and moves by 0.5 ps at both grades. Its worst hold
at FF does not move. The changed registers lose up to 102 ps of setup at SS
and keep at least 41.4 ps at 1.1 GHz and 132.4 ps at 1.0 GHz. Their hold at
FF rises, and the new register's is +32.4 ps. ``li_ready`` leaves the lane
33.6 ps later and keeps 38.7 ps of its budget at 1.1 GHz. The top's figures
do not move, because sign-off's tables of the top have no end whose worst
path starts at a lane's ``li_ready``, before or after. Flat timing times
four more endpoints in ``func``, the four ``issue_nan`` registers. Hold at FF
does not depend on the period, so its figures are the same at both grades.

.. table:: Slack at the changed registers' data pins and at ``li_ready`` in ``func``, from sign-off's timing tables, in ps

   ====================================  ==========  ==========  ==========  ==========  ==========  ==========
   end                                   setup SS    setup SS    setup SS    setup SS    hold FF     hold FF
                                         1.0 GHz     1.0 GHz     1.1 GHz     1.1 GHz
                                         before      after       before      after       before      after
   ====================================  ==========  ==========  ==========  ==========  ==========  ==========
   ``issue_left``                        +361.4      +222.5      +270.4      +131.5      +87.3       +110.7
   ``issue_right_amount[0]``             +249.1      +138.2      +158.1      +47.2       +69.2       +87.2
   ``issue_right_amount[1]``             +234.7      +132.4      +143.7      +41.4       +70.5       +86.3
   ``s2_clamped``                        +230.6      +148.6      +139.6      +57.6       +100.0      +128.8
   ``issue_nan`` (``spare_g12_dff_0``)   -           +279.3      -           +188.3      -           +32.4
   ``li_ready`` (output port)            +99.3       +65.7       +72.3       +38.7       +66.1       +82.5
   ====================================  ==========  ==========  ==========  ==========  ==========  ==========


Verdicts
--------

.. list-table:: Checks of the rehearsal
   :header-rows: 1

   * - check
     - result
   * - directed test, released RTL
     - fails: slot 5 leaves at scale 128, ACC_SAT reads 2
   * - directed test, patched RTL
     - passes
   * - directed test, netlist of the ECO'd lane
     - passes
   * - lane testbench, every run, patched RTL
     - passes (``make eco-bench-lane``)
   * - block testbench, every run, patched lane RTL in all four lanes
     - passes (``make eco-bench-top``), merge rate 31.949 as released
   * - edited netlist against the patched RTL
     - proved equal
   * - ECO's configurations, timing, ``frozen`` and equivalence checks alone
     - 10 of 10 checks pass at each grade, 8.8 min (1.0 GHz) and 8.3 min
       (1.1 GHz) on four threads, SIGNOFF PARTIAL as ``--only`` gives
   * - the same runs' ``frozen`` check
     - 0 changes to base layers, placement, pins and outline, and no cell
       added, removed, resized or moved; 46 nets rerouted
   * - the same runs' equivalence check
     - the ECO'd netlist proved equal to the netlist of the patched RTL (164
       outputs, 6271 registers, 1210 macro inputs)
   * - ECO's whole sign-off runs, both grades
     - SIGNOFF PASS, 29 passed, at each grade, 9.2 and 8.7 min on eight
       cores
   * - top timing with the ECO'd lane, both grades
     - 8 of 8 timing checks pass at each, 8.5 min for both on four threads
   * - top crossings with the ECO'd lane, both grades
     - failed on 25 unlisted crossings from ``scan_in`` into the partitions'
       ``scan_in`` pins, as the top's own configurations did before 7f69af4;
       pass with the same ``[[crossing]]`` entry
   * - flat timing, both modes, both periods
     - no failing endpoint, 2.1 min on four threads

``signoff/sgc_top_eco.toml`` and its 1.1 GHz file lacked the entry for the
scan inputs that 7f69af4 gave the top's own configurations. The rehearsal
runs only the top's timing checks with them, which do not read it, so the
entry was added once a crossings run with the ECO'd lane was seen to fail.


Against release 1.4
-------------------

.. table:: The rehearsal on the release 1.4 and release 1.5 lanes

   ====================================  ======================  ===========================
   figure                                release 1.4             release 1.5
   ====================================  ======================  ===========================
   released lane DEF (sha256)            ``c80aa23f``            ``45fcc254``
   core period of the build              1000 ps                 909 ps
   spare groups, spare cells             14, 210                 13, 195
   changed and new registers             4 and 1                 4 and 1
   released nets read by the patch       16                      15
   spares used, groups                   19 in 6                 18 in 5
   farthest spare from its logic         37.9 um                 38.2 um
   nets touched                          45                      43
   wire added                            891.2 um                655.0 um
   router rounds, markers                1, 0                    2, 0
   synthesis of the patched RTL          15 s                    14 s
   stage, to final database              45 s                    58 s
   stage, with GDS, extraction, views    1 min 58 s              2 min 22 s
   ECO whole sign-off                    PASS, 29, 8.8 min       PASS, 29, 9.2 and 8.7 min
   lane setup at SS, before and after    +16.3, +16.7 ps         +35.3, +34.8 ps (1.0 GHz)
                                                                 +8.3, +7.8 ps (1.1 GHz)
   lane hold at FF, before and after     +3.8, +4.1 ps           +2.5, +2.5 ps
   worst changed register, setup SS      +60.6 ps                +132.4 ps (1.0 GHz)
                                                                 +41.4 ps (1.1 GHz)
   top setup at SS, hold at FF, after    +32.8, +2.7 ps          +80.8, +4.0 ps (1.0 GHz)
                                                                 +25.7, +4.0 ps (1.1 GHz)
   flat ``func`` setup, hold, after      +29.9, +3.7 ps          +80.8, +2.5 ps (1.0 GHz)
                                                                 +21.6, +2.5 ps (1.1 GHz)
   lane power on the workload, after     27.28 mW                27.13 mW (1.0 GHz), 28.05 mW (1.1 GHz)
   ====================================  ======================  ===========================

The 1.4 figures are those of :doc:`eco_rehearsal_1_4`. The release 1.5 lane
is built at 909 ps, so at 1.0 GHz it has 19 ps more setup margin than the
release 1.4 lane, and at 1.1 GHz the patch's paths have 91 ps less room than
at 1.0 GHz. Release 1.4's rehearsal took ``li_ready`` for the same load
enable and met sign-off at 1.0 GHz, where that port had about 27 ps more of
its budget.


Not done
--------

* The spare flops are in no scan chain, so ``issue_nan`` is not scan-tested.
* The top was not built again on the ECO'd lane, and its whole sign-off was
  not run with it. Only its timing and crossings checks were, with the lane's
  views.
* Two NAND2 of the patch lie beyond the spare plan's reach of 30 um (34.3 and
  38.2 um). The spare plan was not changed for it.
* The stage with its two fixes was not run again on the release 1.3 or 1.4
  lanes, whose records stay as they were.
