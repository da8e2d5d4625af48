Functional ECO: the close command
=================================

Release candidate 1.6 is release 1.5 with one functional change, the close
command, made as a released block takes one (F-1 to F-8 of the design
review). A close (command op 2) ends a slot's open state, so that the host
can retire the slot of a finished collective without a core reset, and a
late peer frame for it is dropped in CLOSED_DROP instead of starting a round
that nobody awaits. The lanes are byte for byte those of release 1.5. The
codec takes its part of the change in metal alone, on release 1.5's cells,
places, fill and base layers. The top's spares cannot take its part, so the
top alone was rebuilt in all layers from the patched RTL, on the codec's
ECO'd views and the released lanes, and closed to every target.

Every figure below comes from one build of a clean clone of main, into an
empty build folder: release 1.5's base layouts (``make -j3 final-top
views-lane views-codec`` at 1af5f8c, 12.5 minutes, each final DEF byte for
byte release 1.5's: lane ``45fcc254``, codec ``80080f69``, top
``725194ea``), then the candidate. The clone was brought forward to 035fb8f
for the lane's sign-off and to 0c2efcc for the codec's ECO, the rebuilt top
and their sign-offs. Of the base layouts' inputs those commits change only
the spare stage's script, whose change does nothing without its variable:
its date was set back so that ``make`` did not rebuild, and a rerun of the
stage on the main build wrote each level's ``2_spares.def`` as before. The ECO'd
codec and the rebuilt top are the same byte for byte as those of the main
build in which the change was worked out (DEF sha256 ``3e46b59e`` and
``66559272``).


The change
----------

The command header's op field grows from bit 2 to bits [3:2]: 0 open, 1
save, 2 close, 3 save. Release 1.5 read bit 2 alone, so op 3 stays a save,
and an open that sets bit 3, which release 1.5 took as an open, is now a
close. A close is 32 bits long, never malformed and counted in FRAMES_IN.
On an open slot it clears the open state, and a round with peers arrived is
discarded and counted once in OPEN_ABORT. On a closed slot it counts nothing
and leaves only its trace in TRACK_DATA. Until the next open, the slot's
data frames are dropped in CLOSED_DROP and its loads and saves in
RESIDUAL_REJECT. The residual stays, and the next open clears it
(``doc/interface.rst``).

The change is the patch ``eco/slot_close/rtl.patch``, which ``make`` applies
to a copy of ``rtl/``; ``rtl/`` stays release 1.5's. No partition port
changes. A close leaves the codec on ``dec`` as an open command with
``dec_count`` 0 and ``dec_beat`` 1, which no other command has, and the top
never passes it to a lane. The top writes the slot's tracker entry with no
expected peers and leaves its 256 open flags as they are; a slot is open
while its flag is set and its expected count is not 0.

.. table:: Changed registers and the released nets that set them right

   =========  ===================================================  ==========================================
   level      registers whose next value changes                   set right at
   =========  ===================================================  ==========================================
   codec      ``u_parser.item_malformed``,                         pin ``u_parser._3081_/A1`` (an open's
              ``u_delta.partial_fields[9..16]`` (the count),       check only where bit 3 is clear), and
              ``u_delta.partial_beat[0]``                          the nine nets or pins into the
                                                                   ``u_delta`` flops
   top        the four event flops of ``u_regs``,                  net ``u_tracker._1098_`` (the open state
              ``completion_seen`` and ``save_seen`` of             of the slot, now also its expected count
              ``u_egress``, ``debug_value[24]``,                   not 0) and pin ``u_tracker._2167_/B1``
              ``write_enable``, and in each of the four lane       (the take term of an open command, now
              queues the three valid flags and the three clock     not a close); metal alone missed timing,
              gates' enables (32 in all)                           so the top was rebuilt
   =========  ===================================================  ==========================================

The first form of the change marked a close by its zero count alone, and the
codec's delta stage also cleared the parser's malformed verdict. The first
put an eight-bit zero test on the top's take path (F-5), and the second was
dropped again for the parser's own check, whose metal-only form had met
909 ps. The tests below ran on the final form.


