Release 2.1.1: release 2.1 as the default product, handed off
=============================================================

Run 24 rebuilt release 2.1 from a clean checkout of commit 384dbdd with a
plain ``make signoff`` (release 2.1 is now the default), in a checkout
beside the locked limits, so that every sign-off run compared the lock.
It then wrote the hand-off with ``make handoff`` and ran ``signoff run
--release`` on the four configurations of that build. Version 2.1.1
changes no layout. The commits after 384dbdd change only documents, the
tools' notes, this record and the report excerpts.

Layouts
-------

The final DEF and GDS of both tops and both lanes equal the sums of
``runs/release_2.1.sha256``, which ``make release-sums-2.1`` had written
from the hand-off manifests of a work build of commit 72e4951, and the
lanes still match ``runs/release_2.0_lanes.sha256``. Run 23 recorded no
sums of its tops, so the comparison with run 23 rests on the sign-off's
figures: every figure of ``runs/signoff.csv`` (setup, hold, power, cells,
areas and wire length), which run 22 recorded and run 23 matched, equals run
24's to its last recorded digit.

``sha256sum --check runs/release_2.1.sha256`` gave OK for the eight
files, and ``runs/release_2.0_lanes.sha256`` OK for the lanes' 22. The
sign-off's figures against ``runs/signoff.csv``:

========================== ================= ================= ================= =================
figure                     top base          top twolevel      run 23, base      run 23, twolevel
========================== ================= ================= ================= =================
setup at SS                +64.149 ps        +29.378 ps        +64.149 ps        +29.378 ps
hold                       +11.59 ps         +10.772 ps        +11.59 ps         +10.772 ps
wire length                267,173.7 um      269,747.9 um      267,174 um        269,748 um
power, TT workload         84.0815 mW        87.3244 mW        84.0815 mW        87.3244 mW
========================== ================= ================= ================= =================

Sign-off of the clean build
---------------------------

``make signoff`` ran from 21:52 to 23:30 (98 minutes, exit 0, four threads
a revision), beside a clean ``make signoff-release-2.1`` of the same commit
(98 minutes, exit 0, its eight sums OK) and, from 22:20, a clean ``make
signoff-release-2.0`` of commit 990d4f0, so the machine ran about 24
threads on 15 cores for most of it::

  SIGNOFF PASS fbc_lane_hs-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fbc_top_deep-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS fbc_lane_hs-twolevel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fbc_top_deep-twolevel: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  lane budgets OPEN: 0 over, 3 over and listed open
  frame done long base PASS in 14 s
  frame done long twolevel PASS in 8 s

The lock check passed in every run, since the checkout stood beside the
locked limits. The own checks passed in both revisions with run 23's
figures: scan shift, reset, flat timing, port-register skew (41.7 and 37.8
ps at SS), spare cells, SLVT share, the lanes' sums, the benches (with the
new gap steps), the proof at 32 slots and the frame-done check. The lane
budget check reports OPEN for the three minimum-side items of
``tb/pending``. The pin comparisons with the other revision (14) and with
release 2.0's pins passed.

The sign-off's mean clock arrival at the top's registers, which the
integration notes now give as the insertion delays:

========== =========== ===========
corner     base        twolevel
========== =========== ===========
SS         414.9 ps    459.0 ps
TT         296.3 ps    322.5 ps
FF         228.1 ps    245.4 ps
========== =========== ===========

Run 23 gave 407.8 and 223.8 ps (base) as the insertion delays at SS and FF.
Those are the port-register check's mean with the lanes' registers timed
flat, which stays the same in run 24.

