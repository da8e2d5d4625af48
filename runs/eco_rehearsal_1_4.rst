Metal-only ECO rehearsal on the release 1.4 lane
================================================

The metal-only ECO stage (``doc/eco.rst``) was rehearsed again on the lane of
the release 1.4 candidate, a clean clone of c220b87, whose lane signed off
there with SIGNOFF PASS (DEF sha256 ``c80aa23f``, 14 spare groups, 210 spare
cells). Since release 1.3 each memory clock pin of the lane has a clock gate
of its own, and the tree builder places that gate where the memory's clock
buffer stood. The change is the rehearsal patch of release 1.3
(``eco/lane_rehearsal/rtl.patch``, :doc:`eco_rehearsal`), and no release
carries it. The commands were those of release 1.3, with the release build's
lane, codec and top layouts and views copied into the build folder::

   make eco-synth-lane eco-rtl-lane
   make metal-eco-lane
   make eco-test-lane eco-bench-lane eco-bench-top
   make signoff-eco-lane SIGNOFF_FLAGS=--record
   make timing-top-eco-lane eco-flat-lane

The patched RTL was synthesized with the release's own script in 15 s.


Changed logic
-------------

Matching the patched netlist to the released final netlist found the same
four changed registers and one new one as in release 1.3. No memory clock
gate is a changed point, since the patch leaves every memory enable as it
was. Each changed register fits a two-input function of its released value
and one new net, as before. The patch took 5 gates of the patched netlist and
16 nets of the released one, and synthesis onto the free spare cells gave 19
gates. The edited netlist was proved equal to the patched RTL before routing.

.. table:: Spares used and their distance to the mean of the cells and registers that each joins

   ======================  ==========================================  ==============
   spare                   logic                                       distance (um)
   ======================  ==========================================  ==============
   ``spare_g07_dff_0``     register ``issue_nan``                      6.1
   ``spare_g11_ao32_0``    its load enable (``li_ready``)              29.3
   ``spare_g07_inv_0``     its output inverted                         7.1
   ``spare_g08_nand2_0``   NaN detection of ``held_scale``             35.5
   ``spare_g12_inv_1``     NaN detection                               16.6
   ``spare_g12_nand2_1``   NaN detection                               9.5
   ``spare_g12_nor2_0``    NaN detection                               4.0
   ``spare_g12_nor2_1``    NaN detection                               7.4
   ``spare_g13_nand2_0``   NaN detection                               37.9
   ``spare_g13_nand2_1``   NaN detection                               25.6
   ``spare_g13_nor2_0``    NaN detection                               23.0
   ``spare_g08_nand2_1``   ``issue_left``                              25.5
   ``spare_g12_inv_0``     ``issue_left``                              20.9
   ``spare_g12_ao32_0``    ``issue_right_amount[0]``                   18.7
   ``spare_g12_nand2_0``   ``issue_right_amount[1]``                   18.8
   ``spare_g07_nand2_0``   word 0 of a NaN block                       10.4
   ``spare_g07_nor2_0``    word 0 of a NaN block                       18.8
   ``spare_g03_nor2_0``    ``s2_clamped``                              21.8
   ``spare_g03_inv_1``     ``s2_clamped``                              10.0
   ======================  ==========================================  ==============

Group g12 now lies over the issue registers, so the changed registers' gates
take g12 and the NaN detection spreads over g12, g13 and g08 beside the
``held_scale`` logic of the input stage. Two NAND2 of the NaN detection sit
35.5 and 37.9 um from the mean of their inputs, beyond the reach of 30 um
that the spare plan states, because g12 has only two NAND2 and g13 lies
about 20 um from the ``held_scale`` logic. The stage reports this and goes
on, as in release 1.3 (36.0 um).


Placement of the patch
----------------------

The first run of ``make metal-eco-lane`` completed without a fault, but the
ECO'd lane failed setup at SS by 50.2 ps, at ``s2_clamped``::

   final timing: setup -50.2 ps (TNS -50.2), hold 4.1 ps (TNS 0.0)

   u_issue._1788_/Y (OR4x1_ASAP7_75t_R)         1020.7 v
   spare_g06_nor2_1/Y (NOR2x1_ASAP7_75t_R)      1120.8 ^   10.3 fF, 169.1 ps slew
   spare_g03_inv_1/Y (INVx1_ASAP7_75t_R)        1194.0 v
   u_issue.s2_clamped$_SDFF_PP1_/D              1194.8     -50.2 slack

