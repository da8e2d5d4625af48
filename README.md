# Ottoman-SGC

Ottoman-SGC is the quantized sparse gradient codec of the AI training NIC, one
block per 200G port. It parses peers' gradient blocks (an E8M0 scale, delta-coded
indices and stochastically rounded INT4 values) from a 256-bit ingress stream,
adds each into a 32-bit saturating accumulator of its slot, and when the last
expected peer of a slot has arrived it requantizes the slot with error feedback
and sends it on the 256-bit egress stream. A 16-bit register ring on its own
200 MHz clock reaches every partition.

The block is built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, as a codec
partition, four identical lane partitions and a top with the slot tracker, with
29 SRAM macros in all.

![The routed top with the partitions as blocks and the clock trunks in the channels beside the codec](runs/sgc_top_final.png)

The picture is `runs/sgc_top_final.png` from the release build below. The
routed metals of each level are in `runs/sgc_lane_final.png`,
`runs/sgc_codec_final.png` and `runs/sgc_top_gds.png`, from the same build.

## Status

Release 1.4. Every figure below comes from one build of a clean clone of
c220b87, whose whole sign-off runs with `--record` gave SIGNOFF PASS at the
lane, the codec and the top, and whose `make checks` passed, the memory gate
and spare cell checks included. Brought forward to 0d00a3d (the recorded
figures and the power in the integration notes), it passed `signoff run
--release` at every level. Its hand-off read then found the lane's timing
views up to 0.48 ps optimistic in hold at two to five input ports a corner, so
the lane views' hold margin was raised from 2.5 to 3.5 ps (780cf54), the top
was built again on the new views and recorded again with SIGNOFF PASS, `make
checks` passed again, and at da37806 the top passed `--release` once more and
`make handoff` built every view. The commits after c220b87 add the recorded
figures, records, documents and pictures, the lane views' margin, and fixes to
the power breakdown's Liberty reader and to the ECO stage's placement of a
patch. `make test` (CI) passed on clean clones of c220b87, f6f13f6 and
d116674, the declaration of this release. The record is
`runs/release_1_4.rst`. The records of releases 1.0 to 1.3 stand as they were.
The RTL was frozen at 628e460 and has changed since only by the memory clock
gates (`runs/rtl_freeze.rst`).

Release 1.4 recovers power. Sign-off's power on the workload (typical
corner, `func`, the top bench's workload, each memory at its view's power
plus the specification's estimate) fell from 197.02 to 127.25 mW for the
block, 35.4% less against a target of 10%: the lane from 38.70 to 27.28 mW,
the codec from 32.30 to 11.30 mW and the top's own cells and tracker from
9.93 to 6.85 mW. `make power-breakdown` splits each level's power by unit
and kind and names the ten largest consumers (`runs/power_breakdown_1_3.rst`).
It found the memories' clock pins spending 91.5 mW, clocked every cycle
while their ports were enabled in 3.5% to 45% of cycles. Every memory clock
pin now has a clock gate enabled by exactly its port's enable and opened by
`scan_en` in shift, and in the trees the gate takes the place of the
memory's clock buffer (`runs/power_recovery.rst`). `make check-memory-gates`,
in CI, runs every bench run with a checker in each memory wrapper that
compares the memory with an ungated copy. The metal-only ECO was rehearsed
again on this release's lane and its ECO'd lane signed off
(`runs/eco_rehearsal_1_4.rst`).

| target (specification) | limit | measured |
|---|---|---|
| core clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz | lane +16.3 ps, codec +10.6 ps, top +34.8 ps, flat +29.7 ps |
| hold at FF | no violation | lane +3.8 ps, codec +3.6 ps, top +2.5 ps, flat +4.1 ps (both modes) |
| clock insertion, block port to any flop or SRAM clock pin, SS | at most 600 ps | 370.7 to 469.2 ps |
| clock skew, partition boundaries included, SS with derates | at most 100 ps | 79.0 ps |
| clock slew, every clock tree pin of every level, each corner and mode (project limit) | 70 ps | 63.2 ps at SS, in the codec |
| hold buffers | under 10% of cell area | 0.7% of the block |
| SLVT share | at most 32% of cells | 5.7% of the block |
| utilization (cells, taps and macros over the core rows, signed-off layout) | lane 54%, codec 46% | lane 54.39%, codec 46.22% (54.06% and 44.90% at placement) |
| outline | 4:3, long side south | 403.2 x 302.4 um |
| top channels | at most 12 um | 12 um |
| static IR drop, 3% per rail shared | partitions 1%, top 2% | lane 0.38%, codec 0.15%, top 1.20% |
| merge rate (top bench, workload) | at least 0.99 | 0.998 (31.949 of 32 coordinates a cycle) |
| requantization latency (lane bench) | at most 12 cycles | 10 cycles |
| stall between peers of one slot (lane bench) | 0 | 0 |
| power on the workload (sign-off, typical corner) | block at most 177.3 mW (release 1.3 less 10%), no level above release 1.3 | block 127.25 mW, lane 27.28 mW, codec 11.30 mW (197.02, 38.70 and 32.30 at release 1.3) |
| cells | about 116,000 planned | 134,402 logic cells over all levels as sign-off counts them (synthesized: lane 24,179 x 4, codec 25,793, top 11,928), 150,425 placed |
| spare cells (project plan) | within 30 um of every logic cell | lane 14 groups (23.68 um2), codec 8 (13.53 um2), top 7 (11.84 um2); farthest cell 26.0, 29.1 and 29.7 um, the top's channels left out |

