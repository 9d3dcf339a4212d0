Releases 1.3.1 and 2.0.1: clean build, hand-off and release runs
================================================================

Run 27 built releases 1.3.1 and 2.0.1 from an empty build folder, signed
off the lanes and the changed tops of both revisions, ran the project's own
checks, wrote the hand-off and its sums, and ran the sign-off at the
release bars. The change itself, its choices and its trials are run 26's
(Releases 1.3.1 and 2.0.1: the AXI valids gated on spare cells).

Clean build
-----------

``make signoff RELEASE=1.3.1`` and ``make signoff RELEASE=2.0.1`` ran side
by side on the work tree at commit d16a60b with an empty build folder,
three threads a revision, from 17:47 to 18:57 and 19:02 (70 and 75
minutes). The work tree's uncommitted changes were documents,
``runs/signoff.csv`` and ``tb/pending``, none of them an input of the
build. Each rebuilt releases 1.2, 1.3 and 2.0 from committed files, and
the starts of all four changed tops matched ``runs/release_1.3.sha256`` and
``runs/release_2.0.sha256`` in all eight files of each release before the
change was made. The change took the same islands and nets as in run 26,
and every figure of the whole runs equals run 26's record runs::

  SIGNOFF PASS fbc_lane_lp-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fbc_top_meco_axi-base: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS fbc_lane_lp-twolevel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL fbc_top_meco_axi-twolevel (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS fbc_lane_hs-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fbc_top_hs_axi-base: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS fbc_lane_hs-twolevel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fbc_top_hs_axi-twolevel: 31 passed; not applicable: antenna, rebuilt, faults

The one failure was the record of ``power_mw`` on release 1.3.1's twolevel
top: its row had been written in run 26 while the lanes of that revision
had no whole run of their own, so it held the top's power alone (15.892
mW against the measured 69.779 mW). ``signoff run --record --only
size,placement,routing,power,slack,constrained,exceptions`` on the same
build wrote it again (commit 94f90d3), and the release runs below compare
against it.

Both targets exited 2. Release 1.3.1's only cause was that record.
Release 2.0.1 had two. Flat timing of the twolevel top missed, as listed
in ``tb/pending``. The pin comparison of the two revisions also stopped on
the placed DEF of release 2.0's top, which a build of release 2.0.1 does
not make, before the release pin lists and the AXI reset cases had run.
Commit 4b3da92 leaves the top to ``axi-eco-pin-identity`` there, as release
1.3 already did. ``make pin-identity axi-eco-pin-identity
axi-eco-reset-cases RELEASE=2.0.1`` then passed (exit 0): 13 pin
comparisons, and the AXI reset bench passing on the patched RTL and
failing 57 checks on release 2.0's own in each revision.

Own checks
----------

========================================= =============== =============== =============== ===============
check                                     1.3.1 base      1.3.1 twolevel  2.0.1 base      2.0.1 twolevel
========================================= =============== =============== =============== ===============
scan shift, lane and top                  pass            pass            pass            pass
reset from an unknown start, lane and top pass            pass            pass            pass
flat setup at SS, function mode           +16.4 ps        +12.5 ps        +18.0 ps        **+0.5 ps**
flat hold at FF, function mode            +10.3 ps        +10.7 ps        +10.8 ps        +10.5 ps
flat timing bars                          0 ps            0 ps            +10, +6 ps      +10, +6 ps
port-register skew                        met             met             met             met
nets changed, exactly the change's list   12              14              14              12
spare cells used, left                    34, 226         34, 226         6, 254          6, 254
AXI reset bench, patched RTL              pass            pass            pass            pass
AXI reset bench, release's own RTL        57 fail         57 fail         57 fail         57 fail
========================================= =============== =============== =============== ===============

Flat timing of the 1.1 GHz grade times both modes at SS, TT and FF against
+10 ps setup and +6 ps hold; the 1.0 GHz grade times SS and FF against
0 ps, as its specification states. Every other session passed. Release
2.0.1's twolevel top misses the grade's setup bar on ``axi_awvalid`` alone,
by 9.5 ps, and stays open (README, Status).