The register's released value comes from an OR4 1 um from the register, with
182.8 ps of setup slack at SS. The patch ORs it with the word-0 flag through
a NOR2 and an INV. The stage placed the INV beside the register (g03), but
the NOR2 at the mean of its three neighbours, which the flag's driver in g07,
54 um away, pulled off the path. The nearest NOR2 to that mean was in g06,
28 um from the register, so the released value went out to g06 and back.
The stage was at fault: it weighed a late input no more than an early one.
The memory gates played no part, since the clock arrival at both ends of the
path is the released tree's.

The stage now counts the driver of a changed register's released value four
times when it places the patch, as it counts the register that a gate
drives (``flow/metal_eco_patch.py``, ``doc/eco.rst``). That value arrives
as late as the release's timing allowed, so the gates that join it to its
register stay on its path. The NOR2 then took g03, beside the INV and the
register, and every other spare stayed as it was. The ECO'd lane's setup at
SS went from -50.2 to +15.4 ps in the stage's final report, against
+14.9 ps in the released layout's own.


Routing
-------

The patch touched 45 nets: 19 new ones, the 16 released nets that gained a
load (three of them the old data nets of their registers), the old data net
of ``issue_right_amount[1]``, which lost its register because the patch reads
that value before its inverter, and the 9 tie nets that the spares left. The router routed them in one round with every
other wire held as special wire, and left no marker. The final layout
differs from the released one in those 45 nets alone. The touched nets took
273.8 um of wire in the released layout and 1,165.0 um after, 891.2 um more.
Fill found no gap, check_antennas found no violation, and every supply pin
stayed connected.

::

   eco: round 1, 27682 nets held with 649539 shapes, 45 to route, 0 free to move
   eco: round 1 leaves 0 markers
   splice: 45 touched nets routed (19 new), 0 of 0 released nets rerouted, 0 other nets differ from the released layout
   fill: 0 cells added
   route: 0 router markers, 0 antenna violations
   metal ECO: 45 s from the released layout to the final database

The stage took 45 s from the released layout to the final database, and
1 min 58 s with the GDS, the extraction and the three timing views, on four
threads. The first run took 46 s and 2 min 4 s, and touched 46 nets (the tie
net of g06 too) with 906.5 um of new wire.

The stage prints its final timing and does not stop on a negative slack, so
the first layout would have reached sign-off, whose slack check fails it.


Timing
------

