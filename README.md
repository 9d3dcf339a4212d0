# Suwon-FBC

Suwon-FBC is the 3:1 frame-store compressor of an 8K120 television SoC. It
codes each 4x2 tile of one 12-bit component into a 32-bit word, writes the
words to the memory NoC in 64-byte segments over a 256-bit AXI4 write port,
and returns every tile as a decoder rebuilds it to the motion engine. Four
lane partitions (`fbc_lane`, one per 4K120 quadrant) sit inside the top
(`fbc_top`), in ASAP7 at 1.0 GHz. Two revisions come from one RTL tree:
`base`, and `twolevel`, which adds a two-level tile mode for text and
graphics.

This is version 1.3. Both revisions are signed off at both levels and handed
off as views for chip integration. Release 1.3 holds each quadrant's
`rtK_valid` low until that quadrant's first start-of-frame tile after reset,
so that the motion engine's line-locked schedule starts on a frame. It is a
metal-only change of release 1.2's routed top on its spare cells (an RTL
patch in [meco/](meco/), the change netlist `meco/change.v` and the layout
stage `flow/meco.mk`): no cell is added, removed, moved or resized, and the
lanes are release 1.2's. Release 1.2 laid out every level again for power,
with islands of spare cells, and release 1.1 added a clear of the sticky
error flag (`ERROR_CLEAR`, configuration address 0x01).
The release commit is 7a65c64 (tagged v1.3 where it was made; see the
[release record](runs/16_release.rst)); the figures below come from the
clean build of commit a20ce29, and the commits after it up to 7a65c64
change only the pin comparison target (88a2c20), the hand-off manifest
(583deca), pictures, documents and records.

![Routed top, base revision, release 1.3 (run 16)](doc/images/fbc_top-base.png)

## Targets and results

Both release 1.3 configurations of the top (`fbc_top_meco`) give SIGNOFF PASS
in the release run (`signoff run --release`, run 16 in
[runs/](runs/16_release.rst)), on the clean build of commit a20ce29 that
`make signoff` made, over release 1.2's lanes, whose own configurations
(`fbc_lane_lp`) pass again in the same run. The change, its island choice
and its routing are recorded in [runs/15_meco.rst](runs/15_meco.rst), and
release 1.2's power recovery in
[runs/13_power_recovery.rst](runs/13_power_recovery.rst). Report excerpts
are in [runs/signoff/](runs/signoff/).

| target | limit | lane base | lane twolevel | top base | top twolevel |
|---|---|---|---|---|---|
| tiles before a quadrant's first start of frame raise no `rtK_valid` (release 1.3) | bench runs `reset`, `latency`, `early_frame` | | | pass | pass |
| cells added, removed, moved, resized by the change | 0 | | | 0, 0, 0, 0 | 0, 0, 0, 0 |
| nets changed, against the change's own list | exactly that list | | | 56 of 56 | 56 of 56 |
| layers changed (masks) | V7, M8, V8, M9 frozen | | | M1 to M7, V1 to V6 (13) | M1 to M7, V1 to V6 (13) |
| setup of `rtK_valid` at SS, worst (release 1.2) | +10 ps | | | +77.0 ps (+228.0) | +43.4 ps (+208.1) |
| port-register skew, flag flip-flops included, flat | 50 ps | 6.7 ps | 4.1 ps | 28.7 ps | 17.7 ps |
| spare cells used, left | | 0, 104 | 0, 104 | 28, 232 | 28, 232 |
| power on the workload, TT | 16.61, 17.26 mW a lane; 83.05, 85.54 mW the top with its lanes | 12.78 mW | 13.47 mW | 66.76 mW | 69.78 mW |
| power in release 1.2 (run 14) | | 12.78 mW | 13.47 mW | 66.75 mW | 69.77 mW |
| leakage at TT, the level's own cells | release 1.1's: 0.2701, 0.2783, 0.2651, 0.2638 mW | 0.2640 mW | 0.2675 mW | 0.2624 mW | 0.2629 mW |
| setup at SS 0.63 V 100 C, 1.0 GHz, OCV | +10 ps | +14.6 ps | +18.4 ps | +27.0 ps | +17.1 ps |
| hold at SS, TT and FF, both modes | +6 ps | +10.1 ps | +10.6 ps | +10.3 ps | +11.8 ps |
| static IR drop | 0.8% lane, 2.2% top, 3% in all | 0.30% | 0.25% | 1.27% | 1.34% |
| outline (die area goal) | lane 110 x 55 um, top 162 x 258 um | 110 x 55 um | 110 x 55 um | 162 x 258 um | 162 x 258 um |
| utilization, placed, before the tree | 48% twolevel, about 44% base | 41.9% | 47.1% | | |
| synthesized cells | 26,000 a lane, 30,000 at the top | 10,982 | 12,865 | 17,100 own | 17,094 own |
| SLVT share, final netlist | at most 32% of cells | 2.9% | 4.4% | 0.0% | 0.1% |
| channels between lanes | at most 12 um | | | 9.9 to 10.1 um | 9.9 to 10.1 um |
| lane throughput | at least 4.0 samples a cycle | 4.0 | 4.0 | 4.0 | 4.0 |
| reconstruction latency, idle lane | at most 10 cycles | 8 | 8 | 8 | 8 |
| scan chains | about 1,000 flops | 4 of 527 or 528 | 4 of 582 or 583 | 8 of 841 or 842 own | 8 of 841 or 842 own |
| spare islands, largest distance to a logic cell | 20 um | 8, 17.3 um | 8, 17.3 um | 20, 17.8 um | 20, 17.8 um |
| clock insertion at SS (release 1.2) | as in release 1.2 | 205 ps (205) | 204 ps (204) | 356 ps (356) | 406 ps (406) |
| coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| mutants caught, all and control | 85%, 70% | 100%, 100% | 100%, 100% | 100%, 95% | 100%, 95% |

