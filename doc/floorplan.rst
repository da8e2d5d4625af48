Floorplan
=========

The block is a 403.2 by 302.4 um rectangle, 4:3 with its long side on the
south edge, where it abuts the transport engine. The four lanes fill a west
and an east column, lanes 0 and 3 in the south. The middle column holds the
codec, above a 12 um channel on the die edge, and the hub with the top's own
logic and the slot tracker above the codec. All gaps between partitions are
12 um channels. Every pin of the block lies on the south edge under the codec.

.. table:: Partitions at the top (lower left corner, um)

   ============  ====================  =================  ===========
   instance      size                  origin             orientation
   ============  ====================  =================  ===========
   ``u_lane0``   154.032 x 145.2       0, 0               R0
   ``u_lane1``   154.032 x 145.2       0, 157.2           R0
   ``u_lane2``   154.032 x 145.2       249.168, 157.2     MY
   ``u_lane3``   154.032 x 145.2       249.168, 0         MY
   ``u_codec``   71.136 x 169.152      166.032, 12.0      R0
   hub           71.136 x 109.248      166.032, 193.152   (top rows)
   ============  ====================  =================  ===========

Every partition size and origin is a multiple of 48 nm, the pitch of the M4
and M5 tracks, so that partition pins fall on the top's routing tracks in
both orientations.


Sizes
-----

The outline follows from the first synthesis of each level and the
utilization targets, counted as cells, taps and macros over the core. The
synthesized figures below are those of the first synthesis records of the
lane, the codec and the top, the same that :doc:`plan` quotes, and the placed
area is that of the first placement record. The placed area includes the scan
flops, which are 0.073 um2 larger than the plain flops that synthesis maps,
the tap and end cells, and the buffers of placement repair.

.. table:: Area per level, first synthesis and first placement

   =================================  ==========  ==========  ==========
   item                               lane        codec       hub
   =================================  ==========  ==========  ==========
   synthesized cells                  24,502      30,522      11,878
   of which flops                     6,261       6,412       4,649
   synthesized cell area (um2)        3,619       4,350       1,983
   macro area (um2)                   7,629       936         281
   placed cells and macros (um2)      11,886      6,141       2,928
   utilization target                 54%         46%
   core area (um2)                    22,008      13,332
   =================================  ==========  ==========  ==========

The core is the die less 0.54 um on every side, two rows. A lane core of
22,008 um2 must also take the macro row, whose width is two accumulator
macros, the 33 um datapath channel and a residual macro (116.2 um), plus a
port strip of about 35 um. With the lane 145.2 um high, the middle column
and the 4:3 outline then fix the rest:

* die height = 2 x 145.2 + 12 = 302.4 um, and die width = 4/3 x 302.4 = 403.2 um,
* middle column = 403.2 - 2 x 154.032 - 2 x 12 = 71.136 um,
* codec height = 5,398 / 0.46 / 70.038 = 167.5 um of rows, 621 or 622
  rows of 0.27 um with the placement's spread, plus 2 x 0.54 um, rounded up
  to 168.768 or 169.152 um, of which 169.152 um reads nearer 46%,
* hub height = 302.4 - 169.152 - 2 x 12 = 109.248 um.

Utilization is counted over the rows, as sign-off counts it. A codec row is
1,297 sites of 54 nm, 70.038 um of the 70.056 um between the margins, and the
rows take whole multiples of 0.27 um of the height.

The codec was first 191.616 um high, sized for its first synthesis, which its
first placement filled to 46.0%. Its RTL then shrank, and the routed codec
took 42.4% of that core with 5,646 um2 of cells, taps and macros (record
*Routed codec and its sign-off runs*), so it was cut to 176.256 um. Regrouping
the scan chains by clock leaf then took 124 um2 of hold cells out, and the
signed-off codec of release 1.0 read 45.1% there. The height is now sized on
the signed-off layout of the current back end, which pads hold only where
sign-off needs it and recovers area after global routing (record *Area
recovery*). Its cells, taps and macros take 5,398 um2 (4,397 of cells, 64 of
taps and 936 of macros). The width, the column and the south edge stay, so
the south pins keep their places and the hub takes the height that the codec
gives up.

