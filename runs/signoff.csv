name,figure,value
rxdsp,bench_decoded_per_cycle,1
rxdsp,bench_stream_end_ns,51848
rxdsp,bench_stream_start_ns,29198
rxdsp,bench_tentative_latency_cycles,10
rxdsp,cell_area_um2,1.25007e+06
rxdsp,core_area_um2,2.94214e+06
rxdsp,die_area_um2,3.08975e+06
rxdsp,excepted_endpoints,4176
rxdsp,exceptions,16
rxdsp,hold_slack_ns,0.104727
rxdsp,max_delays_ns,7.5
rxdsp,period_ns,7.5
rxdsp,power_mw,57.8828
rxdsp,setup_slack_ns,0.298205
rxdsp,synth_cells,72449
rxdsp,timed_endpoints,108060
rxdsp,wire_length_um,4.75682e+06
