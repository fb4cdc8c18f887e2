name,figure,value
wetland_demux,bench_frame_cycles,511.53
wetland_demux,cell_area_um2,841303
wetland_demux,core_area_um2,3.14182e+06
wetland_demux,die_area_um2,3.1975e+06
wetland_demux,excepted_endpoints,370
wetland_demux,exceptions,12
wetland_demux,hold_slack_ns,0.051363
wetland_demux,max_delays_ns,7.5
wetland_demux,period_ns,7.5
wetland_demux,power_mw,50.5087
wetland_demux,setup_slack_ns,0.911521
wetland_demux,synth_cells,47873
wetland_demux,timed_endpoints,31289
wetland_demux,wire_length_um,2.87445e+06
wetland_demux_eco1,bench_frame_cycles,511.53
wetland_demux_eco1,cell_area_um2,846866
wetland_demux_eco1,core_area_um2,3.14182e+06
wetland_demux_eco1,die_area_um2,3.1975e+06
wetland_demux_eco1,excepted_endpoints,370
wetland_demux_eco1,exceptions,12
wetland_demux_eco1,hold_slack_ns,0.05229
wetland_demux_eco1,max_delays_ns,7.5
wetland_demux_eco1,period_ns,7.5
wetland_demux_eco1,power_mw,50.6478
wetland_demux_eco1,setup_slack_ns,0.234992
wetland_demux_eco1,synth_cells,48033
wetland_demux_eco1,timed_endpoints,31499
wetland_demux_eco1,wire_length_um,2.91245e+06
