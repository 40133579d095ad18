# Greenshank-PAU sign-off at the specification's grade, clk_core at 709 ps, on the layout built at 666 ps
include = ["signoff/greenshank_pau.limits.toml", "signoff/common.toml"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "709" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "709" }
