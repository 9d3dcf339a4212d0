Suwon-FBC specification
=======================

Suwon-FBC is the frame-store compressor of an 8K120 television SoC. It codes
every 4x2 tile of one 12-bit component (96 bits) into one 32-bit word, so the
ratio is fixed at 3:1, and writes the words to the memory NoC in 64-byte
segments of sixteen tiles. The panel is driven as four 4K120 quadrants, and
each quadrant has its own lane: a hardened partition (``fbc_lane``) that is
placed four times inside the top (``fbc_top``). Every lane also returns each
tile exactly as a decoder rebuilds it, for the motion engine.

The design is built in ASAP7 at 1.0 GHz, and release 2.0 is a second speed
grade of it at 1.1 GHz (The 1.1 GHz grade (release 2.0)). Release 2.1
derives from that grade a top with a write buffer of twice the depth on a
wider outline (The deep write buffer derivative (release 2.1)). Two revisions
come from one RTL tree. ``base`` is the design without the two-level tile
mode, and ``twolevel`` adds it. The revision is selected by the define
``FBC_TWO_LEVEL``.

The plane coding follows the thesis "An Embedded Codec Based on Predefined
Bitplanes Comparison Coding for Mobile Video Applications" (chapter 2.2 for
block truncation coding, chapter 3.1 for the start plane, rounding and the
pattern codebooks). The thesis codes 8-bit samples. This specification widens
the scheme to 12-bit samples, adds prediction and a clamp window, and changes
the rounding, as stated below.

Releases
--------

============ ===========================================================================================
release      content
============ ===========================================================================================
1.0          both levels of both revisions, routed and signed off
1.1          release 1.0 with the error clear (``ERROR_CLEAR``), made as a functional ECO on the routed
             top of each revision; the lanes are those of release 1.0
1.2          release 1.1's function, both levels of both revisions laid out again for power: clock gates
             on the memories' clock pins, chains ordered by clock leaf, thresholds recovered after
             routing, and spare cells for metal-only fixes; outlines, pins and constraints as in
             release 1.1, and the top balanced to the lanes as in release 1.1
1.3          release 1.2 with each quadrant's reconstructed tiles held until its first start of frame
             after reset, made as a metal-only change of release 1.2's routed top in both revisions;
             the lanes are those of release 1.2
2.0          the 1.1 GHz grade: release 1.3's function, cycle for cycle at every port of the top, at
             vclk 0.909 ns, with both levels of both revisions laid out again and the lane's new output
             ``rt_frame_start``
2.1          the 1.1 GHz grade with a write buffer of four ``fakeram_256x128`` (64 slots a lane) on a top
             widened to the east: release 2.0's function cycle for cycle until a lane would stall for a
             slot in release 2.0, release 2.0's lanes unchanged, and the top laid out again in both
             revisions
2.1.2        release 2.1 with ``axi_awvalid``, ``axi_wvalid`` and ``axi_wlast`` low from just after the
             first edge of reset, the top laid out again; replaces release 2.1
1.3.1, 2.0.1 releases 1.3 and 2.0 with the same three outputs gated at the ports, made as a metal-only
             change of each release's routed top in both revisions; replace releases 1.3 and 2.0
============ ===========================================================================================

The products are releases 1.3.1 (1.0 GHz), 2.0.1 (1.1 GHz) and 2.1.2 (1.1 GHz
with the deeper write buffer). The earlier releases stay buildable.

Everything below holds for every release unless a behaviour is marked with
its release.

Levels and sizes
----------------

=============== ========== ================================== ====================================== ===============
level           module     cells, planned                     macros                                 signal layers
=============== ========== ================================== ====================================== ===============
lane partition  fbc_lane   13,000 twolevel, 11,000 base       2 x ``fakeregfile_64x64``              M1 to M6
top             fbc_top    15,000 of its own                  2 x ``fakeram_256x128``, 4 x fbc_lane  M1 to M7
=============== ========== ================================== ====================================== ===============

Cells are synthesized cells, as the sign-off command counts them
(``synth_cells``). The lane was planned at 20,000 before trial synthesis; at
the largest candidate count allowed (``CANDIDATES`` = 3) synthesis gives
13,079 cells twolevel and 11,020 base, which are now the lane's planned
size. The top's own logic was planned at 15,000 and measures 17,088 cells
twolevel and 17,053 base, the lanes counted as blocks. All four figures are
from run 7 (sign-off of the four configurations), and runs 8 and 9
measured the same. The sign-off limits allow 26,000 cells a lane
and 30,000 at the top, twice the plan, as a ceiling. Release 2.1's top holds
four ``fakeram_256x128`` and is planned at about 23,000 cells of its own
(The deep write buffer derivative (release 2.1), Size, power and drop).

The lane instances are ``u_lane0`` to ``u_lane3``, and lane k serves quadrant
k. M8 and M9 carry power only.

The number of candidate coders is the parameter ``CANDIDATES`` in the package
``fbc_pkg`` (1 to 3). It was set once, from trial synthesis, to the count
whose base lane came nearest the first plan of 20,000 placed cells, and the
lane is instantiated without a parameter override. Throughput does not depend on it.

Tiles and beats
---------------

A beat on a quadrant stream carries 96 bits of data and a 4-bit tag.

====== ==================== ===================================================================
bits   field                meaning
====== ==================== ===================================================================
1:0    kind                 0, 1, 2: a tile of that component. 3: a configuration beat
2      start of frame       on a component 0 tile: the first tile of a frame
3      start of line        on a component 0 tile: the first tile of a tile row
====== ==================== ===================================================================

Bits 2 and 3 have no effect on a tile of component 1 or 2 or on a
configuration beat. They are passed on unchanged.

Sample i of a tile is ``data[12*i+11:12*i]``, with i = 4r + c for row r (0 or
1) and column c (0 to 3, west to east). The left half of a tile is columns 0
and 1 (samples 0, 1, 4, 5), and the right half is columns 2 and 3 (samples 2,
3, 6, 7). The left column of a tile, used to predict the next tile, is its
column 3 (samples 3 and 7).

Beats rotate through the components: 0, 1, 2, 0, and so on. A component 0
tile with the start-of-frame bit may follow any beat. Configuration beats may
stand anywhere and do not take part in the rotation.

Coded word
----------

Every tile becomes one 32-bit word. Bits 31:30 are the mode.

==== ================================= =========== ======= ======= ======= ========
mode coder                             window      SP      dec L   dec R   payload
==== ================================= =========== ======= ======= ======= ========
0    prediction from the left column   --          29:26   25:24   23:22   21:0
1    direct, clamped to a quarter      29:28       27:24   23:22   21:20   19:0
2    direct at full range              --          29:26   25:24   23:22   21:0
==== ================================= =========== ======= ======= ======= ========

Mode 3 (two-level, ``twolevel`` revision only) holds level 0 in bits 29:19,
level 1 in bits 18:8 and the map in bits 7:0.

Mode 2 is produced only with ``CANDIDATES`` = 3, and mode 1 only with
``CANDIDATES`` of 2 or more. Mode 3 is produced only in the ``twolevel``
revision with ``TWO_LEVEL_EN`` set.

Value domain
~~~~~~~~~~~~

Each of modes 0 to 2 turns the eight samples into eight values v0 to v7 of W
bits, and a payload of P bits.

==== ====================================================== ========= === ===
mode values                                                 SP range  W   P
==== ====================================================== ========= === ===
0    v = s - p, limited to -2048 to 2047, two's complement   0 to 11   12  22
1    v = min(max(s, 1024w), 1024w + 1023) - 1024w, unsigned  0 to 9    10  20
2    v = s, unsigned                                         0 to 11   12  22
==== ====================================================== ========= === ===

In mode 0, p is the prediction of the sample's row: the left column of the
previous tile of the same component, as reconstructed, row 0 for samples 0 to
3 and row 1 for samples 4 to 7. The first tile of a segment predicts 2048 for
both rows. The residual is limited to -2048 to 2047, which is the sign
handling of the prediction candidate. A residual beyond that range is coded
at the limit, and the other candidates usually win such a tile.

In mode 1, the window w is bits 14:13 of the 15-bit sum of the eight
samples, which is the quarter of the 12-bit range that holds their mean.

Start plane
~~~~~~~~~~~

The start plane SP is the highest bit plane that must be coded.

- Mode 0: the least k for which every value lies in -2^k to 2^k - 1. The
  planes above SP are copies of plane SP (sign extension), so they are not
  sent.
- Modes 1 and 2: the least k for which every value is below 2^(k+1). The
  planes above SP are zero.

The tile has N = SP + 1 planes. Plane j (j = 0 to N - 1) is bit SP - j of the
values. Plane j of a half is a nibble, most significant bit first: samples 0,
1, 4, 5 for the left half and samples 2, 3, 6, 7 for the right half. This
order reads the 2x2 half row by row, as the thesis's patterns do.

Codebooks
~~~~~~~~~

The three fixed codebooks are the pattern groups of the thesis (section
3.1.4, table 1). Index n of a group is its pattern number n + 1.

===== ===== ===== ===== ===== ===== ===== ===== =====
group 0     1     2     3     4     5     6     7
===== ===== ===== ===== ===== ===== ===== ===== =====
A     0000  1111  1110  0111  0011  1100  0001  1000
B     0000  1111  1110  0111  1010  1001  0110  0101
C     0000  1111  1110  0111  1101  1011  0010  0100
===== ===== ===== ===== ===== ===== ===== ===== =====

