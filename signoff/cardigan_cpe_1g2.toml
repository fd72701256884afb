include = ["signoff/cardigan_cpe_1g2.limits.toml", "signoff/cardigan_cpe.sources.toml", "signoff/cardigan_cpe.common.toml"]
design = "design_1g2.json"

# The 1.2 GHz grade, on the same database
[[mode]]
name = "func"
sdc = ["flow/cardigan_cpe.sdc"]
vars = { CPE_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["flow/cardigan_cpe.sdc"]
