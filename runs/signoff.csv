name,figure,value
gmelinite,bench_line_cycles,1024
gmelinite,bench_power_from_ns,336521
gmelinite,bench_power_to_ns,582521
gmelinite,cell_area_um2,1.02273e+06
gmelinite,core_area_um2,4.60978e+06
gmelinite,die_area_um2,8.25298e+06
gmelinite,excepted_endpoints,17226
gmelinite,exceptions,16
gmelinite,hold_slack_ns,0.07724
gmelinite,max_delays_ns,8.5
gmelinite,period_ns,8.511
gmelinite,power_mw,135.53
gmelinite,setup_slack_ns,1.31092
gmelinite,synth_cells,41277
gmelinite,timed_endpoints,89581
gmelinite,wire_length_um,2.99691e+06
