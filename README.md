# jongsong-dem

jongsong-dem is the stereo range-to-elevation rasterizer of a rover
navigation processor. It takes the stereo correlator's range points on its
west port at one per cycle, rotates them into the rover frame, bins them by
azimuth (64 sectors) and ground range (32 bins) into one of two grid buffers,
and, at the end of each frame, sweeps the buffer with four lanes that label
every cell observed, filled, occluded or unknown. The map leaves the east
port as 512 beats of four cells. It is one flat sky130hd block of about
33,000 cells and eight 512x32 SRAM macros, closed at 80 MHz, with a second
layout (revision B) that gives up a strip along the north edge.

![Layout of revision A](runs/layout_a.png)

**Status:** both revisions are signed off at commit 6e51346. One
`make signoff` from a clean checkout with `build/` empty built revision A,
then revision B from A's final layout, and ran the sign-off command on both
with `--release`: runs s8 (revision A, `signoff/jongsong_dem.toml`) and
s9 (revision B, `signoff/jongsong_dem_b.toml`, which also holds B to A's
netlist, chains, pins and macros) ended `SIGNOFF PASS`, and the project's own
checks (`check_floorplan`, `clock_report`, scan shift, four-state and lane
clock gate simulations, path and SRAM slew reports) passed on both. Runs are
listed in [runs/README.rst](runs/README.rst), the closure in
[runs/r07_closure.rst](runs/r07_closure.rst). The picture is made by
`make image` from revision A's final layout (revision B:
`runs/layout_b.png`).

## Targets and results

Figures of the release runs s8 and s9 at commit 6e51346 unless a row
says otherwise. Power on the workload is 132.7 mW (A) and 132.2 mW (B), of
which 97.2 mW are the SRAMs.

| target | specification | revision A (s8) | revision B (s9) |
|---|---|---|---|
| functional clock, ss_100C_1v60, 5% OCV, 0.375 ns setup uncertainty | 12.5 ns, setup slack >= 0 | setup +0.483 ns | setup +0.261 ns |
| hold at ff_n40C_1v95, 0.05 ns uncertainty | slack >= 0 | hold +0.099 ns | hold +0.122 ns |
| scan shift on `scan_clk` | 25 MHz | shift setup +17.30 ns, hold +0.099 ns | shift setup +17.33 ns, hold +0.122 ns |
| scan chains | 8, lengths within 5% | 8 chains of 612 (7) and 611 | the same chains |
| clock gates on the grid banks and sweep lanes | present, closed while idle | 8 bank gates (checked in every bench run), 4 lane gates (`make gate-check`) | the same |
| clock tree | one tree | skew 0.109 ns, insertion 4.37 ns at ss | skew 0.114 ns, insertion 4.19 ns |
| west input delay | 5.0 ns | in every mode's constraints | the same |
| east and north output delay | 6.25 ns, 5.6 ns | in every mode's constraints | the same |
| latency, frame end to first map beat | at most 28 cycles | 27 cycles (testbench, workload run) | same netlist |
| throughput | 1 point per cycle | 1000 points per 1,000 cycles | same netlist |
| sweep of one grid with 4 lanes | 512 cycles | 512 cycles | same netlist |
| outline | about 2:1 at 42% (A), 47% (B); die at most 6,665,000 um2 (A), 5,933,000 um2 (B) | die 3640.90 x 1830.56 um (6,664,886 um2), 42.16% routed | die 3640.90 x 1629.28 um (5,932,046 um2), 47.26% routed |
| layers | signals met1 to met4, met5 power only | routed so; `check_floorplan` and sign-off | the same |
| SRAM input slew | none stated; the SRAM view's tables end at 0.04 ns | held to 0.2 ns, worst 0.128 ns at ss (estimate) | worst 0.133 ns |
| static IR drop, SRAMs at 10 mW | within 3% per rail | 11.27 mV, 0.63%, fed at the met5 strap ends | 11.28 mV, 0.63% |
| DRC, LVS | clean | 0 violations, LVS pass | the same |
| size | about 35,000 cells | 33,258 logic cells after synthesis | same netlist |

Every figure through the SRAMs rests on a typical-only view with derates and
on tables extrapolated beyond 0.04 ns at their inputs, so it is an estimate.

## Building

The tools are named in [tools/README.rst](tools/README.rst): synthesis, place
and route, simulation and equivalence each run through the make include in
`tools/`. OpenROAD, KLayout, Magic, Netgen, Verilator and Yosys come from the
machine, and the sign-off command `signoff` is needed for every check. The
sky130A PDK is expected in `$PDK_ROOT` (default `/opt/pdk`) and the flow's
platform files in `$FLOW_HOME` (default `/opt/orfs/flow`).

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, testbench with coverage and mutants, lane clock gate check, flow through global placement with the floorplan and scan checks, equivalence of that netlist with the RTL, early sign-off of the constraints and taps |
| `make synth` | synthesis into `build/synth/` |
| `make finish` | every layout stage into `build/jongsong_dem/` (revision B: `REVISION=B`) |
| `make signoff` | both revisions from a clean checkout to GDS, the sign-off command on both side by side, the own checks, and the path and SRAM slew reports; `SIGNOFF_FLAGS=--release` or `--record` pass on |
| `make views` | a revision's hand-off package from its layout and sign-off run (`REVISION=B` for B) |
| `make check-views` | both packages complete, and their pins in agreement |
| `make worst-paths`, `make sram-slew` | the worst path per class and the SRAM input slews of a sign-off run |