The height is a multiple of 0.192 um, the common pitch of the M4 and M6
tracks. In R0 at y = 12.0 um the codec's M4 tracks fall on the top's whatever
its height, and its M6 tracks lie half a pitch off the top's, which no wire
sees because the codec's abstract blocks M1 to M6 over its whole area. The
height would set the track positions only in a codec mirrored north to south.

The top's placed cells and the tracker take 2,928 um2, against the hub's
7,771 um2. The first floorplan (lanes of 145 by 127.2 um, a 41.3 um middle
column) was sized from the planned 0.11 um2 a cell. On that outline the first
placement record places the lane at 65.5% and estimates the codec at 87% and
the hub at 108%, so the outline was enlarged by 29% in area.


Lane
----

A lane is shown with its ports east, as ``u_lane0`` and ``u_lane1`` stand.
The four accumulator macros stand in two stacks of two against the south
edge, and the residual macros in a third stack back to back with the second.
All macros are in R0 or MY, so their M4 supply bars stay horizontal under the
M5 straps. The fakeram pins all lie on one side edge on M4, and every stack
turns them toward logic.

.. table:: Lane macros (lower left corner in the lane, um)

   =====================  ================  ===============  ===========  =========
   macro                  master            location         orientation  pins face
   =====================  ================  ===============  ===========  =========
   accumulator word 0     fakeram7_64x256   0.54, 0.576      MY           east
   accumulator word 1     fakeram7_64x256   0.54, 47.376     MY           east
   accumulator word 2     fakeram7_64x256   66.79, 0.576     R0           west
   accumulator word 3     fakeram7_64x256   66.79, 47.376    R0           west
   residual 0             fakeram_256x64    100.04, 0.576    MY           east
   residual 1             fakeram_256x64    100.04, 42.576   MY           east
   =====================  ================  ===============  ===========  =========

The 33 um channel between the accumulator stacks holds the aligner and the
adders, which read and write all four words, and the repeaters and hold
buffers in front of the 1,060 macro inputs that face it. The requantizer, the
ring node and the port flops fill the 36.7 um strip between the residual stack
and the port edge and the 50 um strip above all stacks. Macros are stacked on
the 48 nm grid of their M4 pins, which lifts the stacks 36 nm off the core
edge.

Each macro has a keep-out of 1.5 um east and west and 1.08 um north and
south. Rows are cut there and a placement blockage covers it, so that no cell
is left in it once placement is legal. Every row that remains is at least
29 um long, and so takes tap cells.

The 354 lane ports lie on the upper 40 um of the east edge, on M4 at a pitch
of 0.096 um (two tracks), from y = 144.156 down to y = 110.268. From north to
south they are the ``li`` bus in port order, ``ring_in``, ``clk``,
``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_en``, ``test_mode``,
``scan_in``, ``scan_out``, ``ring_out``, and the ``lo`` bus, each bus in
ascending bits. The clock pin is at y = 127.356. Lanes 2 and 3 are the same
layout mirrored, so their ports face west at the same heights.


Codec
-----

The codec's stream pins lie on its south edge exactly above the matching pins
of the block, the ingress pins under the parser in the west and the egress
pins under the packer in the east. Its resets and its own scan slice
(``scan_in[7:3]`` and ``scan_out[7:3]`` of the block) sit above the block's
pins of the same name. The slots of the block's ring, clock and other scan
pins stay free. The block buses ``dec`` and ``enc``, the ring and both clocks
leave the north edge for the hub, 346 pins centred on the edge with ``dec``
in the west and ``enc`` in the east. The clock pin is at x = 37.356 on the
north edge. All codec pins are on M5 at a pitch of 0.096 um.

