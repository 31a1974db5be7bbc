Derivative: logic power after the map_data fix
==============================================

Release 4.1 laid the derivative out anew from the netlist of the
``map_data`` fix, and its ``logic_power_mw`` rose from 45.84 mW (release
4.0, layout k8) to 46.20 mW (k9), against the specification's 45.0 mW. The
rise is in the layout, not in the function or the limits. Commit 8a50d37
makes the routed power recovery hold in every configuration, which takes
the derivative to 45.57 mW and revision A from 44.75 to 44.19 mW; revision
B stays at 44.80 mW. The derivative remains over 45.0 mW. The figures are
from sign-off's power check unless marked as the layout tool's estimate.

Cause
-----

q44 ran sign-off's power check on release 4.0's derivative layout, rebuilt
in a worktree of f2fe0fc (DEF 533e56a2, that of s42 and s45). Grouping
both runs' ``power/instances.tsv`` by kind of instance:

============================================  ===============  ===============  =======
kind                                          k8 (4.0), mW     k9 (4.1), mW     change
============================================  ===============  ===============  =======
buffers of the timing repairs (``rebuffer``)  7.13 (15,362)    7.56 (15,819)    +0.42
cells of the synthesized netlist              10.74 (34,441)   10.87 (34,785)   +0.13
clock tree and gates                          11.56            11.41            -0.16
registers                                     16.19            16.14            -0.04
``logic_power_mw``                            45.84            46.20            +0.36
============================================  ===============  ===============  =======

Most of the rise is in repair buffers. Most of those are put in by the
timing-driven global placement itself, on a rough placement, and the later
steps take back only part of them: the placer added 25.2% (k8) and 25.4%
(k9) to the derivative's cell area, and 19.5% and 19.4% to that of
revisions A (a31) and B (b16). The synthesized cells moved by only
0.13 mW. How many of these buffers a layout keeps, and how many leaves its
clock tree gets, follows the netlist and the placement by chance, and
moves the logic power by about 1 mW from one layout to the next.

Trials
------

Each trial ran in a worktree of 81ef74d with the change named. The tool options behind them and
the tools' own lines are in ``tools/README.rst`` (section Power trials)
and ``tools/logs/logic_power_trials.log``; the sign-off lines are in
``q44_q52_logic_power.txt``.

==========  =====================================  =======================================================
runs        change                                 outcome
==========  =====================================  =======================================================
k10, k10r   layout steps priced on the workload    k10 stopped at placement, sweep spare cover 89.1 um
            dump of the ports                      (limit 85); k10r, with the cover and stub limits let
                                                   out for the measurement only, stopped in the ECO stage
                                                   (spare flop 291.6 um from a leaf); at routing about 1.0
                                                   mW under k9 by the layout tool's estimate (logic -2.0,
                                                   clock +0.8: 443 leaf buffers against 356)
k11, k11r   the placer's own repairs off           k11 stopped at the clock tree, spare flop stub 255.1 um
            (``global_placement                    (limit 250); k11r, stub limit let out: 45.13 mW (q45),
            -keep_resize_below_overflow 0``)       setup -0.011 ns on ``rst_n`` to
                                                   ``u_bank_0_3.u_gate_hi``
a32, b17    the same on revisions A and B          A 45.65 mW (q46, over 45.0; clock tree 632 cells
                                                   against 451, 462 leaves against 304); B 44.78 mW (q47)
                                                   with a slew of 0.805 ns behind a hold buffer
k12, k13    both of the above; k13 prices only     k12 stopped at placement (spare cover); k13 about 0.5
            the repairs after placement            mW over k11r at routing (estimate), 710 clock cells
