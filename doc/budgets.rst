Port budgets
============

Each partition is closed on its own against port budgets, and the assembled
block is then closed flat. A budget is a port delay in the partition's SDC,
counted from the mean clock arrival at the partition's registers
(``at_mean_arrival``, which the sign-off command provides). The clock trees of
the top and of every partition are balanced to the same mean, so the insertion
delay never appears in a budget, and a port delay is simply the time that the
world outside the partition takes out of the cycle.

Every partition port is registered within one gate of its pin, so the
inside of a partition needs little of the cycle. Most of it is left to the
outside, where the top's channels carry the long wires and take the hold
buffers of the short ones.

The constraints are in ``constraints/``, one file for each level and mode.
The block's own port budgets are the specification's and are not derived
here: ingress inputs 400 ps, egress outputs 450 ps, and the ring 2.0 ns each
way against ``ring_clk``.


Margins
-------

.. list-table:: Margins common to every level
   :header-rows: 1

   * - item
     - value
   * - setup uncertainty
     - 30 ps
   * - hold uncertainty
     - 10 ps
   * - derate
     - 5% early and late, on cells and nets
   * - derate on macros
     - 10%, because the fakeram and fakeregfile views are typical only
   * - driver at every input
     - ``BUFx4_ASAP7_75t_R``
   * - load at block outputs
     - 5 fF
   * - load at partition outputs
     - 10 fF

The load at a partition output stands for the first segment of channel wire,
up to 50 um at 0.17 fF/um, and the input of the repeater at its end.


Delays used
-----------

The figures below are read from the kit's LVT Liberty at 20 ps input slew,
and the wire from the platform's average signal RC (32 ohm and 0.17 fF per
um). Wires are taken as buffered every 100 um with ``BUFx8``, which gives
about 0.75 ps/um at SS.

.. table:: Element delays

   ==========================================  =========  =========
   element                                     SS (ps)    FF (ps)
   ==========================================  =========  =========
   scan flop ``SDFHx1``, clock to output       72         33
   scan flop setup                             30         15
   port buffer ``BUFx4`` into 10 fF            41         21
   one gate                                    25         13
   buffered wire, per 100 um                   75         40
   ==========================================  =========  =========

A register-to-pin path inside a partition is a flop, at most one gate and the
port buffer, 140 ps at SS. A pin-to-register path is the input buffer, at
most one gate and the setup, 95 ps.


Channel lengths
---------------

The lengths come from the floorplan in :doc:`floorplan`: lanes of 154 by
145.2 um in two columns, the codec (169.152 um high) and the hub (109.248 um
high), both 71 um wide, in the middle column, and 12 um channels. Each is measured from the partition's pin group to
the far side of the hub, since the hub's flops can stand anywhere in it.

.. table:: Longest wire of each connection, estimated from the floorplan

   ===================================  ==========  ===========
   connection                           wire (um)   SS (ps)
   ===================================  ==========  ===========
   lane 1 or 2 to the hub               85          64
   lane 0 or 3 to the hub               275         206
   codec to the hub                     121         91
   one ring hop                         343         257
   south-edge pin to a partition pin    350         263
   codec stream pin to its top pin      20          15
   ===================================  ==========  ===========

Lanes 0 and 3 reach the lower edge of the hub over 56 to 90 um of vertical
channel, and the far corner of the hub lies 275 um from their farthest pin.
The longest ring hop runs from the block's ``ring_in`` pins on the south edge
to the far corner of the hub, where the top's ring node can stand, and the
longest scan or reset wire from the south edge, round the codec, to the pins
of lanes 1 and 2.


Block buses
-----------

The block buses ``li``, ``lo``, ``dec`` and ``enc``, with their readies and
``enc_credit``, are timed between a partition and the hub. Each partition
port is given 30% of the core period inside, uncertainty included, and the
outside gets the other 70%. The block is built at the 909 ps period of the
1.1 GHz grade, which gives 273 ps inside and 636 ps outside, and the same
layout gives 300 ps and 700 ps at the 1.0 GHz grade.

