Release 1.2
===========

A clean checkout of commit 1963427, with ``build/`` linked to an empty
folder, ran ``make signoff`` with four threads for each revision: it built
both levels of both revisions of release 1.2 to GDS and views, signed off
the lanes and then the tops, ran the own checks, and ended with the pin
identity checks and the memory wrappers' proofs. Its four whole runs gave SIGNOFF PASS and its own checks passed; its
last step, the pin comparisons, stopped at a fault of the Makefile (the
shell read ``$level_lp`` as one variable and looked for ``build/-base``),
after 67 minutes 38 seconds. Commit 5c6aa55 mended those two targets and
nothing else, and in the same checkout, pulled to it, ``make pin-identity
pin-identity-release rtl-equivalence-wrappers`` passed in 8 minutes.
``signoff run --release`` judged the four configurations on the same build,
each started once its level's views were built, beside the rest of ``make
signoff``. Each gave SIGNOFF PASS with nothing open, and the record check
passed against ``runs/signoff.csv`` in every run. The final DEF and GDS of
the four layouts are those of the runs that recorded ``runs/signoff.csv``
(commit 8db129c's files, built in the work tree), byte for byte.

=========================== =========== =============== ============== ==============
figure                      lane base   lane twolevel   top base       top twolevel
=========================== =========== =============== ============== ==============
verdict, with --release     PASS        PASS            PASS           PASS
checks passed               29          29              30             30
goals                       9 of 9      8 of 8          9 of 9         8 of 8
power, TT workload (mW)     12.78       13.47           66.75          69.77
release 1.1, run 11 (mW)    18.46       19.18           92.28          95.05
leakage at TT (mW)          0.2640      0.2675          0.2624         0.2629
static drop (%)             0.30        0.25            1.27           1.34
setup slack, SS (ps)        +14.6       +18.4           +27.5          +20.8
hold slack (ps)             +10.1       +10.6           +10.3          +11.8
router violations           0           0               0              0
DRC markers judged          0           0               0              0
wire length (um)            65,715      74,657          208,526        208,272
coverage, lines/branches    100/100     100/100         100/100        100/100
mutants caught (%)          100, 100    100, 100        100, 95        100, 95
=========================== =========== =============== ============== ==============

The goals are the locked limits' (die area, throughput, latency, the power
bound at the twolevel figure, setup at least +10 ps and hold at least +6 ps)
and the project's own (the base power bounds, 16.61 and 83.05 mW, and
leakage no higher than release 1.1's). The top counts each lane at its own
run's power. The top's one surviving control mutant is bit 16 of the
frame-done response count, as in releases 1.0 and 1.1. The DRC ran the kit's
deck on the same sample of 10 um windows as the earlier releases.

Timing by corner
----------------

============================ ============= ============= ============= =============
slack (ps)                   lane base     lane twolevel top base      top twolevel 
============================ ============= ============= ============= =============
setup func SS                        +14.6         +18.4         +27.5         +20.8
setup func TT                        +62.1         +65.7        +174.0        +165.1
setup func FF                        +84.7         +89.0        +244.1        +241.6
hold func SS                         +27.7         +27.3         +36.9         +30.0
hold func TT                         +15.8         +14.7         +22.0         +18.5
hold func FF                         +10.1         +10.6         +10.3         +11.8
setup shift SS                     +3170.6       +3176.6       +5477.6       +5485.9
setup shift TT                     +3265.8       +3269.1       +5643.3       +5637.8
setup shift FF                     +3317.3       +3317.3       +5729.6       +5723.1
hold shift SS                        +27.7         +27.3         +36.9         +30.0
hold shift TT                        +15.8         +14.7         +22.0         +18.5
hold shift FF                        +10.1         +10.6         +10.3         +11.8
============================ ============= ============= ============= =============

Power by group and unit
-----------------------

