name,figure,value
edt_wheel,bench_cycles,15267
edt_wheel,bench_due_mpps,612.4
edt_wheel,bench_one_bank_rate_queues,0.4727
edt_wheel,bench_one_bank_rate_slot,0.392
edt_wheel,bench_paced_mpps,326.9
edt_wheel,bench_paced_one_queue_form1,0.3725
edt_wheel,bench_paced_one_queue_form2,0.3725
edt_wheel,bench_walk_inserts_longest_hold,0
edt_wheel,bench_walk_inserts_slot_end_offers,55
edt_wheel,cell_area_um2,10920.7
edt_wheel,core_area_um2,55150.5
edt_wheel,die_area_um2,60360.9
edt_wheel,excepted_endpoints,6702
edt_wheel,exceptions,28
edt_wheel,hold_slack_ns,0.0032
edt_wheel,max_delays_ns,13.741
edt_wheel,period_ns,1.241
edt_wheel,power_mw,42.1569
edt_wheel,setup_slack_ns,0.012183
edt_wheel,synth_cells,66826
edt_wheel,timed_endpoints,57374
edt_wheel,wire_length_um,591595
