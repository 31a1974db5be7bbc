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

**Status:** revision A is signed off: the whole run s4 of the sign-off
command on the layout of run a6 (commit 5433a52) ended `SIGNOFF PASS`, and
the project's own checks (`check_floorplan`, `clock_report`, scan shift and
four-state simulations) pass on it. Revision B (`runs/layout_b.png`) is
signed off too: its whole run s5 with its own configuration,
`signoff/jongsong_dem_b.toml`, which holds it to revision A's netlist, chains,
pins and macros, ended `SIGNOFF PASS`, and the own checks pass on it. Runs
are listed in [runs/README.rst](runs/README.rst). The picture is made by
`make image` from the final layout of run a6.

## Targets and results

Figures of revision A, run a6 (flow of commit b61e86a), judged by sign-off
run s4, unless the row says otherwise. Clock skew at the registers is 0.160 ns
and insertion delay 3.93 ns (s4); power on the workload is 133 mW, of which
97 mW are the SRAMs. Revision B is in the last column.

| target | specification | revision A | revision B (run b2, judged by s5) |
|---|---|---|---|
| functional clock, ss_100C_1v60, 5% OCV, 0.375 ns setup uncertainty | 12.5 ns, setup slack >= 0 | setup +0.517 ns (s4) | setup +0.390 ns (s5) |
| hold at ff_n40C_1v95, 0.05 ns uncertainty | slack >= 0 | hold +0.115 ns (s4) | hold +0.099 ns (s5) |
| scan shift on `scan_clk` | 25 MHz | shift setup +17.41 ns, hold +0.115 ns (s4) | shift setup +16.66 ns, hold +0.099 ns (s5) |
| scan chains | 8, lengths within 5% | 8 chains of 612 (7) and 611 | the same chains |
| clock gates on the grid banks and sweep lanes | present | 8 bank gates, 4 lane gates | the same |
| west input delay | 5.0 ns | in every mode's constraints | the same |
| east and north output delay | 6.25 ns, 5.6 ns | in every mode's constraints | the same |
| latency, frame end to first map beat | at most 28 cycles | 27 cycles (testbench, workload run) | same netlist |
| throughput | 1 point per cycle | 1000 points per 1,000 cycles | same netlist |
| sweep of one grid with 4 lanes | 512 cycles | 512 cycles | same netlist |
| outline | about 2:1 at 42% (A), 47% (B) | core 3620.66 x 1808.80 um, 42.04% placed, 42.35% routed | core 3620.66 x 1607.52 um, 47.03% placed, 47.44% routed |
| layers | signals met1 to met4, met5 power only | routed so; `check_floorplan` and sign-off | the same |
| static IR drop, SRAMs at 10 mW | within 3% per rail | 11.3 mV, 0.63%, fed at the met5 strap ends (s4i) | 11.3 mV, 0.63% (s5i) |
| size | about 35,000 cells | 33,258 logic cells after synthesis | same netlist |

## Building

The tools are named in [tools/README.rst](tools/README.rst): synthesis, place
and route, simulation and equivalence each run through the make include in
`tools/`. OpenROAD, KLayout, Verilator and Yosys come from the machine, and
the sign-off command `signoff` is needed for every check. The sky130A PDK is
expected in `$PDK_ROOT` (default `/opt/pdk`) and the flow's platform files in
`$FLOW_HOME` (default `/opt/orfs/flow`).

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, testbench with coverage and mutants, flow through global placement with the floorplan and scan checks, equivalence of that netlist with the RTL, early sign-off of the constraints and taps |
| `make synth` | synthesis into `build/synth/` |
| `make finish` | every layout stage into `build/jongsong_dem/` (revision B: `REVISION=B`) |
| `make signoff` | the whole block from a clean checkout to GDS, then the sign-off command and the project's own checks |

`build/` may be a link to a cache folder. Every stage is redone when the
content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the design, one module per file |
| `tb/` | the testbench and the simulation model of the SRAM |
| `model/` | the reference model and the case generator |
| `tests/` | generated cases and the model's self-test |
| `constraints/` | SDC of the modes `func`, `shift` and `capture` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and finishing scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | run table, run records and layout pictures |
| `tools/` | the tool include, synthesis script and tool notes |
