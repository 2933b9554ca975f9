include = ["signoff/svendborg_aoi.limits.toml", "signoff/svendborg_aoi_common.toml"]
name = "svendborg_aoi-eco"
design = "eco/design.json"
patience = 2

[files]
synth = "build/svendborg_aoi_eco/synth.v"
def = "build/svendborg_aoi_eco/final.def"
gds = "build/svendborg_aoi_eco/final.gds"

# release 1.2's routed top, changed on Metal1 to Metal5 and their vias alone:
# the layers listed stay as they were
[frozen]
start = "build/svendborg_aoi/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Cont", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only fix: a spare OR2 joins the run overflow pulse into status[3], and its nets are routed again on Metal1 to Metal5"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the update, the pulse, the spare's output and its tie net
[[goal]]
figure = "nets_rerouted"
max = 4
