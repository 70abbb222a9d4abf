include = ["signoff/slowtime.limits.toml", "signoff/parts/slowtime.toml"]
design = "designs/slowtime.json"

# slowtime against the specification's 125 MHz grade. Both grades judge one layout; the func SDC takes its
# core period from the grade's file.

# PARTITION
# Each grade counts the partition with the power, currents and verdict of the
# partition's run at the same grade. Without a report the top would take the run in
# build/signoff/rx_channel, the 125 MHz one, at both grades.
[[macro]]
name = "rx_channel"
lef = "build/rx_channel/rx_channel.lef"
gds = "build/rx_channel/final.gds"
lib = { slow = "build/rx_channel/rx_channel_slow.lib", typical = "build/rx_channel/rx_channel_typ.lib", fast = "build/rx_channel/rx_channel_fast.lib" }
report = "build/signoff/rx_channel/report.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/grade_125.sdc", "constraints/slowtime_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_125.sdc", "constraints/slowtime_shift.sdc"]
