Suwon-FBC integration notes
===========================

One ``fbc_top`` is placed per chip. It sits between the picture-quality
engine, which abuts its west edge, and the motion engine and the memory NoC,
which lie across a channel to the east. The hand-off for each revision holds
the routed database, GDS, LEF, Liberty for each corner, the netlist, SPEF and
SDC of both levels. Pin positions are the same in both revisions, at both
levels.

Clock and reset
---------------

``vclk`` runs at 1.0 GHz in function and at 100 MHz during scan shift. The
block has no other clock and no asynchronous crossing.

``rst_n`` is synchronous and active low, and must meet a 500 ps input budget
against ``vclk``. The block registers it once at each level, so it enters
reset one cycle after ``rst_n`` is sampled low and every port can take a
transfer from the second edge after ``rst_n`` is sampled high (see the
interface description, Reset).

``rst_n`` is also the reset of the AXI4 write port. A reset can cut a burst
after its address and part of its data have been sent, so the NoC's port
must be reset by the same signal in the same cycle. Otherwise the NoC pairs
the next burst's first beat with the cut burst, and every later burst is one
beat off.

Memory and programming
----------------------

Each quadrant writes three planes, one per component, of 64-byte segments.
The configuration arrives in the quadrant's own stream, ahead of the start of
frame it is meant for (registers in the specification, Configuration). The
usual sequence for a quadrant is one beat with ``BASE0_LO`` and ``BASE0_HI``,
one for each other plane, one with ``LINE_PITCH`` and ``FRAME_SEGMENTS``,
and then the frame's first tile with the start-of-frame bit. Settings become
active at that tile and hold for the whole frame, so a source may send the
next frame's configuration at any time during the current one.

Segments of one plane are written in stream order. Writes of different
quadrants and planes interleave freely on the port, with the quadrant number
on ``axi_awid``. ``sts_frame_done[k]`` is a level that rises when every write
of quadrant k's frame has been answered and falls at its next start of frame.
``sts_error`` is sticky until reset.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers. Inputs
are driven by a ``BUFx4_ASAP7_75t_L`` and outputs carry 5 fF, or 10 fF on the
reconstructed tiles, status and AXI ports.

====================================== ============= ==============
ports                                  input delay   output delay
====================================== ============= ==============
``qK_valid``, ``qK_data``, ``qK_tag``  400 ps        --
``qK_ready``                           --            400 ps
``rtK_*``, ``sts_*``                   --            500 ps
``axi_*``                              450 ps        450 ps
``rst_n``                              500 ps        --
``scan_*``                             40% of period  40% of period
====================================== ============= ==============

Power
-----

The block has one supply, VDD, and its ground, VSS. The top's M8 and M9 mesh
is fed at the chip's bumps, which are assumed to alternate VDD and VSS on a
40 um grid, each a 16 um pad over a pair of M9 straps. The sign-off analysis
of static drop uses these points as its sources. The drop within the block
is held to 2.2% of the supply at the top and 0.8% in each lane, so that the
chip's own share of the 3% budget is not used.

Test
----

All flip-flops are on 24 scan chains, four in each lane and eight of the
top's own. ``scan_en`` also enables every clock gate, so the clock reaches all
flops during shift. ``scan_en`` is timed as a static signal, so it must be stable
for one shift period (10 ns) before the first capture or shift edge that
follows a change.