The nearest pattern of a nibble h in group g is the index with the fewest
bits different from h. A tie goes to the lowest index. Its distance d_g(h) is
that number of bits.

Side decisions
~~~~~~~~~~~~~~

Each half has a 2-bit decision: 0, 1 and 2 select group A, B or C, and 3
selects raw bits.

1. If 8N is at most P, every plane fits as raw bits, and both decisions are 3.
2. Otherwise, for each half and each group g, the error is
   e_g = sum over j from 0 to min(N, 4) - 1 of d_g(nibble of plane j) * 2^(3-j).
   The group with the least error is taken (a tie goes to the earlier group)
   if its error is 2 or less. Otherwise the decision is 3.

Weights 8, 4, 2 and 1 follow the four planes that a payload can ever reach.
Every nibble lies within one bit of some pattern of each group, so a group is
taken when it matches the first two planes exactly and misses at most one bit
on the third or the fourth plane. This is the thesis's rule of a group that
hits three planes, made tolerant of one miss further down.

Payload
~~~~~~~

The payload is a sequence of elements, sent from its most significant bit
down: for plane 0, left then right; then plane 1, left then right; and so on.
A half with a group decision sends its 3-bit index, and a half with decision
3 sends its 4-bit nibble. With r bits left:

- an element that fits (its size is at most r) is sent whole;
- a raw nibble that does not fit is cut to its first r bits, which fill the
  payload;
- an index that does not fit is not sent, and sending stops.

Sending stops when r reaches 0, when an index does not fit, or after the
last plane. Bits that are not sent are 0. Plane 0 always fits on both
halves. No payload reaches beyond plane 3.

Reconstruction
~~~~~~~~~~~~~~

A decoder walks the same sequence from the mode, SP and the decisions. Each
sample receives planes 0 to K - 1, where K is the number of its planes that
were sent: a whole element gives all four samples of its half that plane (the
pattern of the index, or the raw nibble), and a cut nibble gives it to the
first r samples of the nibble's order only.

For each sample, u is the sum of its received bits at their planes. If K is
less than N, the bit of its first dropped plane (plane K, bit SP - K) is set
in u, which places the value in the middle of the dropped range. In mode 0,
if the sample's plane 0 bit is 1, u is negative: v' = u - 2^(SP+1).
Otherwise v' = u.

==== =============================================
mode reconstructed sample
==== =============================================
0    limit(p + v', 0, 4095)
1    1024w + v'
2    v'
==== =============================================

The limit to 0 to 4095 holds for every reconstruction, in the coder and in
the decoder, and matters only in mode 0 (for example a residual of 0 against
a left column of 4095 with the rounding bit set).

The thesis (section 3.1.3) rounds in the coder: the kept bits are rounded up
when the first dropped bit is 1, unless they are all ones, and the number of
coded planes is fixed. Here the cut follows the side decisions and differs
from sample to sample, so the rounding is done in the decoder instead, which
sets the first dropped plane's bit. That bit is the middle of the dropped
range. Adding half of the first dropped plane's weight instead would leave a
bias of half a plane. The coder reconstructs from the packed fields alone,
exactly as the decoder does, so the two always agree. A word whose start
plane lies outside its mode's range is never produced, and a decoder may
reject it.

Two-level mode
~~~~~~~~~~~~~~

Mode 3 is for text and on-screen graphics, as the block truncation coding of
the thesis (section 2.2) with the two levels at the tile's extremes.

- lo and hi are the least and greatest sample; t = (lo + hi + 1) >> 1.
- Map bit i is 1 where sample i is t or more.
- Level 0 is lo >> 1 and level 1 is hi >> 1, 11 bits each.
- A sample is rebuilt from its level L as 2L + (L >> 10), that is, L with its
  top bit copied below it, so that 0 and 4095 are exact.

Candidate select
~~~~~~~~~~~~~~~~

Each candidate's error is the sum over the eight samples of the absolute
difference between its reconstruction and the source. The tile takes the
candidate of modes 0 to ``CANDIDATES`` - 1 with the least error, and the
lower mode wins a tie. With ``TWO_LEVEL_EN`` set in the ``twolevel``
revision, mode 3 is taken only when its error is strictly less than that
choice's. The chosen reconstruction gives the reconstructed-tile output and
the left column of its component.

Segments and frames
-------------------

Sixteen consecutive tiles of one component in one lane form a segment. Its
first tile predicts 2048, so every segment decodes alone. Tile t of a segment
(t = 0 to 15) stands at bytes 4t to 4t + 3 of the 64-byte segment,
little-endian.

A component 0 tile with the start-of-frame bit starts a new segment for all
three components, in the lane (whose tile counts restart, so the next tile
of each component predicts 2048) and in the top, which drops any open
segment of that lane with fewer than sixteen tiles, returns its slot to
the lane's free list and sets the sticky error. A segment never spans two frames.

Segments are written to a plane of the component in memory. For component c
of quadrant k, with the registers of the frame:

- the first segment of the frame is written at ``BASE_c``;
- a component 0 tile with the start-of-line bit (other than the frame's first
  tile) marks a row step for all three components. The next segment of each
  component that starts on or after that tile is written ``LINE_PITCH`` bytes
  after the start of the row before, and restarts the column. Several line
  starts before one segment start give one step. A row step that comes
  before a component's first segment of the frame is dropped for that
  component;
- every other segment is written 64 bytes after the one before it.

Tile rows are meant to be multiples of sixteen tiles wide. A narrower or
uneven row lets a segment span two rows, and the row steps then follow the
rule above.

Frame start
~~~~~~~~~~~

Configuration and addresses of a quadrant change only at a start of frame.
The top takes a component 0 tile with the start-of-frame bit into its intake
for the lane like any other word, and the word waits at the head of the
intake until no segment of the lane is left in the top: no quarter of the
lane waits for the write buffer, and every segment of the lane in the buffer,
in the write queue or on AW and W has been answered on the B channel. The
top then makes the staged registers active, restarts the plane addresses,
clears the quadrant's frame-done flag and its response count, and passes the
word on. The words behind it fill the intake, ``cw_ready`` falls, and the
lane's coded-word queue and FIFO absorb the pause. ``cw_ready`` is driven
from registers of the top only, so it never depends on the lane's outputs in
the same cycle.

After reset a quadrant writes nothing until its first start of frame. Tiles
before it are coded, reconstructed and dropped by the top, and leave no open
segment, so that start of frame sets no error. Up to release 1.2 their
reconstructed tiles still raise ``rtK_valid``, and release 1.3 holds them
(Reconstructed tiles after reset).

Frame done
~~~~~~~~~~

``sts_frame_done[k]`` rises when the B channel has answered 3 x
``FRAME_SEGMENTS`` writes of quadrant k since its last start of frame, and
stays high until the next start of frame or reset. A ``FRAME_SEGMENTS`` of 0
never sets it. Writes beyond that count go on at the following addresses.

The status unit counts the answered writes in threes, in a count of 20 bits
like the register, so a frame of up to 1,048,575 segments a plane is
counted exactly. A full 4K quadrant has 64,800 segments a plane and never
sets bit 16 of the count. The frame-done check (``make frame-done-long``)
runs one frame of quadrant 1 alone at full rate with ``FRAME_SEGMENTS`` =
65,580, so the count passes 65,536, and requires ``sts_frame_done[1]`` to
rise exactly 3 edges after answered write 196,740 and not before.

Configuration
-------------

A configuration beat (kind 3) writes one or two registers of its quadrant.

====== ====================================================================
bits   field
====== ====================================================================
7:0    register address A
8      1: also write the value in bits 95:64 to address A + 1 (none for A = 0xFF)
31:9   reserved, ignored
63:32  value for address A
95:64  value for address A + 1
====== ====================================================================

The lane decodes ``LANE_CTRL`` itself, and it takes effect from the next
tile of the lane's stream. Every configuration beat also leaves on the
lane's coded-word port, in stream order, as three consecutive words (bits
31:0, then 63:32, then 95:64), each with the beat's tag. The top takes the
other registers from these words into a staged set, which becomes active at
the quadrant's next start of frame. ``ERROR_CLEAR`` is a command, not a
register (see Errors). Writes to other addresses are ignored, and release
1.0 ignores writes to 0x01 as well.

==== ================= ===== ========================================================================
addr name              reset fields
==== ================= ===== ========================================================================
0x00 LANE_CTRL         0     bit 0 ``TWO_LEVEL_EN``: the two-level mode (``twolevel`` revision; ignored in ``base``); bits 31:1 reserved, ignored
0x01 ERROR_CLEAR       --    release 1.1: bit 0 = 1 clears ``sts_error``, bit 0 = 0 does nothing; bits 31:1 reserved
0x02 LINE_PITCH        0     unsigned bytes from one tile row of a plane to the next; bits 5:0 are ignored
0x03 FRAME_SEGMENTS    0     bits 19:0: segments of each component plane in a frame
0x04 BASE0_LO          0     component 0 plane, address bits 31:6 (bits 5:0 ignored)
0x05 BASE0_HI          0     component 0 plane, bits 7:0 are address bits 39:32
0x06 BASE1_LO          0     component 1, as BASE0_LO
0x07 BASE1_HI          0     component 1, as BASE0_HI
0x08 BASE2_LO          0     component 2, as BASE0_LO
0x09 BASE2_HI          0     component 2, as BASE0_HI
==== ================= ===== ========================================================================

Addresses wrap at 2^40.

Errors
------

``sts_error`` is sticky. Release 1.0 clears it only by reset, and release
1.1 also by ``ERROR_CLEAR``. It is set by:

- a broken rotation: a component tile other than the expected one, unless it
  is a component 0 tile with the start-of-frame bit (the top checks the tags
  of each lane's coded words; after a break the next expected component
  follows the one received);
- a start of frame that drops an open segment;
- a B response other than OKAY (it still counts towards frame done);
- a B response on an ID with no write outstanding, which is otherwise
  ignored.

A broken rotation is still coded correctly, because the lane spaces tiles of
one component (see Lane). After reset the first expected component is 0.
``sts_frame_done`` rises within 8 cycles of the B response that completes its
count, and ``sts_error`` within 8 cycles of a B response that sets it. ``sts_error`` is set after its cause is taken inside the block, which
for a broken rotation or a dropped segment can be later than the beat at the
quadrant port.

Error clear (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~

A configuration beat of any quadrant that writes 1 in bit 0 to address 0x01
clears ``sts_error``. The write may be the first register of the beat
(A = 0x01, value in bits 63:32, and with bit 8 set ``LINE_PITCH`` is staged
from bits 95:64 as before) or the second of a pair (A = 0x00 with bit 8 set,
value in bits 95:64). The clear acts when the top takes the word that carries
the value from the head of the quadrant's intake, not at a start of frame,
and it changes nothing but the flag. Frame-done flags, response counts,
staged and active registers, the lanes and the AXI port are as without it.

The point at which the clear acts is inside the block, so the rules are
stated as the ports show them. Let C be the rising edge at which the clear's
configuration beat is accepted on ``qK_valid`` and ``qK_ready``.

- A cause that comes in quadrant K's stream before the clear beat is
  cleared, and one that comes after it sets the flag again. Both follow from
  stream order, because the top takes a quadrant's words one at a time and
  a broken rotation or a dropped segment is taken no later than the word
  that shows it.
- A B response, or a cause from another quadrant, that arrives after edge C
  and before the clear acts may be cleared or not. The order is free.
- A cause that reaches the status register in the same cycle as the clear
  wins, and the flag is set. An assertion in the status unit checks this.
- With lane K idle (no beat waiting for S1 and none in S1 to S6) and
  ``cw_ready`` high, the lane passes the beat's three words on at edges
  C + 10, C + 11 and C + 12, and the top takes each at the next edge. The
  clear therefore acts at edge C + 12 when it is the first register and at
  C + 13 when it is the second of a pair. ``sts_error`` reads 0 from edge
  C + 13 for the first register and from C + 14 for the second of a pair,
  unless a cause comes in that window.

Behind queued tiles, a full coded-word queue or a start of frame that waits
at the head of the intake, the clear acts later by the time those take, and
the window of the second rule grows with it.

Lane
----

=================== ===================================================================================================
unit                function
=================== ===================================================================================================
staging             input register, 64-tile FIFO in two ``fakeregfile_64x64`` side by side, bypass when empty, ``LANE_CTRL``
candidate coders    ``CANDIDATES`` coders, each with front end, bit-plane analyzer, codebook fit, packer and reconstruction
two-level coder     levels, map and reconstruction (``twolevel`` only)
select              least-error choice, left column per component, coded word and reconstructed tile
output              coded-word queue of eight words, reconstructed-tile register
=================== ===================================================================================================

The coder takes one beat every two cycles. Each stage takes one cycle, so half
of the pipeline's register slots are empty, and each stage's registers are
clock-gated by its valid.

===== ================================================== ==========================================
stage prediction candidate                               other candidates and two-level coder
===== ================================================== ==========================================
S0    beat from the bypass or the FIFO; sum, least and   same
      greatest sample
S1    residuals against the left column                  samples held; two-level levels and threshold
S2    start plane, planes aligned                        clamped or full-range values, start plane,
                                                         planes aligned; two-level map
S3    nearest pattern per half, plane and group; error   same
      per half and group; side decisions
S4    packing, kept planes, reconstruction with          same; two-level pair errors
      rounding and limit
S5    sum of absolute differences                        same
S6    select; left column, coded word and                --
      reconstructed tile registered
===== ================================================== ==========================================

The coded word and the reconstruction of each candidate are taken by S6 from
the S4 register. That is correct only because beats enter S1 at least two
cycles apart, so the S4 register still holds the beat when its S5 error
reaches S6.

A beat enters S1 only when all of these hold:

- at least two cycles have passed since the last beat entered S1;
- for a tile, at least six cycles have passed since the last tile of its
  component entered S1, so that the left column written at the end of S6 is
  the one it reads;
- the coded-word queue has room for every word of the beats in S1 to S6 and
  for this beat's own (one word for a tile, three for a configuration beat).

So the coder never stalls once a beat is in S1. With the rotation kept, tiles
of one component are six cycles apart and the lane runs at full rate. A
broken rotation is coded correctly but slower.

``in_ready`` is a register: at each edge it shows whether fewer than 64 of
the beats accepted up to the edge before were still waiting for S1 after
it.

Top
---

=================== =====================================================================================================
unit                function
=================== =====================================================================================================
packet decode       staged and active registers per quadrant from the configuration words; rotation check; error clear (release 1.1)
segment assembly    twelve 128-bit quarter accumulators (four lanes, three components), slot allocation, write queue
write buffer        two ``fakeram_256x128`` side by side: one 256-bit beat an address, two beats a segment, 32 slots a lane
address generation  per quadrant and component plane: row start and column, stepped as segments leave the buffer
AXI4 write master   one 2-beat INCR burst of 32-byte beats a segment, AWID = lane, register slices on every channel
status              frame done per quadrant, sticky error and its clear (release 1.1)
reconstructed tiles per quadrant flag ``rt_started`` that holds ``rtK_valid`` low until the first start of frame (release 1.3)
=================== =====================================================================================================

A quarter is four tiles (128 bits). Quarters 0 and 2 of a segment go to the
first SRAM and quarters 1 and 3 to the second, at address
``{lane, slot, beat}``. Each lane owns 32 slots, taken from a free list when a
segment's first tile arrives and returned when its second beat has been read
for AXI, so that an open segment of one component never blocks the others.
The write queue keeps completed segments in order of completion, with the
start-of-line flag of each. Reads for AXI and quarter writes share the
single-ported SRAMs, and are arbitrated in each cycle. At most 16 writes are
outstanding, counted from a write's first AW or W transfer to its B
response. Release 2.1 has two pairs of these SRAMs and 64 slots a lane
(The deep write buffer derivative (release 2.1), Write buffer).

Rates, latency and buffering
----------------------------

======================== ============= ==========================================================================
item                     figure        derivation
======================== ============= ==========================================================================
lane rate                4.0 samples   8 samples every 2 cycles at 1 GHz; a 4K120 4:4:4 quadrant with blanking
                         a cycle       needs 3.56
write rate               8 bytes a     4 lanes x 4 bytes every 2 cycles; the AXI port offers 32
                         cycle
reconstruction latency   8 edges       accepted at edge E0 into the lane's input register, S0 to S6 at E1 to
                                       E7, ``rtK_valid`` sampled at E8; the limit is 10
refresh stall            about 1,000   a lane's 32 slots fill with 29 complete segments and the three open
                         cycles        ones, so the coder stops after about 890 cycles (445 tiles and 8 queued
                                       words), and the 64-tile FIFO then fills in 128
======================== ============= ==========================================================================

The cycle counts hold in every release up to 2.0. What the refresh-stall
cover comes to in time at 1.1 GHz is given under The 1.1 GHz grade (release
2.0), and the cover of release 2.1's deeper buffer under The deep write
buffer derivative (release 2.1), Cover of a refresh stall.

Memories
--------

Each SRAM sits behind a wrapper with its own model (``fbc_ram_64x64_1r1w``,
``fbc_ram_256x128``), because the kit's models have other ports or OR the
written data into the array. Read data is registered at the SRAM pins. The
FIFO never reads an address in the cycle in which it is written. The SRAMs
have only a typical timing view, so they carry a derate of 10%.

From release 1.2 each clock pin of an SRAM sits behind a clock gate in the
wrapper, enabled by that port's own enable (write and read enable of the
register file, the enable of the write buffer RAM), with ``scan_en`` as test
enable. The models take 1.345 pJ on each clock edge, so an ungated pin costs
2.7 mW at 1 GHz; the four pins of a lane's register files were 10.8 of its
18.5 mW in release 1.1. An SRAM ignores an edge while that enable is low, so
the gates change no stored value, read data or port cycle.

Clocks, reset and modes
-----------------------

There is one clock, ``vclk``, and one synchronous active-low reset,
``rst_n``, which is registered once at each level before use. Let A be the
first rising edge at which ``rst_n`` is sampled low and R the first at which
it is sampled high again. Registers are reset at edges A + 1 to R. Ready
outputs are low from just after A until just after R, so no port accepts a
transfer at edges A + 1 to R, and every port can accept one at R + 1. A
transfer completed at edge A is lost. Valid outputs are low from just after
A + 1 until the logic produces new data, except ``axi_awvalid``,
``axi_wvalid`` and ``axi_wlast``, which are low from just after A, as AXI4
requires of a master in reset, in releases 1.3.1, 2.0.1 and 2.1.2.

``rst_n`` is also the reset of the AXI interface: the NoC port must be reset
with the block, since a reset can cut a burst.

===== ============================ ========= ======== ======================
mode  constraints                  vclk      scan_en  purpose
===== ============================ ========= ======== ======================
func  ``constraints/LEVEL.func``   1.0 ns    0        function and capture
shift ``constraints/LEVEL.shift``  10.0 ns   1        scan shift at 100 MHz
===== ============================ ========= ======== ======================