Tests of the close
------------------

The directed block testbench ``eco/slot_close/sgc_top_close_tb.sv`` checks
egress frames, the counters and TRACK_DATA against values written from the
slot table, in 14 runs at 1.0 and 0.909 ns. ``make close-released`` passes
only if every run fails on release 1.5's RTL, and ``make close-rtl`` and
``make close-netlist`` only if every run passes on the patched RTL and on
the netlists given. All 28 runs fail on the released RTL, and pass on the
patched RTL and at gate level on the candidate's netlists (the ECO'd codec,
the rebuilt top and the released lane) with the kit's cell models. A probe
bound into the RTL shows closes meeting a data frame or a command of their
slot in the next ``dec`` transfer in both orders (``make close-probe``).

.. table:: Runs of the directed testbench, and how each fails on release 1.5's RTL

   ================  ====================================================  =============================================
   run               stimulus                                              release 1.5 fails with
   ================  ====================================================  =============================================
   ``closed``        closes of never-opened, just-opened, idle and         MALFORMED 5 for 0, FRAMES_IN 4 for 9,
                     closed slots, reserved bits set, data after           TRACK_DATA of 4 slots, an egress frame
   ``abort``         closes at 2 of 3 and 254 of 255 peers                 a frame of the round to be discarded
   ``after``         data, loads, saves and op-3 saves after a close       frames of the closed slot, counters
   ``last_peer``     last peer, close and data back to back in each lane   CLOSED_DROP 0 for 4, TRACK_DATA
   ``close_open``    close and open of one slot both ways                  counters and TRACK_DATA
   ``lanes``         every one of the 256 slots                            frames that nothing asked for
   ``backpressure``  random mix, ingress gaps, ``out_ready`` low           wrong and extra frames
   ``reset_core``    closes before, across and after a core reset          OPEN_ABORT 0 for 2, TRACK_DATA
   ``reset_ring``    a ring reset in mid-traffic                           frames, counters, TRACK_DATA
   ``op3``           op-3 saves in every slot state                        MALFORMED and FRAMES_IN only
   ``bit3``          opens with bit 3 set                                  CLOSED_DROP 1 for 4, TRACK_DATA
   ``malformed``     malformed frames around closes, a close at bit 224    CLOSED_DROP, OPEN_ABORT, TRACK_DATA
   ``dec_adjacent``  a close 0 to 3 transfers from an open, a data frame,  extra frames, counters
                     a last peer, a load or a save of its slot
   ``lane_busy``     closes behind completions held by ``out_ready``       residual frames of saves after a close
   ================  ====================================================  =============================================

The reference model has the close, with 27 unit tests of its own. Its
generator writes three cases that run through the locked block bench
unedited (``make close-cases``, 26 runs in about 12 s): ``workload_close``, a
random mix of 900 events on 26 slots of every lane with closes, close and
open pairs, saves with op 1 and 3 and malformed frames, under five runs of
the bench; ``reset_core_close``, with closes on both sides of a core reset;
and ``errors_close`` (below). Each passes on the patched RTL and fails on
the released one.

Coverage and mutants of the patched lines (``make close-cover
close-coverage close-mutants``): all 30 cover points of the patched lines
are reached, and the simulator's line, branch and expression points on them
all 12. Of 40 mutants of the patched lines, 36 are caught by 3 to 14 runs
each, and 4 change nothing at the ports: one zeroes the count of an op-3
save, which a save ignores, and three pass the close on to its lane, where
it clears a residual that the next open clears again. Sign-off proved one of
these four equal; the other three are argued.


The locked case that changes
----------------------------

