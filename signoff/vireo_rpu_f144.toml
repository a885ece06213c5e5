# Vireo-RPU at 144 MHz: the one layout, timed with the functional clock at 6.944 ns
include = ["signoff/vireo_rpu_f144.limits.toml", "signoff/vireo_rpu_common.toml", "signoff/vireo_rpu_block.toml"]

# The functional constraints take the grade's period as PERIOD; scan shift runs at 25 MHz in both grades
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { PERIOD = "6.944" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Power comes from the workload run clocked at the grade's period
[power]
workload = "case=workload +period_ns=6.944"

# Workload power at the typical corner, the power recovery target of the 144 MHz grade (specification, Power)
[[goal]]
figure = "power_mw"
max = 27.0
