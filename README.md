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

**Status:** release 4.2 keeps release 4.1's RTL, netlists and placements,
so every port behaves as in release 4.1, cycle for cycle. It changes only
the sizing after detailed routing: the power recovery there now keeps the
first of 0.05, 0.1 and 0.2 ns that holds (commit 8a50d37). The derivative
on the 1 KB SRAM takes 45.57 mW in its standard cells and clock tree on
the workload (46.20 mW in release 4.1), revision A 44.19 mW (44.75 mW) and
revision B 44.80 mW (44.75 mW). Their record runs, one `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of 8a50d37 with `build/`
empty, gave `SIGNOFF PASS` on revisions A and B (s51, s52) and `SIGNOFF
OPEN` on the derivative (s53), whose only open item is still the
`logic_power_mw` goal of 45.0 mW. Every own check passed on all three.
Revisions A and B of release 4.2 are signed off: `make signoff
SIGNOFF_PAIRS=base SIGNOFF_FLAGS=--release` from a clean checkout of the
release commit 4c65fa2 (tag `v4.2`) gave `SIGNOFF PASS` on both (s54,
s55) with the same DEFs. The derivative is not signed off. Runs are listed in
[runs/README.rst](runs/README.rst) with the record
[runs/r16_logic_power_1k.rst](runs/r16_logic_power_1k.rst).
The picture is made by `make image` from revision A's final layout
(revision B: `runs/layout_b.png`, derivative: `runs/layout_1k.png`).

The derivative (`make REVISION=1K`, configuration `jongsong_dem-1k`) builds
the same function, cycle for cycle at every port, in revision A's outline
with revision A's pins and pin order, on sixteen
`sky130_sram_1kbyte_1rw1r_32x256_8` macros, two per bank, in two rows of
eight turned a quarter. It is judged on its own limits of the
specification, revision A's with the 1 KB macro's power and area. Its
standard cells and clock tree take 45.57 mW on the workload, over the
specification's 45.0 mW; the goal stays in `signoff/pending` (records r13
to r16).

## Targets and results

Figures of the record runs s51 (revision A), s52 (revision B) and s53 (the
derivative) at 8a50d37, on sign-off's extraction, with release 4.1's record
runs s46 to s48 beside them.

| target | specification | A (s51) | B (s52) | derivative (s53) | A, 4.1 (s46) | B, 4.1 (s47) | derivative, 4.1 (s48) |
| --- | --- | --- | --- | --- | --- | --- | --- |
| functional clock, ss_100C_1v60, 5% OCV, 0.375 ns setup uncertainty | 10.0 ns, setup slack >= 0 | +0.093 ns | +0.293 ns | +0.019 ns | +0.104 ns | +0.280 ns | +0.078 ns |
| hold at ff_n40C_1v95, 0.05 ns uncertainty | slack >= 0 | +0.106 ns | +0.112 ns | +0.116 ns | +0.107 ns | +0.120 ns | +0.119 ns |
| scan shift on `scan_clk` | 25 MHz | setup +16.64 ns | +17.25 ns | +16.43 ns | +16.64 ns | +17.17 ns | +16.55 ns |
| scan capture on `scan_clk`, `scan_en` timed | 25 MHz | setup +15.72 ns | +15.40 ns | +15.67 ns | +15.72 ns | +15.40 ns | +15.69 ns |
| scan chains | 8, lengths within 5% | 8 chains of 627 to 640 flops, the 96 spare flops among them (`make scan-sim`) | the same chains | 630 to 641 flops, 96 spare flops | the same | the same | the same |
| register skew at ss on sign-off's extraction | at most 0.15 ns | 0.137 ns | 0.129 ns | 0.110 ns | 0.135 ns | 0.148 ns | 0.112 ns |
| clock insertion, mean at ss | reported, not bounded | 4.848 ns | 4.528 ns | 5.065 ns | 4.745 ns | 4.697 ns | 5.096 ns |
| spare cells | each listed register within 100 um of a free spare of each core kind | 624 in 48 clusters, 1.6% of the cells; worst 88.8 um (`buf_8`) | worst 83.9 um (`a21oi`) | 624 in 48 clusters; worst 94.3 um (`buf_8`) | the same | the same | the same |
| clock gates | on the grid banks and sweep lanes, closed while idle | 8 bank gates (every bench run), 4 lane gates and 8 power gates on the RTL and the final netlist (`make gate-check`) | the same | 16 macro gates (every bench run), 4 lane and 8 power gates (`make gate-check`) | the same | the same | the same |
| west input, `rst_n` | 5.0 ns each | in every mode's constraints; `rst_n` also reaches the 64 `map_data` flops, each with at least +0.379 ns on every path into it at ss | +0.403 ns there | +0.466 ns there | +0.387 ns there | +0.385 ns there | +0.487 ns there |
| east and north output delay | 6.25 ns, 5.6 ns | in every mode's constraints | the same | the same | the same | the same | the same |
| latency, frame end to first map beat | at most 28 cycles | 27 cycles (testbench, workload run) | same netlist | 27 cycles | 27 cycles | same netlist | 27 cycles |
| throughput | 1 point per cycle | 1000 points per 1,000 cycles | same netlist | 1000 points per 1,000 cycles | the same | same netlist | the same |
| outline | die at most 6,665,000 um2 (A), 5,933,000 um2 (B) | 3640.90 x 1830.56 um, 42.61% | 3640.90 x 1629.28 um, 47.83% | revision A's, 54.61% | 42.77% | 47.83% | 54.81% |
| layers | signals met1 to met4, met5 power only | routed so; `check_floorplan` and sign-off | the same | the same | the same | the same | the same |
| static IR drop, SRAMs at 10 mW | within 3% per rail | 12.06 mV, 0.67% (`VGND` 10.4 mV, 0.58%) | 12.11 mV, 0.67% (`VGND` 10.5 mV, 0.58%) | 34.45 mV, 1.91% (`VGND` 24.3 mV, 1.35%), sixteen SRAMs at 10 mW | 12.08 mV | 12.11 mV | 34.46 mV |
| standard cells and clock tree on the workload (`logic_power_mw`) | at most 45.0 mW | 44.19 mW | 44.80 mW | **45.57 mW, missed** (pending) | 44.75 mW | 44.75 mW | 46.20 mW, missed |
| power on the workload | reported | 145.63 mW at 100 MHz | 146.24 mW | 220.67 mW, of which 175.10 mW the sixteen SRAMs | 146.19 mW | 146.20 mW | 221.29 mW |
| DRC, LVS | clean | 0 violations, LVS pass | the same | the same | the same | the same | the same |
| size | about 35,000 cells, at most 70,000 | 40,328 cells in the synthesized netlist, which the layouts hold | the same netlist | 40,543 cells and 16 macros | the same netlist | the same netlist | the same netlist |

Every figure through the SRAMs rests on a typical-only view with derates and
on tables extrapolated beyond 0.04 ns at their inputs, so it is an estimate.
Power on the workload at 100 MHz is 145.63 mW (A) and 146.24 mW (B), of
which 101.44 mW are the SRAMs at their fixed 10 mW and typical view. The
rest, by class:

| class, mW | A, 4.2 | A, 4.1 | B, 4.2 | B, 4.1 | derivative, 4.2 | derivative, 4.1 |
|---|---|---|---|---|---|---|
| clock tree | 10.66 | 10.65 | 11.05 | 11.00 | 11.43 | 11.42 |
| registers | 16.09 | 16.11 | 16.12 | 16.12 | 16.13 | 16.14 |
| logic | 17.44 | 17.98 | 17.63 | 17.63 | 18.02 | 18.64 |
| leakage | 0.14 | 0.14 | 0.14 | 0.14 | 0.15 | 0.15 |

Release 4.2 changes only the sizing after detailed routing. The power
recovery held at 0.05 ns in revision A and at 0.1 ns in the derivative,
whose logic classes fell by 0.54 and 0.62 mW, and at 0.2 ns in revision B,
as in release 4.1 (record r16). Netlists and placements are those of
release 4.1.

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
| `make eco-source`, `make metal-eco` | the patched copy of a change in metal (`build/eco/src`) and the change on a revision's final layout (`build/jongsong_dem_eco`, `REVISION=B`: `_b_eco`); used when `eco/` holds patches and a plan. Release 4.2's layouts need none: neither `make ci` nor `make signoff` runs these scripts (`mk/eco.mk`, `flow/jongsong_dem/metal_eco.tcl`, `scripts/eco_plan.tcl`, `scripts/eco_splice.py`) while `eco/` holds no plan, and they last ran with release 1.2's plans at its commit 0ba51a7 |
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
| `python3 scripts/reciprocal_sweep.py OUT` | each entry of the sweep lane's slope reciprocal table one lower in a copy of its own under `OUT`, with the bench check of the sign-off command on each copy (`--cases REV` takes the cases of commit REV) |
| `make clock-report`, `make clock-stages` | insertion and skew by group with each spare flop's leaf and stub; the register skew after the routed repair, after the ECO stage and on sign-off's extraction |

`build/` may be a link to a cache folder. Every stage is redone when the
content of its inputs changes. The layouts of both revisions take about 3
minutes at 8 threads, and `make signoff` from a clean checkout took 38 to
42 minutes on 15 cores (s28 to s39), in up to 37 GB; with the derivative
after the pair it took 88 minutes (s43 to s45), 82 minutes (s46 to s48),
74 minutes (s51 to s53) and 62 minutes (s56 to s58). Magic, which the sign-off command runs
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
each core kind (worst in 4.2, as in 4.1: 88.8 um in A, `buf_8`, 83.9 um
in B, `a21oi`, and 94.3 um in the derivative, `buf_8`).
None is near the ends of a column channel or in the north strip. Inputs are
tied low and outputs are open. The spare flops are on the scan chains (`D`
tied, `Q` to the next scan input only) and hang on ungated `clk` leaves of
at least four ordinary flops, with a stub of at most 250 um (184.9 um in A,
203.7 um in B and 196.1 um in the derivative, by the clock reports of s51
to s53, as in s46 to s48). The specification (section Spare cells) gives the reasons
for the mix and the rule for using a spare flop, and the integration notes
give the groups.

## Releases

After release 4.2 the testbench cases gained a frame at the end of the
terrain run with cells on one sight line in each of bins 0 to 29 (commit
ba11dca), which a one-line fault in the sweep lane's slope reciprocal table
(bin 5's entry one lower) had passed; the fault
`slope_reciprocal_bin5_low` of each configuration now plants it and must
fail the bench. RTL, netlists and layouts are release 4.2's. One `make
signoff` from a clean checkout of ba11dca with `build/` empty gave `SIGNOFF
PASS` on revisions A and B (s56: 31 checks passed, s57: 32, faults 45 of 45
on each) and `SIGNOFF OPEN` on the derivative (s58: 31 passed, faults 52 of
52, only `logic_power_mw` open at 45.57 mW), every own check passed, and the
final DEFs equal release 4.2's (`runs/s56_s58_verdicts.txt`).

Release 4.2 makes the power recovery after detailed routing hold in every
configuration (commit 8a50d37) on release 4.1's RTL and netlists. Its
record commit is 8a50d37: one `make signoff SIGNOFF_FLAGS=--record` from
a clean checkout of it with `build/` empty gave `SIGNOFF PASS` on
revisions A and B (s51: 30 checks passed, s52: 31) and `SIGNOFF OPEN` on
the derivative (s53), with only the `logic_power_mw` goal open
(45.57 mW), and every own check passed on all three. The final DEFs equal
those of the layouts a38, b24 and k22 that the working tree made before
the run. `eco/base.sha256` holds the checksums of its three layouts, made
by `make base-checksums` in the record checkout, as the base of the next
change in metal. Its packages (`make views` on s51 to s53 in the record checkout) passed
the package check, 51 of 51 items on each, with 0 defects of the Liberty
against sign-off, and `make check-views` passed 109 of 109 for revisions A
and B and 109 of 109 with `REVISION=1K`. Its release commit is 4c65fa2,
tagged `v4.2`: one `make signoff SIGNOFF_PAIRS=base SIGNOFF_FLAGS=--release`
from a clean checkout of it with `build/` empty gave `SIGNOFF PASS` on
revisions A and B (s54: 31 checks passed, s55: 32, record 18 of 18 and
faults 44 of 44 on each), every own check passed, and the final DEFs equal
those of s51 and s52 byte for byte (`runs/s54_s55_release_verdicts.txt`).
The derivative, whose goal is open, was built in that run to the DEF of
s53 but not judged. The record is
[runs/r16_logic_power_1k.rst](runs/r16_logic_power_1k.rst). A top built
for an earlier release must take 4.2's views, since the sizing, and with
it the port timing, changed (integration notes, section Port timing).

Release 4.1 mends `map_data` in reset on revisions A and B and the
derivative (commit 126e844) and lays all three out anew; revision B's
clock trim takes a second extraction and pass (2a0d446). `map_data` is 0
from the cycle after `rst_n` is first sampled low (interface, section
Reset), so it differs from releases 2.0 to 4.0 in those reset cycles (2.0
showed one beat there, 3.0 to 4.0 two) and nowhere else. Its record
commit is 2a0d446: one `make signoff SIGNOFF_FLAGS=--record` from a clean
checkout of it with `build/` empty gave `SIGNOFF PASS` on revisions A and
B (s46: 30 checks passed, s47: 31) and `SIGNOFF OPEN` on the derivative
(s48), with only the `logic_power_mw` goal open (46.20 mW), and every
own check passed on all three. The final DEFs equal those of the layouts
a31, b16 and k9 that the working tree made before the run. Its packages (`make views` on s46 to s48 in
the record checkout) passed the package check, 51 of 51 items on each,
with 0 defects of the Liberty against sign-off, and `make check-views`
passed 109 of 109 for revisions A and B and 109 of 109 with `REVISION=1K`,
which compares the derivative's pins with revision A's package.
`eco/base.sha256` held the checksums of its three layouts at that
release. Its release commit is 7571114, tagged `v4.1`: one `make signoff
SIGNOFF_PAIRS=base SIGNOFF_FLAGS=--release` from a clean checkout of it
with `build/` empty gave `SIGNOFF PASS` on revisions A and B (s49: 31
checks passed, s50: 32, record 18 of 18 and faults 44 of 44 on each),
every own check passed, and the final DEFs equal those of s46 and s47
byte for byte (`runs/s49_s50_release_verdicts.txt`). The derivative, whose
goal is open, was built in that run but not judged, and stays as s48
judged it. The record is
[runs/r15_map_data_reset.rst](runs/r15_map_data_reset.rst). A top built
for an earlier release must take 4.1's views, since the trees, and with
them the insertion delay and port timing, changed (integration notes,
sections Clock and Port timing).

Release 4.0 added the derivative on the 1 KB SRAM beside revisions A and B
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
section on the derivative). `eco/base.sha256` held the derivative's
layout beside A's and B's at that commit.

Release 3.1 is release 3.0's 100 MHz grade at lower power: the same
function, cycle for cycle at every port, in the same outlines with the same
pins, pin order, macro places, power grid and port budgets, with eight
more clock gates and power recovery in the layout. Its record runs are s36
and s37 at 0cf5d58. Its release commit is bbfcb39, tagged `v3.1`: one `make
signoff SIGNOFF_FLAGS=--release` from a clean checkout of it with `build/`
empty gave `SIGNOFF PASS` on both revisions (s38: 31 checks passed, s39: 32, record 18 of 18 and faults 43 of 43 on each), every own check passed, and both final DEFs equal those of s36 and s37 byte for byte. Its packages (`make views` on s36 and s37)
passed the package check, 51 of 51 items on each, and `make check-views`
109 of 109. `eco/base.sha256` at that commit holds the checksums of its
layouts. The record is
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
check-views` 109 of 109. `eco/base.sha256` at that commit holds the
checksums of its layouts, made by `make base-checksums` in the release
checkout. The record is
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

