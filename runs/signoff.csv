name,figure,value
vireo_rpu,bench_record_cycles,1200
vireo_rpu,cell_area_um2,913683
vireo_rpu,core_area_um2,2.25005e+06
vireo_rpu,die_area_um2,2.29721e+06
vireo_rpu,excepted_endpoints,1733
vireo_rpu,exceptions,10
vireo_rpu,hold_slack_ns,0.082196
vireo_rpu,max_delays_ns,51.133
vireo_rpu,period_ns,8.333
vireo_rpu,power_mw,23.5384
vireo_rpu,setup_slack_ns,0.905912
vireo_rpu,synth_cells,40936
vireo_rpu,timed_endpoints,35498
vireo_rpu,wire_length_um,2.24838e+06
vireo_rpu_f144,bench_record_cycles,1200
vireo_rpu_f144,cell_area_um2,913683
vireo_rpu_f144,core_area_um2,2.25005e+06
vireo_rpu_f144,die_area_um2,2.29721e+06
vireo_rpu_f144,excepted_endpoints,1733
vireo_rpu_f144,exceptions,10
vireo_rpu_f144,hold_slack_ns,0.082196
vireo_rpu_f144,max_delays_ns,49.744
vireo_rpu_f144,period_ns,6.944
vireo_rpu_f144,power_mw,28.2442
vireo_rpu_f144,setup_slack_ns,0.171336
vireo_rpu_f144,synth_cells,40936
vireo_rpu_f144,timed_endpoints,35498
vireo_rpu_f144,wire_length_um,2.24838e+06
