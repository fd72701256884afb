include = ["signoff/cardigan_cpe.limits.toml", "signoff/cardigan_cpe.sources.toml", "signoff/cardigan_cpe.common.toml"]
design = "design.json"

# The 1.0 GHz grade
[[mode]]
name = "func"
sdc = ["flow/cardigan_cpe.sdc"]
vars = { CPE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["flow/cardigan_cpe.sdc"]
