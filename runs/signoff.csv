name,figure,value
wetland_demux,bench_frame_cycles,511.53
wetland_demux,cell_area_um2,827588
wetland_demux,core_area_um2,3.07465e+06
wetland_demux,die_area_um2,3.12973e+06
wetland_demux,excepted_endpoints,368
wetland_demux,exceptions,12
wetland_demux,hold_slack_ns,0.057681
wetland_demux,max_delays_ns,6.667
wetland_demux,period_ns,6.667
wetland_demux,power_mw,40.2937
wetland_demux,setup_slack_ns,0.221262
wetland_demux,synth_cells,44392
wetland_demux,timed_endpoints,31168
wetland_demux,wire_length_um,3.02535e+06
wetland_demux_rect,bench_frame_cycles,511.53
wetland_demux_rect,cell_area_um2,829451
wetland_demux_rect,core_area_um2,2.30178e+06
wetland_demux_rect,die_area_um2,2.35153e+06
wetland_demux_rect,excepted_endpoints,368
wetland_demux_rect,exceptions,12
wetland_demux_rect,hold_slack_ns,0.019577
wetland_demux_rect,max_delays_ns,6.667
wetland_demux_rect,period_ns,6.667
wetland_demux_rect,power_mw,40.1536
wetland_demux_rect,setup_slack_ns,0.255224
wetland_demux_rect,synth_cells,44392
wetland_demux_rect,timed_endpoints,31168
wetland_demux_rect,wire_length_um,3.20267e+06
