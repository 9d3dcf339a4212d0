Suwon-FBC integration notes
===========================

One ``fbc_top`` is placed per chip. It sits between the picture-quality
engine, which abuts its west edge, and the motion engine and the memory NoC,
which lie across a channel to the east. Each revision is handed off as the
views of both levels, listed under Hand-off. Pin positions are the same in
both revisions, at both levels.

The block comes in two speed grades. Release 2.0 is the 1.1 GHz grade, with
release 1.3's function, ports and pins at the top and both levels laid out
again (The 1.1 GHz grade (release 2.0)). Release 1.3 is the 1.0 GHz grade,
and the other sections describe it and give its figures. Releases 1.3.1 and
2.0.1 replace them as the products of the two grades, with the AXI valids
low from the first edge of reset, made on the spare cells of their routed
tops (Releases 1.3.1 and 2.0.1). Release 2.1 is a derivative of the 1.1 GHz grade with a write
buffer of twice the depth on a top widened to the east, over release 2.0's
lanes (The deep write buffer derivative (release 2.1)). Release 2.1.2
replaces it, with the AXI valids low from the first edge of reset and the
top laid out again (Release 2.1.2).

Release 1.3's top is the routed top of release 1.2, changed on its spare
cells so that each quadrant's reconstructed tiles are held until its first
start of frame after reset (Reconstructed tiles). The change kept the ports,
pins, outline, cells and clock tree of release 1.2 and changed only wires
and vias. The lanes are those of release 1.2. Release 1.2 laid out both
levels of release 1.1 again for power, and release 1.1 added the error clear
(Memory and programming) as an ECO on the routed top of release 1.0.

Clock and reset
---------------

``vclk`` runs at 1.0 GHz in function (1.1 GHz in releases 2.0 to 2.1.2) and at
100 MHz during scan shift. The block has no other clock and no asynchronous
crossing.

``rst_n`` is synchronous and active low. The port drives the top's own reset
registers and the ``rst_n`` pin of every lane, and each level registers it
once, so every unit enters and leaves reset at the same edges. Let A be the
first edge at which ``rst_n`` is sampled low and R the first at which it is
sampled high again. Registers are reset at edges A + 1 to R, the ready
outputs are low from just after A until just after R, and every port can
take a transfer from edge R + 1 (see the interface description, Reset).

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
and then the frame's first tile with the start-of-frame bit. Settings other
than ``LANE_CTRL`` become active at that tile and hold for the whole frame,
so a source may send the next frame's configuration at any time during the
current one. ``LANE_CTRL`` acts from the next tile of the stream.

Segments of one plane are written in stream order. Writes of different
quadrants and planes interleave freely on the port, with the quadrant number
on ``axi_awid``. ``sts_frame_done[k]`` is a level that rises when 3 x ``FRAME_SEGMENTS``
writes of quadrant k have been answered since its last start of frame, and
falls at its next start of frame.
``sts_error`` is sticky. In release 1.0 only a reset clears it. In release
1.1 a configuration beat of any quadrant that writes 1 to ``ERROR_CLEAR``
(address 0x01, see the specification, Error clear) clears it without a
reset, so the AXI port and the other quadrants go on undisturbed.

The clear acts inside the top when it takes the beat's value word, which is
12 edges after the beat is accepted at the quadrant port when the lane is
idle (13 when the value is the second register of a pair), and later behind
queued tiles or a waiting start of frame. A cause in
the same quadrant's stream is ordered with the clear. A B response, or a
cause from another quadrant, that comes between the beat and the clear
acting may be lost. To clear without losing an error, send the clear while
every quadrant's ``sts_frame_done`` is high, so that no write of a frame is
outstanding, send no tile on any quadrant until the flag has been read, and
read ``sts_error`` 14 cycles after the beat. A clear sent during traffic
covers only the causes that come after it has acted, and a 1 read after
that point is a new error.

Reconstructed tiles
-------------------

Each quadrant's tiles come back on ``rtK_valid``, ``rtK_data`` and
``rtK_tag``, one cycle a tile and without backpressure, so the motion engine
can count its line-locked schedule from the first ``rtK_valid`` after reset.
In release 1.3 that is quadrant K's first start-of-frame tile, because the
top holds ``rtK_valid`` low for the tiles that the stream carries before it.
Releases 1.0 to 1.2 raise ``rtK_valid`` for those tiles too, so a stream
that starts in mid-frame after a reset shifts the schedule for that frame.
The start-of-frame tile and every tile after it leave at their usual edge,
and only a reset starts the hold again. ``rtK_data`` and ``rtK_tag`` are not
held and may change while ``rtK_valid`` is low, so the motion engine must
read them only under ``rtK_valid`` (interface description, Reconstructed
tiles before the first start of frame).

Port timing
-----------

Budgets count from the mean clock arrival at the top's own registers. Inputs
are driven by a ``BUFx4_ASAP7_75t_L`` and outputs carry 5 fF, or 10 fF on the
reconstructed tiles, status and AXI ports. The table gives the latest input
arrival and the output delay in function mode. Every budget has a minimum of
0 ps, so an input may change from the mean clock arrival on, and an output
does not change before it. In scan shift every port has 4,000 ps (40% of the
10 ns period) in both directions.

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

Clock at the ports
~~~~~~~~~~~~~~~~~~

The budgets hold only if the chip clocks the registers on the other side of
each port at the mean arrival of ``vclk`` at the top's own registers. The
chip's clock tree must therefore reach the ``vclk`` pin earlier than those
registers by the insertion delay below. Any difference, at any corner, comes
out of the port budgets. The project's port register check holds the
registers on port paths, the lanes' ones included, within 5% of the period
of that mean, which is 50 ps in release 1.3 and 45.5 ps in release 2.0.

=============================================== ================ ================
figure                                          base             twolevel
=============================================== ================ ================
insertion delay at SS, mean over registers      356 ps (1.1 380) 406 ps (1.1 395)
insertion delay at TT                           259 ps (1.1 272) 290 ps (1.1 281)
insertion delay at FF                           204 ps (1.1 211) 224 ps (1.1 216)
port registers from the mean at SS              17.5 ps          14.5 ps
port registers from the mean at TT              15.0 ps          10.6 ps
port registers from the mean at FF              14.0 ps          8.1 ps
port registers from the mean at SS, flat        28.7 ps (1.1 39) 17.7 ps (1.1 29)
port registers from the mean at FF, flat        14.1 ps (1.1 19) 8.7 ps (1.1 13)
=============================================== ================ ================

