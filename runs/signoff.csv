name,figure,value
qtx,bench_cycles_per_packet,38
qtx,cell_area_um2,14992.6
qtx,core_area_um2,119201
qtx,die_area_um2,120785
qtx,excepted_endpoints,0
qtx,exceptions,1
qtx,hold_slack_ns,0.010027
qtx,period_ns,1.25
qtx,power_mw,109.721
qtx,setup_slack_ns,0.013691
qtx,synth_cells,83837
qtx,timed_endpoints,93147
qtx,wire_length_um,1.25466e+06
