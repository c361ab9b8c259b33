name,figure,value
tifb,bench_cycles_per_cell,11
tifb,cell_area_um2,1.48286e+06
tifb,core_area_um2,8.70297e+06
tifb,die_area_um2,8.75348e+06
tifb,excepted_endpoints,16880
tifb,exceptions,8
tifb,hold_slack_ns,0.061203
tifb,max_delays_ns,9.943
tifb,period_ns,9.943
tifb,power_mw,83.1122
tifb,setup_slack_ns,0.237003
tifb,synth_cells,135033
tifb,timed_endpoints,60542
tifb,wire_length_um,8.09257e+06
tifb_final,bench_cycles_per_cell,11
tifb_final,cell_area_um2,1.56129e+06
tifb_final,core_area_um2,8.70297e+06
tifb_final,die_area_um2,8.75348e+06
tifb_final,excepted_endpoints,17952
tifb_final,exceptions,8
tifb_final,hold_slack_ns,0.069519
tifb_final,max_delays_ns,9.943
tifb_final,period_ns,9.943
tifb_final,power_mw,89.317
tifb_final,setup_slack_ns,0.082928
tifb_final,synth_cells,142540
tifb_final,timed_endpoints,63758
tifb_final,wire_length_um,8.60622e+06
