# Suwon-FBC

Suwon-FBC is the 3:1 frame-store compressor of an 8K120 television SoC. It
codes each 4x2 tile of one 12-bit component into a 32-bit word, writes the
words to the memory NoC in 64-byte segments over a 256-bit AXI4 write port,
and returns every tile as a decoder rebuilds it to the motion engine. Four
lane partitions (`fbc_lane`, one per 4K120 quadrant) sit inside the top
(`fbc_top`), in ASAP7 at 1.0 GHz. Two revisions come from one RTL tree:
`base`, and `twolevel`, which adds a two-level tile mode for text and
graphics.

This is version 1.1. Both revisions are signed off at both levels and handed
off as views for chip integration. Release 1.1 adds a clear of the sticky
error flag (`ERROR_CLEAR`, configuration address 0x01), made as a functional
ECO on the routed top of release 1.0; the lanes are those of release 1.0.
The release commit is 2443b8b (tagged v1.1 where it was made; see the
[release record](runs/11_release.rst)); the figures below come from the
clean build of commit 5e89d51, whose build and sign-off inputs 2443b8b
leaves unchanged.

![Routed top, base revision, release 1.1 (run 11)](doc/images/fbc_top-base.png)

## Targets and results

The lane and ECO top configurations of both revisions give SIGNOFF PASS in
the release run (`signoff run --release`, run 11 in
[runs/](runs/11_release.rst)), on the clean build of commit 5e89d51 that
`make signoff` made. The ECO is recorded in
[runs/10_eco.rst](runs/10_eco.rst). Report excerpts are in
[runs/signoff/](runs/signoff/).

| target | limit | lane base | lane twolevel | top base, ECO | top twolevel, ECO |
|---|---|---|---|---|---|
| setup at SS 0.63 V 100 C, 1.0 GHz, OCV | 0 ps | +19.1 ps | +18.5 ps | +38.1 ps | +65.8 ps |
| hold at SS, TT and FF | 0 ps | +10.5 ps | +10.9 ps | +9.6 ps | +7.3 ps |
| static IR drop | 0.8% lane, 2.2% top, 3% in all | 0.49% | 0.49% | 1.82% | 1.89% |
| outline (die area goal) | lane 110 x 55 um, top 162 x 258 um | 110 x 55 um | 110 x 55 um | 162 x 258 um | 162 x 258 um |
| utilization, placed, before the tree | 48% twolevel, about 44% base | 41.7% | 47.2% | | |
| synthesized cells | 26,000 a lane, 30,000 at the top | 11,020 | 13,079 | 17,108 own | 17,056 own |
| SLVT share, final netlist | at most 32% of cells | 9.0% | 15.3% | 1.0% | 0.3% |
| channels between lanes | at most 12 um | | | 9.9 to 10.1 um | 9.9 to 10.1 um |
| lane throughput | at least 4.0 samples a cycle | 4.0 | 4.0 | 4.0 | 4.0 |
| reconstruction latency, idle lane | at most 10 cycles | 8 | 8 | 8 | 8 |
| scan chains | about 1,000 flops | 4 of 525 or 526 | 4 of 580 or 581 | 8 of 838 or 839 own | 8 of 838 or 839 own |
| coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| mutants caught, all and control | 85%, 70% | 100%, 100% | 100%, 100% | 100%, 95% | 100%, 95% |
| power on the workload, TT | | 18.5 mW | 19.2 mW | 92.3 mW | 95.1 mW |
| ECO: cells moved or resized, added, removed | 0; 195 to 220; 10 to 16 | | | 0; 202; 13 | 0; 206; 15 |

The SLVT share counts the SLVT cells of each final netlist of run 11, fill and
taps aside (release 1.0's tops: 1.0% and 0.2%; after placement, run 8 gave
14.9%, 10.1%, 0.7% and 0.4%). The lanes' figures are those of release 1.0.

The project's own checks passed on the same builds: scan shift through every
chain, the four-state reset simulation, flat timing across the levels, skew
of the port registers, and identical pins in both revisions at both levels,
on the placed and final layouts, the abstracts and the GDS, for the release
1.0 top and the ECO top, and between each ECO top and its release 1.0 top.
The bench figures come from its `workload` and `latency` runs.

## Hand-off

