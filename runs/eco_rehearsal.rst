Metal-only ECO rehearsal on the lane
====================================

The metal-only ECO stage (``doc/eco.rst``) was rehearsed on the lane of the
release 1.3 build, a clean clone of bb6e2ec, whose lane signed off there with
SIGNOFF PASS (DEF sha256 ``95eb02e7``, 12 spare groups, 180 spare cells). It
had been rehearsed before on the first build with spare cells, whose lane,
codec and top layouts are the same files, and both runs gave the same final
DEF and netlist byte for byte (DEF sha256 ``57520917``). The figures below
hold for both. The change is the rehearsal patch
``eco/lane_rehearsal/rtl.patch``: a peer block with the E8M0 NaN scale adds
as a block far below the bucket exponent and counts one ACC_SAT event. It is
a rehearsal only, and no release carries it. The commands were, with the
release build's lane, codec and top layouts and views copied into the build
folder::

   make eco-synth-lane eco-rtl-lane
   make metal-eco-lane
   make eco-test-lane eco-bench-lane eco-bench-top
   make signoff-eco-lane SIGNOFF_FLAGS=--record
   make timing-top-eco-lane eco-flat-lane

The patched RTL was synthesized with the release's own script in 21 s.


Changed logic
-------------

Matching the patched netlist to the released final netlist found four
changed registers and one new one, as ``doc/eco.rst`` lists them. Each of
the four fits a two-input function of its released value and one new net
(``issue_left`` the released value and not NaN, ``issue_right_amount`` the
released value or NaN, ``s2_clamped`` the released value or the word-0 flag),
so the released shift logic stays in use. The patch took 5 gates of the
patched netlist and 16 nets of the released one, and synthesis onto the free
spare cells (NAND2, NOR2, INV, AOI22, OAI22, AO32 and BUF) gave 19 gates. The
edited netlist was proved equal to the patched RTL before routing.

.. table:: Spares used and their distance to the mean of the cells and registers that each joins

   ======================  ==========================================  ==============
   spare                   logic                                       distance (um)
   ======================  ==========================================  ==============
   ``spare_g07_dff_1``     register ``issue_nan``                      18.7
   ``spare_g11_ao32_0``    its load enable (``li_ready``)              18.0
   ``spare_g07_inv_0``     its output inverted                         19.5
   ``spare_g08_nand2_0``   NaN detection of ``held_scale``             36.0
   ``spare_g08_nand2_1``   NaN detection                               25.2
   ``spare_g08_nor2_1``    NaN detection                               28.4
   ``spare_g11_inv_1``     NaN detection                               20.8
   ``spare_g11_nand2_0``   NaN detection                               17.5
   ``spare_g11_nand2_1``   NaN detection                               13.5
   ``spare_g11_nor2_0``    NaN detection                               8.7
   ``spare_g11_nor2_1``    NaN detection                               13.4
   ``spare_g10_nand2_0``   ``issue_left``                              11.5
   ``spare_g10_inv_1``     ``issue_left``                              12.3
   ``spare_g10_ao32_0``    ``issue_right_amount[0]``                   16.8
   ``spare_g10_nand2_1``   ``issue_right_amount[1]``                   12.2
   ``spare_g07_nand2_1``   word 0 of a NaN block                       16.3
   ``spare_g07_nor2_0``    word 0 of a NaN block                       22.3
   ``spare_g03_nor2_1``    ``s2_clamped``                              26.5
   ``spare_g03_inv_1``     ``s2_clamped``                              10.6
   ======================  ==========================================  ==============

The issue registers lie between groups g10 and g11, 13 and 19 um away, and
each group has only two NAND2, NOR2 and INV, so the 19 gates spread over five
groups. One NAND2 of the NaN detection sits 36.0 um from the mean of its
inputs, beyond the reach of 30 um that the spare plan states for the
distance from any logic cell to a group. A group over the issue registers,
or groups with four NAND2 and four NOR2, would keep a patch of this size
within two groups and inside the reach.


Routing
-------

