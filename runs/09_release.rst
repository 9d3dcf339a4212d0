Release 1.0
===========

``signoff run --release`` judged the four configurations on the build that
run 8 left, a clean checkout of commit f721502 signed off with ``make
signoff``. The release applies every check with nothing open, and each
configuration gave SIGNOFF PASS. No figure moved from run 8, and the record
check passed against ``runs/signoff.csv`` in every run.

=========================== =========== =============== ========== =============
figure                      lane base   lane twolevel   top base   top twolevel
=========================== =========== =============== ========== =============
verdict, with --release     PASS        PASS            PASS       PASS
checks passed               29          29              30         30
not applicable              5           5               4          4
goals                       4 of 4      4 of 4          4 of 4     4 of 4
record                      18 of 18    18 of 18        18 of 18   18 of 18
setup slack, SS (ps)        +19.1       +18.5           +37.1      +70.9
hold slack (ps)             +10.5       +10.9           +9.5       +7.3
static drop (%)             0.49        0.49            1.82       1.89
power, TT workload (mW)     18.46       19.18           92.26      95.03
coverage, lines/branches    100/100     100/100         100/100    100/100
mutants caught (%)          100, 100    100, 100        100, 95    100, 95
=========================== =========== =============== ========== =============

The checks that do not apply are the same in every run: no frozen layout,
no antenna rules in the kit, no committed views to compare with a rebuild,
no project faults listed, and at the lane no hardened block below it. The
excerpts of the four runs are in ``runs/signoff/``.

The release runs drew the same DRC windows as the whole runs of run 8, so
the windows that run 8's further seeds did not reach stay unchecked. The
top's mutation check kept its one control survivor, as in run 8.

``make handoff`` then wrote the four hand-off folders from the same build
(the hand-off scripts of commit bad2440, which change nothing that the
build or the sign-off reads). The pins of base and twolevel
were identical at both levels on the DEF, the LEF and the GDS, and the
resolved constraints timed as their source in both modes.

=================== ======= ================= ====================== ===================================
folder              files   pins (DEF/LEF/    constraints,           manifest
                            GDS) to the other func and shift
                            revision
=================== ======= ================= ====================== ===================================
fbc_lane-base       15      identical         as the source          commit bad2440, clean work tree
fbc_lane-twolevel   15      identical         as the source          commit bad2440, clean work tree
fbc_top-base        15      identical         as the source          commit bad2440, clean work tree
fbc_top-twolevel    15      identical         as the source          commit bad2440, clean work tree
=================== ======= ================= ====================== ===================================

The lane has 254 pins and the top 1,231. The resolved constraints gave the
source's worst slack and endpoint counts in both modes at SS and FF, and
the same slack at every endpoint and port at SS. At FF port slacks at the
top differ by up to 1.7 ps in base, since the source refers each budget to
the register nearest that corner's mean arrival. The hand-off took 10
minutes with four threads.

The README's commands were run as a new user would: ``make signoff`` on a
clean checkout of commit f721502 (run 8), ``make handoff`` in the same
checkout once it had moved to commit bad2440, and ``.ci/run`` on a clean
checkout of bad2440 with an empty home folder, which gave 19 passed and 0
failed in 7 minutes 44 seconds. Two things had not worked as written and
were fixed before: the GDS step ran again whenever a fresh checkout left its
script newer than the stream, which rebuilt the views and the whole top (it
now has a content key and a stream without time stamps), and the hand-off
constraints read only where the sign-off command is installed (they are now
resolved).
