Integration notes
=================

jongsong_dem is one flat hard block. It sits with the stereo correlator
abutting its west edge and the path planner's map buffer east of it across a
channel. Housekeeping takes the status pins on the north edge, and clock,
reset and scan come from the south. Two revisions share one netlist and one
set of scan chains: revision A uses the full outline, and revision B gives a
full-width strip along the north edge to the visual-odometry block.
A derivative on the 1 KB SRAM (jongsong_dem-1k) keeps revision A's outline
and pins with a layout of its own (section 1 KB derivative).

These notes hold what the hand-off package does not show by itself. Figures
name the run that made them. Release 4.2's layouts are judged in s51
(revision A), s52 (revision B) and s53 (the derivative), the record runs of
one ``make signoff`` from a clean checkout of 8a50d37 (README, section
Releases). The packages behind the tables are ``make views`` on s51 to
s53.

Outline
-------

The outline is sized at 42% utilization (standard cells, taps and macros over
the core area) and an aspect of 2:1. The eight SRAMs take 8 x 683.1 x
416.54 um = 2.276 mm2. The outline was frozen at RTL freeze from the areas
of the placed layout (specification, section RTL freeze).

===========================  ======================  ======================
item                         revision A              revision B
===========================  ======================  ======================
die (um)                     3640.90 x 1830.56       3640.90 x 1629.28
core (um)                    3620.66 x 1808.80       3620.66 x 1607.52
north strip (um)             held free, 201.28       ceded
utilization, routed          42.61% (s51)            47.83% (s52)
===========================  ======================  ======================

The strip height is the height at which revision B's own cells, taps and
macros reach 47%, rounded up to whole rows (2.72 um). Taps in the strip leave
with it, so the strip is not 42/47 of the height.

Macro field
-----------

The SRAMs stand in two rows of four. Bank k of buffer 0 is in the south row
and bank k of buffer 1 in the north row, both in column k from the west. The
south row is in R0 and the north row in MX, so both rows face ``dout1`` into
the central channel, where the lanes, the accumulator and the egress are
placed. Port 0's data, mask and the two low address bits face the outer
channels. Port 0's upper address bits, chip select, write enable and clock
sit on each macro's west edge, and port 1's address bits 2 to 6 and chip
select on its east edge.

==========================  ==========
channel                     width (um)
==========================  ==========
between columns             80.04
central (between rows)      397.66
west band                   419.98
east band                   228.16
outer south                 187.48
outer north                 189.30
==========================  ==========

No macro and no west, east or south pin lies in the north strip, so revision
B keeps every macro and those pins where they are.

Pins
----

=====================================  =====  =====  ==============================================
pins                                   edge   layer  placement
=====================================  =====  =====  ==============================================
``pt_valid``, ``pt_data``              west   met3   centred on the macro field's height
``map_valid``, ``map_data``            east   met3   centred on the macro field's height
``stat_*``                             north  met2   west to east in port order, kept in revision B
``clk``, ``scan_clk``                  south  met2   at the centre of the edge
``rst_n``, ``test_mode``, ``scan_en``  south  met2   beside the clocks
``scan_in[i]``, ``scan_out[i]``        south  met2   under the band of chain i
=====================================  =====  =====  ==============================================

The pin-order file of the package gives every pin's edge, layer and centre.

Hand-off package
----------------

``make views`` writes a revision's package into ``build/jongsong_dem/views``
(revision B: ``REVISION=B``, ``build/jongsong_dem_b/views``) from the routed
layout and from the sign-off run that judged it. It stops if the layout is
not the one that the run judged. ``make check-views`` checks that both
packages are complete and that their pins agree as stated under Revision B.