The lanes are release 1.2's, file for file, and their figures are those of
run 14, which run 16's whole runs repeat. The change costs the `rtK_valid`
ports the tag decode (NOR2, NAND2 and AOI22 after the lane's `rt_tag[0]`),
150 to 170 ps of their slack at SS; the tag ports lost at most 12 ps. The
twolevel top's worst setup path is now `rst_n` into lane 0 (+17.1 ps, +24.0
in release 1.2), because the sign-off's reference register for the port
budgets, the register nearest the mean clock arrival, is another of the
same arrival (405.8 ps) that shares less of the tree with lane 0's clock
pin. The SLVT share counts the SLVT cells of each final netlist, fill and
taps aside. The lanes' insertion delays are the flow's figures after
routing; the tops' are the sign-off's mean arrival at the registers. The
memories' power is the models' own pin energy with the specification's
figure added for each memory, and is an estimate.

The project's own checks passed on the same builds: scan shift through every
chain of the final netlists with the flag flip-flops in their places, the
four-state reset simulation of the patched RTL, flat timing across the
levels, skew of the port registers, the net check of the change against its
own list and its frozen layers, the spare list, the rt hold cases (six wrong
versions of the hold, each failing a bench run), and identical pins in both
revisions and against release 1.2's top on the final layout, the abstract
and the GDS. The sign-off's DRC draws a sample of the windows: the whole run
and further seeds drew 40 of the 48 windows over the changed nets (base)
and 44 of 53 (twolevel), all without a marker.

## Hand-off

`make handoff` writes one folder for each level and revision under
`build/handoff/` (`fbc_top-base`, `fbc_top-twolevel`, `fbc_lane-base`,
`fbc_lane-twolevel`). Each holds the routed database and final DEF, the GDS,
the LEF abstract, the netlist, constraints of function and scan-shift mode
resolved for the routed layout, Liberty models and SPEF at the slow, typical
and fast corners, the list of spare cells with their places, a manifest with
every file's checksum and the commit, and the pin comparisons with the other
revision, with release 1.1 and, for the top, with release 1.2. The top's
spare list marks the spares that release 1.3 took. The lanes' folders hold
release 1.2's lane views. The
[integration notes](doc/integration.rst) say how to read them in, what
`rtK_valid` does after reset, how to use the error clear and the spare
cells, which masks release 1.3 changes, and give the placement, port
budgets, clocking, scan, reset, power and what was not checked.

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
- release 1.0 (runs 8 and 9) and release 1.1 with ECO 1, the error clear
  (runs 10 and 11), whose layouts `make signoff-releases` rebuilds from
  unchanged files and checks against `runs/release_1.1.sha256`;
