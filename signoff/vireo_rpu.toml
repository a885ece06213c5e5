# Vireo-RPU at 120 MHz: the one layout, timed with the functional clock at 8.333 ns
include = ["signoff/vireo_rpu.limits.toml", "signoff/vireo_rpu_common.toml", "signoff/vireo_rpu_block.toml"]

# The functional constraints take the grade's period as PERIOD; scan shift runs at 25 MHz in both grades
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { PERIOD = "8.333" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Power comes from the workload run clocked at the grade's period
[power]
workload = "case=workload +period_ns=8.333"

# Workload power at the typical corner, the power recovery target of the 120 MHz grade (specification, Power)
[[goal]]
figure = "power_mw"
max = 22.5