Flat timing and the clock figures are read on sign-off's parasitics. The
specification gives the utilization targets in whole percent, so a
signed-off figure that rounds to its target meets it (lane 53.5% to 54.4%,
codec 45.5% to 46.4%). The spare check allows 2% on the reach for cells that
repair and legalization move after the spare stage.

Open items:

- Sign-off's electrical check judges clock pins by the Liberty limit and not
  by the constraints' clock path limit, so `signoff/pending` lists the item
  with a 'tool:' reason, and `make check-clock-slew` (in `make checks`) is
  the check of the 70 ps limit. Tried again with sign-off 1.6d on release
  1.3's lane: its electrical check passed with the limit set to 40 ps and a
  worst clock pin of 63.0 ps.
- The limit's insertion bound was derived at twelve stages. The top's relay
  buffers make the deepest path fifteen, at which the same bound gives 60 ps
  (`doc/plan.rst`). The insertion stays 131 ps inside its limit.
- Hold margins stay thin: lane 3.8 ps, codec 3.6 ps, top 2.5 ps, flat
  4.1 ps. The codec keeps 6.8 ps
  and the lane 7.4 ps under the clock slew limit at SS, the lane's worst at a
  memory gate's output.
- The top's flops now wait about 40 ps for the latest partition, so that the
  flat skew stays at 79.0 ps with the memory gates (94.9 ps without), and the
  top's setup margin fell from 64.6 to 34.8 ps (`runs/power_recovery.rst`).
- The power recovered rests on the memory views' clock pin energy, which
  the views charge on every edge; a real memory with its enable low would not
  draw all of it. Further recovery (clock gates on rarely changing registers,
  tracker enables that follow its accesses, smaller write-data buffers, about
  4 to 5 mW together) was not tried. Leakage at SS, read as information,
  rose from 4.68 to 4.87 mW in the block.
- The spares cost setup margin through placement, not through their own
  paths: the lane's worst setup fell from 19.2 to 13.5 ps and the flat worst
  from 41.2 to 24.9 ps (`runs/metal_eco_readiness.rst`).
- The top's channels, 7,616 of its 16,797 standard cells, hold no spare
  group, since their tracks carry the partition buses and the clock trunks,
  and lie up to 208 um from one. The spare flops are outside the scan chains,
  so a flop that a fix takes into use is not scan-tested.
- The ECO stage serves the lane. Its rehearsal on the release 1.4 lane
  placed two NAND2 35.5 and 37.9 um from their logic, beyond the reach,
  because each group holds only two NAND2 and two NOR2. Its first run there
  failed setup by 50.2 ps through a patch gate placed off its path, which the
  stage's placement now avoids; the stage reports a negative final slack but
  does not stop on it, so only sign-off catches it. The top was not built
  again on the ECO'd lane; its timing checks and flat timing were run with it
  (`runs/eco_rehearsal_1_4.rst`).
- The locked testbenches read only the case folders of their own run lists,
  so the new tests that catch 8 survivors are extra benches, which do not
  count at a release. The mutants figures that bind there stay at 90% of all
  mutants at every level and 85%, 95% and 90% of the control mutants of the
  lane, the codec and the top. Of the 7 survivors left, three are long
  counters, one is logic that no block input reaches, one needs a reset
  shorter than the specified minimum, and codec 2 and top 10, which only
  move `in_ready` by a cycle, stay open (`runs/mutants_survivors.rst`).
  The run that catches top 104 uses a core period of 0.75 ns, outside the
  specification's clock ratio.
- The lane meets its target as the specification reads it, at 54.39%, but
  not 54.0% itself; the project's check allows up to 54.4%.
- The locked benches pass with some wrong memory clock gates (a read clock
  enabled a cycle late, a plain AND gate), which only the memory gate checker
  catches, and their test-mode runs hardly access the memories; capture
  cycles with `test_mode` high were not run with the checker.
- Each timing view carries a margin for the residual of a lumped Liberty pin
  (hold at the codec's inputs 9.5 ps, at the lane's 3.5 ps since this
  release), so the views are pessimistic by that much
  (`doc/integration.rst`). The make rules of the views do not depend on the
  margin settings, so a changed margin needs the views deleted by hand.