The mutation check of the whole runs now runs the reserve bench as an
extra bench (``[[extra_bench]]`` of ``signoff/fbc_top_deep.toml``, 0.7
and 0.9 s beside the locked bench's 3.2 s). It caught the reserve free
list's bit-25 mutant through the run ``phase=48`` in both revisions::

  mutants  all      100 % (at least 85), 30 of 30 caught
  mutants  control  95 % (at least 70), 19 of 20 caught
  note: all: 96.7% by the design's own bench alone, which is what binds at a release
  note: survivor 94 (control): fbc_status.sv:31: bit 16 of the value after
        'end else if (frame_start[k]) begin' stuck at 0, in the logic of u_status.g_lane[1].threes

Bit 16 of the frame-done count is answered by the own check ``make
frame-done-long``, which is too long for the sign-off's 40 seconds of bench
(6.3 million cycles).

Reserve bench
-------------

The mutant's own analysis had it cost a lane one slot after a second long
stall that finds slot 25 the reserve list's only free slot. Traced cycle by
cycle, it differs from the design only when the list's mask is empty or
holds slot 25 alone. With the mask empty, after the take of slot 63, its
spare flag stays set with slot 32 as the spare, so the lane takes slot 32
again while it is in use, its ``qK_ready`` never falls, and the write queue
later overflows. After full recovery the reserve list holds every slot
again, so slot 25 can be its only free slot only if a stall starts before
the previous stall's pair 1 segments have drained, and even then the list
empties within one edge. Every stall that makes a ``qK_ready`` fall
therefore exposes the mutant, and the bench does not build the slot-25
sequence.

The bench runs three frames of 20 rows, each with a 2,300-cycle stall from
q0's component 0 tile 128 plus the phase, and full recovery between them.
Stream K starts 8K cycles after q0: with aligned streams, lanes complete
segments on the same edge, the write order changes from stall to stall,
and at phases 50 and 71 the counts differed between stalls (63 against 66)
while each still equalled its capacity. With the offsets all 96 phases
gave equal counts in all three stalls.

========= ======================= ======================= ======================= =======================
phase     q0                      q1                      q2                      q3
========= ======================= ======================= ======================= =======================
0         65 (1,035) at 2,070     66 (1,038) at 2,076     66 (1,042) at 2,084     66 (1,046) at 2,092
48        66 (1,058) at 2,116     66 (1,062) at 2,124     63 (1,019) at 2,038     63 (1,022) at 2,044
========= ======================= ======================= ======================= =======================

Each entry is the segments (tiles) that the lane took from the stall's
start and the edge into the stall at which its ``qK_ready`` fell, the same
in all three stalls and in both revisions. The bad cases fail as follows
(``make deep-reserve-cases``)::

  reserve_bit25: CHECK FAILED edge 3084: q1_ready did not fall in stall 1: 72 segments taken in its 2300 edges, at most 69 fit
  pair0_release31: CHECK FAILED edge 7968: q2 took 66 segments in stall 2 before its ready fell, capacity 67

The second is lane 2's pair 0 list with the release of slot 31 lost. Its
segment count matched stall 1's, and only the capacity and the tile count
moved, which is why the bench checks both.

Frame done past 65,536 triples
------------------------------

The status unit counts answered writes in threes, so bit 16 of the count
is reached only with ``FRAME_SEGMENTS`` above 65,535, not above 21,845,
which gives 65,538 answered writes but a count of 21,846. A run at 21,846
with the mutant passed. The check runs 65,580 segments a plane (1,093 rows
of 960 tiles), 3,147,840 tiles of quadrant 1 alone in 6,295,796 cycles.

=================================== =============== =============== ===============
run                                 result          flag rises      time
=================================== =============== =============== ===============
base                                pass            3 edges after   about 10 s
                                                    write 196,740
twolevel                            pass            the same        about 10 s
bit 16 held at 0 (base)             fails as        never           about 10 s
                                    expected
=================================== =============== =============== ===============

The bench checks the count of answered writes of each plane and the flag's
rise at exactly 3 edges, and not the tiles' data.

Stall benches
-------------

Release 2.0's stall bench wrote the line pitch as the second register of
its lane control beat, to 0x01. Corrected to 0x02, with every segment's
address now checked against the frame's rows and columns, it gave the same
figures and byte-identical logs at every phase (cover 942 to 952 cycles, low
runs 155 and 165 cycles, 7 cycles to ready after the stall). With the old
beat put back once, the address check failed with 360 errors, the first
"q2 c0 segment 2 written at 30003e0000, not at its row and column of the
frame". Release 2.1's benches already wrote the pitch to 0x02.

The gap test of release 2.1 gave the figures below, the same in both
revisions. Whether a ``qK_ready`` falls does not change monotonically with
the gap (2,960 is clear, 2,980 and 3,000 are not), so the search ends with
four clear gaps in a row, and full sweeps from 2,990 to 3,101 (together)
and 2,906 to 3,017 (late) agreed with it.

=================================== =========================== ===================================
streams                             gap with no ``qK_ready``    last fall, one cycle
                                    low
=================================== =========================== ===================================
together                            3,006 cycles (2,732.5 ns)   at 3,005: q3, phase 28, blanking 1
q2 and q3 late by 3 and 6 cycles    2,922 cycles (2,656.1 ns)   at 2,921: q3, phase 15, blanking 0
=================================== =========================== ===================================

At a gap of 0 a ``qK_ready`` is low for up to 434 cycles, and at 2,000 for
up to 141. A 1,200-cycle stall needs 3,282 cycles, the bad case of the gap
check. The backlog drains at about 0.17 segments a cycle against the 0.125
that the streams bring in, which was not traced further.

Hand-off
--------

``make handoff`` on the clean build (9.4 minutes, exit 0) wrote the four
folders of ``build/handoff_deep/``, each with its manifest of commit
384dbdd on a clean work tree. The hand-off constraints timed as their
source in both modes at both corners (top: setup +55.9 and +30.0 ps at SS,
hold +11.7 and +11.0 ps at FF, base and twolevel), the manifest check
passed in all four folders, and the 12 pin comparisons passed (each level
against the other revision, and each top against release 2.0's pins with
the east pins moved 20 um and two VDD and two VSS stripes added). The
eight final DEF and GDS in the manifests equal ``runs/release_2.1.sha256``,
and the lanes' files equal release 2.0's sums.

Earlier releases
----------------

A clean ``make signoff-release-2.0`` of commit 990d4f0 (74 minutes, exit
0), with the corrected stall bench, gave SIGNOFF PASS in its four runs,
``stall test PASS`` in both revisions, and its eight sums OK against
``runs/release_2.0.sha256``. A clean ``make signoff-release-1.3`` of commit
72e4951 (58 minutes, exit 0) gave SIGNOFF PASS in its four runs and its
eight sums OK against ``runs/release_1.3.sha256``. The later commits
change none of these releases' stages or checks; the Makefile gained only
new includes and CI steps.

``.ci/run`` on a clean checkout of commit 30212e5, with an empty home,
passed 50 steps with none failed in 15.4 minutes, beside the last own
checks of the clean build.

Release runs
------------

``signoff run --release`` of the four configurations on the clean build,
from the checkout beside the locked limits (three threads each, side by
side; 12 minutes for the lanes, 36 for the tops), gave SIGNOFF PASS in all
four, with the lock compared in the same run (3 of 3 items); see the
excerpts in ``runs/signoff/``::

  SIGNOFF PASS fbc_lane_hs-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fbc_lane_hs-twolevel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fbc_top_deep-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS fbc_top_deep-twolevel: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At a release the mutation check counts the locked bench alone, so the tops
passed with 29 of 30 (96.7%) and 19 of 20 (95%), and the two survivors are
the reserve free list's bit 25, which the reserve bench catches in the
whole runs, and bit 16 of the frame-done count, which ``make
frame-done-long`` catches.

Not done
--------

- ``make signoff-release-1.2`` and ``make signoff-releases`` were not run.
- The sign-off's rows in ``runs/signoff.csv`` were not written again, since
  run 24's figures equal them; the release run cannot record.
- The write queue's overflow, which only a slot handed out twice reaches,
  has no assertion.
