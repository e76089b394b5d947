include = "signoff/cassino_are.limits.toml"
design = "design.json"
