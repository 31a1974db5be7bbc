Integration notes
=================

jongsong_dem is one flat hard block. It sits with the stereo correlator
abutting its west edge and the path planner's map buffer east of it across a
channel. Housekeeping takes the status pins on the north edge, and clock,
reset and scan come from the south. Two revisions share one netlist and one
set of scan chains: revision A uses the full outline, and revision B gives a
full-width strip along the north edge to the visual-odometry block.

These notes hold what the hand-off package does not show by itself. Figures
name the run that made them. Release 3.0's layouts are judged in s28
(revision A) and s29 (revision B), the record runs of one ``make signoff``
from a clean checkout of 762dba3, and again in the release runs s30 and
s31 and their repeat s32 and s33 at the release commit 9e85212, whose
final DEFs equal those of s28 and s29 byte for byte. The packages behind
the tables are ``make views`` on s32 and s33.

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
utilization, routed          42.77% (s28)            48.07% (s29)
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
clock pins, with the 5% on-chip variation, from the release 3.0 packages
(``make views`` on the layouts and sign-off runs s32 and s33 of the release
commit, whose layouts equal those of s28 and s29). The Liberty's
``max_clock_tree_path`` and ``min_clock_tree_path`` carry the latest and the
earliest arrival. Sign-off's own insertion figure is counted differently,
and includes the driving cell that the constraints put on ``clk``
(``clkbuf_8``). Insertion is reported, not bounded.

========  ================================  ================================
corner    revision A, ns                    revision B, ns
          earliest / mean late / latest     earliest / mean late / latest
========  ================================  ================================
ss        3.923 / 4.386 / 4.562             4.174 / 4.682 / 4.777
tt        2.142 / 2.407 / 2.489             2.296 / 2.590 / 2.637
ff        1.408 / 1.590 / 1.648             1.521 / 1.721 / 1.760
========  ================================  ================================

Against release 2.0 (s26, s27) the mean late arrival at ss fell by
0.246 ns (A) and 0.478 ns (B). The clock gates are now held at
``sdlclkp_4`` through the tree step, where the tree builder had left 17 of
the 24 gates at ``sdlclkp_1``, and the stronger gates drive their branches
faster (record r11, section Clock tree). Revision B's tree is still about
0.3 ns longer than revision A's at ss (release 2.0: 0.5 ns), with 12 to 14
levels against 10 to 11; A's tree ends in 406 leaf nets and B's in 350
(counted in the final DEFs of s32 and s33). The top must take each
revision's own views, and a top that must serve both revisions balances
its tree to the later one. A top built for release 2.0 must be balanced
again.

Skew at the registers is 0.123 ns in revision A (s28) and 0.100 ns in
revision B (s29), against 0.141 and 0.116 ns in release 2.0. It is the
spread of the rising ``clk`` arrival over the 5,090 register clock pins at
ss on sign-off's extraction, the SRAM pins aside, as ``make clock-stages``
reports it; s32 and s33 gave the same figures. Each spare flop hangs on an
ungated leaf that it shares with ordinary flops. Sign-off's insertion
figure is 4.208 ns (s28) and 4.491 ns (s29) at ss, against 4.445 and
4.945 ns in release 2.0.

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
  status, configuration, rotation, binning and grid control units and the
  banks. The lanes and the accumulator take their reset from registers one
  cycle behind ``rst_n`` (specification, section Reset), so their 4,000 or
  so flops are not on the tree from the pin.
- ``scan_in``, ``scan_en`` and ``scan_out`` get half of the 40 ns scan period
  each way. Inside the block a scan input reaches the first flop of its chain
  and a scan output leaves the last flop, with no logic between.

The clock ports are taken as driven by a ``clkbuf_8`` and the other inputs by
a ``buf_2``.

Against the ``clk`` pin the ports need the figures below. Each is the worst
port of its group in ns, from the release 3.0 package of each revision
(``make views`` on s32 and s33) and its comparison with sign-off's own
timing of the same layout, database and parasitics. In every row the
Liberty equals sign-off within 1 ps, and no arc is kinder than sign-off
(``jongsong_dem_liberty_check.rpt``, 0 defects on each). The early
clock-to-output comes from the early view. A negative setup means that data
may arrive after the clock edge at the pin. Against release 2.0 (s26, s27)
the data ports' figures move by 0.26 to 0.84 ns (A) and 0.47 to 1.01 ns
(B) at ss: setup up, hold and clock-to-output down. The shorter trees
account for 0.25 ns (A) and 0.48 ns (B) of it (see Clock); the status
outputs, which move most, have paths built again for 10 ns. ``rst_n`` may
now arrive up to 0.28 ns (A) and 0.43 ns (B) after the clock edge at the
pin at ss, where release 2.0 needed it 0.88 and 0.95 ns before, since the
lanes' and the accumulator's flops have left its tree (see Reset).

