include = ["signoff/jongsong_dem.limits.toml", "signoff/jongsong_dem.common.toml", "signoff/jongsong_dem.macros.toml", "signoff/jongsong_dem.sources.toml", "signoff/jongsong_dem.faults.toml"]
design = "design.json"

[power]
workload = "test=workload"

[vars]
synth = "build/synth/jongsong_dem.v"
layout = "build/jongsong_dem"

# PIN ORDER
[[rebuilt]]
committed = "views/jongsong_dem_a.pins"
built = "$layout/views/jongsong_dem.pins"
