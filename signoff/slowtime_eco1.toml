include = "signoff/slowtime.limits.toml"
name = "slowtime_eco1"
design = "designs/slowtime_eco1.json"