The lane's and the top's figures before the ECO are those of the release
build's own whole sign-off runs, and the lane's after it those of the ECO's.
The top's after it come from sign-off's timing checks of the same top layout
with the ECO'd lane's views in all four instances. Flat timing reads the
lane's netlist and parasitics in all four instances, with the released lane
(``make check-flat``, the same figures as the release build's own) and with
the ECO'd one (``make eco-flat-lane``).

.. table:: Worst slack before and after the ECO, in ps

   ===================================  ============  ===========
   check                                before        after
   ===================================  ============  ===========
   lane sign-off, setup at SS           +16.3         +16.7
   lane sign-off, hold at FF            +3.8          +4.1
   top sign-off, setup at SS            +32.8         +32.8
   top sign-off, hold at FF             +2.7          +2.7
   flat, setup at SS, ``func``          +29.7         +29.9
   flat, hold at FF, ``func``           +3.7          +3.7
   flat, setup at SS, ``shift``         +749.1        +749.1
   flat, hold at FF, ``shift``          +3.7          +3.7
   ===================================  ============  ===========

Each level's worst setup and hold stay within 0.4 ps of the released
layouts'. The changed registers lose up to 251 ps of setup at SS and keep at
least 60.6 ps. Their hold at FF stays above 88 ps, and the new flop's above
35 ps. The top's figures are equal because the ECO changes no path through a
lane's ports. Flat timing times four more endpoints in ``func``, the four
``issue_nan`` flops.

.. table:: Slack at the changed registers' data pins in ``func``, from sign-off's timing tables, in ps

   ====================================  ==========  ==========  ==========  ==========
   register                              setup SS    setup SS    hold FF     hold FF
                                         before      after       before      after
   ====================================  ==========  ==========  ==========  ==========
   ``issue_left``                        +394.0      +143.0      +43.9       +124.9
   ``issue_right_amount[0]``             +265.0      +60.6       +75.0       +88.8
   ``issue_right_amount[1]``             +259.7      +66.5       +71.5       +99.3
   ``s2_clamped``                        +182.8      +92.0       +80.2       +89.1
   ``issue_nan`` (``spare_g07_dff_0``)   -           +409.6      -           +35.7
   ====================================  ==========  ==========  ==========  ==========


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
   * - ECO sign-off, ``signoff/sgc_lane_eco.toml``, whole run
     - SIGNOFF PASS, 29 passed, 8.8 min on eight cores
   * - the same run's ``frozen`` check
     - 0 changes to base layers, placement, pins and outline; 45 nets rerouted
   * - top timing with the ECO'd lane
     - 8 of 8 timing checks pass, 5.0 min on four threads
   * - flat timing, both modes
     - no failing endpoint, 1.8 min on four threads

The whole run was made with ``--record``, which wrote the configuration's
figures over the rows of the release 1.3 rehearsal in ``runs/signoff.csv``.
That change is committed with this record. The run passed::

   SIGNOFF PASS sgc_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its equivalence check proves the ECO'd netlist equal to the netlist of the
patched RTL, and its testbench, gate-level, coverage and mutant checks run
the directed test as an extra bench beside every run of the lane testbench
(99.5% of lines and branches covered, 27 of 30 mutants caught and 17 of 20
in control logic, both bars met by the lane testbench alone). Its power
check gives 27.28 mW on the workload, against 27.275 mW for the released
lane. The top's timing checks and the flat timing were run before the whole
sign-off run, while the release build's own runs held the machine.


Against release 1.3
-------------------

.. table:: The rehearsal on the release 1.3 and release 1.4 lanes

   ====================================  ======================  ======================
   figure                                release 1.3             release 1.4
   ====================================  ======================  ======================
   released lane DEF (sha256)            ``95eb02e7``            ``c80aa23f``
   spare groups, spare cells             12, 180                 14, 210
   changed and new registers             4 and 1                 4 and 1
   spares used, groups                   19 in 5                 19 in 6
   farthest spare from its logic         36.0 um                 37.9 um
   nets touched                          45                      45
   wire added                            762.0 um                891.2 um
   router rounds, markers                1, 0                    1, 0
   synthesis of the patched RTL          21 s                    15 s
   stage, to final database              56 s                    45 s
   stage, with GDS, extraction, views    2 min 37 s              1 min 58 s
   ECO sign-off                          PASS, 29, 9.9 min       PASS, 29, 8.8 min
   lane setup at SS, before and after    +13.5, +13.4 ps         +16.3, +16.7 ps
   lane hold at FF, before and after     +3.5, +3.7 ps           +3.8, +4.1 ps
   worst changed register, setup SS      +54.6 ps                +60.6 ps
   top setup at SS, hold at FF, after    +64.6, +3.1 ps          +32.8, +2.7 ps
   flat ``func`` setup, hold, after      +24.9, +3.7 ps          +29.9, +3.7 ps
   lane power on the workload, after     38.70 mW                27.28 mW
   ====================================  ======================  ======================

The 1.3 figures are those of :doc:`eco_rehearsal`. That rehearsal put the
NOR2 of ``s2_clamped`` in g03 beside its INV without the weight on the
released value. On the 1.4 lane the spare positions tipped it to g06, and the
weight now keeps it in g03.


Not done
--------

* The spare flops are in no scan chain, so ``issue_nan`` is not scan-tested.
* The top was not built again on the ECO'd lane, and its whole sign-off was
  not run with it. Only its timing checks were, with the lane's views.
* Two NAND2 of the patch lie beyond the spare plan's reach of 30 um (35.5 and
  37.9 um). The spare plan was not changed for it.
* The stage with its new placement weight was not run again on the release
  1.3 lane, whose record stays as it was.
