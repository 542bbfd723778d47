name,figure,value
gyeongju_pme,bench_conv_cycles,28986
gyeongju_pme,bench_turnaround_cycles,26940
gyeongju_pme,cell_area_um2,5179.52
gyeongju_pme,core_area_um2,21723.6
gyeongju_pme,die_area_um2,23561.9
gyeongju_pme,die_aspect_ratio,2
gyeongju_pme,excepted_endpoints,328
gyeongju_pme,exceptions,26
gyeongju_pme,hold_slack_ns,0.013562
gyeongju_pme,max_delays_ns,8.011
gyeongju_pme,period_ns,0.937
gyeongju_pme,power_mw,73.5195
gyeongju_pme,setup_slack_ns,0.032135
gyeongju_pme,synth_cells,34749
gyeongju_pme,timed_endpoints,20256
gyeongju_pme,turnaround_spread_cycles,0
gyeongju_pme,wire_length_um,298107
