include = ["signoff/svendborg_aoi.limits.toml", "signoff/svendborg_aoi_common.toml"]
design = "design.json"
patience = 2

[files]
synth = "build/svendborg_aoi/synth.v"
def = "build/svendborg_aoi/final.def"
gds = "build/svendborg_aoi/final.gds"
