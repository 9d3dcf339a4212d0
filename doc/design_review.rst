Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. A second reading of the plan added cases
R1 to R5, and the top's trial synthesis added R6. Each row gives the failing
case, its severity, the change made to the plan or the reason for none, and
the test or run that covers it. Bench runs are named by their ``+test``
argument, the project's own checks by their make target, and sign-off checks
by their name in the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - Mode 0 tile inside a segment with left column (4095, 4095), seven
       samples 4095 and one 2047. Rounding adds 128 or 256 to the zero
       residuals, and 4095 + 128 wraps to 127.
     - high
     - Every reconstruction is limited to 0 to 4095, in S5 and in the
       decoder.
     - model test ``test_review_dr1``; bench ``extreme``
   * - DR2
     - Rounding by half the weight of the first dropped plane biases flat
       areas by about half a plane.
     - medium
     - The decoder sets the bit of the first dropped plane, the middle of the
       dropped range.
     - model test ``test_review_dr2`` (mean error on ramps of both signs)
   * - DR3
     - Mode 0 payload with both halves on codebooks leaves one bit for the
       fourth plane's right index, and a partial index rebuilds differently
       in coder and decoder.
     - medium
     - An index is sent whole or not at all, spare bits are zero, and every
       reconstruction uses the packed fields only.
     - model test ``test_review_dr3``; bench ``extreme`` (decode of every
       segment)
   * - DR4
     - Lane 0 receives c0, c1, c0. The second c0 tile would read its left
       column before the first one's is written.
     - medium
     - Per-component interlock of six cycles at S1 entry; the top checks the
       rotation and sets the sticky error.
     - bench ``rotation`` (c0, c1, c0 on quadrant 0, and components in random
       order on every lane)
   * - DR5
     - One-row frames under an AXI stall: the next frame's configuration
       arrives while the last frame's segments still wait in the buffer.
     - medium
     - Configuration is staged and becomes active at the quadrant's start of
       frame, whose word waits in the top's intake until the lane's segments
       are written and answered.
     - bench ``config`` (one-row frames queued behind an AXI stall)
   * - DR6
     - Reset in the middle of a burst leaves the NoC one beat off.
     - medium
     - ``rst_n`` is the reset of the AXI interface; the integration notes
       require the NoC port to be reset with the block.
     - bench ``reset`` (reset while a write burst is open)
   * - DR7
     - ``cw_tag`` had no width, so configuration words and frame starts could
       not both be marked.
     - medium
     - ``cw_tag[3:0]`` carries the input tag; lane pins are fixed for both
       revisions.
     - bench ``config``; pin identity check between revisions (``make
       pin-identity``)
   * - DR8
     - The write buffer's cover of a refresh stall was overstated.
     - low
     - Derivation corrected in the specification (Rates, latency and
       buffering).
     - bench ``stall`` (1,000 cycles from the worst phase)
   * - DR9
     - Utilization measured without the macros reads 2 points low.
     - medium
     - Utilization is cells with taps plus macros over the core, read on the
       placed database before clock tree synthesis.
     - floorplan check of the placed lane (``make lane-place``, in CI for
       both revisions)
   * - DR10
     - A 2:1 core gives an outline of 1.94:1.
     - low
     - The ratio applies to the outline.
     - floorplan check of the placed lane (``make lane-place``, in CI for
       both revisions)
   * - DR11
     - Quadrant inputs wired straight to the lane pins leave top ports with
       no cell.
     - low
     - One buffer for each port in a 4 um strip along the west edge.
     - top sign-off ``electrical`` check (port buffers)
   * - R1
     - Two configurations around one frame start: the second was held off
       until the first committed, but the frame start behind it never reached
       the buffer, so the lane hung until reset.
     - high
     - Configuration words are never held off. They write a staged set,
       which becomes active when the start-of-frame word is taken, and that
       word alone waits in the top's intake for the lane's writes to
       finish.
     - bench ``config`` (two configurations before one frame start, one just
       after it)
   * - R2
     - A configuration beat reserved one coded-word place but produced three
       words, so a backed-up queue lost two.
     - high
     - A beat enters S1 only when the queue has room for the words of every
       beat in S1 to S6 and its own: three for a configuration beat.
     - bench ``config`` (configuration beat with the AXI side stalled)
   * - R3
     - The top's IR-drop analysis had no load for the four lanes.
     - medium
     - At the top each hardened lane carries the power of its own sign-off
       run, SRAMs included, which is the sign-off command's default for a
       hardened block.
     - top sign-off ``ir`` check (each lane at the power of its own run)
   * - R4
     - A shortened frame left open segments that the next frame completed,
       so every later frame was stored out of place.
     - medium
     - A start of frame restarts the segment counts in the lane and the top;
       the top drops the open segments, frees their slots and sets the sticky
       error.
     - bench ``early_frame``
   * - R5
     - A long break in the rotation left an open segment at the head of a
       circular slot region, so the lane deadlocked.
     - medium
     - Slots come from a free list per lane, so an open segment holds only
       its own slot.
     - bench ``rotation`` (one component for several hundred tiles)
   * - R6
     - The plan gave the top four chains of about 1,000 flops. The top's own
       logic holds about 6,700 flops (trial synthesis), so each chain would
       hold about 1,700 and shift time would grow by 70%.
     - low
     - The top has eight chains of its own, so 24 chain ports in all.
     - scan shift simulation of the top (``make scan-shift-top``); chain
       lengths in the floorplan check of the placed top (``make top-place``)

