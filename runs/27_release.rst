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

Not yet run at this point of the record.