Setup uncertainty is 30 ps and hold uncertainty 8 ps, with 5% OCV on cells
and nets. Setup is judged at SS (0.63 V, 100 C) and hold at SS and FF. There
are no multicycle paths. Clock gates are ``ICGx*_ASAP7_75t_*`` behind the
wrapper ``fbc_clock_gate``, with their test enable on ``scan_en``. Releases
2.0, 2.1 and 2.1.2 run ``vclk`` at 0.909 ns in function (The 1.1 GHz grade
(release 2.0)).

Floorplan
---------

The lane outline is a 2:1 east-west rectangle, sized at RTL freeze for 48%
utilization of the ``twolevel`` lane. Utilization is the area of the
standard cells (taps included, fill and decap excluded) and macros over the
whole core area, read on the placed database before clock tree synthesis.
This reading binds. The sign-off command takes the core as the extent of the
rows, which leaves out the west column under the lower register file while
still counting its area, so it reads about 5 points higher on the same
layout (52% placed and 54% final for the ``twolevel`` lane). The ``base``
lane fills 41.7% of the same outline, since the two-level mode adds 13% of
area rather than the 8% first estimated.

================================ ===================== =====================================================
item                             figure                derivation
================================ ===================== =====================================================
lane outline                     110 x 55 um           smallest 2:1 outline on a 0.5 um step that the placed
                                                       twolevel lane (2,528 um2 of cells, taps and register
                                                       files) fills to at most 48%
lane core                        105.9 x 50.5 um       2 um margins, snapped to sites and rows
top die                          162 x 258 um          width 4 (strip) + 110 (lane) + 46 (top column) + 2;
                                                       height 4 + 4 x 55 + 3 x 10 (channels) + 4
channels between lanes           10 um                 the chip floorplan allows 12
================================ ===================== =====================================================

Inside the lane the two register files stand at the west edge with their
pins facing east (mirrored), the coder fills the middle, and the queue and
the S6 register sit near the east edge, where the coded words and the
reconstructed tiles leave. Tile input pins are on the west edge, and all
other pins on the east edge, on M4 and M6.

The top stacks the four lanes in one column along its west edge, lane 0 at
the north, with plain 10 um channels between them. A 4 um strip along the
west edge holds one buffer for each quadrant input port and ``qK_ready``. The
top's own logic and its two write-buffer SRAMs fill a column east of the
lanes, in data-flow order: segment assembly beside the lanes' east edges,
the SRAMs with their pins facing west, and the AXI slices at the east edge.
The reconstructed tiles and the AXI port leave on the east edge, clock,
reset and scan on the south edge.

Outlines, macro placement and pin positions are the same in both revisions,
at both levels. Release 2.1's top is wider and holds four SRAMs (The deep
write buffer derivative (release 2.1), Outline).

Power
-----

The lane has M1 and M2 rails and M5 and M6 straps, and its M6 straps are its
supply pins. The top adds M7 straps over the whole die, joined to the lanes'
M6 pins, and an M8 and M9 mesh. The top is fed at the chip's bumps on M9,
which are assumed to alternate VDD and VSS on a 40 um grid (stated in the
integration notes).

Static drop is shared out as 0.8% in the lane and 2.2% at the top, so the
sum stays within 3% of the supply. It is analysed at the power of the
sustained workload, with 1.5 mW for each ``fakeregfile_64x64`` and 4 mW for
each ``fakeram_256x128``. At the top each lane carries the power of its own
sign-off run, register files included, on its M6 supply pins.

Power is judged on the sustained workload at TT, as the sign-off reports it:
the cells' internal, switching and leakage power from the workload's
activity, the SRAM models' own pin energy, and the figures above added for
each SRAM. Release 1.2 draws at least 10% less than release 1.1 in each
configuration (lane base 16.61 mW, lane twolevel 17.26 mW, top base
83.05 mW, top twolevel 85.54 mW, the top with its four lanes), and its
leakage at TT is no higher than release 1.1's.

Clock tree
----------

Each lane builds its own tree. The memories' clock pins are held off the
register tree and driven by a buffer of their own one stage above the
nearest register leaf, since their pin load would otherwise clock them late.
From release 1.2 the memories' clock gates are held off the tree instead,
and each is driven by a buffer beside it three stages above the nearest
register leaf (or from the root where the tree is shallower), so that the
gate's delay still leaves the memory clocked ahead of the registers around
it.
The top builds its tree after the lanes and balances its own registers to
the clock latency that the lanes' timing views give at their clock pins, so
that paths between a lane and the top see little skew.

Scan
----

Every flip-flop is a scan flip-flop. Each lane has four chains, and the top
eight of its own, of at most about 1,000 flops each, so the top has 24 chain
ports: ``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]`` belong to lane k, and
bits 23:16 to the top's own chains. Release 1.2 stitches the chains again
once the clock tree stands, so that neighbours on a chain share a clock leaf
and the shift paths need few hold buffers; the chain count and ports stay,
and the lengths follow the flops of each level. The top holds about 6,700 flops of its
own (write queue, quarter accumulators, plane addresses, staged and active
registers, AXI slices), so four chains would hold about 1,700 each. A chain
stays within one level. The scan ports stand in the RTL with their outputs
tied low, and the chains are stitched in the layout. In release 2.1 the
larger write queue lengthens the top's eight chains to about 1,060 flops.

Spare cells
-----------

From release 1.2 each level carries islands of spare cells for later
metal-only fixes. An island holds a tie-low and a tie-high cell, two NAND2,
two NOR2, two inverters, an AOI22, an OAI22, an XOR2, a buffer and a scan
flip-flop, all RVT. The islands stand at the centres of a regular grid over
the areas that hold logic (the lane's core east of its memories, the top's
column east of the lanes), with the fewest tiles whose half diagonal is
under 17.5 um, so that no logic cell is more than 20 um from an island once
the island is placed legally. That gives eight islands in a lane (4 by 2)
and 20 at the top (2 by 10), and the lane's islands count in its
utilization.

================== ===================================================================
item               rule
================== ===================================================================
names              ``spare_ISLAND_KIND_N``, tie nets ``spare_ISLAND_low`` and ``_high``
place              fixed before global placement, never moved or resized
gate inputs        tied to the island's tie cells (NAND and AOI low, NOR and OAI high)
gate outputs       open
flip-flop          D tied low, clocked from its nearest leaf, stitched into a chain
================== ===================================================================

The gates are kept from repair. The flip-flop is not, so that the tree
builder can clock it. The hand-off lists every spare with its place.

Reconstructed tiles after reset (release 1.3)
---------------------------------------------

The motion engine's schedule is line-locked. It counts lines and tiles from
the first valid reconstructed tile after reset and does not read the
start-of-frame bit. Up to release 1.2 the top passes on every reconstructed
tile from the first cycle after reset, including the tiles that a quadrant
stream carries before its first start of frame, which the top codes and
drops (Frame start). A stream that starts in mid-frame after reset therefore
shifts the motion engine's schedule for that whole frame. Release 1.3 holds
``rtK_valid`` low until quadrant K's first start-of-frame tile after reset.

Function
~~~~~~~~

Each quadrant K has a flag ``rt_started[K]`` in the top. It is cleared by the
lane's ready reset register ``ready_rst_n[K]``, which samples ``rst_n`` like
the top's other reset registers, so the flag clears at edge A + 1 with the
rest of the top's state, and a tile that release 1.2 shows at A + 1 is still
shown. It is set by a tile on lane K's reconstructed output with kind 0 and
the start-of-frame bit (tag bits 1:0 = 0 and bit 2 = 1). A later start of
frame does nothing to the flag, and only reset clears it.

``rtK_valid`` is high when lane K's ``rt_valid`` is high and either the flag
is set or the tile on the lane's output is itself such a start-of-frame tile.
The start-of-frame tile therefore leaves at its usual edge, 8 edges after it
is accepted with the lane idle, and every later tile leaves as in release
1.2. ``rtK_data`` and ``rtK_tag`` are not gated. They may show a tile while
``rtK_valid`` is low, and the motion engine reads them only while it is
high. The coded words, the AXI port, the status outputs, the lanes, the
ports and pins, and the timing budgets are as in release 1.2.

Implementation
~~~~~~~~~~~~~~

Release 1.3 is a metal-only change of release 1.2's routed top, in both
revisions. No cell is added, removed, moved or resized, and only wires and
vias change. Each quadrant's logic is placed on one spare island of the top
and uses six of its gates and its scan flip-flop.

========== ===== ==========================================================================
cell       count use
========== ===== ==========================================================================
INVx1      2     lane's ``rt_valid`` inverted, and the held valid inverted for the flag's D
NOR2x1     1     kind 0 (tag bits 1 and 0 both low)
NAND2x1    1     start-of-frame tile, active low
AOI22x1    1     held valid, which drives the existing output buffer of ``rtK_valid``
OAI22x1    1     D of the flag, with the synchronous clear from the QN of ``ready_rst_n[K]``
SDFHx1     1     ``rt_started[K]``
========== ===== ==========================================================================

The flip-flop stores the flag in the RTL's polarity, so its QN carries the
inverted flag. It keeps its clock leaf and its place on its scan chain (scan
input, scan enable and scan output), so the clock tree and the chain lengths
are those of release 1.2. The existing output buffer stays the driver of
each ``rtK_valid``.

