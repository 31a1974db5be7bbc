Closure of both revisions at one commit
=======================================

Both revisions were rebuilt from a clean checkout with ``build/`` empty and
judged by ``make signoff``, which builds revision A, then revision B from
A's final layout, runs the sign-off command on both side by side and the
project's own checks on each, and draws the path and SRAM slew reports from
each run.

======  ========  ========  ==========================================
run     revision  commit    verdict
======  ========  ========  ==========================================
s6      A         886c987   FAIL: 30 passed, LVS stopped (magic crash)
s7      B         886c987   FAIL: 31 passed, LVS stopped (magic crash)
s8      A         6e51346   PASS: 32 passed, release
s9      B         6e51346   PASS: 33 passed, release
s10     A         3809c98   PASS: 32 passed, release (tag v1.0)
s11     B         3809c98   PASS: 33 passed, release (tag v1.0)
======  ========  ========  ==========================================

Runs s6 and s7 were started with ``HOME`` unset. The kit's Magic, which the
sign-off command runs to extract the layout for LVS, exits with signal 11
right after start-up in that case, before it reads the GDS::

    ERROR lvs          4 of 5 items passed, 755 s
            error run: magic exited with -11: Switching to BOX tool.

Magic runs with an empty ``HOME``, so the sign-off target now sets ``HOME``
to an empty value where it is unset (8222a95). Every other check of s6 and
s7 passed, and s8 and s9 repeat their layouts exactly (same slacks to the
picosecond), because every stage runs with a fixed thread count. Runs s8
and s9 were made with ``--release``, which compares the run's figures with
the record and can't write it in the same run. The record (``runs/signoff.csv``)
holds the figures of s6 and s7, which were made with ``--record``. A first start of s8
with both flags stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Runs s10 and s11 repeated ``make signoff SIGNOFF_FLAGS=--release`` from a
clean checkout of the release tag ``v1.0`` (3809c98), which differs from
6e51346 in view scripts, documents and records only. Both passed, with
every figure of s8 and s9 unchanged.

The last lines of s8 and s9::

    PASS  drc          3 of 3 items passed, 3651 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       8 of 8 items passed, 152 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS jongsong_dem: 32 passed; not applicable: frozen, levels

    PASS  drc          3 of 3 items passed, 3270 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       8 of 8 items passed, 196 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS jongsong_dem-b: 33 passed; not applicable: levels

``make signoff`` then ended ``every part passed on both revisions``: the own
checks (``check_floorplan`` on the placed and final layouts, clock report,
scan shift, four-state and lane gate simulations) and the path and SRAM slew
reports passed on both. The whole target took 72 minutes on 15 cores, with
at most 37 GB in use on the machine while both runs went side by side.

=============================  ==============  ==============
figure                         s8 (A)          s9 (B)
=============================  ==============  ==============
setup, func, ss_100C_1v60      +0.483 ns       +0.261 ns
hold, func, ff_n40C_1v95       +0.099 ns       +0.122 ns
setup, shift and capture, ss   +17.296 ns      +17.327 ns
hold, shift and capture, ff    +0.099 ns       +0.122 ns
TNS, every mode and corner     0               0
register skew, insertion (ss)  0.109, 4.38 ns  0.114, 4.19 ns
clock slew at typical          111 ps          122 ps
utilization, routed            42.16%          47.26%
cell area                      416,237 um2     418,047 um2
die                            6,664,886 um2   5,932,046 um2
power, workload                132.7 mW        132.2 mW
IR drop, end-fed               11.27 mV        11.28 mV
DRC, router violations         0, 0            0, 0
LVS                            10 of 10        10 of 10
=============================  ==============  ==============

SRAM input slew
---------------

The SRAM view's tables stop at an input slew of 0.04 ns, which the view also
sets as the limit on the address and mask pins. Runs s4 and s5 held those
pins to the SDC's design-wide 0.5 ns instead, and left the data, select and
write-enable pins at the view's default of 0.5 ns. The layout reached:

=========================  ==========  ==========  ==========  ==========
func mode, ss_100C_1v60    s4 (A)      s5 (B)      s8 (A)      s9 (B)
=========================  ==========  ==========  ==========  ==========
worst ``addr0``            0.338       0.288       0.121       0.115
worst ``addr1``            0.296       0.266       0.123       0.127
worst ``din0``             0.333       0.403       0.128       0.133
worst ``csb0``, ``csb1``   0.300       0.283       0.118       0.116
data pins over 0.2 ns      273 of 416  228 of 416  0 of 416    0 of 416
=========================  ==========  ==========  ==========  ==========

Slews in ns. ``wmask0`` and ``web0`` are tied off. The layout and sign-off
now read a run-time copy of the view in which every data and control input
carries a 0.2 ns limit, and the routed repair, which keeps a quarter of each
limit in hand, placed drivers where needed (1f7cb10). The limit leaves about
a third above what the layout reaches. Sign-off's extraction gave up to 23%
more slew than the router's on an SRAM pin in an earlier run, so a limit
closer to the reached figure would have to be met with a larger reserve in
the flow. Every figure at these pins beyond 0.04 ns rests on extrapolated
tables and is an estimate, as the specification states.

