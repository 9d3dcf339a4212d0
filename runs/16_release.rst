Release 1.3
===========

The release commit is 7a65c64, tagged v1.3 where it was made. A clean checkout of commit a20ce29, with ``build/`` linked to an empty
folder, ran ``make signoff`` with four threads for each revision. It built
release 1.2's lanes and top of both revisions from committed files, checked
their final DEF and GDS against ``runs/release_1.2.sha256`` (all eight
``OK``), made the change on each top, signed off the lanes and then the
changed tops, and ran the own checks. Its four whole runs gave SIGNOFF PASS
and its own checks passed. Its last step stopped after 50 minutes 15
seconds on a fault of the Makefile: ``pin-identity`` looked for release
1.2's placed top, which release 1.3 builds without the placed checks::

  fault: build/fbc_top_lp-base/placed/fbc_top.def: does not exist
  pin identity FAIL

Commit 88a2c20 mended that target and nothing else, and in the same
checkout, pulled to it, ``make pin-identity meco-pin-identity
rt-hold-cases`` passed in 5 minutes 57 seconds: the lanes' pins in both
revisions, the changed top's in both revisions and against release 1.2's on
the final DEF, the abstract and the GDS, and the six rt hold cases, each
failing a bench run while the unchanged top passed. A first clean run, at
commit 7f9da51, had stopped the size and equivalence checks of the changed
top on its missing synthesized netlist (mended in b67791c) and the record
check on the new configuration's missing row in ``runs/signoff.csv``,
which commit a20ce29 added from whole runs with ``--record`` on the same
layouts.

``signoff run --release`` judged both ``fbc_top_meco`` configurations on
the same build, each started once its views and netlist were built, beside
the rest of ``make signoff``. Each gave SIGNOFF PASS with nothing open, and
the record check passed. The lanes' configurations were not run with
``--release`` again: their layouts are release 1.2's, byte for byte, whose
release runs are run 14's, and the whole runs of this build passed.

=========================== =============== ===============
figure                      top base        top twolevel
=========================== =============== ===============
verdict, with --release     PASS            PASS
checks passed               31              31
goals                       14 of 14        13 of 13
cells added, removed        0, 0            0, 0
cells moved, resized        0, 0            0, 0
nets rerouted               56              56
power, TT workload (mW)     66.76           69.78
release 1.2, run 14 (mW)    66.75           69.77
leakage at TT (mW)          0.2624          0.2629
static drop (%)             1.27            1.34
clock arrival at SS (ps)    356.0           405.8
router violations           0               0
DRC markers judged          0               0
wire length (um)            208,866         208,662
coverage, lines/branches    100/100         100/100
mutants caught (%)          100, 95         100, 95
=========================== =============== ===============

The frozen check found no change in ports, pins, pin order, outline,
placement, clock tree, base layers or the layers V7, M8, V8 and M9. Two of
the drawn mutants fall in the new logic of ``fbc_top.sv``, the flag's set
condition stuck at 1 and ``rt_started[1] || rt_frame_start[1]`` stuck at 0
in ``rt1_valid``; the ``early_frame`` and ``dark_direct`` runs caught them.
The top's one surviving control mutant is bit 16 of the frame-done response
count, as in every release.

Timing by corner
----------------

============================ ============= ============= ============= =============
slack (ps)                   top base 1.2  top base 1.3  twolevel 1.2  twolevel 1.3
============================ ============= ============= ============= =============
setup func SS                        +27.5         +27.0         +20.8         +17.1
setup func TT                       +174.0        +173.1        +165.1        +160.4
setup func FF                       +244.1        +244.3        +241.6        +239.0
hold func SS                         +36.9         +36.9         +30.0         +30.0
hold func TT                         +22.0         +22.0         +18.5         +18.5
hold func FF                         +10.3         +10.3         +11.8         +11.8
setup shift SS                     +5477.6       +5474.8       +5485.9       +5486.9
setup shift TT                     +5643.3       +5642.5       +5637.8       +5638.2
setup shift FF                     +5729.6       +5729.8       +5723.1       +5723.8
hold shift SS                        +36.9         +36.9         +30.0         +30.0
hold shift TT                        +22.0         +22.0         +18.5         +18.5
hold shift FF                        +10.3         +10.3         +11.8         +11.8
============================ ============= ============= ============= =============

The twolevel top's worst setup path is now ``rst_n`` into lane 0's
``rst_n`` pin (+17.1 ps, +24.0 ps in release 1.2). The port budgets count
from the register nearest the top registers' mean clock arrival, and that
register is now another of the same arrival (405.8 ps), whose clock path
shares less of the tree with lane 0's clock pin, so the path keeps less
reconvergence credit. The ``rt`` ports' slack is in run 15. The own checks
agree: flat timing met in both modes at SS and FF, and the port registers,
the flag flip-flops among them, lie within 28.7 ps (base) and 17.7 ps
(twolevel) of the mean at SS, 50 ps allowed.

DRC windows over the changed nets
---------------------------------

The sign-off's DRC draws 89 of the top's 442 windows of about 10 um. The
whole run, the release run and the recording run drew the same windows,
and further runs of the DRC alone with ``--seed`` 1 to 5, each with its own
``--out``, drew more (``make meco-drc-windows``; the lists are in
``runs/drc_windows/fbc_top_meco-base.txt`` and
``fbc_top_meco-twolevel.txt``). The seed runs were made on the work tree's
build of the same commit, whose DEF and GDS are byte-identical to the clean
build's. Every run judged 0 markers.

=========== ======================== ====== ==========================================================
revision    windows over the change  drawn  never drawn (column,row)
=========== ======================== ====== ==========================================================
base        48                       40     11,5 11,18 14,5 14,6 14,11 14,18 15,5 15,18
twolevel    53                       44     11,5 11,18 14,5 14,6 14,11 14,18 15,5 15,18 16,25
=========== ======================== ====== ==========================================================

The windows never drawn lie over the write-buffer memories (columns 14 and
15) and over the lanes' east edge (column 11), where the changed nets cross
on M4 to M7, and one at the die's north-east corner (16,25, twolevel). These
are the classes of window that the sample did not draw in run 8 either;
seeds 4 and 5 added 9 to 11 windows each over the whole die and one or none
over the change.

Hand-off
--------

``make handoff`` in the same checkout, pulled to commit 583deca, wrote the
four folders of release 1.3 in 10 minutes 57 seconds. Its first try, at
88a2c20, wrote every file and passed every pin comparison, and then
stopped because the manifest did not know the top's new
``pin_identity_release_1.2.txt``; 583deca added that name and nothing else.
All 24 pin comparisons passed: each level between the revisions, both
levels against release 1.1's pin lists, and the top against release 1.2's
final DEF, abstract and GDS. Every file of the lanes' folders has the
checksum that it had in run 14's hand-off. The top's ``spare_cells.csv``
names the use of the 28 spares that the change took. The constraints
resolved for the routed tops time as their source, with worst slacks of
+18.9 and +19.3 ps of setup and +11.3 and +11.9 ps of hold (base, twolevel),
in the hand-off's own extraction.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of commit 583deca with an empty ``HOME`` gave 35
passed and 0 failed in 7 minutes 7 seconds, with the new configuration's
``lock,design,bench`` checks in both revisions, the model tests, and the
cases of the net and DRC window checks. A fresh clone of ca3a8cc, which
names the release commit, gave the same 35 passed and 0 failed in 5 minutes
48 seconds.
