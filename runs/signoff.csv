name,figure,value
wetland_demux,bench_frame_cycles,511.53
wetland_demux,cell_area_um2,825004
wetland_demux,core_area_um2,3.07465e+06
wetland_demux,die_area_um2,3.12973e+06
wetland_demux,excepted_endpoints,370
wetland_demux,exceptions,12
wetland_demux,hold_slack_ns,0.050977
wetland_demux,max_delays_ns,6.667
wetland_demux,period_ns,6.667
wetland_demux,power_mw,40.417
wetland_demux,setup_slack_ns,0.236073
wetland_demux,synth_cells,44437
wetland_demux,timed_endpoints,31306
wetland_demux,wire_length_um,2.98419e+06