- The derivative's standard cells and clock tree take 45.57 mW on the
  workload (s53), 0.57 mW over the specification's goal, which stays
  pending; revision A on the same RTL takes 44.19 mW (s51). Before the
  `map_data` fix the best layout that passed every other check was k2
  (df45f09, 45.34 mW in q35): the second macro pin and its wire on the 384
  shared write data and address nets give the banks 1.17 mW more logic
  than revision A's. The input hold of release 4.0's layout k8 took about
  0.6 mW off the banks, but its capture registers at the pair channels'
  mouths and the second skew trim grew the clock trunk from 4.19 to
  4.72 mW. Capture-register gating would cover the gap but fails the spare
  leaf rule near the lanes (records r13, r14). Release 4.1's layout took
  the derivative from 45.84 to 46.20 mW, mostly in buffers that the
  timing-driven placement puts in on a rough placement (+0.42 mW), and the
  recovery that holds took it to 45.57 mW in release 4.2. Without those
  placement repairs the derivative took 45.13 mW but revision A 45.65 mW,
  and netlists synthesized with a weight on the workload's power failed the
  flow's spare, skew or setup checks; neither is in the flow (record r16).
- Revision B's register skew is 0.129 ns on sign-off's extraction (s52),
  after two trim passes. In release 4.1 it was 0.148 ns (s47), 0.002 ns
  under the bound, since a trim step of one clock buffer moves many
  registers at once (record r15).
