name,figure,value
wetland_demux,bench_frame_cycles,511.53
wetland_demux,cell_area_um2,842366
wetland_demux,core_area_um2,3.14182e+06
wetland_demux,die_area_um2,3.1975e+06
wetland_demux,excepted_endpoints,370
wetland_demux,exceptions,12
wetland_demux,hold_slack_ns,0.02092
wetland_demux,max_delays_ns,7.5
wetland_demux,period_ns,7.5
wetland_demux,power_mw,50.0587
wetland_demux,setup_slack_ns,0.680422
wetland_demux,synth_cells,48033
wetland_demux,timed_endpoints,31499
wetland_demux,wire_length_um,2.84741e+06
