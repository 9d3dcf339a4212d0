Release 2.0
===========

The release commit is e4350ec, tagged v2.0 where it was made. A clean
checkout of commit b9586b2, with
``build/`` linked to an empty folder, ran ``make signoff`` with four threads
for each revision, in one uninterrupted run of 60 minutes 5 seconds, which ended with exit 0. It built the
grade's lanes and tops of both revisions from committed files, signed off
each lane and then its top, and ran the own checks of the top and the
grade's own; its four whole runs gave SIGNOFF PASS, with the record check
against ``runs/signoff.csv``, and every own check passed. The final DEF and
GDS of all eight layouts are byte-identical to those of the work tree in
which runs 19 and the records were made.

``signoff run --release`` judged the four configurations on the same build,
each started once its views were built, beside the rest of ``make
signoff``. Each gave SIGNOFF PASS with nothing open.

=========================== ========= ============= ======== ============
figure                      lane base lane twolevel top base top twolevel
=========================== ========= ============= ======== ============
verdict, with --release     PASS      PASS          PASS     PASS
checks passed               29        29            30       30
setup func SS (ps)          +24.6     +21.6         +65.2    +30.7
setup func TT (ps)          +84.2     +80.2         +159.9   +143.9
setup func FF (ps)          +106.8    +100.5        +204.7   +192.8
hold func SS (ps)           +24.0     +28.6         +24.2    +35.0
hold func TT (ps)           +15.5     +16.6         +17.5    +21.4
hold func FF (ps)           +10.7     +10.4         +10.9    +9.9
setup shift SS (ps)         +3,165.8  +3,188.4      +5,573.0 +5,559.3
power, TT workload (mW)     14.16     14.96         74.00    77.12
power bound (mW)            15.46     16.30         80.77    84.42
leakage at TT (mW)          0.2774    0.2811        0.2690   0.2676
release 1.2, run 14 (mW)    0.2640    0.2675        0.2624   0.2629
static drop (%)             0.27      0.28          1.41     1.49
clock arrival at SS (ps)    204.2     206.4         426.6    360.8
router violations           0         0             0        0
DRC markers judged          0         0             0        0
mutants caught (%)          100, 100  100, 100      100, 95  100, 95
=========================== ========= ============= ======== ============

The tops' power includes their four lanes, each at its own run's power on
the top's workload. Of the drawn mutants, one in each lane falls in the new
start-of-frame decode (``s5_tag[1]`` inverted in ``frame_start``,
``fbc_select.sv``), and one in the base top in the new ``rt0_valid``
(``rt_started[0]`` inverted in ``rt_started[0] || lane_rt_frame_start[0]``);
the ``dark_direct`` run caught all three. The tops' one surviving control
mutant is bit 16 of the frame-done response count, as in every release; the
sign-off set aside one drawn mutant a top, a clock gate's test enable stuck
at 0, which function mode does not see. The sign-off's
``exceptions`` check counts two exceptions a configuration, the case
analysis of ``scan_en`` in each mode; there is no multicycle or false path.

Own checks
----------

On the same build (``make signoff``, the own checks of ``fbc_top_hs``):

- scan shift through every chain of the final netlists, both levels;
- the four-state reset simulation of the lane and the top;
- flat timing across the levels in both modes: setup at SS +18.0 (base) and
  +24.2 ps (twolevel), hold at SS +9.3 and +28.8, at FF +10.8 and +10.5;
- port-register skew, flat, against 45.5 ps: the lanes' 7.9 to 11.1 ps, the
  tops' 31.3 (base) and 20.8 ps (twolevel) at SS, 12.7 and 18.4 ps at FF;
- the SLVT share of the final layouts: 15.6 and 16.3% in the lanes, 2.0 and
  1.8% in the tops;
- the spare list: 8 islands a lane and 20 at the top, at most 17.3 um
  (lanes) and 17.7 um (tops) from a logic cell;
- the placed checks: lanes at 42.4% and 47.8% of their cores, channels
  9.9 to 10.1 um;
- ``make hs-rtl-equivalence`` in each revision and the proof on the
  start-of-frame bit;
- the 1,100-cycle stall test on the grade's RTL, both revisions, both
  arrangements;
- pins: the lanes' in both revisions on the placed and final DEF, the
  abstract and the GDS; the tops' in both revisions and against release
  1.3's lists on the final DEF, the abstract and the GDS.

The ``rst_n`` and ``rtK_valid`` slacks of the final tops, in the stage
timing (run 19's method): ``rst_n`` into the lanes +72.0 ps (base) and
+46.4 ps (twolevel), against +17.1 ps in release 1.3's twolevel top at
1.0 GHz; ``rtK_valid`` +133.7 and +102.2 ps, against +77.0 and +43.4 ps.

Release 1.3
-----------

``make signoff-release-1.3`` ran on another clean checkout, of commit
036be25, with three threads for each revision, beside the rest of this
record, in 79 minutes 30 seconds, and ended with exit 0. It built release
1.2's lanes and top and release 1.3's change from committed files, signed
off ``fbc_lane_lp`` and ``fbc_top_meco`` in both revisions (SIGNOFF PASS,
29 and 31 checks), ran their own checks and the rt hold cases, and checked
all eight final DEF and GDS against ``runs/release_1.3.sha256`` (all
``OK``).

Hand-off
--------

``make handoff`` in the same checkout, pulled to commit 036be25, wrote the
four folders of release 2.0 under ``build/handoff_hs`` in 12 minutes 53
seconds. All 12 pin comparisons passed: each level between the revisions,
and the top against release 1.3's pin lists, on the final DEF, the abstract
and the GDS. The constraints resolved for the routed layouts time as their
source, with worst setup of +18.4 and +17.3 ps (lanes) and +66.3 and +32.5
ps (tops), and worst hold of +9.3 to +11.2 ps, in the hand-off's own
extraction. At the fast corner the resolved constraints keep the slow
corner's reference register, so the base lane's worst hold, a port's, reads
9.3 ps against the source's 10.5 ps; the check allows that since 28a1aed.
A first ``make handoff`` in the work tree stopped on that check and, once
mended, on the tops' ``pin_identity_release_1.3.txt``, which the manifest
did not list before 036be25.

Continuous integration
----------------------

``.ci/run`` on a fresh clone with an empty ``HOME`` gave 43 passed and 0
failed in 9 minutes 7 seconds at eac12b7 and in 11 minutes 16 seconds at
036be25, each beside the other runs of this record. The new steps are the
four configurations' ``lock,design,bench`` checks, the cases of the SLVT
share, the cause grouping, the stall test and the grade's equivalence, and
the placed checks of the grade's lanes.
