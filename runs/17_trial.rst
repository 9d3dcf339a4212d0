Release 2.0 trial: release 1.3's netlists at 0.909 ns
=====================================================

Before any RTL change, release 1.3's RTL was laid out at vclk 0.909 ns in
both revisions, to the routed stage, with the grade's flow
(``RELEASE=2.0`` with no timing patch, ``HS_PATCHES=``): release 1.2's
hooks, release 1.3's floorplans and pins, and the grade's constraints
(``constraints/fbc_top_hs.func.sdc``; the lanes' are below). Two trials
ran, each in a build folder of its own:

- trial A (``build/hs-trial``): both levels synthesized to 0.909 ns; the
  lanes with release 1.3's budgets in ps, the tops over release 1.3's lane
  views;
- trial B (``build/hs-trial2``): release 1.3's own netlists (the
  synthesized lane and top netlists are byte-identical to release 1.3's,
  ``cmp``), the lanes with the budgets derived from trial A, the tops over
  release 1.3's lane views.

Timing is the stage timing of the routed layout (``5_2_route``: routed,
before power recovery, filler and the final stage), with the sign-off's
method and the port budgets' reference register as below. Setup at SS,
hold at SS and FF, in ps.

Stage timing as the sign-off times it
-------------------------------------

From this release the flow's stage reports also time each stage's DEF at
each corner in a session of its own, in the timer that the sign-off runs
(``flow/stage_timing.tcl`` with ``flow/layout_session.tcl``): the DEF read
into a database of its own, the cuts given the kit's resistance, the wires
extracted with the kit's rules, and the level's constraints read after the
wires. The layout tool's own copy of the port-budget helper picks the
reference register by another method, so the flow's own figures differ.
Checked on release 1.3's twolevel top (``build/fbc_top_meco-twolevel``,
final DEF, 1.0 GHz constraints) against run 16's sign-off:

============================== =============== ============ ===============
figure                         sign-off run 16 stage timing layout tool
============================== =============== ============ ===============
reference register             segment_slot[2] same         --
setup, worst (rst_n to lane 0) +17.1           +17.1        --
``rt2_valid``                  +43.4           +43.4        +2.1
hold at SS                     +30.0           +30.0        --
============================== =============== ============ ===============

The layout tool's figure for ``rt2_valid`` is from a session with the slow
corner alone; with both corners loaded, as the stage report of release 1.3
was run, it gave +4.1.

Results
-------

====== ================= ====== ======= ======= ============ ======
trial  level             setup  hold SS hold FF placed util  cells
====== ================= ====== ======= ======= ============ ======
A      lane, base        -4.2   -31.5   -16.0   42.7%        13,755
A      lane, twolevel    -6.8   -36.5   -13.7   **48.6%**    15,577
A      top, base         +14.2  +30.6   +10.1   --           27,593
A      top, twolevel     +35.6  +27.7   +6.9    --           27,156
B      lane, base        +10.2  +27.7   +10.6   42.2%        13,537
B      lane, twolevel    +0.3   +29.3   +11.4   47.5%        15,557
B      top, base         +30.5  +30.4   +8.6    --           27,076
B      top, twolevel     +18.3  +29.2   +10.0   --           27,330
====== ================= ====== ======= ======= ============ ======

The twolevel lane of trial A placed at 48.6%, over the 48.0% bound (H4):
synthesis to 0.909 ns adds 71 um2 of cells (2,322.5 against 2,251.4 um2).
Release 1.3's netlist placed at 47.5%. The grade's lanes are therefore
synthesized to release 1.3's constraints (``LANE_SYNTH_SDC``), and the
layout closes 0.909 ns with thresholds; the top is synthesized to 0.909 ns.
Trial A's lane hold misses at SS and FF are on ``rst_n`` into the reset
register (-36.5 and -16.0): the flow's repair, which times the port against
the reference register that the layout tool's helper picks, left it; in
trial B's lanes it added two hold buffers there, and no hold miss was left.

Worst paths by cause
--------------------

``scripts/path_causes.py`` puts each of the 40 worst setup paths of a report
in the first group that fits: reset input, ports, memory access, clock skew
(the capture clock at least 40 ps before the launch clock), logic depth (15
cells or more), wire. Trial B, routed, worst slack of each group (paths in
the group):

================ ================= ================= ================ ================
group            lane, base        lane, twolevel    top, base        top, twolevel
================ ================= ================= ================ ================
ports            +10.2 (4)         +0.3 (4)          +30.5 (7)        +18.3 (10)
reset input      +25.9 (1)         +12.8 (1)         +46.1 (3)        +55.4 (2)
clock skew       +25.9 (13)        +20.0 (23)        +38.2 (30)       +45.7 (28)
logic depth      +16.5 (22)        +20.2 (12)        --               --
memory access    --                --                --               --
wire             --                --                --               --
================ ================= ================= ================ ================

