include = ["signoff/jongsong_dem.limits.toml", "signoff/jongsong_dem_b.limits.toml", "signoff/jongsong_dem.common.toml", "signoff/jongsong_dem.macros.toml", "signoff/jongsong_dem_b.sources.toml", "signoff/jongsong_dem_b.faults.toml"]
name = "jongsong_dem-b"
design = "design.json"

[power]
workload = "test=workload"

[vars]
synth = "build/synth/jongsong_dem.v"
layout = "build/jongsong_dem_b"
revision_a = "build/jongsong_dem"

# REVISION A
# Revision B is placed and routed again from revision A's netlist and scan
# chains, in the outline without the north strip.
[frozen]
start = "$revision_a/final.def"
keep = ["logic", "ports", "pin_order", "pins"]
except = ["stat_frame_done", "stat_overrun", "stat_cfg_error"]
reason = "the north status pins move down with the north edge; this list also exempts them from pin_order, so scripts/check_floorplan.tcl holds their order against revision A"

# PIN ORDER
[[rebuilt]]
committed = "views/jongsong_dem_b.pins"
built = "$layout/views/jongsong_dem.pins"
