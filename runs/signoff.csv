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
telluride_jd_122m88,bench_idle_from_ns,883
telluride_jd_122m88,bench_idle_to_ns,82263
telluride_jd_122m88,bench_load_from_ns,62105
telluride_jd_122m88,bench_load_to_ns,360176
telluride_jd_122m88,bench_partial_from_ns,49996
telluride_jd_122m88,bench_slot_cycles,36628
telluride_jd_122m88,cell_area_um2,730136
telluride_jd_122m88,core_area_um2,3.05955e+06
telluride_jd_122m88,die_area_um2,3.13737e+06
telluride_jd_122m88,excepted_endpoints,3686
telluride_jd_122m88,exceptions,8
telluride_jd_122m88,hold_slack_ns,0.104868
telluride_jd_122m88,max_delays_ns,48.138
telluride_jd_122m88,period_ns,8.138
telluride_jd_122m88,power_mw,25.4266
telluride_jd_122m88,setup_slack_ns,0.344198
telluride_jd_122m88,synth_cells,42536
telluride_jd_122m88,timed_endpoints,24930
telluride_jd_122m88,wire_length_um,2.48585e+06
telluride_jd_122m88_paired,bench_idle_from_ns,883
telluride_jd_122m88_paired,bench_idle_to_ns,82263
telluride_jd_122m88_paired,bench_load_from_ns,62105
telluride_jd_122m88_paired,bench_load_to_ns,360176
telluride_jd_122m88_paired,bench_partial_from_ns,49996
telluride_jd_122m88_paired,bench_slot_cycles,36628
telluride_jd_122m88_paired,cell_area_um2,731089
telluride_jd_122m88_paired,core_area_um2,3.05955e+06
telluride_jd_122m88_paired,die_area_um2,3.13737e+06
telluride_jd_122m88_paired,excepted_endpoints,3696
telluride_jd_122m88_paired,exceptions,8
telluride_jd_122m88_paired,hold_slack_ns,0.101107
telluride_jd_122m88_paired,max_delays_ns,48.138
telluride_jd_122m88_paired,period_ns,8.138
telluride_jd_122m88_paired,power_mw,25.4626
telluride_jd_122m88_paired,setup_slack_ns,0.344198
telluride_jd_122m88_paired,synth_cells,43554
telluride_jd_122m88_paired,timed_endpoints,24960
telluride_jd_122m88_paired,wire_length_um,2.50156e+06
telluride_jd_mmse,bench_idle_from_ns,944
telluride_jd_mmse,bench_idle_to_ns,87904
telluride_jd_mmse,bench_load_from_ns,66364
telluride_jd_mmse,bench_load_to_ns,384872
telluride_jd_mmse,bench_partial_from_ns,53424
telluride_jd_mmse,bench_slot_cycles,36628
telluride_jd_mmse,cell_area_um2,715973
telluride_jd_mmse,core_area_um2,3.05955e+06
telluride_jd_mmse,die_area_um2,3.13737e+06
telluride_jd_mmse,excepted_endpoints,3660
telluride_jd_mmse,exceptions,8
telluride_jd_mmse,hold_slack_ns,0.107734
telluride_jd_mmse,max_delays_ns,48.695
telluride_jd_mmse,period_ns,8.695
telluride_jd_mmse,power_mw,23.326
telluride_jd_mmse,setup_slack_ns,0.428623
telluride_jd_mmse,synth_cells,42270
telluride_jd_mmse,timed_endpoints,24852
telluride_jd_mmse,wire_length_um,2.4226e+06
telluride_jd_mmse_paired,bench_idle_from_ns,944
telluride_jd_mmse_paired,bench_idle_to_ns,87904
telluride_jd_mmse_paired,bench_load_from_ns,66364
telluride_jd_mmse_paired,bench_load_to_ns,384872
telluride_jd_mmse_paired,bench_partial_from_ns,53424
telluride_jd_mmse_paired,bench_slot_cycles,36628
telluride_jd_mmse_paired,cell_area_um2,716895
telluride_jd_mmse_paired,core_area_um2,3.05955e+06
telluride_jd_mmse_paired,die_area_um2,3.13737e+06
telluride_jd_mmse_paired,excepted_endpoints,3670
telluride_jd_mmse_paired,exceptions,8
telluride_jd_mmse_paired,hold_slack_ns,0.107731
telluride_jd_mmse_paired,max_delays_ns,48.695
telluride_jd_mmse_paired,period_ns,8.695
telluride_jd_mmse_paired,power_mw,23.3585
telluride_jd_mmse_paired,setup_slack_ns,0.428622
telluride_jd_mmse_paired,synth_cells,42539
telluride_jd_mmse_paired,timed_endpoints,24882
telluride_jd_mmse_paired,wire_length_um,2.43546e+06