The figures are from the sign-off of release 1.2, run 14, and the last two
rows from the project's port register check with the lanes read flat, beside
release 1.1's from run 11 (run record Release 1.1). The chip's tree must take the
release 1.2 delays: release 1.2 moved them by 24 ps earlier in base and
11 ps later in twolevel at SS, because the lanes' own trees, with their
memories' clock gates, changed and the top is balanced to them (run record
Power recovery and spare cells). Inside a lane the registers are clocked
205 and 204 ps after the lane's clock pin at SS (170 and 176 ps in release
1.1), and 110 and 111 ps at FF (93 and 96 ps), by the flow's figures after
routing.

Release 1.3 keeps release 1.2's clock tree and every cell in its place, and
its sign-off holds the tree frozen, so the insertion delays and the chip's
tree are those above by construction. The figures that release 1.3's
sign-off measured are in the run record of release 1.3 (run 16).

Power
-----

The block has one supply, VDD, and its ground, VSS. Its supply pins are the
top's M9 straps, 1.8 um wide, which run from south to north over the whole
die with one VDD and one VSS strap every 10 um. The analysis assumes that
the chip's bumps over the top alternate VDD and VSS on a 40 um grid, each a
16 um pad over a pair of straps that meets its own net's strap along its
width. The grid has four columns at x = 21, 61, 101 and 141 um and six rows
from y = 29 um to y = 229 um, counted from the top's lower left corner, and
the bump at (21, 29) is VDD. Each bump feeds the analysis at three points
6 um apart along its strap. Bumps placed otherwise need a new analysis of
the drop.

Static drop is analysed at the typical corner (0.70 V), with the power of
the sustained workload, 1.5 mW for each ``fakeregfile_64x64`` and 4 mW for
each ``fakeram_256x128``. At the top each lane draws the power of its own
run on its M6 supply pins. The 3% allowed on each rail is shared out as
0.8% in the lane and 2.2% at the top, since the two drops add. The bumps are
ideal sources in the analysis, so drop in the bumps and the package is not
part of these figures.

=================================== ============ ========== ===========
figure                              limit        base       twolevel
=================================== ============ ========== ===========
static drop in a lane               0.8%         0.30%      0.25%
static drop at the top              2.2%         1.27%      1.34%
lane and top together               3%           1.57%      1.59%
power of one lane, TT workload      16.61, 17.26 12.8 mW    13.5 mW
power of the top with its lanes     83.05, 85.54 66.7 mW    69.8 mW
leakage of a lane at TT             0.2701,      0.264 mW   0.268 mW
                                    0.2783
=================================== ============ ========== ===========

The figures are from run 14, the sign-off of release 1.2, whose limits are
10% below release 1.1's power (18.5 and 19.2 mW a lane, 92.3 and 95.1 mW
for the top with its lanes, run 11) and its leakage. Most of the difference
is in the memories, whose clock pins now run only on the cycles that use
them.

Test
----

All flip-flops are on 24 scan chains, four in each lane and eight of the
top's own. ``scan_en`` also enables every clock gate, so the clock reaches all
flops during shift. ``scan_en`` is timed as a static signal, so it must be
stable for one shift period (10 ns) before the first capture or shift edge
that follows a change.

The chains were stitched by location after placement, and in release 1.2
stitched again once the clock tree stood, so that neighbours on a chain share
a clock leaf. The kit's scan flip-flop has only an inverted output, so a
chain of odd length delivers its data inverted. The longest chain takes 842
shift cycles (8.42 us at 100 MHz). ``scan_out`` is numbered as ``scan_in``.
Each island of spare cells adds its flip-flop to a chain. In release 1.3
four of the top's spare flip-flops hold the flags of the reconstructed-tile
hold, in their places on the same chains.

====================== ======================= ============================ ============================
ports                  chains                  flip-flops, base             flip-flops, twolevel
====================== ======================= ============================ ============================
``scan_in[4k+3:4k]``   lane k, chains 0 to 3   528, 527, 527, 527           583, 582, 583, 582
``scan_in[23:16]``     the top's own           841 on bits 16, 18, 20, 22   841 on bits 16, 18, 20, 21,
                                               and 23, 842 on 17, 19, 21    22, 842 on 17, 19, 23
====================== ======================= ============================ ============================

The lengths are those of release 1.2's final netlists, which release 1.3
keeps. The scan shift
simulation shifted data through all 24 chains of the final netlists in both
revisions.

The 1.1 GHz grade (release 2.0)
-------------------------------

Release 2.0 runs ``vclk`` at 1.1 GHz (0.909 ns) for the chip's 8K144
derivative, where a lane takes 4.4 Gsamples/s against the 4.28 that a
4K144 quadrant needs. Every port of the top has release 1.3's function
cycle for cycle, and the top's ports, pins and pin order are release 1.3's,
so the grade takes the same place in the chip floorplan (interface
description, The 1.1 GHz grade (release 2.0)). Scan shift stays at 100 MHz.

Timing
~~~~~~

The top's port budgets are those under Port timing, unchanged in ns, with
the same drivers, loads and minimum of 0 ps: quadrant inputs 400 ps,
``qK_ready`` 400 ps, the ``rtK_*`` and ``sts_*`` outputs 500 ps, AXI 450 ps
in and out, and ``rst_n`` 500 ps. The neighbours therefore keep their own
budgets, and the 91 ps by which the period shrinks is taken inside the
block. The port registers are held within 45.5 ps of the mean clock arrival
(5% of the period), not the 50 ps of release 1.3. The lanes' own budgets
are derived in the specification (The 1.1 GHz grade (release 2.0), Port
budgets). On the final twolevel top the top's share of ``in_valid`` (520.2
ps) and of ``rst_n`` (690.7 ps) passes the lane's budgets of 490 and 690 ps;
the top's sign-off over the lanes' timing views and flat timing time those
paths whole, and both pass. A chip team that re-lays the top should time the
lanes flat, not against their budgets alone.

