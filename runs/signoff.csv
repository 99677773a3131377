name,figure,value
pe_cluster,bench_cycles,994
pe_cluster,bench_macs_per_cycle,16
pe_cluster,cell_area_um2,4434.96
pe_cluster,core_area_um2,9306.71
pe_cluster,die_area_um2,9540.08
pe_cluster,excepted_endpoints,0
pe_cluster,exceptions,4
pe_cluster,hold_slack_ns,0.008348
pe_cluster,period_ns,1.25
pe_cluster,power_mw,18.6189
pe_cluster,setup_slack_ns,0.068144
pe_cluster,synth_cells,25937
pe_cluster,timed_endpoints,18780
pe_cluster,wire_length_um,195887
vision_array,bench_cycles,1015
vision_array,bench_macs_per_cycle,64
vision_array,bench_pes_per_cluster,16
vision_array,cell_area_um2,4798.76
vision_array,core_area_um2,60428.5
vision_array,die_area_um2,61541.6
vision_array,excepted_endpoints,718
vision_array,exceptions,15
vision_array,hold_slack_ns,0.005931
vision_array,macs_per_pe_and_cycle,4
vision_array,max_delays_ns,1.25
vision_array,period_ns,1.25
vision_array,power_mw,103.293
vision_array,setup_slack_ns,0.14467
vision_array,synth_cells,25177
vision_array,timed_endpoints,28478
vision_array,wire_length_um,332619
