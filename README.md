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

The picture is `runs/sgc_top_final.png` from the run in `runs/top_route.rst`.

## Status

Every level passes its sign-off: the lane, the codec and the top each gave
SIGNOFF PASS on one build from a clean clone, and the project's own checks
passed on the same build (`runs/final_signoff.rst`). The RTL is frozen at
628e460 (`runs/rtl_freeze.rst`). The figures below come from that run.

| target (specification) | limit | measured |
|---|---|---|
| core clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 GHz | lane +7.3 ps, codec +5.3 ps, top +109.5 ps, flat +45.3 ps |
| hold at FF | no violation | lane +8.0 ps, codec +1.8 ps, top +12.7 ps, flat +12.4 ps (both modes) |
| clock insertion, block port to any flop or SRAM clock pin, SS | at most 600 ps | 320.3 to 415.7 ps |
| clock skew, partition boundaries included, SS with derates | at most 100 ps | 81.8 ps |
| hold buffers | under 10% of cell area | 6.4% of the block |
| SLVT share | at most 32% of cells | 4.4% of the block |
| utilization (cells, taps and macros over the core) | lane 54%, codec 46% | 55.7%, 46.3% (53.9% for the lane at placement) |
| outline | 4:3, long side south | 403.2 x 302.4 um |
| top channels | at most 12 um | 12 um |
| static IR drop, 3% per rail shared | partitions 1%, top 2% | lane 0.53%, codec 0.60%, top 1.9% |
| merge rate (top bench, workload) | at least 0.99 | 0.998 (31.949 of 32 coordinates a cycle) |
| requantization latency (lane bench) | at most 12 cycles | 10 cycles |
| stall between peers of one slot (lane bench) | 0 | 0 |
| cells | about 116,000 planned | 134,304 over all levels (lane 24,158 x 4, codec 25,789, top 11,918) |

The memories have typical-only timing views, timed with a 10% derate, so every
figure that passes through a memory rests on that model. The lane's
utilization ends 1.7 points over its 54% once the clock tree and hold cells are
in. No SDC limits the clock slew with `set_max_transition -clock_path`, so
that check of the project's own did not apply.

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
| `make checks` | the project's own checks: four-state reset, scan shift, clock targets, cell mix and flat timing |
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