The locked case ``errors`` sends, as its first eight frames, opens of slots
8 to 11 and 44 to 47 with bits 3 and 6 set (headers ``0x6402084B`` to
``0x64022F4B``). Release 1.5 took them as opens; the candidate takes them as
closes of closed slots, so every later data frame of those slots is a closed
drop, and lane 2 rounds the blocks of slot 162 with other generator outputs.
The run ``test=errors`` therefore fails on the candidate with 6 errors,
while every other run of the locked benches passes unedited. The case stays
as locked and is listed in ``signoff/pending`` for the candidate's codec and
top, and ``tests/cases/errors_close`` holds the values that the model gives
its stream; the lock can be renewed from it. With the close, the case
completes 17 rounds where it completed 70, so its check of good frames
after malformed ones loses weight.

Sign-off's coverage and mutants checks need every run to pass, so on the
candidate's codec and top they give no figure (F-8). They were measured on
configurations kept in the build folder and not committed: the patched RTL,
the locked bench without ``errors`` and the close runs as two extra benches.

.. table:: Mutants caught, drawn by sign-off (30 of all, 20 in control logic)

   =========  ==========================  ==========================  ================
   level      candidate (without errors)  release 1.5                 limit
   =========  ==========================  ==========================  ================
   top        26 of 30, 20 of 20          27 of 30, 20 of 20          26 of 30, 14 of 20
   codec      28 of 30, 19 of 20          28 of 30, 19 of 20          26 of 30, 14 of 20
   lane       100%, 95% (signed off)      100%, 95%                   85%, 70%
   =========  ==========================  ==========================  ================

The top's new survivor is the reset value of lane 0's ACC_SAT ``low_full``
flag, which only the left-out ``errors`` run catches. The top's coverage
with the locked bench alone was 99.6% of lines and 97.4% of branches
(release 1.5: 99.8% and 99.6%).


The codec in metal
------------------

The stage (``doc/eco.rst``) matched the patched netlist to release 1.5's
final netlist on random values and on 46 inputs from a solver, which set
apart 15 points whose logic differs in shape, and found the 10 changed
registers of the table above. Seven released nets and three load pins were
set right, each by a table of up to four inputs, from 2 gates of the
patched netlist and 15 released nets, which synthesis put onto 24 free
spares: 10 INV, 10 NAND2, 3 NOR2 and a BUFx4, since a net with loads far
apart gets a buffer. The three pins are the inputs of buffers on nets that a
scan flop's SI also reads, which keeps its wire (F-9). The edited netlist
was proved equal to the patched RTL before routing. The router took 51
touched nets (24 of them new) with every other wire held, left no marker,
and moved no other net. The touched nets' wire grew from 253.1 to
1373.9 um, and the codec's from 214623.2 to 215743.9 um. Fill added no
cell. Sign-off's ``frozen`` check found 0 changes of base layers,
placement, pins and outline against release 1.5, and its ``equiv`` check
proved the ECO'd netlist against the patched RTL.

Eight spares lie beyond the reach of 30 um, the farthest 58.3 um from its
logic, because each group has two NOR2 and two NAND2 and the patch needs
ten NAND2: ``spares_used.tsv`` names for each the gates that took the
nearer ones. The codec has 96 spares left in its 8 groups.

.. table:: Runs of the codec's stage

   ===  ==================================================  =========================================  ==================
   run  method                                              result at 909 ps                           led to
   ===  ==================================================  =========================================  ==================
   1    a cone for each changed register                    -509.7 ps, 10 spares in series             rectification
   2    one released net, ANDed with header bit 3            -25.7 ps behind the late count check        pin-level sites
   3    two moves of loads found on 47 vectors              proof failed                               1024 deciding bits
   4    pin ``_3081_/A1``, where bit 3 arrives with room    +7.6 ps; 468 ps slew at 8 NOR2 B pins      far-load buffer
   5    as 4 with the buffer                                +7.5 ps, 0 slew or capacitance faults      the first form
   6    ``ECO_PLACE=farthest``, on purpose                  -893.1 ps, the stage stopped and named it  the failing check
   7    the final form, beat mark added                     +7.7 ps, hold +2.1 ps, chain 5 cut         scan inputs kept
   8    as 7, scan inputs kept on their nets                +7.7 ps, hold +2.1 ps                      the candidate
   ===  ==================================================  =========================================  ==================