- The derivative's static drop (1.91% on `VPWR`, s53) is about three times
  revision A's (0.67%). It carries twice A's macro load (160 against
  80 mW), and each turned macro is tied by one strap over a vccd1 side and
  one met5 plate over a vssd1 side, where A's macros are crossed by every
  strap over them. That split is reasoned from the layout, not measured
  apart; the drop is within the 3% per rail.
- The derivative's worst spare distance is 94.3 um (`buf_8`) against
  100 um, and its sweep cover took 83.5 um of the flow's 85 um.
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
- The flow's own extraction and sign-off's disagree on setup: revision A
  ends the flow at -0.007 ns where sign-off reads +0.093 ns (a38, s51),
  revision B at +0.000 ns against +0.293 ns (b24, s52). The flow does not
  stop on setup, so only sign-off judges it.
- The reset into the banks' macro block and clock gate enable stays on
  `rst_n` for the post-reset clear. Its gate clocks arrive about 1.7 ns
  before the registers', and power recovery had taken this path to
  +0.004 ns before the port cells were kept out of it (q21).
- Setup margins are +0.093 ns (A), +0.293 ns (B) and +0.019 ns (the
  derivative) at ss (s51 to s53). The derivative's is thin: its recovery
  sizes paths down to 0.1 ns on the router's extraction, and its worst
  path on sign-off's extraction has 0.019 ns left.