The patch touched 45 nets: 19 new ones, the 16 released nets that gained a
load, the old data nets of the four changed registers, and the tie nets that
the spares left. The router routed them in one round with every other wire
held as special wire, and left no marker. No held net had to be released, and
the final layout differs from the released one in those 45 nets alone
(``nets.rpt`` of the stage, and sign-off's ``nets_rerouted`` of 45). The
touched nets took 339.0 um of wire in the released layout and 1,101.0 um
after, 762.0 um more. Fill found no gap, check_antennas found no violation,
and every supply pin stayed connected.

::

   eco: round 1, 27493 nets held with 661502 shapes, 45 to route, 0 free to move
   eco: round 1 leaves 0 markers
   splice: 45 touched nets routed (19 new), 0 of 0 released nets rerouted, 0 other nets differ from the released layout
   fill: 0 cells added
   route: 0 router markers, 0 antenna violations
   metal ECO: 56 s from the released layout to the final database

The first routing session read a DEF of the edited layout and turned the
untouched nets into special wires there. The router then left 34 markers,
and more as held nets near them were released (1,837 after four rounds),
shorts between the new nets on M3 and M4 and with held nets near group g11.
On the released database with the same held wires it left none, and with
the kit's wire values set it left 103. The stage's routing session therefore
reads the database and sets no wire values (``tools/README.rst``).

The stage took 56 s from the released layout to the final database, and
2 min 37 s with the GDS, the extraction and the three timing views, on four
threads (53 s and 2 min 22 s in the first rehearsal).


Timing
------

The lane's and the top's figures before the ECO are those of the release
build's own whole sign-off runs, and the lane's after it those of the ECO's. The top's after it come from
sign-off's timing checks of the same top layout with the ECO'd lane's views
in all four instances. Flat timing
(``make check-flat`` and ``make eco-flat-lane``) reads the lane's netlist
and parasitics in all four instances.

.. table:: Worst slack before and after the ECO, in ps

   ===================================  ============  ===========
   check                                before        after
   ===================================  ============  ===========
   lane sign-off, setup at SS           +13.5         +13.4
   lane sign-off, hold at FF            +3.5          +3.7
   top sign-off, setup at SS            +64.6         +64.6
   top sign-off, hold at FF             +3.1          +3.1
   flat, setup at SS, ``func``          +24.9         +24.9
   flat, hold at FF, ``func``           +3.7          +3.7
   flat, setup at SS, ``shift``         +730.6        +730.8
   flat, hold at FF, ``shift``          +3.7          +3.7
   ===================================  ============  ===========

Each level's worst setup and hold stay within 0.2 ps of the released
layouts'. The changed registers lose up to 192 ps of setup at SS, since their data now
passes through the NaN detection, spread over groups g08 and g11, and back
to g10 or g03, and they keep at least 54.6 ps. Their hold at FF stays above
50 ps. The top's figures are equal because the ECO changes no path through
a lane's ports. Flat timing times four more endpoints in ``func``, the four
``issue_nan`` flops.

.. table:: Slack at the changed registers' data pins in ``func``, from sign-off's timing tables, in ps

   ====================================  ==========  ==========  ==========  ==========
   register                              setup SS    setup SS    hold FF     hold FF
                                         before      after       before      after
   ====================================  ==========  ==========  ==========  ==========
   ``issue_left``                        +398.2      +205.9      +48.9       +101.6
   ``issue_right_amount[0]``             +241.0      +65.5       +85.1       +89.2
   ``issue_right_amount[1]``             +236.2      +54.6       +79.9       +104.0
   ``s2_clamped``                        +209.6      +115.5      +85.4       +71.7
   ``issue_nan`` (``spare_g07_dff_1``)   -           +283.7      -           +53.3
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
     - SIGNOFF PASS, 29 passed, 9.9 min on eight cores (8.9 min in the
       first rehearsal)
   * - the same run's ``frozen`` check
     - 0 changes to base layers, placement, pins and outline; 45 nets rerouted
   * - top timing with the ECO'd lane
     - 8 of 8 timing checks pass
   * - flat timing, both modes
     - no failing endpoint


The first rehearsal's first whole run failed only its ``record`` check,
since ``runs/signoff.csv`` had no row for the new configuration
(``runs/signoff.csv has no row for sgc_lane_eco: run once with --record``).
Each rehearsal's run with ``--record`` wrote the configuration's row, and the
row of the release 1.3 rehearsal is committed. The run passed::

   SIGNOFF PASS sgc_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its equivalence check proves the ECO'd netlist equal to the netlist of the
patched RTL, and its testbench, gate-level, coverage and mutant checks run
the directed test as an extra bench beside every run of the lane testbench
(99.5% of lines and branches covered, 27 of 30 mutants caught and 17 of 20
in control logic, both bars met by the lane testbench alone). The stage's own check of the held wires was seen
to fail on a copy of the released DEF with one point of ``u_regs._127_``
moved by 36 nm (``splice: 1 held nets moved``).


Not done
--------

* The spare flops are in no scan chain, so ``issue_nan`` is not scan-tested.
* The top was not built again on the ECO'd lane, and its whole sign-off was
  not run with it. Only its timing checks were, with the lane's views.
