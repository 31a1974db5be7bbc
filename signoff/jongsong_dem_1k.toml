include = ["signoff/jongsong_dem_1k.limits.toml", "signoff/jongsong_dem.common.toml", "signoff/jongsong_dem_1k.macros.toml", "signoff/jongsong_dem_1k.sources.toml", "signoff/jongsong_dem_1k.faults.toml"]
name = "jongsong_dem-1k"
design = "design_1k.json"

[power]
workload = "test=workload"

[vars]
synth = "build/synth_1k/jongsong_dem.v"
layout = "build/jongsong_dem_1k"
revision_a = "build/jongsong_dem"

# REVISION A'S PORTS AND PINS
# The derivative is a drop-in for revision A: its own netlist, macros and
# floorplan in revision A's outline, with every port, pin shape and the pin
# order of revision A's final layout. The start is that layout without its
# eight 2 KB macros and their net pins, written by scripts/drop_macros_def.py,
# since this configuration loads no views of that macro.
[frozen]
start = "$revision_a/final_without_sram.def"
keep = ["ports", "pins", "pin_order", "outline"]

# PIN ORDER
[[rebuilt]]
committed = "views/jongsong_dem_a.pins"
built = "$layout/views/jongsong_dem.pins"