The layout stage chooses each quadrant's island. It first takes the islands
whose flip-flop is clocked within 25 ps of the mean clock arrival at the
top's registers, because the flag now feeds a port and the port-register
bound of 50 ps applies to it, and whose flip-flop lies within 60 um of the
quadrant's ready reset register, whose x1 scan output drives the clear.
Among those it prefers the shortest wire on the tag path, and then the least
detour of ``rt_valid``. Both revisions use the islands on the lanes' side of
the write-buffer memories, one in each quadrant's band. Run 15 names them
and gives the choice.

In each revision 56 nets change, 24 of them new and 32 rewired. Wires and
vias change on M1 to M7 and V1 to V6, while M8, M9, V7 and V8 are as in
release 1.2.

The change is written once as a gate-level netlist in the island's cell
types (``meco/change.v``), which the layout stage maps onto each quadrant's
island. The RTL change is ``meco/rtl.patch`` over release 1.2's RTL, and it
touches only the top's own file. The testbench and the reference model
change by ``meco/bench.patch`` and ``meco/model.patch`` over the release 1.1
bench and its patch. The new cases sit in the bench's existing ``reset``,
``latency`` and ``early_frame`` runs, so the bench keeps its twelve runs.

``RELEASE=1.3`` builds the changed top in ``build/fbc_top_meco-REV`` over
release 1.2's lanes. Release 1.2 stays buildable with ``RELEASE=1.2``, and
``make signoff-release-1.2`` checks its layouts against
``runs/release_1.2.sha256``. The changed top signs off with
``signoff/fbc_top_meco.toml``, named ``fbc_top_meco-$revision``. Its frozen
table holds the layout to release 1.2's routed top of the same revision in
ports, pins, pin order, outline, placement, clock tree, base layers and the
layers V7, M8, V8 and M9. Its goals on cells added, removed, moved and
resized are all 0. The project's own checks of the change are these.

======================================== ===============================================================
make target                              check
======================================== ===============================================================
``meco-checks``                          every check below except pin identity
``scan-shift-lane``, ``scan-shift-top``  scan shift through every chain of the final netlists
``reset-check``, ``reset-check-lane``    four-state reset simulation, the top from the patched RTL
``flat-timing``                          timing of the changed top with the lanes read flat
``port-skew``                            port-register skew, the flag flip-flops included
``meco-net-changes``                     every net whose wiring or connections changed
                                         (``scripts/net_changes.py``), which must equal the change's
                                         own net list
``meco-spares``                          the spare list, with the spares that the change used
``meco-pin-identity``                    pins of the changed top in both revisions, and of each against
                                         release 1.2
======================================== ===============================================================

The 1.1 GHz grade (release 2.0)
-------------------------------

The chip has a derivative for 8K144 panels, on the same chip floorplan and
with the same neighbours. A 4K144 quadrant in 4:4:4, with the blanking that
the 120 Hz figure assumes, needs 4,400 x 2,250 x 144 x 3 = 4.28 Gsamples/s,
and a lane gives 4.0 at 1.0 GHz. Release 2.0 is a second speed grade of the
block with ``vclk`` at 1.1 GHz (period 0.909 ns), where a lane gives 4.4.
Every port of the top keeps release 1.3's function cycle for cycle, and the
top's ports, pins and pin order are release 1.3's, so the grade drops into
the same chip floorplan. Both levels of both revisions are laid out again.

The outlines, the lane placement in the top, the channels, layers, modes,
memories, scan ports and chain count, the power grid and the spare islands
are those of release 1.3. The lane gains one output, ``rt_frame_start``, on
its east edge (Reconstructed-tile valid).

Clocking and timing targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

===== =============================== ========= ======== ======================
mode  constraints                     vclk      scan_en  purpose
===== =============================== ========= ======== ======================
func  ``constraints/LEVEL_hs.func``   0.909 ns  0        function and capture
shift ``constraints/LEVEL.shift``     10.0 ns   1        scan shift at 100 MHz
===== =============================== ========= ======== ======================

Setup and hold are judged at SS (0.63 V, 100 C), TT and FF, with 5% OCV on
cells and nets, a setup uncertainty of 30 ps and a hold uncertainty of
8 ps, as at 1.0 GHz. Each level, and the top timed flat with its lanes
(``make flat-timing``), must meet these targets in both modes.

============================================ ==================================
figure                                       target
============================================ ==================================
setup slack at SS, TT and FF                 at least +10 ps
hold slack at SS, TT and FF                  at least +6 ps
port registers from the mean clock arrival   within 45.5 ps (5% of the period)
============================================ ==================================

The setup margin covers the hand-off parasitics, which give 4 to 8 ps less
setup slack than sign-off's, and the hold margin the few ps by which flat
timing and the views read lower than a level's own sign-off. The clock trees
stay balanced between the levels as in release 1.2, since the port budgets
and the port-register bound count from the registers' mean arrival.

The grade has no multicycle path. A path of N cycles would be allowed only
where the capture register can load only N edges after the launch register
has loaded, and the launch register cannot load again in between, proved on
the two enables by an assertion in the RTL. No path between the stages S0 to
S6 qualifies, because each stage takes one edge.

Port budgets
~~~~~~~~~~~~

The neighbours keep their port budgets in ns, so the block takes the whole
91 ps by which the period shrinks on its side of each port. The top's
budgets are therefore those of release 1.3 (interface description, Top
ports): quadrant inputs 400 ps, ``qK_ready`` 400 ps, the ``rt*`` and status
outputs 500 ps, AXI 450 ps in and out, and ``rst_n`` 500 ps.

A lane's budgets count from the mean clock arrival at its registers, and the
top's tree clocks the lanes' registers at the top's own mean, so each lane
budget is the top's share of the path across the lane's edge. That share was
measured at the slow corner on the routed trial tops of run 17, both
revisions, with release 1.3's netlists and with the RTL synthesized at
0.909 ns, and on the grade's first tops: for an input the latest arrival at
the lane's pin, and for an output the part of the period that the path takes
after the pin. Each budget is the worst of the six tops, rounded up to 5 ps
with at least 5 ps to spare.

============================================================ ========== ========= ========
lane ports                                                   measured   1.0 GHz   0.909 ns
============================================================ ========== ========= ========
``in_valid``                                                 481.1 ps   450 ps    490 ps
``in_data``, ``in_tag``                                      522.8 ps   450 ps    530 ps
``in_ready`` (output)                                        421.7 ps   460 ps    430 ps
``rt_valid``, ``rt_frame_start``, ``rt_data``, ``rt_tag``    601.2 ps   700 ps    610 ps
``cw_valid``, ``cw_data``, ``cw_tag``                        463.4 ps   650 ps    470 ps
``cw_ready`` (input)                                         466.2 ps   650 ps    475 ps
``rst_n``                                                    683.8 ps   800 ps    690 ps
``scan_en``, ``scan_in``                                     609.1 ps   700 ps    615 ps
``scan_out``                                                 565.0 ps   700 ps    570 ps
============================================================ ========== ========= ========

The ``rt`` figure was measured with the start-of-frame decode still in the
top, and ``rt_frame_start`` takes the budget of the other ``rt`` outputs.
Every minimum delay is 0, since the earliest arrivals at FF lie within 6 ps
of the mean or later.

Reset path
~~~~~~~~~~

The reset input was the twolevel top's worst setup path in release 1.3,
from the south-edge port to lane 0's ``rst_n`` pin at the north end of the
die and on to the lane's reset register, with +17.1 ps at 1.0 GHz. With the
outside 500 ps kept, the same layout would give about -74 ps at 0.909 ns.
The path holds no logic to move, and a register in front of the lanes would move the reset edge of
``in_ready``.

At 1.1 GHz the lane's reset register stays at its ``rst_n`` pin on the
lane's east edge, about 3 um from it, behind one input buffer. The top's
``rst_n`` net from the south port to each lane is buffered by the flow's
repair at 0.909 ns, and the lane's ``rst_n`` budget of 690 ps is derived
from the top's measured share of 684 ps (Port budgets). No register moves,
so every reset edge of the interface is that of release 1.3.

Reconstructed-tile valid
~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.3 ``rtK_valid`` passes a NOR2, a NAND2 and an AOI22 of the
start-of-frame decode after the lane's ``rt_tag`` register. At 1.1 GHz at
most one gate may follow a lane register before the top's port buffer, so
the decode moves into the lane.

The lane's new output ``rt_frame_start`` is registered with ``rt_tag`` in the
S6 register, with the same enable. It equals the start-of-frame decode of
``rt_tag``, which is kind 0 with the start-of-frame bit (tag bits 1:0 = 0
and bit 2 = 1). The RTL assertion ``frame_start_decode`` in the lane checks
this whenever ``rt_valid`` is 1.

The top forms ``rtK_valid`` as lane K's ``rt_valid`` AND (``rt_started[K]``
OR lane K's ``rt_frame_start``), one gate after the lane's registers and
before the port buffer. The flag's next state is release 1.3's, set from the
top's own decode of ``rt_tag``, which feeds only the flag's register. So
``rtK_valid`` has release 1.3's value at every edge (Reconstructed tiles
after reset (release 1.3)).

Refresh stall
~~~~~~~~~~~~~

The write buffer and the staging FIFOs are those of release 1.3 and hold the
same number of cycles (Rates, latency and buffering), so they cover less time
at 1.1 GHz. A 1 us refresh stall of the memory NoC lasts 1,100 cycles, while
the bench's ``stall`` run holds the port for 1,000 cycles, only 909 ns at this
period.

