Release 4.0: derivative on the 1 KB SRAM
========================================

The derivative ``jongsong_dem-1k`` (``make REVISION=1K``) is a drop-in for
revision A of release 3.1 on a chip whose memory list holds only
``sky130_sram_1kbyte_1rw1r_32x256_8``. It keeps revision A's function, cycle
for cycle at every port, its outline, pins, pin order, port budgets and
every limit and goal of the specification, ``logic_power_mw`` at most
45.0 mW included. Each 512-word bank becomes two 256x32 macros, sixteen in
all, selected by bank address bit 8. Revisions A and B of 3.1 stay as they
are. The derivative is not signed off: see Closure and Open items.

Power budget
------------

``scripts/power_budget_1k.py`` (commit 018d75d) estimated the added
standard-cell power from revision A's sign-off run s38 before the floorplan
was chosen: 384 nets (write data and both addresses of 8 banks) gain a
second macro pin and its wire, at 0.19 fF/um and 6.89 fF a pin, and the
macro gates, select flops and read muxes come on top. ``dout1`` switching
counts as macro power (8.9 uW by extraction in s38).

=========================================  ============  ====================
option                                     added (mW)    ``logic_power_mw``
=========================================  ============  ====================
F1 as planned (read ports in the pair)     1.24          45.72
F1, write ports in the pair, mirrored      0.46          44.93
F2, 4 x 4 array                            0.85          45.32
any of them with idle inputs held          -             44.6 to 44.8
=========================================  ============  ====================

These are estimates on revision A's placement. Gating the capture
registers, lane copies and stored sweep values would have saved about 0.82,
0.65 and 0.33 mW more.

Floorplan trials
----------------

``flow/jongsong_dem/trial_1k.tcl`` takes a floorplan through placement,
repair and global routing on ideal clocks (runs trial_gr_F1, trial_gr_F1S,
trial_gr_F2 at 6e26a19). Overflow counts gcell edges over the adjusted
capacity.

==========  =====================================  ===========  =========  ==========
trial       global route                           accumulator  lanes      wire
==========  =====================================  ===========  =========  ==========
F1          4 edges over, all with free tracks     +1.51 ns     +0.62 ns   2.61 m
F1S         36 edges over, all with free tracks    +1.93 ns     +0.52 ns   2.70 m
F2          routed with congestion, over 8,000     +0.72 ns     +0.72 ns   2.75 m
            gcells in the report
==========  =====================================  ===========  =========  ==========

F2 is rejected for its overflow and for its accumulator slack, since no
register may be added for its 2 mm wires (the locked testbench expects
every map at latency 27). F1S, the budget's choice, placed its lane
registers in a dense middle of the central channel, where the sweep spare
cover reached 112 to 114 um (limit 85) and, with the bins let out, a spare
flop lay 320 um from an ungated leaf. F1 passed every spare rule and is the
floorplan of the derivative. The picture of its final layout is
``runs/layout_1k.png``, and that of F1S at global placement
``runs/layout_1k_trial_f1s_gpl.png``.
F2 never reached a routed layout, so no power worklist exists for it; the
budget's estimate stands instead.

Supply ties of turned macros
----------------------------

Turned, the macro's met4 ring sides run east-west. Each row sits where a
VPWR strap covers the top vccd1 side (y0 = 12.73 mod 54.4 um: south row
121.53 um, north row 1209.53 um). No strap can cover a vssd1 side as well.
The first routed layout (k1) tied vssd1 by met4 stubs through the halo and
left 112 met4 shorts: the macro's LEF obstructs met4 with a 0.14 um line
along both R0 side edges. Each macro now has a met5 VGND plate from its
south vssd1 side into the first VGND strap, with 98 vias on the side.
The floorplan check asserts a VPWR via on vccd1 and a VGND via on vssd1 of
every macro, and fails with a row moved 5.44 um (fault
``macro_row_off_strap``). Sign-off's grid, macros, routing, DRC and LVS
checks passed on layout k7.

Layout attempts
---------------

=====  ========  ==================================================  ==============================
run    commit    change                                              result
=====  ========  ==================================================  ==============================
k1     701e1ad   F1, met4 VGND stubs                                 112 DRC shorts at finish
k2     df45f09   met5 VGND plates                                    clean; sign-off setup +0.066,
                                                                     hold +0.106 ns; 45.34 mW
k3     6e26a19   capture registers gated                             spare cover 87.7 um, then
                                                                     spare leaves 317 to 345 um
k4     -         F1S without capture gating                          spare leaf 320 um, cover 112 um
k5     -         input hold, capture in the pair channel             cover 116.7 um at the bank
                                                                     channel mouths; with 20 um
                                                                     mouths a spare stub of 245 um
k6     -         capture at the pair channel mouths                  register skew 0.203 ns
k7     28fb572   ECO branch buffer, second trim pass                 skew 0.128 ns, DRC 0
k8     790e209   same, escaped name fixed                            as k7; sign-off setup +0.052,
                                                                     hold +0.108 ns; 45.84 mW
=====  ========  ==================================================  ==============================

The power figures are the standard cells and clock tree of each run's
``power/instances.tsv`` (``make power-worklist`` with ``POWER_TABLE_ONLY``,
runs q30 and q31), against 44.475 mW for revision A of 3.1 on the
same table (s38).

=======================  ============  ===========  ===========
class, mW                A, 3.1 (s38)  k2 (F1)      k8 = s42
=======================  ============  ===========  ===========
clock tree               10.821        10.907       11.575
registers                16.135        16.154       16.188
logic                    17.519        18.278       18.075
``logic_power_mw``       44.475        45.340       45.837
=======================  ============  ===========  ===========