The four skid buffer register files (fakeregfile_64x64, 8.36 by 28 um) stand
in the south-east corner above the egress pins, as two facing pairs stacked
one above the other. The west column is in MY and the east column in R0, so
all pins face the 17.5 um channel between them, where the skid buffer's
address and data logic is placed. Four macros in one row need 33.4 um of
macro and two such channels, 68 um of the 70 um core, and would cut the
parser off from the ingress pins, so the pairs are stacked instead.

The register files' M4 pins lie on their side edges, so each pair is placed on
the 48 nm grid of the M4 tracks. The lower pair stands at y = 11.376 um in the
codec, the first grid point 10.8 um or more above the core edge, which leaves
full rows below it for the egress output flops. The upper pair stands at
y = 40.464 um, the first grid point 1.08 um above the lower pair. The four
rows between the pairs are needed because abutting register files break the M4
spacing rule along their seam.


Top
---

The lanes, the codec and the tracker are placed by master name and instance
order, as ``place_macro`` would not take the east column, whose edge is not
on the site grid. The slot tracker (fakeregfile_128x64) stands against the
north edge in the middle of the hub, pins west. The top's own cells are
placed in the hub and in the channels, where the placer puts the queues that
face lanes 0 and 3. The top's rows run 0.54 um inside the die, and the rows
in the vertical channels are 10.9 um long, each with a tap cell at both ends.

The block's 610 pins are on M5 at a pitch of 0.096 um, in the transport
engine's bit order. This is the pin order of the block.

.. table:: Pin order on the south edge, west to east (pin centre x, um)

   ===================  =====  ===================
   pins                 count  x
   ===================  =====  ===================
   ``in_data[0:255]``   256    172.332 to 196.812
   ``in_valid``         1      196.908
   ``in_ready``         1      197.004
   ``ring_in[0:15]``    16     197.100 to 198.540
   ``clk``              1      198.636
   ``ring_clk``         1      198.732
   ``rst_n``            1      198.828
   ``ring_rst_n``       1      198.924
   ``scan_en``          1      199.020
   ``test_mode``        1      199.116
   ``scan_in[0:27]``    28     199.212 to 201.804
   ``scan_out[0:27]``   28     201.900 to 204.492
   ``ring_out[0:15]``   16     204.588 to 206.028
   ``out_data[0:255]``  256    206.124 to 230.604
   ``out_valid``        1      230.700
   ``out_ready``        1      230.796
   ===================  =====  ===================


Layers and power
----------------

.. table:: Routing and supply layers

   =========  ==================  ==========================================
   level      signal and clock    supply
   =========  ==================  ==========================================
   lane       M2 to M6            M1, M2 rails; M5, M6 straps; pins on M6
   codec      M2 to M6            M1, M2 rails; M5, M6 straps; pins on M6
   top        M2 to M7            M1 to M7 in the hub and channels; M8, M9
   =========  ==================  ==========================================

Clock nets route on M4 and above. The partition grid has rails of 18 nm on M1
and M2 along every row, M5 straps of 0.12 um and M6 straps of 0.288 um, one
pair every 5.4 um, and its M6 straps are the partition's supply pins. The
codec has its M5 pairs every 2.7 um, because at 5.4 um its first sign-off run
gave a static drop of 1.24% at its register files, above its 1% share. The M5
straps run on over the memories, whose obstructions stop at M4, and land on
their M4 supply bars. At the top, M7 straps of 0.544 um every 10.8 um cross
every partition's M6 pins, and M8 and M9 straps of 1.6 um every 21.6 um carry
the supply from the bumps. The vias from M6 to M7 and from M8 to M9 are set
to cut pitches of 78 and 114 nm, because the default arrays break the via
spacing rules of the kit.

The static IR drop budget is 3% a rail, 1% inside a partition and 2% at the
top. It is checked on the routed layout at the specification's SRAM powers.
The lane's passing sign-off gives 0.54% at 38.9 mW, and the codec's last
sign-off run 0.60% on VDD and 0.56% on VSS. The top's first whole sign-off
run passes its IR check, and its record gives no figure.