=============================================== ============ ============ ============
figure                                          limit        base         twolevel
=============================================== ============ ============ ============
worst setup slack at SS, lane                   +10 ps       +24.6 ps     +21.6 ps
worst setup slack at SS, top                    +10 ps       +65.2 ps     +30.7 ps
worst hold slack, every corner and mode, lane   +6 ps        +10.6 ps     +10.4 ps
worst hold slack, every corner and mode, top    +6 ps        +10.9 ps     +9.9 ps
worst setup slack at SS, flat                   +10 ps       +18.0 ps     +24.2 ps
worst hold slack at FF, flat                    +6 ps        +10.8 ps     +10.5 ps
setup slack of ``rst_n`` to the lanes at SS     --           +72.0 ps     +46.4 ps
setup slack of ``rtK_valid`` at SS              --           +133.7 ps    +102.2 ps
port registers from the mean at SS, flat        45.5 ps      31.3 ps      20.8 ps
port registers from the mean at FF, flat        45.5 ps      12.7 ps      18.4 ps
insertion delay at SS, mean over registers      --           426.6 ps     360.8 ps
insertion delay at TT                           --           303.5 ps     263.1 ps
insertion delay at FF                           --           233.4 ps     207.2 ps
=============================================== ============ ============ ============

The levels' slack and insertion delays are the sign-off's in the release
run of the grade (run 20); flat timing and the port registers are the own
checks of the same build, and the ``rst_n`` and ``rtK_valid`` slacks the
stage timing of its final layouts, timed as the sign-off times them. The
chip's tree must take the grade's insertion delays, not release 1.3's,
because both levels were laid out again.

Refresh stall
~~~~~~~~~~~~~

The write buffer and the staging FIFOs are release 1.3's and hold the same
number of cycles, so they cover less time at 1.1 GHz. A 1 us refresh stall
of the NoC's write port lasts 1,100 cycles. The project's stall test held
``axi_awready``, ``axi_wready`` and the write responses for 1,100 cycles at
every phase of the segment round, with all four quadrants at full rate, and
found the following at the worst phase (specification, The 1.1 GHz grade
(release 2.0), Refresh stall).

- The write path covers 942 to 952 cycles (856 to 865 ns) of the stall
  before a quadrant's ``qK_ready`` falls.
- A 1 us stall holds one quadrant's ``qK_ready`` low for up to 155 cycles
  (140.9 ns) when the four streams start together, and up to 165 cycles
  (150.0 ns) when q2 and q3 start 3 and 6 cycles after q0.
- Each ``qK_ready`` rises again 7 cycles after the stall ends.
- No tile or segment is lost at any phase.

The picture-quality engine must therefore be able to wait up to 165 cycles
for ``qK_ready`` during a 1 us stall. A source that sends at exactly the
lane's rate then sees ``qK_ready`` fall for one cycle after each transfer
until its stream ends, because the lane's FIFO stays full. The NoC
integrator should compare the NoC's longest write stall with these figures,
which are for a single stall of 1 us.

Differences from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``vclk`` is 0.909 ns in function. Scan shift, modes, uncertainty and OCV
  are as in release 1.3.
- The lane gains the output ``rt_frame_start`` on its east edge, and its
  port budgets are derived again at 0.909 ns, so the lane's abstract, timing
  models and constraints differ from release 1.3's. The top's ports and pins
  do not change.
- Both levels of both revisions are laid out again, so every layer and
  every view is new, and the insertion delays, chain lengths and spare
  places are those of the grade's hand-off.
- Power and drop are bounded at 0.909 ns as below.

=================================== ============== ============ ============
figure                              limit          base         twolevel
=================================== ============== ============ ============
power of one lane, TT workload      15.46 mW,      14.16 mW     14.96 mW
                                    16.30 mW
power of the top with its lanes     80.77 mW,      74.00 mW     77.12 mW
                                    84.42 mW
static drop in a lane               0.8%           0.27%        0.28%
static drop at the top              2.2%           1.41%        1.49%
=================================== ============== ============ ============

The power bounds are release 1.2's energy per tile plus 10% at 1.1 times the
tile rate, and the base figure of each pair is the base revision's. The
memories count with 1.65 mW for each ``fakeregfile_64x64`` and 4.4 mW for
each ``fakeram_256x128``, their analysis figures scaled with the clock.

``make handoff`` writes the grade's folders as
``build/handoff_hs/LEVEL-REVISION``, with the files listed under Hand-off.
Release 1.3 stays buildable, as the start of release 1.3.1.
``make signoff-release-1.3`` rebuilds it from files that release 2.0 leaves
as they were, signs it off, and checks its DEF and GDS against the checksums
of its hand-off (run record Release 1.3, run 16).

The deep write buffer derivative (release 2.1)
----------------------------------------------

Release 2.1 is the 1.1 GHz grade with a write buffer of four
``fakeram_256x128`` (64 slots a lane) in place of two, on a top widened to
the east, to cover a 1 us refresh stall of the NoC (1,100 cycles). The top's
ports, clock, modes and port budgets are release 2.0's, and so are the
lanes, file for file. Up to the first time a lane would stall for a
write-buffer slot in release 2.0, every port of the top behaves as in
release 2.0 on every cycle, except that release 2.1.2 drops ``axi_awvalid``
and ``axi_wvalid`` an edge earlier in a reset (interface description,
Reset). Beyond it, each quadrant's writes and
reconstructed tiles are those of release 2.0, while the order across
quadrants and components, which the interface leaves free, and the cycles of
the transfers may differ (interface description, The deep write buffer
derivative (release 2.1)).

Outline and pins
~~~~~~~~~~~~~~~~

The top measures 182 x 258 um. The derivative's chip
floorplan gives it at most 200 x 258 um, and the east channel and the motion
engine move east with its east edge. The height, the lanes' column and their
origins, the 10 um channels and the 4 um buffer strip are release 2.0's
(Placement and outlines). The top's column holds the two memory pairs in
release 2.0's rows.

=================================== =================== ======================= ============
instance                            master              origin (um)             orientation
=================================== =================== ======================= ============
``u_write_buffer.u_ram0.u_ram``     fakeram_256x128     (129.984, 39.984)       MY
``u_write_buffer.u_ram1.u_ram``     fakeram_256x128     (129.984, 134.016)      MY
``u_write_buffer.u_ram2.u_ram``     fakeram_256x128     (160.704, 39.984)       R0
``u_write_buffer.u_ram3.u_ram``     fakeram_256x128     (160.704, 134.016)      R0
=================================== =================== ======================= ============

