Metal-only ECO
==============

A functional change found after the base layers of a level are released is made
in metal alone. The layout keeps its cells, places and fill, and the change
takes spare cells that the layout placed for the purpose (:doc:`plan`). Every
level has a scripted stage for this, ``make metal-eco-lane``,
``metal-eco-codec`` and ``metal-eco-top``, which starts from the level's
released layout and the netlist synthesized from the changed RTL. The change
itself is a patch in ``eco/``, which ``make`` applies to a copy of the whole of
the sources that the released layout was built from, in the level's ECO
folder, since one patch may change several levels.

Release 1.6 took the close command (``eco/slot_close``) this way at the
codec, on release 1.5's codec layout built from release 1.5's sources, and
the top was built from ``rtl/`` on the ECO'd codec. Release 1.7 lays every
level out again from ``rtl/``, so the stage is no longer part of the build or
of CI: the Makefile does not include ``flow/metal_eco.mk`` or
``tools/eco.mk``, and the stage and its layout comparisons
(``checks/compare_layouts.mk``) run at commit 252f968, where they made
release 1.6. The lane rehearsal of :doc:`eco_rehearsal` stays in ``eco/`` with
them. The close's patch still serves to make release 1.5's sources for the
close's released runs (``make rtl-1.5``).


The stage
---------

The stage reads the released layout's database, DEF and final netlist from the
folder that ``ECO_START_<level>`` names, and the patched netlist from
``ECO_NETLIST_<level>``, which by default is the synthesis of the patched copy
of the RTL with the release's own synthesis script, so that register names
match. The top is synthesized with the partitions as black boxes, as the
release is. The stage writes a folder laid out as the back end's, with the
final database, DEF, netlist, GDS and extracted parasitics, and a partition's
views beside it.

#. The two netlists are simulated on the same random values at every cut
   point, the registers by name, the ports and the macro and partition
   outputs. Each word holds segments in which a bit is set with odds from
   1/256 to 255/256, so that wide comparisons are met, and a segment of
   vectors from an SMT solver (``ECO_SOLVER``, z3). The solver is asked, for
   each point whose cone differs in shape between the two netlists (buffers
   and scan enables aside), for inputs on which its two functions differ,
   because random values rarely meet a change that needs many cut points at
   rare values at once, such as an expected count of zero beside a set open
   flag. A register, clock gate, macro input or output whose next value
   differs is a changed point, and a register of the patched netlist that the
   released one lacks is a new register.
#. Changed points are first set right at released nets inside their fan-in
   (rectification). A site is a net with all its loads, or one load pin of a
   net whose other loads keep its value. The site is forced to 0 and to 1 in
   the released netlist, which gives the value that it must take on each bit
   where that matters, and that value is matched to a released net, a net of
   the patched netlist, or a two-input function of the site's own value and
   either. A site is taken when its new value sets changed points right and
   sets no other point wrong, sites being taken greedily by the points that
   they set right less the gates that they need. A function that reads the
   site's own value counts a gate more where the site has under 100 ps of
   released setup slack, because the patch then lies behind it on its path. A
   plain move of a site's loads onto another released net needs 1024 bits or
   more that decide it, since a rare change can make a wrong net look right
   on a few bits.
#. Each changed point left is sought as a function of its released value and
   one net, or otherwise its cone is taken back to nets whose values the
   released netlist has already, in either polarity. Such a value is read from
   a net inside the block wherever one holds it, even in the other polarity,
   so that a port's net keeps its released wires and load. A released net that
   the patch reads in both polarities is one input of the patch.
