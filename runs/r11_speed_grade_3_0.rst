Release 3.0: a 100 MHz speed grade
==================================

Release 3.0 closes release 2.0's function at 10 ns in both revisions,
cycle for cycle at every port, in the same outlines with the same pins, pin
order, power grid and port budgets in ns. The specification's limits carry
``clk`` at 10.0 ns in ``func``; the testbench is release 2.0's.

Constraints
-----------

``clk`` is 10.0 ns in ``func`` with the same uncertainty and 5% OCV, and
``scan_clk`` stays 40 ns. The west input delay stays 5.0 ns, the east and
north output delays 6.25 and 5.6 ns, and ``rst_n`` keeps the 5.0 ns that 40%
of 12.5 ns gave it, now written in ns in every mode (c1c63a0). At 10 ns
that leaves 5.0, 3.75, 4.4 and 5.0 ns inside the block. ``design.json``
carries the new period, so the bench runs and the power workload run at
100 MHz.

Trial synthesis of the binning unit
-----------------------------------

The CORDIC stages hold three dependent iterations each, about 3.45 ns an
iteration at ss in release 2.0. ``make trial-bin`` synthesizes ``dem_bin``
alone with its ports at a register's clock-to-output, at the block's derate
of 1.13 (``constraints/trial_bin.sdc``, ``tools/trial.tcl``):

======================================  =====  ==========================================================
trial                                   cells  estimate
======================================  =====  ==========================================================
release 2.0 text, 10 ns                 3,567  met, 0.01 ns to spare
release 2.0 text, 8.5 ns                4,264  met, 0.03 ns to spare
release 2.0 text, 8.0 ns, derate 1.10   4,138  missed by 0.33 ns
both directions summed, sign picks one  -      the netlist of the 2.0 text, byte for byte, at 10 and 8 ns
======================================  =====  ==========================================================

