Release 3.1: power recovery at 100 MHz
======================================

Release 3.1 takes release 3.0's function, cycle for cycle at every port, at
10 ns in the same outlines, pins, pin order, macro places, power grid and
port budgets, and lowers the power of the standard cells and the clock
tree on the workload. The specification's limits add the goal
``logic_power_mw`` (``power_mw - macro_power_mw``) of at most 45.0 mW for
both revisions; release 3.0 took 48.81 mW (A) and 48.88 mW (B). The
testbench is release 3.0's, unchanged.

Power worklist
--------------

``make power-worklist`` groups a sign-off run's ``power/instances.tsv`` by
clock branch, register group and unit, and reads each register's change
share from the run's activity. On the release 3.0 runs (s32, s33) the
candidate groups of the plan were:

===============================  =====  ===========  ======  =====================================================
group                            flops  registers    change  remedy in 3.1
                                        (mW, A / B)
===============================  =====  ===========  ======  =====================================================
configuration, shadow and        416    1.654 /      0.1%    two gates (shadow on a configuration word, active on
active                                  1.654                a frame start), with the unit's local reset
stored sweep values              64     0.254 /      0.0%    none: gated, a sweep spare flop was 289 um from a
                                        0.254                leaf of four ordinary flops
lane copies of the sweep values  128    0.509 /      0.0%    none: gated with the capture registers ungated, the
                                        0.509                sweep cover reached 113.9 um (limit 85); they stay
                                                             the leaves of the sweep spare flops
SRAM read capture                256    1.045 /      2.5%    none: gated, the cover reached 85.4 um and spare
                                        1.045                flops found no leaf within 250 um (332 um)
projection pipeline data         770    3.897 /      24%     a gate per stage on the stage's point valid: the
                                        3.906                three rotation stages and the first three binning
                                                             stages; the last two binning stages stay ungated
                                                             beside lane 0
ingress data                     53     0.286 /      27%     none: the enable would be the west port's
                                        0.280                ``pt_valid``, not a register
accumulator                      206    0.936 /      15%     none: a point in about 84% of cycles
                                        0.934
===============================  =====  ===========  ======  =====================================================

The change share is the share of workload cycles in which a register's Q
changed. The plan counted about 2,000 projection registers; there are 770.
The ungated trunk took 6.37 mW of the 11.20 mW of clock power (A).

RTL
---

Commit 0a1ef51: ``dem_config`` takes ``config_rst_n``, a register one cycle
behind ``rst_n`` like the lanes' and the accumulator's, and clocks its
shadow set through ``u_shadow_gate`` (enable ``cfg_write | ~rst_n``) and
its active pose through ``u_active_gate`` (enable ``frame_start |
~rst_n``). ``dem_rotate`` gates its three stages and ``dem_bin`` its first
three on the point bit of each stage's input tag. No register moved
between cycles and no stage was added. The testbench passed 12 of 12 runs
on the RTL after each change.

Layout
------

The gated registers changed three things that the flow had taken for
granted, each read from its failure:

- The spare clusters' ungated flops were those on the clock net with the
  most sinks, which became lane 0's gated net (749 flops against 525 on the
  mux output). They are now those on the mux output.
- The fixed spare groups sat among their units' registers, now mostly
  behind stage gates, and a projection spare flop was 478 um from an
  ungated leaf. The groups now follow their units' ungated registers.
- 36 sweep clusters reached the listed registers within 85.4 um (limit
  85.0), so the sweep group has 37 (624 spares in 48 clusters).

The register skew then stopped the flow: 0.152 ns with 16 gates (a19) and
0.175 ns with 8 (a20), after the trim had stalled at 0.158 to 0.175 ns on
sign-off's extraction. A leaf merge, a spread-targeted trim round and
more routed repair rounds each gained nothing or less than 0.01 ns. The
tree's extremes were branches of ``clkbuf_2`` that the routed repair had
chosen on the router's extraction. With ``clkbuf_1`` and ``clkbuf_2`` out
of the tree and the repairs (a21), the trim went from 0.165 to 0.095 ns.

Power recovery was tried in four places:

=====  ==================================  ========================  ========================
run    recovery                            A: logic mW, setup ns     B: logic mW, setup ns
=====  ==================================  ========================  ========================
a21    none                                44.98, -                  44.98, -
a22    global routes, 0.2 ns               43.51, +0.009             43.68, +0.014
a23    global routes, 0.3 ns               43.96, +0.004             43.91, +0.002
a24    same, port cells kept               43.93, +0.054             45.41, +0.040
a25    extracted wires, 0.2 ns             44.47, +0.077             44.98, +0.250
=====  ==================================  ========================  ========================

