Release 2.1 trial: the deep write buffer on a 200 um die, and the outline
=========================================================================

Release 2.1's RTL (``deep/rtl.patch`` over release 2.0's) was synthesized
and placed in both revisions at 0.909 ns on the widest die that the chip
floorplan allows, 200 x 258 um, with ``RELEASE=2.1`` and the committed flow
(``flow/floorplan_deep.py`` at commit ca8c809, column 84 um). The base
revision went on to global routing. The outline was then derived from the
measured placement by release 1.0's rule.

Synthesis
---------

================================ =========== =========== ===================
figure                           base        twolevel    release 2.0
================================ =========== =========== ===================
cells of the top's own           21,706      21,709      17,382 and 17,323
registers                        8,458       8,458       6,715
margin of the estimate at 909 ps 3 ps        2 ps        2 ps
================================ =========== =========== ===================

The specification planned about 23,000 cells, release 2.0's 17,400 and
about 5,000 for the 256-entry write queue and the second pair's free lists.
The trial gives 4,324 and 4,392 more cells than release 2.0, so the plan
stands. The largest fanouts are the queue's push data and entry enables,
256 register pins each (FLOW-045), which the layout buffers.

Placement and global routing on the 200 um die
----------------------------------------------

Pair 0 stood in release 2.0's place, mirrored with its pins to the east;
pair 1 stood 14 um east of it with its pins to the west, and the east ports
had 20.6 um east of pair 1. Both pairs kept release 2.0's rows (the
memories from 40 to 124 um and from 134 to 218 um), so the rows above, below
and between them were free of memories.

================================================ ============= =============
figure                                           base          twolevel
================================================ ============= =============
top's own placed cells, taps included            5,014.1 um2   5,023.6 um2
utilization over the core, lanes and memories in 68.2%         68.2%
SLVT share after placement                       1.7%          1.9%
chains                                           8 of 1,062    8 of 1,062
================================================ ============= =============

Global routing of the base revision (``5_1_grt``): 16 overflowing gcell
edges after the router's passes, 14.1% of the tracks used, M6 the fullest
layer at 25.3%. The tightest area (104% of what detailed routing fills) was
in the channel between the pairs at (154, 146) um, where pair 1's pins take
their wires; M4 had 8 of the 16 edges and M6 4. Stage timing as the
sign-off times it: setup +5.1 ps, the worst path ``rst_n`` into lane 0,
outputs +90.0 ps, hold +11.4 ps at FF.

The layout picture (below) shows where the top's cells went: the segment
assembly strip east of the lanes is full, large blocks of cells stand north
and south of the memories and a thinner band in the channel between the
pairs, and the 20 um east of pair 1 holds few cells.

.. image:: ../doc/images/fbc_top_deep-trial.png

The picture is the column east of the lanes on the base trial's placed DEF
(x from 100 to 200 um), drawn by ``flow/layout_image.tcl`` with
``IMAGE_AREA="100 0 200 258"`` and ``IMAGE_PIXELS=1100``, since on the
whole die the cells are too small to draw.

Outline
-------

The top column is sized as release 1.0 sized it: the top's own placed cells
at about half of the column area that the memories and their pin channels
leave free. With the twolevel figure, ``python3 flow/floorplan_deep.py
column 5023.6`` gives 65.2 um (65.6 um once pair 1's keep-out covers the gap
between its memories, see below), so the column is 66 um and the die 4 + 110
+ 66 + 2 = 182 um wide, 46,956 um2 against the locked 51,600. At 66 um the
top's own cells take 49% of what the memories leave free.

The narrower column leaves no room east of pair 1 for logic, and the
picture showed that none is needed there. Pair 1 therefore stands against
the core's east edge, and the channel between the pairs takes the rest: 17.5
um from pair 0's back to pair 1's pins. Two placements failed the spare
islands' 20 um rule before that (``FLW-0954``):

============================================ ===================================
arrangement at 182 um                        farthest point from a spare island
============================================ ===================================
pair 1 14 um from pair 0, 4.6 um east of it  28.4 um, in the strip east of pair 1
pair 1 against the east edge                 25.3 um, in the rows between pair 1's
                                             memories at the east edge
the same, with those rows kept out           18.3 um
============================================ ===================================

The gap between pair 1's memories is 6 um of rows that only a wire crosses,
so it is kept out with the pair (commit cf391f3).

First layout at 182 um
----------------------

Both revisions then ran to the final database and views on the 182 um die
(the first layout of run 22). Global routing overflowed 60 (base) and 37
(twolevel) gcell edges, all but a few on M6 over the memories, where only M6
runs east to west; detailed routing finished with 0 violations in both, and
antenna repair left none.

=================================== =========== ===========
figure, stage timing                base        twolevel
=================================== =========== ===========
setup at SS, final                  +64.1 ps    +31.5 ps
hold at FF, final                   +11.6 ps    +10.8 ps
hold at SS, final                   +23.4 ps    +27.8 ps
utilization over the core           74.9%       74.9%
global routing overflow             60 edges    37 edges
detailed routing violations         0           0
=================================== =========== ===========
