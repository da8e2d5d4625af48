# Ottoman-SGC

Ottoman-SGC is the quantized sparse gradient codec of the AI training NIC, one
block per 200G port. It parses peers' gradient blocks (an E8M0 scale, delta-coded
indices and stochastically rounded INT4 values) from a 256-bit ingress stream,
adds each into a 32-bit saturating accumulator of its slot, and when the last
expected peer of a slot has arrived it requantizes the slot with error feedback
and sends it on the 256-bit egress stream. A 16-bit register ring on its own
200 MHz clock reaches every partition.

The block is built in ASAP7 at SS, 0.63 V, 100 C, as a codec partition, four
identical lane partitions and a top with the slot tracker, with 29 SRAM
macros in all. One layout serves two speed grades: it is built and closed
with the core clock at 909 ps (1.1 GHz) and signed off at 1.1 GHz and at
1.0 GHz.

![The routed top with the partitions as blocks and the clock trunks in the channels beside the codec](runs/sgc_top_final.png)

The picture is `runs/sgc_top_final.png` from the release build below. The
routed metals of each level are in `runs/sgc_lane_final.png`,
`runs/sgc_codec_final.png` and `runs/sgc_top_gds.png`, from the same build.

## Status

Release 1.7. It is release 1.6 with four repairs of the ring registers and
the resets (`runs/ring_repairs.rst`): a SEED write that meets a running push
is pushed after it, no lane takes a seed or a block from the ring side's
power-up state, a handshake source takes no new data while it is in reset,
and a TRACK_DATA read shows no count of a dropped frame. Every level is laid
out anew from `rtl/`, and the codec's metal-only ECO of release 1.6 is no
longer part of the build. Every figure below comes from one build of a clean
clone of main (`make -j3 final-top views-lane views-codec` at 6a5dcd0, 17
minutes), brought forward through the two fixes of the ECO stage that it
needed, 17b3ea0 for the lane and 1cf2756 for the top, with `make` redoing
the stages whose inputs changed (the ECO stage of every level, and the top
from its floorplan on the lane's new views). It was then signed off at ac9d312 with `make
signoff SIGNOFF_FLAGS=--record` (every level's whole sign-off at 1.0 GHz and
at 1.1 GHz, and `make checks-grades`, 103 minutes), `signoff run --release`
at every level and grade, the power breakdown and `make handoff`. A second
clean clone of ac9d312 built all three levels again to the same final DEFs
and views byte for byte, and to the same GDS apart from their dates. `make test` (CI) passed on clean
clones of 23364be (25 minutes beside the release runs) and of 2668522, the
declaration of this release (20 minutes), each with an empty home folder.
The record is `runs/release_1_7.rst`. The records of releases 1.0 to 1.6 and
of the release candidate (`runs/functional_eco.rst`) stand as they were.

| level | how it changed from release 1.6 | sign-off at 1.0 and 1.1 GHz |
|---|---|---|
| lane | laid out anew from `rtl/`; the ECO stage gave the input clock gate of the held block a faster threshold, since its enable missed setup by 4.6 ps at 909 ps | SIGNOFF PASS, 28 passed (`--record`), and PASS with `--release` (29) at both grades |
| codec | laid out anew from `rtl/`, where release 1.6 was release 1.5's layout with a metal-only ECO | SIGNOFF PASS, 28 passed (`--record`), and PASS with `--release` (29) at both grades |
| top | laid out anew from `rtl/` on the partitions' new views; the ECO stage keeps 14 ps of hold at its own ends behind an input port, since sign-off read the end of `ring_rst_n` at the hub's synchronizer 8.4 ps below the back end | SIGNOFF PASS, 29 passed with `levels` (`--record`), and PASS with `--release` (30) at both grades |

| target (specification) | limit | 1.1 GHz (909 ps) | 1.0 GHz (1000 ps) | release 1.6, 1.1 GHz (1.0 GHz) |
|---|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | no violation | lane +12.7, codec +14.4, top +1.9 (clock paths +40.9), flat +32.6 ps | lane +39.7, codec +41.4, top +1.9 (clock paths +131.9), flat +102.5 ps | lane +8.3, codec +7.4, top +22.6, flat +13.9 ps (+35.3, +34.4, +72.7, +99.7) |
| hold at FF, both modes | no violation | lane +3.7, codec +2.5, top +2.4, flat +4.4 ps | the same | lane +2.5, codec +1.8, top +1.8, flat +2.5 ps |
| clock insertion, block port to any flop or SRAM clock pin, SS | at most 600 ps | 375.6 to 480.4 ps | the same | 365.3 to 462.8 ps |
| clock skew, partition boundaries included, SS with derates | at most 100 ps | 85.3 ps | the same | 78.3 ps |
| clock slew, every clock tree pin of every level, each corner and mode (project limit) | 70 ps | 63.1 ps at SS, lane | the same | 62.5 ps |
| hold buffers | under 10% of cell area | 0.7% of the block | the same | 0.8% |
| SLVT share | at most 32% of cells | 8.7% of the block | the same | 7.7% |
| utilization (cells, taps and macros over the core rows, signed-off layout) | lane 54%, codec 46% | lane 54.37%, codec 46.28% (54.13% and 45.17% at placement) | the same | lane 54.44%, codec 46.23% |
| outline | 4:3, long side south | 403.2 x 302.4 um | the same | the same |
| top channels | at most 12 um | 12 um | the same | the same |
| static IR drop, 3% per rail shared | partitions 1%, top 2% | lane 0.42%, codec 0.19%, top 1.23% | lane 0.39%, codec 0.17%, top 1.19% | lane 0.29%, codec 0.15%, top 1.23% (0.27%, 0.14%, 1.19%) |
| merge rate (top bench, workload) | at least 0.99 | 0.998 | 0.998 | 0.998 |
| requantization latency, stall between peers (lane bench) | 12 cycles, 0 | 10 cycles, 0 | 10 cycles, 0 | 10 cycles, 0 |
| residual added when the last expected peer arrives (requirements) | as the requirements | not met: the lane adds it with the first peer of a round, so a round whose contribution or sum clamps (ACC_SAT) gives another result | the same | the same |
| power on the workload (sign-off, typical corner) | block at most 177.3 mW | block 131.63 mW, lane 28.10 mW, codec 11.92 mW | block 127.04 mW, lane 27.18 mW, codec 11.37 mW | block 131.50 mW, lane 28.04 mW, codec 12.04 mW (126.93, 27.13, 11.48 mW) |
| mutants caught (all, control): sign-off's figure, and in brackets the locked bench's alone, which binds at a release | 85%, 70% | lane 100%, 95% (86.7%, 85%); codec 96.7%, 95% (90%, 95%); top 96.7%, 100% (90%, 85%) | the same | lane 100%, 95% (90%, 85%); codec 96.7%, 95% (90%, 95%); top 96.7%, 100% (90%, 90%) |
| line and branch coverage | 90%, 90% | lane 100%, 100%; codec 100%, 99.5%; top 100%, 99.8% | the same | the same |
| cells | about 116,000 planned | 135,085 logic cells over all levels as sign-off counts them, 151,510 placed | the same | 136,100 and 151,876 |
| spare cells (project plan) | within 30 um of every logic cell | farthest cell lane 29.7 um (13 groups), codec 29.3 um (8), top 24.5 um (10); all free | the same | 29.5, 28.8 and 23.7 um; codec 24 used by the close |

Flat timing and the clock figures are read on sign-off's parasitics. The
specification gives the utilization targets in whole percent, so a
signed-off figure that rounds to its target meets it (lane 53.5% to 54.4%,
codec 45.5% to 46.4%). The spare check allows 2% on the reach for cells that
repair and legalization move after the spare stage.

Closed in release 1.7: the four faults of the ring registers and resets,
each repaired in `rtl/` with directed runs that fail on release 1.6's
sources (made from `rtl/` and checked by checksum) and pass on `rtl/` and on
the final netlists; every level laid out once from `rtl/`, signed off,
released and handed over; the two mutants of the repairs that survived the
first runs, caught by a new directed run (`runs/mutants_survivors.rst`);
the interface's twelve missing or false sentences of issue 37; and the
residual order, which the design keeps and which is now listed below as a
departure from the requirements.

Release 1.6 stays buildable from its own commit (252f968), with the codec
built by the metal-only ECO stage that this release leaves out of the build
(`doc/eco.rst`). Its sources fail the repairs' directed runs.

Open items:

- The lane adds a slot's residual with the first peer of a round, where the
  requirements add it when the last expected peer arrives. The two orders
  agree unless a contribution or a sum of the round clamps to 32 bits, which
  ACC_SAT counts. For example, with `r` = 15 and residual 32767, a first peer
  of 7 at scale e + 29 and a last peer of -8 at scale e + 28 leave the lane
  as -1 at scale e, where the requirements' order gives 7 at scale e + 27.
  The residual memory has one port, and a completion that read it as well as
  writing it would hold the merge rate below 0.99 (review item DR-16), so the
  first peer reads it and a completion only writes (`doc/interface.rst`,
  Accumulation; `doc/integration.rst`, Residual order).
- Sign-off's electrical check judges clock pins by the Liberty limit and not
  by the constraints' clock path limit, so `signoff/pending` lists the item
  with a 'tool:' reason, and `make check-clock-slew` (in `make checks`) is
  the check of the 70 ps limit. Tried again with sign-off 1.6d on the lane
  of release 1.7: its electrical check passed with the limit set to 40 ps.
- Two mutants survive with no test, both bits of long counters (codec
  FRAMES_IN bit 28, top ACC_SAT bit 31 of lane 2's copy), and codec 19 is
  without effect only while `enc` carries no kind 0, which the top never
  offers by an argument from the RTL that was not proved. The figures that
  bind at a release, the locked bench's alone, are lane 86.7%, 85%, codec
  90%, 95% and top 90%, 85%; sign-off's figures with the extra benches are
  above them. The spare gates are in no scan chain, so a spare that a fix
  takes into use is not scan-tested.
- Two of the close's own mutants without effect at the ports rest on
  argument and not on proof (`make close-mutants`).
- The 1.1 GHz configurations cannot hold the clock to 909 ps themselves:
  sign-off takes the locked 1.0 ns period entry first, and a tighter entry
  behind it binds nothing. Their period rests on the `CORE_PERIOD` of their
  func mode, which `make check-grade-configs` (CI) holds as the one
  difference, and sign-off records it (`period_ns` 0.909).
- In `func` the scan ports keep their port delays and hold checks but not
  their setup check, since with `scan_en` low nothing takes `scan_in` and
  `scan_out` carries no function; `shift` times them at 100 MHz, and
  sign-off's logic proof at `scan_en` 0 shows the first. The top lists the
  scan inputs' crossing into the partitions with that reason, and sign-off
  does not verify it.
- At 1.1 GHz `rst_n` needs 19 `clk` cycles (17 at 1.0 GHz). The locked
  benches still reset for 17 cycles at every period, and zero-delay
  simulation does not show a reset that is too short, so only the directed
  sweep with the handshake checker tests the rule, in `make checks` and CI.
- The limit's insertion bound was derived at twelve stages. The top's relay
  buffers make the deepest path fifteen, at which the same bound gives 60 ps
  (`doc/plan.rst`). The insertion stays well inside its limit.
- Margins are thin. Hold at FF is +3.7 ps in the lane, +2.5 ps in the codec,
  +2.4 ps at the top and +4.4 ps flat, at both grades. At the top the reset
  wire bound from `ring_rst_n` to lane 2 keeps +1.9 ps at SS, since each
  lane's `ring_rst_n` now also enters a core-clock synchronizer, and its
  clock paths +40.9 ps at 909 ps. The lane reads 54.37% of its core, 0.03
  points inside the project's reading of its band, and its farthest logic
  cell lies 29.7 um from a spare group.
- The back end and sign-off read some port ends apart by up to 8.4 ps of
  hold, since sign-off picks a port budget's reference register at each
  corner and extracts the wires itself. The top's ECO stage therefore keeps
  14 ps at its own ends behind an input port, and the partitions keep their
  4 ps rule, which held at this build.
- Sign-off simulates from no random start state, so its runs reach the
  power-up fault of R-2 only through `reset_write`, which raises the SEED
  request from the ports. The runs over random power-up states run in the
  project's simulator (`make repairs-rtl`, CI) and leave out the design's own
  assertions, which judge the state before the first reset. At gate level
  `top/copy_reset` checks the counter reads alone, since a netlist has no
  handshake to bind its checker to.
- A `ring_rst_n` pulse shorter than its minimum can leave the core's hold of
  the ring's transfers set until the next ring reset, and the lanes then take
  no seed push (`doc/interface.rst`, Ring reset alone).
- The power recovered rests on the memory views' clock pin energy, which
  the views charge on every edge; a real memory with its enable low would not
  draw all of it. Further recovery was not tried. Leakage at SS, read as
  information, was 4.94 mW in the block at release 1.6.
- The top's channels hold no spare group, since their tracks carry the
  partition buses and the clock trunks.
- The locked benches pass with some wrong memory clock gates, which only the
  memory gate checker catches, and their test-mode runs hardly access the
  memories; capture cycles with `test_mode` high were not run with the
  checker.
- Each timing view carries a margin for the residual of a lumped Liberty pin
  (hold at the codec's inputs 9.5 ps, at the lane's 3.5 ps), so the views are
  pessimistic by that much (`doc/integration.rst`). The make rules of the
  views do not depend on the margin settings, so a changed margin needs the
  views deleted by hand.
- The memories have typical-only timing views, timed with a 10% derate, so
  every figure that passes through a memory, the hand-off Liberty included,
  is an estimate.

## Hand-off

`make handoff` builds the views that chip integration takes into
`build/handoff`, from the databases and sign-off reports that `make signoff`
leaves, with a manifest of every file, its corner and mode and its commit. `doc/integration.rst`
describes each view and what the chip must provide.

| view | files |
|---|---|
| block layout | `sgc_top.gds`, with the partitions merged in |
| abstracts | `sgc_top.lef` (supply pins on M8 and M9), `sgc_lane.lef`, `sgc_codec.lef` |
| timing views | `sgc_top_SET_CORNER.lib` at SS, TT and FF for `func_1g0`, `func_1g1` and `shift`, and each partition's at the three corners |
| netlists and parasitics | the final netlist of every level, and its parasitics extracted as sign-off extracts them |
| constraints | stand-alone SDC of every level, mode and corner, `func` at each grade (`func_1g0`, `func_1g1`), budgets as plain numbers |
| spare cells | `LEVEL_spares.tsv` of every level: instance, cell, place, group and function |
| reports | clock latency per partition instance and memory clock pin, flat timing in both modes, the views as a chip's timer read them, each read held to sign-off's worst slack and each view to the layout |

## Use

The project needs the `signoff` command, the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys, Verilator, KLayout and
the four tools named in `tools/README.rst`, which also says which tool runs
each step.

| command | what it does |
|---|---|
| `make test` | the test command: the reference model's tests, the benches with the memory gate checker bound in, the lane through global placement with its floorplan check and proof, the check of the grades' configurations, early sign-off of every level at both grades, the sources, benches, coverage and mutants of every level, and the directed runs of the close and of the ring registers and resets on their released sources and on `rtl/` |
| `make synth-lane`, `synth-codec`, `synth-top` | synthesis of one level |
| `make place-lane`, `final-lane`, `views-lane` (and `codec`, `top`) | layout stages, GDS and hand-off views |
| `make signoff` | release 1.7 from a clean checkout: every level to GDS from `rtl/`, the top on the partitions' own views, the whole sign-off of each level at 1.0 GHz and at 1.1 GHz, then `make checks-grades` (`SIGNOFF_FLAGS=--record` or `--release`) |
| `make signoff-lane`, `signoff-lane-1g0`, `signoff-lane-1g1` (and `codec`, `top`) | the sign-off of one level at both grades, one after the other, or at one grade |
| `make checks` | the project's own checks: four-state reset, scan shift, the memory clock gates in every bench run and in shift, clock targets flat and by level, clock slew at every tree pin, cell mix, flat timing, utilization and spare cells of the final layouts, timed at the build's period or `CHECK_PERIOD` |
| `make checks-grades` | `make checks`, and the checks that read the core period at the other grade's period too |
| `make grade-configs`, `check-grade-configs` | write the 1.1 GHz sign-off configurations from the 1.0 GHz ones, and check them |
| `make path-classes-lane` (`-codec`, `-top`), `CLASS_STAGE=cts`, `grt` or `final` | every end that misses setup in func at SS at that stage of the build, with its path's cells, grouped by class with each class's worst slack and total (`build/classes/`) |
| `make power-breakdown` | each level's and the block's power by unit and kind from a build's sign-off runs of each grade, with the ten largest consumers (`build/power/1g0`, `build/power/1g1`) |
| `make power-ss-lane` (and `codec`, `top`) | leakage at the slow corner at both grades, one power run each |
| `make rtl-1.6`, `rtl-1.5` | release 1.6's sources, `rtl/` with the repairs taken back out (`tests/repairs/rtl.patch`), and release 1.5's, release 1.6's with the close taken back out, each checked against its release's checksums |
| `make repairs-released`, `repairs-rtl`, `repairs-netlist` | the directed runs of the ring registers and resets (`tb/sgc_top_repairs_tb.sv` and the lane's directed testbench) on release 1.6's sources (each must fail), on `rtl/` and on the final netlists |
| `make close-released`, `close-rtl`, `close-netlist`, `close-cases`, `close-cover`, `close-coverage`, `close-mutants` | the close's directed runs (`tb/sgc_top_close_tb.sv`) on release 1.5's sources (each must fail), on `rtl/` and on the final netlists, the block bench on every locked case on `rtl/` and on the cases with closes on release 1.5's sources, and coverage and mutants of the close's lines |
| `make handoff` | the hand-off views and reports of release 1.7 |
| `make picture-final-lane`, `picture-final-codec`, `picture-final-top` | a picture of the final GDS of each level |
| `signoff run signoff/sgc_lane.toml` | the sign-off of one level at 1.0 GHz (`sgc_lane_1g1.toml` at 1.1 GHz) |

Builds go to `build/`, which CI starts empty.

## Contents

| folder | content |
|---|---|
| `rtl/`, `ram/` | SystemVerilog of the three levels, and the memory models |
| `model/` | the bit-exact reference model in Python |
| `tb/`, `tests/` | testbenches, the case generator and its vectors, model tests, and the patch and checksums that make release 1.6's sources (`tests/repairs`) |
| `constraints/` | SDC of each level in the `func` and `shift` modes |
| `flow/`, `scripts/`, `checks/` | synthesis, layout and back-end scripts, the floorplan check, the project's own checks |
| `eco/` | RTL patches of the metal-only ECO stage, which is not part of the build since release 1.7 and runs at 252f968 (`flow/metal_eco.mk`, `tools/eco.mk`): the close (`eco/slot_close`, which `rtl/` carries since release 1.6, with the checksums of release 1.5's sources), and the lane rehearsal, which no release carries, with its directed test |
| `signoff/` | sign-off configurations of release 1.7 at both grades (`sgc_lane`, `sgc_codec`, `sgc_top` at 1.0 GHz, the same names with `_1g1` at 1.1 GHz, written by `scripts/grade_configs.py`), the specification's limits and the pending list |
| `doc/` | the specification: plan, interface, floorplan, budgets, integration notes, verification, design review |
| `runs/` | the table of runs, a record of each run that decided something, and layout pictures |
| `tools/` | everything that names the synthesis tool, the router, the simulator and the equivalence checker |
