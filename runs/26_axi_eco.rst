Releases 1.3.1 and 2.0.1: the AXI valids gated on spare cells
=============================================================

Releases 1.3 and 2.0 held ``axi_awvalid`` and ``axi_wvalid`` high at edge
A + 1 of a reset that cut a write held by the slave, since their valids came
straight from the AW and W register slices, which the top's registered reset
clears only at A + 1. The AXI reset bench of release 2.1.2, run on each
release's own RTL at its period, failed 57 checks in each revision, all at
A + 1 (``make axi-eco-reset-cases-1.3.1``, ``make
axi-eco-reset-cases-2.0.1``). With ``axi_eco/rtl.patch``, which gates the
three outputs at the ports with the same reset register, it passes the nine
directed and 24 swept resets in both revisions of both releases.

The change is made on the spare islands of each release's routed top, with
only wires and vias changed (``flow/axi_eco.mk``). The build first checks the
start's final DEF and GDS against ``runs/release_1.3.sha256`` and
``runs/release_2.0.sha256``. Both matched in all eight files of each
release in this run's work build. The figures below are the work build's,
from the stage reports (flow) and the sign-off's record runs (sign-off).

Choice of island and reset net
------------------------------

Each port takes a NAND2x1 and an INVx1 where the reset net carries
``rst_n``, or an INVx1 and a NOR2x1 where it carries the inverted value.
The first trial took, for each port, the island and net of the reset
register's tree with the least new wire. On release 1.3.1's base top that
fed ``axi_awvalid`` from a net two inverters down the tree, and the flow's
stage report missed setup on the port:

::

   axi_rst_n$_DFF_P_/QN                        487.1
   rebuffer1546/Y (BUFx4, 25 loads)            615.8
   rebuffer2532/Y (INVx2, 7 loads)             734.4
   spare_17_nand2_1/Y                          784.3
   output537/Y                                 915.6
   axi_awvalid                                 929.0   required 858.2   slack -70.8 ps

The stage then estimated each candidate's arrival at the output buffer, the
later of the valid's and the reset net's arrival at the island at the slow
corner plus 2 ps a micron of new wire divided by the driver's strength, and
took the earliest. The second trial fed both W gates from the register's
own QN, which lies next to their island. That x1 output then drove 8.3 fF in
place of 3.0, and the tree's first inverter 28.2 fF in place of 12.0, so
every net of the tree arrived 80 ps later (QN 111.0 to 143.9 ps, the
inverter 39.7 to 86.7 ps) and ``axi_awvalid`` came out at +68.5 ps. The
stage now leaves the register's own output out of the candidates.

========================== ====== ======================= ========= ======================
top                        port   island, reset net       form      flow's slack at SS
========================== ====== ======================= ========= ======================
1.3.1 base                 AW     15, ``net538``          ``rst_n``  +125.2 ps
1.3.1 base                 W      9, ``net538``           ``rst_n``  +123.6, +127.6 ps
1.3.1 twolevel             AW     15, ``net2755``         inverted   +80.3 ps
1.3.1 twolevel             W      11, ``net552``          ``rst_n``  +175.6, +167.8 ps
2.0.1 base                 AW     17, ``net1521``         ``rst_n``  +11.6 ps
2.0.1 base                 W      11, ``net1520``         inverted   +64.1, +61.3 ps
2.0.1 twolevel             AW     17, ``net1547``         ``rst_n``  -38.2 ps
2.0.1 twolevel             W      11, ``net1547``         ``rst_n``  -8.3, -17.2 ps
========================== ====== ======================= ========= ======================

The flow's stage report times the ports against the reference register that
its final constraints picked, the latest of the top's. The sign-off times
them against the register nearest the mean arrival, as the stage timing of
the 1.1 GHz grade does, and there every port meets its budget (table
below). The twolevel top of release 2.0.1 is the tightest: its reset
register sits 31 um west of its tree's first inverter, so QN arrives at
548.6 ps, and that inverter already drives ``axi_bready`` 85 um to the
south before it reaches the AW island 100 um to the north. A repeater on
the island's BUFx2 or a second reset register on a spare flip-flop was not
tried. The W gates of each top share one
island. In each revision 12 or 14 nets changed, 5 or 6 of them opened and
rerouted, with 287 to 365 um of new wire.

Sign-off figures
----------------

Record runs of the sign-off (``--record``, every group but coverage,
mutants, gatesim, crossings, DRC and LVS) on the work build. Frozen,
equivalence against the patched RTL, and every other group run passed.

========================================= =============== =============== =============== ===============
figure                                    1.3.1 base      1.3.1 twolevel  2.0.1 base      2.0.1 twolevel
========================================= =============== =============== =============== ===============
setup at SS (release 1.3 or 2.0)          +27.0 (+27.0)   +17.1 (+17.1)   +54.9 (+65.2)   +11.6 (+30.7)
hold (release 1.3 or 2.0)                 +10.3 (+10.3)   +11.8 (+11.8)   +10.9 (+10.9)   +7.7 (+9.9)
``axi_awvalid`` at SS                     +175.2          +107.2          +54.9           +11.6
``axi_wvalid``, ``axi_wlast`` at SS       +176.2, +177.0  +205.3, +204.3  +108.6, +105.3  +41.5, +29.7
nets changed                              12              14              14              12
spare cells used by this change           6               6               6               6
========================================= =============== =============== =============== ===============

Slacks are in ps. The setup of the twolevel top of release 2.0.1 is its
``axi_awvalid``, 1.6 ps above the grade's +10 ps bar. Its hold of +7.7 ps is
on the feedthrough of ``q0_data[86]`` into lane 0 at FF, a path that the
change does not touch. Release 2.0's top has its worst hold on the same path
(+9.9 ps, timed again in this run with ``--only slack``), and its setup
slack on that path also moved by 2.2 ps (+361.5 to +359.3 ps). The sign-off
now takes another register as the ports' reference (nearest the mean clock
arrival), so every port budget of that top moved by about 2 ps.

.. figure:: ../doc/images/fbc_top_hs_axi-base_changed_nets.png

   The change's 14 nets alone on the east part of release 2.0.1's base top,
   over the write buffer's memories (``make axi-eco-nets-image
   RELEASE=2.0.1 REVISION=base``; the clean build of run 27 drew the same
   picture, byte for byte).