The tables come from ``scripts/power_table.py`` on the whole runs, beside
release 1.1's runs of run 12. Release 1.1's tops there counted their lanes
at 0 mW; the units of the top's own cells compare, and the four lane rows
are release 1.2's lanes at their own runs' power.

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - group
     - fbc_lane-base
     - fbc_lane_lp-base
     - change (mW)
     - change (%)
     - fbc_lane-twolevel
     - fbc_lane_lp-twolevel
     - change (mW)
     - change (%)
   * - clock
     - 0.755
     - 0.788
     - +0.032
     - +4.3
     - 0.827
     - 0.877
     - +0.050
     - +6.0
   * - sequential
     - 1.861
     - 1.865
     - +0.004
     - +0.2
     - 2.101
     - 2.110
     - +0.010
     - +0.5
   * - combinational
     - 1.765
     - 1.696
     - -0.069
     - -3.9
     - 2.175
     - 2.048
     - -0.128
     - -5.9
   * - macro
     - 14.074
     - 8.436
     - -5.638
     - -40.1
     - 14.074
     - 8.437
     - -5.637
     - -40.1
   * - pad
     - 0.000
     - 0.000
     - +0.000
     - 0
     - 0.000
     - 0.000
     - +0.000
     - 0
   * - total
     - 18.456
     - 12.785
     - -5.671
     - -30.7
     - 19.177
     - 13.472
     - -5.705
     - -29.8
   * - leakage, within the groups
     - 0.270
     - 0.264
     - -0.006
     - -2.3
     - 0.278
     - 0.268
     - -0.011
     - -3.9
   * - macro beyond Liberty, within macro
     - 3.000
     - 3.000
     - +0.000
     - +0.0
     - 3.000
     - 3.000
     - +0.000
     - +0.0

.. list-table:: Power by unit (mW)
   :header-rows: 1

   * - unit
     - fbc_lane-base
     - fbc_lane_lp-base
     - change (mW)
     - change (%)
     - fbc_lane-twolevel
     - fbc_lane_lp-twolevel
     - change (mW)
     - change (%)
   * - fbc_lane (root)
     - 0.001
     - 0.001
     - +0.000
     - -0.8
     - 0.001
     - 0.001
     - +0.000
     - +0.5
   * - u_coder
     - 0.026
     - 0.028
     - +0.002
     - +8.3
     - 0.025
     - 0.028
     - +0.003
     - +10.6
   * - u_coder.g_candidate[*]
     - 1.460
     - 1.444
     - -0.016
     - -1.1
     - 1.542
     - 1.494
     - -0.049
     - -3.1
   * - u_coder.g_two_level
     - 0.000
     - 0.000
     - +0.000
     - 0
     - 0.286
     - 0.278
     - -0.007
     - -2.6
   * - u_coder.u_select
     - 0.280
     - 0.269
     - -0.011
     - -3.9
     - 0.276
     - 0.263
     - -0.014
     - -4.9
   * - u_coder.u_stage*
     - 0.589
     - 0.583
     - -0.005
     - -0.9
     - 0.620
     - 0.617
     - -0.003
     - -0.4
   * - u_queue
     - 0.114
     - 0.109
     - -0.005
     - -4.5
     - 0.112
     - 0.111
     - -0.001
     - -0.8
   * - u_queue.g_place[*]
     - 0.206
     - 0.203
     - -0.002
     - -1.2
     - 0.194
     - 0.201
     - +0.007
     - +3.6
   * - u_staging
     - 0.456
     - 0.426
     - -0.030
     - -6.5
     - 0.732
     - 0.705
     - -0.027
     - -3.7
   * - u_staging.g_lane_control
     - 0.000
     - 0.000
     - +0.000
     - 0
     - 0.001
     - 0.001
     - +0.000
     - -0.8
   * - u_staging.u_fifo
     - 0.270
     - 0.313
     - +0.043
     - +16.1
     - 0.249
     - 0.287
     - +0.038
     - +15.3
   * - u_staging.u_issue_control
     - 0.049
     - 0.051
     - +0.002
     - +4.1
     - 0.052
     - 0.049
     - -0.003
     - -5.4
   * - memories
     - 14.074
     - 8.436
     - -5.638
     - -40.1
     - 14.074
     - 8.437
     - -5.637
     - -40.1
   * - clock tree
     - 0.705
     - 0.707
     - +0.001
     - +0.2
     - 0.765
     - 0.786
     - +0.020
     - +2.7
   * - hold buffers
     - 0.132
     - 0.108
     - -0.024
     - -18.4
     - 0.151
     - 0.112
     - -0.038
     - -25.5
   * - port buffers
     - 0.094
     - 0.097
     - +0.003
     - +2.9
     - 0.097
     - 0.092
     - -0.005
     - -5.0
   * - spare cells
     - 0.000
     - 0.010
     - +0.010
     - new
     - 0.000
     - 0.010
     - +0.010
     - new
   * - total
     - 18.456
     - 12.785
     - -5.671
     - -30.7
     - 19.177
     - 13.472
     - -5.705
     - -29.8


