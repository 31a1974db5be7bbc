Port buffers and the needs of revision B
========================================

Port buffers (runs s2 and a5)
-----------------------------

Sign-off run s2 on layout a4 passed every check that finished except one
item:

::

    FAIL  electrical   27 of 28 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: pt_data[50]

Synthesis had buffered the west port, and repair had later taken the buffer
of pt_data[50] out, so the pin met the and2 of the ingress register's
synchronous reset. We added the ECO stage on the routed database: every
input port whose net reaches anything but one buffer or inverter gets a
buf_2 next to its pin, placed and routed incrementally. It buffered 24 ports
in run a5 (23 west pins and test_mode), with setup unchanged at +0.096 ns,
hold at +0.131 ns and no router violation. Sign-off run s3 on a5 passed
electrical (28 of 28) and every other check that finished.

Frozen logic for revision B (runs a6 and b2)
--------------------------------------------

Revision B's frozen check compares its logic with revision A's final DEF.
Against layout a5 it failed:

::

    logic: 2140 changes: u_accum.wr_data[0] (its logic differs from _38734_.X ...)

Repair after the clock tree had remapped 1,726 logic cones of revision A
(2,652 new cells), so the two revisions no longer shared their logic. We set
repair_timing to keep pins and logic (-skip_pin_swap) in every stage of both
revisions. Revision A then needed no remapping to close: run a6 reached
+0.204 ns setup and +0.129 ns hold, 6,500 um2 of cells more than a5. The
first revision B run also failed the slew limit at one SRAM input
(u_bank_1_3.u_sram/din0[9], 0.537 ns at sign-off against 0.436 ns in the
router's extraction), so the routed repair now keeps a 25% slew margin.

=======================  ===========  ===========
revision B               first run    run b2
=======================  ===========  ===========
frozen logic             2,140        0 changes
worst slew (ns)          0.537        0.288
setup at ss (ns)         +0.147       +0.390
hold at ff (ns)          -            +0.0996
cell area (um2)          416,021      428,669
utilization, routed      47.22%       47.44%
=======================  ===========  ===========

The revision B figures are from the sign-off command run with ``--only``
(placement, routing, antenna, electrical, frozen, macros, grid, parasitics,
slack, clocks, constraints, structure and equivalence). IR drop, power, DRC,
LVS and the function checks were not part of that run.
