Release 2.0.1: the reset net's repeater, and its release
========================================================

Run 28 mended release 2.0.1's twolevel top, whose ``axi_awvalid`` had
+0.5 ps of flat setup at SS against the 1.1 GHz grade's +10 ps in run 27,
checked all four changed tops of releases 1.3.1 and 2.0.1 against their
grade's bars, and wrote release 2.0.1's hand-off and sums again. Release
1.3.1 did not change.

The miss
--------

``make flat-timing`` on run 27's build of release 2.0.1's twolevel top
(``scripts/flat_timing.tcl`` and a session that listed the tree of the
reset register, function mode, SS):

======================================== =========== ============ ===========
point                                    cell        load         arrival
======================================== =========== ============ ===========
``axi_rst_n`` register, QN               SDFHx1      10.6 fF, 3   548.6 ps
tree's first inverter (``rebuffer1547``) INVx4       31.1 fF, 5   619.5 ps
gate on island 17                        NAND2x1,    0.9, 4.1 fF  709.8 ps
                                         INVx1
output buffer (``output533``)            BUFx2       14.6 fF      792.9 ps
``axi_awvalid``                                                   810.4 ps, required 811.0 ps
======================================== =========== ============ ===========

The inverter drove the AW gate 100 um to the north, the two W gates 20 um
to the north, ``axi_bready``'s output buffer 85 um to the south and an
AND2x2 70 um to the south, with 120 ps of slew at its far pins. The two
southern pins had +115.8 ps (``axi_bready``) and +443.5 ps of setup slack.
The valid reached the AW gate at 553.9 ps, 65 ps before the reset, so the
reset net set the port's arrival. The island choice of run 26 estimates
the wire from a net's nearest pin to the island, but not the load that
the net's driver carries for all its other pins.

Three ways that run 26 had not tried were weighed before any layout:

- a repeater on island 17's BUFx2, at the far end of the net, would leave
  the 100 um wire and the southern branch on the inverter, and add its own
  delay;
- a second reset register on a spare flip-flop near the AW island would be
  a register that the synthesized netlist does not have, for the
  equivalence, scan and crossing checks to answer for;
- every other net of the tree arrives later than the first inverter's
  (``_17716_``, INVx2, at 646.6 to 650.5 ps, and the nets behind it
  later still), and the register's own output was tried in run 26.

The change taken is the first idea at the other end of the net: the free
spare BUFx2 nearest the inverter takes the pins that can afford its delay,
so that the inverter drives only the gates.

The rule
--------

``flow/axi_eco_edit.tcl``, with ``MECO_REPEATER_SLACK`` and
``MECO_REPEATER_REACH`` (set for release 2.0.1 only, to 100 ps and 10 um,
in ``flow/axi_eco.mk``), takes each net that feeds a gate of the change,
reads the setup slack at SS of each of its pins before the change, and
moves every pin that is neither a gate of the change nor a tree stage
on the way to one, and that has at least 100 ps of slack, onto the output of
the free spare BUFx2 nearest the net's driver, if that buffer lies within
10 um of it. The island and net of each gate are chosen as before. The
cells stay where they are; the moved pins, the net that lost them, the
buffer's tie and the new net are rerouted among the held wires of all
other nets, as in run 26.

``make axi-eco-views RELEASE=2.0.1`` (stage log ``axi_eco_edit.log``):

=========== ======================================================================
top         repeater
=========== ======================================================================
base        ``net1521`` (AW gate, INVx4 with 28 pins): ``spare_9_buf_1``, 3.0 um from
            the driver, takes 27 pins (25 gates that take the reset and two further
            stages of the tree); ``net1520`` (W gates): the nearest free buffer,
            ``spare_8_buf_1``, lies 25.4 um away, so the net keeps its pins
twolevel    ``net1547`` (AW and W gates): ``spare_9_buf_1``, 8.5 um from the driver,
            takes ``axi_bready``'s output buffer and the AND2x2