==================================  =============================================================
file                                contents
==================================  =============================================================
``jongsong_dem.gds``                layout, with every top-level pin shape also on datatype 20
``jongsong_dem.lef``                abstract: met1 to met4 obstructed, met5 holds the supply pins
``jongsong_dem.v``, ``_pg.v``       netlist without and with supplies
``jongsong_dem_CORNER.lib``         timing model of the functional mode, late clock-to-output
``jongsong_dem_CORNER_early.lib``   the same with the early clock-to-output, for hold
``jongsong_dem_CORNER.spef``        parasitics, one per corner
``jongsong_dem_MODE.sdc``           constraints of ``func``, ``shift`` and ``capture``
``jongsong_dem.pins``               pin order
``jongsong_dem.scan``               scan chains as traced in the netlist
``jongsong_dem_timing.rpt``         setup and hold WNS and TNS per mode and corner
``jongsong_dem_worst_paths.rpt``    worst paths per class
``jongsong_dem_ir.rpt``, ``.png``   IR drop per supply net, drop map and feed points
``jongsong_dem_liberty_check.rpt``  the Liberty's port arcs against sign-off's timing
==================================  =============================================================

The corners are ss_100C_1v60 (maximum RC), tt_025C_1v80 (nominal RC) and
ff_n40C_1v95 (minimum RC). The SPEF is extracted with the kit's rules and cut
resistances, as sign-off extracts, and equals sign-off's own.

Clock
-----

``clk`` and ``scan_clk`` meet in one mux at the root, so both see the same
tree. The insertion delay below counts from the ``clk`` pin to the register
clock pins, with the 5% on-chip variation, from the release 4.2 packages
(``make views`` on the layouts and sign-off runs s51 and s52 of the record
commit). The earliest and latest
rising arrivals are the Liberty's ``min_clock_tree_path`` and
``max_clock_tree_path``, which the package check holds to sign-off's; the
mean is sign-off's own figure, which includes the driving cell that the
constraints put on ``clk`` (``clkbuf_8``). Insertion is reported, not
bounded.

========  ================================  ================================
corner    revision A, ns                    revision B, ns
          earliest / mean / latest          earliest / mean / latest
========  ================================  ================================
ss        4.497 / 4.844 / 5.376             4.218 / 4.525 / 4.901
tt        2.461 / 2.661 / 2.936             2.306 / 2.478 / 2.669
ff        1.632 / 1.770 / 1.942             1.519 / 1.633 / 1.744
========  ================================  ================================

Against release 4.1 (s46, s47) sign-off's mean at ss rose by 0.10 ns in
revision A (4.745 to 4.848 ns) and fell by 0.17 ns in revision B (4.697 to
4.528 ns). The trees are built alike, but the trim after routing sizes
their buffers anew on the new sizing of the data paths (README, section
Releases). The tree is built from ``clkbuf_4`` and up
since release 3.1 (specification, section Clock tree). The top must take
each revision's own views, and a top built for an earlier release must be
balanced again.

Skew at the registers is 0.137 ns in revision A (s51) and 0.129 ns in
revision B (s52), against 0.135 and 0.148 ns in release 4.1. It is the
spread of the rising ``clk`` arrival over the 5,093 register clock pins at
ss on sign-off's extraction, the SRAM pins aside, as ``make clock-stages``
reports it. Each spare flop hangs on an ungated leaf that it shares with
ordinary flops.

Clock gates
~~~~~~~~~~~

Twenty gates (``sdlclkp_4``, test enable on ``test_mode``) stand in the
tree, every one opened by ``test_mode``:

==================================================  ==========================================
gates                                               registers or pins behind them
==================================================  ==========================================
``u_bank_B_K.u_gate``                               the SRAM clock pins of bank B_K
``u_lane_gate_K``                                   lane K, about 740 flops
``u_config.u_shadow_gate``, ``u_active_gate``       224 and 192 configuration registers
                                                    (release 3.1)
``u_rotate.g_stage_gate[0..2].u_gate``              336, 105 and 61 rotation registers (3.1)
``u_bin.g_stage_gate[0..2].u_gate``                 73, 73 and 61 binning registers (3.1)
==================================================  ==========================================

