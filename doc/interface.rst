Suwon-FBC interface
===================

All ports are synchronous to the rising edge of ``vclk``. A transfer on a
valid/ready pair takes place at a rising edge at which both are high. A
source may lower ``qK_valid`` without a transfer. Formats
of tiles, tags, coded words and configuration beats are given in the
specification.

Top ports (fbc_top)
-------------------

=================== ===== ======= ====== ==========================================================================
port                dir   width   edge   function
=================== ===== ======= ====== ==========================================================================
``vclk``            in    1       south  clock, 1.0 GHz in function (1.1 GHz in releases 2.0 to 2.1.2), 100 MHz
                                         in scan shift
``rst_n``           in    1       south  synchronous reset, active low, also the reset of the AXI interface
``scan_en``         in    1       south  scan shift enable, also the test enable of every clock gate
``scan_in``         in    24      south  chain inputs; bits 4k+3:4k feed lane k, bits 23:16 the top's own chains
``scan_out``        out   24      south  chain outputs, numbered as ``scan_in``
``qK_valid``        in    1       west   quadrant K beat valid (K = 0 to 3)
``qK_ready``        out   1       west   quadrant K ready
``qK_data``         in    96      west   quadrant K tile or configuration data
``qK_tag``          in    4       west   quadrant K tag
``rtK_valid``       out   1       east   reconstructed tile valid, one cycle a tile, no backpressure; in release 1.3
                                         low until quadrant K's first start-of-frame tile after reset
``rtK_data``        out   96      east   reconstructed tile, as the decoder rebuilds it, valid while ``rtK_valid``
                                         is high
``rtK_tag``         out   4       east   the tile's tag, valid while ``rtK_valid`` is high
``axi_awvalid``     out   1       east   AXI4 write address valid
``axi_awready``     in    1       east   AXI4 write address ready
``axi_awid``        out   2       east   lane number
``axi_awaddr``      out   40      east   segment address, 64-byte aligned
``axi_awlen``       out   8       east   always 1 (two beats)
``axi_awsize``      out   3       east   always 5 (32 bytes)
``axi_awburst``     out   2       east   always 1 (INCR)
``axi_awcache``     out   4       east   always 0011 (normal, non-cacheable, bufferable)
``axi_awprot``      out   3       east   always 000
``axi_wvalid``      out   1       east   AXI4 write data valid
``axi_wready``      in    1       east   AXI4 write data ready
``axi_wdata``       out   256     east   tiles 0 to 7 of the segment on beat 0, tiles 8 to 15 on beat 1
``axi_wstrb``       out   32      east   always all ones
``axi_wlast``       out   1       east   high on beat 1
``axi_bvalid``      in    1       east   AXI4 write response valid
``axi_bready``      out   1       east   high whenever the block is out of reset
``axi_bid``         in    2       east   lane number of the answered write
``axi_bresp``       in    2       east   response; anything but OKAY sets the sticky error
``sts_frame_done``  out   4       east   bit K: 3 x ``FRAME_SEGMENTS`` writes of quadrant K answered since its last
                                         start of frame
``sts_error``       out   1       east   sticky error, cleared by reset, and in release 1.1 also by ``ERROR_CLEAR``
=================== ===== ======= ====== ==========================================================================

Timing budgets at the top, in function mode, count from the mean clock
arrival at the registers:

====================================== ========== ==========
ports                                  input      output
====================================== ========== ==========
``qK_valid``, ``qK_data``, ``qK_tag``  400 ps     --
``qK_ready``                           --         400 ps
``rtK_*``, ``sts_*``                   --         500 ps
``axi_*``                              450 ps     450 ps
``rst_n``                              500 ps     --
``scan_*``                             40% of     40% of
                                       period     period
====================================== ========== ==========

The scan budgets hold in both modes. In scan shift every port has 40% of the
10 ns period. The budgets are the same in ns in releases 2.0 to 2.1.2.

Lane ports (fbc_lane)
---------------------

