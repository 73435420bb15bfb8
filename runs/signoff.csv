name,figure,value
edt_wheel,bench_cycles,15267
edt_wheel,bench_due_mpps,612.4
edt_wheel,bench_paced_mpps,326.5
edt_wheel,cell_area_um2,10312.7
edt_wheel,core_area_um2,54873.1
edt_wheel,die_area_um2,60070.5
edt_wheel,excepted_endpoints,6574
edt_wheel,exceptions,28
edt_wheel,hold_slack_ns,0.004358
edt_wheel,max_delays_ns,13.741
edt_wheel,period_ns,1.241
edt_wheel,power_mw,41.5735
edt_wheel,setup_slack_ns,0.01384
edt_wheel,synth_cells,64474
edt_wheel,timed_endpoints,55584
edt_wheel,wire_length_um,550824
