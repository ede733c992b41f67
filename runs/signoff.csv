name,figure,value
sca_tile,cell_area_um2,8167.7
sca_tile,core_area_um2,15158.5
sca_tile,die_area_um2,15695.1
sca_tile,excepted_endpoints,0
sca_tile,exceptions,2
sca_tile,hold_slack_ns,0.005847
sca_tile,outline_area,15695.1
sca_tile,period_ns,0.938
sca_tile,power_mw,10.8737
sca_tile,setup_slack_ns,0.003915
sca_tile,synth_cells,49669
sca_tile,timed_endpoints,39660
sca_tile,wire_length_um,350012
sca_top,bench_accumulations_per_cycle,102.05
sca_top,bench_lanes,16
sca_top,cell_area_um2,8380.02
sca_top,core_area_um2,264855
sca_top,die_area_um2,267219
sca_top,excepted_endpoints,894
sca_top,exceptions,19
sca_top,hold_slack_ns,0.006086
sca_top,max_delays_ns,8.814
sca_top,outline_area,267219
sca_top,period_ns,0.938
sca_top,power_mw,178.983
sca_top,setup_slack_ns,0.004898
sca_top,synth_cells,43074
sca_top,throughput_share,0.797266
sca_top,timed_endpoints,37800
sca_top,wire_length_um,1.05064e+06
sca_top_eco,bench_accumulations_per_cycle,102.18
sca_top_eco,bench_lanes,16
sca_top_eco,cell_area_um2,8384.13
sca_top_eco,core_area_um2,264855
sca_top_eco,die_area_um2,267219
sca_top_eco,excepted_endpoints,888
sca_top_eco,exceptions,17
sca_top_eco,hold_slack_ns,0.006086
sca_top_eco,max_delays_ns,0.938
sca_top_eco,outline_area,267219
sca_top_eco,period_ns,0.938
sca_top_eco,power_mw,178.973
sca_top_eco,setup_slack_ns,0.004899
sca_top_eco,synth_cells,43074
sca_top_eco,throughput_share,0.798281
sca_top_eco,timed_endpoints,37800
sca_top_eco,wire_length_um,1.05102e+06