No port sees a gated clock. A top that traces the clock through the block's
netlist must treat each gate output as a generated clock of ``clk``, as the
block's own constraints do.

Timing views
------------

Each corner's Liberty comes from sessions with only that corner's library
loaded. Written with a second corner loaded, the model would take the slow
corner's clock-to-output at every corner and hide hold misses at the top. The
model is written without driving cells, whose delay the timing model would
count into every arc. Each input keeps the slew that its specified driver
gives (``buf_2``, ``clkbuf_8`` on the clocks), so the setup and hold figures
are those of a driver of that strength.

The timing model leaves out the derates, so the script replaces its figures
with ones that carry the block's own on-chip variation and SRAM derates:

- setup and hold on each input, measured against the ``clk`` pin with late
  data and early clock (setup) or early data and late clock (hold),
- clock-to-output tables scaled to the late figure at the constrained load
  (30 fF east, 10 fF north and scan),
- the clock tree's latest and earliest arrival.

A Liberty arc holds one clock-to-output figure. The main view carries the
late one, for the top's setup checks, and the early view
(``jongsong_dem_CORNER_early.lib``) the early one, for the top's hold checks
against ``map_*``, ``stat_*`` and ``scan_out``. The two views differ in
nothing else. In OpenSTA the top reads them as the maximum and minimum
library of each corner (``read_liberty -max`` and ``read_liberty -min``).
Both views already carry the block's variation, so the top must not derate
the block's instance again.

The Liberty covers the functional mode. Shift and capture are timed with the
netlist, the SPEF and the mode's SDC.

Port timing
-----------

Budgets count from the mean clock arrival at the registers. The west,
east and north budgets are the specification's, and stay in ns at the
100 MHz of release 3.0. The south budgets are ours:

============  ================  ======================  ======================
port          budget            left inside at 10 ns    left inside at 12.5 ns
============  ================  ======================  ======================
``pt_*``      5.0 ns, input     5.0 ns                  7.5 ns
``map_*``     6.25 ns, output   3.75 ns                 6.25 ns
``stat_*``    5.6 ns, output    4.4 ns                  6.9 ns
``rst_n``     5.0 ns, input     5.0 ns                  7.5 ns
============  ================  ======================  ======================

- ``rst_n`` keeps the 5.0 ns that it had through release 2.0, where it was
  written as 40% of the 12.5 ns period. It is now written in ns in every
  mode. The 5.0 ns left inside cover a buffer tree to the ingress, egress,
  status, rotation, binning and grid control units and the banks. The
  lanes, the accumulator and the configuration unit take their reset from
  registers one cycle behind ``rst_n`` (specification, section Reset), so
  their 4,400 or so flops are not on the tree from the pin.
- ``scan_in``, ``scan_en`` and ``scan_out`` get half of the 40 ns scan period
  each way. Inside the block a scan input reaches the first flop of its chain
  and a scan output leaves the last flop, with no logic between.

The clock ports are taken as driven by a ``clkbuf_8`` and the other inputs by
a ``buf_2``.

Against the ``clk`` pin the ports need the figures below. Each is the worst
port of its group in ns, from the release 4.2 package of each revision
(``make views`` on s51 and s52) and its comparison with sign-off's own
timing of the same layout, database and parasitics. In every row the
Liberty equals sign-off within 1 ps, and no arc is kinder than sign-off
(``jongsong_dem_liberty_check.rpt``, 0 defects on each). The early
clock-to-output comes from the early view. A negative setup means that data
may arrive after the clock edge at the pin. Against release 4.1 the figures
move with the trees: in revision A, whose mean insertion rose by 0.10 ns,
setup falls and hold and clock-to-output rise; in revision B, whose mean
fell by 0.17 ns, the other way round.

