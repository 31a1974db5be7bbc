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

**Status:** release 2.0 is a base-layer spin of both revisions. Its RTL
holds the north status flags `stat_overrun` and `stat_cfg_error` until the
map is out (release 1.2's change, made in metal then) and sets the step flag
at a steep gap in all four sweep lanes. Spare cells now lie within 100 um of
the lanes' window, decision and output registers, the egress and the status
unit for each core kind, and the spare flops are on the scan chains and on
ungated clock leaves. The register skew is 0.141 ns (A) and 0.116 ns (B)
against a target of 0.15 ns. One `make signoff SIGNOFF_FLAGS=--record` from
a clean checkout of a87e782 with `build/` empty gave `SIGNOFF PASS` on both
revisions (s24, s25), and every own check passed. Release 2.0 is commit
3389be5, tagged `v2.0`, whose `--release` runs s26 and s27 passed as well
(see Releases). Runs are listed and all runs in [runs/README.rst](runs/README.rst)
with the record [runs/r10_release_2_0.rst](runs/r10_release_2_0.rst). The
picture is made by `make image` from revision A's final layout (revision B:
`runs/layout_b.png`).

## Targets and results

Figures of the record runs s24 (revision A) and s25 (revision B) at
a87e782, on sign-off's extraction.

| target | specification | revision A (s24) | revision B (s25) |
|---|---|---|---|
| functional clock, ss_100C_1v60, 5% OCV, 0.375 ns setup uncertainty | 12.5 ns, setup slack >= 0 | setup +0.440 ns | setup +0.640 ns |
| hold at ff_n40C_1v95, 0.05 ns uncertainty | slack >= 0 | hold +0.088 ns | hold +0.114 ns |
| scan shift on `scan_clk` | 25 MHz | shift setup +16.88 ns, hold +0.088 ns | shift setup +16.22 ns, hold +0.114 ns |
| scan capture on `scan_clk`, `scan_en` timed | 25 MHz | capture setup +15.60 ns, hold +0.088 ns | capture setup +14.53 ns, hold +0.114 ns |
| scan chains | 8, lengths within 5% | 8 chains of 617 to 627 flops, the 94 spare flops among them (`make scan-sim`) | the same chains |
| register skew at ss on sign-off's extraction | at most 0.15 ns (release 2.0's target) | 0.141 ns (routed repair 0.095, ECO stage 0.095 on the flow's extraction) | 0.116 ns (0.127, 0.146) |
| spare cells | about 1.5 to 2% of the cells; each listed register within 100 um of a free spare of each core kind | 611 in 47 clusters, 1.8%; worst distance 96.3 um (`buf_8`) | worst 93.0 um (`buf_8`) |
| clock gates on the grid banks and sweep lanes | present, closed while idle | 8 bank gates (every bench run), 4 lane gates on the RTL and the final netlist (`make gate-check`) | the same |
| west input delay | 5.0 ns | in every mode's constraints | the same |
| east and north output delay | 6.25 ns, 5.6 ns | in every mode's constraints | the same |
| latency, frame end to first map beat | at most 28 cycles | 27 cycles (testbench, workload run) | same netlist |
| throughput | 1 point per cycle | 1000 points per 1,000 cycles | same netlist |
| sweep of one grid with 4 lanes | 512 cycles | 512 cycles | same netlist |
| outline | about 2:1 at 42% (A), 47% (B); die at most 6,665,000 um2 (A), 5,933,000 um2 (B) | die 3640.90 x 1830.56 um (6,664,886 um2), 42.57% | die 3640.90 x 1629.28 um (5,932,046 um2), 47.72% |
| layers | signals met1 to met4, met5 power only | routed so; `check_floorplan` and sign-off | the same |
| SRAM input slew | none stated; the SRAM view's tables end at 0.04 ns | held to 0.2 ns (estimate) | the same |
| static IR drop, SRAMs at 10 mW | within 3% per rail | 11.3 mV, 0.63%, fed at the met5 strap ends | 11.4 mV, 0.63% |
| DRC, LVS | clean | 0 violations, LVS pass | the same |
| size | about 35,000 cells | 33,399 cells in the synthesized netlist, which the layouts hold | the same netlist |

Every figure through the SRAMs rests on a typical-only view with derates and
on tables extrapolated beyond 0.04 ns at their inputs, so it is an estimate.
Power on the workload is 134.03 mW (A) and 134.47 mW (B), of which 97.2 mW
are the SRAMs.

The README of release 1.1 and 1.2 gave 33,268 cells for the 1.1 netlist and
31,925 for the netlist synthesized from 1.2's patched RTL. Both were
synthesized again here with the same script and settings: each repeats to
the byte, at any thread count and with either file list, keeps the same
4,895 registers, and meets the clock by the estimate. The difference lies
spread over the whole design (654 cells fewer in the rotation unit, 474 in
the lanes, 3 in the status unit whose RTL changed), because synthesis draws
the mapping anew when the text changes: with eight seeds the 1.1 RTL gives
31,818 to 33,268 cells and the patched RTL 31,925 to 33,125. Counts of
netlists from different RTL compare only to within about 4%. Release 2.0's
netlist has 33,399 cells (33,389 without buffers and ties), and its layouts
hold it.

## Building

The tools are named in [tools/README.rst](tools/README.rst): synthesis, place
and route, simulation and equivalence each run through the make include in
`tools/`. OpenROAD, KLayout, Magic, Netgen, Verilator and Yosys come from the
machine, and the sign-off command `signoff` is needed for every check. The
sky130A PDK is expected in `$PDK_ROOT` (default `/opt/pdk`) and the flow's
platform files in `$FLOW_HOME` (default `/opt/orfs/flow`).

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, testbench with coverage and mutants, flow through global placement with the floorplan and scan checks, lane clock gate check on the RTL and that netlist, equivalence of that netlist with the RTL, early sign-off of the constraints and taps |
| `make synth` | synthesis into `build/synth/` |
| `make finish` | every layout stage into `build/jongsong_dem/` (revision B: `REVISION=B`); fails on a register skew over 0.15 ns on the flow's extraction |
| `make signoff` | both revisions from a clean checkout to GDS, the sign-off command on both, the own checks, the path and SRAM slew reports and the clock report by stage on sign-off's extraction; `SIGNOFF_FLAGS=--release` or `--record` pass on. When `eco/` holds a plan for a change in metal, it also holds the base layouts to `eco/base.sha256`, applies the change and judges the ECO layouts as a second pair |
| `make eco-source`, `make metal-eco` | the patched copy of a change in metal (`build/eco/src`) and the change on a revision's final layout (`build/jongsong_dem_eco`, `REVISION=B`: `_b_eco`); used when `eco/` holds patches and a plan |
| `make mask-diff`, `make clock-wiring`, `make base-checksum` | GDS layers changed by a change in metal, clock nets' wiring compared, base layouts held to `eco/base.sha256` (`make base-checksums` writes it) |
| `ECO=1` | points `spare-report`, `check-layout`, `clock-report`, `scan-sim`, `xprop-sim`, `gate-check` and `views` at the ECO layout and the patched design |
| `make views` | a revision's hand-off package from its layout and sign-off run (`REVISION=B` for B) |
| `make check-views` | both packages complete, and their pins in agreement |
| `make worst-paths`, `make sram-slew` | the worst path per class and the SRAM input slews of a sign-off run |
| `make spare-report` | every spare cell's kind and place, inputs tied, outputs open, place unchanged since placement, spare flops on the chains and on shared ungated leaves, and each listed register's distance to the nearest free spare of each core kind |
| `make clock-report`, `make clock-stages` | insertion and skew by group with each spare flop's leaf and stub; the register skew after the routed repair, after the ECO stage and on sign-off's extraction |

`build/` may be a link to a cache folder. Every stage is redone when the
content of its inputs changes. The layouts of both revisions take about 3
minutes, and `make signoff` from a clean checkout took 40 minutes on 15
cores (s24 and s25), in up to 37 GB. Magic, which the sign-off command runs
for LVS, crashes when `HOME` is not set at all, so `make signoff` sets it
empty in that case.

## Hand-off package

`make views` writes each revision's package into
`build/jongsong_dem/views` or `build/jongsong_dem_b/views`:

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
| `jongsong_dem_spares.rpt` | every spare cell with its kind and position, counts by kind and group, distances by core kind, spare flops' chains and clock leaves |
| `jongsong_dem_ir.rpt`, `jongsong_dem_ir.png` | IR drop per supply net, drop map, feed points |
| `jongsong_dem_liberty_check.rpt` | the Liberty's port arcs against sign-off's timing |

The pin-order files are committed as `views/jongsong_dem_a.pins` and
`views/jongsong_dem_b.pins`, and sign-off compares them with the built ones.
What an integrator needs beyond the views is in
[doc/integration.rst](doc/integration.rst).

## Spare cells

Both revisions carry 611 spare cells under the same names, for a change in
metal only: in each of 47 clusters two `sdfxtp_1` scan flops, two `nand2_2`
and one each of `nor2_2`, `a21oi_2`, `o21ai_2`, `inv_2`, `inv_4`, `buf_2`,
`buf_8`, `mux2_2` and `conb_1`. Release 1.2 used every kind of the old mix
but `nor2_2` and `xor2_2`, and its step-flag forms needed a second NAND2, so
`xor2_2` gave way to a second `nand2_2`. Six clusters sit with the
projection, five with the accumulator and grid control, and 36 cover the
lanes' window, decision and output registers, the egress and the status
unit, so that each of those registers lies within 100 um of a free spare of
each core kind (worst: 96.3 um in A, 93.0 um in B, both `buf_8`). None is
near the ends of a column channel or in the north strip. Inputs are tied
low and outputs are open. The spare flops are on the scan chains (`D` tied,
`Q` to the next scan input only) and hang on ungated `clk` leaves that
ordinary flops share, with a stub of at most 250 um. The specification
(section Spare cells) gives the reasons for the mix and the rule for using
a spare flop, and the integration notes give the groups.

## Releases

Release 2.0 is a base-layer spin of both revisions in the locked outlines,
with the same pins, pin order, macro places and power grid as release 1.x.
Its record runs are s24 and s25 at a87e782. Its release commit is 3389be5,
tagged `v2.0`: one `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of it with `build/` empty gave `SIGNOFF PASS` on both revisions
(s26: 31 checks passed, s27: 32, record 17 of 17 and faults 35 of 35 on
each), every own check passed, and both final DEFs equal those of s24 and
s25 byte for byte. Its packages (`make views` on s26 and s27) passed the
package check, 51 of 51 items on each, and `make check-views` 109 of 109.
`eco/base.sha256` holds the checksums of its layouts, made in that
checkout, as the base of the next change in metal. Release 1.2's patches,
plans, ECO configurations and 1.1 checksums stay at its commit.

Release 1.2 is the change in metal only on release 1.1's layouts that held
the status flags. Its patches were `eco/*.patch` (applied to a copy by
`make eco-source`) and its plans `eco/layout_a.eco` and `eco/layout_b.eco`,
which are at its commit.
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

- Register skew meets its target with little margin in revision A (0.141
  ns on 0.15). The flow's extraction reads the clock nets differently from
  sign-off's (about 17% more capacitance, varying from net to net), so the
  routed repair's 0.095 ns becomes 0.141 ns at sign-off. The flow's own
  check judges its own extraction, and only `make clock-stages` in `make
  signoff` judges sign-off's.
- Small leaves stay in the tree: revision B's earliest leaves hold five to
  seven flops, and it has ten leaves of two to four. Merging leaves of
  fewer than five flops into their neighbours made the register skew worse
  (revision A 0.194 ns on the flow's extraction), as did larger sink
  clusters (0.185 ns), so neither is in the flow.
- Spare flop clock stubs reach 227 um (A) and 195 um (B) against their bound
  of 250 um, since the lanes' registers are gated and the nearest shared
  ungated leaf can lie that far. In revision B the routed repair left four
  spare flops alone on two leaves; the ECO stage moves them to the nearest
  shared leaf and sizes that leaf's `clkbuf_4` up.
- The two-lane build is not built (LANES = 4 only), so design review row 7
  has no test.
- Lane 2's last-cell marker stuck at 0 keeps that lane's clock gate open;
  the bench can't see it (mutant survivor), `make gate-check` catches it on
  the RTL and the netlist.
- Every SRAM figure is an estimate (typical-only view, derates 1.73 and
  0.65, inputs beyond the tables' 0.04 ns).
- The LEF abstract shows each met5 strap as a pin along its whole length,
  while the block was analysed only as fed at the strap ends.
- Hold margin is +0.088 ns (A) and +0.114 ns (B) at ff, set by scan data
  hops.
- The CI flow stops at global placement, before the spares are placed and
  chained, so its equivalence check runs on a netlist without them. The
  sign-off runs' equivalence check covers the final netlist.
- A spare flop captures a tied 0, so scan shifts through it but tests none
  of its data path.
- The two status events can't come in one cycle at the ports, so the
  testbench holds both flags high together instead.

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
| `eco/` | the base layouts' checksums of the last release, for the next change in metal; patches and plans of such a change |
| `doc/` | specification, interface, integration notes, design review and verification |
| `runs/` | run table, run records, sign-off report excerpts and layout pictures |
| `tools/` | the tool include, synthesis script, hooks and tool notes |
