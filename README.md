# jongsong-dem

jongsong-dem is the stereo range-to-elevation rasterizer of a rover
navigation processor. It takes the stereo correlator's range points on its
west port at one per cycle, rotates them into the rover frame, bins them by
azimuth (64 sectors) and ground range (32 bins) into one of two grid buffers,
and, at the end of each frame, sweeps the buffer with four lanes that label
every cell observed, filled, occluded or unknown. The map leaves the east
port as 512 beats of four cells. It is one flat sky130hd block of about
40,000 cells and eight 512x32 SRAM macros, closed at 100 MHz (80 MHz
through release 2.0), with a second layout (revision B) that gives up a
strip along the north edge.

![Layout of revision A](runs/layout_a.png)

**Status:** release 3.1 is release 3.0's 100 MHz grade at lower power:
the same function, cycle for cycle at every port, at 10 ns in both
revisions with the same outline, pins, pin order, power grid and port
budgets. Eight new clock gates stop the configuration registers between
configuration words and frame starts and six projection stages on cycles
without a point, and the layout sizes down cells on paths with more than
0.2 ns of slack. The standard cells and clock tree take 44.47 mW (A) and
44.98 mW (B) on the workload, against the specification's 45.0 mW and
release 3.0's 48.81 and 48.88 mW. Release 3.1 is signed off: `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of its release commit
bbfcb39 (tag `v3.1`) gave `SIGNOFF PASS` on both revisions (s38, s39),
with every own check passed (see Releases). Release 3.0 (9e85212, tag
`v3.0`) and 2.0 (3389be5, tag `v2.0`) stay at their commits. Runs are
listed in [runs/README.rst](runs/README.rst) with the record
[runs/r12_power_recovery_3_1.rst](runs/r12_power_recovery_3_1.rst). The
picture is made by `make image` from revision A's final layout (revision
B: `runs/layout_b.png`).

**Release 4.0, the derivative on the 1 KB SRAM, is not signed off.** The
derivative (`make REVISION=1K`, configuration `jongsong_dem-1k`) builds the
same function, cycle for cycle at every port, at 10 ns in revision A's
outline with revision A's pins and pin order, on sixteen
`sky130_sram_1kbyte_1rw1r_32x256_8` macros, two per bank, in two rows of
eight turned a quarter (picture: `runs/layout_1k.png`). It is judged on
its own limits of the specification, revision A's with the 1 KB macro's
power and area. Its record run s45 at 4e4139d gave `SIGNOFF OPEN` with
only the `logic_power_mw` goal open: every other check passed, power and
IR among them (220.93 mW on the workload; static drop 34.42 mV, 1.91%, on
`VPWR` and 24.32 mV, 1.35%, on `VGND`). Its standard cells and clock tree
take 45.84 mW, over the specification's 45.0 mW, after three attempts; the
best layout that passed every other check, k2, took 45.34 mW (record
[runs/r14_derivative_own_limits.rst](runs/r14_derivative_own_limits.rst)).
The goal stays in `signoff/pending`, so no `--release` run was made and no
`v4.0` tag is set. Release 3.1 stays the signed-off release of revisions A
and B, and its layouts rebuild unchanged at the 4.0 commits (s43, s44).

## Targets and results

Figures of the record runs s36 (revision A) and s37 (revision B) at
0cf5d58, on sign-off's extraction, with release 3.0's (s28, s29) and the
1 KB derivative's record run s45 at 4e4139d beside them. Revisions A and B
of s43 and s44 at 4e4139d have the DEFs of s36 and s37, and the
derivative's layout of s45 is that of s42.

