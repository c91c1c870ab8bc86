name,figure,value
telluride_jd,bench_idle_from_ns,944
telluride_jd,bench_idle_to_ns,87904
telluride_jd,bench_load_from_ns,66364
telluride_jd,bench_load_to_ns,384872
telluride_jd,bench_partial_from_ns,53424
telluride_jd,bench_slot_cycles,36628
telluride_jd,cell_area_um2,689996
telluride_jd,core_area_um2,3.05955e+06
telluride_jd,die_area_um2,3.13737e+06
telluride_jd,excepted_endpoints,3550
telluride_jd,exceptions,8
telluride_jd,hold_slack_ns,0.048308
telluride_jd,max_delays_ns,48.695
telluride_jd,period_ns,8.695
telluride_jd,power_mw,23.4524
telluride_jd,setup_slack_ns,0.014309
telluride_jd,synth_cells,41382
telluride_jd,timed_endpoints,24410
telluride_jd,wire_length_um,2.42431e+06