=========== ======================================================================

16 nets changed in base (14 in run 27) and 14 in twolevel (12), with 358
and 319 um of new wire (317 and 331 um). The rule took two trials on the
base top before this form, neither of them timed. The first had no
exception for tree stages: it put the inverter that feeds the AW gate
behind a buffer 25.4 um away, since that inverter's input had over 100 ps
of slack before the change, and it was stopped at the final stage. The
second had no reach: it moved the W gates' net's one other pin onto that
same buffer, which added a 25 um branch to the net in place of taking one
off.

Release 1.3.1 takes no repeater. Its tops, built again with the new
script, matched ``runs/release_1.3.1.sha256`` in both revisions, and the
twolevel top of release 2.0.1 came out byte for byte the same with the
script's final text as with its first.

Timing
------

Flat timing with the lanes (``make flat-timing``, worst setup at SS in
function mode, worst hold of the six sessions), and the sign-off's whole
runs (setup at SS, hold at FF), run 27 against run 28:

========================================= ==================== ====================
figure                                    2.0.1 base           2.0.1 twolevel
========================================= ==================== ====================
flat, ``axi_awvalid`` at SS               +39.1 -> +80.1 ps    +0.5 -> +23.0 ps
flat, worst setup at SS                   +18.0 -> +18.0 ps    +0.5 -> +23.0 ps
flat, worst hold                          +9.3 -> +8.6 ps      +10.5 -> +10.5 ps
sign-off, setup at SS                     +54.9 -> +62.9 ps    +11.6 -> +32.7 ps
sign-off, hold                            +10.9 -> +10.9 ps    +7.7 -> +7.2 ps
sign-off, ``axi_awvalid``                 +54.9 -> +91.9 ps    +11.6 -> +35.5 ps
sign-off, ``axi_wvalid``, ``axi_wlast``   +108.6, +105.3 ->    +41.5, +29.7 ->
                                          +106.9, +107.2 ps    +64.2, +53.1 ps
sign-off, ``axi_bready``                  +181.4 -> +180.9 ps  +123.4 -> +70.9 ps
power, top with its lanes                 74.00 -> 74.00 mW    77.12 -> 77.12 mW
========================================= ==================== ====================

Every flat session of both tops met +10 ps setup and +6 ps hold at SS, TT
and FF in both modes. The twolevel top's worst setup in the sign-off is now
``axi_wready`` into ``w_in_flight[1]`` (+32.7 ps; release 2.0 +30.7 ps).

Two hold figures moved on paths that the change does not touch: the
sign-off's hold of the twolevel top, on the feedthrough of ``q0_data[86]``
into lane 0 at FF (+7.7 to +7.2 ps; release 2.0 +9.9 ps), and the flat hold
of the base top at SS, ``rst_n`` into ``ready_rst_n[1]`` (+9.3 to +8.6 ps).
No net of either path is among the changed nets (``make
axi-eco-net-changes``); the shifts were not traced. Both stay above the
grade's +6 ps.

The sign-off's whole runs of both changed tops (``signoff run
signoff/fbc_top_hs_axi.toml``) ran on the work build. The base run read
the files of commit 1d5aa90; the twolevel run read the same files but for
the ``nets_rerouted`` goal, then at most 14, which its 14 nets met. Base
gave SIGNOFF PASS (31 passed); twolevel 30 passed and the record failed on
``setup_slack_ns`` (+32.7 ps against the recorded +11.6 ps). ``signoff run
--record --only size,placement,routing,power,slack,constrained,exceptions``
wrote both tops' rows again (commit b811863). Frozen passed in both: no
cell added, removed, moved or resized, and V7, M8, V8 and M9 unchanged.

Own checks
----------

``make axi-eco-checks`` on the work build, each revision of both releases:

========================================= =========== =========== =========== ===========
check                                     1.3.1 base  1.3.1 two.  2.0.1 base  2.0.1 two.
========================================= =========== =========== =========== ===========
scan shift, lane and top                  pass        pass        pass        pass
reset from an unknown start               pass        pass        pass        pass
flat timing, every session                met         met         met         met
port-register skew                        met         met         met         met
nets changed, exactly the change's list   12          14          16          14
spare cells used by this change           6           6           7           7
AXI reset bench, patched RTL              pass        pass        pass        pass
========================================= =========== =========== =========== ===========

Flat timing of release 1.3.1 gave the figures of run 27 again (worst setup
at SS +16.4 and +12.5 ps, worst hold +10.3 and +10.7 ps, against the
1.0 GHz grade's 0 ps at SS and FF). Its final DEF and GDS are those of run
27, byte for byte, so run 27's whole and release runs of its tops (SIGNOFF
PASS) stand for them; they were not run again.

Hand-off
--------

``make handoff RELEASE=2.0.1`` ran on the work build at commit 5128cd0
with a clean work tree, from 00:00 to 00:11. Every pin comparison passed
(18): the two revisions of each level in DEF, LEF and GDS, and each
revision's top and lane against release 2.0's own pin lists. Each folder's
manifest names commit 5128cd0, clean. An earlier run of the target at the
same commit wrote manifests that named a modified work tree, since
documents were being edited beside it, and it was run again with the
edits set aside. ``make release-sums-2.0.1`` then wrote
``runs/release_2.0.1.sha256`` (commit b1c405f). The lanes' four sums are
those of release 2.0 and run 27; the tops' four are new.

The picture shows the change's 14 nets alone on the east part of the
twolevel top, with the repeater's branch to ``axi_bready`` at the south:

.. figure:: ../doc/images/fbc_top_hs_axi-twolevel_changed_nets.png

   ``make axi-eco-nets-image RELEASE=2.0.1 REVISION=twolevel`` on run 28's
   work build.

Release runs
------------

``signoff run signoff/fbc_top_hs_axi.toml --release`` on the work build at
commit b1c405f, four threads a revision, side by side from 00:12 and
00:17: SIGNOFF PASS for both tops (31 passed; not applicable: antenna,
rebuilt, faults), with the figures of the whole runs above, the frozen
layers and every goal held. Their excerpts replace run 27's in
``runs/signoff/fbc_top_hs_axi-base.txt`` and
``runs/signoff/fbc_top_hs_axi-twolevel.txt`` (run 27's stay in commit
a4c63d7). The lanes did not change, and run 27's release runs of them
stand.

Clean clone and CI
------------------

``make signoff-release-2.0.1`` ran on a clean clone of commit b1c405f with
an empty build folder and the default four threads, from 00:11 to 01:30
(78 minutes), and exited 0. It rebuilt releases 1.2, 1.3 and 2.0 from
committed files, held release 2.0's tops to ``runs/release_2.0.sha256``,
made the change with the same repeaters and nets as the work build (16 and
14 nets), and gave::

  SIGNOFF PASS fbc_lane_hs-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fbc_top_hs_axi-base: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS fbc_lane_hs-twolevel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fbc_top_hs_axi-twolevel: 31 passed; not applicable: antenna, rebuilt, faults

with the whole runs' figures of the work build (setup +62.9 and +32.7 ps,
hold +10.9 and +7.2 ps, power 74.00 and 77.12 mW). Every own check of both
revisions passed, among them all twelve flat timing sessions (twolevel
``axi_awvalid`` +23.0 ps at SS). The 13 pin comparisons passed, and the AXI
reset bench passed on the patched RTL and failed 57 checks on release
2.0's own in each revision. All eight final DEF and GDS matched
``runs/release_2.0.1.sha256``.

``.ci/run`` on a clean clone of commit 97dfe6e with an empty home folder
passed 58 of 58 steps in 1,068 s, among them ``axi-eco-reset-cases-1.3.1``
and ``axi-eco-reset-cases-2.0.1``. It ran beside the clean clone's sign-off
runs.
