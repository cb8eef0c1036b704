name,figure,value
acl_classifier,bench_lookup_mlps,595.2
acl_classifier,bench_max_latency_cycles,15
acl_classifier,cell_area_um2,3650.35
acl_classifier,core_area_um2,94252.6
acl_classifier,die_area_um2,97031.4
acl_classifier,excepted_endpoints,0
acl_classifier,exceptions,4
acl_classifier,hold_slack_ns,0.010012
acl_classifier,period_ns,0.84
acl_classifier,power_mw,200.061
acl_classifier,setup_slack_ns,0.030145
acl_classifier,synth_cells,15655
acl_classifier,timed_endpoints,24688
acl_classifier,wire_length_um,189502
acl_classifier_1g25,bench_lookup_mlps,625
acl_classifier_1g25,bench_max_latency_cycles,15
acl_classifier_1g25,cell_area_um2,3789.3
acl_classifier_1g25,core_area_um2,94252.6
acl_classifier_1g25,die_area_um2,97031.4
acl_classifier_1g25,excepted_endpoints,0
acl_classifier_1g25,exceptions,4
acl_classifier_1g25,hold_slack_ns,0.008573
acl_classifier_1g25,period_ns,0.8
acl_classifier_1g25,power_mw,206.526
acl_classifier_1g25,setup_slack_ns,0.054742
acl_classifier_1g25,synth_cells,15722
acl_classifier_1g25,timed_endpoints,24692
acl_classifier_1g25,wire_length_um,192893
acl_classifier_eco1,bench_lookup_mlps,595.2
acl_classifier_eco1,bench_max_latency_cycles,15
acl_classifier_eco1,cell_area_um2,3655.89
acl_classifier_eco1,core_area_um2,94252.6
acl_classifier_eco1,die_area_um2,97031.4
acl_classifier_eco1,excepted_endpoints,0
acl_classifier_eco1,exceptions,4
acl_classifier_eco1,hold_slack_ns,0.010012
acl_classifier_eco1,period_ns,0.84
acl_classifier_eco1,power_mw,200.062
acl_classifier_eco1,setup_slack_ns,0.026767
acl_classifier_eco1,synth_cells,15693
acl_classifier_eco1,timed_endpoints,24688
acl_classifier_eco1,wire_length_um,189794
acl_classifier_eco2,bench_lookup_mlps,595.2
acl_classifier_eco2,bench_max_latency_cycles,15
acl_classifier_eco2,cell_area_um2,3557.23
acl_classifier_eco2,core_area_um2,94252.6
acl_classifier_eco2,die_area_um2,97031.4
acl_classifier_eco2,excepted_endpoints,0
acl_classifier_eco2,exceptions,4
acl_classifier_eco2,hold_slack_ns,0.011775
acl_classifier_eco2,period_ns,0.84
acl_classifier_eco2,power_mw,199.387
acl_classifier_eco2,setup_slack_ns,0.039219
acl_classifier_eco2,synth_cells,15693
acl_classifier_eco2,timed_endpoints,24688
acl_classifier_eco2,wire_length_um,188880
acl_classifier_eco3,bench_lookup_mlps,595.2
acl_classifier_eco3,bench_max_latency_cycles,15
acl_classifier_eco3,cell_area_um2,3629.14
acl_classifier_eco3,core_area_um2,94252.6
acl_classifier_eco3,die_area_um2,97031.4
acl_classifier_eco3,excepted_endpoints,0
acl_classifier_eco3,exceptions,4
acl_classifier_eco3,hold_slack_ns,0.011775
acl_classifier_eco3,period_ns,0.84
acl_classifier_eco3,power_mw,199.388
acl_classifier_eco3,setup_slack_ns,0.039126
acl_classifier_eco3,synth_cells,15693
acl_classifier_eco3,timed_endpoints,24688
acl_classifier_eco3,wire_length_um,189292
acl_classifier_eco4,bench_lookup_mlps,595.2
acl_classifier_eco4,bench_max_latency_cycles,15
acl_classifier_eco4,cell_area_um2,3629.14
acl_classifier_eco4,core_area_um2,94252.6
acl_classifier_eco4,die_area_um2,97031.4
acl_classifier_eco4,excepted_endpoints,0
acl_classifier_eco4,exceptions,4
acl_classifier_eco4,hold_slack_ns,0.011775
acl_classifier_eco4,period_ns,0.84
acl_classifier_eco4,power_mw,199.39
acl_classifier_eco4,setup_slack_ns,0.039126
acl_classifier_eco4,synth_cells,15785
acl_classifier_eco4,timed_endpoints,24692
acl_classifier_eco4,wire_length_um,189524
acl_classifier_eco5,bench_lookup_mlps,595.2
acl_classifier_eco5,bench_max_latency_cycles,15
acl_classifier_eco5,cell_area_um2,3632.78
acl_classifier_eco5,core_area_um2,94252.6
acl_classifier_eco5,die_area_um2,97031.4
acl_classifier_eco5,excepted_endpoints,0
acl_classifier_eco5,exceptions,4
acl_classifier_eco5,hold_slack_ns,0.011672
acl_classifier_eco5,period_ns,0.84
acl_classifier_eco5,power_mw,199.392
acl_classifier_eco5,setup_slack_ns,0.039146
acl_classifier_eco5,synth_cells,15820
acl_classifier_eco5,timed_endpoints,24692
acl_classifier_eco5,wire_length_um,189778
field_search,bench_lookup_mlps,595.2
field_search,bench_max_latency_cycles,15
field_search,cell_area_um2,632.859
field_search,core_area_um2,6856.57
field_search,die_area_um2,11117.2
field_search,excepted_endpoints,0
field_search,exceptions,4
field_search,hold_slack_ns,0.007804
field_search,period_ns,0.84
field_search,power_mw,24.3181
field_search,setup_slack_ns,0.02292
field_search,synth_cells,2985
field_search,timed_endpoints,5174
field_search,wire_length_um,63174.2
field_search_1g25,bench_lookup_mlps,625
field_search_1g25,bench_max_latency_cycles,15
field_search_1g25,cell_area_um2,661.538
field_search_1g25,core_area_um2,6856.57
field_search_1g25,die_area_um2,11117.2
field_search_1g25,excepted_endpoints,0
field_search_1g25,exceptions,4
field_search_1g25,hold_slack_ns,0.00725
field_search_1g25,period_ns,0.8
field_search_1g25,power_mw,25.0025
field_search_1g25,setup_slack_ns,0.043322
field_search_1g25,synth_cells,3029
field_search_1g25,timed_endpoints,5174
field_search_1g25,wire_length_um,60380.9
field_search_eco2,bench_lookup_mlps,595.2
field_search_eco2,bench_max_latency_cycles,15
field_search_eco2,cell_area_um2,632.859
field_search_eco2,core_area_um2,6856.57
field_search_eco2,die_area_um2,11117.2
field_search_eco2,excepted_endpoints,0
field_search_eco2,exceptions,4
field_search_eco2,hold_slack_ns,0.009117
field_search_eco2,period_ns,0.84
field_search_eco2,power_mw,24.2911
field_search_eco2,setup_slack_ns,0.023277
field_search_eco2,synth_cells,2985
field_search_eco2,timed_endpoints,5174
field_search_eco2,wire_length_um,63174.2
field_search_eco3,bench_lookup_mlps,595.2
field_search_eco3,bench_max_latency_cycles,15
field_search_eco3,cell_area_um2,650.837
field_search_eco3,core_area_um2,6856.57
field_search_eco3,die_area_um2,11117.2
field_search_eco3,excepted_endpoints,0
field_search_eco3,exceptions,4
field_search_eco3,hold_slack_ns,0.009117
field_search_eco3,period_ns,0.84
field_search_eco3,power_mw,24.2911
field_search_eco3,setup_slack_ns,0.023277
field_search_eco3,synth_cells,2985
field_search_eco3,timed_endpoints,5174
field_search_eco3,wire_length_um,63273.1
xp_cache,bench_lookup_mlps,595.2
xp_cache,bench_max_latency_cycles,15
xp_cache,cell_area_um2,3851.9
xp_cache,core_area_um2,21088.5
xp_cache,die_area_um2,22462.1
xp_cache,excepted_endpoints,0
xp_cache,exceptions,4
xp_cache,hold_slack_ns,0.010511
xp_cache,period_ns,0.84
xp_cache,power_mw,76.7703
xp_cache,setup_slack_ns,0.072258
xp_cache,synth_cells,22032
xp_cache,timed_endpoints,22774
xp_cache,wire_length_um,239646
xp_cache_1g25,bench_lookup_mlps,625
xp_cache_1g25,bench_max_latency_cycles,15
xp_cache_1g25,cell_area_um2,3896.83
xp_cache_1g25,core_area_um2,21088.5
xp_cache_1g25,die_area_um2,22462.1
xp_cache_1g25,excepted_endpoints,0
xp_cache_1g25,exceptions,4
xp_cache_1g25,hold_slack_ns,0.009715
xp_cache_1g25,period_ns,0.8
xp_cache_1g25,power_mw,79.2502
xp_cache_1g25,setup_slack_ns,0.056087
xp_cache_1g25,synth_cells,21922
xp_cache_1g25,timed_endpoints,22774
xp_cache_1g25,wire_length_um,240806
xp_cache_eco2,bench_lookup_mlps,595.2
xp_cache_eco2,bench_max_latency_cycles,15
xp_cache_eco2,cell_area_um2,3851.9
xp_cache_eco2,core_area_um2,21088.5
xp_cache_eco2,die_area_um2,22462.1
xp_cache_eco2,excepted_endpoints,0
xp_cache_eco2,exceptions,4
xp_cache_eco2,hold_slack_ns,0.010241
xp_cache_eco2,period_ns,0.84
xp_cache_eco2,power_mw,76.4436
xp_cache_eco2,setup_slack_ns,0.0724
xp_cache_eco2,synth_cells,22032
xp_cache_eco2,timed_endpoints,22774
xp_cache_eco2,wire_length_um,239646
xp_cache_eco3,bench_lookup_mlps,595.2
xp_cache_eco3,bench_max_latency_cycles,15
xp_cache_eco3,cell_area_um2,3895.85
xp_cache_eco3,core_area_um2,21088.5
xp_cache_eco3,die_area_um2,22462.1
xp_cache_eco3,excepted_endpoints,0
xp_cache_eco3,exceptions,4
xp_cache_eco3,hold_slack_ns,0.010241
xp_cache_eco3,period_ns,0.84
xp_cache_eco3,power_mw,76.4437
xp_cache_eco3,setup_slack_ns,0.072357
xp_cache_eco3,synth_cells,22032
xp_cache_eco3,timed_endpoints,22774
xp_cache_eco3,wire_length_um,239899
