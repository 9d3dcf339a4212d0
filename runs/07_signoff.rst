Sign-off of the four configurations
===================================

The lane outline was resized at RTL freeze, and every level of both
revisions was built from the committed scripts (RTL of commit 094b0c2, which
the freeze keeps) and signed off with the whole ``signoff run``. The first
whole run of the base lane failed only its static drop, and the first run of
the base top its drop, gate-level simulation and structure. Both also lacked
the recorded figures that the record check compares against, which the runs
below wrote with ``--record``.

::

  fbc_lane-base  ir    drop/VDD: 1.122 % (at most 0.8), 7.85 mV at u_staging.u_fifo.u_high_ram.u_ram
  fbc_top-base   ir    drop/VSS: 5.7731 % (at most 2.2), 40.4 mV at u_lane0
  fbc_top-base   gatesim  fails from ones: fbc_coder.sv:82: Assertion failed
  fbc_top-base   structure  6 constant outputs not listed: axi_awaddr[0] ...

The lane's drop came from thin M5 and M6 straps over the register files, and
the top's from feeding the whole mesh at the lanes' M6 pins through sparse M7
straps. The straps were widened and the top is now fed at bumps on a 40 um
grid. The coder's issue-spacing assertion fired before reset had acted, in a
simulation from all ones; it now waits for a reset. The six low address bits
are zero by design and are listed.

=========================== =========== =============== ========== =============
figure                      lane base   lane twolevel   top base   top twolevel
=========================== =========== =============== ========== =============
verdict                     PASS        PASS            PASS       PASS
setup slack, SS (ps)        +19.1       +18.5           +37.1      +70.9
hold slack (ps)             +10.5       +10.9           +9.5       +7.3
static drop (%)             0.49        0.49            1.83       1.89
power, TT workload (mW)     18.5        19.2            92.4       95.0
utilization, placed (%)     41.7        47.2            --         --
utilization, final (%)      48.1        54.1            75.5       75.6
placed cells                12,627      14,720          22,330     22,692
clock latency (ps)          171         176             380        395
clock skew (ps)             18.7        21.4            30.5       30.8
SLVT share, placed (%)      14.9        10.1            0.7        0.4
router violations           0           0               0          0
=========================== =========== =============== ========== =============

The top's utilization counts the lanes as macros. The drop of a lane and of
the top add to at most 2.4%, within the 3% of the requirements. The project's
own checks passed on the same builds: scan shift through all 24 chains of the
top and 4 of each lane, the four-state reset simulation, flat timing across
the levels (worst setup 25.6 ps inside a lane in base and 13.7 ps in twolevel,
worst hold 9.3 ps at FF), port-register skew, and pin identity between the
revisions at both levels. The report excerpts are in ``runs/signoff/``.
