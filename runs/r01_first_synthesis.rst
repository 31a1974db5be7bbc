First synthesis and the lane count
==================================

The first synthesis of the whole RTL, with four lanes, at ss_100C_1v60 and
12.5 ns, gave 31,675 cells (about 298,000 um2 of standard cells and
2,276,330 um2 of macros). After the synthesis script was set to keep every
register under its RTL name (the equivalence and RTL checks need that), the
count settled at 33,276 cells with 4,895 registers, all of them plain
``dfxtp`` before scan.

=====================  ========  =========  ==================
build                  cells     registers  std-cell area um2
=====================  ========  =========  ==================
first, 4 lanes         31,675    4,855      about 298,000
registers kept         33,276    4,895      about 305,200
=====================  ========  =========  ==================

The specification estimates about 35,000 cells, and the four-lane build is
within 5% of it. We kept ``LANES`` at 4 and did not build the two-lane
variant, so no two-lane count exists. A two-lane build would also need the
dual-bank window that the design review describes, which is not written.

Synthesis estimated the clock met with 0.06 ns to spare, because it trades
spare time for area. OpenSTA on the netlist with ideal clocks and no wires
gave a worst slack of +1.47 ns, in the lanes' fill-height adder chain. The
layout estimate ranked the rotation's pose select into the stage-1 products
and the CORDIC iterations as the longest paths.
