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

Release 1.5. Every figure below comes from one build of a clean clone of
6befb4a. Its whole sign-off runs with `--record` gave SIGNOFF PASS at the
lane, the codec and the top at both grades (the configurations of release 1.4
at 1.0 GHz and their 1.1 GHz twins `signoff/sgc_lane_1g1.toml`,
`sgc_codec_1g1.toml` and `sgc_top_1g1.toml`), the top's after its
configurations listed the scan inputs' crossing at 7f69af4, on the same
layouts. The same build then passed `signoff run --release` at every level and
grade, the top's at 7f69af4. `make checks-grades` passed at both periods, and
`make handoff` built all 66 files, each grade's constraints among them, with
every read clean. A clean build of cdf99bd, whose constraints except the scan
ports only once the chains exist, gives the same layouts byte for byte. `make
test` (CI) passed on clean clones of 6f311c6 (13 minutes), 2987abe (26
minutes with four jobs beside the release runs) and 7287b97, the declaration
of this release (15 minutes). The record is
`runs/release_1_5.rst`, and `runs/speed_grade.rst` tells how the grade was
closed. The records of releases 1.0 to 1.4 stand as they were. The RTL is that
of release 1.4 (`runs/rtl_freeze.rst`). Both grades are closed, with every target of
the specification met at each; what stays open is listed below the table.

Release 1.5 closes the block at 909 ps. A trial of release 1.4 at that
period, grouped by path class (`make path-classes-LEVEL`), failed only on
the scan ports' setup in `func` (lane -70.8 ps, codec -65.8 ps), which carry
no function with `scan_en` low; they keep their hold check and are timed in
`shift`. The closure then kept every memory clock gate 10 ps ahead of the
mean flop, which brought the block's skew from 110.8 back to 80.8 ps, and
let the area recovery take faster thresholds at smaller sizes, which brought
the lane from 54.47% back into its utilization band. The minimum length of
`rst_n` grows from 17 to 19 `clk` cycles at 1.1 GHz (`doc/interface.rst`),
which a new reset sweep and a handshake checker test at 909 ps.

| target (specification) | limit | 1.1 GHz (909 ps) | 1.0 GHz (1000 ps) | release 1.4 (1.0 GHz) |
|---|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | no violation | lane +8.3, codec +7.5, top +25.7, flat +21.6 ps | lane +35.3, codec +34.5, top +80.8, flat +80.8 ps | lane +16.3, codec +10.6, top +34.8, flat +29.7 ps |
| hold at FF, both modes | no violation | lane +2.5, codec +1.7, top +4.0, flat +2.5 ps | the same | lane +3.8, codec +3.6, top +2.5, flat +4.1 ps |
| clock insertion, block port to any flop or SRAM clock pin, SS | at most 600 ps | 369.8 to 470.2 ps | the same | 370.7 to 469.2 ps |
| clock skew, partition boundaries included, SS with derates | at most 100 ps | 80.8 ps | the same | 79.0 ps |
| clock slew, every clock tree pin of every level, each corner and mode (project limit) | 70 ps | 62.5 ps at SS, lane and codec | the same | 63.2 ps |
| hold buffers | under 10% of cell area | 0.8% of the block | the same | 0.7% |
| SLVT share | at most 32% of cells | 7.6% of the block | the same | 5.7% |
| utilization (cells, taps and macros over the core rows, signed-off layout) | lane 54%, codec 46% | lane 54.44%, codec 46.23% (54.17% and 45.16% at placement) | the same | lane 54.39%, codec 46.22% |
| outline | 4:3, long side south | 403.2 x 302.4 um | the same | the same |
| top channels | at most 12 um | 12 um | the same | the same |
| static IR drop, 3% per rail shared | partitions 1%, top 2% | lane 0.29%, codec 0.15%, top 1.23% | lane 0.27%, codec 0.14%, top 1.19% | lane 0.38%, codec 0.15%, top 1.20% |
| merge rate (top bench, workload) | at least 0.99 | 0.998 | 0.998 | 0.998 |
| requantization latency (lane bench) | at most 12 cycles | 10 cycles | 10 cycles | 10 cycles |
| stall between peers of one slot (lane bench) | 0 | 0 | 0 | 0 |
| power on the workload (sign-off, typical corner) | block at most 177.3 mW | block 131.51 mW, lane 28.04 mW, codec 12.03 mW | block 126.94 mW, lane 27.13 mW, codec 11.47 mW | block 127.25, lane 27.28, codec 11.30 mW |
| mutants caught by the design's own bench (all, control) | 85%, 70% | lane 100%, 95%; codec 93.3%, 95%; top 90%, 100% | the same | lane 90%, 85%; codec 90%, 95%; top 90%, 90% |
| cells | about 116,000 planned | 136,136 logic cells over all levels as sign-off counts them, 151,592 placed | the same | 134,402 and 150,425 |
| spare cells (project plan) | within 30 um of every logic cell | farthest cell lane 29.5 um (13 groups), codec 28.8 um, top 28.4 um | the same | 26.0, 29.1 and 29.7 um |