Clock plan
----------

``clk`` enters at x = 198.636 on the south edge, under the codec. Its trunk
runs west along the south channel, north up the vertical channel between the
codec and ``u_lane0``, and east along the channel between the codec and the
hub to a branch buffer at (199.26, 187.11) in the middle of that channel.
``ring_clk`` enters 2.4 um to the east and takes the east vertical channel
instead, so the two asynchronous clocks never run side by side, and it has a
tree of its own above. From the branch buffers one branch serves the codec's
clock pin on its north edge and the hub, and two branches run west and east
along that channel to the vertical channels and on to the lanes' clock pins.

.. table:: Clock wire from the block pin (um)

   ===============================  =========  ===========  =========
   partition clock pin              trunk      branch       total
   ===============================  =========  ===========  =========
   ``u_codec``, (203.388, 181.152)  264        11           275
   ``u_lane0``                      264        105          369
   ``u_lane3``                      264        111          375
   ``u_lane1``                      264        142          406
   ``u_lane2``                      264        148          412
   ===============================  =========  ===========  =========

No rows lie over the codec, so a trunk cannot be buffered there. The
extraction that sign-off uses holds one width for each layer and prices M7
at 12.5 ohm a micron whatever the drawn width. A straight trunk of 188 um
over the codec, drawn 0.16 um wide, therefore gave an edge of 70 ps at the
branch buffer at SS, the clock slew limit (:doc:`plan`), and 137 ps where
the router detoured it. The trunk runs through a vertical channel instead,
where two relay buffers cut it into three legs of about 88 um. The root,
relay and branch buffers are BUFx16f, whose input of 2.3 fF is small beside
the 10 to 14 fF of a leg's wire. Each leg keeps the 0.16 um width on M7,
which the router's own extraction counts, and a length bound of its planned
length plus 10 um, so that the router does not detour it. On sign-off's
parasitics the edges at the relay and branch buffer inputs are then 29 to 41
ps at SS. The longer trunk and the relays raise the flat insertion at SS by
about 60 ps, and put the partition clock pins 195 to 235 ps from the block
pin, against the 180 ps of the plan (record *Hand-off hardening*). The tree then balances the codec and hub branches to
the lanes' longer ones, within the 20 ps planned across partition pins. Once
the tree is built, each of the top's tree buffers whose loads see an edge
over 50 ps at SS by the placement estimate is sized up. The branch buffers
keep their place and size, so the ``ring_clk`` branch's loads on the far
side of the hub are driven by a buffer of their own, halfway to them.

The builder sets the top's own flops against the partitions' views while
every partition pin still hangs on the branch net. The split that follows
puts lanes 1 and 2 behind the far buffer, about 25 ps later, and no sink
buffer can take that back. Where a partition's registers still arrive more
than 5 ps after the top's mean flop once the partitions are tuned, up to
three buffers are put in front of the branch loads that lead to the top's
flops, sized to move the mean by that amount, and the partitions and the
tracker are then tuned to the new mean. Once the memories were gated, the
partitions' new views and the tracker's gates among the sinks led the
builder to put the top's flops at 371.5 ps at SS, against 412.2 ps before,
and lanes 1 and 2 stayed 34 ps late. At the tree step two buffers bring the
mean to 410.8 ps, and every partition's registers arrive within 4 ps of it.

The placement estimate cannot see that the hub logic in the band above the
codec leaves no tracks for a clock wire that crosses it. On the routed
layout the feed of lane 3, which shares a net with lane 0 and the hub's
tree, can go about 60 um round that band, which sets lane 3's clock pin well
after the other lanes'. The top's ECO stage therefore reads the lanes' clock
pins on the extracted wires, and a lane pin more than 5 ps from the lanes'
median takes the size of its sink buffer that brings it nearest, with the
edges at that buffer and at the pin at most 60 ps.

Inside a lane the clock pin is 33 um above the macro stacks and at most
280 um of wire from the farthest flop. Inside the codec it is at most 207 um
from the farthest flop, the egress flops on the south edge.

