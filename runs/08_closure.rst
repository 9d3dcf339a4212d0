Closure under the frozen outlines
=================================

The limits of RTL freeze were taken into the project (the lane's ceiling of
26,000 cells, the outline, throughput and latency goals) and the two pending
rows on cell counts were dropped. A clean checkout of commit f721502, with
``build/`` linked to an empty folder, then ran ``make signoff`` once with
four threads: every level of both revisions built from synthesis to its
views, signed off with the whole ``signoff run``, and followed by the own
checks. All four configurations gave SIGNOFF PASS, with the goals judged at
both levels and the record compared against ``runs/signoff.csv``.

A first clean run, of commit fe1df5d, had passed the base lane and the base
top when the lane's mutation report was read again. It showed a survivor in
both revisions (bit 0 of the direct coder's rebuilt sample 5 forced at start
planes 0 to 2), which no bench run reached. The bench gained the run
``dark_direct`` (commit f721502), which kills it, and the clean run was
started again from that commit. Layouts of the two clean runs are the same
to the byte, GDS included, since the GDS is now streamed without time
stamps.

=========================== =========== =============== ========== =============
figure                      lane base   lane twolevel   top base   top twolevel
=========================== =========== =============== ========== =============
verdict                     PASS        PASS            PASS       PASS
goals                       4 of 4      4 of 4          4 of 4     4 of 4
record                      18 of 18    18 of 18        18 of 18   18 of 18
setup slack, SS (ps)        +19.1       +18.5           +37.1      +70.9
hold slack (ps)             +10.5       +10.9           +9.5       +7.3
static drop (%)             0.49        0.49            1.82       1.89
power, TT workload (mW)     18.46       19.18           92.26      95.03
utilization, placed (%)     41.7        47.2            74.8       74.8
utilization, final (%)      48.1        54.1            75.5       75.6
synthesized cells           11,020      13,079          17,053     17,088
placed cells                12,627      14,720          22,330     22,692
clock latency (ps)          171         176             380        395
clock skew (ps)             18.7        21.4            30.5       30.8
SLVT share, placed (%)      14.9        10.1            0.7        0.4
router violations           0           0               0          0
DRC markers judged          0           0               0          0
mutants caught (%)          100, 100    100, 100        100, 95    100, 95
=========================== =========== =============== ========== =============

The goals are the die area of each level, and the lane throughput and
reconstruction latency, which the top's bench measures for both levels.
Utilization at the top counts the lanes as macros. Mutants are given as all
and control.

The record check compared 18 figures for each configuration. None moved by
more than 2%. The largest moves were the base lane's bench figures,
``bench_stall_coding_cycles`` 893 against 908 recorded (1.7%) and
``bench_cycles`` 4,051 against 4,017 (0.8%), which were recorded before the
bench sweep of commit bc89f74 and now equal the twolevel lane's, and the
power, 18.46 mW against 18.49 mW for the base lane and 92.26 mW against
92.40 mW for the base top (0.2%), whose activity comes from the same bench.
Timing, area, cell counts and wire length are unchanged, since the layouts
are the same as those of run 7.

Checks by class
---------------

No check failed in either clean run, so there was nothing to burn down.
The table counts failing checks of the four configurations before this run
(run 7 as recorded) and after it.

=============== ======== ======= =================================================
class           before   after   checks
=============== ======== ======= =================================================
timing          0        0       slack, corners, clocks, constrained, exceptions,
                                 sdc, electrical, parasitics
routing         0        0       routing, placement, grid, macros
DRC             0        0       drc
LVS             0        0       lvs
IR              0        0       ir, power
function        0        0       design, bench, coverage, mutants, gatesim,
                                 equiv, rtl, structure, crossings
=============== ======== ======= =================================================

The mutation checks passed before and after, but the lane's survivor above
was a weakness of the bench, and is now caught in both revisions
(``6,all,caught,test=dark_direct`` in base). The top's survivor, bit 16 of
the frame-done response count, stays: only a frame of over 65,536 answered
segment triples on one lane reaches it (6.3 million cycles, about 400 s of
simulation), far beyond the bench's time budget.

