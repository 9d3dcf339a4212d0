Release 2.1.2: the AXI valids low from the first edge of reset
==============================================================

Release 2.1's top drove ``axi_awvalid`` and ``axi_wvalid`` high at edge
A + 1 of a reset that cut a write held by the slave, and ``axi_wlast`` with
W beat 1. AXI4 (A3.1.2, Reset) requires a master to drive AWVALID and
WVALID low during reset. Run 25 mended the write master, laid the top out
again on release 2.1's floorplan and signed off both levels of both
revisions. It also restored three checks that had been eased: the placed
check's constraints, the bars and corners of flat timing, and coverage and
mutants of the product in CI.

Cause and mend
--------------

The AW and W register slices of ``fbc_axi_write_master`` take their reset
from the master's ``rst_n``, which is the top's register of the port
(``axi_rst_n``). That register goes low just after edge A, and the slices'
valid flops clear at edge A + 1, so the ports fell only after A + 1. The
patch ``deep/axi_reset.patch`` gates both valids with that register::

  assign axi_awvalid = aw_slice_valid & rst_n;
  assign axi_wvalid = w_slice_valid & rst_n;

``axi_wlast`` is ``w_last & axi_wvalid`` and follows. The slices' reset
edges and every other output keep theirs. The other choice, resetting the
slices' valid flops from the raw port, would have put ``rst_n``'s 500 ps
input budget in front of two flops for no gain. The gate puts the reset
register's tree on the 450 ps output budget, the same path that
``axi_bready`` already had. On the routed tops at SS, timed by a copy of
the stage timing session (``flow/stage_timing.tcl``) that adds a figure for
each of these ports and was not kept, the outputs keep more than 120 ps:

============== ============ ============
port           base         twolevel
============== ============ ============
axi_awvalid    +146.5 ps    +121.9 ps
axi_wvalid     +133.4 ps    +157.4 ps
axi_wlast      +171.7 ps    +128.9 ps
axi_bready     +160.2 ps    +150.6 ps
============== ============ ============

The new AXI reset bench (``tests/deep/fbc_deep_axi_reset_tb.sv``) holds
AW, W beat 0 or W beat 1 with the slave not ready in nine directed resets
and sweeps 24 resets through live traffic, and requires the three outputs
low at A + 1 and at every later edge of the reset. On release 2.1's master
(``tests/cases/deep/axi_reset_unmended.patch``) it failed 57 times, every
time at A + 1 and never later, which is why the locked bench, which checks
from A + 2, never saw it::

  directed: CHECK FAILED edge 200: axi_awvalid high at A + 1 of reset 1 (AW held)
  directed: CHECK FAILED edge 1400: axi_wlast high at A + 1 of reset 7 (W beat 1 held)
  sweep: CHECK FAILED edge 444: axi_wvalid high at A + 1 of reset 3 (live traffic)
  AXI RESET FAIL

On release 2.1.2 it passes in both revisions (0.4 and 0.6 s under
Verilator). It runs as an extra bench of the top's sign-off, as an own
check of the release, and its bad case in CI. The proof at 32 slots
against release 2.0 takes the gate out of a copy of the master, checked to
differ in exactly those two lines, and was EQUIVALENT. The comparison bench
compares ports out of reset only, and passed unchanged.

Layout
------

The top was laid out again from synthesis with release 2.1's flow,
floorplan, outline, memories, pins and bumps, four threads a revision. The
netlist has 21,804 (base) and 21,699 (twolevel) cells of its own, against
21,698 and 21,701 in release 2.1. No stage failed and no ECO was needed.
The pins are release 2.1's exactly: ``make deep-pin-identity`` compared
each top's final DEF, abstract and GDS with release 2.1's pin lists
(``runs/pins/2.1-*``, written by ``make release-pins-2.1`` from a rebuild of
release 2.1 whose eight DEF and GDS matched ``runs/release_2.1.sha256``),
and with release 2.0's, and all 12 comparisons passed.

========================== ================= ================= ================= =================
figure (sign-off)          2.1.2 base        2.1.2 twolevel    2.1 base          2.1 twolevel
========================== ================= ================= ================= =================
setup at SS                +42.3 ps          +38.8 ps          +64.1 ps          +29.4 ps
hold                       +11.4 ps          +8.6 ps           +11.6 ps          +10.8 ps
cell area                  5,075 um2         5,080 um2         5,043 um2         4,970 um2
wire length                266,114 um        264,648 um        267,174 um        269,748 um
power, TT workload         84.20 mW          87.27 mW          84.08 mW          87.32 mW
========================== ================= ================= ================= =================

The figures moved by more than the sign-off's record allows (2% of the
period for slack, 2% elsewhere), so they were recorded again with
``signoff run --record --only size,placement,routing,power,slack,constrained,exceptions``
on the work build, after its whole runs had failed only ``record`` and
``levels`` (the lanes had no runs of their own yet).

Clean build
-----------

