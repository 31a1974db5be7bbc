Release 1.2: a change in metal only
===================================

Release 1.2 was to make two late changes by rewiring the spares of release
1.1 in metal and vias only, on both revisions: a step flag on the far cell
of a gap that the fill rule rejects for its slope, in all four lanes, and
status flags held until the map is out. The status change is in the
release. The step flag is not, because lane 3 of revision A missed setup in
every form that the spares allowed.

Feasibility of the step flag
----------------------------

The patch was worked out on the 1.1 netlist before any RTL of it was
committed. The nets that it joins are flop outputs and flop D nets, which
exist in every netlist:

- E, the closing test, from the D net of ``window_observed[1]``,
  ``previous_valid`` and ``gap_span`` bits 3 to 1 (span in 2 to 9 is
  ``gap_span[3] XOR (gap_span[2] OR gap_span[1])``, exact for all 16 codes),
- the D net of ``fill_mark[2]``, which is E AND the tilt test, with the
  reset in both,
- the old D net of ``window_step[1]``, which the patch cuts from the flop.

In every lane of both revisions the D net of ``fill_mark[2]`` comes from a
NOR2 of drive 1, which a branch of 100 um slowed by 0.5 ns in the first
estimate. The patch therefore taps that NOR's two inputs, whose OR is
exactly NOT D, and only the last gates see them. The late input (from the
tilt comparison) is driven by a ``buf_4`` in lane 3 of revision A.

``make eco-plan ECO_CHANGES="step status"`` chose the clusters, listed each
spare pin's distance to its net and estimated the slack of every endpoint at
ss on placement wires, before and after the patch. Lane 3 of revision A is
the hard one: its step flop (``window_step[1]`` at 2669, 889 um) lies 150 to
230 um from every free cluster, and its ``fill_mark[2]`` path had +0.628 ns
in s12. We tried three forms there, each laid out by the ECO stage and timed
on the router's extraction, which gave the same worst slack as sign-off on
the 1.1 layouts:

====  ===================================================  ===============  ==========
form  lane 3 of revision A                                 estimate (ns)    routed (ns)
====  ===================================================  ===============  ==========
1     one cluster (``lane_3_1``), OAI then AOI, the        -0.029           -0.356
      cluster's ``buf_8`` driving 231 um to the flop
2     split over ``lane_3_0`` and ``egress_1``; the late   +0.146           -0.174
      net passes one AOI and an ``inv_4`` that drives
      149 um
3     as 2, with the late net through a NAND2 and an OAI   +0.126           -0.224
      used as a NAND2 (late input on B1)
====  ===================================================  ===============  ==========