======================================  ======  ======  ======  ======  ======  ======
check                                   A ss    A tt    A ff    B ss    B tt    B ff
======================================  ======  ======  ======  ======  ======  ======
``pt_*`` setup                          -2.220  -1.343  -0.910  -2.174  -1.261  -0.824
``pt_*`` hold                            4.009   2.234   1.508   3.659   2.056   1.369
``rst_n`` setup                         -0.587  -0.377  -0.230  -0.525  -0.267  -0.111
``rst_n`` hold                           3.844   2.071   1.399   3.714   2.041   1.340
``map_*`` clock-to-output, late          7.486   4.066   2.674   7.400   3.990   2.597
``map_*`` clock-to-output, early         5.492   3.009   1.993   5.231   2.848   1.870
``stat_*`` clock-to-output, late         7.140   3.861   2.536   6.847   3.710   2.434
``stat_*`` clock-to-output, early        5.929   3.254   2.161   5.517   3.009   1.980
======================================  ======  ======  ======  ======  ======  ======

Before the present view scripts, the same comparison failed on every port
arc of the layouts of s4 and s5: at ss the Liberty was kinder by up to
0.20 ns on west setup, 0.36 ns on west hold, 0.34 ns on reset and 0.39 ns on
clock-to-output. The timing model had left out the derates, the extraction
had given the vias no resistance (the platform's technology LEF has none),
and the data inputs' driving cells were counted into the arcs. A single view
also gave the top the late clock-to-output for its hold checks, 0.68 ns
later than sign-off's early figure at ss.

Supply and IR drop
------------------

The block's supplies are ``VPWR`` and ``VGND``. Each SRAM's ``vccd1`` and
``vssd1`` are tied to them. met1 carries the cell rails, met4 vertical straps
(1.6 um at a 54.28 um pitch per pair) cover the standard-cell areas and stop
at the macro halos, and met5 horizontal straps (3.2 um at a 54.4 um pitch per
pair) cross the whole core and drop onto the vertical sides of each SRAM's
supply ring. met5 carries nothing but power, so the chip can route over the
block on met5 only where it joins these straps.

The chip grid must feed every met5 strap at both ends, at the west and the
east die edge. Revision A has 33 ``VPWR`` and 34 ``VGND`` straps, revision B
29 and 30. The feed points are listed in ``signoff/jongsong_dem.sources.toml``
and ``signoff/jongsong_dem_b.sources.toml`` (0.8 um inside the die edge, on
each strap's centre line) and in the package's IR report. The abstract shows
each strap as a pin along its whole length, but the block has been analysed
only as fed at the ends.

==========  ==============================  ==============================  ==========================
net         revision A (s51)                revision B (s52)                release 4.1 (s46, s47)
==========  ==============================  ==============================  ==========================
``VPWR``    12.06 mV, 0.67%                 12.11 mV, 0.67%                 12.08 mV, 12.11 mV
``VGND``    10.37 mV, 0.58%                 10.48 mV, 0.58%                 10.39 mV, 10.48 mV
==========  ==============================  ==============================  ==========================

The analysis is static at 1.8 V with ideal supplies at the feed points, each
SRAM at 10 mW as the specification states and the cells at the activity of
the testbench's workload run. The worst point is the centre of an SRAM in
the second column from the west. The drop
adds to the chip grid's own drop up to the strap ends, which leaves the
chip at least 2.32% of the specification's 3% per rail. Sign-off runs before s6 fed each strap along
its whole pin and read 1.54 mV (0.085%). ``make views IR_RUN=DIR`` takes the
IR drop from another run of the same layout.

Estimates
---------

The SRAMs have only a typical timing view. Their delays carry a late derate
of 1.73 and an early derate of 0.65 (specification, section Clocking), so
every figure through an SRAM is an estimate: the internal paths into and out
of the macros, and the slack of the worst paths that end at or start from
them. No port path passes through an SRAM, so the port figures above and the
clock tree's rest on the standard cells' views alone. The SRAMs' 10 mW each
in the IR analysis is the specification's figure, not a measurement.

Scan
----

Every flop, the 96 spare flops included, is on one of 8 chains. Chain i
runs from ``scan_in[i]`` to ``scan_out[i]``:

=====  =====  ===========
chain  flops  spare flops
=====  =====  ===========
0      627    2
1      633    8
2      636    11
3      639    14
4      640    15
5      640    16
6      640    16
7      638    14
=====  =====  ===========

The chains are numbered west to east, and each chain's pins sit under its
band. No link inverts the data. The package's ``jongsong_dem.scan`` lists
each chain's flops in shift order from ``scan_in``, traced in the netlist.
Revision B has the same chains, flop for flop (both packages of s51 and
s52, as of s46 and s47 in release 4.1). Release 3.1's chains held 629 to 640 flops and release 3.0's 631 to
640 flops with 94 spare flops; release 3.1 added the configuration unit's
local reset and two spare flops.
Release 2.0's chains held 617 to 627 flops. In release 1.x the chains
held 612 flops (chains 0 to 6) and 611 (chain 7), without the spare flops.

=============  =============  ===========  ====================================
mode           ``test_mode``  ``scan_en``  clock
=============  =============  ===========  ====================================
functional     0              0            ``clk``
shift          1              1            ``scan_clk``, 25 MHz
capture        1              0            ``scan_clk``
=============  =============  ===========  ====================================

``test_mode`` high selects ``scan_clk`` at the root mux, opens every clock
gate and deselects the SRAMs. In functional use both must be tied low.
``scan_en`` reaches the flops through a buffer tree and has half the scan
period as its budget, like the scan data. The capture mode's constraints
leave ``scan_en`` free, so that its tree is timed against ``scan_clk`` for
setup and hold at every scan enable pin. The tester must hold it low through
the capture edge within that budget. A spare flop captures 0 in the capture
mode, since its ``D`` is tied low.

Spare cells
-----------

The base layers carry 624 spare cells for a change in metal only, in 48
clusters of 13. Every cluster holds the same mix:

==============================  =====
cell                            count
==============================  =====
``sky130_fd_sc_hd__sdfxtp_1``   96
``nand2_2``                     96
``nor2_2``                      48
``a21oi_2``, ``o21ai_2``        48 each
``inv_2``, ``inv_4``            48 each
``buf_2``, ``buf_8``            48 each
``mux2_2``                      48
``conb_1``                      48
==============================  =====

=============================  ========  =======  =============================================
group                          clusters  spares   where
=============================  ========  =======  =============================================
projection                     6         78       west band, among the ungated ingress and tag
                                                  registers
accumulator and grid control   5         65       central channel between columns 0 and 2
sweep                          37        481      central channel, over the lanes' window,
                                                  decision and output registers, the egress and
                                                  the status unit
=============================  ========  =======  =============================================

Every register of the lanes' window, decision and output stages, of the
egress and of the status unit lies within 100 um of a free spare of each
core kind (``nand2_2``, ``nor2_2``, ``a21oi_2``, ``o21ai_2``, an inverter,
``buf_8`` and ``sdfxtp_1``), on both layouts. The worst distances, by the
spare reports of the release 4.2 packages (s51, s52), as in release 4.1,
are:

==========  ==========  ==========  ==================
core kind   A (um)      B (um)      3.1, A / B (um)
==========  ==========  ==========  ==================
nand2       76.3        79.3        81.8 / 77.2
nor2        86.5        83.2        89.3 / 84.2
a21oi       82.1        83.9        91.7 / 81.8
o21ai       77.3        77.3        83.6 / 77.1
inverter    73.6        74.6        79.6 / 74.3
buf_8       88.8        80.7        92.1 / 85.7
sdfxtp      83.9        81.1        84.8 / 77.3
==========  ==========  ==========  ==================

Both revisions hold the same spares under the same names
(``spare_GROUP_CLUSTER_CELL_COPY``), each placed by its own layout, since no
cluster reaches the north strip. The package's ``jongsong_dem_spares.rpt``
lists every spare with its cell and position, each cluster's centre, the
distances by kind and each spare flop's clock leaf. Inputs are tied low by
one ``conb_1`` per cluster (``tie_spare_GROUP_CLUSTER``, net
``tie_spare_GROUP_CLUSTER_low``) and outputs are open. A change disconnects
the inputs that it uses from that net.

The spare flops are on the scan chains and are clocked from ungated leaves
of ``clk`` that ordinary flops share. A change that uses one cuts its ``D``
from the tie and joins it to the new logic, and may load its ``Q`` beside
the next scan input, so the chains stay as they are. Its clock is never
gated, so a value that must hold while a lane is idle takes its hold through
a ``mux2_2``.

Change in metal only
--------------------

The flow keeps a stage for a functional change in metal only, and it runs in
``make signoff`` when ``eco/`` holds a plan (``eco/layout_a.eco``,
``eco/layout_b.eco``). The base layouts are built from the unchanged RTL and
scripts and held to the checksums of their release commit
(``eco/base.sha256``, ``make base-checksum``; GDS dates zeroed). ``make
metal-eco`` applies a plan, routes only the touched nets with every other
net held as fixed wiring, cures antennas with metal bridges alone, splices
the new wiring into the base DEF, then checks, extracts and streams it out.
``make mask-diff`` and ``make clock-wiring`` compare the GDS layers and the
clock nets' wiring with the base. Release 1.2 was such a change on the
layouts of release 1.1, and its patches, plans and configurations stay at
its commit (0ba51a7, tag ``v1.2``), the last at which these scripts ran.
Release 2.0 holds the 1.2 function in its RTL. Release 4.2's layouts need
no change in metal, and ``eco/base.sha256`` holds their checksums as the
base of the next one.

Reset
-----

``rst_n`` is synchronous to ``clk``, active low, and must stay low for at
least 4 cycles (Interface, section Reset). It comes from the chip's
reset synchronizer with the budget above, 5.0 ns at 100 MHz as at 80 MHz.
After it rises the block clears both grid buffers in 512 cycles, and the
west port takes nothing until the clear ends. Inside, the lanes, the
accumulator and the configuration unit leave reset one cycle after the
rest, which no port shows: ``map_valid``, ``map_data`` and the status
outputs are 0 from the cycle after ``rst_n`` is first sampled low. Releases
2.0 to 4.0 showed map beats on ``map_data`` in those cycles.

Revision B
----------

Revision B is the same netlist and the same scan chains placed and routed
again in the outline without the north strip. West, east and south pins and
all macros keep their positions. The north pins keep their order, layer and
x positions and move down with the north edge, 201.28 um lower.

===================  =============  ============  ============
pin                  x (um)         y, A (um)     y, B (um)
===================  =============  ============  ============
``stat_frame_done``  1811.25        1829.56       1628.28
``stat_overrun``     1820.45        1829.56       1628.28
``stat_cfg_error``   1829.65        1829.56       1628.28
===================  =============  ============  ============

Placement, sizing, buffering, the clock tree and routing are redone, so
revision B has its own timing views. Its mean insertion at ss is about
0.32 ns shorter than revision A's (see Clock), its worst setup slack is
+0.293 ns at ss against +0.093 ns in revision A (s52, s51), and its port
figures differ from revision A's by up to 0.22 ns (``pt_*`` setup at ss;
see Port timing). Its met5 grid has four straps fewer per net.

1 KB derivative
---------------

The derivative jongsong_dem-1k stands in for revision A in a chip whose
memory list holds only ``sky130_sram_1kbyte_1rw1r_32x256_8``. Its top module,
ports, pins, pin order, outline and port budgets are revision A's, and its
functional ports show the same values in every cycle (Interface, section
1 KB derivative). Its netlist, macros, floorplan, clock tree, scan chains
and extraction are its own, so its insertion delay, Liberty port arcs and
SPEF differ from revision A's even though the pins don't. A top must take
the derivative's own package, which ``make REVISION=1K views`` writes into
``build/jongsong_dem_1k/views`` under the same file names as revision A's.
Neither revision A's Liberty nor its SPEF may stand in for it.

The derivative's layout is judged in its record run of ``make signoff``
(s53 at 8a50d37), whose figures the tables below give, beside revision A's
of the same run (s51).

Memory organisation
~~~~~~~~~~~~~~~~~~~

Each bank holds its 512 words in two macros, selected by bank address
bit 8, sixteen macros in all:

========================  ==============  ===================  =================
instance                  macro address   bank address         sectors of bank
========================  ==============  ===================  =================
``u_bank_B_K.u_sram_lo``  0 to 255        0 to 255             0 to 7
``u_bank_B_K.u_sram_hi``  0 to 255        256 to 511           8 to 15
========================  ==============  ===================  =================

The macros are turned a quarter (397.5 um wide, 479.78 um high) and stand in
two rows of eight, buffer 0 in the south row and buffer 1 in the north row.
Bank k takes columns 2k (low half) and 2k+1 (high half), and the two macros
of a bank face each other with their read ports across a pair channel. The
columns' x positions are those of the specification (section Floorplan of
the 1 KB derivative). Utilization is 54.61% (s53), of which the macros take
46.6%.

