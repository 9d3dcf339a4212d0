Release 1.1
===========

A clean checkout of commit 5e89d51, with ``build/`` linked to an empty
folder, ran ``make signoff`` with four threads for each revision: it built
every level of both revisions to GDS, signed off the lanes and the release
1.0 tops, ran the own checks, then built the ECO of both revisions and
signed it off with its own checks. Make reported no error, after 3 hours
31 minutes, and each of the six whole runs gave SIGNOFF PASS.
``signoff run --release`` judged the lane and ECO top configurations of
both revisions on the same build, each started once its level's build was
complete, so that they ran beside the rest of ``make signoff``. Each gave
SIGNOFF PASS with nothing open. No figure moved from the whole runs, and
the record check passed against ``runs/signoff.csv`` in every run.

=========================== =========== =============== ============== ==============
figure                      lane base   lane twolevel   ECO base       ECO twolevel
=========================== =========== =============== ============== ==============
verdict, with --release     PASS        PASS            PASS           PASS
checks passed               29          29              31             31
not applicable              5           5               3              3
goals                       4 of 4      4 of 4          10 of 10       10 of 10
record                      18 of 18    18 of 18        18 of 18       18 of 18
setup slack, SS (ps)        +19.1       +18.5           +38.1          +65.8
hold slack (ps)             +10.5       +10.9           +9.6           +7.3
static drop (%)             0.49        0.49            1.82           1.89
power, TT workload (mW)     18.46       19.18           92.28          95.05
coverage, lines/branches    100/100     100/100         100/100        100/100
mutants caught (%)          100, 100    100, 100        100, 95        100, 95
cells added, removed, moved --          --              202, 13, 0     206, 15, 0
run time, -j 2 or -j 3      37 min      41 min          80 min         82 min
=========================== =========== =============== ============== ==============

The lanes' figures and report items are those of release 1.0's run 9 item
for item. The ECO tops' figures equal those of their whole runs in the same
``make signoff``, and the ECO record (ECO 1) gives them against release
1.0. The top's mutation check kept its one control survivor, bit 16 of the
frame-done response count, as in release 1.0, and caught all 30 mutants
that it drew from the whole patched RTL.

The checks that do not apply are those of release 1.0 (no antenna rules in
the kit, no committed views to compare with a rebuild, no project faults
listed, at the lane no frozen layout and no hardened block below it). At
the ECO top the frozen check applies, and passed with the removed cells of
the ECO's configuration listed as exceptions. The excerpts of the four
runs are in ``runs/signoff/``; those of release 1.0's top runs, whose
configuration did not change, stay there as run 9 left them.

Release 1.0 in the same build
-----------------------------

The same ``make signoff`` signed off the release 1.0 top configurations of
both revisions: SIGNOFF PASS, with the figures of run 8 (setup +37.1 and
+70.9 ps, hold +9.5 and +7.3 ps, 17,053 and 17,088 cells synthesized). A
second clean checkout, of the release 1.0 commit fd061ea, ran ``make
handoff`` with four threads in 36 minutes. Its final DEF and GDS of all
four level-revision pairs have the same SHA-256 sums as this build's, so
``make signoff`` still rebuilds the release 1.0 databases file for file.

Own checks
----------

``make signoff`` ran the own checks after each top's run, on the release
1.0 tops and then on the ECO tops, and all passed:

- scan shift through all 24 chains of each top (15,999 flops, 888 shift
  cycles) and through the lanes' chains;
- the four-state reset simulation of each top and lane: every control
  output known from edge 1 or 2 and at its reset value;
- flat timing of each ECO top with its lanes' netlists and parasitics, in
  both modes at SS and FF, met: worst setup at SS 25.6 ps (base) and
  13.7 ps (twolevel), inside a lane; worst hold at FF 9.4 ps in both,
  inside the top;
- skew of the port registers from the mean clock arrival, flat: 38.7 and
  18.5 ps at SS and FF in base, 29.2 and 13.2 ps in twolevel, against
  50 ps allowed, as in release 1.0;
- pin identity between the revisions at both levels, and between each
  ECO top and its release 1.0 top, on the final DEF, the LEF abstract and
  the GDS: 1,231 pins at the top, identical.

The stage itself printed, in base and twolevel: cone of 205 and 209 cells
copied, 202 and 206 cells after repair, 13 and 15 cells removed, 376 and
383 nets routed again, 0 router violations after 5 and 4 passes, and no
antenna violation; these equal the figures of the ECO record.

Hand-off
--------

The release commit is 2443b8b (tagged v1.1 where it was made). After
commit 5e89d51 it and the two commits before it change only the README,
the integration notes, the run records and excerpts, the layout picture and
two scripts that write records, so nothing that the build or the sign-off
reads.
``make handoff`` then ran in the same checkout, moved to 2443b8b, with four
threads, in 22 minutes. It wrote the four folders from the same build:

=================== ======= ==================== ====================== ==============================
folder              files   pins (DEF/LEF/GDS)   constraints,           manifest
                            to the other         func and shift
                            revision
=================== ======= ==================== ====================== ==============================
fbc_lane-base       15      identical            as the source          commit 2443b8b, clean
fbc_lane-twolevel   15      identical            as the source          commit 2443b8b, clean
fbc_top-base        16      identical            as the source          commit 2443b8b, clean
fbc_top-twolevel    16      identical            as the source          commit 2443b8b, clean
=================== ======= ==================== ====================== ==============================

The tops' sixteenth file compares the pins of the ECO top with the release
1.0 top on the DEF, the LEF and the GDS: 1,231 pins, identical in both
revisions. The LEF abstract of each ECO top has the same SHA-256 sum as
release 1.0's. The resolved constraints gave the source's worst slack and
endpoint counts at SS and FF in both modes (setup at SS 33.4 and 59.5 ps,
hold at FF 9.4 ps in both), and port slacks at FF up to 1.3 and 2.0 ps
apart, as in release 1.0, since the source refers each budget to the
register nearest that corner's mean arrival.

The lanes' folders were compared with those of release 1.0: the second
clean checkout, of fd061ea, ran ``make handoff`` (above), and each lane
folder's ``SHA256SUMS`` is identical to its release 1.0 counterpart, every
file included; the manifests differ only in the commit that they name.

Continuous integration
----------------------

``.ci/run`` on a clean checkout with an empty home folder gave 22 passed
and 0 failed, at commit 5e89d51 in 16 minutes 21 seconds while ``make
signoff`` used eight of the machine's cores, and at the release commit
2443b8b in 13 minutes 3 seconds beside ``make handoff``.

Not checked
-----------

The DRC windows that the sample never draws stay unchecked, as in release
1.0: each run drew 36 of the lane's 66 windows and 89 of the top's 442. The memories' timing,
power and drop remain estimates. The hand-off SPEF gives a few ps less
setup slack than the sign-off's extraction (integration notes, Not
checked).