Flat timing and the clock figures are read on sign-off's parasitics. The
specification gives the utilization targets in whole percent, so a
signed-off figure that rounds to its target meets it (lane 53.5% to 54.4%,
codec 45.5% to 46.4%). The spare check allows 2% on the reach for cells that
repair and legalization move after the spare stage.

Open items:

- Sign-off's electrical check judges clock pins by the Liberty limit and not
  by the constraints' clock path limit, so `signoff/pending` lists the item
  with a 'tool:' reason, and `make check-clock-slew` (in `make checks`) is
  the check of the 70 ps limit. Tried again with sign-off 1.6d on the lane
  of the first 909 ps closure run: its electrical check passed with the limit
  set to 40 ps and a worst clock pin of 62.2 ps.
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
  The 0.75 ns run of the locked `reset_core`, a run of release 1.3, resets
  for less than the minimum at its period and runs without the checker.
- The limit's insertion bound was derived at twelve stages. The top's relay
  buffers make the deepest path fifteen, at which the same bound gives 60 ps
  (`doc/plan.rst`). The insertion stays 131 ps inside its limit.
- Hold margins stay thin and are thinner than at release 1.4: lane 2.5 ps,
  codec 1.7 ps, top 4.0 ps, flat 2.5 ps, at both grades. The lane and the
  codec keep 7.5 ps under the clock slew limit at SS, each at a memory
  gate's output. Setup at 1.1 GHz is +7.5 ps in the codec and +8.3 ps in the
  lane.
- The lane reads 54.44% of its core, 0.01 points inside the project's
  reading of its band (54.4%).
- The top's flops wait about 40 ps for the latest partition, so that the
  flat skew stays at 80.8 ps with the memory gates (`runs/power_recovery.rst`).
- The release build's top was recorded and released at 7f69af4, in the clone
  of 6befb4a brought forward, with the dates of the changed files set back so
  that make did not rebuild; a clean build of cdf99bd showed the layouts
  unchanged by those files.
- The power recovered rests on the memory views' clock pin energy, which
  the views charge on every edge; a real memory with its enable low would not
  draw all of it. Further recovery (clock gates on rarely changing registers,
  tracker enables that follow its accesses, smaller write-data buffers, about
  4 to 5 mW together) was not tried. Leakage at SS, read as information, is 4.93 mW in the block at both grades (4.87 mW at release 1.4), up with the SLVT share.
- The spares cost setup margin through placement, not through their own
  paths: the lane's worst setup fell from 19.2 to 13.5 ps and the flat worst
  from 41.2 to 24.9 ps (`runs/metal_eco_readiness.rst`).
- The top's channels, 7,616 of its 16,797 standard cells, hold no spare
  group, since their tracks carry the partition buses and the clock trunks,
  and lie up to 208 um from one. The spare flops are outside the scan chains,
  so a flop that a fix takes into use is not scan-tested.
- At release 1.5 the ECO stage served the lane; since release candidate
  1.6 it serves every level and stops on a negative final slack (below).
  Its rehearsal on this release's lane at
  909 ps first missed the 636 ps budget of `li_ready` by 8.9 ps, since the
  patch read the port net and the router redrew it, and then by 48.8 ps
  with the reading gates 50 um away; the stage now keeps off port nets and
  places its gates by the released slack of what they read (+5.2 ps against
  +6.0 ps released). Two NAND2 lie 34.3 and 38.2 um from their logic, beyond
  the reach, because each group holds only two NAND2 and two NOR2. The stage
  reports a negative final slack but does not stop on it, so only sign-off
  catches it. The top was not built again on the ECO'd lane; its timing
  checks and flat timing were run with it at both grades
  (`runs/eco_rehearsal_1_5.rst`). Its ECO'd lane passed its whole sign-off at both grades.
- The locked testbenches read only the case folders of their own run lists,
  so the new tests that catch 8 survivors are extra benches, which do not
  count at a release. At release 1.5 the figures that bind there are 100%,
  93.3% and 90% of all mutants and 95%, 95% and 100% of the control mutants
  of the lane, the codec and the top (90% of all at every level at release
  1.4). The survivors of the earlier runs and their tests are in
  `runs/mutants_survivors.rst`, where codec 2 and top 10, which only move
  `in_ready` by a cycle, stay open. Why this release's figures rose was not
  looked into.
  The run that catches top 104 uses a core period of 0.75 ns, outside the
  specification's clock ratio.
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

