Release 2.0 RTL: the start of frame registered in the lane
==========================================================

The grade's RTL is release 1.3's with one timing change, ``hs/rtl.patch``.
It fixes the ports group of the trial (run 17) at the ``rtK_valid`` ports,
as the plan's row "the ``rt`` ports" asks. Nothing else in the RTL moved:
the reset input, clock skew and logic depth groups are closed in the layout
(run 19), and no path is given more than one cycle.

The change
----------

In release 1.3, ``rtK_valid`` passed a NOR2, a NAND2 and an AOI22 after the
lane's ``rt_tag`` register: the top decoded the start-of-frame tile (kind 0
with the SOF bit) from the tag. The decode is now one more bit of the lane's
S6 stage register (``u_coder.u_select.u_stage6``, 133 to 134 bits), loaded
with the tag on the same enable and under the same clock gate, and leaves the
lane as ``rt_frame_start``, a new output on its east edge. The top takes
``rtK_valid = rt_valid and (started or rt_frame_start)``: one OA21 after the
lane's registers, before the port buffer. The started flag's next state still
reads the tag's decode, as in release 1.3; that path ends at a register.

- No register moved. The new bit is added; it has no partner in release
  1.3, and what it drives rests on the proofs and the bench below.
- The lane's assertion ``frame_start_decode`` checks the bit against the
  tag's decode whenever ``rt_valid`` is high, from the first reset on.

Slack before and after
----------------------

Worst ``rtK_valid`` slack at SS, ps, timed as the sign-off times it (stage
timing). Before: trial B (release 1.3's netlists at 0.909 ns, run 17);
after: the grade's layouts (``build/fbc_top_hs-REV``, commit 758d5b1).

=========== ================ ================ ================ ================
quadrant    base, placed     base, routed     twolevel, placed twolevel, routed
=========== ================ ================ ================ ================
rt0_valid   +88.0 / +112.9   +87.1 / +122.0   +82.7 / +111.0   +84.3 / +141.7
rt1_valid   +104.5 / +131.1  +82.4 / +114.3   +84.8 / +130.1   +87.0 / +131.5
rt2_valid   +111.6 / +137.6  +98.1 / +123.8   +99.0 / +129.0   +94.3 / +144.1
rt3_valid   +111.0 / +118.9  +100.2 / +121.7  +77.3 / +134.6   +87.3 / +146.2
=========== ================ ================ ================ ================

Placed is the clock tree stage (``4_cts``, wires estimated); routed is the
trial's routed stage and the grade's final stage. The worst port gained 25
to 34 ps placed and 32 to 47 ps routed. The lanes' ``rt_*`` budget (610 ps)
was derived with the decode still in the top, so it keeps that much margin.

Proofs and the bench
--------------------

- ``make hs-rtl-equivalence`` in each revision: the lane equals release
  1.3's at all 143 outputs (``rt_frame_start`` left out), and the top equals
  release 1.3's at all 791 outputs with the lanes as boxes and each
  ``rtK_valid`` reading the tag's decode in place of the new pin (a copy of
  the top in which exactly those four lines change). Registers are free in
  both (mode replace); every register and memory pin of release 1.3 is
  compared through what the outputs and memory pins show, as release 1.2's
  equivalence did.
- What the top's proof takes as given, that the new pin equals the decode
  whenever ``rt_valid`` is high after a reset, is proved on the coder by
  k-induction at depth 20 (``scripts/frame_start_proof.sh``, about 6 s).
- Not proved: the whole top with its lanes in one proof (inconclusive after
  the 1,800 s budget, with reset held for 4 cycles), and ``rtK_valid``
  before the first reset, when the new bit powers up apart from the tag.
- ``make hs-bench``: the locked bench's twelve runs pass on the grade's RTL
  in both revisions at 0.909 ns and at 1.0 ns, and the assertion never
  fires. The sign-off's bench, coverage and mutant checks of the lanes pass
  (run 20).
- Bad variants (``make hs-equivalence-cases``): the S6 outputs
  ``s6_config`` and ``s6_frame_start`` swapped fails the lane's proof at
  ``cw_data[0]``; ``rt_started`` set without a valid fails the top's at
  ``rt2_valid``; the bit stuck at 0 and the bit loaded a beat late each fail
  the proof on the coder (a trace at step 13) and the assertion in the bench
  (8 and 16 times).

Area
----

The added bit costs one flip-flop and its decode a lane, under
the S6 register's existing clock gate. The twolevel lane placed at 47.7% of
its core (48.0% bound), against 47.5% for release 1.3's netlist at 0.909 ns
(run 17).