Error clear (ECO 1)
-------------------

The change for release 1.1 (``ERROR_CLEAR``, made as an ECO on the routed
top) was reviewed in the same way against the plan's change and the
released specification, interface and top RTL, before the patches were
written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Quadrant 0 idle with one write outstanding. The clear beat enters at
       edge C and its value word reaches the top at T, which grows to
       hundreds of cycles behind a full FIFO or a waiting frame start. A
       SLVERR response at T - 1 is cleared by a decode at the head of the
       intake and kept by one at the coded-word handshake, so no bench can
       judge the flag after a bad response.
     - high
     - The specification states the clear by what the ports show: causes in
       the clearing quadrant's stream are ordered with it, a B response or
       another quadrant's cause between C and the clear acting is order
       free (the integration notes give the window and what software should
       do), and with the lane idle the flag reads 0 from edge C + 14. A
       cause in the clear's cycle wins, checked by an assertion in the
       status unit.
     - bench ``axi_errors`` (a SLVERR then a clear from each idle quadrant,
       the flag sampled from C + 14; a cause in the clear's cycle), bench
       ``rotation`` and ``early_frame`` (a cause just before and just after
       a clear), bench ``reset`` (a clear at R + 1)
   * - E2
     - Moving the D input of ``sts_error`` onto copied logic leaves the old
       merge of the ten error causes, and the gates that fed only it,
       without a load. The sweep removes them, and a removed start cell
       fails the frozen placement. Copying the whole fan-in also adds tens
       of cells, not a handful.
     - medium
     - The removed cells are listed under ``except`` for each revision, by
       the names that the first run printed and with the reason, and the
       ECO's goals on cells added and removed are set from that run.
     - ECO sign-off ``frozen`` and ``goals`` (``fbc_top_eco``), passed in
       the release runs of run 11; run 10 names each removed cell
   * - E3
     - A new register address put in ``fbc_pkg``, which the lane compiles
       too, makes the lane's RTL differ from what its release 1.0 run
       signed off, so the top's ``levels`` check fails and both lanes need
       new sign-offs.
     - medium
     - The RTL patch changes only packet decode, status and the top, with
       the address as a local parameter of packet decode, and the ECO's
       file list takes every lane file from ``rtl/`` unchanged.
     - ECO sign-off ``levels`` (``fbc_top_eco``, against the lane's own
       runs), passed in run 11, whose lane hand-off files have release
       1.0's checksums

Power recovery and spare cells (release 1.2)
--------------------------------------------

The change for release 1.2 (all layers of both levels laid out again for
power, with spare cells) was reviewed in the same way against the plan's
change and the release 1.1 layouts, before its scripts were written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The stitch chains every scan flop, so a spare flop with its clock
       tied sits on a chain and never shifts, and the scan shift fails that
       chain. Left off the chains, it fails the placed check and the scan
       shift, which count every scan flop. A dont-touch on it also stops
       the tree builder.
     - high
     - The spare flop takes the clock net, so the tree hangs it on its
       nearest leaf, and is stitched with D tied low; only the spare gates
       are dont-touch.
     - scan shift through every chain of the final netlists of both levels
       (``make scan-shift-lane scan-shift-top``), and the placed check's
       chain count, in run 14
   * - P2
     - The top's registers are clocked at 380 to 395 ps at SS because they
       are balanced to the lanes' registers. A top register taken off that
       balance comes about 170 ps earlier, while the port-register skew
       (38.7 ps against 50) lets the mean move only about 11 ps, and the
       chip's tree is set for that latency.
     - high
     - The balance stays. Only where the delay sits in the top's tree may
       change. A trunk of eight buffers from the clock port was tried and
       not kept, because the tree builder balanced every branch below it
       as before and added the trunk on top (run 13).
     - port-register skew check (``make port-skew``) and the insertion
       delay at each corner against release 1.1 in the integration notes,
       run 14
   * - P3
     - The release 1.0 build keys hash the level settings, floorplan, scan
       and clock tree scripts and the RTL. A change to them gives a rebuilt
       release 1.0 top other gate names, so the ECO's ``except`` names
       match nothing, its added-cell goal no longer holds, and checksums
       differ from the released layouts.
     - high
     - Release 1.2 has its own settings, hooks, build folders and RTL patch
       (``RELEASE=1.2``), and no file that the release 1.0 and 1.1 builds
       read changes.
     - ``make signoff-releases`` rebuilds releases 1.0 and 1.1 and checks
       their DEF and GDS against ``runs/release_1.1.sha256``, in run 14
   * - P4
     - At a 21 um pitch the top's rows (logic column, west strip, channels,
       margins) need about 50 islands, some 650 cells or 3% of the top.
     - medium
     - Islands cover only the areas that hold logic, on the fewest tiles
       that keep every logic cell within 20 um of an island; the lane's
       islands count in its utilization.
     - spare check of the final layouts (``make spare-cells``, largest
       distance) and the floorplan check's utilization, run 14
   * - P5
     - Hold read on the views or flat is 3 to 6 ps lower than a level's own
       sign-off, so a lane signed off at 0 ps of hold can fail flat timing.
     - medium
     - Hold at least +6 ps at every corner in both modes at each level,
       setup at least +10 ps, and the flow keeps its 10 ps hold repair
       margin; recovery stops short of them.
     - the goals on hold and setup slack in the release 1.2 limits, and
       flat timing (``make flat-timing``), run 14

