name,figure,value
vireo_rpu,bench_record_cycles,1200
vireo_rpu,cell_area_um2,903910
vireo_rpu,core_area_um2,2.25005e+06
vireo_rpu,die_area_um2,2.29721e+06
vireo_rpu,excepted_endpoints,1734
vireo_rpu,exceptions,10
vireo_rpu,hold_slack_ns,0.097779
vireo_rpu,max_delays_ns,51.133
vireo_rpu,period_ns,8.333
vireo_rpu,power_mw,23.8179
vireo_rpu,setup_slack_ns,0.30485
vireo_rpu,synth_cells,39844
vireo_rpu,timed_endpoints,35511
vireo_rpu,wire_length_um,2.26189e+06