In form 2 the late net reaches ``rebuffer13220`` (``buf_4``) at 15.12 ns,
which now drives 0.097 pF (253 um more) in 0.431 ns, then the AOI takes
0.424 ns with a rising output through two PMOS in series and the inverter
0.192 ns, against a required time of 16.0 ns. Lanes 0 to 2 of revision A
met in one cluster each (+0.489, +0.403 and +0.507 ns, form 3's run), and
revision B met in all four lanes (worst +0.081 ns in lane 0), where a
cluster lies within 60 um of each step flop. Nearer spares don't exist in
lane 3 of A, and a ``buf_8`` on the long net was form 1. The function must be
the same in both revisions, so the step flag left release 1.2 and stays out
of the RTL, specification, model and testbench. It needs a base-layer spin,
or spares placed near each lane's ``window_step[1]``.

Status flags held
-----------------

Each flag's D becomes old D OR (reset AND flag AND NOT ``stat_frame_done``):
set wins over clear, reset clears. The reset comes from the nearest net of
the reset tree with ``rst_n``'s polarity.

The first form took each flag from its flop's Q. The ECO layout routed
clean, but the quick sign-off run q7 (revision A, ``--only
equiv,frozen,slack,electrical``) failed electrical::

    fail slew/func/ss_100C_1v60: 13 pins over; worst spare_lane_0_0_o21ai_2_0/A1 1.56 ns (at most 0.5)
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_status.stat_frame_done$_SDFF_PP0_/Q 106.9 fF (at most 102.5)

The status flops are ``sdfxtp_1``, and the branches to the cluster were 200
to 390 um long (slews 0.71, 0.89 and 1.56 ns on the three Q nets, 0.74 ns
on an OAI's output to its flop). The second form took the nets after the
first cell of each flag's path to its north pin. The flow's own electrical
report still showed 0.57 ns behind an ``inv_2`` (revision A) and 0.56 ns on
the frame-done net behind a ``clkbuf_4`` (revision B), which is 320 um from
the cluster. The third form, in the release:

- each flag is tapped at the first net of its port path, within 80 um of
  the flop, that a cell of drive 4 or more drives (A: ``net310`` after
  ``inv_16``, true, and ``net12033`` after ``inv_6``, inverted; B:
  ``net13948`` and ``net288`` after ``clkbuf_4``, both true),
- the frame-done flop is re-driven by a spare of the cluster nearest it
  (``accumulator_1``, 41 to 50 um away: an ``inv_4`` in A, a ``buf_8`` in B),
- the gates take one of two forms as the taps come out, and each next-state
  net that crosses more than 100 um to its flop gets the cluster's ``buf_8``
  or ``buf_2``.

The flow's finish of the ECO now fails on any slew, load or fanout
violation, as it does on DRC and antennas.

Patch and layouts
-----------------

=========================  =================================  =================================
figure                     revision A                         revision B
=========================  =================================  =================================
plan                       ``eco/layout_a.eco``               ``eco/layout_b.eco``
spares used                9: ``lane_0_0`` (8), ``accum. 1``  9: ``lane_0_1`` (8), ``accum. 1``
                           (``inv_4``)                        (``buf_8``)
spares left                485: 76 flops, 36 ``inv_4``, 37    485: 76 flops, 37 of ``inv_2``,
                           of ``nand2_2``, ``inv_2``,         ``inv_4``, ``nand2_2``,
                           ``o21ai_2``, ``a21oi_2``,          ``o21ai_2``, ``a21oi_2``,
                           ``mux2_2``, ``buf_2``, ``buf_8``,  ``mux2_2``, ``buf_2``, 36
                           38 of the rest                     ``buf_8``, 38 of the rest
spares left by group       lane 0 44, accumulator 77, the     the same
                           rest as placed
touched nets               17: 9 new, 6 old, 2 tie nets       17: 9 new, 6 old, 2 tie nets
held nets in the route     48,652                             48,935
route session              8.0 s                              7.5 s
antenna, DRC, electrical   0, 0, 0                            0, 0, 0
layers changed (GDS)       li1, mcon, met1, via, met2, via2,  the same
                           met3, via3, met4
layers unchanged           via4, met5 and every base layer    the same
clock nets' wiring         516 nets unchanged                 532 nets unchanged
=========================  =================================  =================================

``make mask-diff`` compares the 1.1 and 1.2 GDS cell by cell and layer by
layer. li1 and mcon change because the router reaches the cells' li1 pins
through ``L1M1`` vias, and met4 and via3 because two old D nets that the
patch reroutes ran on met4. The base layouts built by the 1.2 commit equal
the 1.1 release commit 923a818 built in a clean checkout of its own
(``eco/release_1_1.sha256``, ``make base-checksum`` in every ``make
signoff``)::

    904e8119...  def      build/jongsong_dem/final.def
    a7b826cf...  content  build/jongsong_dem/final.gds
    5f19e7cc...  def      build/jongsong_dem_b/final.def
    9c3cd4df...  content  build/jongsong_dem_b/final.gds

The GDS writer stamps the date into each library and cell header, so the
GDS checksum is taken with those dates zeroed (``scripts/gds_checksum.py``).
The two earlier clean builds of 1.1 (c35e491 and 923a818) gave the same
content checksums and different plain ones.

Sign-off
--------

q8 and q9 judged the two ECO layouts with equivalence, frozen, slack and
electrical alone: all passed. s16 and s17 are ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_PAIRS=1.2`` at 0f84337, from a clean checkout
with ``build/`` empty. It built all four layouts, held the two 1.1 layouts
to the 1.1 release's checksums (``base-checksum: both 1.1 layouts equal
release 1.1``), and judged the two ECO layouts. Every check passed but
power and ir::

    ERROR power        0 of 1 items passed, 305 s
            error run: power.workload is plusargs, or one of the bench's runs: test=workload,cases=cases, ...

The workload was named in the common configuration as ``test=workload``,
and the ECO bench's runs carry the patched copy's case folder in their
names. Each configuration now names its own workload (115b6d0), and s16p and
s17p recorded power and IR drop alone on the same layouts (3c03fb9). The
own checks passed on both ECO layouts in s16 and s17: ``check_floorplan``
18 of 18 on the placed and final layouts, the clock report, the spare
report (9 used as the plan gives, 485 tied and open), scan shift (8 chains,
611 to 612 flops), four-state simulation of the patched RTL and the final
netlist, the lane gate check on the patched RTL, ``make mask-diff`` and
``make clock-wiring``. Faults 19 of 19 in each.

=========================  ================  ================  ================  ================
figure                     A, 1.1 (s12)      A, 1.2 (s16)      B, 1.1 (s13)      B, 1.2 (s17)
=========================  ================  ================  ================  ================
setup, func ss (ns)        +0.404            +0.404            +0.306            +0.306
hold, func ff (ns)         +0.127            +0.127            +0.120            +0.120
shift setup, ss (ns)       +17.41            +17.41            +17.17            +17.17
capture setup, ss (ns)     +15.26            +15.26            +15.13            +15.13
clock skew (ns)            0.181             0.182             0.213             0.211
power (mW)                 133.7             133.69            133.7             133.70
IR drop, worst rail (mV)   11.31             11.31             11.33             11.33
cells added, removed,      -                 0, 0, 0, 0        -                 0, 0, 0, 0
moved, resized
nets rerouted              -                 17                -                 17
=========================  ================  ================  ================  ================

Setup and hold did not move. In both revisions the worst setup path ends
at ``u_bin.vector_2[37]`` in the bin stage's vector pipeline, and the worst
hold paths are scan data (A: into ``u_bank_1_2.cap_data[29]``, B: into
``u_egress.map_data[58]``), far from the patch. The
patched endpoints, from q8 and q9 at ss (setup) and ff (hold):

====================================  ===============  ===============  ===============  ===============
endpoint                              A setup 1.1/1.2  A hold 1.1/1.2   B setup 1.1/1.2  B hold 1.1/1.2
====================================  ===============  ===============  ===============  ===============
``u_status.stat_overrun`` D           +3.692 / +2.542  +0.571 / +0.545  +4.193 / +3.732  +0.533 / +0.445
``u_status.stat_cfg_error`` D         +3.799 / +3.059  -      / +0.523  +3.341 / +2.026  -      / +0.494
``stat_frame_done`` port              +4.341 / +4.202  +0.560 / -       +4.637 / +4.488  +0.495 / +0.525
``stat_overrun`` port                 +4.654 / +4.615  +0.536 / +0.549  +4.470 / +4.273  +0.580 / -
``stat_cfg_error`` port               +4.669 / +4.546  +0.524 / +0.551  +4.389 / +4.245  +0.574 / +0.623
====================================  ===============  ===============  ===============  ===============

A dash is a figure that the path report's first lines did not list. Each
flag's D now waits for the held term, through up to 420 um of wire and a
spare buffer: 0.46 to 1.32 ns later than in 1.1, which its 2 ns or more of
slack absorbs. The port paths lost 0.04 to 0.2 ns to the taps' branches.
Skew moved by 1 to 2 ps because the new wires couple into the unchanged
clock wiring.

Not done in these runs: the base configurations were not judged again, since
their layouts are byte-identical to s12 and s13 (same checksums); their
record rows stand from s12 and s13.

Release runs
------------

``make signoff SIGNOFF_FLAGS=--release`` at the release commit 0ba51a7, from
a clean checkout with ``build/`` empty, took 2 h 16 min on 15 cores beside a
CI run and a package build. It rebuilt the two 1.1 layouts, found them equal
to the 1.1 checksums, applied the change, and judged all four:

====  ===================  ===================================================
run   configuration        verdict
====  ===================  ===================================================
s18   jongsong_dem         SIGNOFF PASS, 31 passed (lock, frozen, levels N/A),
                           faults 10/10, record 17/17
s19   jongsong_dem-b       SIGNOFF PASS, 32 passed (lock, levels N/A)
s20   jongsong_dem-eco     SIGNOFF PASS, 31 passed (lock, rebuilt, levels
                           N/A), frozen 6/6, goals 13/13, faults 19/19,
                           record 17/17
s21   jongsong_dem-b-eco   SIGNOFF PASS, 31 passed, goals 14/14, faults 19/19,
                           record 17/17
====  ===================  ===================================================

The own checks passed on all four layouts in the same run: ``check_floorplan``
on the placed and final layouts, the clock report, the spare report (on the
ECO layouts with the plan: 9 used, 485 tied and open), scan shift,
four-state and lane gate simulations (the ECO layouts with the patched
RTL), the path and SRAM slew reports, and on the ECO layouts ``make
mask-diff`` (base layers unchanged) and ``make clock-wiring`` (516 and 532
clock nets unchanged). Every figure equals s12/s13 (1.1) and s16/s17 (1.2):
setup +0.404/+0.306 ns, hold +0.127/+0.120 ns, skew 0.182/0.211 ns on the
ECO layouts, power 133.69/133.70 mW, IR drop 11.31/11.33 mV.

The ECO layouts of s20 and s21 equal those of s16 and s17 byte for byte:

    b17768c9720553b9767b390f1bbe2a9b13ed1e3b7685c678b4d5369fbbea20aa  def      build/jongsong_dem_eco/final.def
    b436cfa2973d19cf0c4de16261f9f4fd634db51c024e7dd3cfeac00c26885264  content  build/jongsong_dem_eco/final.gds
    527d5d564ee752fa70e74e38e64c3f4e15cab9e4eeca37e24ceee11cb6c2f11c  def      build/jongsong_dem_b_eco/final.def
    0e1f76ebb0e6d5819fd1b8381b40a0f9a13962af87ecb9ba337c859361823790  content  build/jongsong_dem_b_eco/final.gds

CI (``.ci/run`` with an empty ``HOME``, clean clone) passed at 0ba51a7 in
13 min 15 s, with the patched copy's function checks, and at 0f84337 in
14 min 7 s.

Hand-off packages
-----------------

``make views ECO=1`` for both revisions in the same checkout of 0ba51a7,
from the ECO layouts and the runs s20 and s21: ``check_views`` 51 of 51 on
each package, with every Liberty arc within 1 ps of sign-off (0 defects),
and ``make check-views ECO=1`` 109 of 109. The tag ``v1.2`` was set on
0ba51a7 after that. The integration notes' port timing and insertion tables
come from these packages; the same packages built earlier from s16 and s17
gave identical Liberty checks.
