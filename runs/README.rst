Runs
====

Each row is a run that decided something. Runs before commit 751b228 were
made on the working tree while the RTL and the flow were being written, so
their figures belong to the snapshot named and cannot be rebuilt exactly.
Runs 7 to 16 were built from the committed scripts, and runs 8, 9, 11, 12,
14 and 16 from a clean checkout with an empty build folder; ``make signoff``
rebuilds runs 15 and 16, ``make signoff-release-1.2`` run 14, and ``make
signoff-releases`` runs 8 to 12. Run 15's timing is the flow's stage report,
which times the ports against the reference register that the flow's final
constraints picked; run 16's is the sign-off's. Runs 17 to 19 (release 2.0,
vclk 0.909 ns) are built from the committed scripts in the work tree, and
their timing is the stage timing, each stage's DEF timed as the sign-off
times it; ``make signoff`` rebuilds runs 19 and 20, and ``make
signoff-release-1.3`` run 16. Run 13 built
each of its commits in a checkout of its own. Run 10's figures for the ECO are those of run 11, whose clean build
gave the same figures as run 10's builds of the working tree; its first row
is the ECO's first twolevel run.
Runs 26 to 28 (releases 1.3.1 and 2.0.1) are built from the committed
scripts, run 27 from an empty build folder; ``make signoff-release-1.3.1``
rebuilds run 27 and ``make signoff-release-2.0.1`` run 28, and their
timing is the sign-off's.
RTL freeze is at commit 094b0c2: later RTL changes need a reason from a
report, a review or a failing test.
Timing is at the slow corner (SS, 0.63 V, 100 C) with 30 ps setup
uncertainty and 5% derates, hold at the fast corner. Placed timing uses
ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 1
     - lane, 2 candidates
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 1,688
     - `trial synthesis <01_trial_synthesis.rst>`_
   * - 2
     - lane base, 2 candidates
     - placement
     - -21.8
     - -70.3
     - --
     - --
     - --
     - --
     - `first lane placement <02_first_placement.rst>`_
   * - 3
     - top base
     - placement
     - +29.3
     - 0
     - --
     - --
     - --
     - --
     - `scan chains of the top <03_top_chains.rst>`_
   * - 4
     - top base
     - global route
     - --
     - --
     - --
     - --
     - --
     - --
     - `noise buffers <04_noise_buffers.rst>`_
   * - 5
     - lane base
     - clock tree
     - --
     - --
     - --
     - --
     - --
     - --
     - `memory clock pins <05_memory_clock_pins.rst>`_
   * - 6
     - lane base, 3 candidates
     - GDS
     - +15.0
     - 0
     - +9.9
     - 0
     - 0
     - 2,328
     - `first route <06_first_route.rst>`_
   * - 6
     - top base
     - GDS
     - +88.6
     - 0
     - +10.6
     - 0
     - 0
     - 37,753 with lanes
     - `first route <06_first_route.rst>`_
   * - 7
     - lane base
     - GDS, sign-off
     - +19.1
     - 0
     - +10.5
     - --
     - 0
     - 1,834
     - `sign-off <07_signoff.rst>`_
   * - 7
     - lane twolevel
     - GDS, sign-off
     - +18.5
     - 0
     - +10.9
     - --
     - 0
     - 2,122
     - `sign-off <07_signoff.rst>`_
   * - 7
     - top base
     - GDS, sign-off
     - +37.1
     - 0
     - +9.5
     - --
     - 0
     - 4,010 own
     - `sign-off <07_signoff.rst>`_
   * - 7
     - top twolevel
     - GDS, sign-off
     - +70.9
     - 0
     - +7.3
     - --
     - 0
     - 4,058 own
     - `sign-off <07_signoff.rst>`_
   * - 8
     - lane base
     - GDS, clean sign-off
     - +19.1
     - 0
     - +10.5
     - --
     - 0
     - 1,834
     - `closure <08_closure.rst>`_
   * - 8
     - lane twolevel
     - GDS, clean sign-off
     - +18.5
     - 0
     - +10.9
     - --
     - 0
     - 2,122
     - `closure <08_closure.rst>`_
   * - 8
     - top base
     - GDS, clean sign-off
     - +37.1
     - 0
     - +9.5
     - --
     - 0
     - 4,010 own
     - `closure <08_closure.rst>`_
   * - 8
     - top twolevel
     - GDS, clean sign-off
     - +70.9
     - 0
     - +7.3
     - --
     - 0
     - 4,058 own
     - `closure <08_closure.rst>`_
   * - 9
     - lane base
     - release sign-off
     - +19.1
     - 0
     - +10.5
     - --
     - 0
     - 1,834
     - `release 1.0 <09_release.rst>`_
   * - 9
     - lane twolevel
     - release sign-off
     - +18.5
     - 0
     - +10.9
     - --
     - 0
     - 2,122
     - `release 1.0 <09_release.rst>`_
   * - 9
     - top base
     - release sign-off
     - +37.1
     - 0
     - +9.5
     - --
     - 0
     - 4,010 own
     - `release 1.0 <09_release.rst>`_
   * - 9
     - top twolevel
     - release sign-off
     - +70.9
     - 0
     - +7.3
     - --
     - 0
     - 4,058 own
     - `release 1.0 <09_release.rst>`_
   * - 10
     - top twolevel, ECO with 20 ps repair margin
     - ECO, routed (flow report)
     - -5.6
     - -5.6
     - +9.5
     - --
     - --
     - --
     - `ECO 1 <10_eco.rst>`_
   * - 10
     - top base, ECO
     - ECO sign-off
     - +38.1
     - 0
     - +9.6
     - --
     - 0
     - 4,026 own
     - `ECO 1 <10_eco.rst>`_
   * - 10
     - top twolevel, ECO
     - ECO sign-off
     - +65.8
     - 0
     - +7.3
     - --
     - 0
     - 4,073 own
     - `ECO 1 <10_eco.rst>`_
   * - 11
     - lane base
     - release sign-off
     - +19.1
     - 0
     - +10.5
     - --
     - 0
     - 1,834
     - `release 1.1 <11_release.rst>`_
   * - 11
     - lane twolevel
     - release sign-off
     - +18.5
     - 0
     - +10.9
     - --
     - 0
     - 2,122
     - `release 1.1 <11_release.rst>`_
   * - 11
     - top base, ECO
     - release sign-off
     - +38.1
     - 0
     - +9.6
     - --
     - 0
     - 4,026 own
     - `release 1.1 <11_release.rst>`_
   * - 11
     - top twolevel, ECO
     - release sign-off
     - +65.8
     - 0
     - +7.3
     - --
     - 0
     - 4,073 own
     - `release 1.1 <11_release.rst>`_
   * - 12
     - lane base, release 1.1
     - power only
     - --
     - --
     - --
     - --
     - --
     - --
     - `release 1.1 power <12_release_1.1_power.rst>`_
   * - 12
     - top base, ECO, release 1.1
     - power only
     - --
     - --
     - --
     - --
     - --
     - --
     - `release 1.1 power <12_release_1.1_power.rst>`_
   * - 13
     - lane base, memory clock gates
     - routed (flow report)
     - +17.4
     - 0
     - +10.6
     - --
     - --
     - --
     - `power recovery <13_power_recovery.rst>`_
   * - 13
     - lane base, chains by leaf
     - routed (flow report)
     - +18.2
     - 0
     - +10.8
     - --
     - --
     - --
     - `power recovery <13_power_recovery.rst>`_
   * - 13
     - lane base, spare cells
     - routed (flow report)
     - +16.8
     - 0
     - +10.3
     - --
     - --
     - --
     - `power recovery <13_power_recovery.rst>`_
   * - 13
     - lane base, recovery
     - routed (flow report)
     - +16.5
     - 0
     - +10.3
     - --
     - --
     - --
     - `power recovery <13_power_recovery.rst>`_
   * - 13
     - top base, trunk trial
     - clock tree (flow report)
     - +19.6
     - 0
     - +10.0
     - --
     - --
     - --
     - `power recovery <13_power_recovery.rst>`_
   * - 14
     - lane base
     - release sign-off
     - +14.6
     - 0
     - +10.1
     - --
     - 0
     - 1,844
     - `release 1.2 <14_release.rst>`_
   * - 14
     - lane twolevel
     - release sign-off
     - +18.4
     - 0
     - +10.6
     - --
     - 0
     - 2,122
     - `release 1.2 <14_release.rst>`_
   * - 14
     - top base
     - release sign-off
     - +27.5
     - 0
     - +10.3
     - --
     - 0
     - 3,871 own
     - `release 1.2 <14_release.rst>`_
   * - 14
     - top twolevel
     - release sign-off
     - +20.8
     - 0
     - +11.8
     - --
     - 0
     - 3,921 own
     - `release 1.2 <14_release.rst>`_
   * - 15
     - top base
     - change on spares, final
     - +18.8
     - 0
     - +11.3
     - --
     - 0
     - 3,871 own
     - `the rt hold <15_meco.rst>`_
   * - 15
     - top twolevel
     - change on spares, final
     - +4.1
     - 0
     - +11.9
     - --
     - 0
     - 3,921 own
     - `the rt hold <15_meco.rst>`_
   * - 16
     - top base
     - release sign-off
     - +27.0
     - 0
     - +10.3
     - --
     - 0
     - 3,871 own
     - `release 1.3 <16_release.rst>`_
   * - 16
     - top twolevel
     - release sign-off
     - +17.1
     - 0
     - +11.8
     - --
     - 0
     - 3,921 own
     - `release 1.3 <16_release.rst>`_
   * - 17
     - lane base
     - trial B, routed at 0.909 ns
     - +10.2
     - 0
     - +10.6
     - --
     - --
     - --
     - `trial at 0.909 ns <17_trial.rst>`_
   * - 17
     - lane twolevel
     - trial B, routed at 0.909 ns
     - +0.3
     - 0
     - +11.4
     - --
     - --
     - --
     - `trial at 0.909 ns <17_trial.rst>`_
   * - 17
     - top base
     - trial B, routed at 0.909 ns
     - +30.5
     - 0
     - +8.6
     - --
     - --
     - --
     - `trial at 0.909 ns <17_trial.rst>`_
   * - 17
     - top twolevel
     - trial B, routed at 0.909 ns
     - +18.3
     - 0
     - +10.0
     - --
     - --
     - --
     - `trial at 0.909 ns <17_trial.rst>`_
   * - 18
     - top base
     - start of frame in the lane, final
     - +31.7
     - 0
     - +11.5
     - --
     - --
     - --
     - `the grade's RTL <18_rtl.rst>`_
   * - 18
     - top twolevel
     - start of frame in the lane, final
     - +36.8
     - 0
     - +9.2
     - --
     - --
     - --
     - `the grade's RTL <18_rtl.rst>`_
   * - 19
     - lane base
     - closure, final
     - +24.6
     - 0
     - +10.6
     - --
     - 0
     - 1,877
     - `closure at 0.909 ns <19_closure.rst>`_
   * - 19
     - lane twolevel
     - closure, final
     - +21.6
     - 0
     - +10.4
     - --
     - 0
     - 2,172
     - `closure at 0.909 ns <19_closure.rst>`_
   * - 19
     - top base
     - closure, final
     - +65.2
     - 0
     - +10.9
     - --
     - 0
     - --
     - `closure at 0.909 ns <19_closure.rst>`_
   * - 19
     - top twolevel
     - closure, final
     - +30.7
     - 0
     - +9.9
     - --
     - 0
     - --
     - `closure at 0.909 ns <19_closure.rst>`_
   * - 20
     - lane base
     - release sign-off
     - +24.6
     - 0
     - +10.7
     - --
     - 0
     - 1,877
     - `release 2.0 <20_release.rst>`_
   * - 20
     - lane twolevel
     - release sign-off
     - +21.6
     - 0
     - +10.4
     - --
     - 0
     - 2,172
     - `release 2.0 <20_release.rst>`_
   * - 20
     - top base
     - release sign-off
     - +65.2
     - 0
     - +10.9
     - --
     - 0
     - 3,971 own
     - `release 2.0 <20_release.rst>`_
   * - 20
     - top twolevel
     - release sign-off
     - +30.7
     - 0
     - +9.9
     - --
     - 0
     - 3,965 own
     - `release 2.0 <20_release.rst>`_
   * - 22
     - top twolevel
     - final, work build
     - +29.4
     - 0
     - +10.8
     - --
     - 0
     - 4,970 own
     - `release 2.1 <23_release.rst>`_
   * - 23
     - top base
     - clean build, sign-off
     - +64.1
     - 0
     - +11.6
     - --
     - 0
     - 5,043 own
     - `release 2.1 <23_release.rst>`_
   * - 23
     - top twolevel
     - clean build, sign-off
     - +29.4
     - 0
     - +10.8
     - --
     - 0
     - 4,970 own
     - `release 2.1 <23_release.rst>`_
   * - 24
     - top base
     - clean build, hand-off, release run
     - +64.1
     - 0
     - +11.6
     - --
     - 0
     - 5,043 own
     - `release 2.1.1 <24_release.rst>`_
   * - 24
     - top twolevel
     - clean build, hand-off, release run
     - +29.4
     - 0
     - +10.8
     - --
     - 0
     - 4,970 own
     - `release 2.1.1 <24_release.rst>`_
   * - 25
     - top base
     - work build, clean build, hand-off, release run
     - +42.3
     - 0
     - +11.4
     - --
     - 0
     - 5,075 own
     - `release 2.1.2 <25_release.rst>`_
   * - 25
     - top twolevel
     - work build, clean build, hand-off, release run
     - +38.8
     - 0
     - +8.6
     - --
     - 0
     - 5,080 own
     - `release 2.1.2 <25_release.rst>`_
   * - 26
     - 1.3.1 top base
     - work build, ECO, sign-off record
     - +27.0
     - 0
     - +10.3
     - --
     - 0
     - 3,871 own
     - `releases 1.3.1 and 2.0.1 <26_axi_eco.rst>`_
   * - 26
     - 1.3.1 top twolevel
     - work build, ECO, sign-off record
     - +17.1
     - 0
     - +11.8
     - --
     - 0
     - 3,921 own
     - `releases 1.3.1 and 2.0.1 <26_axi_eco.rst>`_
   * - 26
     - 2.0.1 top base
     - work build, ECO, sign-off record
     - +54.9
     - 0
     - +10.9
     - --
     - 0
     - 3,971 own
     - `releases 1.3.1 and 2.0.1 <26_axi_eco.rst>`_
   * - 26
     - 2.0.1 top twolevel
     - work build, ECO, sign-off record
     - +11.6
     - 0
     - +7.7
     - --
     - 0
     - 3,965 own
     - `releases 1.3.1 and 2.0.1 <26_axi_eco.rst>`_
   * - 27
     - 1.3.1 top base
     - clean build, hand-off, release run
     - +27.0
     - 0
     - +10.3
     - --
     - 0
     - 3,871 own
     - `releases 1.3.1 and 2.0.1, release <27_release.rst>`_
   * - 27
     - 1.3.1 top twolevel
     - clean build, hand-off, release run
     - +17.1
     - 0
     - +11.8
     - --
     - 0
     - 3,921 own
     - `releases 1.3.1 and 2.0.1, release <27_release.rst>`_
   * - 27
     - 2.0.1 top base
     - clean build, hand-off, release run
     - +54.9
     - 0
     - +10.9
     - --
     - 0
     - 3,971 own
     - `releases 1.3.1 and 2.0.1, release <27_release.rst>`_
   * - 27
     - 2.0.1 top twolevel
     - clean build, hand-off, release run
     - +11.6
     - 0
     - +7.7
     - --
     - 0
     - 3,965 own
     - `releases 1.3.1 and 2.0.1, release <27_release.rst>`_
   * - 28
     - 2.0.1 top base
     - work build, ECO with repeater, hand-off, release run
     - +62.9
     - 0
     - +10.9
     - --
     - 0
     - 3,971 own
     - `release 2.0.1, repeater <28_release.rst>`_
   * - 28
     - 2.0.1 top twolevel
     - work build, ECO with repeater, hand-off, release run
     - +32.7
     - 0
     - +7.2
     - --
     - 0
     - 3,965 own
     - `release 2.0.1, repeater <28_release.rst>`_
