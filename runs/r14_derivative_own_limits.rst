Release 4.0 completed: the derivative on its own limits
=======================================================

Record r13's run s42 judged the derivative ``jongsong_dem-1k`` with revision
A's limits file of the specification included beside its own. Revision A's
``[power]`` names the 2 KB macro at 10 mW, and the sign-off command wants
every macro so named in the layout, so the power, IR and goals checks
stopped. That was a fault of the limits included, not of the command. The
specification's limits file for the derivative now holds revision A's
limits and goals with the 1 KB macro's power (10 mW) and macro area, and
the derivative's configuration includes it alone (commit 4e4139d, after
the lock was copied in at d28d874). Revisions A and B, and the derivative's
layout, are unchanged.

Power and IR on the record layout
---------------------------------

Run q34 took sign-off's lock, power, IR and goals checks on the record
layout k8 in the working tree (``runs/q34_k8_power_ir.txt``):

=======================================  ==============  ==============
figure                                   A, 3.1 (s36)    derivative
=======================================  ==============  ==============
power on the workload                    145.92 mW       220.93 mW
SRAMs (10 mW each and Liberty pins)      101.44 mW       175.10 mW
clock tree / registers / logic           10.82 / 16.14   11.57 / 16.19
                                         / 17.52 mW      / 18.07 mW
``logic_power_mw``                       44.47 mW        45.84 mW
static drop ``VPWR``                     12.07 mV,       34.42 mV,
                                         0.67%           1.91%
static drop ``VGND``                     10.38 mV,       24.32 mV,
                                         0.58%           1.35%
=======================================  ==============  ==============

The drop is within the 3% per rail, so the grid ties stay as they are. Its
worst points are the centres of the middle macros, farthest from the feed
points at the die edges (``VPWR``: ``u_bank_1_1.u_sram_hi``; ``VGND``:
``u_bank_0_2.u_sram_lo``). The figures equal those of the power table of
s42 (45.837 mW), since the layout and activity are the same.

Attempts on the power goal
--------------------------

Design review row 39 asked which layout is the best that passed every
other check, and why the layout kept is k8. Layout k2 had only had
sign-off's slack and power checks (q30). It was rebuilt in a separate
worktree at its commit df45f09, with revision A's layout of s36 as its
start: the flow's figures repeated exactly (setup -0.044 ns, TNS -0.087,
hold +0.117 ns, cell area 462,201 um2, register skew 0.132 ns on
OpenROAD's extraction). That layout was then judged whole with the
derivative's configuration of 4e4139d and its own checks (run q35,
``runs/q35_k2_verdict.txt``): every sign-off check passed but the
``logic_power_mw`` goal and the record check, whose ``runs/signoff.csv``
in that commit has no row for the derivative. Faults 50 of 50, DRC and LVS
clean, IR 34.5 mV (1.92%) on ``VPWR``; own checks: floorplan 18 of 18,
clock stages 0.131 ns on sign-off's extraction, spare report worst 88.4 um
(``nor2_``), scan shift, four-state, gate check and bank test passed.

=====  ========  =====================================  ============  ==============================
run    commit    layout                                 logic power   other checks
=====  ========  =====================================  ============  ==============================
q35    df45f09   k2: F1, met5 VGND plates, no input     45.34 mW      all passed (record row aside)
                 hold
s45    4e4139d   k8: input hold, capture at the pair    45.84 mW      all passed
                 channels' mouths, second skew trim
=====  ========  =====================================  ============  ==============================

So no check failed k2. It was left because it missed the goal, and the
remedies that followed (capture-register gating, held back by the spare
leaf rule; the input hold) ended at k8, 0.50 mW worse: the input hold took
about 0.6 mW off the banks' logic, but the capture registers at the pair
channels' mouths and the second skew trim grew the clock trunk from 4.19
to 4.72 mW (record r13). The best figure is k2's 45.34 mW. What limits it
is the second macro pin and its wire on the 384 shared write data and
address nets of the eight banks: the banks' logic takes 1.17 mW more than
revision A's (q30), the figure 0.87 mW more, where revision A left
0.53 mW. k8 stays the layout of release 4.0, since k2 misses the goal as
well and the release's record is held to one layout; k2 is the start for
a further attempt.

Closure
-------

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
4e4139d with ``build/`` empty judged all three configurations (s43, s44,
s45; ``runs/s43_s45_record_verdicts.txt``). The final DEFs equal those of
s36 (87787e0f), s37 (089ef1fc) and s42 (533e56a2) byte for byte, so no
input moved a layout::

    SIGNOFF PASS jongsong_dem: 30 passed; not applicable: lock, frozen, levels, record
    SIGNOFF PASS jongsong_dem-b: 31 passed; not applicable: lock, levels, record
    PASS  power        4 of 4 items passed, 476 s
    PASS  ir           2 of 2 items passed, 642 s
    OPEN  goals        5 of 6 items passed, 0 s
            fail logic_power_mw: 45.837 (at most 45) [open: ...]
    PASS  faults       50 of 50 items passed, 238 s
    SIGNOFF OPEN jongsong_dem-1k (not signed off): 30 passed; open: goals; not applicable: lock, levels, record
    make signoff: every part passed, pairs base  1k

Only the ``logic_power_mw`` goal is open on the derivative; its power and
IR figures equal q34's. Every own check passed on all three: floorplan,
clock stages (A 0.096, B 0.115, derivative 0.129 ns on sign-off's
extraction), spare report (derivative worst 98.7 um, ``buf_8``), scan
shift, four-state simulation, gate check and the bank testbench. The
derivative's mutants gave all 93.3% (survivors 7 and 27, revision A's) and
control 100%: control mutant 97, a survivor in s42, was proved equivalent
this time. The run wrote the derivative's figures into
``runs/signoff.csv``, power among them (220.934 and 45.8375 mW); rows with
a leading ``+`` that commit 26fa1b7 had copied in by mistake were taken
out of the committed file.

Package
-------

``make REVISION=1K views`` in the record checkout wrote the whole package,
the IR report and its picture among them (``runs/ir_1k.png`` is a copy):
the package check passed 51 of 51 items, as revision A's package of s43
did, and the Liberty against sign-off's timing found 0 defects. The timing
report, Liberty views, pin file and spare report equal those of s42's
package byte for byte. ``make check-views REVISION=1K`` passed 109 of 109
items, with the comparison of the derivative's pins against revision A's
package: west 53, east 65 and south 21 pins at equal positions, the north
order, and 144 pins alike in set, direction and layer.

Open items
----------

- ``logic_power_mw`` is 45.84 mW on the record layout against 45.0 mW
  (best layout k2: 45.34 mW), and stays in ``signoff/pending`` under its
  sign-off key. No ``--release`` run was made and no ``v4.0`` tag is set.
- The 10 mW a macro and every figure through the 1 KB macro rest on the
  specification's fixed power and a typical-only view, so power and drop
  are estimates, as the command notes.