The top's pins keep release 2.0's order, and the pin comparison
(``make deep-pin-identity``, and ``pin_identity_release_2.0.txt`` in each
top's hand-off folder) holds them to release 2.0's pin lists.

- The quadrant ports on the west edge stand where release 2.0 has them.
- The reconstructed tiles, status and AXI ports keep their places along the
  east edge, at release 2.0's heights and on release 2.0's layers, and
  stand on the new east edge.
- Clock, reset and scan keep release 2.0's positions on the south edge,
  measured from the west edge (x = 114 to 160 um), so the chip's clock,
  reset and scan routes to the block do not change.

The chip's bumps over the wider die keep release 2.0's 40 um grid, 16 um
pads and alternation of VDD and VSS, with the six rows from y = 29 um to
y = 229 um. The columns are centred on the die, one for every full 40 um of
its width, and the bump at the lower left is VDD. For the final outline the
columns stand at x = 31, 71, 111 and 151 um. Bumps placed otherwise
need a new analysis of the drop.

Timing
~~~~~~

The targets and port budgets are release 2.0's (The 1.1 GHz grade (release
2.0), Timing), with the same drivers and loads. The ``rt`` ports gain as much
wire as the die gains width. The top's share of each path across a
lane's edge is held to release 2.0's lane budgets on both final tops (``make
deep-lane-budgets``).

============================================ ======= ================================ ====================================
figure, release 2.1.2                        limit   base                             twolevel
============================================ ======= ================================ ====================================
worst setup slack at SS, top                 +10 ps  +42.3 ps                         +38.8 ps
worst hold slack, every corner and mode, top +6 ps   +11.4 ps                         +8.6 ps
worst setup slack, SS, TT and FF, flat       +10 ps  +18.0 ps                         +24.5 ps
worst hold slack, SS, TT and FF, flat        +6 ps   +10.8 ps                         +10.5 ps
top's share of ``in_valid`` at SS            490 ps  460.9 ps                         479.2 ps
top's share of ``rst_n`` at SS               690 ps  637.3 ps                         687.1 ps
top's share of ``scan_in`` at SS             615 ps  582.5 ps                         570.1 ps
port registers from the mean at SS, flat     45.5 ps 28.5 ps                          37.0 ps
insertion delay at SS, mean over registers   --      400.3 ps                         445.9 ps
insertion delay at TT                        --      286.9 ps                         314.1 ps
insertion delay at FF                        --      222.2 ps                         239.1 ps
============================================ ======= ================================ ====================================

The top was laid out again in release 2.1.2, so the chip's tree must take
these insertion delays, not release 2.1's. They are the sign-off's mean
clock arrival at the top's own registers at each corner, with the lanes as
their timing views, in the clean build of run 25. Timed flat with the
lanes' registers, the project's port-register check gives a mean of
399.4 and 445.7 ps at SS and 220.8 and 238.1 ps at FF.

Refresh stall
~~~~~~~~~~~~~

Each lane has 64 write-buffer slots, 32 more than in release 2.0, which hold
about 1,024 more cycles at full rate. The project's stall tests held
``axi_awready``, ``axi_wready`` and the write responses at every phase of
the segment round, with all four quadrants at full rate, with the streams
started together and staggered, and found the following at the worst phase
(specification, The deep write buffer derivative (release 2.1), Cover of a
refresh stall). Outside the stall their NoC held ``axi_awready`` and
``axi_wready`` high and answered each write 16 to 40 cycles after its AW
and its last W beat, and every figure of this section and the next holds
for that NoC.

- The write path covers 1,983
  cycles (1,802.5 ns at 0.909 ns, streams staggered; 1,985 cycles with aligned streams) of a stall before a
  quadrant's ``qK_ready`` falls.