`make handoff` writes one folder for each level and revision under
`build/handoff/` (`fbc_top-base`, `fbc_top-twolevel`, `fbc_lane-base`,
`fbc_lane-twolevel`). Each holds the routed database and final DEF, the GDS,
the LEF abstract, the netlist, constraints of function and scan-shift mode
resolved for the routed layout, Liberty models and SPEF at the slow, typical
and fast corners, a manifest with every file's checksum and the commit, and
the pin comparison between the revisions. The top's folders come from the
ECO database and also compare its pins with the release 1.0 top; the lanes'
files have release 1.0's checksums. The
[integration notes](doc/integration.rst) say how to read them in, how to use
the error clear, and give the placement, port budgets, clocking, scan,
reset, power and what was not checked.

## Status

Closed:
- specification with floorplan, power and clocking, interface, integration
  notes with the hand-off, and review table, in [doc/](doc/);
- bit-exact reference model with its tests and vectors;
- RTL of both levels and both revisions at full size, with `CANDIDATES` = 3
  set from trial synthesis; RTL freeze at commit 094b0c2;
- self-checking bench of twelve runs, 100% line and branch coverage, every
  drawn lane mutant caught;
- constraints by mode; floorplan, power grid, scan, clock trees, routing, GDS
  and hand-off views of both levels;
- release 1.0 (runs 8 and 9), whose databases `make signoff` still rebuilds
  and signs off;
- ECO 1, the error clear: patches of the RTL, model and bench in
  [eco/](eco/), the scripted ECO on the routed top of both revisions, its
  own sign-off configuration with the frozen layout of release 1.0, and
  release 1.1 (runs 10 and 11).

Open:
- one surviving control mutant at the top, bit 16 of the frame-done response
  count, which only a frame of over 65,536 segment triples on one lane
  reaches (6.3 million cycles); the bench's runs cannot reach it in their
  time budget;
- the sign-off's DRC judges a sample of each die's 10 um windows; with
  further seeds the runs drew 49 and 51 of the lanes' 66 windows and 171 and
  154 of the top's 442 (run 8), all without a marker; the rest, mostly over
  the memories, along the die edges and, at the top, over the lanes, were
  never drawn, and the ECO top's runs drew a sample of the same size;
- the memories have no layout and only typical timing views, so their
  timing, power and drop are estimates (integration notes, Not checked);
- the hand-off SPEF gives 4 to 8 ps less setup slack than the sign-off's
  extraction, because the two extractions count coupling to the layers
  above and below differently; which is nearer silicon is not known
  (integration notes, Not checked);
- the lane synthesizes to 11,000 to 13,000 cells, under the first plan of
  20,000, at the largest candidate count the specification allows; the
  specification's planned size follows the trial synthesis, and no logic was
  added to reach a size.

## Building and testing

The test command is `make ci` (also `.ci/run`). It needs the machine's
synthesis, layout, simulation and equivalence tools, OpenROAD with
OpenROAD-flow-scripts (`FLOW_HOME`), OpenSTA, KLayout with its Python
module, Verilator, Python 3, and the sign-off command `signoff`, which is the
project's sign-off. [tools/](tools/README.rst) says which tool runs each
step and holds their command lines. Link `build/` to a folder of your own
first if it should outlive the checkout.

| command | what it does |
|---|---|
| `make ci` | the CI steps, ending with a count of passed and failed steps (about 8 minutes) |
| `make signoff` | every level of both revisions built and signed off, with the ECO top and the own checks, the two revisions side by side (3 hours 31 minutes in run 11 with four threads each, with the release runs beside it) |
| `make handoff` | the hand-off folders of both levels and revisions, the tops from the ECO, after `make signoff` (about 10 minutes) |
| `make eco-route`, `make eco-views REVISION=twolevel` | the ECO on the routed release 1.0 top, and its GDS and views |
| `make lane-place`, `make top-place REVISION=twolevel` | a level through placement, with the floorplan and scan checks |
| `make lane-gds`, `make top-gds`, `make lane-views` | routing, GDS and the lane's hand-off views |
| `make model-test`, `make unit-bench` | the reference model's tests, the coder's unit bench |
| `make worst-paths REVISION=base` | the five worst paths of each view by register group, and the lane models against flat timing |
| `signoff run signoff/fbc_top_eco.toml -D revision=base` | the sign-off of one configuration |

Results go to `build/`. Open sign-off items would stand in `signoff/pending`;
there are none.