==========================  ===================  ============================
channel                     revision A (um)      derivative (um)
==========================  ===================  ============================
between macros of a bank    -                    40 (pair channel)
between banks               80.04                60
west end                    419.98 (west band)   50.33
east end                    228.16 (east band)   50.33
central (between rows)      397.66               608.22
outer south                 187.48               110.65
outer north                 189.30               130.37
==========================  ===================  ============================

The rows sit at y 121.53 um (south) and 1209.53 um (north). The west and east
pins (y 683 to 944 um) open into the central channel, which holds the
projection at its west end and the lanes under their pairs.

Supply and grid load
~~~~~~~~~~~~~~~~~~~~

The derivative has revision A's met1 rails, met4 straps in the cell areas
and met5 straps (33 ``VPWR`` and 34 ``VGND``), fed at both ends at the same
points (``signoff/jongsong_dem_1k.sources.toml``). The turned macros' met4
ring sides run east-west, so the straps don't cross them. Each macro's
north vccd1 side lies under a ``VPWR`` strap, and its south vssd1 side is
tied by a met5 ``VGND`` plate over the macro's full width, 12.19 um high,
that reaches into the next ``VGND`` strap. The chip can't route met5 over
these plates any more than over the straps.

The static drop is judged with each of the sixteen SRAMs at 10 mW, 160 mW
of macro load against revision A's 80 mW. The grid carries the sixteen
macros' 160 mW beside the cells' 45.6 mW and the Liberty figures of the
macros' own pins (15.1 mW), which sign-off counts as macro power on the
workload:

==========  ==============================  ==============================
net         revision A (s51)                derivative (s53)
==========  ==============================  ==============================
``VPWR``    12.06 mV, 0.67%                 34.45 mV, 1.91%
``VGND``    10.37 mV, 0.58%                 24.33 mV, 1.35%
==========  ==============================  ==============================

The analysis is sign-off's, static at 1.8 V with ideal supplies at the same
feed points as revision A's, the cells at the activity of the testbench's
workload run. The worst ``VPWR`` point is the centre of
``u_bank_1_1.u_sram_hi`` (north row, fourth macro from the west), the worst
``VGND`` point that of ``u_bank_0_2.u_sram_lo`` (south row): the middle
macros lie farthest from the feed points at both die edges, and each takes
its supply from one strap over its vccd1 side and one met5 plate over its
vssd1 side, where revision A's macros are crossed by every strap over them
(a reading of the layout, not a measurement). The
drop adds to the chip grid's own drop up to the strap ends, which leaves
the chip at least 1.08% of the specification's 3% per rail. The package
holds the IR report and its picture (``jongsong_dem_ir.rpt``,
``jongsong_dem_ir.png``).

Power on the workload at 100 MHz (sign-off, tt_025C_1v80, s51 and s53):

==========================================  ==============  ==============
class, mW                                   revision A      derivative
                                            (s51)           (s53)