- A 1 us stall holds no ``qK_ready`` low at any phase.
- No tile or segment is lost at any phase (the stall test's count of lost tiles and segments is 0).

The NoC integrator should compare the NoC's longest write stall with the
cover, which is for a single stall.

Start of frame after a stall
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A start of frame waits in the top's intake until every earlier segment of
its lane has been answered, as in every release. After a long stall the
lane's segments still in the buffer leave at the rate of the AXI port,
shared with the other lanes, so a start of frame soon after the stall can
hold ``qK_ready`` low after the stall has ended. With a start of frame up to
350 cycles after the end of a 1,100-cycle stall, the start waited up to
581 cycles in the intake and
``qK_ready`` was low for up to
436 cycles (396.3 ns) after the stall. The picture-quality engine
must be able to wait that long at a frame start that follows a refresh
stall. The wait grows with the NoC's answer delay, so a NoC that answers
later than 40 cycles after the last W beat makes it longer.

A start of frame that comes late enough after the stall finds ``qK_ready``
high throughout. The gap from the end of a 1,100-cycle stall to the start
of frame at which no ``qK_ready`` falls at any phase is 3,006 cycles
(2,732.5 ns) with the four streams started together and 2,922 cycles with
q2 and q3 started 3 and 6 cycles late, in both revisions, with every stream
at full rate up to 0 to 95 cycles before the start (specification, The deep
write buffer derivative (release 2.1), Cover of a refresh stall).

A 4K144 quadrant with the line timing of the specification (4,400 x 2,250
at 144 Hz) has 324,000 lines a second, 3,395 cycles a line at 1.1 GHz, and
90 lines of vertical blanking, 305,556 cycles (277.8 us). The gap is about
1% of it. A stall that ends within 3,006 cycles of a start of frame has
therefore ended inside the vertical blanking, where no tiles arrive, and the
buffer drains before the frame starts, provided that the picture-quality
engine sends each frame's last tiles in step with the video timing and not
in a burst at the end of the blanking.

Power
~~~~~

The two added memories count with 4.4 mW each in the analysis, like the
other two. The pair 1 memories take a clock edge only when a lane has found
pair 0 without a spare, so on the sustained workload their clock gates stay
off.

============================================ ================== ================================ ====================================
figure                                       limit              base                             twolevel
============================================ ================== ================================ ====================================
power of the top with its lanes, TT workload 89.57 mW, 93.22 mW 84.20 mW                         87.27 mW
static drop at the top                       2.2%               1.37%                            1.45%
leakage at TT, top with lanes and memories   --                 0.530 mW                         0.531 mW
============================================ ================== ================================ ====================================

The bounds are release 2.0's with 8.8 mW for the two added memories, and the
base figure of each pair is the base revision's. At the top each lane draws
the power of its own sign-off run, as in release 2.0.

Differences from release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The top holds four ``fakeram_256x128`` in place of two, in two pairs, and
  the chip must merge four memory layouts in their place.
- The outline is wider, the east pins move with the east edge, and the
  bump map spans the wider die. West and south pins stand where they were.
- The write queue has 256 entries of 11 bits in place of 128 of 10 bits, so
  the top's eight scan chains grow to about 1,060 flops, and the longest
  chain takes 1,061 shift
  cycles.
- The top was laid out again, so every view of the top is new, with its
  own insertion delays, chain lengths and spare places. The top holds
  30 islands of spare cells.
- The lanes are release 2.0's file for file. Their netlists, DEF, GDS,
  abstracts and timing views are those of release 2.0's hand-off
  (``make deep-lane-sums`` compares the 22 files of each revision with release 2.0's sums), and their configurations
  are signed off again in the release run.

``make handoff`` writes the derivative's folders as
``build/handoff_deep/LEVEL-REVISION``, with the files listed under Hand-off.
Against release 2.0's hand-off the top's folders differ as follows.

- The outline is 182 x 258 um in the LEF, DEF and GDS, in place of 162 x
  258 um.
- The east pins stand 20 um further east, in release 2.0's order and at its
  heights. West and south pins are unchanged.
- The wider die carries two more VDD and two more VSS M9 stripes, past
  release 2.0's east edge, and release 2.0's stripes stand where they were.
- The netlist, LEF and DEF hold four ``fakeram_256x128`` in place of two,
  and the chip merges four memory layouts.
- ``spare_cells.csv`` lists 30 islands in place of 20.
- ``pin_identity_release_2.0.txt`` compares the top's DEF, LEF and GDS with
  release 2.0's pin lists, and reports the moved east pins and the added
  stripes.

The lanes' folders hold release 2.0's files, whose sums equal those of
release 2.0's hand-off. The final DEF and GDS of both levels and revisions
are recorded in ``runs/release_2.1.sha256``, which ``make
signoff-release-2.1`` checks after a rebuild.
Release 2.0 stays buildable, as the start of release 2.0.1. ``make
signoff-release-2.0`` rebuilds it from files that release 2.1 leaves as
they were, signs it off, and checks its DEF and GDS against the checksums of
its hand-off (``runs/release_2.0.sha256``, run 20).

Release 2.1.2
~~~~~~~~~~~~~

Release 2.1.2 replaces release 2.1. Its top drives ``axi_awvalid``,
``axi_wvalid`` and ``axi_wlast`` low from just after the first edge that
samples ``rst_n`` low, where release 2.1 could hold them high at the edge
after it (interface description, Reset). The NoC's port must still be reset
with the block in the same cycle. Nothing else changes at any port. The
top was laid out again on release 2.1's floorplan over the same lanes, so
``make handoff`` writes its folders in ``build/handoff_deep`` as before and
they differ from release 2.1's as follows.

- Every file of the top's folders is new, with its own netlist, timing
  views, insertion delays (Timing), chain order and spare places.
- The outline, the pins and the supply stripes are release 2.1's exactly.
  ``pin_identity_release_2.1.txt`` compares the top's DEF, LEF and GDS with
  release 2.1's pin lists (``runs/pins``), and
  ``pin_identity_release_2.0.txt`` still compares them with release 2.0's.
- The lanes' folders are unchanged, and their sums still equal release
  2.0's.

The final DEF and GDS of both levels and revisions are recorded in
``runs/release_2.1.2.sha256``, which ``make signoff-release-2.1.2`` checks
after a rebuild. ``RELEASE=2.1`` still builds release 2.1 to its recorded
sums.

Releases 1.3.1 and 2.0.1
------------------------

Releases 1.3.1 and 2.0.1 replace releases 1.3 and 2.0. Their tops drive
``axi_awvalid``, ``axi_wvalid`` and ``axi_wlast`` low from just after the
first edge that samples ``rst_n`` low, where releases 1.3 and 2.0 could hold
them high at the edge after it (interface description, Reset). The NoC's
port must still be reset with the block in the same cycle. Nothing else
changes at any port, and out of reset every port behaves as in releases 1.3
and 2.0 on every cycle.

Each is a metal-only change of its release's routed top on two spare cells
a port, and in release 2.0.1 one spare buffer more (specification, Releases
1.3.1 and 2.0.1). The ports, pins, outline, cells, clock tree and scan
chains are those of releases 1.3 and 2.0, and only wires and vias on M1 to
M7 and V1 to V6 change, on 12 to 16 nets a revision. Each of the three
outputs now comes from the top's reset register through its tree, so its
latest arrival moves, as the table gives at the slow corner against the
450 ps output budget. ``axi_bready`` keeps its driver. Its arrival moves
with the tree's load, and on release 2.0.1's twolevel top it comes through
the spare buffer.

================================ ============== ============== ============== ==============
slack at SS                      1.3.1 base     1.3.1 twolevel 2.0.1 base     2.0.1 twolevel
================================ ============== ============== ============== ==============
``axi_awvalid``                  +175.2 ps      +107.2 ps      +91.9 ps       +35.5 ps
``axi_wvalid``                   +176.2 ps      +205.3 ps      +106.9 ps      +64.2 ps
``axi_wlast``                    +177.0 ps      +204.3 ps      +107.2 ps      +53.1 ps
``axi_bready``                   +250.8 ps      +59.3 ps       +180.9 ps      +70.9 ps
================================ ============== ============== ============== ==============

The other timing, power and drop figures of the tops are within the run's
rounding of releases 1.3 and 2.0 (README, runs 26 and 28), except hold at
FF on release 2.0.1's twolevel top: +7.2 ps against release 2.0's +9.9 ps,
on the feedthrough of ``q0_data[86]`` into lane 0, against the grade's
+6 ps. ``make handoff
RELEASE=1.3.1`` and ``make handoff RELEASE=2.0.1`` write the folders in
``build/handoff_axi`` and ``build/handoff_hs_axi``. The top's files are new.
The lanes' folders hold the files of releases 1.3 and 2.0, whose DEF and
GDS the build checks against those releases' sums, so an integrator who
holds release 1.3 or 2.0 needs only the top's folder. The pins of the DEF,
LEF and GDS equal the release's own (``pin_identity_release_1.3.txt`` or
``pin_identity_release_2.0.txt``), and ``spare_cells.csv`` names the spares
that the change took. The final DEF and GDS of both levels and revisions
are recorded in ``runs/release_1.3.1.sha256`` and
``runs/release_2.0.1.sha256``, which ``make signoff-release-1.3.1`` and
``make signoff-release-2.0.1`` check after a rebuild.

Hand-off
--------

``make handoff RELEASE=1.3`` writes one folder of release 1.3 for each level
and revision, named ``build/handoff/LEVEL-REVISION`` (for example
``build/handoff/fbc_top-base``), ``make handoff RELEASE=2.0`` writes those
of the 1.1 GHz grade (The 1.1 GHz grade (release 2.0)) in
``build/handoff_hs``, and ``make handoff`` those of release 2.1.2 (The deep
write buffer derivative (release 2.1), Release 2.1.2) in
``build/handoff_deep``. ``RELEASE=1.3.1`` and ``RELEASE=2.0.1`` write the
products that replace releases 1.3 and 2.0 (Releases 1.3.1 and 2.0.1) in
``build/handoff_axi`` and ``build/handoff_hs_axi``. The chip needs the top's
folder of the chosen revision. The lane's folder serves to time or check the
top flat and holds the same files under the name ``fbc_lane``. Release 1.3's
top's files come from the changed database and are new. Its lanes' folders
hold the views of release 1.2's lanes, whose DEF and GDS the build checks
against release 1.2's sums, so an integrator who holds release 1.2 needs only
the top's folder. Every pin of every level and revision is identical to
release 1.1's and 1.2's, which the folders show against release 1.1's pin
lists (``runs/pins``) and, for the top, against release 1.2's build.
``make handoff RELEASE=1.2`` writes release 1.2's folders in their place.
In release 1.2 both levels were laid out again. In release 1.1 the top's
files came from the ECO database, and every file of the lanes' folders had
the checksum that it had in release 1.0.

================================== ================================================================================
file                               content
================================== ================================================================================
``fbc_top.odb``                    routed database
``fbc_top.def``                    final routed layout
``fbc_top.gds``                    layout, with the lanes' layout merged in
``fbc_top.lef``                    abstract with the outline, the pins and the obstructions
``fbc_top.v``                      final netlist, without fill and tap cells
``fbc_top.func.sdc``               constraints of function mode, resolved for the routed layout
``fbc_top.shift.sdc``              constraints of scan shift, likewise
``constraints_check.txt``          the resolved constraints timed against the project's own in each mode,
                                   setup at the slow corner and hold at the fast corner
``fbc_top_slow.lib``               timing model at the slow corner, and likewise ``_typical`` and ``_fast``
``fbc_top_slow.spef``              parasitics of the slow corner's session, and likewise ``_typical`` and ``_fast``
``manifest.csv``                   each file's kind, corner or mode and SHA-256 sum, with the commit that wrote
                                   the folder and whether the work tree was clean
``SHA256SUMS``                     the same sums, for ``sha256sum -c``
``pin_identity.txt``               pins of the DEF, LEF and GDS compared with the other revision's, the same
                                   report in both revisions' folders
``pin_identity_release_1.1.txt``   pins of the DEF, LEF and GDS compared with release 1.1's of the same level and
                                   revision (releases 1.2, 1.3 and 1.3.1)
``pin_identity_release_1.2.txt``   pins of the top's DEF, LEF and GDS compared with release 1.2's of the same
                                   revision (releases 1.3 and 1.3.1)
``pin_identity_release_1.3.txt``   pins of the top's DEF, LEF and GDS compared with release 1.3's of the same
                                   revision (releases 2.0, 2.0.1 and 1.3.1)
``pin_identity_release_2.0.txt``   pins of the top's DEF, LEF and GDS compared with release 2.0's of the same
                                   revision (release 2.0.1), east pins moved with the edge (releases 2.1
                                   and 2.1.2)
``pin_identity_release_2.1.txt``   pins of the top's DEF, LEF and GDS compared with release 2.1's of the same
                                   revision (release 2.1.2)
``spare_cells.csv``                every spare cell: name, cell, place of its origin in um, island (release 1.2),
                                   and in the tops of releases 1.3, 1.3.1 and 2.0.1 the use of each spare that a
                                   change took (``used_by``)
================================== ================================================================================

======== =========== ===============
view     kit corner  conditions
======== =========== ===============
slow     SS          0.63 V, 100 C
typical  TT          0.70 V, 25 C
fast     FF          0.77 V, 0 C
======== =========== ===============

Reading the views
~~~~~~~~~~~~~~~~~

The database opens only in the layout tool that wrote it (see Tools).
OpenROAD 26Q2 refuses its newer schema, so OpenROAD reads the layout from
the LEF and DEF::

  read_lef asap7_tech_1x_201209.lef
  read_lef asap7sc7p5t_28_L_1x_220121a.lef
  read_lef asap7sc7p5t_28_R_1x_220121a.lef
  read_lef asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef fakeram_256x128.lef
  read_lef fbc_lane.lef
  read_def fbc_top.def

In the chip's timing, ``fbc_top`` is a cell of ``fbc_top_slow.lib`` (or the
typical or fast model), read with ``read_liberty`` beside the chip's own
libraries. OpenSTA times the top by itself at one corner after the kit's
Liberty of that corner::

  read_liberty fakeram_256x128.lib
  read_liberty fbc_lane_slow.lib
  read_verilog fbc_top.v
  link_design fbc_top
  read_spef fbc_top_slow.spef
  read_sdc fbc_top.func.sdc
  set_propagated_clock [all_clocks]