- The power recovery holds at 0.05 ns in revision A, 0.2 ns in revision B
  and 0.1 ns in the derivative (s51 to s53). At 0.05 ns it took itself
  back in revision B and the derivative, whose worst path then ended about
  0.03 ns under the margin, so revision B gains nothing from release 4.2.
  Recovery on the global routes reached 43.91 mW in B of 3.1 but went by
  estimates 0.9 ns better than the extraction (q22).
- The SRAM capture registers (1.0 mW), the lane copies (0.5 mW) and the
  stored sweep values (0.25 mW) stay ungated, as the clock leaves of the
  sweep spare flops; with them gated the spare cover and stub rules failed
  (record r12).
- The routed clock repair can move a leaf driver away from its spare flops;
  the ECO stage moves such a flop to another leaf (three in revision A of
  3.1, none in 4.1 or 4.2).
- The power recovery step of the router checks its result against its own
  margin and may discard it whole. The flow then tries the next margin, and
  where none holds the sizing stays as the setup repair left it.
- The ECO stage's clock trunk check takes every cell of a clock-buffer
  type. A data buffer of that type with an input slew over 0.45 ns, which
  a netlist synthesized with a weight on power had, stops the flow, since
  its driver is no tree buffer (record r16). No committed layout has one,
  and the check is unchanged.
