include = "signoff/atu_tile.limits.toml"
design = "designs/atu_tile.json"
