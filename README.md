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

**Status:** release 1.2 holds the north status flags `stat_overrun` and
`stat_cfg_error` until the map is out, by a change in metal only on the
spare cells of release 1.1, on both revisions. The base layers are release
1.1's, cell for cell: `make signoff` builds the 1.1 layouts from the
unchanged RTL and scripts, holds them to the checksums of the 1.1 release
commit, applies the committed patch of each revision (`eco/layout_a.eco`,
`eco/layout_b.eco`) and signs off all four layouts. Release 1.2 is commit
0ba51a7, tagged `v1.2`: one `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout of it with `build/` empty gave `SIGNOFF PASS` on all four
(s18, s19 for the 1.1 layouts, s20, s21 for the ECO layouts), and every own
check passed. The record runs of the two ECO layouts are s16 and s17 (with
power and IR drop recorded in s16p and s17p); the 1.1 layouts' records
stand from s12 and s13. The steep-gap
step flag that was planned for 1.2 is not in it: lane 3 of revision A
missed setup in every form that the spares allowed
([runs/r09_release_1_2.rst](runs/r09_release_1_2.rst)). Runs are listed in
[runs/README.rst](runs/README.rst). The picture is made by `make image` from
revision A's final layout (revision B: `runs/layout_b.png`; the ECO
layouts: `runs/layout_eco_a.png`, `runs/layout_eco_b.png`).

## Targets and results

Figures of the ECO layouts of release 1.2 in the release runs s20 and s21,
which equal the record runs s16 and s17 (power: s16p and s17p). Every timing figure equals release
1.1's (s12, s13) to the picosecond: the patched paths have 2.0 ns of setup
slack or more, and the worst paths lie elsewhere.

| target | specification | revision A (s20) | revision B (s21) |
|---|---|---|---|
| functional clock, ss_100C_1v60, 5% OCV, 0.375 ns setup uncertainty | 12.5 ns, setup slack >= 0 | setup +0.404 ns | setup +0.306 ns |
| hold at ff_n40C_1v95, 0.05 ns uncertainty | slack >= 0 | hold +0.127 ns | hold +0.120 ns |
| scan shift on `scan_clk` | 25 MHz | shift setup +17.41 ns, hold +0.127 ns | shift setup +17.17 ns, hold +0.120 ns |
| scan capture on `scan_clk`, `scan_en` timed | 25 MHz | capture setup +15.26 ns, hold +0.127 ns | capture setup +15.13 ns, hold +0.120 ns |
| scan chains | 8, lengths within 5% | 8 chains of 612 (7) and 611 | the same chains |
| change in metal only | no cell added, removed, moved or resized | 0, 0, 0, 0; 17 nets rerouted, as the plan gives | 0, 0, 0, 0; 17 nets rerouted |
| base layers | unchanged | every layer below li1 and via4, met5 unchanged (`make mask-diff`); clock wiring unchanged (`make clock-wiring`) | the same |
| spare cells | about 1.5% of the cells, in clusters | 494 in 38 clusters; 9 used, 485 left | 9 used, 485 left |
| clock gates on the grid banks and sweep lanes | present, closed while idle | 8 bank gates (every bench run), 4 lane gates (`make gate-check`) | the same |
| clock tree | one tree | skew 0.182 ns | skew 0.211 ns |
| west input delay | 5.0 ns | in every mode's constraints | the same |
| east and north output delay | 6.25 ns, 5.6 ns | in every mode's constraints | the same |
| latency, frame end to first map beat | at most 28 cycles | 27 cycles (testbench, workload run) | same netlist |
| throughput | 1 point per cycle | 1000 points per 1,000 cycles | same netlist |
| sweep of one grid with 4 lanes | 512 cycles | 512 cycles | same netlist |
| outline | about 2:1 at 42% (A), 47% (B); die at most 6,665,000 um2 (A), 5,933,000 um2 (B) | die 3640.90 x 1830.56 um (6,664,886 um2), 42.43% | die 3640.90 x 1629.28 um (5,932,046 um2), 47.66% |
| layers | signals met1 to met4, met5 power only | routed so; `check_floorplan` and sign-off | the same |
| SRAM input slew | none stated; the SRAM view's tables end at 0.04 ns | held to 0.2 ns (estimate) | the same |
| static IR drop, SRAMs at 10 mW | within 3% per rail | 11.31 mV, 0.63%, fed at the met5 strap ends (s16p) | 11.33 mV, 0.63% (s17p) |
| DRC, LVS | clean | 0 violations, LVS pass | the same |
| size | about 35,000 cells | 33,268 cells in the synthesized netlist of 1.1, which the layouts hold; 31,925 in the netlist synthesized from the patched RTL, the equivalence reference | the same |

Every figure through the SRAMs rests on a typical-only view with derates and
on tables extrapolated beyond 0.04 ns at their inputs, so it is an estimate.
Power on the workload is 133.69 mW (A) and 133.70 mW (B), of which 97.2 mW
are the SRAMs (s16p, s17p).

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
| `make signoff` | both revisions from a clean checkout to GDS, held to release 1.1's checksums, the release 1.2 change on each, the sign-off command on the two 1.1 layouts and then on the two ECO layouts, the own checks, and the path and SRAM slew reports; `SIGNOFF_FLAGS=--release` or `--record` pass on, `SIGNOFF_PAIRS=1.2` judges the ECO layouts alone |
| `make eco-source` | the patched copy of release 1.2 in `build/eco/src`: the patches of `eco/` applied to the RTL, model and testbench, cases generated again |
| `make metal-eco` | the change in metal only on a revision's 1.1 final layout, into `build/jongsong_dem_eco` (`REVISION=B`: `_b_eco`) |
| `make eco-plan` | a revision's patch plan from its 1.1 final layout, with distances and estimated slack; the plans are committed |
| `make mask-diff`, `make clock-wiring`, `make base-checksum` | GDS layers changed by the ECO, clock nets' wiring compared, base layouts held to the 1.1 checksums |
| `ECO=1` | points `spare-report`, `check-layout`, `clock-report`, `scan-sim`, `xprop-sim`, `gate-check` and `views` at the ECO layout and the patched design |
| `make views` | a revision's hand-off package from its layout and sign-off run (`REVISION=B` for B) |
| `make check-views` | both packages complete, and their pins in agreement |
| `make worst-paths`, `make sram-slew` | the worst path per class and the SRAM input slews of a sign-off run |
| `make spare-report` | every spare cell's kind and place, with its inputs tied, outputs open, and place unchanged since placement |

`build/` may be a link to a cache folder. Every stage is redone when the
content of its inputs changes. The sign-off of one pair of layouts from a
clean checkout has taken 52 to 72 minutes on 15 cores (s12 and s13: 52
minutes; s16 and s17, with the builds of all four layouts: 80), in up to 37 GB, and `make
signoff` judges two pairs one after the other. Magic, which the sign-off command runs for LVS,
crashes when `HOME` is not set at all, so `make signoff` sets it empty in
that case.

## Hand-off package

`make views ECO=1` writes each revision's release 1.2 package into
`build/jongsong_dem_eco/views` or `build/jongsong_dem_b_eco/views` (without
`ECO=1`, the 1.1 package of the base layout):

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
| `jongsong_dem_spares.rpt` | every spare cell with its kind and position, counts by kind and group |
| `jongsong_dem_ir.rpt`, `jongsong_dem_ir.png` | IR drop per supply net, drop map, feed points |
| `jongsong_dem_liberty_check.rpt` | the Liberty's port arcs against sign-off's timing |

The pin-order files are committed as `views/jongsong_dem_a.pins` and
`views/jongsong_dem_b.pins`, and sign-off compares them with the built ones.
What an integrator needs beyond the views is in
[doc/integration.rst](doc/integration.rst).

## Spare cells

Both revisions carry 494 spare cells under the same names, for a change in
metal only: in each of 38 clusters two `sdfxtp_1` scan flops and one each of
`nand2_2`, `nor2_2`, `inv_2`, `inv_4`, `buf_2`, `buf_8`, `mux2_2`,
`xor2_2`, `a21oi_2`, `o21ai_2` and `conb_1`, so 76 flops and 38 of every
other kind. The clusters sit with the logic: 8 in the west band with the
projection, 4 in each lane, 6 with the accumulator and grid control, 4 with
the egress (one inside the east pins), and 4 with configuration and status
(one below the north pins). None is near the ends of a column channel or in
the north strip. Inputs are tied low, outputs are open, and the flops are
clocked from `clk`'s tree and are on no scan chain. The specification
(section Spare cells) gives the reasons for the mix, and the integration
notes give the groups and how a spare flop joins a chain.

Release 1.2 uses 9 spares in each revision: in revision A eight of cluster
`lane_0_0` (`nand2_2`, `inv_2`, `inv_4`, `o21ai_2`, `a21oi_2`, `mux2_2`,
`buf_2`, `buf_8`) and the `inv_4` of `accumulator_1`; in revision B the same
eight of `lane_0_1` and the `buf_8` of `accumulator_1`. 485 are left in each,
all 76 flops among them: 36 or 37 of each used kind and 38 of `nor2_2`,
`xor2_2` and `conb_1`. The spare report of the ECO layout (`make
spare-report ECO=1`) lists them by kind and group.

## Releases

Release 1.2 is the change in metal only on release 1.1's layouts,
described under Status. Its patches are `eco/*.patch` (applied to a copy by
`make eco-source`) and its plans `eco/layout_a.eco` and `eco/layout_b.eco`.
The masks it changes are li1, mcon, met1, via, met2, via2, met3, via3 and
met4, the same in both revisions; via4, met5 and every layer below li1 are
unchanged. Its release commit is 0ba51a7, tagged `v1.2`; the `--release`
runs s18 to s21 are listed in the runs table and the record r09. Its
packages (`make views ECO=1` on s20 and s21 at that commit) passed the
package check, 51 of 51 items on each and `make check-views ECO=1` 109 of
109. A clone that lacks the tags finds each release by its commit.

Release 1.1 is commit 923a818, tagged `v1.1`. Its `--release` runs are s14
(revision A) and s15 (revision B), from a clean checkout of that commit with
`build/` empty: both `SIGNOFF PASS` with nothing pending, every own check
passed, and every figure came out as in the `--record` runs s12 and s13 at
c35e491 (s14: 31 checks passed with record 17 of 17, s15: 32). The final
DEFs of s14 and s15 equal those of s12 and s13 byte for byte. The hand-off
packages were built with `make views` from the layouts and runs of s12 and
s13, and checked with the package check of commit ea53155: 51 of 51 items
on each package and `make check-views` 109 of 109. At the tag itself the
package check still wants `scan_en` held in the capture SDC and fails that
one item; ea53155 changes only that check, and nothing that the build or
the sign-off command reads.

Release 1.0 is commit 3809c98, tagged `v1.0`. Its runs are s8 and s9 at
commit 6e51346 and s10 and s11 at 3809c98 itself, all `SIGNOFF PASS` with
`--release`. The figures of 1.0 stand in the runs table. A clone that lacks
the tags finds both releases by these commits.

## Open items and weaknesses

- The steep-gap step flag planned for release 1.2 is not built. Lane 3 of
  revision A missed setup by 0.17 to 0.36 ns in the three forms that its
  spares allowed, since no cluster lies within 150 um of its
  `window_step[1]`. It needs a base-layer spin, or spares near each lane's
  step flop.
- Clock skew is 0.18 ns (A) and 0.21 ns (B). The spare flops don't set it:
  the ungated tree above the leaves spreads its leaf inputs over 0.142 and
  0.188 ns, against 0.071 and 0.120 ns in a rebuild of 1.0, and the routed
  tree repair stops at 0.16 to 0.18 ns against its bound of 0.15 ns. The
  next base-layer spin should balance the ungated upper levels (a bound near
  0.15 ns at the tree), keep spare flops on existing leaves (no leaf of spare
  flops alone, five in A and six in B today), avoid clkbuf_4 leaves of four
  to six sinks at the early end, and judge the routed repair by the clock
  report's register spread on sign-off's extraction, whose east-west gradient
  in revision B the router's extraction does not show.
- The two-lane build is not built (LANES = 4 only), so design review row 7
  has no test.
- Lane 2's last-cell marker stuck at 0 keeps that lane's clock gate open;
  the bench can't see it (mutant survivor), `make gate-check` catches it.
  The lane gate check runs on the RTL only.
- Every SRAM figure is an estimate (typical-only view, derates 1.73 and
  0.65, inputs beyond the tables' 0.04 ns).
- The LEF abstract shows each met5 strap as a pin along its whole length,
  while the block was analysed only as fed at the strap ends.
- Hold margin is about +0.12 ns at ff, set by scan data.
- The CI flow stops at global placement, before the spares are placed, so
  its equivalence check runs on a netlist without them. The sign-off runs'
  equivalence check covers the final netlist with the spares and the patch.
- The spare flops are on no scan chain and untested by scan.
- The two status events can't come in one cycle at the ports, so the
  testbench holds both flags high together instead.
- The base configurations' record rows are those of s12 and s13, whose
  layouts the 1.2 commit rebuilds byte for byte; only the ECO
  configurations were recorded again.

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
| `eco/` | release 1.2: patches of the RTL, model, case generator and testbench, each revision's patch plan, and the 1.1 layouts' checksums |
| `doc/` | specification, interface, integration notes, design review and verification |
| `runs/` | run table, run records, sign-off report excerpts and layout pictures |
| `tools/` | the tool include, synthesis script, hooks and tool notes |
