name,figure,value
vireo_rpu,bench_record_cycles,1200
vireo_rpu,cell_area_um2,947677
vireo_rpu,core_area_um2,2.25005e+06
vireo_rpu,die_area_um2,2.29721e+06
vireo_rpu,excepted_endpoints,1838
vireo_rpu,exceptions,12
vireo_rpu,hold_slack_ns,0.078004
vireo_rpu,max_delays_ns,51.133
vireo_rpu,period_ns,8.333
vireo_rpu,power_mw,22.0162
vireo_rpu,setup_slack_ns,1.54994
vireo_rpu,synth_cells,41778
vireo_rpu,timed_endpoints,36018
vireo_rpu,wire_length_um,2.55956e+06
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
vireo_rpu_f144,cell_area_um2,947677
vireo_rpu_f144,core_area_um2,2.25005e+06
vireo_rpu_f144,die_area_um2,2.29721e+06
vireo_rpu_f144,excepted_endpoints,1838
vireo_rpu_f144,exceptions,12
vireo_rpu_f144,hold_slack_ns,0.078004
vireo_rpu_f144,max_delays_ns,49.744
vireo_rpu_f144,period_ns,6.944
vireo_rpu_f144,power_mw,26.4136
vireo_rpu_f144,setup_slack_ns,0.160939
vireo_rpu_f144,synth_cells,41778
vireo_rpu_f144,timed_endpoints,36018
vireo_rpu_f144,wire_length_um,2.55956e+06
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
