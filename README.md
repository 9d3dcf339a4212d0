# Suwon-FBC

Suwon-FBC is the 3:1 frame-store compressor of an 8K120 television SoC. It
codes each 4x2 tile of one 12-bit component into a 32-bit word, writes the
words to the memory NoC in 64-byte segments over a 256-bit AXI4 write port,
and returns every tile as a decoder rebuilds it to the motion engine. Four
lane partitions (`fbc_lane`, one per 4K120 quadrant) sit inside the top
(`fbc_top`), in ASAP7 at 1.0 GHz. Two revisions come from one RTL tree:
`base`, and `twolevel`, which adds a two-level tile mode for text and
graphics.

![Routed top, base revision](doc/images/fbc_top-base.png)

## Targets and results

Figures come from the runs named in the last column, described in
[runs/](runs/README.rst). The RTL of both revisions is at full size and passes
the bench; the layouts are not signed off.

| target | limit | measured | run |
|---|---|---|---|
| clock, both levels, SS 0.63 V 100 C | 1.0 GHz | lane +15 ps, top +96 ps setup slack | run 6, base |
| hold at FF | no negative slack | lane +10 ps, top +10 ps | run 6, base |
| lane throughput | 4.0 samples a cycle | 4.0 | bench `workload`, commit 7b1dcab |
| reconstruction latency, idle lane | 10 cycles | 8 | bench `latency`, commit 7b1dcab |
| 1,000-cycle AXI stall at full rate | no loss | no loss; coder held 893 cycles | bench `stall`, commit 7b1dcab |
| SLVT share | 32% of cells | lane 17%, top 2% (placed) | trial placement, before commit 751b228 |
| lane outline | 2:1, 48% with the final RTL | 124 x 62 um, 33.8%; not yet resized | run 6 |
| channels between lanes | 12 um | 10 um | floorplan |
| static IR drop | 3% in all | not run | |
| layers | lane M1-M6, top M1-M7 | as set; checked on the placed design | CI |

## Status

Closed:
- specification, interface, integration notes and review table in [doc/](doc/);
- bit-exact reference model with its tests and vectors;
- RTL of both levels and both revisions at full size, with `CANDIDATES` = 3
  set from trial synthesis;
- self-checking bench (ten runs, 37 s), coverage and mutants passing at the top;
- constraints by mode, and a flow that takes both levels to GDS and hand-off views;
- CI: lock, design, bench and mutants, the lane's flow through placement with
  its equivalence check, early sign-off of both levels, and the own checks.

Open:
- full sign-off of the four configurations, the lane outline at 48% and RTL freeze;
- one surviving control mutant (frame-done count, bit 16 of three times the
  segment count), which needs a longer-frame test;
- IR drop with the chip's bump positions, DRC and LVS, flat timing across the levels.

## Building and testing

The test command is `make ci` (also `.ci/run`). It needs the machine's
synthesis, layout, simulation and equivalence tools, OpenROAD with
OpenROAD-flow-scripts (`FLOW_HOME`), Verilator, Python 3, and the sign-off
command `signoff`, which is the project's sign-off. [tools/](tools/README.rst)
says which tool runs each step and holds their command lines.

| command | what it does |
|---|---|
| `make ci` | the CI steps, ending with a count of passed and failed steps |
| `make lane-place`, `make top-place REVISION=twolevel` | a level through placement, with the floorplan and scan checks |
| `make lane-gds`, `make top-gds`, `make lane-views` | routing, GDS and the lane's hand-off views |
| `make model-test`, `make unit-bench` | the reference model's tests, the coder's unit bench |
| `signoff run signoff/fbc_top.toml -D revision=base` | the sign-off of one configuration |

Results go to `build/`. Open items stand in `signoff/pending`.