Hand-off and release runs
-------------------------

``make handoff RELEASE=1.3.1`` and ``make handoff RELEASE=2.0.1`` ran side
by side on the clean build at commit 28e84bd, with a clean work tree, from
19:09 to 19:20 (two threads each, exit 0), beside the lanes' release runs.
They wrote the four folders of each release in ``build/handoff_axi`` and
``build/handoff_hs_axi``. The hand-off constraints timed as their sources
did in every session, and all pin comparisons passed: 30 for release 1.3.1
(the revisions, and the pins against releases 1.1, 1.2 and 1.3) and 18 for
release 2.0.1 (the revisions, and against releases 1.3 and 2.0). ``make
release-sums-1.3.1 RELEASE=1.3.1`` and ``make release-sums-2.0.1
RELEASE=2.0.1`` wrote ``runs/release_1.3.1.sha256`` and
``runs/release_2.0.1.sha256`` from the manifests of commit 28e84bd (clean),
and ``sha256sum --check`` of both against the build passed. The lanes'
sums equal those of releases 1.3 and 2.0.

``signoff run --release`` of the eight configurations on the same build,
four at a time with three threads each, gave SIGNOFF PASS with the lock
compared (lanes 19:06 to 19:17, tops 19:17 to 19:54)::

  SIGNOFF PASS fbc_lane_lp-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fbc_lane_lp-twolevel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fbc_lane_hs-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fbc_lane_hs-twolevel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fbc_top_meco_axi-base: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS fbc_top_meco_axi-twolevel: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS fbc_top_hs_axi-base: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS fbc_top_hs_axi-twolevel: 31 passed; not applicable: antenna, rebuilt, faults

The frozen table held every listed view and the layers V7, M8, V8 and M9
with no change, and the goals held no cell added, removed, moved or
resized, with 12 or 14 nets rerouted against at most 14. The mutation
checks left the known survivor, control mutant 94 (bit 16 of the
frame-done count), in every top. Excerpts are in ``runs/signoff/``.

CI
--

``.ci/run`` on a clean clone of commit 6ae5861, with an empty HOME, passed
58 steps with none failed in 794 s (20:09 to 20:23), beside the clean
rebuild below. Its new steps are the locked bench and the design and lock
groups of the four changed tops (``function-fbc_top_meco_axi-base`` and the
like), and ``axi-eco-reset-cases-1.3.1`` and ``axi-eco-reset-cases-2.0.1``,
which run the AXI reset bench on the RTL of each release in both
revisions: the patched RTL passed, and the release's own failed 57 checks
in each, every one at A + 1. The bench runs on RTL only, in CI and as an
extra bench of the whole runs' coverage and mutation checks, which CI does
not run for these configurations. The changed tops' netlists are tied to
the patched RTL by the sign-off's equivalence check, which passed in every
whole and release run.

Rebuild of release 1.3.1
------------------------

``make signoff-release-1.3.1`` on a clean clone of commit a1e0190 with an
empty build folder ran from 19:36 to 21:14 (98 minutes, two threads a
revision, beside the release runs and CI) and exited 0: the four whole runs
gave SIGNOFF PASS, every own check passed, the pin comparisons and the AXI
reset cases passed, and its eight final DEF and GDS matched
``runs/release_1.3.1.sha256``. ``make signoff-release-2.0.1`` was not run
on a clean clone: it fails on the listed flat-timing miss of the twolevel
top, and its layouts were checked against ``runs/release_2.0.1.sha256`` on
the clean build above.

Not run
-------

- ``make signoff-release-1.3`` and ``make signoff-release-2.0``: the
  clean build rebuilt both releases to their sums, but their own sign-off
  was not run again.
- ``make signoff-release-1.2``, ``make signoff-releases``,
  ``make signoff-release-2.1`` and ``make signoff-release-2.1.2``: runs 26
  and 27 changed none of their stage inputs, and the one change to the
  shared make rules (the levels of the revisions' pin comparison) applies
  only to releases 1.3.1 and 2.0.1.
