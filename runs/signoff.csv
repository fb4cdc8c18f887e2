name,figure,value
wetland_demux,bench_frame_cycles,511.53
wetland_demux,cell_area_um2,811026
wetland_demux,core_area_um2,3.07465e+06
wetland_demux,die_area_um2,3.12973e+06
wetland_demux,excepted_endpoints,370
wetland_demux,exceptions,12
wetland_demux,hold_slack_ns,0.040412
wetland_demux,max_delays_ns,7.5
wetland_demux,period_ns,7.5
wetland_demux,power_mw,35.4526
wetland_demux,setup_slack_ns,0.704921
wetland_demux,synth_cells,43614
wetland_demux,timed_endpoints,31306
wetland_demux,wire_length_um,2.90767e+06
