Metal-only ECO
==============

A functional change found after the base layers of a level are released is made
in metal alone. The layout keeps its cells, places and fill, and the change
takes spare cells that the layout placed for the purpose (:doc:`plan`). The
lane has a scripted stage for this, ``make metal-eco-lane``, which starts from
a released lane layout and the netlist synthesized from the changed RTL. The
frozen RTL and the release's scripts stay as they are, so that ``make`` still
rebuilds the released database. The change itself is a patch in ``eco/``,
which ``make`` applies to a copy of ``rtl/`` in the build folder.


The stage
---------

The stage reads the released layout's database, DEF and final netlist from the
folder that ``ECO_START`` names, and the patched netlist from ``ECO_NETLIST``,
which by default is the synthesis of the patched copy of the RTL with the
release's own synthesis script, so that register names match. It writes a
folder laid out as the back end's, with the final database, DEF, netlist, GDS
and extracted parasitics, and the lane's views beside it.

#. The two netlists are simulated on the same random values at every cut
   point, the registers by name, the ports and the macro outputs. Each word
   holds segments in which a bit is set with odds from 1/256 to 255/256, so
   that wide comparisons are met. A register, clock gate, macro input or
   output whose next value differs is a changed point, and a register of the
   patched netlist that the released one lacks is a new register.
#. Each changed point is sought first as a two-input function of its
   released value and one net of the patched netlist, so that the released
   logic stays in use. Otherwise its cone is taken back to nets whose values
   the released netlist has already, in either polarity. Such a value is read
   from a net inside the block wherever one holds it, even in the other
   polarity, so that a port's net keeps its released wires and load, on which
   the port budget and the level above rely. A released net that the patch
   reads in both polarities is one input of the patch.
#. That logic is synthesized onto the cells of the free spares alone, and
   each of its cells and new registers takes the nearest free spare of its
   cell, placed at the mean of the cells and registers that it joins. A
   register that it drives counts four times, and so does the driver of a
   changed register's released value, since that value arrives as late as the
   release's timing allowed, so the gates that join it to its register stay on
   its path. The driver of every other net that the patch reads counts four
   times too where the net's setup slack at SS in the released layout, on
   sign-off's extraction at the build's period, is under ``ECO_LATE_SLACK``
   (250 ps), because a wire out to a far spare group and the patch's own gates
   can take most of such a slack (``runs/eco_rehearsal_1_5.rst``). The cell
   most tied to these points takes its spare first.
#. The connections are made on the released database. A spare's inputs leave
   its tie net, a changed register's data pin (or the head of the chain of
   hold buffers in front of it) leaves its old net, and every net whose pins
   changed is touched and loses its wires. The edited netlist is proved
   equal to the patched RTL before any wire is drawn.
#. The touched nets are routed with every other wire held. The routing
   session makes the same connections on the released database, turns the
   wires of all untouched nets into special wires, which the router keeps,
   and routes the touched nets alone. Only their wiring is taken into the
   edited layout, and every other net is compared with the released layout. Where the router leaves markers, the held nets near them
   are released to it in a further round, up to ``ECO_ROUNDS``, and the
   record names each net that it then moved.
#. Fill, supplies, antennas and router markers are checked as the back end
   checks them. Fill must find no gap, since a cell that it added would
   change the base layers. The final database, DEF and netlist follow, then
   the GDS, the extraction that sign-off uses and the timing views.

The stage adds, moves and removes no cell. It cannot change a port or a pin,
add a cell function that no free spare has, or clock a new register from
anything but ``clk``, on which the spare flops hang. A spare that is farther
than ``ECO_REACH`` from the logic that it joins is reported.

.. table:: Make targets and variables

   ==============================  ==========================================================================
   name                            use
   ==============================  ==========================================================================
   ``eco-rtl-lane``                the patched copy of the RTL and its design description for sign-off
   ``eco-synth-lane``              synthesis of the patched copy
   ``metal-eco-lane``              the stage, with extraction and views
   ``eco-test-lane``               the directed test on the released and patched RTL and the ECO's netlist
   ``eco-bench-lane``              every run of the lane testbench on the patched RTL
   ``eco-bench-top``               every run of the block's testbench with the patched lane RTL
   ``eco-flat-lane``               flat timing of the block with the ECO'd lane in all four instances
   ``eco-rehearsal-lane``          the stage and every test above
   ``signoff-eco-lane``            the ECO's whole sign-off run
   ``timing-top-eco-lane``         sign-off's timing checks of the top with the ECO'd lane's views
   ``ECO_NAME``                    the folder of the patch in ``eco/`` (``lane_rehearsal``)
   ``ECO_START``                   the released lane layout (``build/sgc_lane/layout``)
   ``ECO_DIR``                     the ECO's build folder (``build/sgc_lane_eco``)
   ``ECO_LATE_SLACK``              released setup slack in ps under which a net that the patch reads is weighted
   ==============================  ==========================================================================

The ECO has a sign-off configuration of its own,
``signoff/sgc_lane_eco.toml``. It includes the lane's limits, takes the
patched netlist as ``files.synth``, so that the equivalence check proves the
change, and the patched RTL for the RTL and testbench checks. Its
``[frozen]`` table starts from the released lane's DEF and keeps the base
layers, placement, pins and outline. The variables ``start``, ``eco`` and
``layout`` point it at another release or build.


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
patched RTL and on the netlist of the ECO'd layout. The sign-off
configuration runs it as an extra bench of the lane. Every run of the lane
testbench and of the block's testbench passes on the patched RTL, because no
case there sends scale 255 to a lane.
