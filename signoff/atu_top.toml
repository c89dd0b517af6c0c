include = "signoff/atu_top.limits.toml"
design = "design.json"
