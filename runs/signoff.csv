name,figure,value
qtx,bench_cycles_per_packet,38
qtx,cell_area_um2,15346.4
qtx,core_area_um2,119201
qtx,die_area_um2,120785
qtx,excepted_endpoints,0
qtx,exceptions,1
qtx,hold_slack_ns,0.002247
qtx,period_ns,1.25
qtx,power_mw,109.826
qtx,setup_slack_ns,0.002352
qtx,synth_cells,83637
qtx,timed_endpoints,93006
qtx,wire_length_um,1.25776e+06