Runs 1 to 6 ran on the first form of the change. Run 6 placed every patch
gate at its farthest free spare (21 spares, up to 116.3 um, 3231.9 um of
wire) and the stage failed as it must: ``final setup at slow: -893.1 ps,
u_aligner.aligned_header[3] to u_delta.partial_fields[9]``. The stage's own
session reads shift hold at FF as -24.3 ps on the released codec, which
sign-off passes, so it judges shift against the released figure.


The top, rebuilt
----------------

The top's stage found 32 changed registers, 4 of them by random values and
the rest only with the solver's inputs, since a close needs an eight-bit
zero beside a set flag and a matching frame at once. Two released sites set
all 32 right: the net of the slot's open state and the take term's pin, with
13 spares (2 beyond 30 um, the farthest 44.6 um) and 30 touched nets. The
edited netlist was proved equal to the patched RTL and routed clean, with
456.1 um of new wire. It missed setup at 909 ps by 294.0 ps::

   eco: final setup at slow: -294.0 ps, u_hub.u_tracker.frame[146]$_DFF_P_ to u_hub.g_dispatch[0].u_dispatch.u_back_gate.u_icg

The released top on the codec's ECO'd views had +21.2 ps, and the released
path through the take pin 134 ps. Each spare gate is of x1 drive and costs
about 75 ps with its wire between groups, and the take term and the
expected count both arrive late in the cycle. Earlier runs on the first form
gave -348.4, -175.6 and -136.8 ps (at 1000 ps -45.8 ps), and flat timing of
that candidate failed on the same paths. The cells that are missing beside
the tracker (groups 0, 2 and 3, within 25 um of it) are an AND2 or AOI21 of
x2 to x4 drive, so that the late term passes one fast gate, and two NOR4 for
the eight-bit zero test. The groups hold only NAND2 and NOR2 of x1 drive,
two of each, INV, AOI22, OAI22, AO32 and buffers.