The own checks passed on the same builds: scan shift through all 24 chains
of the top and the 4 of each lane, the four-state reset simulation of both
levels, flat timing in both modes at SS and FF, port-register skew, and pin
identity between the revisions at both levels.

DRC windows
-----------

The drc check runs the deck on a sample of each die's windows, a grid of
about 10 um (11 x 6 on the lane, 17 x 26 on the top): 36 of the lane's 66
and 89 of the top's 442 in each run. Runs of ``--only drc`` with further
seeds, each with its own ``--out``, drew more. ``scripts/drc_windows.py``
identifies the windows each run drew from the window layouts the run
leaves, and ``runs/drc_windows/`` lists them by run, with what was never
drawn. Every run judged no marker. The base lane's seeds 1 and 2 ran on the
layout of run 7 as streamed then, which differs from run 8's GDS only in
its time stamps.

================== ================ ================================== ============= ========
configuration      seeds            windows not drawn before, by run   covered       markers
================== ================ ================================== ============= ========
fbc_lane-base      none, 1 to 6     36, 8, 2, 1, 0, 0, 2               49 of 66      0
fbc_lane-twolevel  none, 1 to 5     36, 10, 4, 1, 0, 0                 51 of 66      0
fbc_top-base       none, 1 to 5     89, 26, 19, 17, 10, 10             171 of 442    0
fbc_top-twolevel   none, 1 to 3     89, 30, 20, 15                     154 of 442    0
================== ================ ================================== ============= ========

The windows do not cover either die, and the item stays open. The draw
appears to favour windows dense in shapes, so further seeds add few: the
base lane's last four seeds added three windows, the twolevel lane's last
two none, and the base top's last two ten each. The lane windows never drawn lie along
the west edge, over and around the register files, which are black boxes
without layout, and along the north and south edges. At the top 242 of the
271 windows never drawn in base lie over the lanes, which the lanes' own
runs sample, and most of the rest over the write-buffer memories and along the
north and south edges. At about 25 minutes of four cores for each top seed,
covering the top's die by seeds is out of reach.

Worst paths
-----------

``make worst-paths`` timed each level alone, the top with the lanes' timing
models, and the flat design, in function mode with setup at SS and hold at
FF, on the hand-off netlists and parasitics. The layouts it read are those of
run 7, which are the same as this run's to the byte in DEF, SPEF and
Liberty. Its slacks rest on the parasitics of the hand-off views, while the
sign-off extracts its own: the same worst paths read 13.7 ps here and 18.5 ps
in sign-off (twolevel lane, S3 to S4 of the two-level coder), 19.8 and 19.1 ps
(base lane, reset input), and 64.7 and 70.9 ps (twolevel top, coded-word
intake into the free list). Hold agrees within 2.2 ps. Flat rows repeat for
the four lanes.

Base revision:

================ ====== ========= ================================ ===================================
view             check  slack ps  start group                      end group
================ ====== ========= ================================ ===================================
lane             setup       19.8 reset input                      reset register
lane             setup       24.1 S3 pattern fit, candidate 0      S4 packing, candidate 0
lane             setup       25.6 S4 packing, candidate 2          S5 error sum, candidate 2
lane             setup       27.2 S3 pattern fit, candidate 0      S4 packing, candidate 0
lane             setup       27.4 S3 pattern fit, candidate 0      S4 packing, candidate 0
top, lane model  setup       33.4 write queue                      address generation
top, lane model  setup       39.3 free list 1                      free list 1
top, lane model  setup       42.0 reset input                      lane reset input
top, lane model  setup       42.6 write queue                      address generation
top, lane model  setup       43.6 write queue                      address generation
flat             setup       25.6 S4 packing, candidate 2          S5 error sum, candidate 2
flat             setup       25.6 S4 packing, candidate 2          S5 error sum, candidate 2
flat             setup       25.6 S4 packing, candidate 2          S5 error sum, candidate 2
flat             setup       25.6 S4 packing, candidate 2          S5 error sum, candidate 2
flat             setup       26.2 S3 pattern fit, candidate 0      S4 packing, candidate 0
lane             hold        10.8 staging FIFO                     S0 beat scan in
lane             hold        11.2 S4 beat                          S4 packing, candidate 0 scan in
lane             hold        11.3 staging FIFO                     S0 beat scan in
lane             hold        11.8 staging FIFO                     S0 beat scan in
lane             hold        11.9 S4 packing, candidate 0          S4 packing, candidate 2 scan in
top, lane model  hold         9.3 coded-word intake 0              coded-word intake 0 scan in
top, lane model  hold        10.0 coded-word intake 0              packet decode scan in
top, lane model  hold        10.1 AXI W slice                      AXI W slice scan in
top, lane model  hold        11.2 AXI W slice                      AXI W slice scan in
top, lane model  hold        11.2 write queue                      write queue scan in
flat             hold         9.3 coded-word intake 0              coded-word intake 0 scan in
flat             hold        10.0 coded-word intake 0              packet decode scan in
flat             hold        10.1 AXI W slice                      AXI W slice scan in
flat             hold        10.2 scan                             AXI AW slice scan in
flat             hold        10.5 AXI B                            AXI write master
================ ====== ========= ================================ ===================================

