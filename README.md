# Suwon-FBC

Suwon-FBC is the 3:1 frame-store compressor of an 8K120 television SoC. It
codes each 4x2 tile of one 12-bit component into a 32-bit word, writes the
words to the memory NoC in 64-byte segments over a 256-bit AXI4 write port,
and returns every tile as a decoder rebuilds it to the motion engine. Four
lane partitions (`fbc_lane`, one per 4K120 quadrant) sit inside the top
(`fbc_top`), in ASAP7 at 1.0 GHz and, as a second speed grade, at 1.1 GHz.
Two revisions come from one RTL tree:
`base`, and `twolevel`, which adds a two-level tile mode for text and
graphics.

This is version 2.1.4. Its products are release 2.1.2, the default, and
releases 2.0.1 (1.1 GHz) and 1.3.1 (1.0 GHz), which replace releases 2.0
and 1.3. In every product `axi_awvalid`, `axi_wvalid` and `axi_wlast` fall
just after the first edge that samples `rst_n` low, as AXI4 requires of a
master in reset. Releases 1.3.1 and 2.0.1 gate the three outputs at the
ports with the top's registered reset, as a metal-only change on two spare
cells a port of the routed tops of releases 1.3 and 2.0, whose sums the
build checks first; in release 2.0.1 a spare buffer also takes the other
loads off the gates' reset net. Their ports, pins, cells, clock trees and
lanes are those releases' own. `make signoff-release-1.3.1` and `make
signoff-release-2.0.1` build and sign them off, and `RELEASE=1.3.1` or
`RELEASE=2.0.1` gives their hand-off. Release 1.3.1's release commit is
28e84bd and release 2.0.1's is 5128cd0, whose clean hand-off manifests
`runs/release_1.3.1.sha256` and `runs/release_2.0.1.sha256` name (see the
release records [27](runs/27_release.rst) and [28](runs/28_release.rst)).
Their figures come from runs 26 to 28 (see
[Releases 1.3.1 and 2.0.1](#releases-131-and-201-the-products-of-the-two-grades)).

Release 2.1.2 is release 2.1
with `axi_awvalid` and `axi_wvalid` gated by the top's registered reset,
the top laid out again on release 2.1's floorplan, with release 2.1's
outline, memories, pins and bumps, over the same lanes. A plain `make
signoff` builds and signs it off, and `make handoff` writes its folders.
Version 2.1.2 also restored three checks: the placed check reads the
grade's constraints, flat timing judges +10 ps setup and +6 ps hold at SS,
TT and FF in both modes, and CI runs coverage and mutants on release
2.1.2's configurations. Release 2.1 (version 2.1.1) is a derivative of the
1.1 GHz grade with a write buffer of four `fakeram_256x128` in two pairs (64
slots a lane) on a top widened to 182 x 258 um (`fbc_top_deep`), over
release 2.0's lanes file for file, so that a 1 us refresh stall of the NoC
(1,100 cycles) holds no `qK_ready` low. It stays buildable (`RELEASE=2.1`)
and matches `runs/release_2.1.sha256`. Releases 2.0 and 1.3 stay buildable
as the starts of releases 2.0.1 and 1.3.1 (`make signoff-release-2.0`,
`make signoff-release-1.3`). Release 2.1.2's release commit is the one
tagged v2.1.2 where it was made (see the [release
record](runs/25_release.rst)), and its figures come from the clean build of
commit f2bcfb0 that `make signoff` made in run 25
([release 2.1.2](#release-212-the-deep-write-buffer-derivative)).

Version 2.0 added a second speed grade. Release 2.0 is the
1.1 GHz grade (`vclk` 0.909 ns) for an 8K144 derivative on the same chip
floorplan: release 1.3's function cycle for cycle at every port of the top,
with release 1.3's ports, pins and pin order, and both levels of both
revisions laid out again. Its one RTL change, a patch in [hs/](hs/), moves the
start-of-frame decode of `rtK_valid` into a new bit of the lane's S6
register, which leaves the lane as `rt_frame_start`; the lane's budgets are
derived again from the top's measured share of each path. Release 1.3, the
1.0 GHz grade, held each quadrant's `rtK_valid` low
until its first start of frame after reset, as a metal-only change of
release 1.2's top on its spare cells; release 1.2 laid out every level again
for power, with islands of spare cells, and release 1.1 added a clear of the
sticky error flag (`ERROR_CLEAR`, configuration address 0x01).
The release commit is e4350ec (tagged v2.0 where it was made; see the
[release record](runs/20_release.rst)). The figures below come from the
clean build of commit b9586b2 that `make signoff` made in run 20; the commits after it change only the hand-off
constraints check (28a1aed) and the hand-off manifest (036be25), pictures,
documents and records.

![Routed top, base revision, release 2.1.2 (run 25)](doc/images/fbc_top_deep-base.png)

![Routed top, base revision, release 2.0 (run 20)](doc/images/fbc_top_hs-base.png)

## Targets and results

### Release 2.1.2, the deep write buffer derivative

The four configurations (`fbc_top_deep` and, again, `fbc_lane_hs`, both
revisions) gave SIGNOFF PASS in the clean build of run 25 and in its
release run ([runs/25_release.rst](runs/25_release.rst)), from a checkout
beside the locked limits. The top's layouts are new and were recorded in
`runs/signoff.csv` from the work build, whose final DEF and GDS the clean
build reproduced file for file. Release 2.1 was first signed off in run 23
([runs/23_release.rst](runs/23_release.rst)) and handed off in run 24
([runs/24_release.rst](runs/24_release.rst)); the trial and the outline
are in [runs/21_deep_trial.rst](runs/21_deep_trial.rst). The lanes are
release 2.0's: their files match `runs/release_2.0_lanes.sha256`.

| target | limit | top base | top twolevel |
|---|---|---|---|
| setup at SS 0.63 V 100 C, 0.909 ns | +10 ps | +42.3 ps | +38.8 ps |
| hold at every corner, both modes | +6 ps | +11.4 ps | +8.6 ps |
| flat timing, setup and hold at SS, TT and FF, both modes | +10 ps, +6 ps | +18.0, +10.8 ps | +24.5, +10.5 ps |
| port-register skew, flat, SS | 45.5 ps | 28.5 ps | 37.0 ps |
| top's share of `in_valid`, `rst_n`, `scan_in` | 490, 690, 615 ps | 460.9, 637.3, 582.5 ps | 479.2, 687.1, 570.1 ps |
| `axi_awvalid`, `axi_wvalid`, `axi_wlast` at A + 1 and later edges of a reset (AXI reset bench) | low | low in 33 resets | the same |
| `axi_awvalid`, `axi_wvalid`, `axi_wlast` against their 450 ps output budget at SS | met | +146.5, +133.4, +171.7 ps | +121.9, +157.4, +128.9 ps |
| power of the top with its lanes, TT workload | 89.57 mW (own), 93.22 mW | 84.20 mW | 87.27 mW |
| static IR drop at the top | 2.2% | 1.37% | 1.45% |
| outline (die area goal 51,600 um2) | at most 200 x 258 um | 182 x 258 um | 182 x 258 um |
| synthesized cells, own | about 23,000 | 21,804 | 21,699 |
| scan chains of the top | 8 | 8 of 1,061 own | 8 of 1,061 own |
| spare islands, farthest logic | 20 um | 30, 18.1 um | 30, 18.3 um |
| 1,100-cycle stall at every phase, aligned and staggered (own test) | no `qK_ready` low, nothing lost | none low, nothing lost | the same |
| stall cover at the worst phase (own test) | measured | 1,983 cycles (1,802.5 ns) | the same |
| ports equal to release 2.0's out of reset up to the first take beyond pair 0 (own test) | cycle for cycle | up to stalls of 807 (staggered) and 819 cycles (aligned) | the same |
| segments a lane takes in a long stall before its `qK_ready` falls, three stalls (reserve bench) | the specification's capacity (64 slots and what lies before them), equal in every stall | 63 to 66, equal in all three | the same |
| gap from a 1,100-cycle stall to a start of frame with no `qK_ready` low (own test) | measured | 3,006 cycles (2,922 staggered) | the same |
| `sts_frame_done` of a frame of 65,580 segments a plane (own check) | exactly at answered write 196,740 | 3 edges after it | the same |
| mutants caught, all and control, whole run with the extra benches | 85%, 70% | 100%, 95% | 100%, 95% |
| insertion delay at SS, TT and FF (sign-off) | reported | 400.3, 286.9, 222.2 ps | 445.9, 314.1, 239.1 ps |

The locked bench passes unchanged at 0.909 ns in both revisions. At 32
slots, with the AXI valids' reset gate taken out of a copy of the write
master, the top is proved equal to release 2.0's (`make
deep-rtl-equivalence`). The AXI reset bench (`make deep-axi-reset`) holds a
write with the slave not ready in nine directed resets and sweeps 24 resets
through traffic, and fails on release 2.1's write master at A + 1 (`make
deep-axi-reset-cases`, in CI). It and the reserve bench (`make
deep-reserve`) are extra benches of the top's sign-off, where they count
for coverage and mutants; in the whole run the mutation check catches the
reserve free list's bit-25 mutant through the reserve bench. At a release
the sign-off counts the locked bench alone, which leaves that mutant and
bit 16 of the frame-done count as its two survivors, within the bars. The
own check `make frame-done-long` catches the second. The pins are release
2.1's exactly, and against release 2.0's the west and south pins stand in
place, the east pins moved with the edge, with two added VDD and VSS
stripes past release 2.0's east edge (`make deep-pin-identity`). Stall
figures (`make deep-tests`) are release 2.1's: the cover is 1,985 cycles
with aligned streams; a start of frame up to 350 cycles after a
1,100-cycle stall waits up to 581 cycles (528.1 ns) and holds `qK_ready`
low up to 436 cycles (396.3 ns) after the stall, against 362 in release
2.0. They hold for a NoC that keeps AW and W ready outside the stall and
answers each write 16 to 40 cycles after its last W beat.

### Releases 1.3.1 and 2.0.1, the products of the two grades

Each top is release 1.3's or 2.0's routed top with one gate of two spare
cells in front of each of the three output buffers, and in release 2.0.1 a
spare buffer that takes the other loads off the gates' reset net (run 26,
[run record](runs/26_axi_eco.rst); run 27, [release record](runs/27_release.rst);
run 28, [release record](runs/28_release.rst)). Release 1.3.1's figures are
the sign-off's whole runs of the clean build of commit d16a60b that `make
signoff` made in run 27. Release 2.0.1's are the sign-off's whole runs of
run 28's work build, made from the files of commit 1d5aa90, with the
lanes' whole runs of run 27, whose files are the same. Every figure that
this table leaves out is the release's own (tables below).

| target | limit | 1.3.1 base | 1.3.1 twolevel | 2.0.1 base | 2.0.1 twolevel |
|---|---|---|---|---|---|
| `axi_awvalid`, `axi_wvalid`, `axi_wlast` at A + 1 and later edges of a reset (AXI reset bench, RTL) | low | low in 33 resets | the same | the same | the same |
| the same bench on the release's own RTL (`make axi-eco-reset-cases-1.3.1`, `-2.0.1`) | must fail | 57 checks fail | 57 | 57 | 57 |
| setup at SS, OCV (release 1.3 or 2.0) | +10 ps | +27.0 ps (+27.0) | +17.1 ps (+17.1) | +62.9 ps (+65.2) | +32.7 ps (+30.7) |
| hold at SS, TT and FF, both modes (release 1.3 or 2.0) | +6 ps | +10.3 ps (+10.3) | +11.8 ps (+11.8) | +10.9 ps (+10.9) | +7.2 ps (+9.9) |
| `axi_awvalid` against its 450 ps output budget at SS | met | +175.2 ps | +107.2 ps | +91.9 ps | +35.5 ps |
| `axi_wvalid`, `axi_wlast` at SS | met | +176.2, +177.0 ps | +205.3, +204.3 ps | +106.9, +107.2 ps | +64.2, +53.1 ps |
| flat timing with the lanes (`make flat-timing`), worst setup at SS, function mode | 0 ps (1.0 GHz), +10 ps (1.1 GHz) | +16.4 ps | +12.5 ps | +18.0 ps | +23.0 ps |
| the same, worst hold of every session | 0 ps (1.0 GHz), +6 ps (1.1 GHz) | +10.3 ps | +10.7 ps | +8.6 ps | +10.5 ps |
| cells added, removed, moved, resized | 0 | 0, 0, 0, 0 | 0, 0, 0, 0 | 0, 0, 0, 0 | 0, 0, 0, 0 |
| nets changed, against the change's own list | exactly that list | 12 of 12 | 14 of 14 | 16 of 16 | 14 of 14 |
| layers changed (masks) | V7, M8, V8, M9 frozen | M1 to M7, V1 to V6 | the same | the same | the same |
| spare cells used by this change, all changes | | 6, 34 | 6, 34 | 7, 7 | 7, 7 |
| power of the top with its lanes, TT workload (release 1.3 or 2.0) | 83.05, 85.54 mW; 80.77, 84.42 mW | 66.76 mW (66.76) | 69.78 mW (69.78) | 74.00 mW (74.00) | 77.12 mW (77.12) |
| pins of the top against the release's own, DEF, LEF and GDS | identical | identical | identical | identical | identical |

In release 2.0.1 the spare buffer lies 8.5 um (twolevel) and 3.0 um (base)
from the driver of the AW gate's reset net, and the twolevel top's
`axi_bready` now comes through it. The hold of release 2.0.1's twolevel top
is on the feedthrough of `q0_data[86]` into lane 0 at FF, a path that the
change does not touch and that release 2.0's top has at +9.9 ps; the
sign-off times it against another reference register of the port budgets
than release 2.0's. The own checks passed on the same builds, scan shift
through every chain, the four-state reset simulation of the patched RTL,
flat timing across the levels (SS and FF in the 1.0 GHz grade; SS, TT and
FF in the 1.1 GHz grade; both modes), port-register skew, the net check
against the change's list and the frozen layers, the spare list, and the
AXI reset bench in both revisions.

### Release 2.0, the 1.1 GHz grade

The four configurations of the grade (`fbc_lane_hs` and `fbc_top_hs`, both
revisions) give SIGNOFF PASS in the release run (`signoff run --release`,
run 20 in [runs/](runs/20_release.rst)), on the clean build that `make
signoff` made. The trial of release 1.3's netlists at 0.909 ns and the
lanes' budgets are in [runs/17_trial.rst](runs/17_trial.rst), the RTL change
in [runs/18_rtl.rst](runs/18_rtl.rst) and closure in
[runs/19_closure.rst](runs/19_closure.rst). Report excerpts are in
[runs/signoff/](runs/signoff/).

| target | limit | lane base | lane twolevel | top base | top twolevel |
|---|---|---|---|---|---|
| setup at SS 0.63 V 100 C, 0.909 ns, OCV | +10 ps | +24.6 ps | +21.6 ps | +65.2 ps | +30.7 ps |
| hold at SS, TT and FF, both modes | +6 ps | +10.6 ps | +10.4 ps | +10.9 ps | +9.9 ps |
| flat timing across the levels, setup and hold | +10 ps, +6 ps | | | +18.0, +9.3 ps | +24.2, +10.5 ps |
| setup of `rtK_valid` at SS (release 1.3 at 1.0 GHz) | +10 ps | | | +133.7 ps (+77.0) | +102.2 ps (+43.4) |
| setup of `rst_n` into the lanes at SS (release 1.3 at 1.0 GHz) | +10 ps | | | +72.0 ps | +46.4 ps (+17.1) |
| port-register skew, flat | 45.5 ps | 8.2 ps | 11.1 ps | 31.3 ps | 20.8 ps |
| power on the workload, TT, 0.909 ns | 15.46, 16.30 mW a lane; 80.77, 84.42 mW the top with its lanes | 14.16 mW | 14.96 mW | 74.00 mW | 77.12 mW |
| leakage at TT, the level's own cells (release 1.2) | reported | 0.2774 mW (0.2640) | 0.2811 mW (0.2675) | 0.2690 mW (0.2624) | 0.2676 mW (0.2629) |
| static IR drop | 0.8% lane, 2.2% top | 0.27% | 0.28% | 1.41% | 1.49% |
| outline (die area goal) | lane 110 x 55 um, top 162 x 258 um | 110 x 55 um | 110 x 55 um | 162 x 258 um | 162 x 258 um |
| utilization, placed, before the tree | 48.0% in both revisions | 42.4% | 47.8% | | |
| synthesized cells | 26,000 a lane, 30,000 at the top | 11,173 | 13,130 | 17,376 own | 17,317 own |
| SLVT share, final netlist | at most 32% of cells | 15.6% | 16.3% | 2.0% | 1.8% |
| channels between lanes | at most 12 um | | | 9.9 to 10.1 um | 9.9 to 10.1 um |
| lane throughput | at least 4.0 samples a cycle | 4.0 | 4.0 | 4.0 | 4.0 |
| reconstruction latency, idle lane | at most 10 cycles | 8 | 8 | 8 | 8 |
| scan chains | as release 1.3 | 4 of 527 or 528 | 4 of 582 or 583 | 8 of 841 or 842 own | 8 of 841 or 842 own |
| spare islands, largest distance to a logic cell | 20 um | 8, 17.3 um | 8, 17.3 um | 20, 17.7 um | 20, 17.6 um |
| pins of the top against release 1.3, DEF, LEF and GDS | identical | | | identical | identical |
| coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| mutants caught, all and control | 85%, 70% | 100%, 100% | 100%, 100% | 100%, 95% | 100%, 95% |
| refresh stall of 1,100 cycles at the worst phase (own test) | nothing lost | | | `qK_ready` low 155 cycles (140.9 ns), 165 with staggered streams; nothing lost | the same |

Every port of the top keeps release 1.3's cycle: the locked bench of
release 1.3 passes unchanged at 0.909 ns in both revisions, and the grade's
RTL is proved against release 1.3's (run 18). The lanes and tops take no
power recovery in this grade: release 1.2's stage stopped on its own guard
at every level (run 19), and the power bounds hold without it, so leakage
is 2 to 5% above release 1.2's. The `rtK_valid` and `rst_n` slacks are the
stage timing of the final layouts, timed as the sign-off times them; flat
timing and the port registers are the own checks. The SLVT share counts the
SLVT cells of each final netlist, fill and taps aside.

The project's own checks passed on the same builds: scan shift through every
chain, the four-state reset simulation, flat timing across the levels in
both modes, skew of the port registers against 45.5 ps, the SLVT share, the
spare list, the placed checks with utilization and channels, identical pins
in both revisions and of the tops against release 1.3's on the final DEF,
the abstract and the GDS, the equivalence with release 1.3's RTL with the
proof on the start-of-frame bit, and the 1,100-cycle stall.

### Release 1.3, the 1.0 GHz grade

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

`make handoff` writes one folder for each level and revision of release
2.1.2 under `build/handoff_deep/` (`fbc_top-base`, `fbc_top-twolevel`,
`fbc_lane-base`, `fbc_lane-twolevel`); with `RELEASE=1.3.1` and
`RELEASE=2.0.1` it writes the products of the two grades under
`build/handoff_axi/` and `build/handoff_hs_axi/`, with `RELEASE=2.0`
release 2.0's under `build/handoff_hs/`, and with `RELEASE=1.3` release
1.3's under `build/handoff/`. The tops of releases 1.3.1 and 2.0.1 have new
files with the pins of releases 1.3 and 2.0 exactly, and their lanes'
folders hold those releases' files. Each holds the routed database and final DEF,
the GDS, the LEF abstract, the netlist, constraints of function and
scan-shift mode resolved for the routed layout, Liberty models and SPEF at
the slow, typical and fast corners, the list of spare cells with their
places, a manifest with every file's checksum and the commit, and the pin
comparisons with the other revision and, for the top, with the previous
releases' pins (release 1.1's, 1.2's and 1.3's in release 1.3.1, release
1.3's and 2.0's in release 2.0.1, release 2.1's and 2.0's in release 2.1.2, release 2.0's in
release 2.1, release 1.3's in release 2.0, release 1.1's and 1.2's in
release 1.3). Release 2.1.2's top has new files throughout, with release
2.1's outline, pins and stripes exactly. Release 2.1's top differs from
release 2.0's in its outline, its east pins, which moved 20 um east with
the edge, two more VDD and VSS M9 stripes, four memories in place of two
and 30 spare islands in place of 20; its lanes' files are release 2.0's,
sum for sum. The grade's lane
has one more output pin, `rt_frame_start`, on its east edge; every other
pin of the lane and every pin of the top is where release 1.3 has it. The
[integration notes](doc/integration.rst) say how to read them in, give the
grade's timing, budgets, insertion delays and power, its cover of a refresh
stall, what differs from release 1.3, what `rtK_valid` does after reset, how
to use the error clear and the spare cells, and what was not checked.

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
  every other wire held; review rows M1 to M6 each name their test or run;
- release 2.0 (runs 17 to 20), the 1.1 GHz grade: release 1.3's netlists
  placed at 0.909 ns first and their worst paths grouped by cause; stage
  reports timed as the sign-off times them; the start-of-frame decode
  registered in the lane, proved against release 1.3's RTL; the lanes'
  budgets derived from the top's measured share; both levels of both
  revisions laid out again on release 1.3's floorplans, with the top's pins
  identical to release 1.3's; the four configurations signed off, with the
  own checks and the 1,100-cycle stall test; review rows H1 to H5 each name
  their test or run.

- release 2.1 (runs 21 to 23), the deep write buffer derivative: the RTL
  as a patch over release 2.0's with the slot count a top parameter, the
  outline sized from the trial placement, release 2.0's lanes file for
  file, the pins against release 2.0's, the 1,100-cycle stall covered at
  every phase in both revisions, and review rows D1 to D4 each naming
  their test or run;
- release 2.1.1 (run 24): release 2.1 the default build, handed off with
  its DEF and GDS sums in `runs/release_2.1.sha256` and its insertion
  delays at SS, TT and FF; the reserve bench, which catches the reserve
  free list's bit-25 mutant, and the frame-done check past 65,536 triples,
  which catches bit 16, each failing on its bad cases; the gap from a
  stall to a start of frame set against a 4K144 quadrant's vertical
  blanking (integration notes); release 2.0's stall bench writing the line
  pitch to 0x02 with no figure changed; review rows D5 and D6;
- release 2.1.2 (run 25): `axi_awvalid` and `axi_wvalid` gated by the
  top's registered reset, so that they and `axi_wlast` are low from just
  after A, with the AXI reset bench that fails on release 2.1's master at
  A + 1, the top laid out again with release 2.1's pins exactly, and the
  four configurations signed off; the placed check reading the grade's
  constraints, with a bad case in CI; flat timing at +10 ps setup and +6 ps
  hold at SS, TT and FF in both modes, with a case that must miss; coverage
  and mutants of the product's configurations in CI; release 2.1 rebuilt
  to its sums and its pin lists recorded.
- releases 1.3.1 and 2.0.1 (runs 26 to 28): `axi_awvalid`, `axi_wvalid`
  and `axi_wlast` of releases 1.3 and 2.0 low from just after A, gated at
  the ports as a metal-only change on two spare cells a port of each
  release's routed top, in both revisions, with no cell added, moved or
  resized and only the change's own nets rewired; the starts held to their
  release's sums; the AXI reset bench on both patched sources in CI, with
  both releases' own RTL failing it at A + 1; the lanes and changed tops
  signed off, pins identical to each release's own, and the hand-off with
  `runs/release_1.3.1.sha256` and `runs/release_2.0.1.sha256`.
- release 2.0.1 (run 28): every bar of the 1.1 GHz grade met again in both
  revisions, in flat timing with the lanes (`axi_awvalid` +23.0 ps of
  setup at SS on the twolevel top) and in the sign-off, with a spare
  buffer that takes the other loads off the AXI gates' reset net, still
  metal-only; release 1.3.1's tops rebuilt to their sums and checked
  against their grade's bars again.

Open:
- release 2.0.1, twolevel top: hold at FF is +7.2 ps against release 2.0's
  +9.9 ps and the grade's +6 ps, on the feedthrough of `q0_data[86]` into
  lane 0, which the change does not touch; the sign-off times it against
  another reference register of the port budgets than release 2.0's, and
  it moved by a further 0.6 ps in run 28, though no net of that path
  changed; that shift was not traced (runs 26 and 28);
- release 2.1.2 at a release: the sign-off counts only the locked bench for
  mutants at a release, which leaves two survivors within the bars, the
  reserve free list's bit 25 (caught by the reserve bench in the whole
  runs and in CI) and bit 16 of the frame-done count (caught by `make
  frame-done-long`);
- release 2.1, as a rebuild: `make signoff-release-2.1` checks its layouts
  against `runs/release_2.1.sha256` (they matched in run 25), but its
  sign-off now runs the AXI reset bench, which its top fails, and its
  record rows in `runs/signoff.csv` are release 2.1.2's, so the target
  cannot pass; it was not run in run 25;
- release 2.1 and 2.1.2, the write queue of 256 entries has no check against
  overflow: it cannot overflow while every entry holds one of the 256
  slots, and it peaks at 250 in the reserve bench, but with a slot handed
  out twice (the bit-25 mutant) it wraps to empty and drops the queued
  segments of every lane without an error;
- release 2.1.2, the earliest shares of the quadrant streams at the lanes'
  tile inputs lie 1.2 to 2.4 ps (base) and 1.3 to 2.3 ps (twolevel) before
  the lanes' minimum budget of 0 ps (release 2.1's tops: 1.9 to 5.7 and
  2.7 to 3.8 ps, release 2.0's: 0.9 to 6.3 ps); flat timing holds at least
  +10.5 ps at FF (listed in `tb/pending`, run 25);
- release 2.1.2, the twolevel top's share of `rst_n` at a lane's pin is
  687.1 ps against the lane's 690 ps budget, 2.9 ps to spare (run 25);
- release 2.0, the write buffer's cover of a refresh stall (H3): at 1.1 GHz
  a 1 us stall of the NoC is 1,100 cycles, and at the worst phase the write
  path covers 942 to 952 cycles (856 to 865 ns), counted from the start of
  the stall to the first low cycle, so one quadrant's `qK_ready` stays low
  for up to 155 cycles (140.9 ns), 165 cycles (150.0 ns) with staggered
  streams, each run ending 7 cycles after the stall (1,100 + 7 - 165 = 942
  and 1,100 + 7 - 155 = 952), with nothing lost; release 2.1 covers it;
- release 2.0, the lanes' budgets on the final twolevel top: the top's
  share of `in_valid` is 520.2 ps against the lane's 490 ps budget, and of
  `rst_n` 690.7 ps against 690 ps; the top's sign-off over the lanes' views
  and flat timing time those paths whole and pass, but the lane's own check
  at its budget does not cover those arrivals (run 19);
- release 2.0, the top's `rt` nets on M7: 175 (base) and 142 (twolevel) of
  the 812 nets from the lanes' `rt` pins to the ports have short M7 jogs;
  the router takes no layer range for single nets, and a 90% cut of M7 at
  global routing over the east strip changed 111 such nets to 108 on a
  trial top, so a later metal change on them may still touch M7 and V6
  (run 19);
- release 2.0 takes no power recovery: release 1.2's stage stopped on its
  own 0.5 ps guard at every level, so leakage is 2 to 5% above release
  1.2's; the power bounds hold without it (run 19);
- release 2.0, `rtK_valid` before the first reset is not proved equal to
  release 1.3's, since the new bit powers up apart from the tag, and the
  whole top with its lanes did not finish in one equivalence proof (1,800 s
  budget); the proof is split into the levels and an induction on the
  coder (run 18);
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
- one surviving control mutant at the top in releases 1.0 to 2.0, 1.3.1
  and 2.0.1, bit 16
  of the frame-done response count, which only a frame of over 65,536
  segment triples on one lane reaches (6.3 million cycles); their benches
  do not reach it, and release 2.1's own check `make frame-done-long`
  does, on the same status unit;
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
- `make signoff-release-1.2` and `make signoff-releases` were not run in
  this release; no stage key of releases 1.0 to 1.2 changed, and their
  sign-off runs were last made in run 14 (1.2) and run 11 (1.0 and 1.1).
  `make signoff-release-1.3` ran on clean checkouts of 036be25 (79
  minutes, exit 0; run 20) and of 72e4951 (58 minutes, exit 0; run 24):
  each rebuilt release 1.3 from committed files, its eight final DEF and
  GDS matched `runs/release_1.3.sha256`, and its four whole runs gave
  SIGNOFF PASS. In run 27 the clean builds of releases 1.3.1 and 2.0.1
  rebuilt releases 1.2, 1.3 and 2.0 from committed files, and the final DEF
  and GDS of releases 1.3 and 2.0 matched `runs/release_1.3.sha256` and
  `runs/release_2.0.sha256`; the sign-off of releases 1.3 and 2.0 as such
  (`make signoff-release-1.3`, `make signoff-release-2.0`) was not run
  there. `make signoff-release-1.3.1` ran on a clean clone of a1e0190 (98
  minutes, exit 0; run 27), and `make signoff-release-2.0.1` on a clean
  clone of b1c405f (78 minutes, exit 0; run 28). Release 1.3.1's tops were
  not signed off again in run 28, since their final DEF and GDS are run
  27's byte for byte.

## Building and testing

The test command is `make ci` (also `.ci/run`). It needs the machine's
synthesis, layout, simulation and equivalence tools, OpenROAD with
OpenROAD-flow-scripts (`FLOW_HOME`), OpenSTA, KLayout with its Python
module, Verilator, SymbiYosys with Yosys, Python 3, and the sign-off command
`signoff`, which is the project's sign-off. [tools/](tools/README.rst) says which tool runs each
step and holds their command lines. Link `build/` to a folder of your own
first if it should outlive the checkout.

| command | what it does |
|---|---|
| `make ci` | the CI steps, ending with a count of passed and failed steps (58 steps in 17.8 minutes in run 28, with an empty HOME, beside a clean `make signoff-release-2.0.1`) |
| `make signoff` | release 2.1.2 in both revisions: release 2.0's lanes and the wider top laid out and signed off, with the own checks and the derivative's (`deep-checks`: lane sums, lane budgets, benches, proof at 32 slots, the frame-done check, the AXI reset bench) and the pins against release 2.1's and 2.0's, the two revisions side by side (154 minutes in run 25 beside other work, four threads each) |
| `make signoff-release-1.3.1`, `make signoff-release-2.0.1` | releases 1.3.1 and 2.0.1 in both revisions (`RELEASE=1.3.1`, `RELEASE=2.0.1`): the start held to its release's sums, the change on its spare cells, the lanes and the changed top signed off, with `axi-eco-checks`, the pins against the release's own lists and the AXI reset bench's cases, and the layouts checked against `runs/release_1.3.1.sha256` or `runs/release_2.0.1.sha256` |
| `make axi-eco-checks RELEASE=1.3.1`, `make axi-eco-reset-cases-1.3.1`, `make axi-eco-reset-cases-2.0.1` | the own checks of a changed top; the AXI reset bench on the patched RTL and on the release's own, which must fail at A + 1 |
| `make axi-eco-views RELEASE=2.0.1 REVISION=twolevel`, `make axi-eco-nets-image RELEASE=2.0.1` | one changed top and its views; a picture of the change's nets |
| `make signoff-release-2.1.2` | release 2.1.2 rebuilt and signed off, its layouts checked against `runs/release_2.1.2.sha256` |
| `make signoff-release-2.1` | release 2.1 rebuilt and signed off, its layouts checked against `runs/release_2.1.sha256`; its sign-off fails the AXI reset bench and the record (see Status) |
| `make signoff-release-2.0` | release 2.0 rebuilt and signed off (`RELEASE=2.0`), its layouts checked against `runs/release_2.0.sha256` |
| `make deep-tests`, `make deep-cases` | release 2.1's benches against release 2.0's RTL and under long stalls, with the gap to a start of frame, and their bad cases |
| `make deep-reserve`, `make deep-reserve-cases` | the reserve bench in both revisions, and its two bad free lists |
| `make deep-axi-reset`, `make deep-axi-reset-cases` | the AXI reset bench in both revisions, and release 2.1's write master, which must fail it |
| `make frame-done-long FRAME_DONE_REVISIONS='base twolevel'`, `make frame-done-long-cases` | the frame of 65,580 segments a plane and its `sts_frame_done`, and the count with bit 16 held at 0 |
| `make signoff-release-1.3` | release 1.3 rebuilt and signed off (`RELEASE=1.3`), its layouts checked against `runs/release_1.3.sha256` |
| `make signoff-release-1.2` | release 1.2 rebuilt and signed off, its layouts checked against `runs/release_1.2.sha256` |
| `make signoff-releases` | releases 1.0 and 1.1 rebuilt from their unchanged files and signed off, their layouts checked against `runs/release_1.1.sha256` |
| `make handoff` | the hand-off folders of release 2.1 of both levels and revisions, after `make signoff` (about 10 minutes); `RELEASE=1.3.1` and `RELEASE=2.0.1` for the products of the two grades, `RELEASE=2.0` and `RELEASE=1.3` for those releases' |
| `make release-sums-2.1.2` | `runs/release_2.1.2.sha256` written from the hand-off manifests (`release-sums-2.1` with `RELEASE=2.1`, `release-sums-1.3.1` with `RELEASE=1.3.1`, `release-sums-2.0.1` with `RELEASE=2.0.1`) |
| `make release-pins-2.1 RELEASE=2.1` | release 2.1's pin lists in `runs/pins`, from a build that matches its sums |
| `make placed-constraint-cases`, `make flat-margin-case` | the placed check on the grade's constraints and two bad copies; flat timing against a bar that the layout misses |
| `make lane-budgets REVISION=twolevel` | the top's share of each path across the lanes' edge on the routed top, from which the lanes' budgets come |
| `make hs-rtl-equivalence`, `make hs-bench`, `make stall-test` | release 2.0's RTL against release 1.3's and the proof on the start-of-frame bit; the locked bench on it at both periods; the 1,100-cycle refresh stall at every phase |
| `make meco-views RELEASE=1.3 REVISION=twolevel`, `make meco-checks RELEASE=1.3` | release 1.3's change on release 1.2's top and its views; its own checks |
| `make meco-net-changes RELEASE=1.3`, `make meco-drc-windows RELEASE=1.3`, `make meco-nets-image RELEASE=1.3` | the nets and layers that the change touched, the DRC windows drawn over them, a picture of them |
| `make lane-place`, `make top-place REVISION=twolevel` | a level through placement, with the floorplan and scan checks |
| `make lane-gds`, `make top-gds`, `make lane-views` | routing, GDS and the lane's hand-off views |
| `make eco-views RELEASE=1.1 REVISION=twolevel` | the ECO of release 1.1 on the routed release 1.0 top, and its GDS and views |
| `make rtl-equivalence` | release 1.2's RTL against release 1.1's, and the patched memory wrappers against the released ones |
| `make power-table`, `make hold-buffers`, `make clock-gating` | power by group and unit from the sign-off's runs, hold buffers by place, clock gate use on the workload |
| `make model-test`, `make unit-bench` | the reference model's tests, the coder's unit bench |
| `make worst-paths REVISION=base` | the five worst paths of each view by register group, and the lane models against flat timing |
| `signoff run signoff/fbc_top_hs.toml -D revision=base` | the sign-off of one configuration |

`RELEASE=1.1` builds releases 1.0 and 1.1 in their own folders
(`build/fbc_lane-REV`, `build/fbc_top-REV`, `build/fbc_top_eco-REV`);
release 1.2 builds in `build/fbc_lane_lp-REV` and `build/fbc_top_lp-REV`,
release 1.3 adds `build/fbc_top_meco-REV` to them, release 2.0 builds in
`build/fbc_lane_hs-REV` and `build/fbc_top_hs-REV`, releases 1.3.1 and
2.0.1 add `build/fbc_top_meco_axi-REV` and `build/fbc_top_hs_axi-REV` to
releases 1.3 and 2.0, and releases 2.1 and
2.1.2, the default, in `build/fbc_lane_hs-REV` and `build/fbc_top_deep-REV`.
Results go to `build/`. Open items of the own checks stand in `tb/pending`:
it lists one, release 2.1.2's earliest shares of the quadrant streams at the
lanes' tile inputs, which `make deep-lane-budgets` reports as open. The
sign-off has no open item.
