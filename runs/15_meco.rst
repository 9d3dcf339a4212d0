Release 1.3: the rt hold on spare cells
=======================================

Release 1.3 holds each ``rtK_valid`` low until quadrant K's first
start-of-frame tile after reset. It is made on the spare islands of release
1.2's routed top in both revisions, with only wires and vias changed. The
stage (``flow/meco.mk``) rebuilds release 1.2 from committed files, checks
its lanes' and top's final DEF and GDS against ``runs/release_1.2.sha256``,
maps the change netlist ``meco/change.v`` onto one island a quadrant
(``flow/meco_edit.tcl``), routes only the touched nets with every other net
held as special shapes (``flow/meco_route.tcl``), splices their wiring into
the patched DEF (``scripts/def_splice.py``) and builds the database, GDS and
views from it. The sign-off figures below come from the clean build of
commit a20ce29 in run 16, whose layouts of the changed top are
byte-identical to those of the work tree in which the trials ran.

Change netlist and polarity
---------------------------

Each quadrant takes six gates and the flip-flop of one island: an INVx1 on
the lane's ``rt_valid``, a NOR2x1 for kind 0, a NAND2x1 for the
start-of-frame tile, the AOI22x1 that gives the held valid to the existing
output buffer, an INVx1 and the OAI22x1 for the flag's D with the clear from
the ready reset register's QN. The tag path is three gates deep, the least
that these cell types allow, since ``rtK_valid`` falls with tag bits 0 and 1
and rises with bit 2. The late decode takes the AOI22's A1 input.

The sign-off's equivalence was tried first on both stored polarities, with
all four quadrants mapped and no wire routed: the flag stored as the RTL
holds it (QN the inverted flag, 7 cells a quadrant) and stored inverted (QN
the flag, 7 cells). Both passed in 35 and 36 s (runs ``try-m6-same`` and
``try-m6-inv`` on the base top). The RTL's polarity was kept, since it needs
no inverter on the reset and the tag path is as deep either way.

Island choice
-------------

The stage times the spare flip-flops' clock pins on release 1.2's final
netlist and slow parasitics and ranks the islands of each quadrant. The
first ranking (the flip-flop within 25 ps of the top registers' mean
arrival, then the least detour of ``rt_valid``) took islands 18, 14, 8 and
4, on the lanes' side of the write-buffer memories. In the stage report of
the twolevel top, timed with the flow's final constraints, ``rt2_valid``
then had +0.6 ps. The held valid runs from an x1 AOI22 to the output buffer
30 um away, so the second ranking took the shortest wire on the tag path,
which put every quadrant on the east column (19, 15, 9 and 5) and gave
+18.5 ps there. The sign-off then failed the slew of the OAI22 in twolevel
island 5::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 5 pins over; worst spare_5_oai22_1/A1 0.347 ns (at most 0.32)

The ready reset register's x1 scan output drove 78 um to it. Islands more
than 60 um from that register now come last, which returned both
revisions to islands 18, 14, 8 and 4, with the AOI22 inputs reordered. The
ranking of the twolevel top (base alike):

======== ======= ========= ======== ========= =========== =========
quadrant island  arrival   offset   reset um  tag wire um detour um
======== ======= ========= ======== ========= =========== =========
0        18      407.0 ps  3.6 ps   42.0      32.6        16.2
1        14      405.1 ps  1.7 ps   55.1      34.3        10.3
2        8       409.8 ps  6.4 ps   42.1      36.4        13.6
3        4       405.9 ps  2.6 ps   53.2      37.1        13.6
======== ======= ========= ======== ========= =========== =========

The mean arrival at the top's 6,731 registers is 403.3 ps (twolevel) and
353.6 ps (base) at SS. Each revision uses 28 of its 260 spare cells and
leaves 232.

Routing and held wires
----------------------

The route session holds 22,440 nets (twolevel 22,093) as 495,840 special
shapes (491,435) and routes the 56 touched nets, 1,012 um of wire (1,154 um),
in a few seconds, with no violation at the end and no wiring fault. Three ways of routing were tried on the base top, all
with the first island ranking:

