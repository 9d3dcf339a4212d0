ECO 1: error clear on the routed top
====================================

Release 1.1 adds ``ERROR_CLEAR`` (specification, Error clear) as a
functional ECO on the routed release 1.0 top of both revisions. The RTL
patch changes packet decode, status and the top, and no new flip-flop is
needed: the clear is a term on the D input of ``sts_error``. The stage
(``make eco-route``) synthesizes the patched RTL, copies the fan-in cone of
``sts_error`` from that netlist into a copy of the release 1.0 database,
sweeps the gates that then drive nothing, legalizes the new gates with every
cell of the release locked, repairs them alone and reroutes the touched
nets. The figures below are from the ECO sign-off runs of the build that
``make signoff`` made on a clean checkout (run 11).

Cone
----

``scripts/eco_cone.py`` follows the D input of ``sts_error`` back through
combinational gates to registers, macro pins and ports. In the patched
netlist that cone holds 205 cells in base and 209 in twolevel, and starts
at 151 register bits, ``sts_error`` itself among them. The next state is
``cause | (sts_error & ~clear)``, and most causes are logic of their own
units, not registers:

============================================ ====== ===================================================
start registers                              bits   used for
============================================ ====== ===================================================
tile counts of the segment assembly          48     dropped segment (open segments of each lane)
spare-slot valid and drained flags           8      dropped segment (the frame start is taken)
intake head: valid and tag                   16     dropped segment and clear
intake head: bit 0                           4      clear
word index, register address and pair bit    44     clear
outstanding counts, B ID and valid           23     B response with nothing outstanding
B response                                   2      B response other than OKAY
rotation flags                               4      broken rotation
unit reset and ``sts_error``                 2
============================================ ====== ===================================================

So the copy duplicates the drop and response logic that the release keeps
for its other loads, which is why it is about 200 cells and not the handful
that the clear alone needs. The release's gates computed the same terms in
the old merge of the ten causes into ``sts_error``.

Changes
-------

=================================== ============== ==============
figure (ECO sign-off, frozen)       base           twolevel
=================================== ============== ==============
cells copied from the cone          205            209
cells added (after repair)          202            206
cells removed                       13             15
cells moved or resized              0              0
nets routed again by the stage      376            383
nets new in the final layout        202            206
nets removed                        13             15
other nets whose wiring changed     194            183
cells placed more than 12 rows      4              11
from their start (up to)            (10.0 um)      (10.6 um)
=================================== ============== ==============

The stage routes again every net of a new cell (376 and 383: the new nets
and the release's nets that reach a new cell), and the router changed the
wiring of at least 20 and 6 further nets while it cleared its violations.
The net counts of the final layout come from ``scripts/net_changes.py``,
which compares the final DEF of the release 1.0 top with the ECO's, net by
net (run 11's build).

The repair resized 36 of the new gates in base and 45 in twolevel, rebuilt
8 of the cone's gates as 5 in base and 14 as 8 in twolevel, and added three
buffers in twolevel. The removed cells are the old merge of the causes into
the D input of ``sts_error`` and what fed only it, listed under ``except``
in the ECO's configuration with that reason:

- base: ``_27128_`` to ``_27137_`` (the merge, ten gates), ``rebuffer1559``,
  ``rebuffer1560`` and ``rebuffer1947`` (buffers of the release's timing
  repair on the merge's inputs);
- twolevel: ``_26207_``, ``_26209_`` to ``_26217_``, ``_24250_`` and
  ``_27211_`` (the merge and two gates that fed only it), ``rebuffer1533``,
  ``rebuffer1536`` and ``rebuffer1537``.

The frozen check passed with these lists: ports, pins, pin order, outline,
placement and clock tree are those of release 1.0, and the fill cells that
gave way to new gates are not counted by it. The ECO's goals (no cell moved
or resized, 195 to 220 cells added, 10 to 16 removed) were met.

First twolevel run
------------------

The first runs repaired the cone to 20 ps of setup margin on wires
estimated from placement. In twolevel the routed cone then missed by
5.6 ps at SS in the flow's own report::

  Startpoint: u_packet_decode.g_lane[0].u_intake.u_out.q[32]$_DFF_P_
  Endpoint: u_status.sts_error$_DFFE_PP_
       1    9.2  293.5  157.4 1261.8 ^ eco1_27146/Y (OAI22xp33_ASAP7_75t_SL)
                              -5.6   slack (VIOLATED)

The repair had estimated +46.8 ps for the same cone: the last gate lay
10 um from the register after legalization, and its routed wire was longer
than the estimate. With 80 ps of margin the repair sized up the cone's
last stages, and the routed cone met timing in both revisions.

Timing
------

Worst slack of the whole top in function mode, from the sign-off runs of
release 1.0 (run 9) and of the ECO:

=============== ============= ============= ============= =============
ps              base 1.0      base ECO      twolevel 1.0  twolevel ECO
=============== ============= ============= ============= =============
setup, SS       +37.1         +38.1         +70.9         +65.8
setup, TT       +167.8        +168.7        +229.3        +229.9
setup, FF       +239.4        +237.5        +277.1        +277.3
hold, SS        +26.9         +28.8         +28.2         +28.2
hold, TT        +18.3         +18.3         +17.3         +17.3
hold, FF        +9.5          +9.6          +7.3          +7.3
=============== ============= ============= ============= =============

The worst setup path of the base top is still the reset input into lane 0.
In twolevel the worst path went from 70.9 to 65.8 ps on the same endpoint,
``u_segment_assembly.g_lane[2].u_free_list.free_mask[26]``, from the tag
register of lane 2's intake, whose output now also drives the copied cone.
The cone's own path to ``sts_error``, timed flat on the views (a timing
session of run 10 outside the project's checks), has 87.2 ps of setup at SS in base
and 81.3 ps in twolevel (152.5 and 160.3 ps before) and 62.2 and 99.5 ps of
hold at FF (44.3 and 71.9 ps before).

Router and layout
-----------------

The detailed router closed the touched nets with 0 violations, after
passes with 43, 18, 9 and 2 violations in base and 35, 4 and 1 in
twolevel. Antenna checks
found no violation, so no repair ran. The sign-off's routing check found no
open, short or rule violation, and its DRC deck no marker outside the
classes that stock ASAP7 blocks break, on the same sample of windows as the
release runs. Static drop and power did not move (1.82% and 1.89% drop,
92.28 and 95.05 mW). The ECO stage takes about one minute for each revision
with four threads.

Not checked
-----------

The windows that the DRC sample never draws stay unchecked, as in release
1.0. The new gates' wires were extracted by the sign-off and the views
only, and no crosstalk analysis ran.