## Release candidate 1.6

Release candidate 1.6 is release 1.5 with the close command (command op 2),
which retires a slot without a core reset (`doc/interface.rst`). It is
signed off at both grades with only the one locked case that the close
changes open; release 1.6 is declared once the locked vectors are renewed
from its new values. Release 1.5 above stays the release. The record is
`runs/functional_eco.rst`, and every figure here comes from one build of a
clean clone of main at 0c2efcc (the lane's recorded runs at 035fb8f, on the
same lane). `make test` (CI) passed on clean clones of fbcff22 (18 minutes),
ac7a60e (24 minutes, with four jobs beside the sign-off runs) and 2f3fb7e,
the candidate's records (16 minutes), each with an empty home folder.

| level | how it changed | sign-off at 1.0 and 1.1 GHz (`--record`) |
|---|---|---|
| lane | not at all: release 1.5's layout byte for byte | SIGNOFF PASS, 28 passed, and PASS with `--release` (29) at both grades |
| codec | metal alone: 24 spare cells and 51 routed nets on release 1.5's cells, places, fill and base layers (sign-off's `frozen` check: 0 changes) | SIGNOFF OPEN, 25 passed; open only on the locked case `errors` (bench, gate-level, coverage and mutants) |
| top | all layers, rebuilt from the patched RTL on the codec's ECO'd views, because its spares cannot take its part in time (-294.0 ps at 909 ps in metal) | SIGNOFF OPEN, 24 passed; open on the same case, and on `levels` through the codec's OPEN |

The changed levels' pictures are `runs/sgc_top_rebuilt_final.png`,
`runs/sgc_top_rebuilt_gds.png` and `runs/sgc_codec_eco_final.png`, from the
candidate build (`make candidate-pictures`).

| target (specification) | limit | candidate, 1.1 GHz | candidate, 1.0 GHz | release 1.5, 1.1 GHz (1.0 GHz) |
|---|---|---|---|---|
| setup at SS | no violation | lane +8.3, codec +7.4, top +22.6, flat +13.9 ps | lane +35.3, codec +34.4, top +72.7, flat +99.7 ps | lane +8.3, codec +7.5, top +25.7, flat +21.6 ps (+35.3, +34.5, +80.8, +80.8) |
| hold at FF, both modes | no violation | lane +2.5, codec +1.8, top +1.8, flat +2.5 ps | the same | lane +2.5, codec +1.7, top +4.0, flat +2.5 ps |
| clock insertion and skew at SS | 600 ps, 100 ps | 365.3 to 462.8 ps, skew 78.3 ps | the same | 369.8 to 470.2 ps, 80.8 ps |
| clock slew at every clock tree pin (project limit) | 70 ps | 62.5 ps | the same | 62.5 ps |
| hold buffers, SLVT share | 10% of area, 32% of cells | 0.8%, 7.7% | the same | 0.8%, 7.6% |
| utilization | lane 54%, codec 46% | lane 54.44%, codec 46.23% | the same | the same |
| static IR drop | partitions 1%, top 2% | lane 0.29%, codec 0.15%, top 1.23% | lane 0.27%, codec 0.14%, top 1.19% | the same at each grade |
| spare cells within reach | 30 um | lane 29.5, codec 28.8, top 23.7 um | the same | 29.5, 28.8, 28.4 um |
| merge rate | at least 0.99 | 0.998 | 0.998 | 0.998 |
| power on the workload | block at most 177.3 mW | block 131.50 mW | block 126.93 mW | 131.51 mW (126.94 mW) |
| mutants (all, control) | 85%, 70% | lane 100%, 95%; codec and top not figured by sign-off while the locked case fails, measured without it: codec 93.3%, 95%; top 86.7%, 100% | the same | lane 100%, 95%; codec 93.3%, 95%; top 90%, 100% |
| outline, channels | 4:3, 12 um | 403.2 x 302.4 um, 12 um | the same | the same |

Closed: the close in the interface chapter, the integration notes, the
model, the RTL patch (`eco/slot_close/rtl.patch`) and 14 directed runs that
fail on release 1.5's RTL and pass on the patched RTL and on the
candidate's netlists; the metal-only ECO stage at every level, which proves
its netlist, stops on negative slack and reports every spare's reach; the
codec in metal at both grades; the rebuilt top at both grades; the
project's checks at both periods; the hand-off of the candidate.

Open:

