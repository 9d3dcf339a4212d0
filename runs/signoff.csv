name,figure,value
fbc_lane-base,bench_cycles,4051
fbc_lane-base,bench_lane_samples_per_cycle,4
fbc_lane-base,bench_recon_latency_cycles,8
fbc_lane-base,bench_stall_coding_cycles,893
fbc_lane-base,cell_area_um2,1834.02
fbc_lane-base,core_area_um2,4823.11
fbc_lane-base,die_area_um2,6050
fbc_lane-base,excepted_endpoints,0
fbc_lane-base,exceptions,2
fbc_lane-base,hold_slack_ns,0.010484
fbc_lane-base,period_ns,1
fbc_lane-base,power_mw,18.4894
fbc_lane-base,setup_slack_ns,0.019118
fbc_lane-base,synth_cells,11020
fbc_lane-base,timed_endpoints,9000
fbc_lane-base,wire_length_um,66760.1
fbc_lane-twolevel,bench_cycles,4051
fbc_lane-twolevel,bench_lane_samples_per_cycle,4
fbc_lane-twolevel,bench_recon_latency_cycles,8
fbc_lane-twolevel,bench_stall_coding_cycles,893
fbc_lane-twolevel,cell_area_um2,2122.12
fbc_lane-twolevel,core_area_um2,4823.11
fbc_lane-twolevel,die_area_um2,6050
fbc_lane-twolevel,excepted_endpoints,0
fbc_lane-twolevel,exceptions,2
fbc_lane-twolevel,hold_slack_ns,0.010931
fbc_lane-twolevel,period_ns,1
fbc_lane-twolevel,power_mw,19.177
fbc_lane-twolevel,setup_slack_ns,0.018494
fbc_lane-twolevel,synth_cells,13079
fbc_lane-twolevel,timed_endpoints,9894
fbc_lane-twolevel,wire_length_um,76883.3
fbc_lane_hs-base,bench_cycles,4051
fbc_lane_hs-base,bench_lane_samples_per_cycle,4
fbc_lane_hs-base,bench_recon_latency_cycles,8
fbc_lane_hs-base,bench_stall_coding_cycles,893
fbc_lane_hs-base,cell_area_um2,1877.45
fbc_lane_hs-base,core_area_um2,4823.11
fbc_lane_hs-base,die_area_um2,6050
fbc_lane_hs-base,excepted_endpoints,0
fbc_lane_hs-base,exceptions,2
fbc_lane_hs-base,hold_slack_ns,0.01065
fbc_lane_hs-base,period_ns,0.909
fbc_lane_hs-base,power_mw,14.1581
fbc_lane_hs-base,setup_slack_ns,0.02461
fbc_lane_hs-base,synth_cells,11173
fbc_lane_hs-base,timed_endpoints,9030
fbc_lane_hs-base,wire_length_um,67576.4
fbc_lane_hs-twolevel,bench_cycles,4051
fbc_lane_hs-twolevel,bench_lane_samples_per_cycle,4
fbc_lane_hs-twolevel,bench_recon_latency_cycles,8
fbc_lane_hs-twolevel,bench_stall_coding_cycles,893
fbc_lane_hs-twolevel,cell_area_um2,2171.85
fbc_lane_hs-twolevel,core_area_um2,4823.11
fbc_lane_hs-twolevel,die_area_um2,6050
fbc_lane_hs-twolevel,excepted_endpoints,0
fbc_lane_hs-twolevel,exceptions,2
fbc_lane_hs-twolevel,hold_slack_ns,0.010413
fbc_lane_hs-twolevel,period_ns,0.909
fbc_lane_hs-twolevel,power_mw,14.9624
fbc_lane_hs-twolevel,setup_slack_ns,0.021634
fbc_lane_hs-twolevel,synth_cells,13130
fbc_lane_hs-twolevel,timed_endpoints,9924
fbc_lane_hs-twolevel,wire_length_um,77715.2
fbc_lane_lp-base,bench_cycles,4051
fbc_lane_lp-base,bench_lane_samples_per_cycle,4
fbc_lane_lp-base,bench_recon_latency_cycles,8
fbc_lane_lp-base,bench_stall_coding_cycles,893
fbc_lane_lp-base,cell_area_um2,1844.28
fbc_lane_lp-base,core_area_um2,4823.11
fbc_lane_lp-base,die_area_um2,6050
fbc_lane_lp-base,excepted_endpoints,0
fbc_lane_lp-base,exceptions,2
fbc_lane_lp-base,hold_slack_ns,0.010058
fbc_lane_lp-base,period_ns,1
fbc_lane_lp-base,power_mw,12.7847
fbc_lane_lp-base,setup_slack_ns,0.014564
fbc_lane_lp-base,synth_cells,10982
fbc_lane_lp-base,timed_endpoints,9024
fbc_lane_lp-base,wire_length_um,65714.9
fbc_lane_lp-twolevel,bench_cycles,4051
fbc_lane_lp-twolevel,bench_lane_samples_per_cycle,4
fbc_lane_lp-twolevel,bench_recon_latency_cycles,8
fbc_lane_lp-twolevel,bench_stall_coding_cycles,893
fbc_lane_lp-twolevel,cell_area_um2,2121.94
fbc_lane_lp-twolevel,core_area_um2,4823.11
fbc_lane_lp-twolevel,die_area_um2,6050
fbc_lane_lp-twolevel,excepted_endpoints,0
fbc_lane_lp-twolevel,exceptions,2
fbc_lane_lp-twolevel,hold_slack_ns,0.010572
fbc_lane_lp-twolevel,period_ns,1
fbc_lane_lp-twolevel,power_mw,13.4718
fbc_lane_lp-twolevel,setup_slack_ns,0.018399
fbc_lane_lp-twolevel,synth_cells,12865
fbc_lane_lp-twolevel,timed_endpoints,9918
fbc_lane_lp-twolevel,wire_length_um,74657.2
fbc_top-base,bench_cycles,4051
fbc_top-base,bench_lane_samples_per_cycle,4
fbc_top-base,bench_recon_latency_cycles,8
fbc_top-base,bench_stall_coding_cycles,893
fbc_top-base,cell_area_um2,4010.43
fbc_top-base,core_area_um2,41319.4
fbc_top-base,die_area_um2,41796
fbc_top-base,excepted_endpoints,0
fbc_top-base,exceptions,2
fbc_top-base,hold_slack_ns,0.009469
fbc_top-base,period_ns,1
fbc_top-base,power_mw,92.3959
fbc_top-base,setup_slack_ns,0.037138
fbc_top-base,synth_cells,17053
fbc_top-base,timed_endpoints,30252
fbc_top-base,wire_length_um,212245
fbc_top-twolevel,bench_cycles,4051
fbc_top-twolevel,bench_lane_samples_per_cycle,4
fbc_top-twolevel,bench_recon_latency_cycles,8
fbc_top-twolevel,bench_stall_coding_cycles,893
fbc_top-twolevel,cell_area_um2,4057.8
fbc_top-twolevel,core_area_um2,41319.4
fbc_top-twolevel,die_area_um2,41796
fbc_top-twolevel,excepted_endpoints,0
fbc_top-twolevel,exceptions,2
fbc_top-twolevel,hold_slack_ns,0.007344
fbc_top-twolevel,period_ns,1
fbc_top-twolevel,power_mw,95.0266
fbc_top-twolevel,setup_slack_ns,0.070885
fbc_top-twolevel,synth_cells,17088
fbc_top-twolevel,timed_endpoints,30252
fbc_top-twolevel,wire_length_um,220677
fbc_top_deep-base,bench_cycles,4051
fbc_top_deep-base,bench_lane_samples_per_cycle,4
fbc_top_deep-base,bench_recon_latency_cycles,8
fbc_top_deep-base,bench_stall_coding_cycles,998
fbc_top_deep-base,cell_area_um2,5075.27
fbc_top_deep-base,core_area_um2,46449.7
fbc_top_deep-base,die_area_um2,46956
fbc_top_deep-base,excepted_endpoints,0
fbc_top_deep-base,exceptions,2
fbc_top_deep-base,hold_slack_ns,0.011374
fbc_top_deep-base,period_ns,0.909
fbc_top_deep-base,power_mw,84.1988
fbc_top_deep-base,setup_slack_ns,0.042288
fbc_top_deep-base,synth_cells,21804
fbc_top_deep-base,timed_endpoints,38116
fbc_top_deep-base,wire_length_um,266114
fbc_top_deep-twolevel,bench_cycles,4051
fbc_top_deep-twolevel,bench_lane_samples_per_cycle,4
fbc_top_deep-twolevel,bench_recon_latency_cycles,8
fbc_top_deep-twolevel,bench_stall_coding_cycles,998
fbc_top_deep-twolevel,cell_area_um2,5080.23
fbc_top_deep-twolevel,core_area_um2,46449.7
fbc_top_deep-twolevel,die_area_um2,46956
fbc_top_deep-twolevel,excepted_endpoints,0
fbc_top_deep-twolevel,exceptions,2
fbc_top_deep-twolevel,hold_slack_ns,0.008573
fbc_top_deep-twolevel,period_ns,0.909
fbc_top_deep-twolevel,power_mw,87.2708
fbc_top_deep-twolevel,setup_slack_ns,0.038844
fbc_top_deep-twolevel,synth_cells,21699
fbc_top_deep-twolevel,timed_endpoints,38116
fbc_top_deep-twolevel,wire_length_um,264648
fbc_top_eco-base,bench_cycles,4051
fbc_top_eco-base,bench_lane_samples_per_cycle,4
fbc_top_eco-base,bench_recon_latency_cycles,8
fbc_top_eco-base,bench_stall_coding_cycles,893
fbc_top_eco-base,cell_area_um2,4025.58
fbc_top_eco-base,core_area_um2,41319.4
fbc_top_eco-base,die_area_um2,41796
fbc_top_eco-base,excepted_endpoints,0
fbc_top_eco-base,exceptions,2
fbc_top_eco-base,hold_slack_ns,0.009631
fbc_top_eco-base,period_ns,1
fbc_top_eco-base,power_mw,92.2777
fbc_top_eco-base,setup_slack_ns,0.038131
fbc_top_eco-base,synth_cells,17108
fbc_top_eco-base,timed_endpoints,30252
fbc_top_eco-base,wire_length_um,214095
fbc_top_eco-twolevel,bench_cycles,4051
fbc_top_eco-twolevel,bench_lane_samples_per_cycle,4
fbc_top_eco-twolevel,bench_recon_latency_cycles,8
fbc_top_eco-twolevel,bench_stall_coding_cycles,893
fbc_top_eco-twolevel,cell_area_um2,4073.21
fbc_top_eco-twolevel,core_area_um2,41319.4
fbc_top_eco-twolevel,die_area_um2,41796
fbc_top_eco-twolevel,excepted_endpoints,0
fbc_top_eco-twolevel,exceptions,2
fbc_top_eco-twolevel,hold_slack_ns,0.007278
fbc_top_eco-twolevel,period_ns,1
fbc_top_eco-twolevel,power_mw,95.0487
fbc_top_eco-twolevel,setup_slack_ns,0.065777
fbc_top_eco-twolevel,synth_cells,17056
fbc_top_eco-twolevel,timed_endpoints,30252
fbc_top_eco-twolevel,wire_length_um,222942
fbc_top_hs-base,bench_cycles,4051
fbc_top_hs-base,bench_lane_samples_per_cycle,4
fbc_top_hs-base,bench_recon_latency_cycles,8
fbc_top_hs-base,bench_stall_coding_cycles,893
fbc_top_hs-base,cell_area_um2,3970.88
fbc_top_hs-base,core_area_um2,41319.4
fbc_top_hs-base,die_area_um2,41796
fbc_top_hs-base,excepted_endpoints,0
fbc_top_hs-base,exceptions,2
fbc_top_hs-base,hold_slack_ns,0.010879
fbc_top_hs-base,period_ns,0.909
fbc_top_hs-base,power_mw,74.0016
fbc_top_hs-base,setup_slack_ns,0.065182
fbc_top_hs-base,synth_cells,17376
fbc_top_hs-base,timed_endpoints,30312
fbc_top_hs-base,wire_length_um,210296
fbc_top_hs-twolevel,bench_cycles,4051
fbc_top_hs-twolevel,bench_lane_samples_per_cycle,4
fbc_top_hs-twolevel,bench_recon_latency_cycles,8
fbc_top_hs-twolevel,bench_stall_coding_cycles,893
fbc_top_hs-twolevel,cell_area_um2,3965.31
fbc_top_hs-twolevel,core_area_um2,41319.4
fbc_top_hs-twolevel,die_area_um2,41796
fbc_top_hs-twolevel,excepted_endpoints,0
fbc_top_hs-twolevel,exceptions,2
fbc_top_hs-twolevel,hold_slack_ns,0.009914
fbc_top_hs-twolevel,period_ns,0.909
fbc_top_hs-twolevel,power_mw,77.1222
fbc_top_hs-twolevel,setup_slack_ns,0.030657
fbc_top_hs-twolevel,synth_cells,17317
fbc_top_hs-twolevel,timed_endpoints,30312
fbc_top_hs-twolevel,wire_length_um,207543
fbc_top_hs_axi-base,bench_cycles,4051
fbc_top_hs_axi-base,bench_lane_samples_per_cycle,4
fbc_top_hs_axi-base,bench_recon_latency_cycles,8
fbc_top_hs_axi-base,bench_stall_coding_cycles,893
fbc_top_hs_axi-base,cell_area_um2,3970.88
fbc_top_hs_axi-base,core_area_um2,41319.4
fbc_top_hs_axi-base,die_area_um2,41796
fbc_top_hs_axi-base,excepted_endpoints,0
fbc_top_hs_axi-base,exceptions,2
fbc_top_hs_axi-base,hold_slack_ns,0.010879
fbc_top_hs_axi-base,period_ns,0.909
fbc_top_hs_axi-base,power_mw,74.0037
fbc_top_hs_axi-base,setup_slack_ns,0.062914
fbc_top_hs_axi-base,synth_cells,17349
fbc_top_hs_axi-base,timed_endpoints,30312
fbc_top_hs_axi-base,wire_length_um,210526
fbc_top_hs_axi-twolevel,bench_cycles,4051
fbc_top_hs_axi-twolevel,bench_lane_samples_per_cycle,4
fbc_top_hs_axi-twolevel,bench_recon_latency_cycles,8
fbc_top_hs_axi-twolevel,bench_stall_coding_cycles,893
fbc_top_hs_axi-twolevel,cell_area_um2,3965.31
fbc_top_hs_axi-twolevel,core_area_um2,41319.4
fbc_top_hs_axi-twolevel,die_area_um2,41796
fbc_top_hs_axi-twolevel,excepted_endpoints,0
fbc_top_hs_axi-twolevel,exceptions,2
fbc_top_hs_axi-twolevel,hold_slack_ns,0.007169
fbc_top_hs_axi-twolevel,period_ns,0.909
fbc_top_hs_axi-twolevel,power_mw,77.1243
fbc_top_hs_axi-twolevel,setup_slack_ns,0.032705
fbc_top_hs_axi-twolevel,synth_cells,17333
fbc_top_hs_axi-twolevel,timed_endpoints,30312
fbc_top_hs_axi-twolevel,wire_length_um,207752
fbc_top_lp-base,bench_cycles,4051
fbc_top_lp-base,bench_lane_samples_per_cycle,4
fbc_top_lp-base,bench_recon_latency_cycles,8
fbc_top_lp-base,bench_stall_coding_cycles,893
fbc_top_lp-base,cell_area_um2,3871.03
fbc_top_lp-base,core_area_um2,41319.4
fbc_top_lp-base,die_area_um2,41796
fbc_top_lp-base,excepted_endpoints,0
fbc_top_lp-base,exceptions,2
fbc_top_lp-base,hold_slack_ns,0.010307
fbc_top_lp-base,period_ns,1
fbc_top_lp-base,power_mw,66.7491
fbc_top_lp-base,setup_slack_ns,0.027491
fbc_top_lp-base,synth_cells,17112
fbc_top_lp-base,timed_endpoints,30296
fbc_top_lp-base,wire_length_um,208526
fbc_top_lp-twolevel,bench_cycles,4051
fbc_top_lp-twolevel,bench_lane_samples_per_cycle,4
fbc_top_lp-twolevel,bench_recon_latency_cycles,8
fbc_top_lp-twolevel,bench_stall_coding_cycles,893
fbc_top_lp-twolevel,cell_area_um2,3920.72
fbc_top_lp-twolevel,core_area_um2,41319.4
fbc_top_lp-twolevel,die_area_um2,41796
fbc_top_lp-twolevel,excepted_endpoints,0
fbc_top_lp-twolevel,exceptions,2
fbc_top_lp-twolevel,hold_slack_ns,0.011763
fbc_top_lp-twolevel,period_ns,1
fbc_top_lp-twolevel,power_mw,69.7667
fbc_top_lp-twolevel,setup_slack_ns,0.020811
fbc_top_lp-twolevel,synth_cells,17063
fbc_top_lp-twolevel,timed_endpoints,30296
fbc_top_lp-twolevel,wire_length_um,208272
fbc_top_meco-base,bench_cycles,4051
fbc_top_meco-base,bench_lane_samples_per_cycle,4
fbc_top_meco-base,bench_recon_latency_cycles,8
fbc_top_meco-base,bench_stall_coding_cycles,893
fbc_top_meco-base,cell_area_um2,3871.03
fbc_top_meco-base,core_area_um2,41319.4
fbc_top_meco-base,die_area_um2,41796
fbc_top_meco-base,excepted_endpoints,0
fbc_top_meco-base,exceptions,2
fbc_top_meco-base,hold_slack_ns,0.010317
fbc_top_meco-base,period_ns,1
fbc_top_meco-base,power_mw,66.7602
fbc_top_meco-base,setup_slack_ns,0.026998
fbc_top_meco-base,synth_cells,17100
fbc_top_meco-base,timed_endpoints,30304
fbc_top_meco-base,wire_length_um,208866
fbc_top_meco-twolevel,bench_cycles,4051
fbc_top_meco-twolevel,bench_lane_samples_per_cycle,4
fbc_top_meco-twolevel,bench_recon_latency_cycles,8
fbc_top_meco-twolevel,bench_stall_coding_cycles,893
fbc_top_meco-twolevel,cell_area_um2,3920.72
fbc_top_meco-twolevel,core_area_um2,41319.4
fbc_top_meco-twolevel,die_area_um2,41796
fbc_top_meco-twolevel,excepted_endpoints,0
fbc_top_meco-twolevel,exceptions,2
fbc_top_meco-twolevel,hold_slack_ns,0.011763
fbc_top_meco-twolevel,period_ns,1
fbc_top_meco-twolevel,power_mw,69.7778
fbc_top_meco-twolevel,setup_slack_ns,0.017053
fbc_top_meco-twolevel,synth_cells,17094
fbc_top_meco-twolevel,timed_endpoints,30304
fbc_top_meco-twolevel,wire_length_um,208662
fbc_top_meco_axi-base,bench_cycles,4051
fbc_top_meco_axi-base,bench_lane_samples_per_cycle,4
fbc_top_meco_axi-base,bench_recon_latency_cycles,8
fbc_top_meco_axi-base,bench_stall_coding_cycles,893
fbc_top_meco_axi-base,cell_area_um2,3871.03
fbc_top_meco_axi-base,core_area_um2,41319.4
fbc_top_meco_axi-base,die_area_um2,41796
fbc_top_meco_axi-base,excepted_endpoints,0
fbc_top_meco_axi-base,exceptions,2
fbc_top_meco_axi-base,hold_slack_ns,0.010317
fbc_top_meco_axi-base,period_ns,1
fbc_top_meco_axi-base,power_mw,66.7619
fbc_top_meco_axi-base,setup_slack_ns,0.026999
fbc_top_meco_axi-base,synth_cells,17127
fbc_top_meco_axi-base,timed_endpoints,30304
fbc_top_meco_axi-base,wire_length_um,209117
fbc_top_meco_axi-twolevel,bench_cycles,4051
fbc_top_meco_axi-twolevel,bench_lane_samples_per_cycle,4
fbc_top_meco_axi-twolevel,bench_recon_latency_cycles,8
fbc_top_meco_axi-twolevel,bench_stall_coding_cycles,893
fbc_top_meco_axi-twolevel,cell_area_um2,3920.72
fbc_top_meco_axi-twolevel,core_area_um2,41319.4
fbc_top_meco_axi-twolevel,die_area_um2,41796
fbc_top_meco_axi-twolevel,excepted_endpoints,0
fbc_top_meco_axi-twolevel,exceptions,2
fbc_top_meco_axi-twolevel,hold_slack_ns,0.011763
fbc_top_meco_axi-twolevel,period_ns,1
fbc_top_meco_axi-twolevel,power_mw,69.7794
fbc_top_meco_axi-twolevel,setup_slack_ns,0.017053
fbc_top_meco_axi-twolevel,synth_cells,17104
fbc_top_meco_axi-twolevel,timed_endpoints,30304
fbc_top_meco_axi-twolevel,wire_length_um,208870
