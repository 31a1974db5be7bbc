Integration notes
=================

jongsong_dem is one flat hard block. It sits with the stereo correlator
abutting its west edge and the path planner's map buffer east of it across a
channel. Housekeeping takes the status pins on the north edge, and clock,
reset and scan come from the south. Two revisions share one netlist and one
set of scan chains: revision A uses the full outline, and revision B gives a
full-width strip along the north edge to the visual-odometry block.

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
utilization, placed          42.04%                  47.0% planned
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

Port timing
-----------

Budgets count from the mean clock arrival at the registers. The west,
east and north budgets are the specification's. The south budgets are ours:

- ``rst_n`` gets 40% of the period (5.0 ns at ``clk``), as the west port
  does. The remaining 7.1 ns cover a buffer tree to about 5,000 flops across
  the block.
- ``scan_in``, ``scan_en`` and ``scan_out`` get half of the 40 ns scan period
  each way. Inside the block a scan input reaches the first flop of its chain
  and a scan output leaves the last flop, with no logic between.

The clock ports are taken as driven by a ``clkbuf_8`` and the other inputs by
a ``buf_2``.

Supply
------

The block's supplies are ``VPWR`` and ``VGND``. Each SRAM's ``vccd1`` and
``vssd1`` are tied to them. met1 carries the cell rails, met4 vertical straps
(1.6 um at a 54.28 um pitch per pair) cover the standard-cell areas and stop
at the macro halos, and met5 horizontal straps (3.2 um at a 54.4 um pitch per
pair) cross the whole core and drop onto the vertical sides of each SRAM's
supply ring. The met5 straps end in pins on the west and east edges, where
the chip grid feeds them. met5 carries nothing but power, so the chip can
route over the block on met5 only where it joins these straps.

Revision B
----------

Revision B is the same netlist and the same scan chains placed and routed
again in the outline without the north strip. West, east and south pins and
all macros keep their positions. The north pins keep their order and move
straight down to the new north edge. Placement, sizing, buffering, the clock
tree and routing are redone.