| target | specification | A, 3.1 (s36) | B, 3.1 (s37) | A, 3.0 (s28) | B, 3.0 (s29) | derivative, 4.0 (s45) |
|---|---|---|---|---|---|---|
| functional clock, ss_100C_1v60, 5% OCV, 0.375 ns setup uncertainty | 10.0 ns, setup slack >= 0 | +0.077 ns | +0.250 ns | +0.399 ns | +0.247 ns | +0.052 ns |
| hold at ff_n40C_1v95, 0.05 ns uncertainty | slack >= 0 | +0.113 ns | +0.107 ns | +0.114 ns | +0.110 ns | +0.108 ns |
| scan shift on `scan_clk` | 25 MHz | setup +17.06 ns | +17.11 ns | +16.91 ns | +17.29 ns | +16.61 ns |
| scan capture on `scan_clk`, `scan_en` timed | 25 MHz | setup +16.09 ns | +15.39 ns | +15.68 ns | +15.02 ns | +15.89 ns |
| scan chains | 8, lengths within 5% | 8 chains of 629 to 640 flops, the 96 spare flops among them (`make scan-sim`) | the same chains | 631 to 640, 94 spare flops | the same | 630 to 641 flops, 96 spare flops |
| register skew at ss on sign-off's extraction | at most 0.15 ns | 0.096 ns | 0.115 ns | 0.123 ns | 0.100 ns | 0.129 ns |
| clock insertion, mean at ss | reported, not bounded | 4.459 ns | 4.480 ns | 4.208 ns | 4.491 ns | 4.510 ns |
| spare cells | each listed register within 100 um of a free spare of each core kind | 624 in 48 clusters, 1.6% of the cells; worst 92.1 um (`buf_8`) | worst 85.7 um (`buf_8`) | 611 in 47; 86.7 um | 90.3 um | 624 in 48 clusters; worst 98.7 um (`buf_8`) |
| clock gates | on the grid banks and sweep lanes, closed while idle | 8 bank gates (every bench run), 4 lane gates and 8 power gates on the RTL and the final netlist (`make gate-check`) | the same | 8 bank and 4 lane gates | the same | 16 macro gates (every bench run), 4 lane and 8 power gates (`make gate-check`) |
| west input, `rst_n` | 5.0 ns each | in every mode's constraints | the same | the same | the same | the same |
| east and north output delay | 6.25 ns, 5.6 ns | in every mode's constraints | the same | the same | the same | the same |
| latency, frame end to first map beat | at most 28 cycles | 27 cycles (testbench, workload run) | same netlist | 27 cycles | same netlist | 27 cycles |
| throughput | 1 point per cycle | 1000 points per 1,000 cycles | same netlist | the same | same netlist | 1000 points per 1,000 cycles |
| outline | die at most 6,665,000 um2 (A), 5,933,000 um2 (B) | 3640.90 x 1830.56 um, 42.69% | 3640.90 x 1629.28 um, 48.00% | 42.77% | 48.07% | revision A's, 54.75% |
| layers | signals met1 to met4, met5 power only | routed so; `check_floorplan` and sign-off | the same | the same | the same | the same |
| static IR drop, SRAMs at 10 mW | within 3% per rail | 12.07 mV, 0.67% | 12.12 mV, 0.67% | 12.16 mV | 12.20 mV | 34.42 mV, 1.91% (`VGND` 24.32 mV, 1.35%), sixteen SRAMs at 10 mW |
| standard cells and clock tree on the workload (`logic_power_mw`) | at most 45.0 mW | 44.47 mW | 44.98 mW | 48.81 mW | 48.88 mW | **45.84 mW, missed** (pending; best layout k2: 45.34 mW, q35) |
| power on the workload | reported | 145.92 mW at 100 MHz | 146.42 mW | 150.25 mW | 150.32 mW | 220.93 mW, of which 175.10 mW the sixteen SRAMs |
| DRC, LVS | clean | 0 violations, LVS pass | the same | the same | the same | 0 violations, LVS pass |
| size | about 35,000 cells, at most 70,000 | 39,638 cells in the synthesized netlist, which the layouts hold | the same netlist | 40,031 | the same | 40,232 cells and 16 macros |

