Release 2.0: a base-layer spin
==============================

Release 2.0 rebuilds both revisions in the locked outlines, with the pins,
pin order, macro places and power grid of release 1.x. The RTL changes in
two places only: the status flags are held until the map is out, as release
1.2 did in metal, and the lanes set the step flag at a steep gap, which the
spares of 1.1 could not carry. The spares are placed anew by a distance
rule, the spare flops join the scan chains, and the register skew is brought
under 0.15 ns.

Function
--------

``dem_status`` holds ``stat_overrun`` and ``stat_cfg_error`` from their event
through the cycle in which ``stat_frame_done`` is high; an event in that
cycle sets the flag again. In ``dem_sweep_lane`` the step flag of an
observed cell is the spread rule ORed with ``gap_close && !gap_tilt_ok``, the
closing-gap test with the tilt test failed, which the entry stage already
computed for the fill marks. The flag is registered into ``window_step[1]``
and travels with the cell; latency stays 27 cycles.

The model, the case generator and the bench took release 1.2's patches, and
a new run ``test=step`` covers spans of 2 and 9 (flagged), the exact bound,
spans of 1 and 10 with a large jump, both signs, both rules, T = 0, bin 31
and a gap across a sector edge, in every lane. Function run hv: bench 16 of
16, coverage 99.4% of lines, mutants 27 of 30 and 19 of 20. Each of the 21
mutants of the new logic failed the bench in its own copy, and all are
faults of both configurations (35 of 35 in each run).

The step flag's endpoints have time to spare in revision A (s24, setup at
ss): ``window_step[1]`` of lanes 3, 2, 1 and 0 at +1.170, +1.271, +1.318 and
+1.852 ns, from ``u_grid_ctrl.sweep_buf`` through the tilt comparison.

Spares
------

Release 1.2 showed that a cluster 150 um away is too far for a change in a
lane. The rule is now per core kind: every register of the lanes' window,
decision and output stages, of the egress and of the status unit lies
within 100 um of a free spare of each of ``nand2``, ``nor2``, ``a21oi``,
``o21ai``, an inverter, ``buf_8`` and ``sdfxtp``. The placement stage covers
those 1,984 registers with 36 clusters of the sweep group on 20 um bins of
at most 50% cell area that have an ungated flop within 110 um, by the
smallest radius that a greedy cover of that count reaches, then refined
(``flow/lib/spare_cover.py``). The projection keeps 6 clusters and the
accumulator 5. A first trial at 30% bin density found no bin within 75 um
of 144 registers, and one that asked for three ungated flops within 40 um
left registers 130 um from any bin, so both limits were relaxed.

===================  ======  ======
figure               A       B
===================  ======  ======
cover radius (um)    81.2    83.3
nand2 worst (um)     79.2    82.8
nor2 worst           92.6    87.1
a21oi worst          85.4    83.9
o21ai worst          83.9    85.6
inverter worst       73.9    81.4
buf_8 worst          96.3    93.0
sdfxtp worst         84.9    84.3
===================  ======  ======

47 clusters of 13 give 611 spares, 1.8% of the 33,399 cells (release 1.x:
494, 1.5%). The clusters inside the east pins and below the north pins are
gone, since their flops lay 555 um and more from any ungated leaf.

Scan
----

Each spare flop goes into the chain hop after its nearest chain flop, on a
chain that holds at most an even share plus 3, with its ``D`` tied, its
``Q`` on the next scan input only and its scan enable on its predecessor's
net. Chains: 617, 619, 622, 627, 625, 627, 627 and 625 flops, 94 of them
spare. Revision B restitches revision A's list and inserts each spare flop
after the same predecessor. ``make scan-sim`` passes on both final netlists:
``SCAN SHIFT PASS 8 chains, 617 to 627 flops, 4989 in all, 94 of them spare
flops``.

Clock tree
----------

The first layout of the 2.0 netlist with the 1.1 flow (q10) had a clock
skew of 0.202 ns by sign-off. We made three changes, each read from the
clock report:

1. The tree builder runs for skew alone (``-no_timing``, bound 0.1 ns), and
   the spare flops stay out of its clusters. After the tree, each spare flop
   hangs on the nearest ungated leaf of six or more ordinary flops, at most
   four a leaf. Revision A: 0.099 ns on the flow's extraction, 0.156 ns on
   sign-off's (q2_a).
2. The flow's extraction takes the kit's cut resistances (mcon 9.3, via
   4.5, via2 and via3 3.41, via4 0.38 ohm), which the platform's LEF leaves
   at zero and sign-off sets. Revision A: 0.096 and 0.141 ns (q3_a);
   revision B 0.127 and 0.102 ns (q3_b).
3. In revision B the routed repair moved the ordinary flops off two leaves
   and left four spare flops alone there, which the spare report refused.
   The ECO stage now moves such spare flops to the nearest shared ungated
   leaf after the last repair. In s23 that leaf, a ``clkbuf_4``, failed the
   clock pin slew limit at typical (164 ps on 150 ps), so its driver now
   goes one size up (q11: clocks and electrical pass).

