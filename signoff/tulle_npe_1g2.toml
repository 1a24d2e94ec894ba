include = ["signoff/tulle_npe_1g2.limits.toml", "signoff/block.toml"]
design = "design_1g2.json"

# the 1.2 GHz grade's core period, from which func.sdc takes the stream budgets
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