`build/` may be a link to a cache folder. Every stage is redone when the
content of its inputs changes. A whole `make signoff` takes about 72 minutes
on 15 cores and up to 37 GB. Magic, which the sign-off command runs for LVS,
crashes when `HOME` is not set at all, so `make signoff` sets it empty in
that case.

## Hand-off package

`make views` writes each revision's package into `build/jongsong_dem/views`
or `build/jongsong_dem_b/views`:

| file | contents |
|---|---|
| `jongsong_dem.gds` | layout, pin shapes also on datatype 20 |
| `jongsong_dem.lef` | abstract |
| `jongsong_dem.v`, `jongsong_dem_pg.v` | netlist without and with supplies |
| `jongsong_dem_CORNER.lib`, `jongsong_dem_CORNER_early.lib` | timing views of ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95, with the late and the early clock-to-output |
| `jongsong_dem_CORNER.spef` | parasitics per corner |
| `jongsong_dem_MODE.sdc` | constraints of `func`, `shift`, `capture` |
| `jongsong_dem.pins`, `jongsong_dem.scan` | pin order, scan chains traced in the netlist |
| `jongsong_dem_timing.rpt`, `jongsong_dem_worst_paths.rpt` | setup and hold per mode and corner, worst path per class |
| `jongsong_dem_ir.rpt`, `jongsong_dem_ir.png` | IR drop per supply net, drop map, feed points |
| `jongsong_dem_liberty_check.rpt` | the Liberty's port arcs against sign-off's timing |

The pin-order files are committed as `views/jongsong_dem_a.pins` and
`views/jongsong_dem_b.pins`, and sign-off compares them with the built ones.
What an integrator needs beyond the views is in
[doc/integration.rst](doc/integration.rst).

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its sign-off runs are s8 (revision
A) and s9 (revision B), made by `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout of commit 6e51346 with `build/` empty; both ended
`SIGNOFF PASS` under the release bars, with nothing pending, and every own
check passed. The tagged commit differs from 6e51346 in the timing view
scripts (the early views), the documents and the run records, none of which
the build or the sign-off command reads, so a clean checkout of the tag
rebuilds the same layouts. The hand-off packages of both revisions were
built with the tag's view scripts from the layouts and runs of s8 and s9,
and `make check-views` passed on both. Runs s10 and s11 then repeated the
whole `make signoff SIGNOFF_FLAGS=--release` and `make views` (both
revisions) from a clean checkout of the tag itself: both ended
`SIGNOFF PASS`, every own check and `make check-views` (105 of 105) passed,
and every figure in the table came out as in s8 and s9.

Closed in this release: every target in the table above on both revisions,
the outline limits, DRC and LVS, IR drop fed at the strap ends, the SRAM
input slew limit, the clock gates under test, the own checks' faults, and
Liberty views that are nowhere kinder than sign-off. Every figure in the
table names run s8 or s9; the runs table lists the rest. Open items are
listed below.

## Open items and weaknesses

- The two-lane build is not built (LANES = 4 only), so design review row 7
  has no test.
- Lane 2's last-cell marker stuck at 0 keeps that lane's clock gate open;
  the bench can't see it (mutant survivor), `make gate-check` catches it.
  The lane gate check runs on the RTL only.
- Every SRAM figure is an estimate (typical-only view, derates 1.73 and
  0.65, inputs beyond the tables' 0.04 ns).
- The LEF abstract shows each met5 strap as a pin along its whole length,
  while the block was analysed only as fed at the strap ends.
- Hold margin is about +0.10 ns at ff, set by scan data.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the design, one module per file |
| `tb/` | the testbench and the simulation model of the SRAM, which also checks the bank clock gates |
| `model/` | the reference model and the case generator |
| `tests/` | generated cases, the model's self-test and the sign-off faults |
| `constraints/` | SDC of the modes `func`, `shift` and `capture` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and finishing scripts |
| `scripts/` | the project's own checks, reports and view writers |
| `mk/` | make rules of the hand-off package, reports and own checks |
| `signoff/` | sign-off configurations, the specification's limits, feed points and faults |
| `views/` | committed pin-order files of both revisions |
| `doc/` | specification, interface, integration notes, design review and verification |
| `runs/` | run table, run records, sign-off report excerpts and layout pictures |
| `tools/` | the tool include, synthesis script, hooks and tool notes |