==========================================  ==============  ==============
SRAMs, 10 mW each and their Liberty pins    101.44          175.10
clock tree                                  10.66           11.43
registers                                   16.09           16.13
logic                                       17.44           18.02
total                                       145.63          220.67
``logic_power_mw`` (all but the SRAMs)      44.19           45.57
==========================================  ==============  ==============

Leakage (0.14 and 0.15 mW) is inside the classes. The derivative's
standard cells and clock tree miss the specification's 45.0 mW (README,
Open items).

The 10 mW a macro is the specification's figure, not a measurement, and the
1 KB macro has only a typical view, so every figure through it is an
estimate, as for revision A.

Clock insertion and gates
~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative has its own tree, built and trimmed as revision A's. Since
the ports are timed against the mean insertion, its port figures move with
it. Revision A's figures are those of the release 4.2 package (s51), taken
as in section Clock. The derivative's come from its own package of the
record run (s53).

========  ================================  ================================
corner    revision A (s51), ns              derivative (s53), ns
          earliest / mean / latest          earliest / mean / latest
========  ================================  ================================
ss        4.497 / 4.844 / 5.376             4.716 / 5.058 / 5.522
tt        2.461 / 2.661 / 2.936             2.591 / 2.781 / 3.033
ff        1.632 / 1.770 / 1.942             1.710 / 1.839 / 1.991
========  ================================  ================================

