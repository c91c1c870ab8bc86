name,figure,value
telluride_jd,bench_idle_from_ns,944
telluride_jd,bench_idle_to_ns,87904
telluride_jd,bench_load_from_ns,66364
telluride_jd,bench_load_to_ns,384872
telluride_jd,bench_partial_from_ns,53424
telluride_jd,bench_slot_cycles,36628
telluride_jd,cell_area_um2,708082
telluride_jd,core_area_um2,3.05955e+06
telluride_jd,die_area_um2,3.13737e+06
telluride_jd,excepted_endpoints,3582
telluride_jd,exceptions,8
telluride_jd,hold_slack_ns,0.104059
telluride_jd,max_delays_ns,48.695
telluride_jd,period_ns,8.695
telluride_jd,power_mw,23.2926
telluride_jd,setup_slack_ns,0.428975
telluride_jd,synth_cells,41579
telluride_jd,timed_endpoints,24618
telluride_jd,wire_length_um,2.35244e+06
