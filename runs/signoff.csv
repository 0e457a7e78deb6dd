name,figure,value
gmelinite,bench_line_cycles,1024
gmelinite,bench_power_from_ns,336521
gmelinite,bench_power_to_ns,582521
gmelinite,cell_area_um2,959137
gmelinite,core_area_um2,4.48084e+06
gmelinite,die_area_um2,8.08015e+06
gmelinite,excepted_endpoints,16458
gmelinite,exceptions,16
gmelinite,hold_slack_ns,0.085201
gmelinite,max_delays_ns,8.5
gmelinite,period_ns,8.511
gmelinite,power_mw,120.218
gmelinite,setup_slack_ns,1.39768
gmelinite,synth_cells,36698
gmelinite,timed_endpoints,86113
gmelinite,wire_length_um,2.65908e+06
gmelinite_g2,bench_line_cycles,1024
gmelinite_g2,bench_power_from_ns,285274
gmelinite_g2,bench_power_to_ns,490266
gmelinite_g2,cell_area_um2,972557
gmelinite_g2,core_area_um2,4.48084e+06
gmelinite_g2,die_area_um2,8.08015e+06
gmelinite_g2,excepted_endpoints,16502
gmelinite_g2,exceptions,18
gmelinite_g2,hold_slack_ns,0.018002
gmelinite_g2,max_delays_ns,7
gmelinite_g2,period_ns,7.092
gmelinite_g2,power_mw,143.979
gmelinite_g2,setup_slack_ns,0.226795
gmelinite_g2,synth_cells,36886
gmelinite_g2,timed_endpoints,86293
gmelinite_g2,wire_length_um,2.7461e+06
gmelinite_rev1,bench_line_cycles,1024
gmelinite_rev1,bench_power_from_ns,336521
gmelinite_rev1,bench_power_to_ns,582521
gmelinite_rev1,cell_area_um2,962497
gmelinite_rev1,core_area_um2,4.48084e+06
gmelinite_rev1,die_area_um2,8.08015e+06
gmelinite_rev1,excepted_endpoints,16498
gmelinite_rev1,exceptions,16
gmelinite_rev1,hold_slack_ns,0.083464
gmelinite_rev1,max_delays_ns,8.5
gmelinite_rev1,period_ns,8.511
gmelinite_rev1,power_mw,120.396
gmelinite_rev1,setup_slack_ns,1.39479
gmelinite_rev1,synth_cells,36816
gmelinite_rev1,timed_endpoints,86293
gmelinite_rev1,wire_length_um,2.76491e+06
gmelinite_rev1_metal,bench_line_cycles,1024
gmelinite_rev1_metal,bench_power_from_ns,336521
gmelinite_rev1_metal,bench_power_to_ns,582521
gmelinite_rev1_metal,cell_area_um2,962497
gmelinite_rev1_metal,core_area_um2,4.48084e+06
gmelinite_rev1_metal,die_area_um2,8.08015e+06
gmelinite_rev1_metal,excepted_endpoints,16502
gmelinite_rev1_metal,exceptions,18
gmelinite_rev1_metal,hold_slack_ns,0.069991
gmelinite_rev1_metal,max_delays_ns,8.5
gmelinite_rev1_metal,period_ns,8.511
gmelinite_rev1_metal,power_mw,120.405
gmelinite_rev1_metal,setup_slack_ns,1.45694
gmelinite_rev1_metal,synth_cells,36816
gmelinite_rev1_metal,timed_endpoints,86293
gmelinite_rev1_metal,wire_length_um,2.76548e+06
gmelinite_rev1_metal2,bench_line_cycles,1024
gmelinite_rev1_metal2,bench_power_from_ns,336521
gmelinite_rev1_metal2,bench_power_to_ns,582521
gmelinite_rev1_metal2,cell_area_um2,962497
gmelinite_rev1_metal2,core_area_um2,4.48084e+06
gmelinite_rev1_metal2,die_area_um2,8.08015e+06
gmelinite_rev1_metal2,excepted_endpoints,16502
gmelinite_rev1_metal2,exceptions,18
gmelinite_rev1_metal2,hold_slack_ns,0.045046
gmelinite_rev1_metal2,max_delays_ns,8.5
gmelinite_rev1_metal2,period_ns,8.511
gmelinite_rev1_metal2,power_mw,120.408
gmelinite_rev1_metal2,setup_slack_ns,1.45676
gmelinite_rev1_metal2,synth_cells,36816
gmelinite_rev1_metal2,timed_endpoints,86293
gmelinite_rev1_metal2,wire_length_um,2.76637e+06
gmelinite_rev2,bench_line_cycles,1024
gmelinite_rev2,bench_power_from_ns,336521
gmelinite_rev2,bench_power_to_ns,582521
gmelinite_rev2,cell_area_um2,966444
gmelinite_rev2,core_area_um2,4.48084e+06
gmelinite_rev2,die_area_um2,8.08015e+06
gmelinite_rev2,excepted_endpoints,16552
gmelinite_rev2,exceptions,18
gmelinite_rev2,hold_slack_ns,0.072732
gmelinite_rev2,max_delays_ns,8.5
gmelinite_rev2,period_ns,8.511
gmelinite_rev2,power_mw,120.481
gmelinite_rev2,setup_slack_ns,1.35673
gmelinite_rev2,synth_cells,37034
gmelinite_rev2,timed_endpoints,86537
gmelinite_rev2,wire_length_um,2.67836e+06
gmelinite_rev3,bench_line_cycles,1024
gmelinite_rev3,bench_power_from_ns,336521
gmelinite_rev3,bench_power_to_ns,582521
gmelinite_rev3,cell_area_um2,965767
gmelinite_rev3,core_area_um2,4.48084e+06
gmelinite_rev3,die_area_um2,8.08015e+06
gmelinite_rev3,excepted_endpoints,16578
gmelinite_rev3,exceptions,18
gmelinite_rev3,hold_slack_ns,0.028658
gmelinite_rev3,max_delays_ns,8.5
gmelinite_rev3,period_ns,8.511
gmelinite_rev3,power_mw,120.92
gmelinite_rev3,setup_slack_ns,1.61011
gmelinite_rev3,synth_cells,37130
gmelinite_rev3,timed_endpoints,86582
gmelinite_rev3,wire_length_um,2.71752e+06
