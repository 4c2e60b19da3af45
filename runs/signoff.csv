name,figure,value
ssbs,bench_segments_per_sample,72
ssbs,cell_area_um2,11350.7
ssbs,core_area_um2,49386
ssbs,die_area_um2,51441.2
ssbs,excepted_endpoints,25716
ssbs,exceptions,11
ssbs,hold_slack_ns,0.008574
ssbs,max_delays_ns,6.9042
ssbs,period_ns,0.9042
ssbs,power_mw,23.7012
ssbs,setup_slack_ns,0.017863
ssbs,synth_cells,71843
ssbs,timed_endpoints,59297
ssbs,wire_length_um,522467
ssbs_eco1,bench_segments_per_sample,72
ssbs_eco1,cell_area_um2,11391
ssbs_eco1,cells_changed,24
ssbs_eco1,core_area_um2,49386
ssbs_eco1,die_area_um2,51441.2
ssbs_eco1,excepted_endpoints,25528
ssbs_eco1,exceptions,11
ssbs_eco1,hold_slack_ns,0.006573
ssbs_eco1,max_delays_ns,6.9042
ssbs_eco1,period_ns,0.9042
ssbs_eco1,power_mw,23.9108
ssbs_eco1,setup_slack_ns,0.005039
ssbs_eco1,synth_cells,74380
ssbs_eco1,timed_endpoints,58551
ssbs_eco1,wire_length_um,532339