For flat timing, ``fbc_lane.v`` and ``fakeregfile_64x64.lib`` are read in
place of the lane's model, and each lane's parasitics are added with
``read_spef -path u_laneK fbc_lane_slow.spef``.

The project's constraints give each port budget against the mean clock
arrival at the level's registers. In the hand-off files this is resolved for
the routed layout: every input and output delay names, with
``-reference_pin``, the clock pin of the register nearest the mean arrival
at the slow corner. The files source nothing and serve to time the level
from its netlist and parasitics with propagated clocks. At the slow corner
they give the same slack at every endpoint and port as the project's
constraints. At the fast corner the project's constraints refer to the
register nearest that corner's mean, so port slacks differ by up to 1.9 ps,
while the worst hold slack and the endpoint counts are the same.
``constraints_check.txt`` gives the figures of each folder. In scan shift OpenSTA leaves the registers behind the kit's clock
gates untimed, because the gate's Liberty passes no edge while its test
enable is high. The project's own checks therefore read copies of the kit's
sequential Liberty without that condition.

KLayout reads the GDS with the kit's layer properties
(``klayout -l asap7.lyp fbc_top.gds``). The database unit is 0.25 nm. Pin
shapes stand on the drawing layer as well as on the pin datatype. The cells
``fakeram_256x128`` and ``fakeregfile_64x64`` are empty, since the kit's
memories have no layout, and the chip must merge the layout of its real
memories in their place.

