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
rxdsp,hold_slack_ns,0.113822
rxdsp,max_delays_ns,7.5
rxdsp,period_ns,7.5
rxdsp,power_mw,130.022
rxdsp,setup_slack_ns,0.269021
rxdsp,synth_cells,71864
rxdsp,timed_endpoints,108442
rxdsp,wire_length_um,4.81016e+06