.. list-table:: Power by group (mW)
   :header-rows: 1

   * - group
     - fbc_top_eco-base
     - fbc_top_lp-base
     - change (mW)
     - change (%)
     - fbc_top_eco-twolevel
     - fbc_top_lp-twolevel
     - change (mW)
     - change (%)
   * - clock
     - 1.783
     - 1.857
     - +0.074
     - +4.2
     - 1.674
     - 2.085
     - +0.411
     - +24.5
   * - sequential
     - 1.722
     - 1.732
     - +0.011
     - +0.6
     - 1.735
     - 1.733
     - -0.002
     - -0.1
   * - combinational
     - 1.230
     - 1.137
     - -0.093
     - -7.6
     - 1.221
     - 1.181
     - -0.040
     - -3.3
   * - macro
     - 13.719
     - 62.023
     - +48.304
     - +352.1
     - 13.711
     - 64.768
     - +51.058
     - +372.4
   * - pad
     - 0.000
     - 0.000
     - +0.000
     - 0
     - 0.000
     - 0.000
     - +0.000
     - 0
   * - total
     - 18.454
     - 66.749
     - +48.296
     - +261.7
     - 18.341
     - 69.767
     - +51.426
     - +280.4
   * - leakage, within the groups
     - 0.265
     - 0.262
     - -0.003
     - -1.0
     - 0.264
     - 0.263
     - -0.001
     - -0.3
   * - macro beyond Liberty, within macro
     - 8.000
     - 59.139
     - +51.139
     - +639.2
     - 8.000
     - 61.887
     - +53.887
     - +673.6