Every figure through the SRAMs rests on a typical-only view with derates and
on tables extrapolated beyond 0.04 ns at their inputs, so it is an estimate.
Power on the workload at 100 MHz is 145.92 mW (A) and 146.42 mW (B), of
which 101.44 mW are the SRAMs at their fixed 10 mW and typical view. The
rest falls from 48.81 to 44.47 mW (A) and from 48.88 to 44.98 mW (B):

| class, mW | A, 3.1 | A, 3.0 | B, 3.1 | B, 3.0 | cause |
|---|---|---|---|---|---|
| clock tree | 10.82 | 11.20 | 10.99 | 11.07 | branches below the eight new gates rest while they are closed |
| registers | 16.14 | 18.38 | 16.16 | 18.39 | the 416 configuration registers and 709 projection registers skip their idle edges |
| logic | 17.52 | 19.22 | 17.82 | 19.41 | the projection stages hold on cycles without a point; revision A's cells on paths with slack sized down |
| leakage | 0.14 | 0.14 | 0.14 | 0.14 | |

Revision A's recovery left every path 0.2 ns on the router's extraction.
Revision B's took itself back, since it cost slack under that margin, so
B's saving is the gates' alone and leaves 0.02 mW under the goal (record
r12).

Synthesis gives 39,638 cells at 10 ns (release 3.0: 40,031). The eight
gates and one local reset register are new; the rest is the mapping drawn
anew, which counts of netlists from different RTL follow only to within
about 4% (record r10, section Synthesis count). The ceiling is 70,000.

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
| `make finish` | every layout stage into `build/jongsong_dem/` (revision B: `REVISION=B`); the ECO stage trims the clock tree on OpenROAD's extraction; fails on a register skew over 0.15 ns on OpenROAD's extraction of the final layout |
| `make trial-bin` | the binning unit synthesized alone at 10 ns and at `TRIAL_PERIOD` (8.5 ns) |
| `make worklist WORKLIST_OLD="A=... B=..."` | the 10 ns worklist: endpoints under +2.5 ns at the old period in the named sign-off runs, by group, with their slack in this checkout's sign-off runs |
| `make signoff` | both revisions from a clean checkout to GDS, the sign-off command on both, the own checks, the path and SRAM slew reports and the clock report by stage on sign-off's extraction; `SIGNOFF_FLAGS=--release` or `--record` pass on. When `eco/` holds a plan for a change in metal, it also holds the base layouts to `eco/base.sha256`, applies the change and judges the ECO layouts as a second pair |
| `make eco-source`, `make metal-eco` | the patched copy of a change in metal (`build/eco/src`) and the change on a revision's final layout (`build/jongsong_dem_eco`, `REVISION=B`: `_b_eco`); used when `eco/` holds patches and a plan |
| `make mask-diff`, `make clock-wiring`, `make base-checksum` | GDS layers changed by a change in metal, clock nets' wiring compared, base layouts held to `eco/base.sha256` (`make base-checksums` writes it) |
| `ECO=1` | points `spare-report`, `check-layout`, `clock-report`, `scan-sim`, `xprop-sim`, `gate-check` and `views` at the ECO layout and the patched design |
| `REVISION=1K` | the derivative on the 1 KB SRAM: its own file list (`design_1k.json`, bank wrapper `rtl/sram_1k/`), netlist (`build/synth_1k/`), floorplan and layout (`build/jongsong_dem_1k/`), and sign-off configuration `signoff/jongsong_dem_1k.toml`; `make signoff` runs it after revisions A and B |
| `make bank-test` | both bank wrappers in compiles of their own on the same seeded reads, writes, clears and resets, with the SRAM gate check on, and their `cap_data` traces compared cycle for cycle |
| `make power-table-1k` | the derivative's power worklist (`make REVISION=1K power-worklist`), an analysis that judges nothing; sign-off's goals check judges `logic_power_mw` |
| `make run-script REVISION=1K FLOORPLAN_1K=F2 SCRIPT=flow/jongsong_dem/trial_1k.tcl` | a floorplan trial (F1, F1S or F2) through placement and global routing on ideal clocks |
| `make power-worklist` | a sign-off run's power by clock branch, register group and unit, with each group's change share on the workload and the candidate groups of `scripts/power_groups.tsv`; `POWER_OLD` compares with an older run |
| `make views` | a revision's hand-off package from its layout and sign-off run (`REVISION=B` for B) |
| `make check-views` | both packages complete, and their pins in agreement |
| `make worst-paths`, `make sram-slew` | the worst path per class and the SRAM input slews of a sign-off run |
| `make spare-report` | every spare cell's kind and place, inputs tied, outputs open, place unchanged since placement, spare flops on the chains and on shared ungated leaves, and each listed register's distance to the nearest free spare of each core kind |
| `make clock-report`, `make clock-stages` | insertion and skew by group with each spare flop's leaf and stub; the register skew after the routed repair, after the ECO stage and on sign-off's extraction |

