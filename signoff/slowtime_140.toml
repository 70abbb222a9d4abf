include = ["signoff/slowtime_140.limits.toml", "signoff/parts/slowtime.toml"]
design = "designs/slowtime_140.json"

# slowtime against the 140 MHz grade. Both grades judge one layout; the func SDC takes its
# core period from the grade's file.

# MODES
[[mode]]
name = "func"
sdc = ["constraints/grade_140.sdc", "constraints/slowtime_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_140.sdc", "constraints/slowtime_shift.sdc"]
