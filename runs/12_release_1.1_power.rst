Release 1.1 measured for power
==============================

Release 1.1 was built again from commit c8267ba, whose build and sign-off
inputs are those of run 11, with ``build/`` linked to an empty folder: both
lanes and the ECO tops to their views. Their final DEF and GDS, and those of
the release 1.0 tops, are recorded in ``runs/release_1.1.sha256`` for ``make
signoff-releases``. The sign-off's power check alone (``signoff run ...
--only power``) ran on the lane and ECO top configurations of both
revisions. It gave 18.456 and 19.177 mW for the lanes, as run 11 did. The
tops' checks gave 18.454 and 18.341 mW: a top counts each lane at the power
of the lane's own whole run, which this measurement did not repeat, so the
tops' figures here are the top's own cells and memories, and run 11's 92.28
and 95.05 mW are these plus four lanes.

Power by group and unit
-----------------------

The tables come from ``scripts/power_table.py`` on the four runs. Leakage is
a share of the groups, not a group beside them. The memories' row holds the
power that their Liberty models give and the figure that the specification
adds for each (1.5 mW a register file, 4 mW a write buffer RAM).

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - group
     - fbc_lane-base
     - fbc_lane-twolevel
   * - clock
     - 0.755
     - 0.827
   * - sequential
     - 1.861
     - 2.101
   * - combinational
     - 1.765
     - 2.175
   * - macro
     - 14.074
     - 14.074
   * - pad
     - 0.000
     - 0.000
   * - total
     - 18.456
     - 19.177
   * - leakage, within the groups
     - 0.270
     - 0.278
   * - macro beyond Liberty, within macro
     - 3.000
     - 3.000

.. list-table:: Power by unit (mW)
   :header-rows: 1

   * - unit
     - fbc_lane-base
     - fbc_lane-twolevel
   * - fbc_lane (root)
     - 0.001
     - 0.001
   * - u_coder
     - 0.026
     - 0.025
   * - u_coder.g_candidate[*]
     - 1.460
     - 1.542
   * - u_coder.g_two_level
     - 0.000
     - 0.286
   * - u_coder.u_select
     - 0.280
     - 0.276
   * - u_coder.u_stage*
     - 0.589
     - 0.620
   * - u_queue
     - 0.114
     - 0.112
   * - u_queue.g_place[*]
     - 0.206
     - 0.194
   * - u_staging
     - 0.456
     - 0.732
   * - u_staging.g_lane_control
     - 0.000
     - 0.001
   * - u_staging.u_fifo
     - 0.270
     - 0.249
   * - u_staging.u_issue_control
     - 0.049
     - 0.052
   * - memories
     - 14.074
     - 14.074
   * - clock tree
     - 0.705
     - 0.765
   * - hold buffers
     - 0.132
     - 0.151
   * - port buffers
     - 0.094
     - 0.097
   * - total
     - 18.456
     - 19.177


.. list-table:: Power by group (mW)
   :header-rows: 1

   * - group
     - fbc_top_eco-base
     - fbc_top_eco-twolevel
   * - clock
     - 1.783
     - 1.674
   * - sequential
     - 1.722
     - 1.735
   * - combinational
     - 1.230
     - 1.221
   * - macro
     - 13.719
     - 13.711
   * - pad
     - 0.000
     - 0.000
   * - total
     - 18.454
     - 18.341
   * - leakage, within the groups
     - 0.265
     - 0.264
   * - macro beyond Liberty, within macro
     - 8.000
     - 8.000

.. list-table:: Power by unit (mW)
   :header-rows: 1

   * - unit
     - fbc_top_eco-base
     - fbc_top_eco-twolevel
   * - u_lane0
     - 0.000
     - 0.000
   * - u_lane1
     - 0.000
     - 0.000
   * - u_lane2
     - 0.000
     - 0.000
   * - u_lane3
     - 0.000
     - 0.000
   * - fbc_top (root)
     - 0.015
     - 0.015
   * - u_address_generation
     - 0.009
     - 0.009
   * - u_address_generation.g_lane[*]
     - 0.029
     - 0.030
   * - u_address_generation.u_address
     - 0.021
     - 0.020
   * - u_axi_write_master
     - 0.072
     - 0.074
   * - u_axi_write_master.u_aw_slice
     - 0.012
     - 0.012
   * - u_axi_write_master.u_w_slice
     - 0.172
     - 0.175
   * - u_packet_decode
     - 0.020
     - 0.018
   * - u_packet_decode.g_lane[*]
     - 0.422
     - 0.432
   * - u_segment_assembly
     - 0.106
     - 0.106
   * - u_segment_assembly.g_lane[*]
     - 0.929
     - 0.918
   * - u_segment_assembly.u_write_queue
     - 0.182
     - 0.179
   * - u_status
     - 0.015
     - 0.019
   * - u_status.g_lane[*]
     - 0.107
     - 0.107
   * - u_write_buffer
     - 0.160
     - 0.163
   * - u_write_buffer.u_ram*
     - 0.175
     - 0.182
   * - u_write_buffer.u_read_data
     - 0.129
     - 0.131
   * - memories
     - 13.719
     - 13.711
   * - clock tree
     - 1.660
     - 1.547
   * - hold buffers
     - 0.065
     - 0.078
   * - port buffers
     - 0.436
     - 0.415
   * - total
     - 18.454
     - 18.341

.. note:: In fbc_top_eco-base, u_lane0, u_lane1, u_lane2, u_lane3 count 0 mW, since the sign-off found no run of their own.

.. note:: In fbc_top_eco-twolevel, u_lane0, u_lane1, u_lane2, u_lane3 count 0 mW, since the sign-off found no run of their own.


The memories take 14.07 of the lane's 18.46 mW, and 13.72 of the top's own
18.45 mW. The specification's 3 mW a lane and 8 mW at the top are the
smaller part: each clock pin of a register file or RAM takes 1.345 pJ an
edge in its Liberty model, and every clock pin ran on every cycle, 10.8 mW
for the four pins of a lane and 5.4 mW for the two RAMs. The logic of a lane
draws 4.4 mW (base) and 5.1 mW (twolevel), so a 10% cut of the lane could
not come from the logic alone. Hold buffers draw 0.13 and 0.15 mW in a lane
and under 0.1 mW at the top.

Hold buffers
------------

``scripts/hold_buffers.py`` counts the repair's hold buffers of each final
netlist by where the path they sit on ends.

=================== =========== =============== ============== ==============
place               lane base   lane twolevel   top base, ECO  top twolevel
=================== =========== =============== ============== ==============
scan shift          184         194             1,775          2,094
function            489         313             445            314
memory inputs       59          236             11             0
output ports        0           0               3              73
other               0           0               3              4
total               732         743             2,237          2,485
=================== =========== =============== ============== ==============

Clock gates on the workload
---------------------------

``scripts/clock_gating.py`` reads the activity of the power run. In a lane
2,015 of 2,101 registers (base) sit behind the RTL's 33 clock gates, which
are open in 47.7% of cycles on the sustained workload, as the data arrive
(one tile every two cycles); the queue's entry gates are open in 6.9%. The
registers see 43.8% of the clock edges of an ungated lane (44.2% twolevel).
At the top 5,966 of 6,711 registers are gated, and they see 15.1% of the
edges. The register clock gating has little left to give; the memories'
clock pins had none.
