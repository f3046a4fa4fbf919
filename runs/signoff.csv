name,figure,value
ikebana_rpe,bench_cycles_per_row,1024
ikebana_rpe,bench_proposal_latency_cycles,376
ikebana_rpe,cell_area_um2,963731
ikebana_rpe,core_area_um2,3.75685e+06
ikebana_rpe,die_area_um2,3.84241e+06
ikebana_rpe,excepted_endpoints,4226
ikebana_rpe,exceptions,16
ikebana_rpe,hold_slack_ns,0.095729
ikebana_rpe,max_delays_ns,8.695
ikebana_rpe,period_ns,8.695
ikebana_rpe,power_mw,35.4754
ikebana_rpe,setup_slack_ns,1.11661
ikebana_rpe,synth_cells,35163
ikebana_rpe,timed_endpoints,42024
ikebana_rpe,wire_length_um,2.94051e+06