=================== ===== ======= ====== ==========================================================================
port                dir   width   edge   function
=================== ===== ======= ====== ==========================================================================
``in_valid``        in    1       west   beat valid
``in_ready``        out   1       west   a register: at each edge, whether fewer than 64 of the beats accepted up to
                                         the edge before were still waiting for S1 after it
``in_data``         in    96      west   tile or configuration data
``in_tag``          in    4       west   tag
``rt_valid``        out   1       east   reconstructed tile valid, one cycle a tile
``rt_frame_start``  out   1       east   the tile is a start-of-frame tile, registered with ``rt_tag`` (release 2.0)
``rt_data``         out   96      east   reconstructed tile
``rt_tag``          out   4       east   the tile's tag
``cw_valid``        out   1       east   coded word valid
``cw_ready``        in    1       east   coded word ready
``cw_data``         out   32      east   coded word, or a configuration word
``cw_tag``          out   4       east   the beat's tag (kind 3: configuration word)
``vclk``            in    1       east   clock
``rst_n``           in    1       east   synchronous reset, active low
``scan_en``         in    1       east   scan shift enable and clock-gate test enable
``scan_in``         in    4       east   chain inputs
``scan_out``        out   4       east   chain outputs
=================== ===== ======= ====== ==========================================================================

Ordering and shared resources
-----------------------------

================================================== ===========================================================
case                                               outcome
================================================== ===========================================================
beats of one quadrant                              coded, reconstructed and written in stream order
coded words of a configuration beat                three consecutive transfers on ``cw``, words 0, 1, 2
segments of one quadrant and component             AW in the order of the segments in the stream
segments of different quadrants or components      order is free
W beats                                            in the order of their AW, never interleaved; a W beat may
                                                   come before its AW
B responses                                        matched by ID; the NoC answers each ID in order
two configuration beats before one frame start     both are staged; the later value of a register wins, and
                                                   all are active from that frame start
configuration after a frame start                  staged for the next frame start
start of frame with writes still pending           the word enters the top's intake and waits there until
                                                   they are all answered, and the lane's words queue
                                                   behind it
quarter writes and AXI reads on one SRAM           arbitrated inside the top; only throughput is visible
B response with no write outstanding on its ID     ignored, and the sticky error is set
reset during a burst                               the burst is cut; the NoC port must be reset with the block
error clear and a cause in the same quadrant's     release 1.1: stream order; a cause before the clear beat is
stream                                             cleared, one after it sets ``sts_error`` again
error clear and a B response or another            release 1.1: order is free while the cause comes after the
quadrant's cause                                   clear beat is accepted and before the clear acts (at most 13
                                                   edges later with the lane idle, see the specification, Error
                                                   clear)
error clear and a cause in the same cycle          release 1.1: the cause wins, and ``sts_error`` is 1
error clears from several quadrants                release 1.1: each acts when its own word is taken; the flag
                                                   is one for the whole block
================================================== ===========================================================

Reconstructed tiles before the first start of frame
---------------------------------------------------

A start-of-frame tile is a tile with kind 0 and the start-of-frame bit (tag
bits 1:0 = 0 and bit 2 = 1).

================================================== ===========================================================
case                                               outcome
================================================== ===========================================================
tiles of quadrant K after reset and before its     releases 1.0 to 1.2: each raises ``rtK_valid``. Release
first start-of-frame tile                          1.3: none raises ``rtK_valid``, though their data and tags
                                                   may show on ``rtK_data`` and ``rtK_tag``
quadrant K's first start-of-frame tile after       every release: each raises ``rtK_valid`` at its usual
reset, and every tile after it                     edge, 8 edges after it is accepted with the lane idle
a later start-of-frame tile                        release 1.3: shown like any other tile. Only a reset
                                                   starts the hold again
start-of-frame bit on a component 1 or 2 tile      release 1.3: not a start of frame, and the tile is held
                                                   like any other before the first start of frame
================================================== ===========================================================

Reset
-----

