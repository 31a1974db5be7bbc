include = ["signoff/jongsong_dem.limits.toml", "signoff/jongsong_dem.common.toml", "signoff/jongsong_dem.sources.toml", "signoff/jongsong_dem_eco.faults.toml"]
name = "jongsong_dem-eco"
design = "build/eco/design.json"   # the patched copy of release 1.2, written by make eco-source

[power]
workload = "test=workload,cases=cases"   # the run's name, with the patched copy's case folder

[vars]
synth = "build/eco/synth/jongsong_dem.v"
layout = "build/jongsong_dem_eco"

# RELEASE 1.1 LAYOUT
# Release 1.2 changes metal and vias only. The patch uses spares that were
# placed in release 1.1, and only its touched nets are routed again.
[frozen]
start = "build/jongsong_dem/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["via4", "met5"]
reason = "metal-only change on the spares of release 1.1; the patch's nets are routed on met1 to met4"

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"           # the plan's touched nets, eco/layout_a.eco
min = 17
max = 17

[[goal]]
figure = "bench_map_latency_cycles"
max = 27

[[goal]]
figure = "bench_points_per_kcycle"
min = 1000