Placement and outlines
~~~~~~~~~~~~~~~~~~~~~~

The outlines were frozen with the RTL. The lane is 110 x 55 um and the top
162 x 258 um, and sign-off holds both die areas. The top's pins assume that
it is placed unrotated, with the picture-quality engine along its west edge.

The lanes stand in one column behind the 4 um buffer strip along the west
edge, lane 0 at the north. Their origins lie on the 0.192 um grid that both
pin layers share, so the channels between them measure 9.896 um, 10.088 um
and 9.896 um from the north, and the column keeps 4.088 um to the north edge
and 4.032 um to the south edge. The top's own logic fills the column from
x = 114 um to 160 um. Origins are the lower left corners of the placed
outlines.

=================================== =================== ======================= ============
instance                            master              origin (um)             orientation
=================================== =================== ======================= ============
``u_lane0``                         fbc_lane            (4.000, 198.912)        R0
``u_lane1``                         fbc_lane            (4.000, 134.016)        R0
``u_lane2``                         fbc_lane            (4.000, 68.928)         R0
``u_lane3``                         fbc_lane            (4.000, 4.032)          R0
``u_write_buffer.u_ram0.u_ram``     fakeram_256x128     (130.000, 39.984)       R0
``u_write_buffer.u_ram1.u_ram``     fakeram_256x128     (130.000, 134.016)      R0
=================================== =================== ======================= ============

Inside each lane the register files ``u_staging.u_fifo.u_high_ram.u_ram``
at (2.052, 2.160) and ``u_staging.u_fifo.u_low_ram.u_ram`` at
(12.420, 24.624) are mirrored (MY), so that their pins face east.

The quadrant ports stand on M6 on the west edge, each straight across from
its lane's pin. The reconstructed tiles leave on the east edge across from
their lane, and status and AXI in the spans between, alternating between M4
and M6. Clock, reset and scan stand on the south edge between x = 114 um and
160 um, alternating between M5 and M7.

Layers and keep-outs
~~~~~~~~~~~~~~~~~~~~

=========== ================ ============================================ ==============================
level       signal wires     supply                                       obstruction in the LEF
=========== ================ ============================================ ==============================
lane        M2 to M6         M1 and M2 rails, M5 and M6 straps,           M1 to M6 over the outline
                             pins on M6
top         M2 to M7         the lane's layers, M7 straps, M8 and M9      M1 to M9 over the die
                             mesh, pins on M9
=========== ================ ============================================ ==============================

M1 carries no signal wire outside the cells. The chip routes nothing over
the top and meets it only at its pins and its M9 supply straps.

The lane's abstract blocks M1 to M6, so the top routes over a lane on M7
only. M7 straps at 5.4 um over each lane join its M6 supply pins to the
mesh, and the top's rows stop 0.5 um short of a lane's edge. Placement
blockages keep a 2 um channel free along the west, north and south sides of
each write-buffer memory. Inside the lane, the column west of the upper
register file and a 2 um channel along its south and east sides are kept
free of cells.

Spare cells
~~~~~~~~~~~

From release 1.2 each level holds islands of spare cells for metal-only
fixes: eight in each lane and twenty in the top's column east of the lanes,
on a grid that leaves no logic cell more than 20 um from an island.
``spare_cells.csv`` in each hand-off folder gives every spare with its cell
and place. An island holds a tie-low and a tie-high cell, two NAND2, two
NOR2, two inverters, an AOI22, an OAI22, an XOR2, a buffer and a scan
flip-flop (SDFHx1), all RVT, named ``spare_ISLAND_KIND_N``. The gates' inputs
hang on the island's tie nets (``spare_ISLAND_low`` for NAND and AOI inputs,
``spare_ISLAND_high`` for NOR and OAI inputs) and their outputs are open, so
a fix cuts an input from its tie net and routes the new nets on metal
alone. The spare flip-flop is clocked from its nearest clock leaf and sits
on a scan chain with D tied low; a fix that uses it takes its D, and its
output stays on the chain, so the chain keeps its length.

Release 1.3 takes one island of the top for each quadrant, and from it two
inverters, a NOR2, a NAND2, the AOI22, the OAI22 and the flip-flop. The
change is written once as a gate-level netlist in those cell types and
mapped onto each quadrant's island. The change netlist's input
``ready_reset_n`` carries the QN of the quadrant's reset register
``ready_rst_n[K]``, which is high during reset, so the name states the
opposite polarity. Release 1.3's files keep the name. The column
``used_by`` of the top's ``spare_cells.csv`` names the use of each of
these spares and is empty for the spares that are still free. The lanes'
spares are all free.

Masks
~~~~~

Release 1.3 changes wires and vias on M1 to M7 and V1 to V6 only. A chip
made with release 1.2 therefore needs these 13 masks made again over the
block. The base layers and M8, M9, V7 and V8 are as in release 1.2, and the
sign-off of release 1.3 holds the base layers and V7 to M9 frozen against
release 1.2's layout.

