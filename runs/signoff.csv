name,figure,value
cqm,bench_frame_cycles,16
cqm,bench_frame_cycles_commits,16.31
cqm,bench_lone_frame_cycles,77
cqm,bench_pop_latency_cycles,5
cqm,bench_pop_spacing_cycles,2
cqm,bench_release_spacing_cycles,1
cqm,bench_stream_end_ns,350079
cqm,bench_stream_start_ns,305535
cqm,cell_area_um2,1.03646e+06
cqm,core_area_um2,3.57239e+06
cqm,die_area_um2,3.6317e+06
cqm,excepted_endpoints,8770
cqm,exceptions,10
cqm,hold_slack_ns,0.07341
cqm,max_delays_ns,8.7
cqm,period_ns,8.7
cqm,power_mw,95.3268
cqm,setup_slack_ns,1.03954
cqm,synth_cells,40988
cqm,timed_endpoints,48215
cqm,wire_length_um,5.25948e+06
cqm_135,bench_frame_cycles,16
cqm_135,bench_frame_cycles_commits,16.31
cqm_135,bench_lone_frame_cycles,77
cqm_135,bench_pop_latency_cycles,5
cqm_135,bench_pop_spacing_cycles,2
cqm_135,bench_release_spacing_cycles,1
cqm_135,bench_stream_end_ns,331661
cqm_135,bench_stream_start_ns,293773
cqm_135,cell_area_um2,1.01414e+06
cqm_135,core_area_um2,3.57239e+06
cqm_135,die_area_um2,3.6317e+06
cqm_135,excepted_endpoints,8770
cqm_135,exceptions,10
cqm_135,hold_slack_ns,0.068327
cqm_135,max_delays_ns,7.4
cqm_135,period_ns,7.4
cqm_135,power_mw,111.815
cqm_135,setup_slack_ns,0.146077
cqm_135,synth_cells,41030
cqm_135,timed_endpoints,48215
cqm_135,wire_length_um,5.25796e+06
cqm_2k,bench_frame_cycles,16
cqm_2k,bench_frame_cycles_commits,16.31
cqm_2k,bench_lone_frame_cycles,77
cqm_2k,bench_pop_latency_cycles,5
cqm_2k,bench_pop_spacing_cycles,2
cqm_2k,bench_release_spacing_cycles,1
cqm_2k,bench_stream_end_ns,350079
cqm_2k,bench_stream_start_ns,305535
cqm_2k,cell_area_um2,1.03213e+06
cqm_2k,core_area_um2,3.90641e+06
cqm_2k,die_area_um2,3.96806e+06
cqm_2k,excepted_endpoints,8944
cqm_2k,exceptions,10
cqm_2k,hold_slack_ns,0.089727
cqm_2k,max_delays_ns,8.7
cqm_2k,period_ns,8.7
cqm_2k,power_mw,96.979
cqm_2k,setup_slack_ns,0.571053
cqm_2k,synth_cells,41646
cqm_2k,timed_endpoints,48893
cqm_2k,wire_length_um,5.07392e+06
cqm_lp,bench_frame_cycles,16
cqm_lp,bench_frame_cycles_commits,16.31
cqm_lp,bench_lone_frame_cycles,80
cqm_lp,bench_pop_latency_cycles,5
cqm_lp,bench_pop_spacing_cycles,2
cqm_lp,bench_release_spacing_cycles,1
cqm_lp,bench_stream_end_ns,350105
cqm_lp,bench_stream_start_ns,305561
cqm_lp,cell_area_um2,1.06868e+06
cqm_lp,core_area_um2,3.57239e+06
cqm_lp,die_area_um2,3.6317e+06
cqm_lp,excepted_endpoints,9006
cqm_lp,exceptions,10
cqm_lp,hold_slack_ns,0.084913
cqm_lp,max_delays_ns,8.7
cqm_lp,period_ns,8.7
cqm_lp,power_mw,78.4798
cqm_lp,setup_slack_ns,0.460529
cqm_lp,synth_cells,42285
cqm_lp,timed_endpoints,51105
cqm_lp,wire_length_um,5.09212e+06
cqm_peak,bench_frame_cycles,16
cqm_peak,bench_frame_cycles_commits,16.31
cqm_peak,bench_lone_frame_cycles,77
cqm_peak,bench_pop_latency_cycles,5
cqm_peak,bench_pop_spacing_cycles,2
cqm_peak,bench_release_spacing_cycles,1
cqm_peak,bench_stream_end_ns,350079
cqm_peak,bench_stream_start_ns,305535
cqm_peak,cell_area_um2,1.10041e+06
cqm_peak,core_area_um2,3.57239e+06
cqm_peak,die_area_um2,3.6317e+06
cqm_peak,excepted_endpoints,10050
cqm_peak,exceptions,10
cqm_peak,hold_slack_ns,0.087708
cqm_peak,max_delays_ns,8.7
cqm_peak,period_ns,8.7
cqm_peak,power_mw,96.7028
cqm_peak,setup_slack_ns,0.942797
cqm_peak,synth_cells,44293
cqm_peak,timed_endpoints,52119
cqm_peak,wire_length_um,5.59659e+06
