name,figure,value
edt_wheel,bench_cycles,15265
edt_wheel,bench_due_mpps,612.4
edt_wheel,bench_one_bank_rate_queues,0.4677
edt_wheel,bench_one_bank_rate_slot,0.3921
edt_wheel,bench_paced_mpps,326.5
edt_wheel,bench_paced_one_queue_form1,0.3725
edt_wheel,bench_paced_one_queue_form2,0.3725
edt_wheel,cell_area_um2,10466.6
edt_wheel,core_area_um2,55150.5
edt_wheel,die_area_um2,60360.9
edt_wheel,excepted_endpoints,6678
edt_wheel,exceptions,28
edt_wheel,hold_slack_ns,0.004109
edt_wheel,max_delays_ns,13.741
edt_wheel,period_ns,1.241
edt_wheel,power_mw,41.5598
edt_wheel,setup_slack_ns,0.010204
edt_wheel,synth_cells,65780
edt_wheel,timed_endpoints,56178
edt_wheel,wire_length_um,579100
