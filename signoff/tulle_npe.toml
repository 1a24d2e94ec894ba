include = ["signoff/tulle_npe.limits.toml", "signoff/block.toml"]
design = "design.json"

# the 1.0 GHz grade's core period, from which func.sdc takes the stream budgets
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