Reconstructed tiles after reset (release 1.3)
---------------------------------------------

The change for release 1.3 (each quadrant's ``rtK_valid`` held until its
first start of frame after reset, made as a metal-only change of release
1.2's routed top) was reviewed in the same way against the plan's change,
the released specification, interface and integration notes, the RTL of
both levels, the spare-cell script and release 1.2's top configuration,
before its patches and scripts were written. Mapping the flag and the output
logic onto one island showed that the change fits the island's cell types.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The sign-off design of every top lists twelve bench runs (``workload``,
       ``latency``, ``stall``, ``reset``, ``config``, ``extreme``,
       ``rotation``, ``early_frame``, ``axi_errors``, ``dark_direct`` and
       two ``random`` seeds), and sign-off allows at most twelve, under
       40 s together. A thirteenth run for the new cases fails the design
       check in CI and in ``make signoff``.
     - high
     - The new cases go into existing runs. The reset run starts a quadrant
       in mid-frame after one of its resets, and the latency and
       early-frame runs, which already send tiles before the first start of
       frame, check that those tiles raise no ``rtK_valid`` and that the
       start-of-frame tile leaves at edge 8.
     - bench ``reset``, ``latency`` and ``early_frame``, with the twelve
       runs kept; sign-off ``design`` and ``bench`` checks
       (``fbc_top_meco``)
   * - M2
     - ECO 1 changed the wiring of 20 (base) and 6 (twolevel) nets that it
       was not asked to touch, because the incremental router moves
       neighbouring nets and clock trunks whatever their wire type. The
       frozen layers and the insertion delay then fail, and no cell can be
       added to mend a hold miss that the moved wires cause.
     - high
     - Every other wire is held. In a scratch session from release 1.2's
       DEF every net that the change does not touch is made special with
       its own shapes, only the changed nets are routed, and their wiring
       is spliced into the patched DEF. A check lists every net whose
       wiring or connections changed, which must equal the change's own
       net list.
     - ``make meco-net-changes`` on both revisions and its bad cases
       (``make net-changes-cases``); sign-off ``frozen`` check
       (``fbc_top_meco``); hold at every corner in the release run, run 16
   * - M3
     - Only release 1.1's checksums were committed. Release 1.2's stood in
       the uncommitted hand-off manifests of run 14, so a rebuilt start for
       the change could only be compared with itself.
     - high
     - The final DEF and GDS sums of both levels in both revisions of
       release 1.2 are committed as ``runs/release_1.2.sha256``, from run
       14's manifests, before any release 1.3 file. The layout stage checks
       the rebuilt start against them first and stops on a mismatch. The
       rule on unchanged files names the files that the stages of releases
       1.0 to 1.2 hash.
     - the stage's checksum step (``start.checked`` against
       ``runs/release_1.2.sha256``) in the clean release run, run 16
   * - M4
     - A flag reset from ``rst_n`` directly clears at edge A, one edge
       before the top's other state, so a tile that release 1.2 shows at
       A + 1, and that the reset run judges, is held.
     - medium
     - The flag is cleared by the lane's ready reset register
       ``ready_rst_n[K]``, so it clears at A + 1 with the top's other
       state.
     - bench ``reset`` (a tile shown at A + 1); ``make reset-check`` on the
       patched RTL, in ``make meco-checks``
   * - M5
     - The lane's ``rt_*`` outputs may arrive up to 300 ps after the clock
       (output budget 700 ps), and the top's ``rt`` ports must be reached
       by 500 ps (output budget 500 ps), so about 200 ps at SS are left for
       the top's wire, the new decode (three x1 RVT gates on the tag path)
       and the port buffer.
     - medium
     - Release 1.2's ``rt`` port slack is read first. The island is chosen
       by its flip-flop's clock arrival, within 25 ps of the mean at the
       top's registers (port-register bound 50 ps), then by the shortest
       wire on the tag path and then by the detour of ``rt_valid``. The
       port buffer stays the driver of ``rtK_valid``.
     - setup of the ``rt`` ports at SS in sign-off (``fbc_top_meco``);
       ``make port-skew`` in ``make meco-checks``; the island choice in
       run 15
   * - M6
     - Sign-off matches renamed registers, but a register whose stored
       value is the inverse of the RTL's may not match, and the spare
       flip-flop has only an inverted output.
     - low
     - Both polarities were tried on all four quadrants with the sign-off's
       ``equiv`` check, and both passed in 35 s each. The RTL's polarity is
       kept, so the flip-flop's QN carries the inverted flag.
     - sign-off ``equiv`` and ``rtl`` checks (``fbc_top_meco``), runs 15
       and 16

