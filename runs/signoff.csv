name,figure,value
vireo_rpu,bench_record_cycles,1200
vireo_rpu,cell_area_um2,943530
vireo_rpu,core_area_um2,2.25005e+06
vireo_rpu,die_area_um2,2.29721e+06
vireo_rpu,excepted_endpoints,1839
vireo_rpu,exceptions,12
vireo_rpu,hold_slack_ns,0.078558
vireo_rpu,max_delays_ns,51.133
vireo_rpu,period_ns,8.333
vireo_rpu,power_mw,21.8977
vireo_rpu,setup_slack_ns,1.58051
vireo_rpu,synth_cells,41704
vireo_rpu,timed_endpoints,36001
vireo_rpu,wire_length_um,2.41046e+06
vireo_rpu-eco2,bench_record_cycles,1200
vireo_rpu-eco2,cell_area_um2,947677
vireo_rpu-eco2,core_area_um2,2.25005e+06
vireo_rpu-eco2,die_area_um2,2.29721e+06
vireo_rpu-eco2,excepted_endpoints,1838
vireo_rpu-eco2,exceptions,12
vireo_rpu-eco2,hold_slack_ns,0.078009
vireo_rpu-eco2,max_delays_ns,51.133
vireo_rpu-eco2,period_ns,8.333
vireo_rpu-eco2,power_mw,22.0163
vireo_rpu-eco2,setup_slack_ns,1.54993
vireo_rpu-eco2,synth_cells,41704
vireo_rpu-eco2,timed_endpoints,36018
vireo_rpu-eco2,wire_length_um,2.56058e+06
vireo_rpu_f144,bench_record_cycles,1200
vireo_rpu_f144,cell_area_um2,943530
vireo_rpu_f144,core_area_um2,2.25005e+06
vireo_rpu_f144,die_area_um2,2.29721e+06
vireo_rpu_f144,excepted_endpoints,1839
vireo_rpu_f144,exceptions,12
vireo_rpu_f144,hold_slack_ns,0.078558
vireo_rpu_f144,max_delays_ns,49.744
vireo_rpu_f144,period_ns,6.944
vireo_rpu_f144,power_mw,26.2713
vireo_rpu_f144,setup_slack_ns,0.191509
vireo_rpu_f144,synth_cells,41704
vireo_rpu_f144,timed_endpoints,36001
vireo_rpu_f144,wire_length_um,2.41046e+06
vireo_rpu_f144-eco2,bench_record_cycles,1200
vireo_rpu_f144-eco2,cell_area_um2,947677
vireo_rpu_f144-eco2,core_area_um2,2.25005e+06
vireo_rpu_f144-eco2,die_area_um2,2.29721e+06
vireo_rpu_f144-eco2,excepted_endpoints,1838
vireo_rpu_f144-eco2,exceptions,12
vireo_rpu_f144-eco2,hold_slack_ns,0.078009
vireo_rpu_f144-eco2,max_delays_ns,49.744
vireo_rpu_f144-eco2,period_ns,6.944
vireo_rpu_f144-eco2,power_mw,26.4137
vireo_rpu_f144-eco2,setup_slack_ns,0.160929
vireo_rpu_f144-eco2,synth_cells,41704
vireo_rpu_f144-eco2,timed_endpoints,36018
vireo_rpu_f144-eco2,wire_length_um,2.56058e+06
vireo_rpu_p512,bench_record_cycles,1200
vireo_rpu_p512,cell_area_um2,1.11958e+06
vireo_rpu_p512,core_area_um2,2.68563e+06
vireo_rpu_p512,die_area_um2,2.73713e+06
vireo_rpu_p512,excepted_endpoints,1885
vireo_rpu_p512,exceptions,12
vireo_rpu_p512,hold_slack_ns,0.02172
vireo_rpu_p512,max_delays_ns,51.133
vireo_rpu_p512,period_ns,8.333
vireo_rpu_p512,power_mw,35.7132
vireo_rpu_p512,setup_slack_ns,0.398289
vireo_rpu_p512,synth_cells,46268
vireo_rpu_p512,timed_endpoints,44076
vireo_rpu_p512,wire_length_um,2.95497e+06