Let A be the first rising edge at which ``rst_n`` is sampled low, and R the
first at which it is sampled high again. ``qK_ready``, ``in_ready`` and
``cw_ready`` are low from after A until after R, so the first transfer after
reset can take place at R + 1. ``rtK_valid`` and ``cw_valid`` are low from
after A + 1 on. ``axi_awvalid``, ``axi_wvalid`` and ``axi_wlast`` are low
from after A on, as AXI4 requires of a master in reset, in releases 1.3.1,
2.0.1 and 2.1.2. ``axi_bready`` is low from after
A until after R. ``sts_frame_done`` and ``sts_error`` are 0 from after A + 1.

The rule for ``rtK_valid`` holds in every release, so release 1.3 still
shows a tile at A + 1 where release 1.2 shows it. After reset, release 1.3 also holds
``rtK_valid`` low until quadrant K's first start-of-frame tile
(Reconstructed tiles before the first start of frame). A start-of-frame tile
accepted at R + 1 on an idle lane raises ``rtK_valid`` at R + 9.

The 1.1 GHz grade (release 2.0)
-------------------------------

In release 2.0 every port of the top has release 1.3's function cycle for
cycle: reconstruction latency 8, one tile every two cycles on each quadrant,
the reset edges, the coded words, AXI and the hold of ``rtK_valid`` until the
first start-of-frame tile. The top's ports, pins and pin order are release
1.3's, and only the timing grade differs (specification, The 1.1 GHz grade
(release 2.0)). Release 2.0.1 stands to release 1.3.1 in the same
way.

The lane, a hardened partition, gains the output ``rt_frame_start`` on its
east edge. While ``rt_valid`` is 1, it is 1 when the tile on the lane's
``rt`` outputs has kind 0 and the start-of-frame bit (tag bits 1:0 = 0 and
bit 2 = 1) and 0 otherwise. The top uses it for ``rtK_valid``.

The deep write buffer derivative (release 2.1)
----------------------------------------------

Release 2.1 keeps every port of the top, with its width, edge, function and
timing budget, and the lanes are those of release 2.0. Its write buffer has
64 slots a lane in place of 32 (specification, The deep write buffer
derivative (release 2.1)).

A lane's boundary event is the first take of a write-buffer slot for one of
its segments at which the lane's pair 0, the 32 slots of release 2.0's
buffer, has no spare slot. It is exactly the take at which release 2.0
stalls that lane's segment assembly for a slot (specification, The deep
write buffer derivative (release 2.1), Slots and free lists). Given the same
stimuli at every input, release 2.1 behaves as follows.

================================================== ===========================================================
case                                               outcome
================================================== ===========================================================
every port of the top, up to the first boundary    release 2.0's value at every edge
event of any lane
``axi_awvalid``, ``axi_wvalid`` and ``axi_wlast``  release 2.1.2: 0, as in release 2.0.1, where release 2.0
at edge A + 1 of a reset                           shows 1 for a write held by the slave (Reset)
AW addresses of one quadrant and component, after  release 2.0's sequence of addresses
the event
W data at each address, after the event            release 2.0's data
reconstructed tiles of one quadrant, after the     release 2.0's sequence of tiles on ``rtK_data`` and
event                                              ``rtK_tag`` under ``rtK_valid``
order of writes across quadrants and components,   free, as in every release, and may differ from release
after the event                                    2.0's
edge of a transfer at any port, after the event    may differ from release 2.0's
start of frame after a long stall                  the word waits in the top's intake until every earlier
                                                   segment of its lane has been answered, as in every
                                                   release, so ``qK_ready`` can fall after the stall has
                                                   ended
================================================== ===========================================================

With the four quadrants at full rate, a stall of the NoC's write port at
the worst phase, and ``axi_awready`` and ``axi_wready`` high outside the
stall with each write answered 16 to 40 cycles after its AW and its last W
beat, the write path covers
1,983 cycles
(1,802.5 ns) before a ``qK_ready`` falls,
and a stall of 1,100 cycles (1 us) holds ``qK_ready`` low for
0 cycles. A start of frame up
to 350 cycles after the end of a 1,100-cycle stall holds ``qK_ready`` low
for at most 436 cycles (396.3 ns), and longer where the NoC answers later.
