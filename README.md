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

![The routed top with the partitions as blocks and the clock trunk over the codec](runs/sgc_top_final.png)

The picture is `runs/sgc_top_final.png` from the release build below. The
routed metals of each level are in `runs/sgc_lane_final.png`,
`runs/sgc_codec_final.png` and `runs/sgc_top_gds.png`, from the same build.

## Status

Release 1.1. Every figure below comes from one build of a clean clone of
7cb6528, whose whole sign-off runs with `--record` gave SIGNOFF PASS at the
lane, the codec and the top, and whose `make checks` passed, the utilization
check included. The same build, brought forward to 3212e37 (the recorded
figures), passed `signoff run --release` at every level and built every
hand-off view with `make handoff`. The commits after 7cb6528 add the recorded
figures, records, documents and pictures, and change no layout stage, view or
sign-off configuration. `make test` (CI) passed on a clean clone of
46871c9. The record is `runs/release_1_1.rst`, and `runs/area_recovery.rst`
gives the changes from release 1.0 (`runs/release_1_0.rst`), whose record
stands as it was. The RTL is frozen at 628e460 (`runs/rtl_freeze.rst`).

Release 1.1 brings both partitions to their utilization targets. The back end
no longer pads hold beyond what sign-off needs, recovers area after global
routing and takes out hold cells that the extracted routes leave with surplus
slack, which took the lane from 54.75% to 54.24%. The codec's outline is cut
from 176.256 to 169.152 um in height, keeping its width, column and south
edge, and the hub above it takes the height given up (45.08% to 45.89%). The
specification gives both targets in whole percent, so a signed-off figure
that rounds to its target meets it: the lane from 53.5% to 54.4% and the
codec from 45.5% to 46.4%, while the layout aims at the target itself.
`make checks` holds both partitions' final layouts to these bounds, and the
floorplan check's 3 points at placement are only the project's own early
tolerance.

| target (specification) | limit | measured |
|---|---|---|
| core clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz | lane +16.3 ps, codec +10.2 ps, top +57.1 ps, flat +33.0 ps |
| hold at FF | no violation | lane +3.6 ps, codec +2.4 ps, top +4.9 ps, flat +4.6 ps (both modes) |
| clock insertion, block port to any flop or SRAM clock pin, SS | at most 600 ps | 325.0 to 414.9 ps |
| clock skew, partition boundaries included, SS with derates | at most 100 ps | 76.6 ps |
| hold buffers | under 10% of cell area | 0.8% of the block |
| SLVT share | at most 32% of cells | 5.1% of the block |
| utilization (cells, taps and macros over the core rows, signed-off layout) | lane 54%, codec 46% | lane 54.24%, codec 45.89% (53.93% and 44.83% at placement) |
| outline | 4:3, long side south | 403.2 x 302.4 um |
| top channels | at most 12 um | 12 um |
| static IR drop, 3% per rail shared | partitions 1%, top 2% | lane 0.53%, codec 0.60%, top 1.90% |
| merge rate (top bench, workload) | at least 0.99 | 0.998 (31.949 of 32 coordinates a cycle) |
| requantization latency (lane bench) | at most 12 cycles | 10 cycles |
| stall between peers of one slot (lane bench) | 0 | 0 |
| cells | about 116,000 planned | 134,304 logic cells over all levels as sign-off counts them (synthesized: lane 24,158 x 4, codec 25,789, top 11,918), 149,294 placed |

Open items:

- The lane meets its target as the specification reads it, at 54.24%, but
  not 54.0% itself. What is left of its growth after placement is the clock
  tree, the port and repair cells, and hold behind the block buses' budget
  (`runs/area_recovery.rst`).
- Hold margins are thinner than at release 1.0, since the router's padding is
  gone: 2.4 ps in the codec and 4.6 ps flat, against 3.0 and 10.8 ps.
- The memories have typical-only timing views, timed with a 10% derate, so every
  figure that passes through a memory, the hand-off Liberty included, is an
  estimate.
- No SDC limits the clock slew with `set_max_transition -clock_path`, so that
  check of the project's own does not apply. The largest clock slew of the
  block is 78.7 ps at SS, at the branch buffers over the codec's trunk.
- `make check-clocks-levels`, a per-level clock table that `make checks` does
  not run, stops on a pin name given to `report_net`; the flat clock check
  runs and passes.

## Hand-off

`make handoff` builds the views that chip integration takes into
`build/handoff`, from the databases that `make signoff` leaves, with a
manifest of every file, its corner and mode and its commit. `doc/integration.rst`
describes each view and what the chip must provide.

| view | files |
|---|---|
| block layout | `sgc_top.gds`, with the partitions merged in |
| abstracts | `sgc_top.lef` (supply pins on M8 and M9), `sgc_lane.lef`, `sgc_codec.lef` |
| timing views | `sgc_top_MODE_CORNER.lib` at SS, TT and FF in `func` and `shift`, and each partition's at the three corners |
| netlists and parasitics | the final netlist and SPEF of every level |
| constraints | stand-alone SDC of every level, mode and corner, budgets as plain numbers |
| reports | clock latency per partition instance and memory clock pin, flat timing in both modes, the views as a chip's timer read them |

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
| `make checks` | the project's own checks: four-state reset, scan shift, clock targets, cell mix, flat timing and utilization of the final layouts |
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
