name,figure,value
rxdsp,bench_decoded_per_cycle,1
rxdsp,bench_stream_end_ns,51848
rxdsp,bench_stream_start_ns,29198
rxdsp,bench_tentative_latency_cycles,10
rxdsp,cell_area_um2,1.24135e+06
rxdsp,core_area_um2,2.94214e+06
rxdsp,die_area_um2,3.08975e+06
rxdsp,excepted_endpoints,4192
rxdsp,exceptions,16
rxdsp,hold_slack_ns,0.087076
rxdsp,max_delays_ns,7.5
rxdsp,period_ns,7.5
rxdsp,power_mw,132.563
rxdsp,setup_slack_ns,0.07915
rxdsp,synth_cells,71864
rxdsp,timed_endpoints,108442
rxdsp,wire_length_um,4.81016e+06
rxdsp_eco,bench_decoded_per_cycle,1
rxdsp_eco,bench_stream_end_ns,51848
rxdsp_eco,bench_stream_start_ns,29198
rxdsp_eco,bench_tentative_latency_cycles,10
rxdsp_eco,cell_area_um2,1.27691e+06
rxdsp_eco,core_area_um2,2.94214e+06
rxdsp_eco,die_area_um2,3.08975e+06
rxdsp_eco,excepted_endpoints,4192
rxdsp_eco,exceptions,16
rxdsp_eco,hold_slack_ns,0.087106
rxdsp_eco,max_delays_ns,7.5
rxdsp_eco,period_ns,7.5
rxdsp_eco,power_mw,134.549
rxdsp_eco,setup_slack_ns,0.075275
rxdsp_eco,synth_cells,73076
rxdsp_eco,timed_endpoints,111610
rxdsp_eco,wire_length_um,4.9483e+06
rxdsp_r14,bench_decoded_per_cycle,1
rxdsp_r14,bench_stream_end_ns,51848
rxdsp_r14,bench_stream_start_ns,29198
rxdsp_r14,bench_tentative_latency_cycles,10
rxdsp_r14,cell_area_um2,1.31894e+06
rxdsp_r14,core_area_um2,2.94214e+06
rxdsp_r14,die_area_um2,3.08975e+06
rxdsp_r14,excepted_endpoints,4192
rxdsp_r14,exceptions,16
rxdsp_r14,hold_slack_ns,0.087297
rxdsp_r14,max_delays_ns,7.5
rxdsp_r14,period_ns,7.5
rxdsp_r14,power_mw,134.763
rxdsp_r14,setup_slack_ns,0.072141
rxdsp_r14,synth_cells,73008
rxdsp_r14,timed_endpoints,111638
rxdsp_r14,wire_length_um,4.98727e+06
rxdsp_spare,bench_decoded_per_cycle,1
rxdsp_spare,bench_stream_end_ns,51848
rxdsp_spare,bench_stream_start_ns,29198
rxdsp_spare,bench_tentative_latency_cycles,10
rxdsp_spare,cell_area_um2,1.31401e+06
rxdsp_spare,core_area_um2,2.94214e+06
rxdsp_spare,die_area_um2,3.08975e+06
rxdsp_spare,excepted_endpoints,4192
rxdsp_spare,exceptions,16
rxdsp_spare,hold_slack_ns,0.087185
rxdsp_spare,max_delays_ns,7.5
rxdsp_spare,period_ns,7.5
rxdsp_spare,power_mw,134.579
rxdsp_spare,setup_slack_ns,0.074342
rxdsp_spare,synth_cells,73076
rxdsp_spare,timed_endpoints,111610
rxdsp_spare,wire_length_um,4.97227e+06