Twolevel revision:

================ ====== ========= ================================ ===================================
view             check  slack ps  start group                      end group
================ ====== ========= ================================ ===================================
lane             setup       13.7 S3 two-level                     S4 two-level
lane             setup       20.5 S3 two-level                     S4 two-level
lane             setup       21.7 reset input                      reset register
lane             setup       25.0 S4 packing, candidate 0          S5 error sum, candidate 0
lane             setup       25.4 S3 two-level                     S4 two-level
top, lane model  setup       64.7 coded-word intake 2              free list 2
top, lane model  setup       69.7 coded-word intake 2              free list 2
top, lane model  setup       73.0 status                           status
top, lane model  setup       75.9 segment assembly                 write buffer
top, lane model  setup       76.5 write queue                      address generation
flat             setup       13.7 S3 two-level                     S4 two-level
flat             setup       13.7 S3 two-level                     S4 two-level
flat             setup       13.7 S3 two-level                     S4 two-level
flat             setup       13.7 S3 two-level                     S4 two-level
flat             setup       20.5 S3 two-level                     S4 two-level
lane             hold        11.1 input register                   staging FIFO scan in
lane             hold        11.5 reset input                      reset register
lane             hold        11.6 S4 beat                          S4 beat scan in
lane             hold        11.8 S6 left column                   S4 packing, candidate 2 scan in
lane             hold        12.1 S4 beat                          S4 beat scan in
top, lane model  hold         9.5 segment assembly                 segment assembly scan in
top, lane model  hold        11.4 write queue                      write queue scan in
top, lane model  hold        11.5 segment assembly                 segment assembly scan in
top, lane model  hold        11.6 write queue                      write queue scan in
top, lane model  hold        11.6 write queue                      write queue scan in
flat             hold         9.5 segment assembly                 segment assembly scan in
flat             hold        11.1 input register                   staging FIFO scan in
flat             hold        11.1 input register                   staging FIFO scan in
flat             hold        11.1 input register                   staging FIFO scan in
flat             hold        11.1 input register                   staging FIFO scan in
================ ====== ========= ================================ ===================================

The tightest group is S3 to S4 of the two-level coder in the twolevel lane,
at 13.7 ps in the lane and flat. Its path is 31 cells deep, with 895 ps of
cell delay against 5 ps of wire, so it is set by logic depth. The launch
clock arrives 23.5 ps after the capture clock once common path pessimism is
removed, because the S3 clock gate hangs one leaf buffer deeper than the S4
gate. If margin had to be found, the clock tree would change first: the S3
and S4 gates of the two-level coder on the same tree depth would recover up
to about 20 ps. SLVT cells along the path come next (the lane is at 10.1%
SLVT against 32% allowed). Hold in function mode is set by scan hops at 9 to
12 ps everywhere, so a clock change needs hold checked again.

In base the lane's worst setup path is the reset input (19.8 ps), whose
budget is 800 ps of the period, and the worst register path is S3 to S4 of
the prediction coder (24.1 ps). At the top the write queue's head pointer
into the address generation is the tightest (33.4 ps), 25 cells deep, and
loses 47 ps to skew between its clocks.