- Ports. The lanes' worst are ``scan_in`` to the first flop of a chain in
  function mode (+0.3 to +10.2 ps with release 1.3's 700 ps budget; the
  derived 615 ps gives them 85 ps more). The tops' worst are ``qK_valid``
  into the lane (+18.3 to +30.5), then ``axi_wready`` into the W slice's
  clock gate (+33.8). The outputs, ``rtK_valid`` among them, had +64.1 to
  +75.2 at every routed trial top, against about -48 that release 1.3's +43.4 less 91 ps
  would give: laid out at 0.909 ns, the port path is sized for it, and the
  reference register differs.
- Reset input. In the lane the reset register already sits at its pin
  (about 3 um from it), behind one input buffer; its clock arrives 40 ps before
  the mean, and two hold buffers (80 ps) follow the input, since its input
  may change 0 ps after the mean. +12.8 in twolevel. At the top, ``rst_n``
  to the lanes had +40.5 to +56.1; against about -74 expected from release
  1.3 less 91 ps.
- Clock skew. The twolevel S3 to S4 paths of the two-level coder (32 cells,
  805 ps of cells, the capture clock 41 ps early) and, at the top, the write
  queue's head to address generation (21 cells, 766 ps, 68 ps early) and
  segment assembly's tile count to the write buffer's command address (19
  cells, 782 ps, 61 ps early).
- Logic depth. The base lane's S4 to S5 paths of the candidate coders (26
  to 31 cells, 807 to 814 ps of cells, 33 ps of skew), +16.5.
- Memory access and wire: no path among the 40 worst.

Trial A's groups were alike, with the reset input worst in the lanes (-4.2
and -6.8 against release 1.3's 800 ps budget).

The lanes' budgets at 0.909 ns
------------------------------

The lane's budgets count from the mean clock arrival at its registers, and
at the top the trees keep the lanes' registers at the top's mean. So each
budget is the top's share of the path across the lane's edge:
``flow/lane_budgets.tcl`` (``make lane-budgets``) measures, on a routed top,
the worst arrival at each lane input pin and, for each output pin, the
period less the time left after it, both from the mean arrival, at the slow
corner; at the fast corner the earliest arrival at the inputs. Worst of the
four routed trial tops (A and B, both revisions), in ps, and the budget
taken (rounded up to 5 ps with at least 5 ps to spare):

=========================== ======== ========= ====== ==============
lane ports                  measured 1.0 GHz   0.909  earliest at FF
=========================== ======== ========= ====== ==============
in_valid                    481.1    450       490    -5.7
in_data, in_tag             522.8    450       530    -3.0
in_ready (out)              421.7    460       430    --
rt_valid, rt_tag, rt_data   601.2    700       610    --
cw_valid, cw_data, cw_tag   463.4    650       470    --
cw_ready                    466.2    650       475    32.3
rst_n                       683.8    800       690    3.2
scan_en, scan_in            609.1    700       615    3.5
scan_out (out)              565.0    700       570    --
=========================== ======== ========= ====== ==============

The earliest arrivals are within 6 ps of the mean or later, so every input
keeps its minimum delay of 0. The ``rt`` figure was taken with the start of
frame still decoded in the top. The budgets are written in
``constraints/fbc_lane_hs.func.sdc`` and ``signoff/fbc_lane_hs.toml``.

The coded words' row was first 410 ps, from 402.3 measured on the trials.
The grade's first tops (commit 8d6e711, both levels laid out with these
budgets) took 463.4 ps (base) and 382.9 ps (twolevel) of the ``cw_tag`` and
``cw_valid`` paths, so the row became 470 ps and both levels were laid out
again; every other row held on those tops (the worst: ``rst_n`` 676.4,
``scan_in`` 609.1, ``rt_valid`` 579.0, ``in_data`` 476.5, ``cw_ready`` 432.0
and ``in_ready`` 407.6 ps). The final tops are measured again in the release
record.

What follows
------------

- Ports, ``rt``: the start-of-frame decode leaves the top's port path (plan
  row "the ``rt`` ports"), as the RTL change of release 2.0.
- Reset input: the lane's register stays at its pin, and the lane's budget
  is derived from the top's measured path; no register moves, so every
  reset edge is kept (H2).
- Clock skew and logic depth: closed in the layout with thresholds; no path
  of the two groups lies between stages that load on different cycles, so
  no multicycle path is allowed (H1).
- Utilization: the lanes synthesized to release 1.3's constraints (H4).