`build/` may be a link to a cache folder. Every stage is redone when the
content of its inputs changes. The layouts of both revisions take about 3
minutes at 8 threads, and `make signoff` from a clean checkout took 38 to
42 minutes on 15 cores (s28 to s39), in up to 37 GB; with the derivative
after the pair it took 88 minutes (s43 to s45). Magic, which the sign-off command runs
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

Both revisions carry 624 spare cells under the same names, for a change in
metal only: in each of 48 clusters two `sdfxtp_1` scan flops, two `nand2_2`
and one each of `nor2_2`, `a21oi_2`, `o21ai_2`, `inv_2`, `inv_4`, `buf_2`,
`buf_8`, `mux2_2` and `conb_1`. Release 1.2 used every kind of the old mix
but `nor2_2` and `xor2_2`, and its step-flag forms needed a second NAND2, so
`xor2_2` gave way to a second `nand2_2`. Six clusters sit with the
projection, five with the accumulator and grid control, and 37 cover the
lanes' window, decision and output registers, the egress and the status
unit, so that each of those registers lies within 100 um of a free spare of
each core kind (worst in 3.1: 92.1 um in A, 85.7 um in B, both `buf_8`).
None is near the ends of a column channel or in the north strip. Inputs are
tied low and outputs are open. The spare flops are on the scan chains (`D`
tied, `Q` to the next scan input only) and hang on ungated `clk` leaves of
at least four ordinary flops, with a stub of at most 250 um (224.5 um in A,
209.5 um in B, by the clock report of s36 and s37). The specification (section Spare cells) gives the reasons
for the mix and the rule for using a spare flop, and the integration notes
give the groups.

## Releases

Release 4.0 adds the derivative on the 1 KB SRAM beside revisions A and B
of 3.1 and is not signed off. Its record commit is 4e4139d: one `make
signoff SIGNOFF_FLAGS=--record` from a clean checkout of it with `build/`
empty gave `SIGNOFF PASS` on revisions A and B (s43, s44) with the DEFs of
s36 and s37 byte for byte, and `SIGNOFF OPEN` on the derivative (s45),
with only the `logic_power_mw` goal open (45.84 mW against 45.0 mW) and
every own check passed; its DEF is that of s42 byte for byte. The first
record run (s40 to s42 at ac09813) had included revision A's limits in the
derivative's configuration, whose fixed power of the 2 KB macro stopped
its power, IR and goals checks; the derivative now includes its own limits
file alone. The goal stays in `signoff/pending` after three attempts, so
no `--release` run was made and no `v4.0` tag is set (records r13 and
r14). The derivative's package (`make REVISION=1K views`) holds its IR
report and picture and passed its package check, 51 of 51 items, and `make
check-views REVISION=1K` passed 109 of 109 with the comparison of its pins
against revision A's package. A top takes the derivative's own views, since its
tree, insertion delay and port timing are its own (integration notes,
section on the derivative). `eco/base.sha256` holds the derivative's
layout beside A's and B's.

