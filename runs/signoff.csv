name,figure,value
vireo_rpu,bench_record_cycles,1200
vireo_rpu,cell_area_um2,906278
vireo_rpu,core_area_um2,2.25005e+06
vireo_rpu,die_area_um2,2.29721e+06
vireo_rpu,excepted_endpoints,1731
vireo_rpu,exceptions,10
vireo_rpu,hold_slack_ns,0.100145
vireo_rpu,max_delays_ns,51.133
vireo_rpu,period_ns,8.333
vireo_rpu,power_mw,23.7791
vireo_rpu,setup_slack_ns,0.626933
vireo_rpu,synth_cells,40254
vireo_rpu,timed_endpoints,35497
vireo_rpu,wire_length_um,2.41519e+06
