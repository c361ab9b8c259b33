name,figure,value
tifb,bench_cycles_per_cell,11
tifb,cell_area_um2,1.44449e+06
tifb,core_area_um2,8.70297e+06
tifb,die_area_um2,8.75348e+06
tifb,excepted_endpoints,17122
tifb,exceptions,8
tifb,hold_slack_ns,0.039003
tifb,max_delays_ns,9.943
tifb,period_ns,9.943
tifb,power_mw,78.6097
tifb,setup_slack_ns,-0.676978
tifb,synth_cells,131170
tifb,timed_endpoints,57507
tifb,wire_length_um,8.63166e+06