The project's stall test (``make stall-test``, bench
``tests/stall/fbc_stall_tb.sv``) therefore holds ``axi_awready``,
``axi_wready`` and the write responses for 1,100 cycles, at every one of the
96 phases of the segment round, with all four quadrants at full rate, in
both revisions. It checks every tile and segment at each phase and measures
how long each ``qK_ready`` stays low.

==================================================================== ===========================================
figure, at the worst phase                                           result
==================================================================== ===========================================
stall covered before a ``qK_ready`` falls                            942 to 952 cycles (856 to 865 ns)
longest ``qK_ready`` low run, streams started together               155 cycles (140.9 ns), phase 62, quadrant 1
longest ``qK_ready`` low run, q2 and q3 started 3 and 6 cycles late  165 cycles (150.0 ns), phase 78, quadrant 3
``qK_ready`` high again after the stall ends                         7 cycles
tiles or segments lost                                               none at any phase
==================================================================== ===========================================

Up to release 2.1 the bench wrote the line pitch as the second register of
its lane control beat, to address 0x01 (``ERROR_CLEAR``), so the pitch
stayed 0 and the frames' rows overlapped in memory. The bench now writes
the pitch to 0x02 and checks every segment's address against the frame's
rows and columns. Every figure above, and every phase's log, is unchanged
by the correction, since the write path's timing does not depend on the
addresses.

Every tile was accepted once, and every segment written once, in order, with
the right address and data. The cover is less than the derivation under
Rates, latency and buffering gives (about 890 cycles until the coder stops
and 128 more to fill the FIFO, about 1,020), because the lane served last
still has three finished segments in the write buffer when the stall starts.
After the stall a source that sends at exactly the lane's rate sees
``qK_ready`` fall for one cycle after each transfer until its stream ends,
since the lane's FIFO stays full. The grade keeps the memories, so this cover
is stated, not changed.

Power and area
~~~~~~~~~~~~~~

Power on the sustained workload at TT, at 0.909 ns and as the sign-off
reports it, is at most release 1.2's energy per tile plus 10%, that is,
release 1.2's power times 1.1 times 1.1.

=================== ==========
configuration       bound
=================== ==========
lane, base          15.46 mW
lane, twolevel      16.30 mW
top, base           80.77 mW
top, twolevel       84.42 mW
=================== ==========

The top's figures include its four lanes. The memories' analysis figures
scale with the clock, to 1.65 mW for each ``fakeregfile_64x64`` and 4.4 mW
for each ``fakeram_256x128``. Static drop stays shared out as 0.8% in the
lane and 2.2% at the top, and SLVT cells stay at most 32% of the cells of
each level.

The lane's placed utilization stays at most 48.0% in both revisions, the
figure that its outline was sized for. A lane netlist synthesized for
0.909 ns placed the twolevel lane at 48.6% (run 17), so the lanes are
synthesized to release 1.3's constraints, and the layout closes the 0.909 ns
clock with threshold swaps. The top is synthesized to 0.909 ns.

Build and sign-off
~~~~~~~~~~~~~~~~~~

The grade's RTL is release 1.3's with the patch ``hs/rtl.patch``, which
touches three of the lane's files (``fbc_lane``, ``fbc_coder`` and
``fbc_select``) and the top's file. ``RELEASE=2.0`` is the default of make,
and it builds both levels in ``build/fbc_lane_hs-REV`` and
``build/fbc_top_hs-REV``. They sign off with ``signoff/fbc_lane_hs.toml``
and ``signoff/fbc_top_hs.toml``, named ``fbc_lane_hs-$revision`` and
``fbc_top_hs-$revision``, and are judged by release 1.3's bench, unchanged,
which takes its period from the design. Release 1.3 stays buildable with
``RELEASE=1.3``, and ``make signoff-release-1.3`` rebuilds it and checks its
layouts against the checksums of run 16's hand-off.

The deep write buffer derivative (release 2.1)
----------------------------------------------

At 1.1 GHz a 1 us refresh stall of the memory NoC lasts 1,100 cycles, and
release 2.0's write path covers 942 to 952 of them at the worst phase (The
1.1 GHz grade (release 2.0), Refresh stall). Release 2.1 is a derivative of
the 1.1 GHz grade with a write buffer of twice the depth. It has four
``fakeram_256x128``, 64 slots a lane, and the top widens to the east to hold
them. The clock, modes, timing targets, port budgets and ports are those of
release 2.0, and the lanes are release 2.0's, file for file.

The kit's other memories do not serve. Its 128-bit memory comes only 256
words deep, and its 256-bit memories have no write mask, while the buffer
writes 128-bit quarters.

Write buffer
~~~~~~~~~~~~

The buffer is two pairs of ``fakeram_256x128``, 256 segments in all. A
slot's pair is the top bit of its 6-bit number.

==== ============================== ==================== =========================================
pair memories (bank 0, bank 1)      slots of each lane   use
==== ============================== ==================== =========================================
0    ``u_ram0``, ``u_ram1``         0 to 31              release 2.0's buffer, all ordinary traffic
1    ``u_ram2``, ``u_ram3``         32 to 63             segments that find pair 0 without a spare
==== ============================== ==================== =========================================

Within a pair the address is release 2.0's, ``{lane, slot[4:0], beat}``.
Bank 0 of the pair holds quarters 0 and 2 of a segment and bank 1 quarters 1
and 3, so each bank holds one 128-bit half of a beat, as in release 2.0. The
write data of bank 0 reach bank 0 of both pairs, and likewise for bank 1,
and only the pair of the written slot is enabled.

Each pair has its own command register at its pins (enable, write enable and
address), so the clock gate in each memory's wrapper opens only for that
pair's own accesses. Pair 1's address register loads only on pair 1's
accesses, so that its long nets stay still while ordinary traffic uses pair 0
alone. The arbitration is release 2.0's. A read for AXI takes both banks of
both pairs in its cycle, and quarter writes take the banks in the other
cycles, so a read of one pair never overlaps a write to the other.

The read data of the two pairs pass a 2:1 multiplexer in front of the read
register. Its select, the pair of the read slot, is registered with the read
command and again with the memory access, so it reaches the multiplexer in
the cycle in which that read's data leave the memories. Back-to-back reads
from different pairs therefore each return their own data.

``buffer_busy`` of a lane is high while a quarter write of that lane stands
in the command register of either pair. It holds off the lane's frame start
with the other conditions of Frame start.

Slots and free lists
~~~~~~~~~~~~~~~~~~~~

Each lane has two free lists, one for each pair. Pair 0's is release 2.0's
32-slot list, unchanged, so it hands out the lowest free slot of pair 0
exactly as release 2.0 does. A segment takes a slot of pair 1 only on a take
at which pair 0 has no spare slot. That take is the boundary event of the
lane, and it is exactly the take at which release 2.0 stalls the lane's
segment assembly for a slot. Until the first boundary event of any lane,
every port of the top has release 2.0's value at every edge, except that
release 2.1.2's AXI valids fall an edge earlier in a reset (Clocks, reset
and modes). After it, pair
0 still serves every take at which it has a spare.

A single 64-slot list would leave release 2.0's behaviour before the
boundary. When it hands out slot 31 it claims slot 32 as its next spare, and
the next segment takes slot 32 even though pair 0 slots have been released by
then, where release 2.0 takes the lowest released slot.

Slot count and widths
~~~~~~~~~~~~~~~~~~~~~

The slot count is the parameter ``SLOTS`` of ``fbc_top``, 64 in release 2.1.
The top passes it to segment assembly and the write buffer, and its width
``SLOT_BITS`` to the AXI write master, and every width below follows it.
With ``SLOTS`` = 32 the top has one pair and one free list a lane, and the
patched RTL at 32 slots is proved equal to release 2.0's top
(``make deep-rtl-equivalence``). In release 2.1.2 the proof first takes the
reset gate of ``axi_awvalid`` and ``axi_wvalid`` out of a copy of the AXI
write master, since the two releases differ there at the edge after A.

The package ``fbc_pkg`` does not change, because the lanes compile it too and
stay release 2.0's. ``SLOTS_PER_LANE`` stays 32 there, and in the top it
now gives the slots of one pair.

=================================== ============== ============== ==========================================
item                                release 2.0    release 2.1    content
=================================== ============== ============== ==========================================
slots a lane                        32             64
slot number                         5 bits         6 bits         bit 5 selects the pair
memory address                      8 bits         8 bits         lane, slot bits 4:0, beat
read and release slot of the AXI    5 bits         6 bits
write master
segments of a lane not yet          up to 48       up to 80       the lane's slots and 16 outstanding writes
answered
in-flight count                     6 bits         7 bits         checked by ``flight_no_wrap``
write queue                         128 x 10 bits  256 x 11 bits  lane, component, slot, start of line
=================================== ============== ============== ==========================================

The in-flight count of a lane counts its completed segments that the B
channel has not yet answered, and the lane counts as idle for a frame start
only when it is 0. Each of these segments holds a slot or is one of at most
16 outstanding writes, so there are at most 64 + 16 = 80 and the count has
7 bits. The assertion ``flight_no_wrap`` in segment assembly fails if the
count would step up from all ones or down from zero. With release 2.0's
6 bits it would wrap at 64, and a frame start could be taken with segments
of the lane still queued.

The write queue holds every completed segment of every lane, so it has 256
entries of 11 bits. It stays in flip-flops, and each entry is a register
behind its own clock gate, enabled only by a push into that entry, so the
queue's clock power follows the pushes and not its depth.

Cover of a refresh stall
~~~~~~~~~~~~~~~~~~~~~~~~

