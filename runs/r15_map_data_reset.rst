Release 4.1: map_data in reset
==============================

``map_data`` had no reset term. It loads the lanes' beat while
``lane_valid[0]`` is high, and the lanes take their reset from
``lane_rst_n``, one cycle behind ``rst_n``. With ``rst_n`` first sampled low
at the end of cycle c0, 100 beats into a map, the port showed beat 101 in
c0+1 and beat 102 in c0+2 with ``map_valid`` low, and after power-up the
lanes' unknown state in c0+1. Release 2.0, whose lanes were on ``rst_n``,
showed only the first of the two beats. Commit 126e844 gives the register
``rst_n`` itself, so ``map_data`` is 0 from the cycle after ``rst_n`` is
first sampled low, in revisions A and B and in the derivative, which share
``dem_egress``. No other output port loads from a unit on a local reset
without taking ``rst_n``: ``map_valid``, the map counter in ``map_data`` and
the three status flags take it directly, and ``scan_out`` has no functional
meaning. The port constraints keep every constraint; only the comment on
``rst_n`` changed (the banks take ``rst_n`` directly, their gate enables
included, and the configuration unit takes a local reset).

Checks before and after
-----------------------

The lock was copied in first (cd5a800). Its testbench holds ``map_data`` to
0 in the reset cycles in which it holds ``map_valid`` and the status
outputs. The runs that show it, with their output in
``runs/q37_q42_map_data_reset.txt``:

=====  ========================================  ==========================================
run    check                                     result
=====  ========================================  ==========================================
q37    bench on the RTL of f2fe0fc, revision     12 of 16 items: ``test=reset`` (29
       A's and the derivative's configurations   mismatches), ``status`` (1), ``random2``
                                                 (1) and ``random3`` (4) fail
q37    gate-level simulation on the netlists of  0 of 24 items on each configuration:
       f2fe0fc (layouts rebuilt in a worktree,   every case, synthesized and final
       DEFs equal to s36, s37 and s42)           netlist, fails from the all-ones start
                                                 and from one to three of the three
                                                 random starts
q38    bench on the RTL of 126e844               16 of 16 on both configurations
q39    four-state simulation, RTL of f2fe0fc     ``XPROP PASS``: the RTL's ``if`` takes its
                                                 ``else`` branch on X
q39    four-state simulation, final netlist of   ``XPROP FAIL``: ``map_data`` unknown in
       revision A at f2fe0fc                     reset cycles 1 and 2
q39    four-state simulation, RTL and final      ``XPROP PASS``
       netlist of 126e844 (layout a30)
q40    fault ``map_data_register_never_reset``   ``map_data 00000000000000X0, expected 0``
       by hand on layout a30's final netlist
=====  ========================================  ==========================================

The four-state simulation now holds ``map_data`` to 0 in the reset cycles
after the first and to known values in every later cycle; before, it
judged only ``map_valid`` and the status outputs in reset and counted map
beats with unknown bits without failing. Each configuration's faults gain
``map_data_register_never_reset``.

New layouts
-----------

A change in metal would have kept the layouts of release 4.0, but then the
base layouts would have had to be built from the RTL before the change,
kept beside the mended one, and the change drawn by hand into three
layouts. The RTL is mended at its source instead, and ``make`` builds every
layout anew from it. The scripts of the change in metal (``mk/eco.mk``,
``flow/jongsong_dem/metal_eco.tcl``, ``scripts/eco_plan.tcl``,
``scripts/eco_splice.py``) stay in the tree; neither ``make ci`` nor ``make
signoff`` runs them while ``eco/`` holds no plan, and they last ran with
release 1.2's plans at 0ba51a7.

Synthesis draws the netlist anew from the changed RTL: 40,328 cells for
revisions A and B (39,638 before) and 40,543 for the derivative (40,232).
The 64 ``map_data`` flops take ``rst_n`` through their data logic, and
the rest of the mapping moves as netlists of different RTL do (record r10,
section Synthesis count).

=====  ==========  =====================================================================
run    commit      outcome
=====  ==========  =====================================================================
a30    126e844     revision A: setup +0.209 ns, hold +0.109 ns on the router's
                   extraction, register skew 0.135 ns on OpenROAD's; power recovery
                   took itself back (worst slack 0.180 ns under its 0.2 ns margin)
b15    126e844     revision B: its routed tree came out 0.376 ns wide; one ECO trim took
                   it to 0.141 ns, and the repair and routing after it to 0.156 ns on
                   OpenROAD's extraction, over the 0.15 ns limit, so ``make finish``
                   stopped
b16    2a0d446     revision B with a second extraction and trim, as the derivative
                   has: 0.156 to 0.149 ns in the trim, 0.148 ns on the final layout;
                   power recovery kept (5,243 cells sized down)