Synthesis builds the carry networks for the period, with the sign of each
iteration first, so the 2.0 text needs no rewrite: a form that sums both
directions of an iteration and lets the sign of y pick one came out as the
same netlist at 10 and 8 ns. Where the unit meets 8.5 ns, an iteration
takes about 2.1 ns at ss by the estimate. In the block the stages met the estimate to the
picosecond and then missed by 0.029 ns (A, run a16) and 0.135 ns (B) on
the flow's extraction once laid out, so synthesis gives the CORDIC
registers 0.4 ns of margin (31fe790). The block then synthesizes to 40,039
cells by ``FLOW-040`` (40,031 by sign-off's count, 4,996 registers).

10 ns worklist
--------------

``make worklist`` lists every endpoint of both revisions under +2.5 ns at
12.5 ns in sta.tsv of the release 2.0 sign-off runs (s26 and s27, whose
final DEFs equal s24's and s25's), grouped by ``scripts/worklist_groups.tsv``,
and the slack of the same endpoints and of every endpoint of each group in
the record runs s28 and s29 at 10 ns. The table below is its output,
unchanged:

.. list-table:: 10 ns worklist: setup at ss_100C_1v60, endpoints under +2.50 ns at 12.5 ns
   :header-rows: 1
   :widths: 16 10 12 30 14 14

   * - group
     - endpoints, A + B (A / B)
     - 2.0 worst at 12.5 ns, A / B
     - remedy
     - 3.0 worst, same endpoints, A / B
     - 3.0 worst, group rules, A / B
   * - reset (lanes, accumulator)
     - 91 (25 / 66)
     - +1.43 / +0.84
     - lanes and accumulator on local reset registers one cycle behind rst_n; rst_n budget 5.0 ns
     - +4.54 (23 not found) / +4.24 (63 not found)
     - - / -
   * - reset (direct)
     - 437 (134 / 303)
     - +1.78 / +1.35
     - none in the RTL: the units that stay on rst_n keep its 5.0 ns, and the layout buffers their smaller tree for 10 ns
     - +0.52 / +0.27
     - +0.40 / +0.27
   * - CORDIC iterations
     - 206 (103 / 103)
     - +0.44 / +0.64
     - synthesis at 10 ns with 0.4 ns in hand on the CORDIC registers: carry networks built for the period; the text is 2.0's
     - +0.43 / +0.25
     - +0.43 / +0.25
   * - range product
     - 10 (5 / 5)
     - +1.65 / +1.51
     - synthesis at 10 ns: constant product tree built for the period
     - +0.96 / +0.89
     - +0.96 / +0.89
   * - rotation
     - 455 (230 / 225)
     - +0.86 / +1.01
     - synthesis at 10 ns: product trees, row sums and carry networks built for the period
     - +0.57 / +0.42
     - +0.57 / +0.42
   * - configuration write
     - 3 (3 / 0)
     - +2.48 / -
     - synthesis at 10 ns: faster word check
     - +0.64 / -
     - +1.52 / -
   * - gap fill product
     - 109 (62 / 47)
     - +1.08 / +1.22
     - synthesis at 10 ns: product tree and carry network built for the period
     - +0.84 (19 not found) / +0.51 (5 not found)
     - +0.84 / +0.51
   * - lane slope key
     - 285 (140 / 145)
     - +0.92 / +1.05
     - synthesis at 10 ns: reciprocal lookup and product tree built for the period
     - +0.69 / +0.31
     - +0.69 / +0.31
   * - lane slope and occlusion
     - 330 (159 / 171)
     - +0.73 / +0.76
     - a copy of the sweep values beside each lane; synthesis at 10 ns: faster subtract and compare
     - +0.81 (40 not found) / +0.71 (40 not found)
     - +0.58 / +0.31
   * - accumulator loop
     - 0 (0 / 0)
     - - / -
     - none needed
     - - / -
     - +0.85 / +1.21
   * - scan ports
     - 1 (0 / 1)
     - - / +2.47
     - none needed: the scan port budget is half the period, so the path loses 1.25 ns
     - - / +2.56
     - +1.91 / +2.29

.. list-table:: Worst endpoint of each group in 2.0
   :header-rows: 1
   :widths: 16 42 42

   * - group
     - worst endpoint in 2.0, A
     - worst endpoint in 2.0, B
   * - reset (lanes, accumulator)
     - ``u_lane_3.cell_data[7]$_SDFF_PP0_/D`` from ``rst_n`` (capture)
     - ``u_lane_0.cell_data[8]$_SDFF_PP0_/D`` from ``rst_n`` (capture)
   * - reset (direct)
     - ``u_bank_0_2.u_gate.u_cell/GATE`` from ``rst_n`` (capture)
     - ``u_config.shadow_tilt[5]$_SDFFE_PP0P_/D`` from ``rst_n`` (capture)
   * - CORDIC iterations
     - ``u_bin.vector_2[39]$_DFF_P_/D`` from ``u_bin.vector_1[21]$_DFF_P_/Q`` (func)
     - ``u_bin.vector_2[37]$_DFF_P_/D`` from ``u_bin.vector_1[44]$_DFF_P_/Q`` (capture)
   * - range product
     - ``u_bin.out_bin[4]$_DFF_P_/D`` from ``u_bin.magnitude_4[6]$_DFF_P_/Q`` (func)
     - ``u_bin.out_bin[4]$_DFF_P_/D`` from ``u_bin.magnitude_4[4]$_DFF_P_/Q`` (func)
   * - rotation
     - ``u_rotate.product_1[6][30]$_DFF_P_/D`` from ``u_ingress.in_x[3]$_DFF_P_/Q`` (func)
     - ``u_rotate.product_1[7][30]$_DFF_P_/D`` from ``u_ingress.in_valid$_SDFF_PP0_/Q`` (func)
   * - configuration write
     - ``u_config.shadow_rot[32]$_SDFFE_PP0P_/D`` from ``u_ingress.in_z[10]$_DFF_P_/Q`` (func)
     - -
   * - gap fill product
     - ``u_lane_0.cell_data[11]$_SDFF_PP0_/D`` from ``u_lane_0.decide_offset[0]$_DFF_P_/Q`` (func)
     - ``u_lane_0.decide_offset[12]$_DFF_P_/D`` from ``u_lane_0.fill_difference[8][3]$_DFF_P_/Q`` (func)
   * - lane slope key
     - ``u_lane_1.lower_product[11]$_DFF_P_/D`` from ``u_lane_1.window_bin[6][3]$_DFF_P_/Q`` (capture)
     - ``u_lane_0.upper_product[23]$_DFF_P_/D`` from ``u_lane_0.slope_magnitude[5]$_DFF_P_/Q`` (capture)
   * - lane slope and occlusion
     - ``u_lane_3.decide_occluded$_SDFF_PP0_/D`` from ``u_grid_ctrl.sweep_height[0]$_DFFE_PP_/Q`` (func)
     - ``u_lane_3.decide_occluded$_SDFF_PP0_/D`` from ``u_grid_ctrl.sweep_height[0]$_DFFE_PP_/Q`` (func)
   * - accumulator loop
     - -
     - -
   * - scan ports
     - -
     - ``scan_out[5]`` from ``u_bank_0_2.capture_en$_SDFF_PP0_/Q`` (func)

Slack is in ns at the func period. Capture paths are moved from 40 ns to 12.5 ns by the period difference, by half of it from the SRAM read data, and port paths also by the change of the port's budget between the modes. Scan enable paths stay at 40 ns.

The 3.0 columns are at 10 ns. 'Same endpoints' takes the 2.0 endpoints by name, 'group rules' takes every 3.0 endpoint that the group's rules match.

Worst 3.0 endpoint outside the groups, A: +0.94 at ``map_data[3]`` from ``u_egress.map_data[3]$_DFF_P_/Q`` (capture).

Worst 3.0 endpoint outside the groups, B: +0.55 at ``u_lane_1.decide_occluded$_DFF_P_/D`` from ``u_lane_1.window_bin[8][0]$_DFF_P_/Q`` (func).

Every group closes at 10 ns. The ``reset (lanes, accumulator)`` endpoints
now start at the local reset registers, so none of them is timed from
``rst_n`` any more, and most of their names changed with the new netlist.
The direct reset group keeps the banks, whose macro block and clock gate
enable take ``rst_n`` (+0.40 ns at ``u_bank_1_1.u_sram/csb0`` in A, the
worst setup path of s28). ``lane slope and occlusion`` by name includes the
shared sweep registers of 2.0, which no longer exist; by rule its worst is
+0.58 ns (A) and +0.31 ns (B). The CORDIC group is the worst of revision B
at +0.247 ns.

RTL
---

Two changes, both in d47ebea:

- The lanes and the accumulator take their reset from registers one cycle
  behind ``rst_n`` (``lane_rst_n[3:0]``, ``accum_rst_n``), and each lane
  gate's enable takes the lane's own reset. The banks stay on ``rst_n``: the
  post-reset clear writes address 0 on the first edge after ``rst_n``
  rises, and the fault that puts the banks on a local reset fails 11 bench
  runs (all 8 macros see a clock edge with both ports deselected, then map
  beats differ from the model).
- Each lane reads its own copy of H, T and N, loaded on the launch as the
  one shared set was. At 10 ns the shared set to lane 3's occlusion compare
  had missed by 0.035 ns (run a11).

No stage was added, no register moved between cycles, and no multicycle
path was added. The bench at 10 ns (12 runs) holds every port to the model
in every cycle, the reset runs included.

Verification
------------

Function checks of both configurations on the new RTL: bench 12 of 12,
coverage 99.45% of lines (545 of 548) and 99.03% of branches (204 of 206)
against 2.0's 99.4% and 99.0%, mutants 28 of 30 and 19 of 20 (A) or 20 of
20 (B), with the survivors of 2.0 (7, 25 and 94) and none new, so no
stimulus was added. Five new faults in each configuration (banks on a local
reset, lane 3's reset two cycles late, lane 1's gate without its reset
term, lane 2's height copy from the other buffer, lane 1's threshold copy
never loaded) each fail their check; the verification document lists the
messages. The lane gate check judges each gate against its lane's reset,
one cycle behind ``rst_n``. In s28 and s29 the reset run, the four-state
simulation with a reset of exactly 4 cycles from X and the lane gate check
passed on the RTL and on both final netlists.

Clock tree
----------

Register skew is held to 0.15 ns on sign-off's extraction. The first 10 ns
layouts missed it, and the cause was found in the reports step by step:

=======  =========================================================  ==========  ============
run      change                                                     flow's      OpenROAD's
=======  =========================================================  ==========  ============
a11      first 10 ns layout, 2.0 flow                               0.147       -
a12      lane copies, synthesis derate 1.13                         0.167       -
a13      routed repair judged by skew, four rounds                  0.152       -
a14      ``clkbuf_2`` among the tree's cells                        0.156       0.193
a15      trim in the ECO stage on OpenROAD's extraction             0.165       0.184
a15b     the trim also moving registers to leaves inside the band   -           0.341
a15c     spare flops in the tree builder's clusters                 0.180       -
a15d     tree bound 0.05 ns instead of 0.1 ns                       same tree   same tree
a15e     leaf diameter 50 um                                        -           0.249
a16      clock gates held at ``sdlclkp_4``                          0.116       0.118
a17      CORDIC margin in synthesis (B: b6)                         0.128       0.110
a18      tree cells over the slew aim one size up first (B: b7)     0.129       0.123
=======  =========================================================  ==========  ============

(Register spread in ns at ss without derate, on the final layout. OpenROAD's
extraction is the one that sign-off uses; run q12 gave the figure of a14 by
sign-off's own parasitics.)

- The flow's extraction and OpenROAD's differ by 0.05 to 0.16 ns in a
  register's clock arrival at 10 ns, branch by branch (a14: 0.156 against
  0.193 ns), and no option of the layout program's extraction moved that.
  The routed repair balances on the first, so the ECO stage now writes the
  routed layout, extracts it with OpenROAD and trims the tree on that. Sizing
  keeps the wires, so one extraction serves the whole trim.
- Moving registers between leaves made it worse (a15b): their new stubs were
  unrouted and unextracted when judged. Putting the spare flops into the
  tree builder's clusters gave a worse tree at the build (0.142 ns) and
  after routing. A tighter tree bound built the same tree, and shorter leaf
  diameters a longer and wider one.
- The tree builder and its repairs had taken the lane and bank gates from
  ``sdlclkp_4`` to ``sdlclkp_1`` and balanced around them. Held at their
  RTL size, the tree came out at 0.036 ns at the build instead of 0.089 ns,
  and the trim then reached 0.118 ns by OpenROAD's extraction (a16).
- Revision B's sharpest clock edge was 147.29 ps at typical on a leaf with
  four spare flops (run q13 on b6), against 150 ps. Tree cells whose
  register pins pass 0.18 ns of slew at ss now go one size up before the
  trim: s28 and s29 read 130.0 ps.

Clock report by stage in ``make signoff`` (register skew, flops only, ss, no
derate; the route and ECO columns are the flow's extraction, the ECO stage
trims on OpenROAD's):

===========  ====================  ================  ==========
revision     after routed repair   after ECO stage   sign-off
===========  ====================  ================  ==========
A (s28)      0.102                 0.129             0.123
B (s29)      0.107                 0.124             0.100
===========  ====================  ================  ==========

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of 762dba3
with ``build/`` empty took 41 minutes: s28 ``SIGNOFF FAIL jongsong_dem: 29
passed; failed: faults`` and s29 ``SIGNOFF FAIL jongsong_dem-b: 30 passed;
failed: faults``. The one fault that failed in each, ``scan_chain_cut``,
did fail its check, but on chain 4 (``SCAN FAIL chain 4: the first bit did
not arrive in 800 cycles``), while its expected message named chain 2, the
chain of ``u_status.stat_frame_done`` in release 2.0. Every other check
passed, and every own check passed on both layouts (``make signoff:
failed: command-A command-B``, nothing else). With the message corrected,
``--only faults`` in the same checkout passed 40 of 40 on each
configuration (q14a, q14b). The record figures in ``runs/signoff.csv`` come
from s28 and s29.

==============================  ==========  ==========  ==========  ==========
figure                          A 2.0       A 3.0       B 2.0       B 3.0
                                (s24)       (s28)       (s25)       (s29)
==============================  ==========  ==========  ==========  ==========
period (ns)                     12.5        10.0        12.5        10.0
setup, func, ss (ns)            +0.440      +0.399      +0.640      +0.247
hold, func, ff (ns)             +0.088      +0.114      +0.114      +0.110
setup, shift, ss (ns)           +16.88      +16.91      +16.22      +17.29
setup, capture, ss (ns)         +15.60      +15.68      +14.53      +15.02
register skew (ns)              0.141       0.123       0.116       0.100
mean insertion, ss (ns)         4.445       4.208       4.945       4.491
clock slew, tt (ps)             123.4       130.0       116.6       130.0
cell area (um2)                 443,060     456,354     444,749     465,076
utilization, routed             42.57%      42.77%      47.72%      48.07%
synthesized cells               33,399      40,031      33,399      40,031
power, workload (mW)            134.03      150.25      134.47      150.32
IR drop, VPWR (mV)              11.3        12.16       11.4        12.20
==============================  ==========  ==========  ==========  ==========

What moved, and why:

- Setup: A's worst path is now the reset into the banks' macro block
  (``rst_n`` to ``u_bank_1_1.u_sram/csb0``, +0.399 ns), with the CORDIC
  stage next at +0.430 ns. B's worst is the CORDIC stage
  (``u_bin.vector_2[39]``, +0.247 ns); its reset into the bank gates
  follows at +0.272 ns. Every group of the worklist gained the 2.5 ns back
  and more by the synthesis for 10 ns.
- Hold: scan data hops still set it (``spare_sweep_35_sdfxtp_1_1/SCD`` in A,
  ``u_bank_0_0.cap_data[25]/SCD`` in B). A gained 0.026 ns with its new
  tree; B stands.
- Shift and capture: the scan paths are unchanged at 40 ns; capture setup
  is the scan enable tree to the SCE pins.
- Skew fell in both revisions with the trim on sign-off's extraction.
- Insertion fell by 0.24 ns (A) and 0.45 ns (B). In release 2.0 the tree
  builder had left 17 of the 24 gates of both layouts at ``sdlclkp_1``;
  held at ``sdlclkp_4`` they drive their branches faster, and A's tree has
  10 to 11 levels against 13 (B: 12 to 14 against 12 to 13). Insertion is
  reported, not bounded; the integration notes give the top the figures.
- Cell area and utilization: the arithmetic built for 10 ns, the 0.4 ns
  CORDIC margin, 96 lane copies and 5 local reset registers (6,632 more
  cells). B's utilization rose by 0.35 points against A's 0.20, since its
  placement needed more repair.
- Power rose by 16 mW, less than the 25% of the frequency: the SRAMs,
  fixed at 10 mW each by the analysis, are two thirds of it. Clock power
  went from 8.7 to 11.2 mW (A), registers from 14.4 to 18.4 mW and logic
  from 13.7 to 19.2 mW.
- IR drop rose with the cell current, to 0.68% of 1.8 V on each rail.

The worst path reports are ``s28_worst_paths.rpt`` and
``s29_worst_paths.rpt``.

Insertion delay
---------------

No target bounds the insertion delay. Sign-off's mean clock latency at ss
is 4.208 ns (A) and 4.491 ns (B), against 4.445 and 4.945 ns in release
2.0 (s26, s27). The ports are timed against the mean arrival, so a shorter
tree gains them nothing, and on-chip variation acts only on the divergent
part. The integration notes (section Clock) give the top the earliest,
mean and latest arrivals of each revision from the release packages.

Release
-------

The release commit 9e85212 adds to 762dba3 only this record, the
documents, the run table and the record figures, and the corrected message
of ``scan_chain_cut``. ``make signoff SIGNOFF_FLAGS=--release`` from a
clean checkout of it with ``build/`` empty (s30, s31) took 38 minutes:

- s30: ``SIGNOFF PASS jongsong_dem: 31 passed; not applicable: lock,
  frozen, levels``, record 17 of 17, faults 40 of 40, goals 5 of 5;
- s31: ``SIGNOFF PASS jongsong_dem-b: 32 passed; not applicable: lock,
  levels``, record 17 of 17, faults 40 of 40, frozen 5 of 5, goals 6 of 6;
- every own check passed (``make signoff: every part passed, pairs
  base``), and both final DEFs equal those of s28 and s29 byte for byte.

``make views`` on s30 and s31 passed the package check, 51 of 51 items on
each revision, with 0 defects in the Liberty against sign-off, and ``make
check-views`` 109 of 109. ``make base-checksums`` in that checkout wrote
``eco/base.sha256``, the base of the next change in metal (4dffdc0). A
clean clone of 9e85212 passed ``.ci/run`` with an empty ``HOME`` in 4
minutes 50 seconds.

The build folder of s30 and s31 was lost with the machine, so the release
run was made again on its replacement from a clean checkout of 9e85212
with ``build/`` empty (s32, s33, 38 minutes, 15 cores): the same verdicts
and counts as s30 and s31, every own check passed, final DEFs byte for
byte those of s28 to s31 (A ``cb15203a...``, B ``f90564f1...``), register
skew on sign-off's extraction 0.123 and 0.100 ns, and ``make
base-checksums`` wrote the same four checksums. ``make views`` on s32 and
s33 passed 51 of 51 on each, and ``make check-views`` 109 of 109; the
integration notes take their tables from these packages, whose port and
clock figures equal those read from the packages of s30 and s31.

The tag ``v3.0`` is set on 9e85212, the commit where ``--release`` passed
on both revisions and ``make check-views`` passed.

Not run or not checked
----------------------

- The record runs failed one fault on a stale message; its corrected form
  was run with ``--only faults`` in the same checkout, and the release runs
  s30 to s33 passed every check, that fault included.
- The CI flow stops before the spares exist, so its equivalence check covers
  a netlist without them. The sign-off runs' equivalence check covers the
  final netlists.
- The trim judges the tree on a layout before its changed nets are routed
  again; the final figure can differ by about 0.01 ns (A: 0.117 ns at the
  trim, 0.123 ns at sign-off).
- B's worst setup on the flow's extraction reads -0.060 ns at the end of
  the flow where sign-off reads +0.247 ns. The flow does not stop on setup,
  so only sign-off judges it.
- The two-lane build is still not built.