A lane completes one segment every 32 cycles at full rate (three components
of sixteen tiles in 96 cycles), so its 32 added slots hold about 1,024 more
cycles. The write path is planned to cover about 1,960 cycles (1.8 us) of a
stall at the worst phase, and a 1 us stall should leave every ``qK_ready``
high.

The project's stall tests (``make deep-stall``) hold ``axi_awready``,
``axi_wready`` and the write responses at every one of the 96 phases of the
segment round, with all four quadrants at full rate, with the streams started
together and with q2 and q3 started 3 and 6 cycles late, in both revisions.
A stall of 1,100 cycles must leave every ``qK_ready`` high. Longer stalls
measure the cover in cycles. Every run checks every tile and segment.
Outside the stall the tests' NoC holds ``axi_awready`` and ``axi_wready``
high and answers each write 16 to 40 cycles after its AW and its last W
beat.

==================================================================== ===============================================
figure, at the worst phase                                           result
==================================================================== ===============================================
``qK_ready`` low in a 1,100-cycle stall                              0
stall covered before a ``qK_ready`` falls                            1,983
                                                                     (1,802.5 ns)
stall at which the first take finds a lane's pair 0 without a spare  820
tiles or segments lost                                               none
==================================================================== ===============================================

A start of frame still waits at the head of the top's intake until every
earlier segment of its lane has been answered (Frame start). After a long
stall the lane's segments in the buffer leave at the rate of the AXI port,
shared with the other lanes, so a start of frame soon after the stall can
wait long enough for ``qK_ready`` to fall after the stall has ended. The
stall tests place a start of frame at positions up to 350 cycles after the
end of a 1,100-cycle stall and measure how long it waits in the intake and
how long ``qK_ready`` is low after the stall.

==================================================================== ===============================================
figure, start of frame up to 350 cycles after a 1,100-cycle stall    result
==================================================================== ===============================================
longest wait of the start of frame in the intake                     581
longest ``qK_ready`` low run after the stall                         436 cycles (396.3 ns)
==================================================================== ===============================================

The wait, the low run and the gap below grow with the NoC's answer delay.

The gap test (``+test=frame_gap``) measures how far the start of frame must
follow the stall for no ``qK_ready`` to fall. The gap runs from the first
edge after the stall with ``axi_awready`` and ``axi_wready`` high again to
the first edge with q0's start-of-frame beat valid. Every phase of the
segment round is swept, by 0 to 95 idle cycles before the next frame, and
the streams run at full rate up to them. Whether a ``qK_ready`` falls does
not change monotonically with the gap, so the search bisects, then tries
every gap from one segment round below the result to two above, and ends
with four clear gaps in a row. The figure is the smallest gap from which on
no ``qK_ready`` falls at any phase.

==================================================================== ===============================================
figure, start of frame after a 1,100-cycle stall, both revisions     result
==================================================================== ===============================================
gap with no ``qK_ready`` low, streams started together               3,006 cycles (2,732.5 ns)
gap with no ``qK_ready`` low, q2 and q3 started 3 and 6 cycles late  2,922 cycles (2,656.1 ns)
==================================================================== ===============================================

After the stall the lanes' backlog leaves the buffer at about 0.17
segments a cycle against the 0.125 that the four streams bring in at full
rate, so each cycle of stall adds about 2.8 cycles of gap (a 1,200-cycle
stall needs 3,282). A second stall within about 3 us of the first therefore
finds the buffer still partly full, and the cover applies to a single stall.

Segments taken in a long stall
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a lane's ``qK_ready`` falls in a long stall, all 64 of its slots hold
segments, both free lists are empty and neither holds a spare. The first
tile of the next segment waits at the head of the top's intake, and the 74
beats accepted last wait in front of segment assembly.

=================================================================== =====
place                                                               beats
=================================================================== =====
the lane's input register, FIFO and S0 (``qK_ready`` is low while   64
64 accepted beats wait for S1)
S1 to S6 and the coded-word queue (issue control reserves at most   8
8 words)
the top's intake register slice (output register, skid entry)     2
total                                                               74
=================================================================== =====

The write queue adds nothing, because its entries are completed segments
that already hold slots. Let P be the segment starts among the 74 held beats,
6, 5 or 4 when the waiting tile is of component 0, 1 or 2, and H the
segments that the lane holds when the stall starts (opened and not yet
written, counting those that the three beats read ahead by the W path
complete). A lane then takes exactly 64 + P - H segments from the start of
a long stall until its ``qK_ready`` falls. Over the 96 phases H is 3 to 6
and P is 4 to 6, so a lane takes 63 to 66 segments, and its ``qK_ready``
falls 2,032 to 2,135 cycles into the stall.

The reserve bench (``tests/deep/fbc_deep_reserve_tb.sv``, ``make
deep-reserve``, an extra bench of the top's sign-off) runs three frames of
20 rows with a 2,300-cycle stall in each and full recovery between them,
with stream K started 8K cycles after q0. At the ports it counts each lane's
segment starts (tile 0 of 16 of a component) and tiles accepted from the
first edge with ``axi_awready`` and ``axi_wready`` both low to the edge at
which ``qK_ready`` first falls. Every count must equal 64 + P - H and the
first stall's count. A lane whose ``qK_ready`` does not fall in a stall
fails with the number of segments that fit.

Outline
~~~~~~~

The height of 258 um, the lanes' column, their places, the 10 um channels and
the 4 um west strip are release 2.0's. The top column widens to the east and
is sized as in release 1.0, with the top's own placed cells at about half of
the column area that the memories and their pin channels leave free,
measured on a trial placement on a 200 um die (run 21).

================================ ================ ======================================================
item                             figure           derivation
================================ ================ ======================================================
top's own placed cells           5,023.6 um2      trial placement of the twolevel revision, taps
                                                  included (base 5,014.1 um2)
memories with their channels     6,884 um2        pair 0: 2 x (16.72 + 2 + 0.5) x (84 + 2 x 2) um, the
                                                  pin channel, the row halo and 2 um to the north and
                                                  south; pair 1 from its pin channel to the core's
                                                  edge, 19.23 x 182.03 um, the gap between its
                                                  memories included
top column                       66 um            (2 x 5,023.6 + 6,884) / 258 = 65.6 um, rounded up
top die                          182 x 258 um     4 (strip) + 110 (lane) + 66 (column) + 2
die area                         46,956 um2       the chip floorplan allows 200 x 258 um (51,600 um2)
================================ ================ ======================================================

The data flow from west to east through the lanes' coded-word pins, segment
assembly, the write buffer, the AXI write master and the east ports. Segment
assembly keeps its 16 um east of the lanes. Pair 0 stands east of it at
x = 130 um, mirrored so that its pins face east. Pair 1 stands against the
core's east edge at x = 164.2 um with its pins facing west, so both pairs'
pins face one channel, 17.5 um from pair 0's back to pair 1's pins, which
holds the write bus, the read multiplexer and the read register. The trial
placed few cells east of pair 1, and nothing but the east pins lies there
now. The rows between pair 1's two memories are kept out with the pair, as
they lay more than 20 um from any spare island.

Both pairs stand in release 2.0's rows, bank 0 below and bank 1 above, so
the rows south of the memories, north of them and between the two banks
hold no memory. The memories block M1 to M4, and over a memory only M6 runs
east to west, since M5 and M7 run north to south. The ``rt`` buses from the
lanes' east pins to the east ports (812 nets) and the nets that cross a pair
find their east-west tracks on M6 over the memories or on M2 to M6 in the
free rows.

Pins
~~~~

The top's ports and pin order are release 2.0's.

- West pins keep release 2.0's positions.
- East pins keep release 2.0's order and their places along the edge, and
  move east with the edge.
- South pins (clock, reset and scan) keep release 2.0's positions measured
  from the west edge, between x = 114 and 160 um.

The south pins stay because of the lanes' budgets. On a 200 um die, moved
east with the edge, ``rst_n`` would have about 38 um more wire to lane 0, and
the top's share of the path would grow from 690.7 to about 717 ps against
the lane's 690 ps. ``scan_in`` would grow from 592.1 to about 625 ps against
615 ps. The lanes cannot change, and a register in front of them would move
the reset edges.

Every share of a path that the top takes across a lane's edge must stay
within release 2.0's lane budgets (The 1.1 GHz grade (release 2.0), Port
budgets) on the final tops of both revisions. Release 2.0's twolevel top took
520.2 ps of ``in_valid`` against 490 ps and 690.7 ps of ``rst_n`` against
690 ps, and release 2.1 mends both in the top's own layout. The ``rt`` ports
gain as much wire as the die gains width, about 38 um on a 200 um die.

The top keeps eight scan chains of its own flops, so the scan ports do not
change. The 256-entry write queue lengthens the chains to about 1,060 flops
each, and the project's placed check allows chains of up to 1,100 flops.

Size, power and drop
~~~~~~~~~~~~~~~~~~~~

The top's own logic is planned at about 23,000 cells, release 2.0's about
17,400 and about 5,000 for the write queue and the second free lists. Trial
synthesis gives 21,706 (base) and 21,709 (twolevel).
The sign-off limits allow 46,000, twice the plan, as a ceiling.

Power on the sustained workload at TT and 0.909 ns is bounded by release
2.0's bound and the analysis figure of the two added memories, 2 x 4.4 mW.
The pair 1 memories' clock gates stay off on the workload.

=================== ==========
configuration       bound
=================== ==========
top, base           89.57 mW
top, twolevel       93.22 mW
=================== ==========

