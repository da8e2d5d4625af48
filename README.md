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

Release 1.2. Every figure below comes from one build of a clean clone of
be98d08, whose whole sign-off runs with `--record` gave SIGNOFF PASS at the
lane, the codec and the top, and whose `make checks` passed, the clock slew
check, the per-level clock table and the utilization check included. The
same build, brought forward to 823fe69 (the recorded figures and the pending
row below), passed `signoff run --release` at every level and built every
hand-off view with `make handoff`. The commits after be98d08 add the
recorded figures, the pending row, records, documents and pictures, and
change no layout stage, view or constraint. `make test` (CI) passed on
clean clones of be98d08 and of 1b292de, the last change to the records.
The record is `runs/release_1_2.rst`, and `runs/handoff_hardening.rst`
gives the changes from release 1.1 (`runs/release_1_1.rst`). The records of
releases 1.0 and 1.1 stand as they were. The RTL is frozen at 628e460 (`runs/rtl_freeze.rst`).

Release 1.2 hardens the hand-off. Every clock path of every level and mode is
limited to 70 ps of slew, derived in `doc/plan.rst`, and the top's clock
trunks run through the vertical channel in three legs behind relay buffers
to meet it on sign-off's parasitics. Each level is extracted once in the
back end as sign-off extracts it, and the partition views, the project's
checks and the hand-off read that extraction, so that each level read from
the hand-off gives sign-off's worst setup and hold, and no timing view reads
a boundary arc more than 0.1 ps better than the layout
(`runs/handoff_hold.rst`). The per-level clock table runs in `make checks`.

| target (specification) | limit | measured |
|---|---|---|
| core clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz | lane +19.2 ps, codec +9.5 ps, top +67.4 ps, flat +41.2 ps |
| hold at FF | no violation | lane +3.1 ps, codec +2.6 ps, top +2.6 ps, flat +3.7 ps (both modes) |
| clock insertion, block port to any flop or SRAM clock pin, SS | at most 600 ps | 384.7 to 483.8 ps |
| clock skew, partition boundaries included, SS with derates | at most 100 ps | 79.7 ps |
| clock slew, every clock tree pin of every level, each corner and mode (project limit) | 70 ps | 63.1 ps at SS, in the lane |
| hold buffers | under 10% of cell area | 0.8% of the block |
| SLVT share | at most 32% of cells | 5.4% of the block |
| utilization (cells, taps and macros over the core rows, signed-off layout) | lane 54%, codec 46% | lane 54.23%, codec 45.87% (53.93% and 44.83% at placement) |
| outline | 4:3, long side south | 403.2 x 302.4 um |
| top channels | at most 12 um | 12 um |
| static IR drop, 3% per rail shared | partitions 1%, top 2% | lane 0.53%, codec 0.60%, top 1.90% |
| merge rate (top bench, workload) | at least 0.99 | 0.998 (31.949 of 32 coordinates a cycle) |
| requantization latency (lane bench) | at most 12 cycles | 10 cycles |
| stall between peers of one slot (lane bench) | 0 | 0 |
| cells | about 116,000 planned | 134,304 logic cells over all levels as sign-off counts them (synthesized: lane 24,158 x 4, codec 25,789, top 11,918), 149,334 placed |

Flat timing and the clock figures are read on sign-off's parasitics. The
specification gives the utilization targets in whole percent, so a
signed-off figure that rounds to its target meets it (lane 53.5% to 54.4%,
codec 45.5% to 46.4%).

Open items:

- Sign-off's electrical check judges clock pins by the Liberty limit and not
  by the constraints' clock path limit, so `signoff/pending` lists the item
  with a 'tool:' reason, and `make check-clock-slew` (in `make checks`) is
  the check of the 70 ps limit.
- The limit's insertion bound was derived at twelve stages. The top's relay
  buffers make the deepest path fifteen, at which the same bound gives 60 ps
  (`doc/plan.rst`). The insertion stays 116 ps inside its limit.
- Hold margins stay thin: lane 3.1 ps, codec and top 2.6 ps, flat 3.7 ps.
  The lane keeps 6.9 ps under the clock slew limit at SS.
- The lane meets its target as the specification reads it, at 54.23%, but
  not 54.0% itself (`runs/area_recovery.rst`).
- Each timing view carries a margin for the residual of a lumped Liberty pin
  (hold at the codec's inputs 9.5 ps), so the views are pessimistic by that
  much (`doc/integration.rst`).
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
| reports | clock latency per partition instance and memory clock pin, flat timing in both modes, the views as a chip's timer read them, each read held to sign-off's worst slack and each view to the layout |

## Use

The project needs the `signoff` command, the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys, Verilator, KLayout and
the four tools named in `tools/README.rst`, which also says which tool runs
each step.

| command | what it does |
|---|---|
| `make test` | the test command: the reference model's tests, the lane through global placement with its floorplan check and proof, early sign-off of every level, and the sources, benches, coverage and mutants of every level |
| `make synth-lane`, `synth-codec`, `synth-top` | synthesis of one level |
| `make place-lane`, `final-lane`, `views-lane` (and `codec`, `top`) | layout stages, GDS and hand-off views |
| `make signoff` | every level from a clean checkout to GDS, its whole sign-off run and `make checks` (`SIGNOFF_FLAGS=--record` or `--release`) |
| `make checks` | the project's own checks: four-state reset, scan shift, clock targets flat and by level, clock slew at every tree pin, cell mix, flat timing and utilization of the final layouts |
| `make handoff` | the hand-off views and reports |
| `make picture-final-lane` (and `codec`, `top`) | a picture of the final GDS |
| `signoff run signoff/sgc_lane.toml` | the sign-off of one level |

Builds go to `build/`, which CI starts empty.

## Contents

| folder | content |
|---|---|
| `rtl/`, `ram/` | SystemVerilog of the three levels, and the memory models |
| `model/` | the bit-exact reference model in Python |
| `tb/`, `tests/` | testbenches, the case generator and its vectors, model tests |
| `constraints/` | SDC of each level in the `func` and `shift` modes |
| `flow/`, `scripts/`, `checks/` | synthesis, layout and back-end scripts, the floorplan check, the project's own checks |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | the specification: plan, interface, floorplan, budgets, integration notes, verification, design review |
| `runs/` | the table of runs, a record of each run that decided something, and layout pictures |
| `tools/` | everything that names the synthesis tool, the router, the simulator and the equivalence checker |