======================================  ======  ======  ======  ======  ======  ======
check                                   A ss    A tt    A ff    B ss    B tt    B ff
======================================  ======  ======  ======  ======  ======  ======
``pt_*`` setup                          -1.634  -1.054  -0.719  -2.078  -1.290  -0.872
``pt_*`` hold                           3.342   1.872   1.262   3.621   2.054   1.373
``rst_n`` setup                         -0.275  -0.107  -0.026  -0.430  -0.272  -0.183
``rst_n`` hold                          2.805   1.547   1.056   3.617   2.014   1.347
``map_*`` clock-to-output, late         6.821   3.710   2.428   6.941   3.806   2.509
``map_*`` clock-to-output, early        4.880   2.667   1.756   5.170   2.861   1.900
``stat_*`` clock-to-output, late        6.399   3.477   2.282   6.720   3.665   2.421
``stat_*`` clock-to-output, early       5.266   2.880   1.897   5.576   3.053   2.027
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
net         revision A (s32)                revision B (s33)                release 2.0 (s24, s25)
==========  ==============================  ==============================  ==========================
``VPWR``    12.16 mV, 0.68%                 12.20 mV, 0.68%                 11.3 mV, 11.4 mV
``VGND``    10.46 mV, 0.58%                 10.55 mV, 0.59%                 9.77 mV, 9.82 mV
==========  ==============================  ==============================  ==========================

The analysis is static at 1.8 V with ideal supplies at the feed points, each
SRAM at 10 mW as the specification states and the cells at the activity of
the testbench's workload run. The worst point is the centre of an SRAM in
the second column from the west. At 100 MHz the cells draw more current
than at 80 MHz, and the drop rose by about 0.9 mV on each rail. The drop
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

Every flop, the 94 spare flops included, is on one of 8 chains. Chain i
runs from ``scan_in[i]`` to ``scan_out[i]``:

=====  =====  ===========
chain  flops  spare flops
=====  =====  ===========
0      631    6
1      631    6
2      636    11
3      640    15
4      636    12
5      640    16
6      638    14
7      638    14
=====  =====  ===========

The chains are numbered west to east, and each chain's pins sit under its
band. No link inverts the data. The package's ``jongsong_dem.scan`` lists
each chain's flops in shift order from ``scan_in``, traced in the netlist.
Revision B has the same chains, flop for flop (both packages of s32 and
s33). Release 2.0's chains held 617 to 627 flops; release 3.0's lane copies
and local resets add 101 flops. In release 1.x the chains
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

The base layers carry 611 spare cells for a change in metal only, in 47
clusters of 13. Every cluster holds the same mix:

==============================  =====
cell                            count
==============================  =====
``sky130_fd_sc_hd__sdfxtp_1``   94
``nand2_2``                     94
``nor2_2``                      47
``a21oi_2``, ``o21ai_2``        47 each
``inv_2``, ``inv_4``            47 each
``buf_2``, ``buf_8``            47 each
``mux2_2``                      47
``conb_1``                      47
==============================  =====

=============================  ========  =======  =============================================
group                          clusters  spares   where
=============================  ========  =======  =============================================
projection                     6         78       west band, among ingress, rotation and binning
accumulator and grid control   5         65       central channel between columns 0 and 2
sweep                          36        468      central channel, over the lanes' window,
                                                  decision and output registers, the egress and
                                                  the status unit
=============================  ========  =======  =============================================

Every register of the lanes' window, decision and output stages, of the
egress and of the status unit lies within 100 um of a free spare of each
core kind (``nand2_2``, ``nor2_2``, ``a21oi_2``, ``o21ai_2``, an inverter,
``buf_8`` and ``sdfxtp_1``), on both layouts. The worst distances, by the
spare reports of the release 3.0 packages (s32, s33), are:

==========  ==========  ==========  ==================
core kind   A (um)      B (um)      2.0, A / B (um)
==========  ==========  ==========  ==================
nand2       79.0        80.8        79.2 / 82.8
nor2        82.4        86.7        92.6 / 87.1
a21oi       83.7        82.5        85.4 / 83.9
o21ai       80.9        81.3        83.9 / 85.6
inverter    82.6        79.2        73.9 / 81.4
buf_8       86.7        90.3        96.3 / 93.0
sdfxtp      82.2        84.1        84.9 / 84.3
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
its commit (0ba51a7, tag ``v1.2``). Release 2.0 holds the 1.2 function in
its RTL.

Reset
-----

``rst_n`` is synchronous to ``clk``, active low, and must stay low for at
least 4 cycles (Interface, section Reset). It comes from the chip's
reset synchronizer with the budget above, 5.0 ns at 100 MHz as at 80 MHz.
After it rises the block clears both grid buffers in 512 cycles, and the
west port takes nothing until the clear ends. Inside, the lanes and the
accumulator leave reset one cycle after the rest, which no port shows.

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
revision B has its own timing views. Its tree is about 0.3 ns longer at ss
(see Clock), its worst setup slack is +0.247 ns at ss against +0.399 ns in
revision A (s29, s28), and its port figures differ from revision A's by up
to 0.81 ns (``rst_n`` hold at ss; see Port timing). Its met5 grid has four straps fewer per net.