- release 1.2 (runs 12 to 14): power 27 to 31% below release 1.1 in every
  configuration, leakage below release 1.1's, spare cells, hold buffers
  fewer by 23 to 78%, pins identical to release 1.1's; `make
  signoff-release-1.2` rebuilds it and checks `runs/release_1.2.sha256`;
- release 1.3 (runs 15 and 16): `rtK_valid` held until each quadrant's first
  start of frame after reset, as a metal-only change on 28 spare cells of
  release 1.2's top in each revision, with 56 nets and 13 masks changed and
  every other wire held; review rows M1 to M6 each name their test or run.

Open:
- the sign-off's DRC has not drawn every window over release 1.3's changed
  nets: with the whole run and five further seeds it drew 40 of 48 (base)
  and 44 of 53 (twolevel), all without a marker; the rest lie over the
  write-buffer memories, over the lanes' east edge and, in twolevel, at the
  die's north-east corner, which the sample does not draw (run 16);
- the clock insertion delay of release 1.2 differs from release 1.1's: the
  tops' registers are clocked 24 ps earlier (base) and 11 ps later
  (twolevel) at SS, and the lanes' registers 28 to 35 ps later behind their
  clock pins, because the lanes' trees changed with the memories' clock
  gates (run 13); the integration notes give the new delays, and the balance
  between the levels holds (port registers within 29 ps of the mean with the
  lanes read flat, 50 ps allowed);
- one surviving control mutant at the top, bit 16 of the frame-done response
  count, which only a frame of over 65,536 segment triples on one lane
  reaches (6.3 million cycles); the bench's runs cannot reach it in their
  time budget;
- the sign-off's DRC judges a sample of each die's 10 um windows; with
  further seeds the runs drew 49 and 51 of the lanes' 66 windows and 171 and
  154 of the top's 442 (run 8), all without a marker; the rest, mostly over
  the memories, along the die edges and, at the top, over the lanes, were
  never drawn, and later runs drew a sample of the same size;
- the memories have no layout and only typical timing views, so their
  timing, power and drop are estimates (integration notes, Not checked);
- the hand-off SPEF gives 4 to 8 ps less setup slack than the sign-off's
  extraction, because the two extractions count coupling to the layers
  above and below differently; which is nearer silicon is not known
  (integration notes, Not checked);
- the lane synthesizes to 11,000 to 13,000 cells, under the first plan of
  20,000, at the largest candidate count the specification allows; the
  specification's planned size follows the trial synthesis, and no logic was
  added to reach a size;
- `make signoff-releases` and `make signoff-release-1.2` were not run in
  this release; release 1.2's layouts were rebuilt by `make signoff` and
  matched `runs/release_1.2.sha256` (run 16), and the sign-off runs of
  releases 1.0 and 1.1 were last made in run 11 and of release 1.2 in run
  14.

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
| `make ci` | the CI steps, ending with a count of passed and failed steps (about 7 minutes in run 16) |
| `make signoff` | release 1.3 in both revisions: release 1.2's lanes and top rebuilt and checked against their sums, the change made on the top, the lanes and the changed top signed off with the own checks, the two revisions side by side (56 minutes in run 16 with four threads each, with the release runs beside it) |
| `make signoff-release-1.2` | release 1.2 rebuilt and signed off, its layouts checked against `runs/release_1.2.sha256` |
| `make signoff-releases` | releases 1.0 and 1.1 rebuilt from their unchanged files and signed off, their layouts checked against `runs/release_1.1.sha256` |
| `make handoff` | the hand-off folders of release 1.3 of both levels and revisions, after `make signoff` |
| `make meco-views REVISION=twolevel`, `make meco-checks` | the change on release 1.2's top and its views; its own checks |
| `make meco-net-changes`, `make meco-drc-windows`, `make meco-nets-image` | the nets and layers that the change touched, the DRC windows drawn over them, a picture of them |
| `make lane-place`, `make top-place REVISION=twolevel` | a level through placement, with the floorplan and scan checks |
| `make lane-gds`, `make top-gds`, `make lane-views` | routing, GDS and the lane's hand-off views |
| `make eco-views RELEASE=1.1 REVISION=twolevel` | the ECO of release 1.1 on the routed release 1.0 top, and its GDS and views |
| `make rtl-equivalence` | release 1.2's RTL against release 1.1's, and the patched memory wrappers against the released ones |
| `make power-table`, `make hold-buffers`, `make clock-gating` | power by group and unit from the sign-off's runs, hold buffers by place, clock gate use on the workload |
| `make model-test`, `make unit-bench` | the reference model's tests, the coder's unit bench |
| `make worst-paths REVISION=base` | the five worst paths of each view by register group, and the lane models against flat timing |
| `signoff run signoff/fbc_top_meco.toml -D revision=base` | the sign-off of one configuration |

`RELEASE=1.1` builds releases 1.0 and 1.1 in their own folders
(`build/fbc_lane-REV`, `build/fbc_top-REV`, `build/fbc_top_eco-REV`);
release 1.2 builds in `build/fbc_lane_lp-REV` and `build/fbc_top_lp-REV`,
and release 1.3, the default, adds `build/fbc_top_meco-REV` to them.
Results go to `build/`. Open sign-off items would stand in `tb/pending`;
there are none.