Each partition's ``clk`` tree is built at SS on M5 from LVT buffers (BUFx12f
down to BUFx4) with a skew bound of 40 ps, and ``ring_clk`` gets a two-level
tree of its own. A memory clock pin carries 25 fF, the load of a whole leaf,
and is driven by its own clock gate, which is placed beside the pin before
the tree is built. The builder hangs the gate early and drives the pin
through a buffer of its own, which is then taken out. The gate is sized among
the kit's clock gates (ICGx1 to ICGx8DC, RVT or LVT) and, where that serves,
fed from one level up, so that the memory is clocked about 10 ps ahead of the
mean flop and never after the flops that drive it, with edges of at most
50 ps by the placement estimate. A gate takes 35 to 70 ps at SS to drive the
pin, against about 20 ps for a buffer, so it sits on a leaf that the builder
runs 60 to 70 ps ahead of the flops. On the signed-off lane the
memories sit 1 to 13 ps ahead of the mean flop at SS (record *Lane signed
off* and the record of the first routed lane).

On the routed partitions, the first run of the project's checks measures 184
to 248 ps of insertion from the lane's clock pin and 192 to 255 ps from the
codec's, at SS with the derates. The lane's passing sign-off gives a mean of
213 ps at SS and 23.1 ps of skew with the derates. The top's first run to
GDS (record *The top from the partitions' final views to GDS*), made on the
codec of 191.616 um with a trunk of 209 um, sets each partition clock pin
ahead of the top's registers by its view's tree delay. Flat across both
levels it gives 343.6 to 441.0 ps of ``clk`` insertion and 83.5 ps of skew
with the derates at SS. These figures rest on the partitions' timing views
and a copy of the constraints, and are estimates until the block's sign-off.


Scan
----

Every flop is swapped for its scan twin of the same drive and threshold
after the floorplan, because the placer's own scan replacement crashes on this
kit. Synthesis maps no flop that has no scan twin. Chains are
stitched after the first global placement, by location, and stay within one
partition and one clock domain.

.. table:: Chains per level

   ======  ==========  ===============  ==================
   level   ``clk``     ``ring_clk``     port edge
   ======  ==========  ===============  ==================
   lane    4           1                east
   codec   4           1                south
   top     2           1                south
   ======  ==========  ===============  ==================

The flops of a clock domain are sorted along the scan port edge and cut into
chains of equal length, each a slice of the partition along that edge. Inside
its slice a chain runs away from the edge and back in an even number of
bands 2.7 um wide, so that it starts and ends beside the scan ports. A
synchronizer flop (a stage of ``sgc_sync``) never starts or ends a chain.
Chain outputs leave through a buffer, and ``scan_en`` is buffered as a tree
by placement repair. Chains invert at every flop, because the scan flops have
only an inverted output.

Once the clock tree is built, every level regroups each of its chains by clock
leaf. A chain keeps its flops, its scan ports and its length, and its flops
are grouped by the leaf buffer at their clock pin, in the order in which the
stitched chain first reached each leaf. A hop inside one leaf shares the whole
clock path and needs no hold cell, while a hop between leaves pays for the
derate on both branches below their common buffer. The records *Scan chains
of the top regrouped by clock leaf* and *Scan chains of the partitions
regrouped by clock leaf* give the hold cells saved.


Spare cells
-----------

The spare stage runs between global and detailed placement at every level,
on the placed logic, and puts each group of :doc:`plan` at the centre of the
logic of its square of the core. The groups therefore sit over the busiest
logic of each level, and stand 3 um or more from every macro, outside the
keep-outs. The legalizer then takes the group's 17 cells into the rows around
that point, about 4 um across. Their places in release 1.3 are given below with the logic within 6 um of each.

.. table:: Spare groups of the lane (centre, um)

   =====  ==============  ===========================================================
   group  centre          logic around it
   =====  ==============  ===========================================================
   g00    37.5, 35.3      accumulator (``u_accum``) and issue, datapath channel
   g01    51.5, 32.1      issue and accumulator, datapath channel
   g02    36.6, 48.4      accumulator and issue, datapath channel
   g03    51.6, 53.8      accumulator and issue, datapath channel
   g04    126.5, 58.0     residual write logic (``u_residual``), port strip
   g05    37.5, 84.0      requantizer (``u_requant``), above the stacks
   g06    54.6, 93.8      requantizer
   g07    96.8, 101.3     requantizer
   g08    128.9, 92.6     residual write logic, port strip
   g09    58.9, 117.5     requantizer
   g10    97.8, 122.8     requantizer and residual write logic
   g11    129.8, 126.1    ring node and registers (``u_regs``), beside the ports
   =====  ==============  ===========================================================

.. table:: Spare groups of the codec (centre, um)

   =====  ==============  ===========================================================
   group  centre          logic around it
   =====  ==============  ===========================================================
   g00    17.8, 29.9      aligner and ingress, above the ingress pins
   g01    51.5, 14.9      skid buffer, between the register file pairs
   g02    17.8, 64.5      aligner and parser
   g03    52.8, 71.0      packer
   g04    21.9, 104.5     delta unpacking and scatter
   g05    51.8, 106.6     re-encoder and delta unpacking
   g06    18.9, 156.2     ring node and registers, below the north pins
   g07    50.9, 140.2     re-encoder
   =====  ==============  ===========================================================

.. table:: Spare groups of the top, all in the hub (centre, um)

   =====  ==============  ===========================================================
   group  centre          logic around it
   =====  ==============  ===========================================================
   g00    187.9, 213.5    ring node and registers, above the clock branch
   g01    214.7, 201.7    collect queues, above the clock branch
   g02    191.9, 242.7    slot tracker logic
   g03    204.9, 250.3    slot tracker logic
   g04    235.9, 255.6    east edge of the hub, added for the reach
   g05    186.9, 287.0    dispatch to lane 1
   g06    223.6, 288.0    dispatch to lane 2
   =====  ==============  ===========================================================

The top's groups stand in the hub, none in the channels, whose tracks carry
the partition buses and the clock trunks. On the final layout of release
1.3, 7,616 of the top's 16,797 standard cells lie in the
channels, the dispatch and collect queues that face the lanes with their
clock, hold and port buffers, and ``make check-spares`` reads them up to
208 um from the nearest group. A fix in that logic needs a long wire to the
hub, or a group placed in a channel row.


Checks
------

Each stage of the flow stops when a constraint matches nothing or is
dropped, when the timer finds an unconstrained endpoint, when a macro is not
fixed, lies outside the die, overlaps another or is turned other than R0 or
MY, or when a supply pin is not connected and the grid is not whole. The
shift mode's constraints are checked on the same placement.

``scripts/check_floorplan.py`` holds a placed DEF and the flow's settings to
the targets in ``scripts/floorplan_targets.toml``: outline and aspect,
utilization within 3 points of its target (the project's own tolerance, for a
mis-sized floorplan), row lengths, macro count, orientation, keep-outs and pin
clearance, side-pin macros on the 48 nm M4 grid, channel widths, pin sides,
spans, layers and order, pins stacked over the codec, routing and supply
layers, and the scan chains (count per clock, balance, one clock each,
synchronizer ends, every flop chained and on ``scan_en``, and ``scan_en``
driven through a tree). CI runs the lane's flow through global placement and
this check with ``make layout-ci``.

``scripts/spare_cells.py`` (``make check-spares``, part of ``make checks``)
holds each final layout to the spare stage's own: every spare still there
with its cell, whole groups, outputs open, inputs on their group's ties,
flops clocked from a clock buffer, and every logic cell outside the top's
channels within the reach of a group. The reach is allowed 2% there, for
the cells that repair and legalization move after the stage. The script
writes the spare list that the hand-off carries. The scan check
(``checks/scan_chains.py``) fails on any flop outside the chains that is not
a spare, and counts the spares.