.. list-table:: Power by unit (mW)
   :header-rows: 1

   * - unit
     - fbc_top_eco-base
     - fbc_top_lp-base
     - change (mW)
     - change (%)
     - fbc_top_eco-twolevel
     - fbc_top_lp-twolevel
     - change (mW)
     - change (%)
   * - u_lane0
     - 0.000
     - 12.780
     - +12.780
     - new
     - 0.000
     - 13.470
     - +13.470
     - new
   * - u_lane1
     - 0.000
     - 12.780
     - +12.780
     - new
     - 0.000
     - 13.470
     - +13.470
     - new
   * - u_lane2
     - 0.000
     - 12.780
     - +12.780
     - new
     - 0.000
     - 13.470
     - +13.470
     - new
   * - u_lane3
     - 0.000
     - 12.780
     - +12.780
     - new
     - 0.000
     - 13.470
     - +13.470
     - new
   * - fbc_top (root)
     - 0.015
     - 0.015
     - +0.000
     - -0.3
     - 0.015
     - 0.015
     - +0.000
     - -0.6
   * - u_address_generation
     - 0.009
     - 0.010
     - +0.001
     - +16.8
     - 0.009
     - 0.010
     - +0.001
     - +13.6
   * - u_address_generation.g_lane[*]
     - 0.029
     - 0.026
     - -0.003
     - -9.3
     - 0.030
     - 0.029
     - -0.001
     - -4.4
   * - u_address_generation.u_address
     - 0.021
     - 0.019
     - -0.002
     - -11.6
     - 0.020
     - 0.020
     - +0.000
     - +0.5
   * - u_axi_write_master
     - 0.072
     - 0.073
     - +0.000
     - +0.7
     - 0.074
     - 0.073
     - -0.001
     - -0.7
   * - u_axi_write_master.u_aw_slice
     - 0.012
     - 0.012
     - +0.000
     - -3.3
     - 0.012
     - 0.012
     - -0.001
     - -5.2
   * - u_axi_write_master.u_w_slice
     - 0.172
     - 0.170
     - -0.002
     - -1.3
     - 0.175
     - 0.172
     - -0.003
     - -1.9
   * - u_packet_decode
     - 0.020
     - 0.016
     - -0.003
     - -17.8
     - 0.018
     - 0.021
     - +0.003
     - +15.1
   * - u_packet_decode.g_lane[*]
     - 0.422
     - 0.412
     - -0.010
     - -2.3
     - 0.432
     - 0.423
     - -0.010
     - -2.3
   * - u_segment_assembly
     - 0.106
     - 0.104
     - -0.002
     - -2.1
     - 0.106
     - 0.104
     - -0.002
     - -2.1
   * - u_segment_assembly.g_lane[*]
     - 0.929
     - 0.910
     - -0.019
     - -2.0
     - 0.918
     - 0.911
     - -0.007
     - -0.8
   * - u_segment_assembly.u_write_queue
     - 0.182
     - 0.179
     - -0.003
     - -1.7
     - 0.179
     - 0.177
     - -0.002
     - -1.4
   * - u_status
     - 0.015
     - 0.006
     - -0.009
     - -58.3
     - 0.019
     - 0.006
     - -0.013
     - -67.5
   * - u_status.g_lane[*]
     - 0.107
     - 0.108
     - +0.001
     - +0.5
     - 0.107
     - 0.107
     - +0.001
     - +0.5
   * - u_write_buffer
     - 0.160
     - 0.158
     - -0.002
     - -1.5
     - 0.163
     - 0.159
     - -0.004
     - -2.4
   * - u_write_buffer.u_ram*
     - 0.175
     - 0.196
     - +0.021
     - +12.3
     - 0.182
     - 0.198
     - +0.016
     - +8.8
   * - u_write_buffer.u_read_data
     - 0.129
     - 0.128
     - -0.002
     - -1.3
     - 0.131
     - 0.128
     - -0.003
     - -1.9
   * - memories
     - 13.719
     - 10.903
     - -2.816
     - -20.5
     - 13.711
     - 10.888
     - -2.822
     - -20.6
   * - clock tree
     - 1.660
     - 1.718
     - +0.058
     - +3.5
     - 1.547
     - 1.951
     - +0.404
     - +26.1
   * - hold buffers
     - 0.065
     - 0.031
     - -0.034
     - -52.3
     - 0.078
     - 0.029
     - -0.049
     - -62.8
   * - port buffers
     - 0.436
     - 0.413
     - -0.023
     - -5.2
     - 0.415
     - 0.430
     - +0.015
     - +3.7
   * - spare cells
     - 0.000
     - 0.024
     - +0.024
     - new
     - 0.000
     - 0.024
     - +0.024
     - new
   * - total
     - 18.454
     - 66.749
     - +48.296
     - +261.7
     - 18.341
     - 69.767
     - +51.426
     - +280.4

.. note:: In fbc_top_eco-base, u_lane0, u_lane1, u_lane2, u_lane3 count 0 mW, since the sign-off found no run of their own.

.. note:: In fbc_top_eco-twolevel, u_lane0, u_lane1, u_lane2, u_lane3 count 0 mW, since the sign-off found no run of their own.


Hold buffers, spares and clock
------------------------------

====================================== =========== =============== ============== ==============
figure                                 lane base   lane twolevel   top base       top twolevel
====================================== =========== =============== ============== ==============
hold buffers, shift                    29 (184)    35 (194)        279 (1,775)    173 (2,094)
hold buffers, function                 506 (489)   433 (313)       611 (445)      361 (314)
hold buffers, memory inputs            25 (59)     103 (236)       0 (11)         2 (0)
hold buffers, all                      561 (732)   571 (743)       899 (2,237)    536 (2,485)
spare islands, cells                   8, 104      8, 104          20, 260        20, 260
largest distance to an island (um)     17.33       17.30           17.82          17.82
placed utilization (%)                 41.9        47.1
SLVT share, final netlist (%)          2.9 (9.0)   4.4 (15.3)      0.0 (1.0)      0.1 (0.3)
registers' mean clock, SS (ps)         205 (170)   204 (176)       356 (380)      406 (395)
registers' mean clock, TT (ps)         --          --              259 (272)      290 (281)
registers' mean clock, FF (ps)         110 (93)    111 (96)        204 (211)      224 (216)
port registers from the mean, SS (ps)  6.5         4.2             17.5           14.5
====================================== =========== =============== ============== ==============