- One CI run during the release runs failed at the top's mutants check when
  sign-off could not execute a bench script it had just written ('Text file
  busy'); the same commit passed on a second run.
- The memories have typical-only timing views, timed with a 10% derate, so every
  figure that passes through a memory, the hand-off Liberty included, is an
  estimate.

## Hand-off

`make handoff` builds the views that chip integration takes into
`build/handoff`, from the databases and sign-off reports that `make signoff`
leaves, with a manifest of every file, its corner and mode and its commit. `doc/integration.rst`
describes each view and what the chip must provide.

| view | files |
|---|---|
| block layout | `sgc_top.gds`, with the partitions merged in |
| abstracts | `sgc_top.lef` (supply pins on M8 and M9), `sgc_lane.lef`, `sgc_codec.lef` |
| timing views | `sgc_top_MODE_CORNER.lib` at SS, TT and FF in `func` and `shift`, and each partition's at the three corners |
| netlists and parasitics | the final netlist of every level, and its parasitics extracted as sign-off extracts them |
| constraints | stand-alone SDC of every level, mode and corner, budgets as plain numbers |
| spare cells | `LEVEL_spares.tsv` of every level: instance, cell, place, group and function |
| reports | clock latency per partition instance and memory clock pin, flat timing in both modes, the views as a chip's timer read them, each read held to sign-off's worst slack and each view to the layout |

## Use

The project needs the `signoff` command, the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys, Verilator, KLayout and
the four tools named in `tools/README.rst`, which also says which tool runs
each step.

| command | what it does |
|---|---|
| `make test` | the test command: the reference model's tests, the benches with the memory gate checker bound in, the lane through global placement with its floorplan check and proof, the check of the grades' configurations, early sign-off of every level at both grades, and the sources, benches, coverage and mutants of every level |
| `make synth-lane`, `synth-codec`, `synth-top` | synthesis of one level |
| `make place-lane`, `final-lane`, `views-lane` (and `codec`, `top`) | layout stages, GDS and hand-off views |
| `make signoff` | every level from a clean checkout to GDS, its whole sign-off run at 1.0 GHz and at 1.1 GHz and `make checks-grades` (`SIGNOFF_FLAGS=--record` or `--release`) |
| `make signoff-lane`, `signoff-lane-1g0`, `signoff-lane-1g1` (and `codec`, `top`) | the sign-off of one level at both grades, one after the other, or at one grade |
| `make checks` | the project's own checks: four-state reset, scan shift, the memory clock gates in every bench run and in shift, clock targets flat and by level, clock slew at every tree pin, cell mix, flat timing, utilization and spare cells of the final layouts, timed at the build's period or `CHECK_PERIOD` |
| `make checks-grades` | `make checks`, and the checks that read the core period at the other grade's period too |
| `make grade-configs`, `check-grade-configs` | write the 1.1 GHz sign-off configurations from the 1.0 GHz ones, and check them |
| `make path-classes-lane` (`-codec`, `-top`), `CLASS_STAGE=cts`, `grt` or `final` | every end that misses setup in func at SS at that stage of the build, with its path's cells, grouped by class with each class's worst slack and total (`build/classes/`) |
| `make power-breakdown` | each level's and the block's power by unit and kind from a build's sign-off runs of each grade, with the ten largest consumers (`build/power/1g0`, `build/power/1g1`) |
| `make power-ss-lane` (and `codec`, `top`) | leakage at the slow corner at both grades, one power run each |
| `make metal-eco-lane ECO_START=...` | the metal-only ECO of a released lane layout onto its spares (`doc/eco.rst`); `make eco-rehearsal-lane` and `signoff-eco-lane` test and sign off the rehearsal, the latter at both grades |
| `make handoff` | the hand-off views and reports |
| `make picture-final-lane` (and `codec`, `top`) | a picture of the final GDS |
| `signoff run signoff/sgc_lane.toml` | the sign-off of one level at 1.0 GHz (`sgc_lane_1g1.toml` at 1.1 GHz) |

Builds go to `build/`, which CI starts empty.

## Contents

| folder | content |
|---|---|
| `rtl/`, `ram/` | SystemVerilog of the three levels, and the memory models |
| `model/` | the bit-exact reference model in Python |
| `tb/`, `tests/` | testbenches, the case generator and its vectors, model tests |
| `constraints/` | SDC of each level in the `func` and `shift` modes |
| `flow/`, `scripts/`, `checks/` | synthesis, layout and back-end scripts, the floorplan check, the project's own checks |
| `eco/` | RTL patches for the metal-only ECO stage, with their directed tests; the lane rehearsal only, which no release carries |
| `signoff/` | sign-off configurations of both grades (`sgc_lane`, `sgc_codec`, `sgc_top`, `sgc_lane_eco` and `sgc_top_eco` at 1.0 GHz, the same names with `_1g1` at 1.1 GHz, written by `scripts/grade_configs.py`), the specification's limits and the pending list |
| `doc/` | the specification: plan, interface, floorplan, budgets, integration notes, verification, design review |
| `runs/` | the table of runs, a record of each run that decided something, and layout pictures |
| `tools/` | everything that names the synthesis tool, the router, the simulator and the equivalence checker |