=============================== ===== ===== ===== ===== ===== ===== =====
shapes removed or added         M2    M3    M4    M5    M6    M7    masks
=============================== ===== ===== ===== ===== ===== ===== =====
every touched net rerouted,     611   579   592   542   166   9     13
M2 to M6
nets that only gain pins keep   515   418   401   292   92    9     13
their wires, M2 to M6
kept wires, M2 to M7            518   418   317   178   69    15    13
=============================== ===== ===== ===== ===== ===== ===== =====

Three tag nets of the base top of release 1.2 (the lane nets of
``rt1_tag[1]``, ``rt2_tag[1]`` and ``rt2_tag[2]``) ran on M7, and the router routes anew any
net with wire above its top layer, so removing or moving those wires
changes M7 and V6 in every way tried. The stage keeps the wires of the 20
nets that only gain pins and routes on M2 to M7, which changes the fewest
shapes. The lanes' ``rt_tag[1]`` and ``rt_tag[3]`` pins are on M6, so M6 and
V5 change in any case.

Net check
---------

``make meco-net-changes`` compares each final DEF with release 1.2's. In
both revisions exactly the change's 56 nets differ: 24 new, 12 that lost a
pin (four lane ``rt_valid`` nets and the islands' tie nets) and 20 that
gained pins (three tag nets, the ready reset's QN and the flip-flop's scan
output a quadrant). Components, pins, rows and special nets are unchanged.
Wires and vias changed on M1 to M7 and V1 to V6, 13 masks; V7, M8, V8 and
M9 are unchanged, and the sign-off's frozen check holds them
(``nets_rerouted`` 56 in both revisions).

Shapes removed or added on each layer, a via counted on its cut and both
metal layers:

============ ====== ====== ====== ====== ====== ====== ======
revision     M1/V1  M2     M3     M4     M5     M6     M7
============ ====== ====== ====== ====== ====== ====== ======
base         175    540    447    312    162    66     15
twolevel     175    546    423    286    151    62     9
============ ====== ====== ====== ====== ====== ====== ======

The check was seen to fail on its bad cases (``make net-changes-cases``):
an unlisted net rewired, a listed net unchanged, a connection moved with
identical wiring, a moved component, a via on a frozen layer, an unknown
via and a truncated file.

Timing of the rt ports
----------------------

Sign-off slack of the ``rtK_valid`` ports in function mode, release 1.2
from run 14's whole runs and release 1.3 from run 16's release runs:

======== ======== ============ ============ ============ ============
revision port     setup SS 1.2 setup SS 1.3 hold FF 1.2  hold FF 1.3
======== ======== ============ ============ ============ ============
base     rt0      242.5 ps     92.6 ps      87.2 ps      96.6 ps
base     rt1      247.1 ps     90.8 ps      81.2 ps      104.2 ps
base     rt2      237.2 ps     85.4 ps      85.9 ps      93.2 ps
base     rt3      228.0 ps     77.0 ps      92.9 ps      92.6 ps
twolevel rt0      223.3 ps     66.3 ps      90.8 ps      95.2 ps
twolevel rt1      218.6 ps     52.8 ps      92.7 ps      94.5 ps
twolevel rt2      211.2 ps     43.4 ps      96.2 ps      95.9 ps
twolevel rt3      208.1 ps     49.4 ps      97.6 ps      97.0 ps
======== ======== ============ ============ ============ ============

The worst path now starts at the lane's ``rt_tag[0]``, whose clock-to-output
is about 40 ps later than ``rt_valid``'s, and passes the NOR2, NAND2 and
AOI22 to the output buffer. The tag ports lost at most 12 ps (base 190.6 to
180.8 ps, twolevel 163.6 to 154.0 ps at SS). The hold paths now start at the
flag flip-flops. The flow's own stage report, which times the ports against
the reference register that the flow's final constraints picked, gives the
twolevel ``rt2_valid`` +4.1 ps (release 1.2: +19.1 ps on another path); the
sign-off, the flat timing check and the hand-off constraints judge the
ports against the registers' mean arrival.

What failed or is left
----------------------

- The twolevel slew miss of the second ranking, above; the stage now
  bounds the reset register's reach.
- M7 and V6 change in every way of routing that was tried, so the change
  costs 13 masks, not the 11 that a route below M7 would have needed.
- The DRC sample has not drawn every window over the changed nets (run 16).
