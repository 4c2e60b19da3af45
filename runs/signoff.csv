name,figure,value
ssbs,bench_segments_per_sample,72
ssbs,cell_area_um2,11477.1
ssbs,core_area_um2,48541
ssbs,die_area_um2,50578.7
ssbs,excepted_endpoints,25528
ssbs,exceptions,11
ssbs,hold_slack_ns,0.00112
ssbs,max_delays_ns,6.9042
ssbs,period_ns,0.9042
ssbs,power_mw,23.7531
ssbs,setup_slack_ns,0.006325
ssbs,synth_cells,74425
ssbs,timed_endpoints,58546
ssbs,wire_length_um,533144