.. list-table:: Worst block bus path at SS, lane 0 or 3
   :header-rows: 1

   * - part
     - estimate (ps)
     - budget (ps)
   * - hub flop, gate and port buffer
     - 140
     -
   * - channel
     - 206
     -
   * - outside the lane, with 5% derate
     - 363
     - 636
   * - inside the lane, with derate and uncertainty
     - 130
     - 273

The outside keeps 273 ps of its 636 for repeaters, detours and the hold
buffers that the top adds in the channels of lanes 1 and 2. The same budget
holds for the codec, whose channel to the hub is shorter.

For hold, each partition input is given the earliest real launch less the
skew budget. The hub launches at FF after 33 ps in the flop and 21 ps in a
port buffer, and a short channel adds nothing. The skew budget is 20 ps
between partition clock pins plus 30 ps between a port register and its
partition's mean, 50 ps in all. The earliest arrival is therefore 4 ps after
the mean edge, and the minimum input delay is set to -10 ps. Partition outputs
take a minimum output delay of 0 ps, because the top fixes any remaining hold
in its channels.


Stream ports of the codec
-------------------------

The top's ingress and egress ports connect straight to the codec's pins,
which lie under them across the 12 um edge channel. The codec's budget is the
block's budget plus the top's port buffer (41 ps), the wire (15 ps) and the
20 ps between the two levels' mean arrivals.

.. list-table:: Codec stream budgets in ``func``
   :header-rows: 1

   * - ports
     - block (ps)
     - codec (ps)
   * - ``in_data``, ``in_valid``, ``out_ready``
     - 400 in
     - 480 in
   * - ``in_ready``, ``out_data``, ``out_valid``
     - 450 out
     - 530 out

The minimum is the block's 0 ps plus the port buffer at FF, less the 20 ps
between the means, which rounds down to -10 ps as for the block buses.


Ring
----

The ring runs at 5 ns, and each hop goes from one partition's ring register
to the next partition's. Each partition ring port is given 2 ns inside and
3 ns outside, which leaves 0.97 ns of channel between two partitions, after
the 30 ps of uncertainty, against the 257 ps of the longest hop. The codec's
``ring_in`` and lane 3's ``ring_out`` meet the block's ring ports through the
top, whose 2.0 ns each way plus the longest wire (257 ps) stays inside the
partitions' 3 ns.


Scan and test
-------------

In ``shift`` both clocks run at 10 ns and ``test_mode`` is held high. The
mode leaves ``scan_en`` free, so both shift (``scan_en`` high) and capture
(``scan_en`` low) are timed at 100 MHz. The block's scan ports have 4.0 ns
each way, and the longest wire from the south edge to a partition adds
263 ps, the port buffer 41 ps and the skew between means 20 ps. Partition
scan ports, ``scan_en`` and the resets in ``shift`` are therefore given
4.4 ns.

In ``func`` the scan ports keep their hold check and their port delays, but
not their setup check. With ``scan_en`` held low every scan flop takes its
functional input, so ``scan_in`` reaches no register's state, and
``scan_out`` carries nothing that the function defines, since the RTL ties it
low. Sign-off's proof of each final netlist against the RTL, with
``scan_en`` at 0, shows the first. At 909 ps these paths were the only ones
that missed setup in the partitions (see the speed grade record), because a
scan flop can be clocked well after the mean arrival and the scan ports
carry the shift mode's hold delay cells. ``shift`` times both directions at
100 MHz. The block's
400 ps and 450 ps become 750 ps at a partition's ``scan_in`` and 800 ps at
its ``scan_out`` by the same additions. Bit 4 of a partition's scan slice, and
bits 2, 7, 12, 17, 22 and 27 of the block's, are the ``ring_clk`` chains and
are timed against ``ring_clk``.

In ``shift`` the partition block buses and ring ports keep their inside
budgets of 300 ps and 2 ns, so their port delays grow with the period to
9.7 ns and 8.0 ns.


Resets and crossings
--------------------

