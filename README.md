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

**Status:** release 1.1 (commit 923a818, tag `v1.1`) is signed off on both
revisions. It adds 494 spare cells to the base layers of both revisions and
times the scan enable tree in the capture mode, with the RTL and the
synthesized netlist of release 1.0. One `make signoff` from a clean
checkout with `build/` empty built revision A, then revision B from A's
final layout, and ran the sign-off command on both: with `--record` at
c35e491 (runs s12 and s13) and with `--release` at 923a818 (runs s14 and
s15), which differs from c35e491 only in run records. All four ended
`SIGNOFF PASS`, and the project's own checks (`check_floorplan`,
`clock_report`, the spare report, scan shift, four-state and lane clock gate
simulations, path and SRAM slew reports) passed on both revisions each
time. Runs are listed in [runs/README.rst](runs/README.rst), this release in
[runs/r08_release_1_1.rst](runs/r08_release_1_1.rst). The picture is made by
`make image` from revision A's final layout (revision B:
`runs/layout_b.png`).

## Targets and results

Figures of runs s12 and s13 unless a row says otherwise; s14 and s15
repeated them. Power on the workload is 133.7 mW in both revisions, of which
97.2 mW are the SRAMs.

| target | specification | revision A (s12) | revision B (s13) |
|---|---|---|---|
| functional clock, ss_100C_1v60, 5% OCV, 0.375 ns setup uncertainty | 12.5 ns, setup slack >= 0 | setup +0.404 ns | setup +0.306 ns |
| hold at ff_n40C_1v95, 0.05 ns uncertainty | slack >= 0 | hold +0.127 ns | hold +0.120 ns |
| scan shift on `scan_clk` | 25 MHz | shift setup +17.41 ns, hold +0.127 ns | shift setup +17.17 ns, hold +0.120 ns |
| scan capture on `scan_clk`, `scan_en` timed | 25 MHz | capture setup +15.26 ns (scan enable tree), hold +0.127 ns | capture setup +15.13 ns, hold +0.120 ns |
| scan chains | 8, lengths within 5% | 8 chains of 612 (7) and 611; spares on none | the same chains |
| spare cells | about 1.5% of the cells, in clusters | 494 (1.48% of 33,268) in 38 clusters of 13, inputs tied, outputs open (`make spare-report`) | the same 494 |
| clock gates on the grid banks and sweep lanes | present, closed while idle | 8 bank gates (checked in every bench run), 4 lane gates (`make gate-check`) | the same |
| clock tree | one tree | skew 0.181 ns, insertion 4.54 ns at ss | skew 0.213 ns, insertion 4.45 ns |
| west input delay | 5.0 ns | in every mode's constraints | the same |
| east and north output delay | 6.25 ns, 5.6 ns | in every mode's constraints | the same |
| latency, frame end to first map beat | at most 28 cycles | 27 cycles (testbench, workload run) | same netlist |
| throughput | 1 point per cycle | 1000 points per 1,000 cycles | same netlist |
| sweep of one grid with 4 lanes | 512 cycles | 512 cycles | same netlist |
| outline | about 2:1 at 42% (A), 47% (B); die at most 6,665,000 um2 (A), 5,933,000 um2 (B) | die 3640.90 x 1830.56 um (6,664,886 um2), 42.43% routed with the spares | die 3640.90 x 1629.28 um (5,932,046 um2), 47.66% routed |
| layers | signals met1 to met4, met5 power only | routed so; `check_floorplan` and sign-off | the same |
| SRAM input slew | none stated; the SRAM view's tables end at 0.04 ns | held to 0.2 ns, worst 0.133 ns at ss (estimate) | worst 0.131 ns |
| static IR drop, SRAMs at 10 mW | within 3% per rail | 11.31 mV, 0.63%, fed at the met5 strap ends | 11.33 mV, 0.63% |
| DRC, LVS | clean | 0 violations, LVS pass | the same |
| size | about 35,000 cells | 33,268 cells in the synthesized netlist (sign-off's synth_cells), 33,258 without its buffers and ties (logic_cells) | same netlist |

Every figure through the SRAMs rests on a typical-only view with derates and
on tables extrapolated beyond 0.04 ns at their inputs, so it is an estimate.
Against release 1.0 (s8, s9), setup moved by -0.079 ns (A) and +0.045 ns
(B), hold by +0.028 ns and -0.002 ns, and skew rose from 0.109 and 0.114 ns
(the record gives the causes).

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
| `make spare-report` | every spare cell's kind and place, with its inputs tied, outputs open, and place unchanged since placement |

`build/` may be a link to a cache folder. Every stage is redone when the
content of its inputs changes. A whole `make signoff` from a clean checkout
has taken 52 to 72 minutes on 15 cores (s12 and s13: 52 minutes; s14 and
s15: 62, beside a CI run and the package builds), in up to
37 GB. Magic, which the sign-off command runs for LVS,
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

## Releases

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
- Clock skew rose to 0.18 ns (A) and 0.21 ns (B) with the spare flops on the
  tree; the routed tree repair stopped at 0.16 to 0.18 ns against its bound
  of 0.15 ns.
- The CI flow stops at global placement, before the spares are placed, so
  its equivalence check runs on a netlist without them. The sign-off runs'
  equivalence check covers the final netlist with the spares.
- `make check-views` fails its capture SDC item at the tag `v1.1`; the
  package check is mended in ea53155 (see Releases).
- The integration notes' port timing and insertion delay tables are those
  of release 1.0 (s8, s9); release 1.1's packages carry their own figures
  in `jongsong_dem_timing.rpt` and `jongsong_dem_liberty_check.rpt`.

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