The 1.1 GHz grade (release 2.0)
-------------------------------

The second speed grade (``vclk`` at 1.1 GHz, release 1.3's function with
both levels laid out again) was reviewed in the same way against the plan's
grade, the whole plan, the earlier reviews and the released run records,
with cases worked at 0.909 ns. The review also recomputed the 4K144 rate,
the power bounds, the drop, the ``rt`` port arithmetic and the hold and scan
shift margins, and found them sound.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The plan allowed a multicycle path where both registers load every
       other cycle. S3 and S4 of the two-level coder both load once per
       tile, yet S4 captures one edge after S3 loads, so a 2-cycle
       exception on the 31-cell path (895 ps of cells) would pass sign-off,
       gate simulation and equivalence while S4 captures an unsettled value
       at SS.
     - high
     - A path of N cycles only where the capture register can load only N
       edges after the launch register has loaded, and the launch register
       cannot load in between, proved on the enables by an RTL assertion.
       No path between S0 and S6 qualifies, and the grade has no multicycle
       path.
     - sign-off ``exceptions`` check (``fbc_lane_hs``, ``fbc_top_hs``,
       run 20), which counts two exceptions a level, the case analysis of
       ``scan_en`` in each mode, and no multicycle or false path; the new
       bit ``rt_frame_start`` by the RTL assertion ``frame_start_decode``
       in the lane, exercised by the bench's twelve runs in both revisions,
       and by the proof on the coder (``make hs-rtl-equivalence``, run 18)
   * - H2
     - The twolevel top's worst setup path in release 1.3 is ``rst_n`` from
       the south port to lane 0's pin at the north end and the lane's reset
       register, +17.1 ps. With the outside 500 ps kept it is about -74 ps
       at 0.909 ns, it holds no logic to move, and a register in front of
       the lanes would move the reset edge of ``in_ready``, which the reset
       run checks.
     - medium
     - The lane's reset register stays at its pin, and the lane's ``rst_n``
       budget (690 ps) is derived from the top's measured share of the path
       (684 ps, run 17). No register moves, so every reset edge is release
       1.3's.
     - bench ``reset`` at 0.909 ns, passed in the sign-off ``bench`` check
       (``fbc_top_hs``), run 20; ``rst_n`` into the lanes +72.0 ps (base)
       and +46.4 ps (twolevel) at SS on the final tops (runs 19 and 20),
       against +17.1 ps at 1.0 GHz in release 1.3
   * - H3
     - The write buffer and FIFOs hold about 1,020 cycles, 0.93 us at
       1.1 GHz, so a 1 us refresh stall (1,100 cycles) holds ``qK_ready``
       low at the worst phase. The bench's 1,000-cycle ``stall`` run lasts
       909 ns and no longer tests 1 us.
     - medium
     - The memories stay. The cover in time is stated in the specification
       and the integration notes, and listed open in the README.
     - ``make stall-test``, a 1,100-cycle stall at each of the 96 phases
       with all four quadrants at full rate, in both revisions: 942 to 952
       cycles (856 to 865 ns) covered at the worst phase, ``qK_ready`` low
       for at most 155 cycles (140.9 ns) with the streams started together
       and 165 cycles (150.0 ns) with q2 and q3 started late, nothing lost
   * - H4
     - The plan's "utilization is reported" dropped the lane's 48.0% bound.
       The twolevel lane placed at 47.1% in release 1.2, about 49 um2 below
       the bound, and one duplicated 128-bit stage register costs about
       47 um2.
     - medium
     - The 48.0% placed bound stays in both revisions, changes without area
       come first, and each duplicated register is counted against the
       room. A lane netlist synthesized for 0.909 ns placed the twolevel
       lane at 48.6% (run 17), so the lanes are synthesized to release
       1.3's constraints.
     - placed check of the grade's lanes (``make lane-place``, in CI for
       both revisions): 42.4% (base) and 47.8% (twolevel) on the final
       lanes (run 20)
   * - H5
     - The sign-off and the project's skew check allow the larger of 5% of
       the period and 30 ps, 45.5 ps at 0.909 ns, so a top between 45.5 and
       50 ps would meet the plan's 50 ps and fail sign-off.
     - low
     - 45.5 ps in the specification and the integration notes.
     - port-register skew check (``make port-skew``) on the grade's tops,
       bound 45.5 ps: 31.3 ps (base) and 20.8 ps (twolevel) at SS, flat,
       run 20

