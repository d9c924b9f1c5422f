name,figure,value
honeyeater_vtx,bench_event_cycles,394
honeyeater_vtx,cell_area_um2,7844.11
honeyeater_vtx,core_area_um2,128176
honeyeater_vtx,die_area_um2,132345
honeyeater_vtx,excepted_endpoints,396
honeyeater_vtx,exceptions,11
honeyeater_vtx,hold_slack_ns,0.005075
honeyeater_vtx,max_delays_ns,3
honeyeater_vtx,period_ns,1.0396
honeyeater_vtx,power_mw,231.486
honeyeater_vtx,setup_slack_ns,0.003879
honeyeater_vtx,synth_cells,39397
honeyeater_vtx,timed_endpoints,38306
honeyeater_vtx,wire_length_um,485456
vtx_engine,bench_event_cycles,393
vtx_engine,cell_area_um2,6935.95
vtx_engine,core_area_um2,16124.8
vtx_engine,die_area_um2,17270.9
vtx_engine,excepted_endpoints,0
vtx_engine,exceptions,2
vtx_engine,hold_slack_ns,0.007237
vtx_engine,period_ns,1.0396
vtx_engine,power_mw,48.819
vtx_engine,setup_slack_ns,0.000214
vtx_engine,synth_cells,47411
vtx_engine,timed_endpoints,20984
vtx_engine,wire_length_um,295176
