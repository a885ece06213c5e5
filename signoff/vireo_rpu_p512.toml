# Vireo-RPU 512-point derivative at 120 MHz
include = ["signoff/vireo_rpu_p512.limits.toml", "signoff/vireo_rpu_common.toml"]
design = "designs/vireo_rpu_p512.json"

[files]
synth = "build/p512/synth/vireo_rpu_p512.v"
def = "build/p512/route/vireo_rpu_p512.def"
gds = "build/p512/final/vireo_rpu_p512.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { PERIOD = "8.333" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan-mode read hold, on the derivative's own workload case
[[extra_bench]]
top = "scan_hold_tb"
files = ["tb/scan_hold_tb.sv"]
defines = ["VIREO_P512"]
plusargs = ["+case=workload"]

# Power comes from the workload run at 120 MHz
[power]
workload = "case=workload +period_ns=8.333"