Release 1.1's figures are in brackets (run 12 for the hold buffers and SLVT
share, run 11 for the tops' clock, the flow's report after routing for the
lanes' clock). The hold buffers come from ``make hold-buffers``, the spares
from ``make spare-cells`` on the final layouts: at the top the 1,456 and
1,512 cells of the west buffer strip and the channels lie outside the
islands' area, as the specification plans. The clock figures are the
sign-off's mean arrival at the registers at the top, the flow's figure after
routing in the lanes, and the sign-off's port register check.

Own checks
----------

Every own check of ``make signoff`` passed in both revisions. The worst
slacks of flat timing are those of ``make worst-paths`` on the same layouts,
built in the work tree with the same DEF and GDS:

========================================= ====================================== ======================================
check                                     base                                   twolevel
========================================= ====================================== ======================================
scan shift, final netlists                lane 4 of 4 chains, 2,109 flops;       lane 4 of 4 chains, 2,330 flops;
                                          top 24 of 24, 15,167 flops             top 24 of 24, 16,051 flops
reset from unknown state                  top RTL 14 and lane netlist 3 control  the same
                                          outputs known from edge 6
flat timing, both modes, SS and FF        met; worst setup 16.4 ps, hold 10.3 ps met; worst setup 12.5 ps, hold 10.7 ps
port registers from the mean, flat        top 28.7 ps at SS, 14.1 ps at FF;      top 17.7 ps at SS, 8.7 ps at FF;
                                          lane 6.7 and 7.8 ps                    lane 4.1 and 6.3 ps
placed checks (floorplan, chains)         met                                    met
spare cells                               met; lane 17.33 um, top 17.82 um       met; lane 17.30 um, top 17.82 um
RTL against release 1.1, each level       equivalent                             equivalent
memory wrappers against release 1.1       register file proved (k-induction), write buffer RAM proved (33,429 paired bits)
pins between revisions                    placed and final DEF, LEF and GDS of both levels identical
pins against release 1.1's lists          DEF, LEF and GDS of both levels identical in both revisions
========================================= ====================================== ======================================

Each of these checks was seen to fail on a bad input: the spare check on
the layouts under ``tests/cases/spares`` (``make spare-cells-cases``), the
pin lists against a moved pin (``make pin-identity-cases``), the level
equivalence on a copy of the patch that feeds one write buffer RAM the other
RAM's enable (both runs not equivalent, at ``u_ram1.enable``), the register
file's proof on a copy whose read gate takes the write enable (read data
differs at step 1), and the write buffer RAM's proof on a copy whose gate
takes the write enable (384 bits of read data unproven, 17 minutes). The
other checks keep their cases from earlier releases.

Hand-off
--------

``make handoff`` ran in the same clean checkout at commit 5c6aa55 with four
threads in 12 minutes 55 seconds. It wrote the four folders of release 1.2,
each with its spare list (104 cells in a lane, 260 at the top) and
manifest naming 5c6aa55 with a clean work tree. The resolved constraints
timed as their source in every session. All 18 pin comparisons passed: the
DEF, LEF and GDS of each level between the revisions, and of each level and
revision against release 1.1's pin lists. The release commit, 11c1be7,
changes only documents and records after 5c6aa55, so its hand-off files are
the same.

Releases 1.0 and 1.1
--------------------

A clean checkout of commit 5257a59, whose files for releases 1.0 and 1.1
are those of commit 1963427, built both revisions of both releases with
``RELEASE=1.1`` (lanes, release 1.0 tops and ECO tops, with views), and
``sha256sum --check runs/release_1.1.sha256`` found all twelve DEF and GDS
files equal to those of run 12, the rebuild of commit c8267ba. The sign-off
runs of ``make signoff-releases`` were not run again in this release; run 11
signed off the same layouts.

Continuous integration
----------------------

``.ci/run`` on a clean checkout with an empty home folder gave 30 passed and
0 failed in 8 minutes 8 seconds at commit 0c7e2a4, and in 7 minutes 54
seconds on the release commit's files before the lanes' clock figures in
its documents were corrected.

Not checked
-----------

The DRC windows that the sample never draws stay unchecked, as in the
earlier releases. The memories' timing, power and drop remain estimates; the
power of the memories' clock pins rests on the models' pin energy. The
spare cells were not used in a fix, so no metal-only change was tried on
them.
