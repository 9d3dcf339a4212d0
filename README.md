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

All four configurations give SIGNOFF PASS in the whole `signoff run`
(run 7 in [runs/](runs/07_signoff.rst), built from the scripts of commit
b61c5ee with the RTL frozen at commit 094b0c2). Report excerpts are in
[runs/signoff/](runs/signoff/).

| target | limit | lane base | lane twolevel | top base | top twolevel |
|---|---|---|---|---|---|
| setup at SS 0.63 V 100 C, 1.0 GHz, OCV | 0 ps | +19.1 ps | +18.5 ps | +37.1 ps | +70.9 ps |
| hold at SS and FF | 0 ps | +10.5 ps | +10.9 ps | +9.5 ps | +7.3 ps |
| static IR drop | 0.8% lane, 2.2% top, 3% in all | 0.49% | 0.49% | 1.83% | 1.89% |
| utilization, placed, before the tree | 48% twolevel, about 44% base | 41.7% | 47.2% | | |
| outline | lane 2:1 east-west | 110 x 55 um | 110 x 55 um | 162 x 258 um | 162 x 258 um |
| SLVT share | 32% of cells | 14.9% | 10.1% | 0.7% | 0.4% |
| channels between lanes | 12 um | | | 10 um | 10 um |
| lane throughput | 4.0 samples a cycle | 4.0 | 4.0 | | |
| reconstruction latency, idle lane | 10 cycles | 8 | 8 | | |
| scan chains | about 1,000 flops | 4 of 525 or 526 | 4 of 580 or 581 | 8 of 838 or 839 own | 8 of 838 or 839 own |
| power on the workload, TT | | 18.5 mW | 19.2 mW | 92.4 mW | 95.0 mW |

The project's own checks passed on the same builds: scan shift through every
chain, the four-state reset simulation, flat timing across the levels, skew
of the port registers, and identical pins in both revisions at both levels.
Figures come from the runs named; the bench figures from its `workload` and
`latency` runs.

## Status

Closed:
- specification with floorplan, power and clocking, interface, integration
  notes and review table, in [doc/](doc/);
- bit-exact reference model with its tests and vectors;
- RTL of both levels and both revisions at full size, with `CANDIDATES` = 3
  set from trial synthesis; RTL freeze at commit 094b0c2;
- self-checking bench of twelve runs, 100% line and branch coverage, mutants
  over the bars at three draws;
- constraints by mode; floorplan, power grid, scan, clock trees, routing, GDS
  and hand-off views of both levels (`make handoff`);
- sign-off of all four configurations, and the own checks.

Open:
- one surviving control mutant, bit 16 of the frame-done response count,
  which only a frame of over 65,536 segment triples reaches (6.3 million
  cycles); the bench's runs cannot reach it in their time budget;
- the lane synthesizes to 11,000 to 13,000 cells, under the first plan of
  20,000, at the largest candidate count the specification allows; the
  specification's planned size now follows the trial synthesis, and no logic
  was added to reach a size;
- no ECO has been needed yet, so `eco/` does not exist.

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
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and constraints of both levels and revisions |
| `make signoff` | every level of both revisions built and signed off, then the own checks |
| `signoff run signoff/fbc_top.toml -D revision=base` | the sign-off of one configuration |

Results go to `build/`. Open sign-off items would stand in `signoff/pending`; there are none.
