# Greenshank-PAU sign-off at the 1.5 GHz grade, clk_core at 666 ps, on the layout built at 666 ps
include = ["signoff/greenshank_pau_fast.limits.toml", "signoff/common.toml"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "666" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "666" }

# The workload runs at this grade's period, so power is judged at 1.5 GHz.
[power]
workload = "test=workload +period_ns=0.666"
