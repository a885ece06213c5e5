name,figure,value
vireo_rpu,bench_record_cycles,1200
vireo_rpu,cell_area_um2,956862
vireo_rpu,core_area_um2,2.25005e+06
vireo_rpu,die_area_um2,2.29721e+06
vireo_rpu,excepted_endpoints,1849
vireo_rpu,exceptions,12
vireo_rpu,hold_slack_ns,0.051524
vireo_rpu,max_delays_ns,51.133
vireo_rpu,period_ns,8.333
vireo_rpu,power_mw,22.2189
vireo_rpu,setup_slack_ns,1.59334
vireo_rpu,synth_cells,41688
vireo_rpu,timed_endpoints,36064
vireo_rpu,wire_length_um,2.40308e+06
vireo_rpu_f144,bench_record_cycles,1200
vireo_rpu_f144,cell_area_um2,956862
vireo_rpu_f144,core_area_um2,2.25005e+06
vireo_rpu_f144,die_area_um2,2.29721e+06
vireo_rpu_f144,excepted_endpoints,1849
vireo_rpu_f144,exceptions,12
vireo_rpu_f144,hold_slack_ns,0.051524
vireo_rpu_f144,max_delays_ns,49.744
vireo_rpu_f144,period_ns,6.944
vireo_rpu_f144,power_mw,26.6569
vireo_rpu_f144,setup_slack_ns,0.341185
vireo_rpu_f144,synth_cells,41688
vireo_rpu_f144,timed_endpoints,36064
vireo_rpu_f144,wire_length_um,2.40308e+06
vireo_rpu_p512,bench_record_cycles,1200
vireo_rpu_p512,cell_area_um2,1.13452e+06
vireo_rpu_p512,core_area_um2,2.68563e+06
vireo_rpu_p512,die_area_um2,2.73713e+06
vireo_rpu_p512,excepted_endpoints,1894
vireo_rpu_p512,exceptions,12
vireo_rpu_p512,hold_slack_ns,0.021311
vireo_rpu_p512,max_delays_ns,51.133
vireo_rpu_p512,period_ns,8.333
vireo_rpu_p512,power_mw,36.0161
vireo_rpu_p512,setup_slack_ns,0.709727
vireo_rpu_p512,synth_cells,46284
vireo_rpu_p512,timed_endpoints,44140
vireo_rpu_p512,wire_length_um,3.04234e+06