The remaining gap between the two extractions is the extractors'. On the
same routed layout the flow's read 17% more capacitance on the clock nets
(0.79 to 1.08 of sign-off's from net to net), and its options did not move
the ratio. A tighter aim for the routed repair (0.06 ns, four rounds) gave
0.094 ns on the flow's extraction but 0.160 ns on sign-off's; merging leaves
of fewer than five flops gave revision A 0.194 ns, and larger sink clusters
0.185 ns, on the flow's. None of these is in the flow.

The ECO stage resizes no trunk driver in s24 or s25, so the routed repair
is the last change of revision A's tree. In revision B the ECO stage's move
of four spare flops and the two leaf drivers sized up for them come after
the repair and are not repaired again; the column after the ECO stage and
the sign-off figure show the tree with them. Clock report by stage in
``make signoff`` (register skew, flops only, ss, no derate):

===========  ====================  ================  ==========
revision     after routed repair   after ECO stage   sign-off
===========  ====================  ================  ==========
A (s24)      0.095                 0.095             0.141
B (s25)      0.127                 0.146             0.116
===========  ====================  ================  ==========

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of deaca9d
(s22, s23) passed revision A and failed revision B on clock pin slew alone
(above). The second, from a clean checkout of a87e782 with ``build/``
empty, took 40 minutes: s24 ``SIGNOFF PASS jongsong_dem: 30 passed``, s25
``SIGNOFF PASS jongsong_dem-b: 31 passed``, and ``make signoff: every part
passed, pairs base``. Revision A's final DEF is the same in s22 and s24.

==============================  ============  ==========  ============  ==========
figure                          A 1.2 (s20)   A (s24)     B 1.2 (s21)   B (s25)
==============================  ============  ==========  ============  ==========
setup, func, ss (ns)            +0.404        +0.440      +0.306        +0.640
hold, func, ff (ns)             +0.127        +0.088      +0.120        +0.114
setup, shift, ss (ns)           +17.41        +16.88      +17.17        +16.22
setup, capture, ss (ns)         +15.26        +15.60      +15.13        +14.53
register skew (ns)              0.182         0.141       0.211         0.116
cell area (um2)                 433,975       443,060     441,443       444,749
utilization, routed             42.43%        42.57%      47.66%        47.72%
power (mW)                      133.69        134.03      133.70        134.47
IR drop, VPWR (mV)              11.31         11.3        11.33         11.4
synthesized cells               33,268        33,399      33,268        33,399
==============================  ============  ==========  ============  ==========

What moved, and why:

- Setup: the worst path is still the bin stage's vector pipeline
  (``u_bin.vector_1`` to ``u_bin.vector_2``) in both revisions. Revision B
  gained 0.334 ns on it with its new placement and a tree built without
  skew on purpose; the lane loop follows at +0.726 ns (A).
- Hold: scan data hops set it, ``u_bank_0_2.cap_data[27]`` SCD in A and
  ``u_bin.out_bin[0]`` SCD in B. The routed repair keeps 0.03 ns on the
  flow's extraction, which reads the clock tree differently from sign-off's.
- Skew fell with the three changes above.
- Cell area and utilization: 117 more spares than 1.x, the step flag's
  gates in four lanes, and the spare flops' scan hops.
- Power rose by 0.3 to 0.8 mW: 94 spare flops on the tree against 76, their
  longer clock stubs, and the step logic.
- Capture setup is the scan enable tree to the SCE pins, whose loads now
  include the spare flops.

The worst path reports are ``s24_worst_paths.rpt`` and
``s25_worst_paths.rpt``.

The release commit is 3389be5 (tag ``v2.0``), which adds only the run
records and documents to a87e782. ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout of it with ``build/`` empty (runs s26 and s27, 40
minutes) ended ``SIGNOFF PASS jongsong_dem: 31 passed`` and ``SIGNOFF PASS
jongsong_dem-b: 32 passed``, with record 17 of 17, faults 35 of 35 and
frozen 5 of 5 (B), and ``make signoff: every part passed, pairs base``.
Both final DEFs equal those of s24 and s25 byte for byte (A ``b6cee195``,
B ``0cbb2168``). ``make views`` on s26 and s27 passed the package check, 51
of 51 items on each (0 Liberty defects), and ``make check-views`` 109 of
109, after which the tag was set. ``make base-checksums`` in the same
checkout wrote ``eco/base.sha256``.

Synthesis count
---------------

The 1.1 netlist had 33,268 cells and the one synthesized from release 1.2's
patched RTL 31,925. Both rebuilt here with the same script repeat to the
byte at 1, 4 and 8 threads, keep the same 4,895 registers and meet the clock
by the estimate (1.1 with 0.06 ns to spare, 1.2 with 0.002). Crediting each
gate to the registers it feeds puts the difference all over the design
(rotation -654, lanes -474, binning -174, banks -80, status -3), and with
eight seeds the 1.1 RTL gives 31,818 to 33,268 cells and the patched RTL
31,925 to 33,125, since synthesis draws the mapping anew when the text
changes. Swapping two unchanged lines of ``dem_status.sv`` left the 1.1
netlist as it was. Release 2.0's netlist has 33,399 cells, which both
layouts hold.

Not run or not checked
----------------------

The CI flow stops before the spares exist, so its equivalence check covers
no spare. A spare flop captures a tied 0, so scan tests its shift path and
not its data path. No test uses a spare. The lane gate check on the final
netlist uses the kit's functional cell models without timing.
