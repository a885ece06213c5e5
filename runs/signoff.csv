name,figure,value
vireo_rpu,bench_record_cycles,1200
vireo_rpu,cell_area_um2,952208
vireo_rpu,core_area_um2,2.25005e+06
vireo_rpu,die_area_um2,2.29721e+06
vireo_rpu,excepted_endpoints,1841
vireo_rpu,exceptions,12
vireo_rpu,hold_slack_ns,0.035341
vireo_rpu,max_delays_ns,51.133
vireo_rpu,period_ns,8.333
vireo_rpu,power_mw,21.9371
vireo_rpu,setup_slack_ns,1.6388
vireo_rpu,synth_cells,41704
vireo_rpu,timed_endpoints,36005
vireo_rpu,wire_length_um,2.42062e+06
vireo_rpu_f144,bench_record_cycles,1200
vireo_rpu_f144,cell_area_um2,952208
vireo_rpu_f144,core_area_um2,2.25005e+06
vireo_rpu_f144,die_area_um2,2.29721e+06
vireo_rpu_f144,excepted_endpoints,1841
vireo_rpu_f144,exceptions,12
vireo_rpu_f144,hold_slack_ns,0.035341
vireo_rpu_f144,max_delays_ns,49.744
vireo_rpu_f144,period_ns,6.944
vireo_rpu_f144,power_mw,26.3187
vireo_rpu_f144,setup_slack_ns,0.249803
vireo_rpu_f144,synth_cells,41704
vireo_rpu_f144,timed_endpoints,36005
vireo_rpu_f144,wire_length_um,2.42062e+06
vireo_rpu_p512,bench_record_cycles,1200
vireo_rpu_p512,cell_area_um2,1.13502e+06
vireo_rpu_p512,core_area_um2,2.68563e+06
vireo_rpu_p512,die_area_um2,2.73713e+06
vireo_rpu_p512,excepted_endpoints,1885
vireo_rpu_p512,exceptions,12
vireo_rpu_p512,hold_slack_ns,0.035558
vireo_rpu_p512,max_delays_ns,51.133
vireo_rpu_p512,period_ns,8.333
vireo_rpu_p512,power_mw,36.5682
vireo_rpu_p512,setup_slack_ns,0.369693
vireo_rpu_p512,synth_cells,46268
vireo_rpu_p512,timed_endpoints,44077
vireo_rpu_p512,wire_length_um,3.01247e+06
