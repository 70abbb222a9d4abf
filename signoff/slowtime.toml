include = ["signoff/slowtime.limits.toml", "signoff/parts/slowtime.toml"]
design = "designs/slowtime.json"

# slowtime against the specification's 125 MHz grade. Both grades judge one layout; the func SDC takes its
# core period from the grade's file.

# MODES
[[mode]]
name = "func"
sdc = ["constraints/grade_125.sdc", "constraints/slowtime_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_125.sdc", "constraints/slowtime_shift.sdc"]