Revision B's clock tree
-----------------------

Run s5 read a register skew of 0.302 ns in revision B against 0.160 ns in
revision A (s4), on the same netlist, macros and tree settings. The clock
report of layout b2 put the spread inside the ungated registers (0.275 ns)
and in a west to east slope. Arrivals by 600 um column, from s5's sta.tsv
(late, derated, ns):

============  ==============  ==============
columns       revision A, s4  revision B, s5
============  ==============  ==============
0 to 600      3.82 to 3.93    4.02 to 4.14
600 to 1200   3.81 to 3.97    4.02 to 4.20
1200 to 1800  3.88 to 3.97    4.17 to 4.27
1800 to 2400  3.91 to 3.97    4.23 to 4.32
2400 to 3000  3.88 to 3.96    4.20 to 4.31
============  ==============  ==============

The tree itself was balanced. Timed on the placed tree with the flow's wire
estimates (5_cts), the registers of revision B spread by 0.050 ns and those
of revision A by 0.047 ns. The skew came with routing. The flow estimates
every wire, clocks included, at 0.19 fF/um, while the routed clock nets
carried from 0.12 fF/um over sparse logic to 0.19 fF/um inside the lanes:

==========================  ======  =========  =========
net (revision B)            length  estimated  extracted
==========================  ======  =========  =========
``clknet_9_3__f__00513_``   688 um  0.129 pF   0.086 pF
``clknet_leaf_43__00513_``  253 um  0.048 pF   0.030 pF
``clknet_2_0__f__00516_``   396 um  0.073 pF   0.074 pF
``clknet_0__00516_``        416 um  0.071 pF   0.075 pF
==========================  ======  =========  =========

The path to ``u_bin.tag_4[0]`` (ten buffers, ungated, west) arrived 0.40 ns
earlier than estimated, the path to ``u_lane_2.previous_height[9]`` (lane
gate and three buffers) 0.09 ns earlier. In the denser outline of revision B
the tree builder made deeper ungated branches, and the error grew with
their depth. Tree options did not reach it. With the tree's clusters held to
12 sinks, or its bound cut from 0.25 to 0.15 ns, or both, revision B's
routed register skew stayed at 0.278 to 0.315 ns.

The fix is in the route stage. After the first detailed route and
extraction, the router's own tree repair evens the routed tree out on
extracted wires, bounded by ``routed_clock_skew_ns`` (0.15 ns), before the
routed repair of limits, setup and hold (commits cd3358c and 52d69e4).

=====================  ======  ======  ======  ======
register skew, ns      s4 (A)  s5 (B)  s8 (A)  s9 (B)
=====================  ======  ======  ======  ======
sign-off skew          0.160   0.302   0.109   0.114
clock report, flops    0.159   0.294   0.095   0.110
insertion delay (ss)   3.93    4.20    4.38    4.19
=====================  ======  ======  ======  ======

The repair moved revision A's insertion delay up by 0.45 ns, since it slows
the early branches rather than speeding the late ones. The port budgets
count from the mean arrival, so they follow.

Worst paths per class
---------------------

``make worst-paths`` takes each endpoint of a sign-off run's ``sta.tsv``
into the class of its worst path, and times the worst path of each class
again on the run's own database, SPEF, libraries and SDC, failing unless
the slack agrees with ``sta.tsv``. The full reports of s8 and s9 are
``runs/s8_worst_paths.rpt`` and ``runs/s9_worst_paths.rpt``, copies of
the reports that ``make signoff`` wrote. The functional mode, setup at
ss_100C_1v60 and hold at ff_n40C_1v95, slack in ns:

===================  ==============  ==============  ==============  ==============
class                setup, A        setup, B        hold, A         hold, B
===================  ==============  ==============  ==============  ==============
SRAM read            +3.666          +3.622          +6.511          +6.525
lane loop            +0.547          +0.697          +0.181          +0.184
accumulator          +2.030          +2.455          +0.144          +0.147
other registers      **+0.483**      **+0.261**      +0.114          +0.127
west inputs          +4.611          +4.320          +0.106          +0.157
east, north outputs  +3.302          +3.541          +0.292          +0.259
reset                +0.922          +1.197          +0.218          +0.374
scan enable          none            none            none            none
scan data            +3.547          +3.577          **+0.099**      **+0.122**
===================  ==============  ==============  ==============  ==============

The scan enable class has no path in any mode, because ``scan_en`` and
``test_mode`` are held by case analysis in each. Scan data (``scan_in``,
``scan_out`` and every hop into a scan data pin) was added as a class, since
its hops would otherwise count as ordinary register paths.

Setup in the functional mode is set by the bin stage's vector pipeline in
both revisions:

::

    A  +0.483  u_bin.vector_1[20]$_DFF_P_/Q -> u_bin.vector_2[39]$_DFF_P_/D
               0.625 clock-to-Q (sdfxtp_1), 0.464 _42072_ (o22a_4), 0.434 _41968_ (o22a_1)
    B  +0.261  u_bin.vector_1[20]$_DFF_P_/Q -> u_bin.vector_2[31]$_DFF_P_/D
               0.616 clock-to-Q (sdfxtp_1), 0.494 _42395_ (o21a_1), 0.479 _38272_ (a21o_2)

The lanes' decision loop follows (+0.547 and +0.697), through three
full-adder sums of 1.0 to 1.16 ns each in the occlusion product:

::

    A  +0.547  u_grid_ctrl.sweep_height[1]$_DFFE_PP_/Q -> u_lane_3.decide_occluded$_SDFF_PP0_/D
               1.156 _59172_/SUM, 0.998 _59110_/SUM, 0.978 _59182_/SUM

The SRAM read has 3.6 ns in hand in its half cycle (launch at the falling
edge, SRAM clock to ``dout1`` 0.757 ns with the 1.73 derate, then the port
mux). The accumulator's read-modify-write with forwarding has 2.0 to 2.5 ns.

Hold is set by scan data in both revisions, in revision A at the scan input
port itself and in revision B at a chain hop:

::

    A  +0.099  scan_in[0] -> u_bin.vector_1[57]$_DFF_P_/SCD
               0.095 hold18800 (hold buffer), 0.068 rebuffer24, 0.045 port slew
    B  +0.122  u_config.active_rot[109]$_SDFF_PP0_/Q -> u_config.shadow_rot[48]$_SDFFE_PP0P_/SCD
               0.198 clock-to-Q, launch clock 1.438 ns, capture clock 1.615 ns

In shift and capture mode every margin is scan data: setup +17.30 ns (A)
and +17.33 ns (B) from ``scan_in`` or to ``scan_out`` against the 40 ns
period, and hold the same +0.099 and +0.122 ns as above.

What we would try next:

- Setup: the vector pipeline's stage logic is the synthesized and/or form of
  a CORDIC add and compare. With the RTL frozen, the next step is skew on
  purpose on the ``u_bin`` stages, which the routed tree repair accepts
  (``-useful_skew``), ahead of any placement bound.
- Hold: the routed repair aims at +0.03 ns, and the scan hops and the scan
  input port land at +0.10 to +0.12 ns. A higher routed hold margin for
  scan data pins only would buy margin at the cost of delay cells on about
  4,900 hops, which shift timing (+17 ns) can afford.

Clock gates under test
----------------------

Every bench run now checks at the SRAM model's pins that each bank's gate
passes the clock edge of every access (chip select low) and no edge while
both ports are deselected, outside reset and test mode. The lanes' gated
clocks reach no port or macro pin, and a bind of a checker into the lane
module is refused by the bench rules, so ``make gate-check`` simulates the
RTL with the functional cases and holds each lane to 525 edges per sweep and
none while idle. It runs in ``make ci`` and ``make signoff``.

The sign-off faults show each check failing: a bank gate held open and a
bank gate one cycle late fail the bench, and lane 2's gate held open fails
``make gate-check`` while the bench passes. Mutants in s8 and s9: 27 of 30,
and 18 of 20 in control logic (19 of 20 in s6, s10 and s11, where the proof
that control mutant 94 is equivalent finished in time). Lane 2's last-cell marker stuck at 0 keeps that
lane's gate open and changes no port, so it survives the bench. It is caught
by ``make gate-check`` only and stays listed as a miss of the bench.

Own checks as faults
--------------------

The bad inputs that once showed each own check failing are now faults of
both configurations, planted in a copy of the project by every run:

===============================  =======================  ===============================
fault                            check                    message
===============================  =======================  ===============================
west pin moved to the east edge  ``make check-placed``    ``pt_valid on the east edge``
(A), off revision A's place (B)                           ``pt_valid at met3``
scan chain cut                   ``make scan-sim``        chain 3, first bit did not arrive
status register never reset      ``make xprop-sim``       ``outputs 00x0, expected 0000``
delay cell in the clock tree     ``make clock-report``    neither sinks nor tree cells
slope key shifted by one bit     model self-test          ``FAIL slope_key_is_exact_floor``
bank gate open, bank gate late   bench                    bench fails
lane 2 gate open                 ``make gate-check``      ``GATE CHECK FAIL lane 2``
===============================  =======================  ===============================

Each takes under three minutes, so none is held for ``--release``. The faults
check passed 8 of 8 in s8 and s9.

Not checked
-----------

- Every figure through the SRAMs rests on a typical-only view with derates,
  and at their inputs on tables extrapolated beyond 0.04 ns.
- The two-lane build is not built.
- The lane gates are checked on the RTL only, not on the netlists.
- The worst-path classes take each endpoint's worst path only, so a class
  path hidden behind a worse path of another class at the same endpoint is
  not counted there.
