include = ["signoff/rx_channel.limits.toml", "signoff/parts/rx_channel.toml"]
design = "designs/rx_channel.json"

# rx_channel against the specification's 125 MHz grade. Both grades judge one layout; the func SDC takes its
# core period from the grade's file.

# MODES
[[mode]]
name = "func"
sdc = ["constraints/grade_125.sdc", "constraints/rx_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_125.sdc", "constraints/rx_channel_shift.sdc"]
