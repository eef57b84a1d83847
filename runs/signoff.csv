name,figure,value
l1d,bench_cycles,15703
l1d,bench_load_latency_cycles,7
l1d,bench_loads_per_cycle,1.876
l1d,cell_area_um2,6276.63
l1d,core_area_um2,137549
l1d,die_area_um2,139194
l1d,excepted_endpoints,7510
l1d,exceptions,10
l1d,hold_slack_ns,0.012436
l1d,max_delays_ns,1.25
l1d,period_ns,1.25
l1d,power_mw,266.654
l1d,setup_slack_ns,0.0067
l1d,synth_cells,17477
l1d,timed_endpoints,49200
l1d,wire_length_um,983521
l1d_bank,bench_cycles,15703
l1d_bank,bench_load_latency_cycles,7
l1d_bank,bench_loads_per_cycle,1.876
l1d_bank,cell_area_um2,2963.28
l1d_bank,core_area_um2,19091.5
l1d_bank,die_area_um2,19628.6
l1d_bank,excepted_endpoints,16
l1d_bank,exceptions,3
l1d_bank,hold_slack_ns,0.012203
l1d_bank,period_ns,1.25
l1d_bank,power_mw,57.4588
l1d_bank,setup_slack_ns,0.006146
l1d_bank,synth_cells,14743
l1d_bank,timed_endpoints,19376
l1d_bank,wire_length_um,514729
l1d_final,bench_cycles,15679
l1d_final,bench_forward_latency_cycles,7
l1d_final,bench_forwarded_loads,634
l1d_final,bench_load_latency_cycles,7
l1d_final,bench_loads_per_cycle,1.876
l1d_final,cell_area_um2,5245.39
l1d_final,core_area_um2,137549
l1d_final,die_area_um2,139194
l1d_final,excepted_endpoints,7510
l1d_final,exceptions,10
l1d_final,hold_slack_ns,0.012435
l1d_final,max_delays_ns,1.25
l1d_final,period_ns,1.25
l1d_final,power_mw,264.975
l1d_final,setup_slack_ns,0.023312
l1d_final,synth_cells,17484
l1d_final,timed_endpoints,49200
l1d_final,wire_length_um,1.06608e+06
l1d_tag,bench_cycles,15703
l1d_tag,bench_load_latency_cycles,7
l1d_tag,bench_loads_per_cycle,1.876
l1d_tag,cell_area_um2,5415.64
l1d_tag,core_area_um2,15553
l1d_tag,die_area_um2,17068
l1d_tag,excepted_endpoints,18
l1d_tag,exceptions,4
l1d_tag,hold_slack_ns,0.011936
l1d_tag,period_ns,1.25
l1d_tag,power_mw,29.1387
l1d_tag,setup_slack_ns,0.017531
l1d_tag,synth_cells,24718
l1d_tag,timed_endpoints,38670
l1d_tag,wire_length_um,712817
l1d_tag_final,bench_cycles,15679
l1d_tag_final,bench_forward_latency_cycles,7
l1d_tag_final,bench_forwarded_loads,634
l1d_tag_final,bench_load_latency_cycles,7
l1d_tag_final,bench_loads_per_cycle,1.876
l1d_tag_final,cell_area_um2,5932.35
l1d_tag_final,core_area_um2,15553
l1d_tag_final,die_area_um2,17068
l1d_tag_final,excepted_endpoints,18
l1d_tag_final,exceptions,4
l1d_tag_final,hold_slack_ns,0.008507
l1d_tag_final,period_ns,1.25
l1d_tag_final,power_mw,28.8143
l1d_tag_final,setup_slack_ns,0.019631
l1d_tag_final,synth_cells,27482
l1d_tag_final,timed_endpoints,45017
l1d_tag_final,wire_length_um,633241