- Spare flop clock stubs may reach the bound of 250 um, and spare flops may
  hang on leaves of four ordinary flops (six through release 2.0).
- The two-lane build is not built (LANES = 4 only), so design review row 7
  has no test.
- Entries 30 and 31 of the sweep lane's slope reciprocal table: a copy with
  either one lowered by one passes every testbench run (q55), where the
  other 30 entries now fail the terrain run. By reasoning, not by a proof,
  no output can show them: bin 30's only later bin is the sector's last,
  which never becomes the steepest, and bin 31's key is never compared
  (verification notes, section Slope reciprocal table).
- Lane 2's last-cell marker stuck at 0 keeps that lane's clock gate open;
  the bench can't see it (mutant survivor), `make gate-check` catches it on
  the RTL and the netlist. The lane reset faults, too, are seen only by the
  lane gate check. In s47, s49 to s52 and s54 to s56 control mutant 95 (lane
  3's marker without reset) survived as well, where s46 proved it
  equivalent; the design and the bench are the same in all these runs.
- Every SRAM figure is an estimate (typical-only view, derates 1.73 and
  0.65, inputs beyond the tables' 0.04 ns).
- The LEF abstract shows each met5 strap as a pin along its whole length,
  while the block was analysed only as fed at the strap ends.
- Hold margin is +0.106 ns (A), +0.112 ns (B) and +0.116 ns (the
  derivative) at ff (s51 to s53), set by scan data hops.
- The CI flow stops at global placement, before the spares are placed and
  chained, so its equivalence check runs on a netlist without them. The
  sign-off runs' equivalence check covers the final netlist.
- A spare flop captures a tied 0, so scan shifts through it but tests none
  of its data path.
- The two status events can't come in one cycle at the ports, so the
  testbench holds both flags high together instead.
- From a clean checkout the sign-off command finds no locked limits beside
  the repository and reports its lock check not applicable (s36 to s58);
  `signoff run --only lock` in a working tree with the limits beside it
  passed 3 of 3 on each configuration (q29, release 3.1; q33 and, with the
  derivative's own limits, q36 on all three configurations of release
  4.0; q43 on all three of release 4.1; q53 on all three of release 4.2;
  q56 on all three after the terrain run's new frame).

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
