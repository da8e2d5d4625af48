Integration
===========

Ottoman-SGC is one hard block per 200G port, four per NIC. It abuts the
transport engine on its south edge, where every wide interface, the ring, the
clocks and the test pins sit. The block owns its clock distribution and its
hold closure down to the pins of the south edge. This chapter lists what the
chip must provide and what the block hands over. The behaviour at the ports is
specified in :doc:`interface`.

Pins
----

All pins lie on the south edge in the transport engine's bit order, which is
the block's pin order. From west to east they are:

#. ingress: ``in_data[0]`` to ``in_data[255]``, ``in_valid``, ``in_ready``,
#. ring, clocks and test: ``ring_in[0]`` to ``ring_in[15]``, ``clk``,
   ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_en``, ``test_mode``,
   ``scan_in[0]`` to ``scan_in[27]``, ``scan_out[0]`` to ``scan_out[27]``,
   ``ring_out[0]`` to ``ring_out[15]``,
#. egress: ``out_data[0]`` to ``out_data[255]``, ``out_valid``,
   ``out_ready``.

Pin positions and layers are given in :doc:`floorplan`.

Clocks
------

``clk`` runs at 1.0 GHz and ``ring_clk`` at 200 MHz, asynchronous to each
other. Both enter in the ring group in the middle of the south edge. In ``shift`` mode both run
at 100 MHz. Inside the block the insertion delay from the clock pin to any
flop or macro clock pin is at most 600 ps and the skew at most 100 ps, across
the partitions included.

The port budgets count from the mean clock arrival at the block's registers,
because the transport engine is clocked from the same balanced distribution.
The chip's clock tree must therefore reach the block's clock pin earlier than
its own registers by the block's insertion delay, which the clock latency
report gives per partition instance and per macro clock pin.

.. table:: Port timing at the block pins

   ==========================  ======  ===================================================
   interface                   clock   budget
   ==========================  ======  ===================================================
   ingress inputs              clk     input delay 400 ps
   ingress ``in_ready``        clk     output delay 450 ps
   egress outputs              clk     output delay 450 ps
   egress ``out_ready``        clk     input delay 400 ps
   ring                        ring    2.0 ns each way
   scan, ``scan_en``           both    4.0 ns each way in ``shift``
   resets                              asynchronous
   ==========================  ======  ===================================================

Resets and start-up
-------------------

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins, active low, and can
be driven in any order. ``rst_n`` must be held low for at least 17 ``clk``
cycles and ``ring_rst_n`` for at least 4 ``ring_clk`` cycles, with the clocks
running. These lengths hold while ``ring_clk`` runs at 188 MHz or more with
``clk`` at 1.0 GHz. Each domain can be reset alone while the other keeps
running.

A typical start-up is:

#. hold both resets with both clocks running, then release them,
#. write each lane's SEED over the ring and read back the node's STATUS until
   its busy bit is clear,
#. open the slots of the first bucket with command frames,
#. send peer blocks once ``in_ready`` is high.

The first ingress beat after a core reset must begin with a header. The
sender never starts a frame in the last 31 bits of a beat and fills them with
zeros. The lanes take no block until the seed push that follows a core reset
has arrived, which delays the first merge by a few ``ring_clk`` cycles but
loses nothing.

Register ring
-------------

The ring enters at ``ring_in`` and leaves at ``ring_out`` after six register
stages, one per node. Hop counts are counted from the block's first node (top
0, codec 1, lanes 0 to 3 at 2 to 5). A packet that leaves the block with
``done`` = 0 found no target in it, and its hop count has been decremented
six times.

Scan
----

The block has 28 scan chains on ``scan_in[27:0]`` and ``scan_out[27:0]``, each
within one partition and one clock domain. Scan shift runs in ``shift`` mode
with ``scan_en`` and ``test_mode`` high, and ``test_mode`` makes both internal
resets follow their pins.

Power
-----

The top carries the block's power on M8 and M9 straps over the whole die and
takes them to the partitions through M7. The chip grid feeds the M9 straps at
its bump pitch. The static IR drop limit of 3% per rail is shared as 1% inside
each partition and 2% in the top. Signals stay on M7 and below.

Hand-off
--------

The block is handed over as GDS, LEF, Liberty, a gate netlist, SPEF and SDC
per mode, with the partition abstracts and their port budgets, the clock
latency report, and the flat timing reports at every corner and mode. The
Makefile builds every view from a clean checkout. The tools that run each step
are listed in ``tools/README.rst``.
