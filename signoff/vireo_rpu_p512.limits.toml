# Vireo-RPU 512-point derivative limits, from the specification
kind = "block"
kit = "ihp-sg13g2"

# Planned size at 512 points is about 31,000 cells; the ceiling is twice that
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional clock, 120 MHz at the slow corner
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# Scan shift on the same pin, 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Sample stream from the hub
[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

# Packet stream from the sequencer
[[timing.port]]
name = "packet_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

# Report stream to the hub
[[timing.port]]
name = "report_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan ports, shift mode
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Clock, reset and any port in a mode without a budget above
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput: raw-sample cycles fed per record reported, sustained workload
[[goal]]
figure = "bench_record_cycles"
max = 1200

# Outline fixed at the derivative's RTL freeze: 52% starting utilization at 1.6:1, die 2,092.80 x 1,307.88 um
[[goal]]
figure = "die_area_um2"
max = 2737132