A clean checkout of commit f2bcfb0 beside the locked limits ran a plain
``make signoff`` from 09:18 to 11:51 (154 minutes, exit 0, four threads a
revision, beside the work build's own checks and, at the start, the
record runs). Its final DEF and GDS of both tops equal the work build's,
and the lanes match ``runs/release_2.0_lanes.sha256``::

  SIGNOFF PASS fbc_lane_hs-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fbc_top_deep-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS fbc_lane_hs-twolevel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fbc_top_deep-twolevel: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  lane budgets OPEN: 0 over, 3 over and listed open
  lane budgets OPEN: 0 over, 2 over and listed open

Every own check passed: scan shift (8 chains of 1,061 flops at the top),
reset, flat timing in its twelve sessions, port-register skew (28.5 and
37.0 ps at SS), the case that must miss a 60 ps bar, spare cells (30
islands, 18.1 and 18.3 um), SLVT share, the lanes' sums, the benches, the
proof at 32 slots, the frame-done check and the AXI reset bench, and the
20 pin comparisons. The stall figures are release 2.1's to the cycle:
cover 1,985 (together) and 1,983 cycles (staggered), a start of frame
waiting up to 581 cycles with ``qK_ready`` low up to 436 cycles after a
1,100-cycle stall, and gaps of 3,006 and 2,922 cycles. The lane budget
check reports OPEN for the minimum-side items of ``tb/pending``, now 1.2 to
2.4 ps (base) and 1.3 to 2.3 ps (twolevel) early; the twolevel top's share
of ``rst_n`` is 687.1 ps against 690 ps.

Flat timing, worst slack of the twelve sessions:

========== ================= ================= ================= =================
corner     base setup        base hold         twolevel setup    twolevel hold
========== ================= ================= ================= =================
SS         +18.0 ps          +24.2 ps          +24.5 ps          +27.7 ps
TT         +168.9 ps         +16.9 ps          +139.4 ps         +16.7 ps
FF         +212.2 ps         +10.8 ps          +189.6 ps         +10.5 ps
========== ================= ================= ================= =================

These are function mode; shift mode has the same hold and over 5.5 ns of
setup. The sign-off's mean clock arrival at the top's registers, which the
integration notes give as the insertion delays, is 400.3, 286.9 and 222.2
ps (base) and 445.9, 314.1 and 239.1 ps (twolevel) at SS, TT and FF. Static
drop is 1.37 and 1.45%.

The whole runs' mutation check ran the reserve and AXI reset benches as
extra benches and caught every drawn mutant but control mutant 94, bit 16
of the frame-done count (100% and 95% in both revisions).

Checks restored
---------------

The placed check read release 1.x's 1.0 ns constraints in every release
since 2.0, because its file name came from the design's name. It now
reads the file that its key names. ``make placed-constraint-cases`` (CI)
shows the grade's file passing on the base lane and two bad copies
failing, one on a port that the lane lacks
(``[WARNING STA-0366] port 'cw_last' not found``), one on 37
unconstrained endpoints. All four placed checks of the product passed with
the grade's files.

Flat timing failed an endpoint only below 0 ps and timed setup at SS and
hold at SS and FF. In the grade it now times both sides at every corner
against +10 and +6 ps; ``make flat-margin-case`` requires a miss at a
60 ps setup bar and missed in both revisions (188 and 730 endpoints under
the bar, worst +18.0 and +24.5 ps). The 1.0 GHz releases keep their four
sessions at 0 ps, which is what their specification states.

CI ran coverage and mutants only on release 1.0's and 1.1's tops. It now
runs them on ``fbc_top_deep`` and ``fbc_lane_hs`` in both revisions, with
the extra benches. ``.ci/run`` on a clean checkout of commit a39e5c0,
with an empty HOME, passed 52 steps with none failed in 21.4 minutes,
beside two record runs of the sign-off. The top's mutation checks took
about 12.5 minutes there, the longest steps of the run.

Hand-off and release run
------------------------

``make handoff`` on the clean build (25 minutes, exit 0, beside the release
runs) wrote the four ``build/handoff_deep`` folders of commit f2bcfb0,
clean. The hand-off constraints check and the manifest check passed, and
all 18 pin comparisons passed, among them the tops against release 2.1's
and release 2.0's pin lists. ``make release-sums-2.1.2`` wrote
``runs/release_2.1.2.sha256`` from the manifests; the lanes' four sums are
release 2.0's and 2.1's.

``signoff run --release`` on the four configurations of the clean build
gave SIGNOFF PASS, with the lock compared (lanes 27 and 28 minutes, tops
75 minutes each, three threads a run, side by side with the hand-off)::

  SIGNOFF PASS fbc_lane_hs-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fbc_lane_hs-twolevel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fbc_top_deep-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS fbc_top_deep-twolevel: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Excerpts are in ``runs/signoff/``.

Not run
-------

- ``make signoff-release-2.1``: its layouts were rebuilt to their sums in
  run 25 (for the pin lists), but its sign-off now fails the AXI reset bench
  and the record, whose rows are release 2.1.2's.
- ``make signoff-release-2.0``, ``signoff-release-1.3``,
  ``signoff-release-1.2`` and ``signoff-releases``: no stage key of those
  releases changed; their own checks now read the placed constraints by
  their key and, for 2.0, judge flat timing at the grade's bars, which was
  not run on release 2.0's layouts.