On the global routes the estimate read the worst path about 0.9 ns better
than the extraction. a23's worst path was ``rst_n`` to
``u_bank_1_0.u_gate`` at +0.004 ns, whose ``or3_4`` recovery had made an
``or3_1``, so the cells between the ports and the first registers are now
kept. In a24 revision B's routed repair then sized 5,102 cells up again.
On the extracted wires (a25) recovery keeps 0.2 ns on every path; in
revision B it costs slack under that margin and takes itself back, so B
has no recovery. In the ECO stage, on sign-off's extraction (a26), it took
itself back in both revisions. The flow's own skew stop now reads
OpenROAD's extraction, which sign-off and the trim use: revision B read
0.158 ns on the router's and 0.121 ns there (b11).

The first record runs s34 and s35 at 86473dc failed: revision A's spare
report found three spare flop stubs of 260 to 347 um, because the routed
clock repair had moved a leaf driver, and two fault patches no longer
applied to the new top level. The ECO stage now moves a spare flop whose
stub is over 240 um (0cf5d58, three flops in A, none in B).

Sign-off
--------

The record runs s36 and s37 at 0cf5d58 gave ``SIGNOFF PASS`` on both
revisions (30 and 31 checks), with every own check passed. Against release
3.0 (s28, s29):

==================================  ==========  ==========  ==========  ==========
figure                              A, 3.0      A, 3.1      B, 3.0      B, 3.1
==================================  ==========  ==========  ==========  ==========
``logic_power_mw`` (goal <= 45.0)   48.81       44.47       48.88       44.98
clock tree (mW)                     11.20       10.82       11.07       10.99
registers (mW)                      18.38       16.14       18.39       16.16
logic (mW)                          19.22       17.52       19.41       17.82
leakage (mW)                        0.14        0.14        0.14        0.14
setup at ss (ns)                    +0.399      +0.077      +0.247      +0.250
hold at ff (ns)                     +0.114      +0.113      +0.110      +0.107
shift / capture setup (ns)          16.91 /     17.06 /     17.29 /     17.11 /
                                    15.68       16.09       15.02       15.39
register skew, sign-off (ns)        0.123       0.096       0.100       0.115
mean insertion at ss (ns)           4.208       4.459       4.491       4.480
utilization                         42.77%      42.69%      48.07%      48.00%
cells, synthesized                  40,031      39,638      40,031      39,638
IR drop VPWR / VGND (mV)            12.16 /     12.07 /     12.20 /     12.12 /
                                    10.46       10.38       10.55       10.48
==================================  ==========  ==========  ==========  ==========

What moved, and why:

- Registers lost 2.24 mW (A): the configuration registers' clock pins rest
  but for about 2% of cycles, and the gated projection stages skip the
  16% of cycles without a point. The lane and capture registers are as in
  3.0.
- Logic lost 1.70 mW (A) and 1.59 mW (B): the held projection stages stop
  the row sums and CORDIC iterations from toggling on idle cycles, and
  revision A's recovery sized 4,158 cells down.
- The clock tree lost 0.38 mW (A) and 0.08 mW (B): the branches below the
  new gates rest, while the class now also holds the eight new gates, and
  the tree is built without ``clkbuf_2``. How much each part moved was not
  separated.
- Setup in A fell to +0.077 ns, since recovery sizes paths down to 0.2 ns on
  the router's extraction, whose worst path read +0.017 ns at the end of
  the flow. B keeps 3.0's margin, having no recovery.
- Insertion rose by 0.25 ns in A, with a gate and a branch added on the
  projection and configuration paths; skew fell in A and rose in B, both
  within 0.15 ns after the trim.
- IR drop fell with the cells' current.

The worst path reports are ``s36_worst_paths.rpt`` and
``s37_worst_paths.rpt``. The clock report by stage gave 0.139 (route),
0.125 (ECO) and 0.096 ns (sign-off) in A, and 0.088, 0.093 and 0.115 ns in
B.

Function checks: testbench 12 of 12 runs, mutants 28 of 30 over all modules
and 19 of 20 on control logic in both configurations (survivors 7, 25 and
control 95, all release 3.0's), coverage 99.45% of lines and 99.02% of
branches, faults 43 of 43 in each configuration, among them the three power
gate faults.

Release
-------

The release commit bbfcb39 adds to 0cf5d58 only records and documents.
``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of it with
``build/`` empty gave ``SIGNOFF PASS jongsong_dem: 31 passed; not
applicable: lock, frozen, levels`` (s38) and ``SIGNOFF PASS jongsong_dem-b:
32 passed; not applicable: lock, levels`` (s39), record 18 of 18 and faults
43 of 43 on each, every own check passed, and both final DEFs equal those of
s36 and s37. The packages (``make views`` on s36 and s37) passed the package
check, 51 of 51 items on each, and ``make check-views`` 109 of 109.
``make base-checksums`` wrote ``eco/base.sha256`` from the same layouts.

What is still open is listed in the README, section Open items and
weaknesses.
