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

Filled in from runs s12 to s15 below.
