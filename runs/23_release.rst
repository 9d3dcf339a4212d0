Release 2.1: closure of the 182 um top and the clean build
=========================================================

Run 22 laid out release 2.1's top on the 182 x 258 um outline of run 21 in
both revisions, on a work build, and run 23 rebuilt it from a clean
checkout of commit 88482e4 with ``make signoff RELEASE=2.1`` (72 minutes,
four threads a revision). Run 23's final layouts gave the same figures as
run 22's sign-off record (setup, hold, power, cells, area and wire length
equal to the last digit of ``runs/signoff.csv``), so the figures below are
run 23's.

Closure (run 22)
----------------

The first twolevel layout gave the top a share of 515.7 ps of the lanes'
``in_valid`` budget of 490 ps. The layout tool's port reference saw a hold
miss on the quadrant streams' nets into the lanes, which the sign-off's
timer does not see, and its hold repair buffered those feedthroughs. The
clock tree stage now keeps hold repair off the 404 quadrant nets into the
lanes (``flow/clock_tree_prepare_deep.tcl``).

=============================== ============ ============ ============
figure, twolevel top            before       after        limit
=============================== ============ ============ ============
share of ``in_valid``           515.7 ps     483.8 ps     490 ps
setup at SS                     +31.5 ps     +29.4 ps     +10 ps
hold at FF                      +10.8 ps     +10.8 ps     +6 ps
=============================== ============ ============ ============

The base top was not changed by the hook (its layout and sums stayed the
same).

Clean build (run 23)
--------------------

=========================================== =========== =========== =========
figure                                      base        twolevel    limit
=========================================== =========== =========== =========
setup at SS, top                            +64.1 ps    +29.4 ps    +10 ps
hold, every corner and mode, top            +11.6 ps    +10.8 ps    +6 ps
flat setup at SS                            +18.0 ps    +24.1 ps    +10 ps
flat hold at FF                             +10.8 ps    +10.5 ps    +6 ps
port-register skew at SS, flat              41.7 ps     37.8 ps     45.5 ps
insertion at SS, mean over registers        407.8 ps    453.6 ps    --
power of the top with its lanes, TT         84.08 mW    87.32 mW    89.57, 93.22 mW
static drop                                 1.37%       1.45%       2.2%
=========================================== =========== =========== =========

Lines from the run's log::

  SIGNOFF PASS fbc_lane_hs-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fbc_top_deep-base: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS fbc_lane_hs-twolevel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fbc_top_deep-twolevel: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  lane budgets OPEN: 0 over, 3 over and listed open
  chain 23:  1061 flops, inverting, pass

The own checks passed in both revisions (scan shift, reset, flat timing,
port skew, spare cells, SLVT share, the lanes' sums against release 2.0's,
the benches, the proof at 32 slots). The lane budget check reports OPEN for
the three minimum-side items listed in ``tb/pending``.

The build's last step, the pin comparison with release 2.0, failed on the
supply pins: the wider die carries two more M9 stripes of VDD and of VSS.
The comparison now accepts stripes added past release 2.0's east edge with
release 2.0's stripes in place (commit a094af4, three new cases in ``make
east-pin-cases``), and ``make deep-pin-identity`` then passed for the DEF,
LEF and GDS of both revisions on the same build. Nothing of the layout
changed.

A clean checkout of the same commit ran ``make signoff-release-2.0`` beside
it (56 minutes): release 2.0's eight final DEF and GDS matched
``runs/release_2.0.sha256``.

Release runs
------------

``signoff run --release`` of the four configurations on run 23's build at
commit a094af4 (three threads each, side by side) gave SIGNOFF PASS in all
four; see the excerpts in ``runs/signoff/``::

  SIGNOFF PASS fbc_lane_hs-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fbc_lane_hs-twolevel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fbc_top_deep-base: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS fbc_top_deep-twolevel: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

That checkout had no locked limits beside it, so the lock check was not
applicable there. A checkout of the same commit beside the locked limits,
on the same build, then ran ``signoff run --only lock`` for the four
configurations, and each passed (3 of 3 items). The mutation check of the
tops passed with two survivors: the reserve free list's bit 25 (all) and
bit 16 of the frame-done count (control), the latter known since release
1.0.

``.ci/run`` on a clean checkout of commit 550a17d passed 48 steps with none
failed (19.5 minutes, beside the release runs).

Not done
--------

- ``make handoff RELEASE=2.1`` was not run.
- The surviving mutant of the reserve free list (bit 25) has no bench that
  catches it.
- The insertion delay at TT was not measured.
