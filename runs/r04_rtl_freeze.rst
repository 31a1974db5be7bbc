RTL freeze and the frozen outline
=================================

The first whole sign-off (run s1) called for no RTL change: setup, hold,
clocks, DRC and LVS passed, and every failure lay in the flow or the
testbench. The RTL was frozen at commit 72f7c96.

Areas at freeze
---------------

Measured on the placed revision A layout of run a3 (``4_place.def``), with
the floorplan check in its layout mode:

====================  ============  ======================================
item                  area (um2)    note
====================  ============  ======================================
standard cells        404,235       44,738 cells, no taps or fill
taps                  65,588        52,420 tap cells, 14 um apart
macros                2,276,308     eight SRAMs
====================  ============  ======================================

Outlines
--------

The floorplan sizes the core as (cells + macros x (1 - tap share)) /
(utilization - tap share). The tap share is 1.2512 um2 in every 2 x 14 um x
2.72 um of row. The core is cut into whole rows and sites.

==============================  =======================  =======================
figure                          revision A               revision B
==============================  =======================  =======================
target utilization              42%                      47%
core (um)                       3620.66 x 1808.80        3620.66 x 1607.52
die (um)                        3640.90 x 1830.56        3640.90 x 1629.28
die area (mm2)                  6.665                    5.932
north strip (um)                held free, 201.28        ceded
==============================  =======================  =======================

The strip that gives revision B exactly 47% is 199.31 um. It is rounded up to
74 rows (201.28 um), which puts revision B at about 47.02%. Taps in the strip
leave with it, so the strip is not simply 1 - 42/47 of the height (that
would be 192.4 um).

Re-placement of revision A
--------------------------

Run a4 placed and routed revision A on the frozen outline:

=====================  ==========  ==========
figure                 run a3      run a4
=====================  ==========  ==========
core (um)              3570.06 x   3620.66 x
                       1787.04     1808.80
global placement       42.00%      40.96%
placed                 43.04%      42.04%
routed                 43.34%      42.23%
worst setup, ss (ns)   +0.083      +0.096
worst hold, ff (ns)    +0.133      +0.131
=====================  ==========  ==========

Global placement comes before repair, so its figure lies below the target.
The floorplan check in CI judges the frozen outline with the frozen cell
area (41.97% with the taps of the new outline) and shows the measured
global-placement figure as a note.