#. That logic is synthesized onto the cells of the free spares alone, for
   speed, with each input arriving as late as its released setup slack at SS
   leaves room for, so that a late value meets the patch's last gate. Each of
   its cells and new registers takes the nearest free spare of its cell (the
   farthest with ``ECO_PLACE=farthest``, a bad placement on purpose that shows
   the timing check fail), placed at the mean of the cells and registers that
   it joins. A patch net whose loads lie more than 40 um from its driver takes
   a free spare buffer beside the far loads, since one x1 gate driving spares
   in several groups slews past the kit's limit. A register or site that it drives counts four
   times, and so does every net that it reads whose setup slack at SS in the
   released layout, on sign-off's extraction at the build's period, is under
   ``ECO_LATE_SLACK`` (250 ps), or that is a changed register's or a site's
   own value. The cell most tied to these points takes its spare first.
#. The connections are made on the released database. A spare's inputs leave
   its tie net, a changed register's data pin (or the head of the chain of
   hold buffers in front of it) and a site's load pins leave their old net,
   and every net whose pins changed is touched and loses its wires. The edited
   netlist is proved equal to the patched RTL before any wire is drawn, the
   top's with the partitions as black boxes.
#. The touched nets are routed with every other wire held. The routing
   session makes the same connections on the released database, turns the
   wires of all untouched nets into special wires, which the router keeps,
   and routes the touched nets alone. Only their wiring is taken into the
   edited layout, and every other net is compared with the released layout.
   Where the router leaves markers, the held nets near them are released to it
   in a further round, up to ``ECO_ROUNDS``, and the record names each net
   that it then moved.
#. Fill, supplies, antennas and router markers are checked as the back end
   checks them. Fill must find no gap, since a cell that it added would
   change the base layers. The final database, DEF and netlist follow, then
   the GDS, the extraction that sign-off uses and a partition's timing views.
#. The final timing is read on that extraction, setup at SS at the build's
   period and hold at FF, in ``func`` and ``shift``. A negative slack in
   ``func`` ends the stage with the path's ends named. In ``shift`` the
   stage's session reads hold at the ports otherwise than sign-off does (the
   released codec reads -24.3 ps at ``in_data[7]`` there and passes
   sign-off), so a negative slack there ends the stage only 1 ps or more below
   the released layout's own in the same session. A slew or capacitance
   violation at SS beyond the released layout's count ends it too.

The stage adds, moves and removes no cell. It cannot change a port or a pin,
add a cell function that no free spare has, or clock a new register from
anything but ``clk``, on which the spare flops hang. Each spare's distance to
the logic that it joins is reported (``spares_used.tsv``), and a spare farther
than ``ECO_REACH`` is listed with its cause: no free spare of its cell nearer,
or the nearer ones taken by the patch's other gates, which it names.

.. table:: Make targets and variables

   ==================================  ======================================================================
   name                                use
   ==================================  ======================================================================
   ``rtl-1.5``                         release 1.5's sources, ``rtl/`` without the close, checked by checksum
   ``eco-rtl-<level>``                 the patched copy of the sources
   ``eco-synth-<level>``               synthesis of the patched copy
   ``metal-eco-<level>``               the stage, with extraction, timing check and a partition's views
   ``eco-test-lane``                   the rehearsal's directed test on the released and patched RTL and netlist
   ``eco-bench-lane``, ``eco-bench-top``  the lane and block testbenches on the rehearsal's patched lane RTL
   ``eco-flat-lane``                   flat timing with the rehearsal's ECO'd lane in all four instances
   ``eco-rehearsal-lane``              the lane rehearsal's stage and tests
   ``ECO_NAME``                        the patch folder in ``eco/`` for every level, in place of
                                       ``ECO_NAME_lane`` (``lane_rehearsal``), ``ECO_NAME_codec``
                                       (``slot_close``) and ``ECO_NAME_top`` (none)
   ``ECO_START_<level>``               the released layout (``build/sgc_<level>/layout``)
   ``ECO_DIR_<level>``                 the ECO's build folder (``build/sgc_<level>_eco``)
   ``ECO_CODEC_VIEWS``, ``ECO_LANE_VIEWS``  the partitions' views that the top's stage reads
   ``ECO_LATE_SLACK``                  released setup slack in ps under which a read weighs on placement
   ``ECO_REACH``                       the spare plan's reach in um (30)
   ``ECO_PLACE``                       ``nearest``, or ``farthest`` to place the patch badly on purpose
   ``ECO_SOLVER``                      the SMT solver for the vectors (``z3``)
   ==================================  ======================================================================