- The locked case `errors` sends opens with bit 3 set, which are closes now,
  so its run fails on the candidate and `signoff/pending` lists it for the
  candidate's codec and top, with the checks whose figures it stops
  (coverage and mutants give none while a run fails). `tests/cases/errors_close`
  holds its new values for the renewal of the lock.
- The top's part of the close cannot be made in metal with the spares that
  it has: the groups beside the tracker lack a fast AND2 or AOI21 and NOR4
  gates (`runs/functional_eco.rst`), so the top changed in all layers.
- Coverage and mutants of the candidate's codec and top were measured with
  the locked case left out, on configurations that are not committed.
- The codec's ECO uses 8 spares beyond the 30 um reach (at most 58.3 um),
  since each group has two NAND2 and the patch needs ten; its 96 other
  spares are free. The spare gates are in no scan chain.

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
| `make test` | the test command: the reference model's tests, the benches with the memory gate checker bound in, the lane through global placement with its floorplan check and proof, the check of the grades' configurations, early sign-off of every level at both grades, and the sources, benches, coverage and mutants of every level |
| `make synth-lane`, `synth-codec`, `synth-top` | synthesis of one level |
| `make place-lane`, `final-lane`, `views-lane` (and `codec`, `top`) | layout stages, GDS and hand-off views |
| `make signoff` | release 1.6 from a clean checkout: the lane and release 1.5's codec to GDS, the codec's metal-only ECO to `rtl/`, the top from `rtl/` on the codec's ECO'd views, the whole sign-off of each level at 1.0 GHz and at 1.1 GHz, then `make checks-grades` (`SIGNOFF_FLAGS=--record` or `--release`) |
| `make signoff-lane`, `signoff-lane-1g0`, `signoff-lane-1g1` (and `codec`, `top`) | the sign-off of one level at both grades, one after the other, or at one grade |
| `make checks` | the project's own checks: four-state reset, scan shift, the memory clock gates in every bench run and in shift, clock targets flat and by level, clock slew at every tree pin, cell mix, flat timing, utilization and spare cells of the final layouts, timed at the build's period or `CHECK_PERIOD` |
| `make checks-grades` | `make checks`, and the checks that read the core period at the other grade's period too |
| `make grade-configs`, `check-grade-configs` | write the 1.1 GHz sign-off configurations from the 1.0 GHz ones, and check them |
| `make path-classes-lane` (`-codec`, `-top`), `CLASS_STAGE=cts`, `grt` or `final` | every end that misses setup in func at SS at that stage of the build, with its path's cells, grouped by class with each class's worst slack and total (`build/classes/`) |
| `make power-breakdown` | each level's and the block's power by unit and kind from a build's sign-off runs of each grade, with the ten largest consumers (`build/power/1g0`, `build/power/1g1`) |
| `make power-ss-lane` (and `codec`, `top`) | leakage at the slow corner at both grades, one power run each |
| `make rtl-1.5` | release 1.5's sources, `rtl/` with the close taken back out and checked against that release's checksums, from which the codec's base layout is built |
| `make metal-eco-lane`, `metal-eco-codec`, `metal-eco-top` | the metal-only ECO of a released level onto its spares (`doc/eco.rst`); the codec's is part of the release, and `make eco-rehearsal-lane` tests the lane rehearsal |
| `make check-release-1-5-layouts RELEASE_1_5_BUILD=DIR`, `check-candidate-layouts CANDIDATE_BUILD=DIR` | the layouts that release 1.6 keeps, held to a build of release 1.5 and of the release candidate |
| `make close-released`, `close-rtl`, `close-netlist`, `close-cases`, `close-cover`, `close-coverage`, `close-mutants` | the close's directed runs (`tb/sgc_top_close_tb.sv`) on release 1.5's sources (each must fail), on `rtl/` and on the final netlists, the block bench on every locked case on `rtl/` and on the cases with closes on release 1.5's sources, and coverage and mutants of the close's lines |
| `make handoff` | the hand-off views and reports of release 1.6 |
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
| `eco/` | RTL patches for the metal-only ECO stage: the close (`eco/slot_close`, which `rtl/` carries since release 1.6, with the checksums of release 1.5's sources), and the lane rehearsal, which no release carries, with its directed test |
| `signoff/` | sign-off configurations of release 1.6 at both grades (`sgc_lane`, `sgc_codec`, `sgc_top` at 1.0 GHz, the same names with `_1g1` at 1.1 GHz, written by `scripts/grade_configs.py`), the specification's limits and the pending list |
| `doc/` | the specification: plan, interface, floorplan, budgets, integration notes, verification, design review |
| `runs/` | the table of runs, a record of each run that decided something, and layout pictures |
| `tools/` | everything that names the synthesis tool, the router, the simulator and the equivalence checker |
