Power recovery and spare cells
==============================

Release 1.2 was built up one change at a time on release 1.1's function,
each change a commit, and each commit built in a checkout of its own from
an empty build folder: both lanes to GDS and the base top to GDS, then the
sign-off's power check alone on each (``signoff run ... --only power``).
The changes came in the order of the power table of run 12, whose largest
row was the memories' clock pins. Power is on the sustained workload at TT
as the sign-off reports it. The top's figure is its own cells and memories;
with its lanes it adds four times the lane's figure, as the sign-off does.

============================== ========== ============ ========== ============
step (commit)                  lane base  lane twolev  top base   top base with
                               (mW)       (mW)         own (mW)   lanes (mW)
============================== ========== ============ ========== ============
release 1.1 (run 12)           18.456     19.177       18.454     92.28
memory clock gates (a6c1b03)   12.794     13.474       15.661     66.84
chains by leaf (758f045)       12.766     13.484       15.596     66.66
spare cells (df9c669)          12.832     13.540       15.673     67.00
recovery (4115476)             12.785     13.472       15.609     66.75
============================== ========== ============ ========== ============

The memories' clock gates gave nearly all of the gain: the lane's macro
group fell from 14.07 to 8.44 mW and the top's from 13.72 to 10.89 mW,
because each register file's write and read clocks and each RAM's clock
now run only on the cycles that use them. The chain order changed power by
0.03 mW; the spares added 0.07 mW, mostly in the clock group (0.75 to
0.79 mW in the base lane), since the tree gives the spare flops leaves of
their own. Recovery took leakage under release 1.1's.

============================== =========== ============ ===========
leakage at TT (mW)             lane base   lane twolev  top base own
============================== =========== ============ ===========
release 1.1 (run 12)           0.2701      0.2783       0.2651
memory clock gates             0.2692      0.2741       0.2648
chains by leaf                 0.2690      0.2743       0.2666
spare cells                    0.2714      0.2754       0.2652
recovery                       0.2640      0.2675       0.2624
============================== =========== ============ ===========

Hold buffers
------------

``scripts/hold_buffers.py`` on each step's final netlist, as scan shift,
function and memory inputs, then the total:

============================== ====================== ====================== ======================
step                           lane base              lane twolevel          top base
============================== ====================== ====================== ======================
release 1.1 (run 12)           184, 489, 59: 732      194, 313, 236: 743     1,775, 445, 11: 2,237
memory clock gates             145, 461, 41: 651      215, 504, 87: 806      1,880, 945, 0: 2,826
chains by leaf                 19, 455, 22: 496       29, 534, 101: 665      277, 1,244, 0: 1,534
spare cells                    29, 506, 25: 561       35, 433, 103: 571      162, 1,124, 0: 1,537
recovery                       29, 506, 25: 561       35, 433, 103: 571      279, 611, 0: 899
============================== ====================== ====================== ======================

Ordering the chains by clock leaf after the tree cut the buffers on shift
paths by 85 to 90% at each level. The leaf changes along the chains fell
from 871 to 79 in the base lane and from 5,303 to 477 at the top, on the
same placement. The top's function buffers move from build to build by
several hundred, since each step builds the lanes again and the top's
placement follows their views; the recovery step adds or removes no
buffer, and its top differs from the one before only through that.

Memory clock gates in the tree
------------------------------

Behind its gate the memory's clock came later, and its 50 ps input hold
time then took more delay cells. Trials at the tree on the base lane, from
the working tree between commits a6c1b03 and 758f045:

====================================================== ============= ====================
gate clocked from                                      hold buffers  register mean, SS
                                                       at the tree   at the tree
====================================================== ============= ====================
release 1.1 (memory on a buffer one stage above)       552           179.6 ps
a buffer one stage above the nearest leaf driver        982           186.4 ps
a buffer two stages above                              628           189.3 ps
the net two stages above, no buffer                    457           189.1 ps
a buffer three stages above (the lane's root)          463           221.9 ps
the net three stages above, no buffer                  320           220.4 ps
====================================================== ============= ====================

Three stages with a buffer, the committed choice, reach the lane's root and
clock the lane's registers 35 ps later at SS after routing (204.7 against
169.7 ps). The net two stages above without a buffer kept the lane at
176.3 ps, but with those lanes the top's tree grew from 674 to 944 buffers
and clocked the top's registers at 424.4 ps after routing, 48 ps later than
release 1.1's 376.7 ps, while the committed choice gave 353.8 ps. The
committed choice was kept, because the top's latency is the one the chip's
tree is set for.

The top's clock trunk
---------------------

A trunk of eight BUFx4f from the clock port, with every sink of the top
below it (commit 9d39318), was judged at the tree against commit 4115476 on
the base top. The builder still balanced every branch below the trunk and
delayed the lanes to match: 656 clock buffers and the trunk's 8 against
674, the registers' mean at SS 508.6 ps against 367.7 ps, and 1,675 hold
buffers against 140. The delay that meets the lanes' latency lies in the
levels that the top's own gates and registers need, so there were no
delaying branches for a trunk to replace, and the trunk was taken out
(commit 5319322).

The tree builder's option to clone clock gates by their flops was tried on
the base lane: it cloned none, and the final DEF was the same byte for
byte. The gates were already placed among their flops by the placer. The
leaf drivers are sized by the builder to their loads.

Recovery at the top
-------------------

On a base top built during the trials the recovery stage swapped 481 cells
and the repair then resized 2,862 cells on paths 10 ps over the 18 ps
margin and routed 5,469 nets again. After the new route setup read 14.7 ps
and the stage stopped without writing a database, as it must. Resizing was
then kept to paths 30 ps over the margin (commit 1def059); the same top
ended at 22.3 ps.