Timing models
~~~~~~~~~~~~~

Each model describes the level as one cell, timed from its ``vclk`` pin.

- ``vclk`` carries the minimum and maximum clock tree path, which is the
  clock insertion delay, a minimum period and a minimum pulse width.
- Each input has a setup and a hold check against the rising edge of
  ``vclk``, over clock and data transition. The insertion delay is folded
  in, so at SS a quadrant data input of the top needs about -0.12 ns of
  setup and 0.21 ns of hold at the ``vclk`` pin.
- Each output has a clock-to-output arc from the rising edge of ``vclk``,
  over clock transition and load, early and late. The early times stand in
  the groups with an ``sdf_cond``.
- Every pin has its capacitance, with a range for rise and fall. Inputs
  carry a maximum transition and outputs a maximum capacitance.
- There is no arc from an input to an output, because every port path
  starts or ends at a register. The 58 constant outputs of the top (the
  fixed AXI fields and the six low address bits) have no arc at all.
- There is no leakage or internal power. The power figures of the block are
  those under Power.
- The ``area`` attribute is the area of the instances (15,933 um2 in the
  top's base model), not of the outline, which the LEF gives.

Each corner's model and SPEF are written in a session of their own, with
only that corner's Liberty loaded, because with several corners loaded every
model took the slow clock-to-output. The session extracts the parasitics of
the routed layout and writes them as the SPEF. ASAP7 has one set of
extraction rules, so the three SPEF files hold the same values. The clock is
propagated, and the constraints are those of the flow, which are function
mode with ``scan_en`` left free, less ``set_driving_cell``. The arcs
therefore begin at the pins, and the scan ports have their arcs too. The
setup of ``scan_en`` includes its buffer tree (about 1.14 ns at SS at the
top), so the chip's timing in function mode must hold ``scan_en`` at 0 by
case analysis, as the block's own constraints do, or give it the settling
time stated under Test. The top's models were written with the lanes'
models of the same corner.

The memories (``fakeram_256x128`` and ``fakeregfile_64x64``) have a typical
view only, which every corner reads with a derate of 10% (0.90 early,
1.10 late). No port path passes through a memory, since the memories' read
data is registered at their pins, so no arc of the models rests on that
view. Every slack of a path that touches a memory is an estimate, and so are
the memories' power and, with it, the block's power and static drop.

Models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off times the top with the lanes' models as given, so the project times
the top flat as well, with the netlists and parasitics of both levels. With
release 1.2's levels (run 14) the worst setup slack of flat timing at SS is
16.4 ps in base and 12.5 ps in twolevel, inside a lane, and its worst hold
slack at FF 10.3 and 10.7 ps, on scan shift paths inside a lane (release
1.1's ECO tops, run 11: 25.6, 13.7, 9.4 and 9.4 ps). The worst-paths check
(``make worst-paths``) compares the two on the same layouts, class by class
(paths inside the top, from the top into each lane and from each lane into
the top), and the lane timed alone with the lanes inside the flat design.

=================================== ============ ============
largest difference, model less flat base         twolevel
=================================== ============ ============
setup at SS, top into a lane        -6.9 ps      +3.8 ps
setup at SS, lane into the top      +3.4 ps      -7.1 ps
hold at FF, top into a lane         -3.5 ps      -4.4 ps
hold at FF, lane into the top       +4.7 ps      +5.6 ps
inside the top, inside a lane       0 to +0.2 ps 0 to +0.2 ps
=================================== ============ ============

The models therefore agree with flat timing within 7.1 ps of setup and
5.6 ps of hold in release 1.2 (within 14 ps and 4 ps in release 1.0, run
8). The differences lie on paths across a lane's edge, whose budgets refer
to the register nearest the mean clock arrival, a register of the top when
the lanes are models and a lane register when they are flat, and whose
flat slack is at least 26 ps of setup and 20 ps of hold.

Not checked
~~~~~~~~~~~

LVS
  ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the
  pins of every cell and compared them with the database, and extracted no
  device. The memories have no layout and were taken as their LEF pins, so
  nothing inside them was checked. At the top the lanes were traced to
  their pins, and each lane was checked in its own run.

DRC
  The kit has no sign-off deck, so the flow's KLayout deck ran, and the
  markers of the rules that stock ASAP7 blocks also break were not judged.
  Each run checks a sample of the 10 um windows (89 of the top's 442 and 36
  of the lane's 66). Runs with further seeds drew 49 and 51 of the lane's
  windows and 171 and 154 of the top's in base and twolevel, all without a
  marker (run 8), so neither level was checked whole. The windows never
  drawn lie mostly over the memories, along the north and south edges and,
  at the top, over the lanes.

Antennas
  ASAP7 has no antenna rules.

Electromigration
  ASAP7 states no current limits, and sign-off does not judge current
  density.

Crosstalk
  No analysis of crosstalk delay or noise was run, and the layout tool's
  repairs against coupling noise were turned off (Tools, Layout).

Drop and power
  Only static drop was analysed, with ideal bumps. The activity comes from
  a simulation without cell delays, so glitch power is left out, and the
  memories count only with their assumed power.

Memories
  Their timing rests on the typical view alone.

Parasitics
  The slow and the fast corner use the same extraction, since the kit has
  one set of rules. The views' SPEF is extracted by the layout tool from
  the routed database, and sign-off extracts the same layout from its DEF
  with OpenROAD. Both use the kit's rules and the same via resistances, and
  resistance agrees within 2%, but the views carry about 11% more
  capacitance in the lane and 9% more at the top, mostly on M2, because
  their extraction counts more of the metal on the layers above and below
  each wire, the cells' own obstructions included. Register paths
  therefore show 4 to 8 ps less setup slack at SS with the views than in
  sign-off (24.1 ps against 30.8 ps on the base lane's worst path, and
  13.7 ps against 18.5 ps in twolevel). Plan the chip's setup on the views'
  figures. Hold agrees within 3 ps, and for hold take the lower of the two.
  Which extraction is nearer silicon is not known, since the kit has no
  reference for it.

Test
  Equivalence was proved with ``scan_en`` at 0 and without the scan
  outputs. The chains were shown to shift in simulation, but no test
  patterns were generated, so the fault coverage is not known.
