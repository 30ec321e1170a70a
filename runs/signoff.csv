name,figure,value
rochelle_channel,bench_bins_per_cycle,2
rochelle_channel,bench_latency_cycles,9
rochelle_channel,bench_mbist_cycles,6775
rochelle_channel,cell_area_um2,5454.2
rochelle_channel,core_area_um2,18318.1
rochelle_channel,die_area_um2,18845.3
rochelle_channel,excepted_endpoints,0
rochelle_channel,exceptions,2
rochelle_channel,hold_slack_ns,0.006049
rochelle_channel,period_ns,0.889
rochelle_channel,power_mw,114.707
rochelle_channel,setup_slack_ns,0.020458
rochelle_channel,synth_cells,39501
rochelle_channel,timed_endpoints,34416
rochelle_channel,wire_length_um,240654
rochelle_im,bench_bins_per_cycle,2
rochelle_im,bench_latency_cycles,9
rochelle_im,bench_mbist_cycles,6775
rochelle_im,cell_area_um2,2047.38
rochelle_im,core_area_um2,90018.6
rochelle_im,die_area_um2,91242.3
rochelle_im,excepted_endpoints,14
rochelle_im,exceptions,6
rochelle_im,hold_slack_ns,0.006406
rochelle_im,max_delays_ns,0.4
rochelle_im,period_ns,0.889
rochelle_im,power_mw,200.424
rochelle_im,setup_slack_ns,0.009717
rochelle_im,synth_cells,5268
rochelle_im,timed_endpoints,13835
rochelle_im,wire_length_um,380416