The derivative has 28 gates (``sdlclkp_4``, test enable on ``test_mode``):
the sixteen macro gates ``u_bank_B_K.u_gate_lo`` and ``u_gate_hi``, each on
one macro's clock pins, in place of the eight bank gates, and revision A's
four lane gates and eight power gates. The capture registers and read
selects are on ungated leaves.

Port timing of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets are revision A's (section Port timing). The figures are the
worst port of each group against the ``clk`` pin, at ss, tt and ff, as in
section Port timing. Revision A's are those of s51. The derivative's come
from its package of the record run and the package's comparison with
sign-off's timing (``jongsong_dem_liberty_check.rpt``).

======================================  ======  ======  ======  ========================
check                                   A ss    A tt    A ff    derivative (s53)
======================================  ======  ======  ======  ========================
``pt_*`` setup                          -2.220  -1.343  -0.910  -2.545 / -1.577 / -1.073
``pt_*`` hold                            4.009   2.234   1.508  4.192 / 2.320 / 1.542
``rst_n`` setup                         -0.587  -0.377  -0.230  -0.801 / -0.358 / -0.175
``rst_n`` hold                           3.844   2.071   1.399  3.857 / 2.147 / 1.423
``map_*`` clock-to-output, late          7.486   4.066   2.674  7.817 / 4.250 / 2.777
``map_*`` clock-to-output, early         5.492   3.009   1.993  5.949 / 3.253 / 2.140
``stat_*`` clock-to-output, late         7.140   3.861   2.536  7.160 / 3.916 / 2.581
``stat_*`` clock-to-output, early        5.929   3.254   2.161  6.241 / 3.405 / 2.245
======================================  ======  ======  ======  ========================

A top built around revision A must be timed and balanced again with the
derivative's views.

Scan and spares
~~~~~~~~~~~~~~~

The derivative's chains are its own: the same 8 chains and pins, with the
eight read select flops among the flops, held to lengths within 5% of
each other. Its spare clusters follow the same rules on its own floorplan. The
package's ``jongsong_dem.scan`` and ``jongsong_dem_spares.rpt`` list them.
In s53 the 8 chains hold 630 to 641 flops, the 96 spare flops among them,
and the worst distance from a listed register to a free spare of a core
kind is 94.3 um (``buf_8``) against 100 um.
