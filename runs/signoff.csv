name,figure,value
vireo_rpu,bench_record_cycles,1200
vireo_rpu,cell_area_um2,908446
vireo_rpu,core_area_um2,2.25005e+06
vireo_rpu,die_area_um2,2.29721e+06
vireo_rpu,excepted_endpoints,1731
vireo_rpu,exceptions,10
vireo_rpu,hold_slack_ns,0.080788
vireo_rpu,max_delays_ns,51.133
vireo_rpu,period_ns,8.333
vireo_rpu,power_mw,23.9296
vireo_rpu,setup_slack_ns,0.570505
vireo_rpu,synth_cells,39757
vireo_rpu,timed_endpoints,35500
vireo_rpu,wire_length_um,2.26257e+06
vireo_rpu-eco1,bench_record_cycles,1200
vireo_rpu-eco1,cell_area_um2,908661
vireo_rpu-eco1,core_area_um2,2.25005e+06
vireo_rpu-eco1,die_area_um2,2.29721e+06
vireo_rpu-eco1,excepted_endpoints,1732
vireo_rpu-eco1,exceptions,10
vireo_rpu-eco1,hold_slack_ns,0.081463
vireo_rpu-eco1,max_delays_ns,51.133
vireo_rpu-eco1,period_ns,8.333
vireo_rpu-eco1,power_mw,23.9322
vireo_rpu-eco1,setup_slack_ns,0.571741
vireo_rpu-eco1,synth_cells,39986
vireo_rpu-eco1,timed_endpoints,35510
vireo_rpu-eco1,wire_length_um,2.26517e+06
