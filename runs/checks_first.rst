First run of the project's own checks
======================================

The checks in ``checks/`` were run for the first time on the routed lane and
codec (``6_final`` of the back end, with their extracted parasitics) and on the
top after detailed placement, whose own clock tree is not built yet. The top's
netlist was written from its placed layout, and its partitions were the
routed ones. Each check was then run once on a damaged copy of its input to
see it fail.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - check
     - result
     - figures
   * - ``check-reset-x``, RTL
     - pass
     - lane, codec and top, 400 ``clk`` and 80 ``ring_clk`` cycles watched
   * - ``check-reset-x-netlist``
     - pass
     - routed lane and codec, placed top with the routed partitions
   * - ``check-scan``
     - pass
     - 28 chains, 36,105 flops, longest 2,201 (the top's two ``clk`` chains),
       96 bits through each chain once it was full
   * - ``check-cells``
     - pass
     - hold buffers 6.2% of the lane's cell area, 5.7% of the codec's, 5.5%
       of the block's (the top has no hold repair yet), SLVT 3.1% of the
       block's cells
   * - ``check-clocks-levels``
     - fails
     - the top's ``clk`` net is not buffered yet, so its sinks see 10 to 29 ns
   * - ``check-clocks``, ``check-flat``
     - not run
     - the top has no routed netlist or parasitics

On their own, the partitions' trees are well inside the block's targets. The
figures count from the partition's clock pin, at the slow corner with the
derates of the constraints.

.. code-block:: text

   clk func slow: 6031 sinks, insertion 183.9 to 247.6 ps (latest u_residual.tail[0]$_SDFFE_PP0P_/CLK),
     skew 54.3 ps with the derates on unshared paths, 29.3 ps between mean arrivals          (lane)
   clk func slow: 6270 sinks, insertion 192.2 to 255.2 ps (latest u_skid.ends[40][0]$_DFFE_PP_/CLK),
     skew 49.0 ps with the derates on unshared paths, 26.9 ps between mean arrivals          (codec)
   clock slew at 6760 pins, largest 60.7 ps at clkbuf_leaf_2_clk/A, no clock path limit in the constraints

The memories of the lane are clocked 184 to 227 ps (early to late) after the
lane's pin, and those of the codec 192 to 242 ps. No constraint file sets a
clock path slew limit, so the clock slew is reported and not judged.

Findings
--------

The first reset testbench watched ``ring_out[15]`` of the top from the edge
at which ``ring_rst_n`` rose and found it unknown there. The pin was held for
the minimum four ``ring_clk`` cycles, and each node's synchronized reset only
starts four edges after the pin falls, so the ring registers had not been
cleared yet, while the lane and codec alone happened to pass because their
ring input was zero. The testbench now watches each domain from the later of
the pin's release and the fifth edge after assertion, as the specification's
reset timing gives.

The top cannot be judged against the clock targets until its tree is built
and routed, and flat timing needs the top's routed netlist and parasitics.
Both checks stop on the missing files. A trial of the flat timing script with
the partitions' parasitics alone stopped, as it must, on 13,212 top nets
without parasitics.

Bad inputs
----------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - check
     - damaged input
     - outcome
   * - reset
     - lane netlist whose ``li_ready`` flop takes its D from an undriven net
     - fails, ``li_ready`` unknown in 400 of 400 cycles
   * - scan
     - lane netlist with the SI of one flop cut
     - fails in the trace: ``chain 3 is cut after u_input.held_data[6]``
   * - scan
     - lane netlist with ``SE`` of one flop tied low, which the trace does not
       see
     - fails in simulation: chain 3, 53 of 96 bits wrong
   * - scan
     - chain table with one polarity flipped and one length one short
     - fails, chains 0 and 2
   * - clocks
     - lane layout with one leaf clock buffer swapped for a hold buffer
     - fails: skew 109.1 ps against 100, from 54.3 ps
   * - clocks
     - lane constraints with ``set_max_transition 50 -clock_path`` on ``clk``
       added
     - fails: 7 clock pins over 50 ps, largest 60.7 ps at
       ``clkbuf_leaf_2_clk/A``
   * - cells
     - lane layout with every RVT cell swapped for SLVT
     - fails: SLVT 91.3% of the lane, 64.8% of the block
   * - cells
     - codec layout cut at 30 MB
     - fails: the layout ends before ``END DESIGN``
   * - flat timing
     - lane parasitics cut at 20 MB
     - fails: syntax error at the end of the file
   * - flat timing
     - no parasitics of the top
     - fails: 13,212 nets without parasitics

Not checked yet: the clock targets and flat timing of the assembled block,
and the reset and scan simulations on the top's routed netlist.