The deep write buffer derivative (release 2.1)
----------------------------------------------

The derivative (the 1.1 GHz grade with a write buffer of four
``fakeram_256x128`` on a wider top, over release 2.0's lanes) was reviewed in
the same way against the plan's derivative, the whole plan, the earlier
reviews, release 2.0's RTL, bench, pins and run records and the kit's memory
abstracts, with cases worked at 0.909 ns. The review also recomputed the
chip's slot of 200 x 258 um (about 184 um of width needed), the power bounds
(about 7.3 mW left for added logic), the extra ``rt`` wire (about 20 ps
against 40 to 46 ps of margin), the 2:1 read multiplexer and the 256-entry
write queue at 0.909 ns, the cell and chain estimates and the reasons why
the kit's other memories do not serve, and found them sound.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - One 64-slot free list, quadrant 0, a 900-cycle stall from the worst
       phase. The take of slot 31, at about cycle 874, claims slot 32 as
       the next spare. Pair 0 slots come back from about cycle 902, but the
       spare is refreshed only at the next take, so the segment that opens
       at about cycle 966 takes slot 32 where release 2.0 takes the lowest
       released slot. Its quarter write to pair 1 then overlaps a pair 0
       read, and a W beat leaves a cycle earlier than in release 2.0.
     - high
     - Pair 0 keeps release 2.0's 32-slot free list, and each lane has a
       second list for pair 1. A pair 1 slot is taken only on a take at
       which pair 0 has no spare, which is the take at which release 2.0
       stalls the lane.
     - ``make deep-compare`` at stalls that reach the boundary event and
       then drain, every top port on every edge up to the event, which it
       flags, with release 2.0 stalling there; its bad cases (``make
       deep-cases``); run 23
   * - D2
     - Four aligned quadrants and a 900-cycle stall. Release 2.0's lanes 1
       to 3 stall at about cycle 874 and restart in write-queue order,
       while release 2.1's carry on, so the AW order across quadrants
       differs inside the range in which the plan required identical ports.
     - medium
     - Cycle identity up to the first take that finds a lane's pair 0
       without a spare (820 cycles into a stall at the worst phase, with
       stalls just short of and beyond it as boundary cases), which the comparison bench flags.
       Beyond it, for each quadrant and component, the AW addresses, the W
       data at each address and the reconstructed tiles. The order across
       quadrants and components stays free, as the interface states.
     - ``make deep-compare`` on both sides of the event, in both revisions,
       with the bench's traffic and AXI stalls at every phase, streams
       aligned and staggered:
       the first take that finds pair 0 without a spare comes 830 cycles into the stall with aligned streams (phase 62, lane 1) and 820 with staggered streams (phase 78, lane 3), and the ports are identical up to stalls of 819 and 807 cycles; run 23
   * - D3
     - The slot count sits in ``fbc_pkg``, which the lanes compile. Raised
       there, it changes the lanes' RTL, which must stay release 2.0's.
       Kept at 32, the AXI write master's 5-bit slot ports read slot 32 as
       slot 0, write slot 0's data and release slot 0 while its segment is
       still queued, and the 6-bit in-flight count wraps at 64 of the 80
       segments that a lane can have unanswered, so the lane reads as idle
       and a frame start is taken with 63 segments still queued.
     - high
     - The slot count is the parameter ``SLOTS`` of ``fbc_top`` (64), passed
       to segment assembly, the write buffer and the AXI write master, with
       6-bit read and release slots and a 7-bit in-flight count checked by
       the assertion ``flight_no_wrap``. ``fbc_pkg`` does not change.
     - ``make deep-stall`` (frames of 22 segments under long stalls);
       the assertion in every simulation of the top, in the locked bench
       (``signoff run --only bench`` on ``fbc_top_deep``, both revisions at
       0.909 ns) and in the sign-off's mutants; the proof at 32 slots
       against release 2.0's top (``make deep-rtl-equivalence``); sign-off
       ``levels`` check (``fbc_top_deep``, against the lanes' own runs);
       run 23
   * - D4
     - Release 2.0's ``rst_n`` pin is 3.3 um from the east edge. Moved with
       the edge to a 200 um die, its path to lane 0 grows by about 38 um,
       and the top's share from 690.7 to about 717 ps against the lane's
       690 ps. The share of ``scan_in`` grows from 592.1 to about 625 ps
       against 615 ps. The lanes cannot change, and a register in front of
       them would move the reset edges.
     - medium
     - The south pins keep release 2.0's positions measured from the west
       edge. The east pins keep their order and their places along the
       edge, and the west pins stay.
     - ``make deep-lane-budgets`` on both final tops against release 2.0's lane
       budgets: ``rst_n`` 643.0 and 664.0 ps (base and twolevel),
       ``scan_in`` 563.5 and 579.7 ps;
       ``make deep-pin-identity``; runs 22 and 23
   * - D5
     - Lane 1's reserve free list with bit 25 inverted in its spare flag. In
       a stall long enough to take all 64 slots, the take of slot 63 leaves
       the list's mask empty, and the flag stays set with slot 32 as the
       spare, so the next segments of the lane take slot 32 while it is in
       use. Their quarter writes overwrite its unread segment, each extra
       segment pushes a write-queue entry, and ``q1_ready`` never falls.
       The locked bench's longest stall is 1,000 cycles, and no lane empties
       its reserve list there, so the mutant survived.
     - medium
     - No design change. A bench at the top's ports counts the segments
       that each lane takes from the start of each of three long stalls
       until its ``qK_ready`` falls, against the capacity that the
       specification derives and against the first stall.
     - ``make deep-reserve`` (both revisions, an extra bench of the top's
       sign-off) and ``make deep-reserve-cases`` (the bit-25 mutant and a
       pair 0 list that loses slot 31); the sign-off's mutation check in
       the whole runs; run 24
   * - D6
     - A start of frame soon after a 1,100-cycle stall with every stream at
       full rate up to it. The frame waits for the lane's backlog, and
       ``qK_ready`` can fall after the stall ends. Release 2.1 measured only
       starts up to 350 cycles after the stall, which does not tell the
       picture-quality engine how long a gap is safe.
     - low
     - No design change. The shortest gap with no ``qK_ready`` low at any
       phase is measured, and the integration notes set it against a 4K144
       quadrant's vertical blanking (3,006 against 305,556 cycles).
     - ``make deep-stall`` (the frame-gap steps, held to 2,850 to 3,100
       cycles) and its bad case of a 1,200-cycle stall in ``make
       deep-cases``; run 24

The review also raised smaller points, which were taken into the
specification or needed no change.

- Over a memory only M6 runs east to west, so the top's column keeps the
  rows south of, north of and between the memories free of them, for the
  ``rt`` buses and the nets that cross a pair. The arrangement is checked
  on the congestion map and the picture of the trial placement (run 21).
- The read data's pair select is delayed with the read, so that
  back-to-back reads from different pairs each return their own data. It is
  exercised by the stalls of ``make deep-stall``, which drain segments
  of both pairs (305 back-to-back reads that switch pair with aligned streams, 288 with staggered streams).
- ``buffer_busy`` covers the command registers of both pairs, so a frame
  start waits for a quarter write of its lane in pair 1. It is exercised by
  the frames of ``make deep-stall`` that end on a segment in pair 1
  (2 to 4 lanes end a frame at a segment position of 249 or more).
- A start of frame soon after a 1,100-cycle stall waits for the lane's
  backlog, so ``qK_ready`` can fall after the stall. The stall test measures
  it with starts up to 350 cycles after the stall, and the specification and
  integration notes state the figure
  (436 cycles, 396.3 ns).
- Release 2.0's README gives the cover at the worst phase as 942 to 952
  cycles, where its low runs of 165 and 155 cycles give 935 and 945. The
  figures agree and stay. The cover counts from the start of the stall to
  the first low cycle, and each low run ends 7 cycles after the stall
  (release 2.0's stall test: ``q3_ready`` low from S + 942 with 158 of its
  165 cycles in the stall at phase 78, ``q1_ready`` from S + 952 with 148 of
  155 at phase 62), so 1,100 + 7 - 165 = 942 and 1,100 + 7 - 155 = 952.