``rst_n`` and ``ring_rst_n`` are asynchronous in ``func`` and enter only the
two-flop synchronizers of ``sgc_reset_sync``. They are bounded by
``set_max_delay -ignore_clock_latency`` with hold left out, from the pin to
the first flop of every synchronizer and, at the top, to every partition's
reset pin. Their input delay is set against the ideal clock edge, not the
mean clock arrival, because the mean arrival would be added to the start of
the bounded path, which ``-ignore_clock_latency`` does not take off again.

.. table:: Reset wire bounds in ``func``

   ===============  ========  ==============  ==================
   reset            top (ps)  partition (ps)  skew and window
   ===============  ========  ==============  ==================
   ``rst_n``        400       250             100 + 60
   ``ring_rst_n``   500       500             100 + 60
   ===============  ========  ==============  ==================

The partitions of one domain must enter and leave reset no more than one
cycle apart. Two synchronizers of the core see one edge of ``rst_n`` at most
400 + 250 = 650 ps apart by wire, their clocks differ by at most the 100 ps
skew limit, and the synchronizer flop's setup and hold window is about 60 ps
at SS. The 810 ps in all are less than the 909 ps period, so no two
synchronizers catch the edge more than one edge apart. For the ring,
1,160 ps against 5 ns gives the same. The bounds end at the synchronizers,
because synthesis does not carry the case analysis of ``test_mode`` through
the kept bypass cells and would otherwise size the whole reset tree for the
bound. A partition bound of 100 ps was not taken, because most of a
partition's figure is the hold delay that ``shift`` asks on the same wire.
The back end must keep that hold repair inside 250 ps.

In ``shift`` the synchronizers are bypassed and the reset pins are timed as
ordinary inputs.

``clk`` and ``ring_clk`` meet only in ``sgc_handshake`` and ``sgc_sync``.
Every path from a register of one clock to the other clock is bounded to
one core period, 909 ps at the build's grade, with hold left out. A
handshake's destination loads its data register two destination cycles after
the request's first stage has sampled it, at least two core cycles after the
source register was loaded, so one core period on the data path keeps a full
core cycle of margin in both directions. The bounds start at
registers only, so ``scan_en`` in ``shift``, whose delay is given against
``clk``, reaches the ``ring_clk`` scan flops as an ordinary path of the same
10 ns period.


Budgets
-------

.. list-table:: Partition port delays, in ps from the mean clock arrival
   :header-rows: 1

   * - ports
     - clock
     - ``func`` max
     - ``shift`` max
     - min
   * - ``li``, ``lo``, ``dec``, ``enc``, their readies and ``enc_credit``
     - ``clk``
     - 70% of the period (636, and 700 at 1.0 GHz)
     - 9700
     - -10 in, 0 out
   * - codec stream inputs
     - ``clk``
     - 480
     - 4100
     - -10
   * - codec stream outputs
     - ``clk``
     - 530
     - 4100
     - 0
   * - ``ring_in``, ``ring_out``
     - ``ring_clk``
     - 3000
     - 8000
     - -10 in, 0 out
   * - ``scan_in``
     - its chain's
     - 750, hold only
     - 4400
     - -10
   * - ``scan_out``
     - its chain's
     - 800, hold only
     - 4400
     - 0
   * - ``scan_en``
     - ``clk``
     - held low
     - 4400
     - -10 in ``shift``
   * - ``rst_n``
     - ``clk``
     - 0 from the clock edge, 250 to the synchronizers
     - 4400
     - -10 in ``shift``, hold not timed in ``func``
   * - ``ring_rst_n``
     - ``ring_clk``
     - 0 from the clock edge, 500 to the synchronizers
     - 4400
     - -10 in ``shift``, hold not timed in ``func``
   * - ``test_mode``
     -
     - held low
     - held high
     -

Bit 4 of each partition's ``scan_in`` and ``scan_out`` belongs to the
``ring_clk`` chain and bits 3 to 0 to the ``clk`` chains. In ``func`` the
resets' input delay counts from the ideal clock edge and their wire is bounded
by ``set_max_delay -ignore_clock_latency``, as described under Resets and
crossings. Every other figure counts from the mean clock arrival, and the
hand-off constraints give it as a plain number at each corner, as
:doc:`integration` describes.
