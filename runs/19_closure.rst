Release 2.0 closure: both levels at 0.909 ns
============================================

The grade's lanes and tops, laid out from the grade's RTL (run 18) with the
lanes' budgets of run 17, in ``build/fbc_lane_hs-REV`` and
``build/fbc_top_hs-REV`` at commit eac12b7. The figures are the stage timing
(the stage's DEF timed as the sign-off times it, one corner a session); the
sign-off's own figures are in the release record (run 20).

Timing by stage
---------------

Worst setup at SS and hold at SS and FF, ps. ``4_cts`` is after the tree and
its repair, with wires estimated; ``5_1_grt`` is timed on the same estimates;
``5_2_route`` and ``6_final`` are extracted.

============== ======== ============== ============== ============== ==============
level          figure   4_cts          5_1_grt        5_2_route      6_final
============== ======== ============== ============== ============== ==============
lane base      setup    +8.8           +14.2          +24.6          +24.6
lane base      hold FF  +4.3           +10.8          +10.6          +10.6
lane twolevel  setup    +9.7           +12.9          +21.6          +21.6
lane twolevel  hold FF  +7.3           +10.9          +10.4          +10.4
top base       setup    +21.0          +18.3          +65.2          +65.2
top base       hold FF  +1.5           +10.2          +10.9          +10.9
top twolevel   setup    -1.1           -10.8          +30.7          +30.7
top twolevel   hold FF  +2.1           +9.9           +9.9           +9.9
============== ======== ============== ============== ============== ==============

Hold at SS was at least +24.0 from global routing on. The twolevel top's
misses before routing are ``axi_wready`` into the W slice (-10.8 at global
routing) and ``rst_n`` into lane 0 (-0.6), on estimated wires; after routing
they had +36.5 and +46.4 or more.

Closure by class
----------------

Cells of the final layouts by the step that placed them, and the flavour
shares of the standard cells, placed and final (``scripts/cell_classes.py``
on the placed and final DEF):

==================== ============ ============= ========== ============
class                lane base    lane twolevel top base   top twolevel
==================== ============ ============= ========== ============
logic                11,366       13,283        17,395     17,279
timing repair        540          758           1,292      1,289
hold buffers         710          718           942        970
clock tree           121          124           676        607
port buffers         244          244           1,153      1,152
spares               104          104           260        260
SLVT, placed / final 19.1 / 15.6% 23.7 / 16.3%  1.0 / 2.0% 1.3 / 1.8%
LVT, placed / final  17.4 / 17.0% 19.3 / 19.7%  6.4 / 7.0% 7.3 / 7.1%
==================== ============ ============= ========== ============

- Thresholds. Synthesis maps to the three flavours, and the flow's repair
  after placement and after the tree picks LVT and SLVT where paths need
  them. The lanes close on them: at most 16.3% SLVT (32% allowed). The
  tops, whose paths are short, keep 91% RVT.
- Sizes and buffers. Repair added 540 to 758 cells a lane and about 1,290
  a top.
- Hold. 710 to 718 hold buffers a lane and 942 to 970 a top, against 732
  to 743 and 2,237 to 2,485 in release 1.1 (run 12); chains are ordered by
  clock leaf after the tree, as in release 1.2.
- Power recovery. Release 1.2's stage, which swaps thresholds back on paths
  with slack after routing, stopped on its own guard on every level of the
  grade: it allows the worst path 0.5 ps, or 1 ps of its 18 ps margin, for
  the nets routed again. The twolevel top lost 2.6 ps with swaps at 18 ps,
  and 2.4, 2.4 and 1.0 ps with swaps kept off paths under 40, 60 and
  1,000 ps; the lanes, with the coded words' budget at 470 ps, went from
  18.3 to 17.2 ps (base) and from 8.2 to 7.6 ps (twolevel), in the flow's
  own timing. The swaps saved at most 7 uW of leakage a lane and 2.5 uW at
  a top, so the grade takes no recovery (``RECOVERY_LEVELS``); the power
  bounds hold without it (run 20).
- Last violations. None was left after routing at any level or corner, so
  no ECO stage was run on the routed databases.

Worst paths by cause, final
---------------------------

``scripts/path_causes.py`` on the final stage timing, worst slack of each
group (paths among the 40 worst):

============== ================= ================= ================ ================
group          lane base         lane twolevel     top base         top twolevel
============== ================= ================= ================ ================
ports          +45.0 (2)         --                +65.2 (21)       +30.7 (8)
reset input    +37.4 (1)         +37.9 (1)         +72.0 (8)        +46.4 (4)
clock skew     +24.6 (27)        +21.6 (12)        +100.3 (11)      +61.3 (28)
logic depth    +27.7 (10)        +32.6 (27)        --               --
============== ================= ================= ================ ================

The lanes' worst are still the coders' S4 to S5 and, in twolevel, S3 to S4
stages, 22 to 28 cells and about 800 ps of cells, with the capture clock 37
to 43 ps early; no multicycle path was needed. The reset input, worst at
the twolevel top of release 1.3, keeps +37.4 to +72.0 ps.

The lanes' budgets on the final tops
------------------------------------

``make lane-budgets`` on the final tops, in ps, against the lanes' budgets:

=========================== ========= ============= ========
lane ports                  base      twolevel      budget
=========================== ========= ============= ========
in_valid                    452.6     **520.2**     490
in_data, in_tag             478.5     521.0         530
in_ready (out)              406.5     416.3         430
rt_* (out)                  569.7     564.0         610
cw_valid, cw_data, cw_tag   308.7     369.9         470
cw_ready                    368.1     347.3         475
rst_n                       655.4     **690.7**     690
scan_en, scan_in            576.7     592.1         615
scan_out (out)              520.4     530.3         570
=========================== ========= ============= ========

On the twolevel top two shares pass the lane's budget: ``in_valid`` by 30.2
ps and ``rst_n`` by 0.7 ps. The lane's own check at its budget does not
cover those arrivals; the top's sign-off over the lanes' timing views and
flat timing across the levels time the whole paths, and both pass (run 20).
The lane budgets were taken from six earlier tops, and each new top placed
its west strip and reset repeaters a little differently; the twolevel top's
``in_valid`` share had been 457.6 to 481.1 ps on the trials.

``rt`` nets on M7
-----------------

The review of release 1.3 asked to keep the top's ``rt`` nets from the lanes
to the ports at or below M6 where timing allows. The router has no layer
range for single nets. A cut of 90% of M7's capacity over the east strip
at global routing, tried on trial B's base top, left 108 of its 808 ``rt``
nets with M7 in them, against 111 without it; the pieces are short jogs of
the detailed router near the write-buffer memories. The final tops have 175
(base) and 142 (twolevel) of their 812 ``rt`` nets with M7 in them, counting
the nets from the lanes' pins to the port buffers; this stays open.
