include = ["signoff/tnr_1100.limits.toml", "signoff/tnr_shared.toml"]
design = "designs/tnr_1100.json"

[vars]
func_sdc = "constraints/tnr_1100_func.sdc"