Release 3.1 is release 3.0's 100 MHz grade at lower power: the same
function, cycle for cycle at every port, in the same outlines with the same
pins, pin order, macro places, power grid and port budgets, with eight
more clock gates and power recovery in the layout. Its record runs are s36
and s37 at 0cf5d58. Its release commit is bbfcb39, tagged `v3.1`: one `make
signoff SIGNOFF_FLAGS=--release` from a clean checkout of it with `build/`
empty gave `SIGNOFF PASS` on both revisions (s38: 31 checks passed, s39: 32, record 18 of 18 and faults 43 of 43 on each), every own check passed, and both final DEFs equal those of s36 and s37 byte for byte. Its packages (`make views` on s36 and s37)
passed the package check, 51 of 51 items on each, and `make check-views`
109 of 109. `eco/base.sha256` holds the checksums of its layouts, as the
base of the next change in metal. The record is
[runs/r12_power_recovery_3_1.rst](runs/r12_power_recovery_3_1.rst). A top
built for release 3.0 must take 3.1's views, since the trees, and with them
the insertion delay and port timing, changed (integration notes, sections
Clock and Port timing).

Release 3.0 is the 100 MHz speed grade of release 2.0: the same function,
cycle for cycle at every port, in the same outlines with the same pins, pin
order, power grid and port budgets in ns. Its record runs are s28 and s29 at
762dba3. Its release commit is 9e85212, tagged `v3.0`: one `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of it with `build/` empty
gave `SIGNOFF PASS` on both revisions (s30: 31 checks passed, s31: 32,
record 17 of 17 and faults 40 of 40 on each), every own check passed, and
both final DEFs equal those of s28 and s29 byte for byte. s32 and s33
repeated that run on a replacement machine with the same verdicts and the
same DEFs. Its packages (`make views` on s30 and s31, and again on s32 and
s33) passed the package check, 51 of 51 items on each, and `make
check-views` 109 of 109. `eco/base.sha256` holds the checksums of its
layouts, made by `make base-checksums` in the release checkout, as the
base of the next change in metal. The record is
[runs/r11_speed_grade_3_0.rst](runs/r11_speed_grade_3_0.rst). A top built
for release 2.0 must take 3.0's views, since the trees and therefore the
port timing and insertion delay changed (integration notes, sections Clock
and Port timing).

Release 2.0 is a base-layer spin of both revisions in the locked outlines,
with the same pins, pin order, macro places and power grid as release 1.x.
Its record runs are s24 and s25 at a87e782. Its release commit is 3389be5,
tagged `v2.0`: one `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of it with `build/` empty gave `SIGNOFF PASS` on both revisions
(s26: 31 checks passed, s27: 32, record 17 of 17 and faults 35 of 35 on
each), every own check passed, and both final DEFs equal those of s24 and
s25 byte for byte. Its packages (`make views` on s26 and s27) passed the
package check, 51 of 51 items on each, and `make check-views` 109 of 109.
Its layouts' checksums are in `eco/base.sha256` at its commit. Release 1.2's patches,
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

- The derivative's standard cells and clock tree take 45.84 mW on the
  workload (s45), 0.84 mW over the specification's goal, which stays
  pending. The best layout that passed every other check is k2 (df45f09,
  45.34 mW in q35): the second macro pin and its wire on the 384 shared
  write data and address nets give the banks 1.17 mW more logic than
  revision A's, where A left 0.53 mW. The input hold of the record layout
  k8 took about 0.6 mW off the banks, but its capture registers at the
  pair channels' mouths and the second skew trim grew the clock trunk from
  4.19 to 4.72 mW. k8 stays the layout of release 4.0, since k2 misses the
  goal too. Capture-register gating would cover the gap but fails the
  spare leaf rule near the lanes (records r13, r14).
- The derivative's static drop (1.91% on `VPWR`, s45) is about three times
  revision A's (0.67%). It carries twice A's macro load (160 against
  80 mW), and each turned macro is tied by one strap over a vccd1 side and
  one met5 plate over a vssd1 side, where A's macros are crossed by every
  strap over them. That split is reasoned from the layout, not measured
  apart; the drop is within the 3% per rail.
