include = "signoff/anc_partition.limits.toml"
design = "designs/anc_partition.json"

[[macro]]
name = "fakeram_256x128"
