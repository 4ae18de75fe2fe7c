include = ["signoff/tnr.limits.toml", "signoff/tnr_shared.toml"]
design = "design.json"

[vars]
func_sdc = "constraints/tnr_func.sdc"
