include = "signoff/anc_core.limits.toml"
design = "designs/anc_core.json"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"