Both figures include the four lanes. The twolevel bound is the sign-off
limit, and the base bound is the project's own goal. Static drop stays at
most 2.2% at the top, SLVT cells at most 32% of the top's cells, and the
spare islands follow the 20 um rule over the wider column, which gives
30 islands on a 3 x 10 grid, every point of the logic area within 18.3 um of one.

Build and sign-off
~~~~~~~~~~~~~~~~~~

The derivative's RTL is release 2.0's with the patch ``deep/rtl.patch``,
which touches the top's file, segment assembly and the write buffer.
``RELEASE=2.1`` builds the top in ``build/fbc_top_deep-REV`` over release
2.0's lanes in ``build/fbc_lane_hs-REV``. The top signs off with
``signoff/fbc_top_deep.toml``, named ``fbc_top_deep-$revision``, and the
lanes with ``signoff/fbc_lane_hs.toml``. Both are judged by release 1.3's
bench, unchanged, at 0.909 ns. Release 2.0 stays buildable with
``RELEASE=2.0``, and ``make signoff-release-2.0`` rebuilds it and checks its
layouts against the checksums of run 20's hand-off
(``runs/release_2.0.sha256``). The project's own checks of the derivative
are these.

====================================== ===============================================================
make target                            check
====================================== ===============================================================
``deep-compare``                       release 2.0's and release 2.1's RTL on the same stimuli, every
                                       top port on every edge out of reset up to the first boundary
                                       event, which
                                       it flags and at which release 2.0 must stall; beyond it, for
                                       each quadrant and component, the AW addresses, the W data at
                                       each address and the reconstructed tiles
``deep-stall``                         the stalls and frame starts under Cover of a refresh stall,
                                       and frames of 22 segments under long stalls
``deep-cases``                         the bad cases of both benches, each of which must fail
``deep-rtl-equivalence``               the patched RTL at 32 slots against release 2.0's top
``deep-pin-identity``                  the top's pins in both revisions against release 2.0's, and
                                       in release 2.1.2 against release 2.1's
``deep-lane-budgets``                  the top's share of every path across a lane's edge on the
                                       final tops, against release 2.0's lane budgets
``deep-lane-sums``                     the lanes' files against release 2.0's hand-off
``deep-axi-reset``                     release 2.1.2: the AXI valids in resets that cut a held write
                                       or live traffic (Release 2.1.2)
``deep-checks``                        all of these but the cases, with the SLVT share
====================================== ===============================================================

Release 2.1.2
~~~~~~~~~~~~~

Release 2.1.2 is release 2.1 with ``axi_awvalid`` and ``axi_wvalid`` gated
in the AXI write master by the top's register of ``rst_n``, so that they and
``axi_wlast`` fall just after the first edge that samples reset, as AXI4
requires of a master in reset (Clocks, reset and modes). The patch
``deep/axi_reset.patch`` follows ``deep/rtl.patch`` and changes nothing
else. The top is laid out again from synthesis on release 2.1's floorplan,
with its outline, memories, pins and bumps, over the same lanes, and signs
off with the same configurations. ``RELEASE=2.1.2``, the default, builds it.
``RELEASE=2.1`` still builds release 2.1, whose layouts ``make
signoff-release-2.1`` checks against ``runs/release_2.1.sha256``, and whose
sign-off now fails the AXI reset bench.

The AXI reset bench (``make deep-axi-reset``, also an extra bench of the
top's sign-off) holds a write with the slave not ready in nine directed
resets, three each with AW, W beat 0 and W beat 1 held, and sweeps 24 resets
through live traffic. It requires ``axi_awvalid``, ``axi_wvalid`` and
``axi_wlast`` low at A + 1 and at every later edge of each reset, and
traffic to flow again after it. Release 2.1's write master fails it at
A + 1 (``make deep-axi-reset-cases``).

Releases 1.3.1 and 2.0.1
------------------------

Releases 1.3.1 and 2.0.1 are releases 1.3 and 2.0 with ``axi_awvalid``,
``axi_wvalid`` and ``axi_wlast`` gated at the ports by the top's register of
``rst_n``, so that all three fall just after A, as in release 2.1.2 (Clocks,
reset and modes). They replace releases 1.3 and 2.0 as the products of the
1.0 GHz and 1.1 GHz grades. Nothing else changes at any port, and the lanes
are those of releases 1.3 and 2.0, file for file.

Function
~~~~~~~~

Only the ports are gated. The AW and W register slices, their handshakes
with the NoC and the write master's counters keep the ungated valids, as in
releases 1.3 and 2.0, and they are cleared by the same reset register at
edge A + 1. A handshake that the slices see at edge A + 1 with the port
already low therefore changes no state that the reset leaves. Out of reset
the register is 1 and every port behaves as in releases 1.3 and 2.0 on
every cycle. ``axi_wlast`` is ``w_last`` qualified by the gated
``axi_wvalid``. The RTL change is ``axi_eco/rtl.patch``, which touches only
``fbc_axi_write_master.sv``, a file that no earlier patch changes. It
applies to the sources of both releases.

Implementation
~~~~~~~~~~~~~~

Each release is a metal-only change of its routed top, in both revisions,
like release 1.3's own change. No cell is added, removed, moved or resized.
Each port's existing output buffer takes a gate made of two spare cells on
one island, and in release 2.0.1 a spare buffer takes the other loads off
the gates' reset net where one lies near that net's driver.

================ ======================================= ============================================
reset net        cells                                   gate
================ ======================================= ============================================
``rst_n``        NAND2x1, INVx1                          NAND of the valid and the reset net, inverted
inverted         INVx1, NOR2x1                           NOR of the inverted valid and the reset net
================ ======================================= ============================================

The reset net is a net of the register's tree of buffers and inverters, in
either polarity, and the form follows it. The register's own output is
left out, since its x1 drive already feeds the whole tree. For each port
the layout stage takes the island and the tree net that give the earliest
estimated arrival at the output buffer. The estimate is the later of the
valid net's and the reset net's arrival at the island at the slow corner,
each with 2 ps a micron of new wire divided by its driver's strength, plus
2 ps a micron from the island to the buffer. The two W ports share an
island. Run 26 gives each choice.

The estimate leaves out the load that the reset net's driver carries for
all its other pins. In release 2.0.1 (1.1 GHz) the layout stage therefore
moves each pin of a gate's reset net that is neither a gate of the change
nor a stage of the tree on the way to one, and that had at least 100 ps of
setup slack at SS before the change, behind the free spare BUFx2 nearest
the net's driver, when that buffer lies within 10 um of it
(``AXI_REPEATER_SLACK``, ``AXI_REPEATER_REACH`` in ``flow/axi_eco.mk``).
The driver then carries the gates and the pins that have no slack to give,
and the moved pins take the buffer's delay on paths that can afford it.
In the twolevel top the buffer takes ``axi_bready``'s output buffer and an
AND gate, 70 to 85 um to the south, off the tree's first inverter; in the
base top it takes 25 gates and two further stages of the tree off the
inverter that feeds the AW gate, and the W gates' net keeps its pins, since
no free buffer lies within 10 um of its driver. Release 1.3.1 (1.0 GHz)
has no repeater. Run 28 gives the figures.

In the base and twolevel tops 12 and 14 nets change in release 1.3.1, and
16 and 14 in release 2.0.1. Wires and vias change on M1 to M7 and V1 to
V6, and M8, M9, V7 and V8 are as in releases 1.3 and 2.0. The gate is
written once as a gate-level netlist for each form
(``axi_eco/change.v``, ``axi_eco/change_inverted.v``), and
``flow/axi_eco_edit.tcl`` maps it onto the chosen islands. The route and
splice steps are release 1.3's.

``RELEASE=1.3.1`` and ``RELEASE=2.0.1`` build the changed tops in
``build/fbc_top_meco_axi-REV`` and ``build/fbc_top_hs_axi-REV``, over the
lanes of releases 1.3 and 2.0. The build first checks the routed top that it
starts from against ``runs/release_1.3.sha256`` or
``runs/release_2.0.sha256``. Releases 1.3 and 2.0 stay buildable with
``RELEASE=1.3`` and ``RELEASE=2.0``. The changed tops sign off with
``signoff/fbc_top_meco_axi.toml`` and ``signoff/fbc_top_hs_axi.toml``,
whose limits are those of releases 1.3 and 2.0. Their frozen tables hold
each layout to the start's routed top of the same revision in ports, pins,
pin order, outline, placement, clock tree, base layers and the layers V7,
M8, V8 and M9, with no cell added, removed, moved or resized. The AXI reset
bench (Release 2.1.2) is an extra bench of both, at 1.0 ns in release 1.3.1.
The project's own checks of the change are these.

======================================== ===============================================================
make target                              check
======================================== ===============================================================
``axi-eco-checks``                       every check below except pin identity and the cases
``scan-shift-lane``, ``scan-shift-top``  scan shift through every chain of the final netlists
``reset-check``, ``reset-check-lane``    four-state reset simulation, the top from the patched RTL
``flat-timing``, ``port-skew``           timing of the changed top with the lanes read flat, and
                                         port-register skew
``axi-eco-net-changes``                  every net whose wiring or connections changed, which must
                                         equal the change's own net list
``axi-eco-spares``                       the spare list, with the spares that the change used (and
                                         release 1.3's in release 1.3.1)
``axi-eco-reset``                        the AXI reset bench on the patched RTL in both revisions
``axi-eco-reset-cases``                  the same on the patched and on the release's own RTL, which
                                         must fail at A + 1
``axi-eco-pin-identity``                 pins of the changed top in both revisions, and of each against
                                         the release's own pin lists
======================================== ===============================================================