k14 to k17  synthesis weighted by power on the     netlist 44,088 cells against 40,559 with no weight,
            workload dump (clock gating off);      proved equal to the RTL; k14 (placer's repairs off)
            a33 to a35 and b18, b19 on A and B     about 2.8 mW under k9 after the ECO stage (estimate)
                                                   but stopped on a register skew of 0.170 ns; k15 stopped
                                                   in the ECO stage (below); k17 finished at -0.114 ns
                                                   setup on the binning unit's CORDIC stages; a33 stopped
                                                   at the clock tree (spare stub 280.6 um), a34 on skew
                                                   0.160 ns, b19 at placement (spare cover 105.4 um); b18
                                                   finished at -0.038 ns setup on the flow's extraction
a36, a37    power recovery at 0.05 ns in place of  recovery kept in revision A: 44.19 mW, setup +0.093 ns,
            0.2 ns, before or after the setup      skew 0.137 ns (q48, q49); in revision B and the
            repair, and at 0 ns; b20 to b23 and    derivative it took itself back in every form (worst
            k18 to k21 on B and the derivative     slack after it -0.019 to 0.021 ns at 0.05 ns, -0.023
                                                   and -0.047 ns at 0 ns)
==========  =====================================  =======================================================

k16, a35 and the spare-cell settings of k10r, k11r and k14 were single
measurements: k16 and a35 asked four ungated flops of each spare cover
candidate bin in place of one, which left the cover at 94.8 and 157.6 um.
No limit, constraint or check was changed in any committed file.

k15 found a fault of the ECO stage's clock trunk check: it takes every cell
of a clock-buffer type, and the routed repair had used a ``clkbuf_8`` as a
data buffer (``load_slew27608``, input slew 0.5017 ns), whose driver is no
tree buffer, so the stage stopped. Limiting the check to the tree's own
cells (names ``clkbuf_*``) let k17 through. The fix is not committed: the
ECO stages of a31, b16 and k9 upsized only drivers of the tree's own cells.

Recovery that holds
-------------------

The routed recovery sizes down cells on paths with slack beyond its margin
and takes its whole result back when a path ends under the margin. At
0.2 ns, the only margin the flow tried, it took itself back in revision A
(worst path 0.180 ns) and in the derivative, which also started it from a
failing path (-0.024 ns after the slew repair). A lower margin alone held
in revision A (a36) but not in revision B or the derivative (b20 to b23,
k18 to k21), where the worst path after it fell 0.02 to 0.03 ns under
0.05 ns, and under 0 ns at 0 ns. Commit 8a50d37 runs a setup repair first and then tries 0.05, 0.1
and 0.2 ns in turn, keeping the first result that holds; the flow records
the margin kept (``power_recovery_margin_ns``). The placement and the tree
as built are unchanged, so the spare cells sit where they did; the clock
trim after routing sizes tree buffers anew. The change does
not remove the placer's buffers, the cause of the rise: it recovers power
from them and the rest in every configuration, where before the recovery
held only by chance.

=================================  ==============  ==============  ==============
layout (quick sign-off)            A: a38 (q50)    B: b24 (q51)    1K: k22 (q52)
=================================  ==============  ==============  ==============
margin kept                        0.05 ns         0.2 ns          0.1 ns
``logic_power_mw``, before (4.1)   44.75           44.75           46.20
``logic_power_mw``, after          44.19           44.80           45.57
clock / registers / logic (mW)     10.66 / 16.09   11.05 / 16.12   11.43 / 16.13
                                   / 17.44         / 17.63         / 18.02
setup at ss, hold at ff (ns)       +0.093, +0.106  +0.293, +0.112  +0.019, +0.116
register skew, sign-off (ns)       0.137           0.129           0.110
=================================  ==============  ==============  ==============

The same DEFs came out at 4 and 8 threads. Trying the margins from 0.2 ns
down and keeping every step that held (a39, b25, k23) ended at the same
margins.

Sign-off
--------

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
8a50d37 with ``build/`` empty took 74 minutes and ended with ``make
signoff: every part passed, pairs base 1k``
(``runs/s51_s53_record_verdicts.txt``). Its final DEFs equal those of the
working tree's layouts: revision A 05773d8e (a38), revision B a0b6551e
(b24), the derivative 8671f197 (k22).

=============================  ==============  ==============  ===============
figure                         A (s51)         B (s52)         derivative
                                                               (s53)
=============================  ==============  ==============  ===============
verdict                        PASS, 30        PASS, 31        OPEN, 30
                               checks          checks          passed, goals
                                                               open
setup at ss, hold at ff (ns)   +0.093, +0.106  +0.293, +0.112  +0.019, +0.116
worst setup into ``map_data``  +0.379          +0.403          +0.466
at ss (ns)
register skew (ns)             0.137           0.129           0.110
mean insertion at ss (ns)      4.848           4.528           5.065
``logic_power_mw``             44.19           44.80           45.57
power on the workload (mW)     145.63          146.24          220.67
static drop ``VPWR``,          0.67%, 0.58%    0.67%, 0.58%    1.91%, 1.35%
``VGND``
bench, gate-level simulation   16 of 16,       16 of 16,       16 of 16,
                               24 of 24        24 of 24        24 of 24
mutants, all and control       93.3%, 95%      93.3%, 95%      93.3%, 100%
faults                         44 of 44        44 of 44        51 of 51
chains (flops)                 627 to 640      627 to 640      630 to 641
spare worst (um)               88.8            83.9            94.3
=============================  ==============  ==============  ===============

Every own check passed on all three: floorplan checks, spare report, scan
shift, four-state simulation, gate check, bank testbench and ``make
clock-stages``. The spare report and the clock stubs are those of release
4.1, since the placement and the tree as built are. The mutant survivors
are 7 and 25 in A and B, with control mutant 95 in both, and 7 and 27 in
the derivative; s46 had proved control mutant 95 equivalent, and s47 let
it survive as here. The derivative's worst setup path ends at the write data
pin ``din0[5]`` of ``u_bank_1_3.u_sram_hi`` with +0.019 ns on sign-off's
extraction, an estimate like every SRAM figure (s48: +0.078 ns, a reset
path to ``u_bank_1_0.u_sram_lo/csb1``).

Release run
-----------

The record commit 4c65fa2 carries the new ``runs/signoff.csv`` and is the
release commit, tagged ``v4.2``. One ``make signoff SIGNOFF_PAIRS=base
SIGNOFF_FLAGS=--release`` from a clean checkout of it with ``build/`` empty
took 47 minutes: ``SIGNOFF PASS`` on revisions A (s54, 31 checks, record
18 of 18, faults 44 of 44) and B (s55, 32 checks, the same), every own
check passed, and the final DEFs equal those of s51 to s53, the
derivative's included, which was built but not judged
(``runs/s54_s55_release_verdicts.txt``). Control mutant 95 survived in
both, as in s51 and s52.

Still open
----------

- The derivative's ``logic_power_mw`` is 45.57 mW against 45.0 mW. It is
  under release 4.0's 45.84 mW, and the pending row gives the new figure.
- Revision B gained nothing: its recovery held at 0.2 ns before and after.
- The cause of the rise stays: the timing-driven placement's own repairs
  add 19 to 25% of cell area on a rough placement, and how much of it a
  layout keeps is left to chance.
- The derivative's setup margin at ss is thin (+0.019 ns).
- The next step we see is power-weighted synthesis with the three faults
  it met mended in the flow: the CORDIC stages' margin under the power
  weight, the sweep spare cover on a netlist with 9% more cells, and the
  ECO trunk check above.