Input hold took the banks' logic from +1.17 mW (k2) to about +0.6 mW over
revision A, but the clock tree grew by 0.67 mW: the trunk from 4.19 to
4.72 mW, after the second trim pass sized 40 tree cells to hold the
register skew under 0.15 ns, and the projection's first rotation gate by
0.10 mW. Capture-register gating, the one remedy with a saving near the
shortfall, is held back by the spare rules: the sweep spare flops need
ungated leaves of four ordinary flops within 250 um, and near the lanes
only the capture registers give them.

Closure
-------

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
ac09813 with ``build/`` empty judged all three configurations. Revisions A
and B passed again with the final DEFs of s36 and s37 (s40: ``SIGNOFF PASS
jongsong_dem: 30 passed``, s41: ``SIGNOFF PASS jongsong_dem-b: 31
passed``). The derivative's layout equals k8, and its sign-off (s42) gave::

    PASS  faults       50 of 50 items passed, 256 s
    OPEN  power        0 of 1 items passed, 424 s
    OPEN  ir           0 of 1 items passed, 424 s
    OPEN  goals        6 of 7 items passed, 0 s
            error logic_power_mw: this run measured no figure power_mw
    SIGNOFF OPEN jongsong_dem-1k (not signed off): 28 passed; open: power, ir, goals

Its own checks all passed but the power table::

    CLOCK STAGES PASS register skew 0.129 ns on the sign-off figure (route 0.170, eco 0.128, sign-off 0.129 ns)
    SPARE REPORT PASS 624 spares, 624 free, 0 faults: ... buf_8 98.7 ... um (limit 100)
    SCAN SHIFT PASS 8 chains, 630 to 641 flops, 5101 in all, 96 of them spare flops
    GATE CHECK PASS 11 cases on the RTL and on the netlist build/jongsong_dem_1k/final.v
    BANK TEST PASS seed 1: cap_data equal in 20000 cycles, 12409 reads (12317 of known words), both wrappers
    POWER TABLE FAIL logic_power_mw 45.837 mW from build/signoff/jongsong_dem-1k/power/instances.tsv, limit 45.0 mW

=========================================  ==============  ==============
figure                                     A, 3.1 (s36)    derivative (s42)
=========================================  ==============  ==============
setup at ss, sign-off's extraction         +0.077 ns       +0.052 ns
hold at ff                                 +0.113 ns       +0.108 ns
shift / capture setup                      17.06 / 16.09   16.61 / 15.89
register skew, sign-off's extraction       0.096 ns        0.129 ns
mean insertion at ss                       4.459 ns        4.510 ns
utilization                                42.69%          54.75%
cells (synthesis)                          39,638 and 8    40,232 and 16
                                           macros          macros
standard cells and clock tree              44.47 mW        45.84 mW (table)
clock / registers / logic                  10.82 / 16.14   11.58 / 16.19
                                           / 17.52         / 18.08
static drop per rail                       12.07 / 10.38   not measured
                                           mV
=========================================  ==============  ==============

The worst setup path of the derivative ends at a write data pin of a macro
(``u_bank_0_3.u_sram_hi/din0[20]``, +0.052 ns), behind the input hold's AND
gate and the wire to the far macro of the pair; the worst hold path is
revision A's (``u_bin.height_4``, +0.108 ns). Skew and insertion grow with
the derivative's tree, which drives sixteen macro gates at the pair
channels' mouths and one ECO branch buffer. Utilization rises with the
macro area (3,051,401 against 2,276,000 um2) and with the buffers of the
long bank wires (481,263 against 451,277 um2 of cells).

Package
-------

``make REVISION=1K views`` in the record checkout wrote every view of the
derivative but the IR report and its picture, which need sign-off's IR
check. The package check passed 22 of 25 items; the three failures are
those two files and the package as a whole. The Liberty against sign-off's
timing found 0 defects. Revision A's package of s40 passed 51 of 51.
``make check-views REVISION=1K`` passed 73 of 77 items: the same three
and the comparison of the two packages' pins, which it does not make while
one package is incomplete. The pins, their order and the outline are held
to revision A's by sign-off's frozen check (4 of 4) and the pin file by its
rebuilt check in s42. ``eco/base.sha256`` holds the derivative's DEF and GDS
content beside revisions A and B.

At 6d2336f, after a comment and an unused setting left
``flow/jongsong_dem/settings_1k.tcl``, the derivative's flow rebuilt the
final DEF of s42 byte for byte (533e56a2) at 8 threads.

Open items
----------

- ``logic_power_mw`` is 45.84 mW against 45.0 mW after three attempts
  (k2: 45.34 mW with the plan's orientation; capture-register gating, held
  back by the spare leaf rule; k8: input hold, 45.84 mW with the grown
  clock trunk). It stays in the pending list with that figure.
- The power, IR and logic power goal checks of sign-off stop on the 2 KB
  macro's fixed power in the specification's limits for revision A, which
  the derivative must include. ``make power-table-1k`` stands in for the
  power figure. No check measures the derivative's static drop.
- The derivative's package lacks its IR report, which needs the IR check,
  so ``make check-views REVISION=1K`` fails (73 of 77) and compares no
  pins.
- No ``--release`` run was made and no ``v4.0`` tag is set.

Record r14 (release 4.0 completed) follows up these items: with its own
limits file the derivative's power, IR and goals checks run, its package
holds the IR report, and the logic power goal stays open.