The top alone was therefore rebuilt from the patched RTL (``make
rebuild-top``), with the release's own flow and settings, on the codec's
ECO'd layout and views and the released lanes. Its synthesis gave 11,926
cells, and the flow met timing at its first run, in 5 minutes (final setup
+22.9 ps, hold +4.4 ps at 909 ps in the router's timing, 0 markers). Its
spare check failed: the repair had put a slew buffer of lane 2's collector,
``load_slew2904``, 31.4 um from its nearest group, where no logic stood when
the spare stage ran (F-10). Groups held nearer to the placed logic (27 and
then 24 um) left another buffer on the same spot 31.8 um out. The rebuild
now plans its added groups over every free row site within 28 um
(``SPARE_PLAN_REACH``), which added 5 groups to the 6 of the squares, 165
spare cells in all, and its farthest logic cell lies 23.6 um from a group.
On the codec's final ECO the rebuilt top's flow ends with setup +24.9 ps and
hold +4.9 ps at 909 ps in the router's timing. Without the variable the
spare stage writes every level's ``2_spares.def`` byte for byte as before,
which a rerun of it on the main build's global placements showed.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran in the candidate build: the
lane's runs at 035fb8f, and, after the two fixes that the candidate's own
checks called for (F-9 and F-10), the codec's ECO, the rebuilt top and their
runs at 0c2efcc, whose changes since 035fb8f leave the lane's layout as it
was. The whole runs took about 10 minutes for the lane, 13 for the codec
and 22 for the top at each grade, one at a time on eight cores. The same
build then ran ``signoff run --release`` on the lane at both grades, the
only level without a pending row, ``make candidate-checks-grades`` and
``make handoff-candidate``::

   SIGNOFF PASS sgc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sgc_lane_1g1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN sgc_codec_eco (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN sgc_codec_eco_1g1 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN sgc_top_rebuilt (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN sgc_top_rebuilt_1g1 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS sgc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults          (--release)
   SIGNOFF PASS sgc_lane_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (--release)

Every open item is the locked case ``errors``: its bench run and its
gate-level runs on the synthesized and final netlists fail, coverage and
mutants give no figure while it fails, and the top's ``levels`` check reads
the codec's OPEN verdict (``signoff/pending``). Every other check passed,
``frozen`` and ``equiv`` among them. ``--release`` was not run on the codec
and the top, which have pending rows.

The project's own checks passed on the candidate (``make
candidate-checks-grades``, ``make checks`` at 909 ps and its timing checks
at 1000 ps)::

   reset_x: every level pass on the RTL and on its final netlist
   scan chains: 28 chains, 35586 flops, longest 2201, 142 spare flops outside
   scan_shift: sgc_top pass, 28 chains, 96 bits through each after it filled
   memory gates in shift: pass, 29 memories
   clk func slow: 34389 sinks, insertion 365.3 to 462.8 ps, skew 78.3 ps with the derates on unshared paths
   block       151876 cells,   24298.7 um2, hold buffers   2505 (  185.2 um2,  0.8% of the area), SLVT  11684 ( 7.7%)
   p909  flat timing func slow, setup: worst slack 13.9 ps, total 0.0 ps, 0 of 77616 endpoints failing
   p909  flat timing func fast, hold: worst slack 2.5 ps, total 0.0 ps, 0 of 76853 endpoints failing
   p1000 flat timing func slow, setup: worst slack 99.7 ps, total 0.0 ps, 0 of 77616 endpoints failing
   flat timing shift slow, setup: worst slack 754.0 ps; shift fast, hold: worst slack 2.5 ps
   sgc_lane    54.17%  54.44%  54.4%  ...  54%  53.5 to 54.4%
   sgc_codec   45.16%  46.23%  46.2%  ...  46%  45.5 to 46.4%
   sgc_codec: 24 spares used by the metal-only ECO, 96 free, farthest 58.3 um from the logic that it joins, 8 beyond the reach
   sgc_codec: 8 groups, 120 spare cells, 13.53 um2, 16 flops on 8 clock nets, farthest of 28586 logic cells 28.8 um from a group (reach 30.0 um)
   sgc_top: 11 groups, 165 spare cells, 18.60 um2, 22 flops on 13 clock nets, farthest of 9483 logic cells 23.7 um from a group (reach 30.0 um)


Figures against release 1.5
---------------------------

Sign-off's figures are from the recorded runs, the flat, clock and cell
figures from ``make candidate-checks-grades``, and release 1.5's from its
record.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - candidate, 1.1 GHz
     - candidate, 1.0 GHz
     - release 1.5, 1.1 GHz (1.0 GHz)
   * - setup at SS
     - no violation
     - lane +8.3, codec +7.4, top +22.6, flat +13.9 ps
     - lane +35.3, codec +34.4, top +72.7, flat +99.7 ps
     - lane +8.3, codec +7.5, top +25.7, flat +21.6 ps (+35.3, +34.5, +80.8, +80.8)
   * - hold at FF, both modes
     - no violation
     - lane +2.5, codec +1.8, top +1.8, flat +2.5 ps
     - the same
     - lane +2.5, codec +1.7, top +4.0, flat +2.5 ps
   * - clock insertion, SS
     - 600 ps
     - 365.3 to 462.8 ps
     - the same
     - 369.8 to 470.2 ps
   * - clock skew, partition boundaries included
     - 100 ps
     - 78.3 ps (82.2 ps with each level's tree joined)
     - the same
     - 80.8 ps
   * - clock slew at every clock tree pin (the project's limit)
     - 70 ps
     - 62.5 ps at SS, at the lane's accumulator memory gate
     - the same
     - 62.5 ps
   * - hold buffers
     - under 10% of cell area
     - 0.8% of the block
     - the same
     - 0.8%
   * - SLVT share of cells
     - 32%
     - 7.7% of the block
     - the same
     - 7.6%
   * - utilization, signed-off layout
     - lane 54%, codec 46%
     - lane 54.44%, codec 46.23%
     - the same
     - lane 54.44%, codec 46.23%
   * - static IR drop
     - lane and codec 1%, top 2%
     - lane 0.29%, codec 0.15%, top 1.23%
     - lane 0.27%, codec 0.14%, top 1.19%
     - lane 0.29%, codec 0.15%, top 1.23% (0.27%, 0.14%, 1.19%)
   * - spare cells within reach of every logic cell
     - 30 um
     - lane 29.5 um, codec 28.8 um, top 23.7 um (11 groups)
     - the same
     - lane 29.5 um, codec 28.8 um, top 28.4 um (7 groups)
   * - merge rate (top bench, workload)
     - at least 0.99
     - 0.998
     - 0.998
     - 0.998
   * - power on the workload (typical corner)
     - block at most 177.3 mW
     - lane 28.04, codec 12.04, block 131.50 mW
     - lane 27.13, codec 11.48, block 126.93 mW
     - lane 28.04, codec 12.03, block 131.51 mW (27.13, 11.47, 126.94)
   * - mutants caught (all, control)
     - 85%, 70%
     - lane 100%, 95%; codec and top not figured by sign-off (measured above)
     - the same
     - lane 100%, 95%; codec 93.3%, 95%; top 90%, 100%
   * - outline and channels
     - 4:3, at most 12 um
     - 403.2 x 302.4 um, 12 um
     - the same
     - the same

The codec's ECO costs 0.1 ps of setup at both grades and moves hold by
+0.1 ps; its power rises by 0.01 mW. The rebuilt top has 3.1 ps less setup
at 1.1 GHz and 2.2 ps less hold at FF than release 1.5's top, and the flat
setup at 909 ps fell from +21.6 to +13.9 ps, while at 1.0 GHz it rose to
+99.7 ps; the block's power is the same to 0.01 mW.

``make power-breakdown-candidate`` splits it as release 1.5's breakdown
does. At 1.1 GHz the register clock pins take 13.602 mW (release 1.5
13.594), the clock tree and gates 8.601 mW (8.633), the data logic
17.380 mW (17.364), and the memories and the specification's 64 mW adder
are unchanged; the top's tracker takes 4.383 mW (4.357). At 1.0 GHz the
block's 126.93 mW split likewise.


Hand-off
--------

``make handoff-candidate`` built the candidate's views from the same build
and its recorded sign-off runs into an empty folder in 30 minutes: 66
files and the manifest, which names the candidate and where each level's
layout comes from. 65 files carry the commit ``0c2efcc-dirty``, since the
clone held the recorded figures of ``runs/signoff.csv``; the integration
notes were copied again at ac7c545, with the candidate's figures, and the
manifest written again there. The codec is handed over with
the views that its ECO stage wrote, the top's views read the codec's ECO'd
views, and the spare lists mark the codec's 24 used spares with the logic
that each joins and its distance, and list the rebuilt top's 165 and the
lane's 195 as free. Every read of a level's constraints gave sign-off's
worst slack of its grade within 0.009 ps (``ports: 1752 slacks as on the
layout within 0.009 ps`` for the codec's ``shift`` set at its worst), and
every read through a timing view was pessimistic by at least 0.059 ps
(``scan_out[25]``, setup), against the layout. The flat timing and the clock
table of the hand-off's reports are those of the project's checks above.
The block's outline and pins and the partitions' pins are release 1.5's.


``make test`` (CI), which now runs the close's directed runs on the released
and the patched RTL, the generated cases and the candidate's configurations
on their sources, passed on clean clones of fbcff22, ac7a60e and 2f3fb7e (16
minutes) with an empty home folder. The close's 28 directed runs passed at
gate level on the candidate build's final netlists of the codec and the top
with the released lane (``make close-netlist``, 87 s).


Not run
-------

Sign-off's coverage and mutants of the candidate's codec and top were not
figured, and the measured ones leave the locked case out. The locked vectors
are not renewed, so the candidate cannot be released. The top's metal-only
ECO was not signed off, since the stage's own timing check stopped it. The
spare gates that the codec's ECO took are in no scan chain, so they are not
scan-tested. The typical corner is read but not signed off, and every figure
through a memory is an estimate, as in release 1.5.
