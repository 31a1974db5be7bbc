Release 1.1: spare cells and scan enable timing
===============================================

Release 1.1 adds 494 spare cells to the base layers of both revisions and
times the scan enable tree in the capture mode. The RTL and the synthesized
netlist are those of release 1.0 (same checksum).

Spare placement
---------------

The first trial put each cluster at the median position of its run of
registers, legalized with the rest. Flow figures (the router's own
extraction, slow corner, worst setup) against release 1.0 rebuilt from
commit 3809c98 on this machine:

======================  =========  ============  ===========
stage                   1.0        spares at     spares in
                                   medians       sparse bins
======================  =========  ============  ===========
placed                  +0.157     +0.157        +0.157
clock tree              +0.489     +0.325        +0.716
global route            +0.974     +0.720        +1.141
routed, before repair   -0.027     -0.564        +0.174
final                   +0.128     -0.011        +0.071
======================  =========  ============  ===========

At the medians the clusters landed inside the densest logic, the bin
stage's vector pipeline (``spare_projection_5`` among ``u_bin.vector_3``),
and the legalizer spread that logic. The worst path stayed
``u_bin.vector_1`` to ``u_bin.vector_2``, with 11.7 ns of data path, longer
by its rebuffering. Each cluster now moves to the nearest 20 um bin whose
cell area is at most 30% of the bin, and a bin takes one cluster. The
trial itself was not committed. Its placement is in commit 323e918 with the
sparse bins (runs a9 and b4).

Placement and global route were judged before detailed routing: placed
+0.157 ns (A) and +0.076 ns (B), global route +1.141 ns and +0.764 ns, with
no overflow in either.

Quick sign-off runs and the ECO stage
-------------------------------------

Runs q3 to q6 ran the sign-off command's slack and electrical checks alone.

====  =======  ========  =====================================================
run   commit   revision  result
====  =======  ========  =====================================================
q3    b2bb0a0  A         pass, setup +0.404 ns, hold +0.127 ns
q4    b2bb0a0  B         electrical fails: three clock trunk buffer inputs
                         at 0.5005 ns (limit 0.5), ``u_bank_0_3`` ``dout1[24]``
                         at 27.99 fF (limit 27.56 fF); setup +0.306 ns
q5    09408b5  B         electrical fails on ``dout1[24]`` alone
q6    c35e491  B         pass, setup +0.306 ns, hold +0.120 ns
====  =======  ========  =====================================================

The router's extraction put those trunk inputs at 0.476 ns and the SRAM pin
at 24.2 fF. The ECO stage now gives each clock tree buffer whose input
passes 0.45 ns a driver one size up (B: ``clkbuf_3_0_0__00513_`` from
``clkbuf_8`` to ``clkbuf_16``), and repairs capacitance with 20% of each
limit in hand (B: five buffers, ``dout1[24]`` among them). With 10% it found
nothing on that pin (q5). Revision A is unchanged by both.

Scan enable
-----------

The capture mode leaves ``scan_en`` free, with the input budget of
``scan_in`` (half the scan period) against ``scan_clk``. In q3 the class
holds 4,895 endpoints: setup +15.265 ns at ss (``scan_en`` to
``u_accum.a1_cell[9]`` SCE), hold +0.256 ns at ff (to
``u_lane_1.slope_difference[6][5]`` SCE). The tree in revision A's final
layout has 728 buffers and inverters between the port and the 4,895 SCE
pins, 7 to 17 deep (most pins at 10 to 14), and no net drives more than 22
pins. The stitched tree has three levels of ``buf_4`` (leaf fanout 24,
branch fanout 12), and the router's repair in its own mode, where
``scan_en`` is timed against ``clk``, added the rest. Revision B: 682
buffers and inverters, 5 to 17 deep, largest fanout 21. These counts were
read from each final DEF by tracing the net of ``scan_en`` through buffers
and inverters to the scan enable pins.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of c35e491
with ``build/`` empty (runs s12 and s13, 52 minutes), then
``make signoff SIGNOFF_FLAGS=--release`` at the release commit 923a818
(runs s14 and s15), which adds only the run records. s12 ended
``SIGNOFF PASS jongsong_dem: 30 passed`` and s13
``SIGNOFF PASS jongsong_dem-b: 31 passed`` (record not applicable under
``--record``), faults 10 of 10 in each, with the two spare faults among them,
and the own checks printed ``make signoff: every part passed on both
revisions``.

================================  ==========  ==========  ==========  ==========
figure                            A 1.0 (s8)  A (s12)     B 1.0 (s9)  B (s13)
================================  ==========  ==========  ==========  ==========
setup, func, ss (ns)              +0.483      +0.404      +0.261      +0.306
hold, func, ff (ns)               +0.099      +0.127      +0.122      +0.120
setup, shift, ss (ns)             +17.30      +17.41      +17.33      +17.17
setup, capture, ss (ns)           +17.30      +15.26      +17.33      +15.13
clock skew (ns)                   0.109       0.181       0.114       0.213
cell area (um2)                   416,237     433,975     418,047     441,443
utilization, routed               42.16%      42.43%      47.26%      47.66%
power (mW)                        132.7       133.7       132.2       133.7
IR drop, VPWR (mV)                11.27       11.31       11.28       11.33
timed endpoints                   30,825      35,720      30,825      35,720
SRAM input slew, worst at ss      0.128       0.133       0.133       0.131
================================  ==========  ==========  ==========  ==========

What moved, and why:

- Setup in A lost 0.079 ns, within the 0.1 ns allowed. The worst path is
  still the bin stage's vector pipeline (``u_bin.vector_1`` to
  ``u_bin.vector_2[37]``), whose logic the projection clusters sit beside.
  B gained 0.045 ns on the same path class.
- Capture setup is now the scan enable tree (+15.26 and +15.13 ns), timed
  for the first time. Capture hold stays with the scan data.
- Skew rose because the 76 spare flops are clock sinks, some of them in the
  clusters beside the pins, away from the rest of the tree. The routed tree
  repair stopped at 178 ps (A) and 164 ps (B) by its own figure, over its
  0.15 ns bound, where release 1.0 reached 0.16 and 0.11 ns.
- Cell area and utilization count the spares (5,610 um2 with their
  ties) and the buffers that the repair added around them.
- The timed endpoints grew by 4,895, the scan enable pins of the capture
  mode. One exception fewer is listed, the case analysis on ``scan_en`` in
  the capture mode.
- Power grew by 1 mW in both revisions, the clock pins of the spare flops
  and the larger tree.

The scan enable class in s12 and s13 repeats the figures of q3 above for A.
The worst path reports are ``s12_worst_paths.rpt`` and
``s13_worst_paths.rpt``.

The release runs s14 (A) and s15 (B) at 923a818 ended ``SIGNOFF PASS``
with 31 and 32 checks passed, record 17 of 17 against ``runs/signoff.csv``
and faults 10 of 10 in each, and every own check passed again. Their final
DEFs equal those of s12 and s13 byte for byte, and every figure above came
out the same. ``make views`` on the s12 and s13 layouts first failed its
package check on the capture SDC (50 of 51), which still wanted ``scan_en``
held. The check was mended in ea53155, after the tag, and then passed 51 of
51 on each package and ``make check-views`` 109 of 109.

Not run or not checked: the CI flow's equivalence check runs before the
spares are placed. The spare flops are not tested by scan, and no test uses
a spare; the spare report holds only their connections and places.
