name,figure,value
ikebana_rpe,bench_cycles_per_row,1024
ikebana_rpe,bench_proposal_latency_cycles,376
ikebana_rpe,cell_area_um2,1.0043e+06
ikebana_rpe,core_area_um2,3.75685e+06
ikebana_rpe,die_area_um2,3.84241e+06
ikebana_rpe,excepted_endpoints,4228
ikebana_rpe,exceptions,16
ikebana_rpe,hold_slack_ns,0.086178
ikebana_rpe,max_delays_ns,8.695
ikebana_rpe,period_ns,8.695
ikebana_rpe,power_mw,37.9339
ikebana_rpe,setup_slack_ns,1.0884
ikebana_rpe,synth_cells,36258
ikebana_rpe,timed_endpoints,43324
ikebana_rpe,wire_length_um,3.01598e+06
ikebana_rpe_revb,bench_cycles_per_row,1024
ikebana_rpe_revb,bench_proposal_latency_cycles,376
ikebana_rpe_revb,cell_area_um2,1.06918e+06
ikebana_rpe_revb,core_area_um2,3.75685e+06
ikebana_rpe_revb,die_area_um2,3.84241e+06
ikebana_rpe_revb,excepted_endpoints,4282
ikebana_rpe_revb,exceptions,16
ikebana_rpe_revb,hold_slack_ns,0.087001
ikebana_rpe_revb,max_delays_ns,8.695
ikebana_rpe_revb,period_ns,8.695
ikebana_rpe_revb,power_mw,40.2365
ikebana_rpe_revb,setup_slack_ns,0.630146
ikebana_rpe_revb,synth_cells,38834
ikebana_rpe_revb,timed_endpoints,45898
ikebana_rpe_revb,wire_length_um,3.25318e+06
ikebana_rpe_revb1_135,bench_cycles_per_row,1024
ikebana_rpe_revb1_135,bench_proposal_latency_cycles,376
ikebana_rpe_revb1_135,cell_area_um2,1.0795e+06
ikebana_rpe_revb1_135,core_area_um2,3.75685e+06
ikebana_rpe_revb1_135,die_area_um2,3.84241e+06
ikebana_rpe_revb1_135,excepted_endpoints,4282
ikebana_rpe_revb1_135,exceptions,16
ikebana_rpe_revb1_135,hold_slack_ns,0.084082
ikebana_rpe_revb1_135,max_delays_ns,7.407
ikebana_rpe_revb1_135,period_ns,7.407
ikebana_rpe_revb1_135,power_mw,47.2085
ikebana_rpe_revb1_135,setup_slack_ns,0.227043
ikebana_rpe_revb1_135,synth_cells,38762
ikebana_rpe_revb1_135,timed_endpoints,45898
ikebana_rpe_revb1_135,wire_length_um,3.17338e+06
ikebana_rpe_revb1_135_eco1,bench_cycles_per_row,1024
ikebana_rpe_revb1_135_eco1,bench_proposal_latency_cycles,376
ikebana_rpe_revb1_135_eco1,cell_area_um2,1.0795e+06
ikebana_rpe_revb1_135_eco1,core_area_um2,3.75685e+06
ikebana_rpe_revb1_135_eco1,die_area_um2,3.84241e+06
ikebana_rpe_revb1_135_eco1,excepted_endpoints,4282
ikebana_rpe_revb1_135_eco1,exceptions,16
ikebana_rpe_revb1_135_eco1,hold_slack_ns,0.084082
ikebana_rpe_revb1_135_eco1,max_delays_ns,7.407
ikebana_rpe_revb1_135_eco1,period_ns,7.407
ikebana_rpe_revb1_135_eco1,power_mw,47.2089
ikebana_rpe_revb1_135_eco1,setup_slack_ns,0.227043
ikebana_rpe_revb1_135_eco1,synth_cells,38747
ikebana_rpe_revb1_135_eco1,timed_endpoints,45898
ikebana_rpe_revb1_135_eco1,wire_length_um,3.17476e+06
ikebana_rpe_revb2_135_compact,bench_cycles_per_row,1024
ikebana_rpe_revb2_135_compact,bench_proposal_latency_cycles,376
ikebana_rpe_revb2_135_compact,cell_area_um2,1.0192e+06
ikebana_rpe_revb2_135_compact,core_area_um2,3.07219e+06
ikebana_rpe_revb2_135_compact,die_area_um2,3.14913e+06
ikebana_rpe_revb2_135_compact,die_aspect_ratio,1.324
ikebana_rpe_revb2_135_compact,excepted_endpoints,4282
ikebana_rpe_revb2_135_compact,exceptions,16
ikebana_rpe_revb2_135_compact,hold_slack_ns,0.084674
ikebana_rpe_revb2_135_compact,max_delays_ns,7.407
ikebana_rpe_revb2_135_compact,period_ns,7.407
ikebana_rpe_revb2_135_compact,power_mw,41.1346
ikebana_rpe_revb2_135_compact,setup_slack_ns,0.542202
ikebana_rpe_revb2_135_compact,synth_cells,38811
ikebana_rpe_revb2_135_compact,timed_endpoints,45658
ikebana_rpe_revb2_135_compact,wire_length_um,2.85513e+06
ikebana_rpe_revb_eco1,bench_cycles_per_row,1024
ikebana_rpe_revb_eco1,bench_proposal_latency_cycles,376
ikebana_rpe_revb_eco1,cell_area_um2,1.05806e+06
ikebana_rpe_revb_eco1,core_area_um2,3.75685e+06
ikebana_rpe_revb_eco1,die_area_um2,3.84241e+06
ikebana_rpe_revb_eco1,excepted_endpoints,4282
ikebana_rpe_revb_eco1,exceptions,16
ikebana_rpe_revb_eco1,hold_slack_ns,0.070888
ikebana_rpe_revb_eco1,max_delays_ns,8.695
ikebana_rpe_revb_eco1,period_ns,8.695
ikebana_rpe_revb_eco1,power_mw,39.4731
ikebana_rpe_revb_eco1,setup_slack_ns,1.24925
ikebana_rpe_revb_eco1,synth_cells,38878
ikebana_rpe_revb_eco1,timed_endpoints,45898
ikebana_rpe_revb_eco1,wire_length_um,3.21295e+06