At release 1.6 the codec's sign-off configurations took the ECO'd layout and
the synthesis of ``rtl/`` as ``files.synth``, so that the equivalence check
proved the ECO'd netlist against ``rtl/``, and their ``[frozen]`` table
started from release 1.5's codec DEF in the same build and kept the base
layers, placement, pins and outline (``signoff/sgc_codec.toml`` at 252f968).
The trial configurations of earlier ECOs (the lane rehearsal, the top with
the rehearsal's lane, the candidate's codec, its metal-only top and its
rebuilt top) were retired at release 1.6. Their records are
``runs/eco_rehearsal*.rst`` and ``runs/functional_eco.rst``, and the files
stand in the history up to 7287b97 and 5d79a97.

A level rebuilt in all layers
-----------------------------

Where a level's spares cannot take its part of a change, that level alone is
rebuilt from the changed RTL and closed to every target, and the levels below
it keep their layouts. The top of release 1.6 was such a level: its spares
could not take the close (``runs/functional_eco.rst`` gives the path and the
cells that are missing), and it was built from ``rtl/`` on the codec's ECO'd
layout and views. Its spare stage plans groups over every free row site
within 28 um (``SPARES_ENV_sgc_top``), since a repair buffer of the first such
build lay 31.4 um from the nearest group, where no logic had stood. The
partitions keep release 1.5's plan. Release 1.7 rebuilt every level in all
layers (``runs/release_1_7.rst``).

Rehearsal change
----------------

The stage is rehearsed on the lane with the change below. It is a rehearsal
only: the released lane does not have it, its patch is
``eco/lane_rehearsal/rtl.patch``, and no build of the release reads that
folder.

A peer block whose scale is 255, the E8M0 NaN, is added today with a shift of
``255 - e``, so its values clamp the slot's accumulators. The codec drops such
frames as malformed, so no lane meets one in the block. With the change, the
lane adds a NaN block as it adds a block far below the bucket exponent (a
right shift of three, so each contribution is 0 for a value of 0 or above and
-1 below it), and the block counts one ACC_SAT event whatever its values.

.. table:: Registers of the rehearsal change in ``u_issue``

   ======================  ========  ===================================================================
   register                change    next value
   ======================  ========  ===================================================================
   ``issue_nan``           new       ``held_scale == 255``, loaded when ``li_ready`` is high
   ``issue_left``          changed   ``!shift[8] && !nan``
   ``issue_right_amount``  changed   3 for a NaN scale, as for a shift of -4 or less
   ``s2_clamped``          changed   also set on word 0 of a block while ``issue_nan`` is set
   ======================  ========  ===================================================================

``issue_nan`` holds its block's value through word 0 only, since the next
transfer can be taken four cycles after the last and loads the flag one cycle
before the block's word 3 reaches stage 1, so the flag is counted on word 0.

The directed test ``eco/lane_rehearsal/sgc_lane_nan_tb.sv`` sends a NaN middle
peer of mixed values, NaN first and last peers of zeros, and a slot at scale
and exponent 254. It checks the three requantized blocks and reads ACC_SAT (3)
and BLOCKS (8) over the ring. It fails on the released RTL, which gives the
first block scale 128 and counts two ACC_SAT events, and passes on the
patched RTL and on the netlist of the ECO'd layout. Its sign-off
configuration ran it as an extra bench of the lane until release 1.6 retired
that configuration. Every run of the lane
testbench and of the block's testbench passes on the patched RTL, because no
case there sends scale 255 to a lane.