k9     126e844     derivative: setup +0.067 ns, hold +0.119 ns, skew 0.111 ns
a31    2a0d446     revision A again after the B-only change: the DEF of a30
k9r    2a0d446     the derivative again: the DEF of k9
=====  ==========  =====================================================================

Quick sign-off runs (power, slack, clocks, electrical and goals) on the new
layouts:

==================  ===============  ===============  ===============  ==============
figure              A, a30 (q38)     B, b15 (q38)     B, b16 (q42)     1K, k9 (q38)
==================  ===============  ===============  ===============  ==============
setup, hold (ns)    +0.104, +0.107   +0.281, +0.119   +0.280, +0.120   +0.078, +0.119
register skew (ns)  0.135            0.156            0.148            0.112
logic power (mW)    44.75            44.71            44.75            46.20
==================  ===============  ===============  ===============  ==============

``make REVISION=B clock-stages`` on q42's extraction: register skew
0.148 ns, within the 0.15 ns bound.

Record run
----------

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
2a0d446 with ``build/`` empty took 82 minutes (4,912 s) and ended with
``make signoff: every part passed, pairs base 1k``
(``runs/s46_s48_record_verdicts.txt``). Its final DEFs equal those of the
working tree's layouts: revision A 536a9bba (a30, a31), revision B
34ddab4d (b16), the derivative c3a23ac6 (k9).

=============================  ==============  ==============  ===============
figure                         A (s46)         B (s47)         derivative
                                                               (s48)
=============================  ==============  ==============  ===============
verdict                        PASS, 30        PASS, 31        OPEN, 30
                               checks          checks          passed, goals
                                                               open
setup at ss, hold at ff (ns)   +0.104, +0.107  +0.280, +0.120  +0.078, +0.119
worst setup into ``map_data``  +0.387          +0.385          +0.487
at ss (ns), from ``rst_n``
register skew (ns)             0.135           0.148           0.112
mean insertion at ss (ns)      4.745           4.697           5.096
``logic_power_mw``             44.75           44.75           46.20
power on the workload (mW)     146.19          146.20          221.29
static drop ``VPWR``,          0.67%, 0.58%    0.67%, 0.58%    1.91%, 1.35%
``VGND``
bench, gate-level simulation   16 of 16,       16 of 16,       16 of 16,
                               24 of 24        24 of 24        24 of 24
mutants, all and control       93.3%, 100%     93.3%, 95%      93.3%, 100%
faults                         44 of 44        44 of 44        51 of 51
chains (flops)                 627 to 640      627 to 640      630 to 641
spare worst (um)               88.8            83.9            94.3
=============================  ==============  ==============  ===============

Every own check passed on all three: floorplan checks, spare report, scan
shift, four-state simulation (``XPROP PASS`` on the RTL and each final
netlist, with the ``map_data`` checks), gate check (11 cases on the RTL
and each final netlist), bank testbench, and ``make clock-stages``. The
worst path of revision A is a reset path, ``rst_n`` to
``u_ingress.in_cfg`` (+0.104 ns); the 64 ``map_data`` flops, which
``rst_n`` now also reaches, have at least +0.387 ns on every path into
them, ``rst_n``'s included. The mutant survivors are 7 and 25 in A and B
and 7 and 27 in the derivative (revision A's 25), as in release 4.0; in
s47 control mutant 95, lane 3's last-cell marker without reset, survived as
well (2 control mutants proved equivalent), where s46 proved 4 equivalent
and caught the rest; the design and the bench are the same in s46 and
s47. The faults check
holds the new fault ``map_data_register_never_reset`` in each
configuration.

The derivative's ``logic_power_mw`` is 46.20 mW against the 45.0 mW goal,
0.36 mW more than release 4.0's k8; it stays in ``signoff/pending``. No
attempt on it was made here, since this release only mends ``map_data``.
The lock check is not applicable in the clean checkout; ``signoff run
--only lock`` in the working tree passed 3 of 3 on each configuration
(q43).

Release run
-----------

The record rows of s46 to s48 in ``runs/signoff.csv`` were committed
(2af028e), and the documents after them (7571114). One ``make signoff
SIGNOFF_PAIRS=base SIGNOFF_FLAGS=--release`` from a clean checkout of
7571114 with ``build/`` empty took 66 minutes (3,985 s) and gave
``SIGNOFF PASS`` on revision A (s49: 31 checks passed, record 18 of 18,
faults 44 of 44) and revision B (s50: 32 passed, record 18 of 18, faults
44 of 44), every own check passed, and the DEFs 536a9bba, 34ddab4d and
c3a23ac6 again (``runs/s49_s50_release_verdicts.txt``). The derivative was
built but not judged in that run, since its goal is open. Control mutant
95 survived in both runs, as in s47. 7571114 is tagged ``v4.1``.