- The derivative's worst spare distance is 98.7 um (`buf_8`) against
  100 um, and its sweep cover took 84.1 um of the flow's 85 um.
- The derivative's floorplan trials F1S and F2 never reached a routed
  layout, so their power stands only as the budget's estimate.
- The register skew is judged on sign-off's extraction, which differs from
  the layout program's by 0.05 to 0.16 ns in a register's clock arrival,
  branch by branch. The ECO stage therefore extracts the routed layout with
  OpenROAD for its clock trim, and the flow's own stop reads OpenROAD's
  extraction of the final layout since release 3.1; `make clock-stages` in
  `make signoff` judges sign-off's figure.
- The trim sizes clock buffers one step at a time; a step of an upper
  buffer moves hundreds of registers by 0.05 to 0.2 ns, so the trim stops
  near 0.10 to 0.12 ns. Moving registers between leaves, tried as a finer
  step, made the spread worse (record r11).
- Revision B's worst setup on the flow's extraction is -0.027 ns at the end
  of the flow while sign-off reads +0.250 ns. The flow does not stop on
  setup, so only sign-off judges it.
- The reset into the banks' macro block and clock gate enable stays on
  `rst_n` for the post-reset clear. Its gate clocks arrive about 1.7 ns
  before the registers', and power recovery had taken this path to
  +0.004 ns before the port cells were kept out of it (q21).
- Revision A's setup margin is +0.077 ns (release 3.0: +0.399 ns), since
  recovery sizes paths down to 0.2 ns on the router's extraction.
- Revision B's power recovery takes itself back, so its standard cells and
  clock tree take 44.98 mW against the goal of 45.0 mW, a margin of
  0.02 mW. Recovery on the global routes reached 43.91 mW in B but went by
  estimates 0.9 ns better than the extraction (q22).
- The SRAM capture registers (1.0 mW), the lane copies (0.5 mW) and the
  stored sweep values (0.25 mW) stay ungated, as the clock leaves of the
  sweep spare flops; with them gated the spare cover and stub rules failed
  (record r12).
- The routed clock repair can move a leaf driver away from its spare flops;
  the ECO stage moves such a flop to another leaf (three in revision A).
- The power recovery step of the router checks its result against its own
  margin and may discard it whole; nothing in the flow forces a partial
  result.
- Spare flop clock stubs may reach the bound of 250 um, and spare flops may
  hang on leaves of four ordinary flops (six through release 2.0).
- The two-lane build is not built (LANES = 4 only), so design review row 7
  has no test.
- Lane 2's last-cell marker stuck at 0 keeps that lane's clock gate open;
  the bench can't see it (mutant survivor), `make gate-check` catches it on
  the RTL and the netlist. The lane reset faults, too, are seen only by the
  lane gate check.
- Every SRAM figure is an estimate (typical-only view, derates 1.73 and
  0.65, inputs beyond the tables' 0.04 ns).
- The LEF abstract shows each met5 strap as a pin along its whole length,
  while the block was analysed only as fed at the strap ends.
- Hold margin is +0.113 ns (A) and +0.107 ns (B) at ff, set by scan data
  hops.
- The CI flow stops at global placement, before the spares are placed and
  chained, so its equivalence check runs on a netlist without them. The
  sign-off runs' equivalence check covers the final netlist.
- A spare flop captures a tied 0, so scan shifts through it but tests none
  of its data path.
- The two status events can't come in one cycle at the ports, so the
  testbench holds both flags high together instead.
- From a clean checkout the sign-off command finds no locked limits beside
  the repository and reports its lock check not applicable (s36 to s45);
  `signoff run --only lock` in a working tree with the limits beside it
  passed 3 of 3 on each configuration (q29, release 3.1; q33 and, with the
  derivative's own limits, q36 on all three configurations of release
  4.0).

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
