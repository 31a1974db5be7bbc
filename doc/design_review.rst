Design review
=============

The plan was read against the requirements before any design work, and
read a second time. Later sections hold the findings of each release. Each
row below is a fault that was shown with a concrete case. The fix went into
the specification before the RTL was written, and every row names the test
or run that covers it. Runs are named as the testbench names them
(``test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - End of frame in cycle c puts the last write in A3 at c+13. Moving the
       buffer to FULL only after that write and then starting the lanes gives
       the first east beat at c+28 or later, not c+27.
     - critical
     - The close marker is decoded at A1 and the lane start is registered in
       parallel, so lane address 0 loads on the edge at which the SRAM
       registers the last write.
     - ``FIGURE map_latency_cycles`` of ``test=workload``, whose frames
       include ends followed at once by a frame start. Every run also holds
       each map with idle lanes to exactly 27 cycles.
   * - 2
     - Observed bins 0 and 9 with 1 to 8 empty: the fill of bin 1 needs an
       8-way select, a difference, the tilt test, a division by 9 and
       rounding in one cycle, about 12 to 15 ns at the slow corner.
     - major
     - The gap difference and tilt test are computed as the closing cell
       enters the window, and each gap cell in the window is marked with the
       difference and a constant weight from a table, so the label stage
       multiplies once and selects.
     - Gaps of 8 bins (filled) and 9 bins (not filled) at the start of each
       bank's first sector in ``test=terrain``; lane timing at ss after
       placement.
   * - 3
     - Ground at 0 in bins 0 to 9, a rock of 125 in bin 10, sensor height
       250. The rock is both the steepest and the last observed cell, so its
       line of sight never passes above the last observed height and bins 11
       to 20 come out unknown.
     - critical
     - Occlusion compares the line of sight with a reference height taken from
       the observed cells other than the steepest one, 0 if there is none.
     - The rock case and a crest in ``test=terrain``.
   * - 4
     - Cells X Y X and X Y Z X on consecutive cycles lose the first point's
       hit, because its word has left A3 and its read is stale.
     - major
     - W1 and W2 keep the last two words that left A3, and a point merges
       with the newest match among A3, W1 and W2 with its read suppressed.
     - ``test=repeats`` (distances 1 to 3, long streaks, across a buffer
       change) and the assertion in ``dem_sram_bank`` that no port 1 read and
       port 0 write of one address meet in one cycle.
   * - 5
     - Pose words sent between frames or during the post-reset clear were
       ignored, and reset left a hit threshold of 0, so every cell of the next
       map was observed at height 0.
     - major
     - Configuration words are taken at any time outside reset, reset loads
       legal values (identity rotation, threshold 1), and a count of 0 is
       never observed.
     - ``test=config`` and the first map after reset in ``test=reset``.
   * - 6
     - Back-to-back frames with a new pose: the old frame's last point, still
       in rotation, would add the new translation, and sweep values latched
       on the same edge lag one frame.
     - minor
     - The whole pose is read in the first rotation stage and the translation
       travels with the point. Each buffer stores the sweep values that become
       active at its frame start.
     - Back-to-back frames with large pose and sweep changes in
       ``test=config``.
   * - 7
     - With two lanes the window fills in 16 cycles and every second frame of
       600 beats overruns.
     - major
     - A two-lane build reads both banks of a lane in the same cycle until the
       windows are full.
     - Not built. Only the four-lane build exists, so no test applies.
   * - 8
     - A synchronous reset drops the lane enables in its first cycle, so
       registers behind closed clock gates keep their power-up values.
     - minor
     - Reset is ORed into the enable of every clock gate whose registers have
       a reset (bank, lane and configuration gates), so they are cleared
       behind a closed gate too. The projection stage gates take none, as
       their registers have no reset. The minimum reset of 4 cycles includes
       the gate latch's cycle.
     - ``test=reset`` (random start state, mid-sweep, exactly 4 cycles) and
       the four-state simulation from X.
   * - 9
     - Cells 3 and 9 observed: the cross product for cell 10 depends on which
       cell the loop chose in the previous cycle, so the loop holds a multiply
       and a wide compare.
     - minor
     - The window computes an exact slope key, and the loop compares keys.
       The occlusion cross product sits outside the loop.
     - The key proof in the specification (section Slope key), the model's
       exhaustive key test, directed slopes one step apart in
       ``test=terrain``, and the lane loop's placed timing at ss.
   * - 10
     - A strip sized from 42/47 alone ignores the tap cells that leave with
       it, so revision B measures about 46.8%.
     - minor
     - The strip height is set at RTL freeze from the cell, tap and macro area
       of revision B's core.
     - The floorplan check script on the placed revision A and revision B
       layouts.
   * - 11
     - Port 1's address bits 2 to 6 and chip select sit on the macro's east
       edge, and met4 straps cannot cross the macros.
     - note
     - Pin sides and the met4 straps were corrected in the floorplan.
     - The floorplan check script (pin sides, macro orientation) and the grid
       check of sign-off.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 12
     - Sensor height 250, ground at 0 in bins 0 to 9, a rock of 75 in bins 10
       and 11. Bin 11 is the steepest, the last other observed cell is the
       rock top, and the line of sight at bin 12 (60) lies below it, so the
       ground behind the rock comes out unknown.
     - major
     - The reference height is the lowest observed cell before k other than
       the steepest, 0 if there is none.
     - Rocks two and three bins deep in ``test=terrain``.
   * - 13
     - A buffer freed when its last address is cleared, about 12 cycles before
       its last cell is labelled, lets a new frame overwrite the sweep values
       that the last cells still use.
     - major
     - The buffer becomes free on the edge that puts the map's last beat into
       the east register, and the lanes count as idle only after cell 511.
     - Frame starts in each cycle from 3 before to 3 after the free point,
       with changed sweep values and with the other buffer's map queued, in
       ``test=overrun``.
   * - 14
     - A 10% derate on the typical SRAM view does not cover the slow corner,
       so a half-cycle read can pass timing and fail in silicon.
     - major
     - The SRAM instances carry late and early derates taken from the
       standard cells' measured slow-to-typical and fast-to-typical delay
       ratios.
     - The constraints of every mode and the slack check of sign-off.
   * - 15
     - Reciprocal keys of a fixed width never make equal slopes equal, so a
       tie picks a winner that depends on the table width.
     - minor
     - The key is floor(4096 d / (2b+1)) with the sign outside, which is exact,
       and the earlier cell wins a tie.
     - Equal-slope cases in ``test=terrain``, with each of bins 0 to 29 as
       the earlier cell of a pair, the fault ``slope_reciprocal_bin5_low``,
       and the model's exhaustive key test.

Release 1.2 change plan
-----------------------

The plan for the metal-only change of release 1.2 was read against the
release 1.1 RTL, run records and sign-off configuration. Rows 16 to 20 are
its findings. The run names are those of the run table (runs/README.rst).
Release 1.2 stays at its commit 0ba51a7 (tag ``v1.2``). Its patches, plans,
ECO sign-off configurations and the 1.1 checksums left main with release
2.0. The checks named below ran on the way to that commit: the record runs
s16 and s17 at 0f84337 and the release runs s18 to s21 at 0ba51a7, which
stand. The metal-only stage and its own checks remain in the flow for the
next change in metal.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 16
     - The steep-gap term is taken from the tilt comparison, which already
       ends on the lanes' worst paths (lane 3 to ``decide_longest`` +0.62 ns
       in s12). Three spare gates behind it add 0.6 to 1 ns at ss and load
       ``fill_mark[2]`` and ``decide_longest``.
     - critical
     - A slack estimate per lane comes before any RTL work, and the late net
       drives only the last gates of the patch. If the change still can't
       close, it leaves the release.
     - Feasibility in record r09: estimates by ``make eco-plan``, three
       routed forms on revision A and the last of them on revision B. Lane 3
       of revision A missed by 0.17 to 0.36 ns in every form, so the
       steep-gap flag left release 1.2 and came with the base layers of
       release 2.0. The status change has sign-off setup and hold on both
       ECO layouts (s16, s17; release runs s20, s21).
   * - 17
     - A long new net breaks an antenna ratio, and the router's repair puts
       a diode into the filled 1.1 layout, so ``cells_added`` becomes 1 and
       ``base_layers`` fails.
     - major
     - Antennas are cured by metal bridges alone (the route session's
       bridge option), and the splice refuses any change to the components.
     - Sign-off antenna check and ``[frozen]`` figures (``cells_added``,
       ``cells_removed``, ``cells_moved``, ``cells_resized`` all 0, as goals)
       on both ECO layouts (s16, s17, s20, s21).
   * - 18
     - Incremental routing after destroying the touched nets also moves
       neighbouring nets and the clock trunks, which shifts skew and hold
       where no hold buffer can be added, and changes more masks.
     - major
     - In a scratch session from the DEF every other net is held as special
       wiring, only the touched nets are routed, and their wiring is
       spliced into the patched DEF (``scripts/eco_splice.py``).
     - ``nets_rerouted`` held to the plan's 17 touched nets as a goal, and
       ``make clock-wiring``, which compares every clock net's wires and pins
       between the 1.1 and 1.2 layouts (s16, s17, s20, s21).
   * - 19
     - No checksum of the 1.1 layouts was recorded, and ``build/`` can be
       gone, so a rebuilt base silently becomes the ``[frozen]`` start.
     - major
     - The 1.1 release commit is built in a clean checkout of its own, and
       its DEF and GDS checksums (GDS dates zeroed) are committed in
       ``eco/release_1_1.sha256`` at the release 1.2 commit.
     - ``make base-checksum``, and ``make mask-diff``, which shows no base
       layer changed between the 1.1 and 1.2 GDS, in every ``make signoff``
       of release 1.2 (s16 to s21).
   * - 20
     - ``design`` is set in the common sign-off configuration, which an
       included file can't override, so the ECO configurations would run the
       rtl, bench and mutant checks on the unpatched RTL, and the base fault
       files would plant faults in the base build.
     - major
     - ``design`` moves to the two base configurations. Each ECO
       configuration takes the patched copy's design file, written by
       ``make eco-source``, and has its own fault file whose builds remake
       that copy.
     - The ECO configurations' bench, coverage, mutants, rtl and equiv
       checks on the patched RTL, and their faults seen to fail, at the
       release 1.2 commit (s16, s17, s20, s21).

Release 2.0 base-layer spin plan
--------------------------------

The plan for release 2.0 was read against the requirements, the whole plan,
and the release 1.1 and 1.2 RTL, records and scripts. Rows 21 to 24 are its
findings. The function changes held in every case tried: sector ends, the
first sweep after reset, T = 0, spans of 9 and 10 bins, and an event in the
frame-done cycle. So did the latency and chain-length budgets.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 21
     - Circles of 100 um over a lane's registers in a 683 um column need
       about 8 clusters per lane, some 53 in all. At 1.5% of the cells that
       is about 9 cells per cluster, fewer than the mix's kinds, so a
       register within 100 um of a cluster can still lie 150 um from the
       ``o21ai_2``, ``a21oi_2`` or ``buf_8`` that the step patch of release
       1.2 needed in lane 3 of revision A.
     - major
     - The distance rule is per core kind (NAND2, NOR2, AOI21, OAI21,
       inverter, buffer of drive 8, scan flop), and the count follows from
       it on the worse revision, up to about 2% of the cells (specification,
       section Spare cells).
     - Spare report distance rule on both final layouts in ``make signoff``
       (runs s24 and s25, worst 96.3 and 93.0 um).
   * - 22
     - The routed clock repair meets its bound on the router's extraction,
       and the later ECO stage resizes trunk drivers (1.1, revision B:
       ``clkbuf_8`` to ``clkbuf_16`` and five capacitance repairs), so
       0.164 ns at the repair became 0.213 ns at sign-off. Balance at clock
       tree synthesis doesn't survive routing either (record r07: revision B
       0.050 ns placed, 0.294 ns routed).
     - major
     - The tree is judged after its last change: no stage after the routed
       repair resizes a clock buffer unless the repair runs again after it.
       The flow fails when the final layout's clock report spread exceeds
       0.15 ns.
     - Clock report with the repair's, the ECO stage's and sign-off's
       figures in ``make signoff``.
   * - 23
     - Spare clusters among the lane registers sit behind the lane gates
       (enable ``start | busy | ~rst_n``). A spare flop joined to its
       nearest leaf is gated, so a later status change that registers
       ``map_last`` in it would hold 1 after ``busy`` falls.
     - minor
     - Spare flops hang on ungated ``clk`` leaves that ordinary flops share,
       with a clock stub of at most 250 um, and clusters go only where an
       ungated flop lies within 110 um.
     - Spare report clock-root rule; clock report spare-flop table.
   * - 24
     - The chain tracer skips ``spare_`` flops, so a chain through one
       breaks. The spare report would flag each chained spare flop three
       times (scan pins not tied, ``Q`` loaded). ``eco/rtl.patch`` no longer
       applies to a status unit that holds the flags, and
       ``eco/layout_a.eco`` names 1.1 nets that a new synthesis doesn't
       keep.
     - minor
     - The chain tracer, the spare report and the specification accept
       spare flops on chains. The 1.2 patches, plans, configurations and 1.1
       checksums leave main and stay at commit 0ba51a7 (tag ``v1.2``). The
       metal-only stage runs in ``make signoff`` only when ``eco/`` holds a
       plan.
     - Scan shift simulation over all 8 chains and spare report in ``make
       signoff``; release 1.2 stays at its tag.

Release 3.0 speed grade plan
----------------------------

The plan for release 3.0 was read against the requirements, the whole plan,
the specification's limits and testbench, and the release 2.0 RTL,
constraints, worst-path reports and records. Rows 25 to 29 are its
findings. The SRAM half-cycle read, the accumulator loop, the port paths
with their budgets kept in ns, scan shift and capture, hold, the exact
27-cycle latency and 15-cycle queue delay, the period of the power
workload, the lane copies of the sweep values and IR drop held in every
case tried.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 25
     - Stages 1 to 3 of the binning unit each hold three dependent CORDIC
       iterations of about 3.45 ns at ss (``u_bin.vector_1[21]`` to
       ``vector_2[39]``, +0.44 ns at 12.5 ns in s24). Ten iterations and the
       range product can't be spread over five stages with fewer than three
       iterations in one, so rebalancing the stages leaves -2.06 ns (A) and
       -1.86 ns (B) at 10 ns.
     - major
     - The iterations get faster carry networks, with the sign ready early,
       bit exact. A trial synthesis of the binning unit at 10 ns comes
       before the rest of the work.
     - ``make trial-bin``: the unit alone meets 10 ns and 8.5 ns by the
       estimate with release 2.0's text, and the form that sums both
       directions and picks by the sign gives the same netlist (record r11).
       Setup at ss of both final layouts in the record runs s28 and s29,
       with the binning unit's worst path in the record.
   * - 26
     - The plan's table showed only the worst path of each class. The
       capture reports give ``u_lane_0.fill_difference[8]`` to
       ``decide_offset``, the 13 by 16 gap-fill product, at +1.12 ns (A) and
       +1.22 ns (B) at 12.5 ns, so -1.38 and -1.28 ns at 10 ns, and no
       planned remedy touched it.
     - major
     - The worklist is every endpoint under +2.5 ns at 12.5 ns in sta.tsv of
       both revisions, grouped by the logic that sets it, each group with its
       remedy.
     - ``scripts/worklist.py`` on the release 2.0 sign-off runs and on the
       record runs s28 and s29: the worklist table of record r11, with each
       group's worst slack in 2.0 and in 3.0.
   * - 27
     - ``rst_n`` was budgeted at 40% of the period, 4.0 ns at 10 ns, which
       breaks port timing in ns. Revision B's reset path (+0.84 ns at
       12.5 ns, through buffers alone to ``u_lane_0.cell_data[8]``) is
       -0.66 ns at 10 ns even with 4.0 ns and -1.66 ns with 5.0 ns.
     - major
     - ``rst_n`` keeps 5.0 ns, written in ns. The lanes and the accumulator,
       whose outputs don't reach a port in reset, take a local reset
       register one cycle behind ``rst_n``. The ingress, egress and status
       unit stay on the direct reset, and so do the banks, for the
       post-reset clear of address 0.
     - The testbench's reset run at 10 ns; the four-state simulation with a
       reset of exactly the minimum 4 cycles and the lane gate check, on the
       RTL and both final netlists in ``make signoff``; the reset group of
       the worklist in s28 and s29; the fault that puts the banks on a local
       reset.
   * - 28
     - Release 2.0 caught 27 of 30 general mutants against a bar of 26. New
       arithmetic draws new mutants, and two more survivors would fail the
       check, while a locked testbench and frozen cases leave no way to
       answer them.
     - major
     - The model's reference behaviour and the release 2.0 cases stay. The
       case generator may add stimuli to the existing runs' case files to
       answer a survivor.
     - The mutant check of both configurations on the release 3.0 RTL: 28
       of 30 and 19 (A) or 20 (B) of 20, no new survivor, so no stimulus was
       added (verification document, section Local resets and lane copies);
       the mutant check in the record and release runs.
   * - 29
     - A 3.5 ns insertion target lies below every tree of this block that
       met 0.15 ns of skew (4.19 to 4.95 ns by sign-off's count), and it
       gains about 0.11 to 0.17 ns of on-chip variation, since the ports are
       timed against the mean arrival and the variation acts only on the
       divergent part.
     - minor
     - Insertion delay is reported for each revision and not bounded. The
       integration notes give the top the new figures.
     - The clock report in ``make signoff`` (s28, s29); the insertion table
       of the integration notes from the release 3.0 packages.


Release 3.1 power recovery plan
-------------------------------

The plan for release 3.1 was read against the requirements, the whole plan,
and the release 3.0 RTL, constraints, workload and records. Rows 30 to 32
are its findings. The west input budget (the word check is register to
register behind the ingress), scan with gated registers (``test_mode``
opens every gate in shift) and the capture gate's enable from a local
register held.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 30
     - On the workload (9,242 cycles, 7,727 points, 180 configuration
       words), gating every quasi-static register and the capture registers
       in their idle cycles saves about 3.5 to 4.4 mW, while a goal of
       44.0 mW needed 4.8 mW, and sizing recovery is held off the CORDIC and
       slope paths by the 0.2 ns stop. The plan counted 96 lane copies
       (there are 128) and left out the 64 stored sweep values.
     - major
     - The goal is 45.0 mW. The projection stages, loaded every cycle, join
       the worklist as a group gated per stage on its point valid, and the
       counts are corrected.
     - ``make power-worklist`` on the release 3.0 runs s32 and s33 and on
       each candidate layout (record r12); ``logic_power_mw`` in sign-off of
       both final layouts (s34, s35).
   * - 31
     - The configuration registers load their reset values in every reset
       cycle. Gated on a configuration word or a frame start, both 0 in
       reset, they would keep the old pose: write 0x1000 to rotation element
       1, start a frame, hold ``rst_n`` low for 4 cycles in mid-frame, then
       send a frame without configuration words, and release 3.1 would map
       it with 0x1000 where 3.0 uses the identity. A direct ``rst_n`` in the
       enable meets a gate clock 1.5 to 1.8 ns early.
     - major
     - The configuration unit takes a local reset register one cycle behind
       ``rst_n``, and both of its gates' enables include it. Gates of
       registers without a reset take no reset term.
     - The testbench's reset run; the four-state simulation with a reset of
       exactly 4 cycles and the gate check, on the RTL and both final
       netlists in ``make signoff``; the fault ``config_gate_without_reset``,
       whose gate check fails in the first reset cycle.
   * - 32
     - In each column's lane area the ungated registers of 3.0 are the bank
       capture registers, the lane copies, two ``capture_en`` flops and a
       lane reset bit. Gating the capture registers and copies leaves no
       ungated leaf of four ordinary flops within 250 um of the middle of a
       lane region, so the spare flops find no leaf.
     - major
     - Every sweep spare cluster keeps an ungated leaf of four ordinary
       flops within 250 um. The capture registers, the lane copies and the
       stored sweep values stay ungated, and so do the last two binning
       stages beside the first lane. The saving given up is counted in the
       worklist.
     - The spare report's clock-root and distance rules and the clock
       report's stubs on both final layouts (s34, s35); the flow runs in
       which the gated capture registers moved the sweep cover to 85.4 um
       and the gated stored values left a spare flop 289 um from a leaf
       (record r12).

Release 4.0 derivative plan
---------------------------

Rows 33 to 37 are the findings on the plan for the derivative on the 1 KB
SRAM (jongsong_dem-1k, specification, sections Banks, Floorplan and Power
of the 1 KB derivative). Each figure below names the run that gave it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 33
     - Floorplan F1. The 1 KB macro obstructs met1 to met4 over its whole
       area. Turned a quarter, its vccd1 met4 ring sides run east-west at
       y0 + 4.76 and y0 + 473.28 um, parallel to the met5 straps (54.4 um
       pitch). With the south row at y 135.50 no VPWR strap lies over
       either side, and the sides are 8.61 pitches apart, so no position
       lines up both. A met4 stub to vccd1 must cross the outer vssd1
       ring, and the met3 sides lie under the obstruction, so every vccd1
       stays open.
     - major
     - Each row's y is derived from the strap pitch and offset so that a
       VPWR strap covers the north vccd1 side of every macro (y0 = 12.73
       mod 54.4 um: 121.53 and 1209.53 um). No position also covers a
       vssd1 side (9.5 um off). The met4 stubs planned for VGND gave 112
       met4 shorts in the first routed F1 layout, across the thin met4
       obstruction along the macro's R0 side edges, so since commit
       df45f09 each macro has a met5 VGND plate over its south vssd1 side
       with 98 vias. The
       floorplan check asserts both ties for every macro.
     - The floorplan check's supply ties on the derivative
       (``scripts/check_macros_1k.tcl``), seen to fail with the north row
       moved up 5.44 um (fault ``macro_row_off_strap``); the power grid
       stage's ``check_power_grid``; sign-off's macro, grid, DRC and LVS
       checks, passed on the derivative's layout in s42 and s45; sign-off's
       IR check in s45, with each of the sixteen SRAMs at 10 mW (row 38).
   * - 34
     - The derivative's ``logic_power_mw`` against 45.0 mW. Macro clocking
       is outside the figure and was already gated per access, so the
       macro gates offset nothing. About 384 nets (32 write data bits and
       8 bits of each address in each of 8 banks) gain a second macro pin
       across the pair, about 0.7 mW at the accumulator's activity, against
       0.53 mW of margin in revision A of release 3.1.
     - major
     - The added power is budgeted from revision A's sign-off run before the
       floorplan is chosen, with the remedies beside it: a pair orientation
       with port 0 in the pair channel, holding the inputs of an idle
       macro, and the capture, lane copy and sweep value gates. The input
       hold is in the RTL. The capture gates were built and taken out
       again, since the sweep spare clusters then found no ungated leaf
       within 250 um (317 to 345 um).
     - ``scripts/power_budget_1k.py`` from s38 (F1 45.72, F1S 44.93, F2
       45.32 mW; 44.6 to 44.8 mW with the input hold); the power worklist
       of the derivative's layouts (q30 without the hold: 45.34 mW); since
       release 4.0's record run s45, sign-off's power check and its goal
       ``logic_power_mw`` on the record layout: 45.84 mW, over the goal,
       which stays pending (specification, section Power of the 1 KB
       derivative; row 39).
   * - 35
     - Floorplan F2 counted on the latency budget's spare register for
       wires of about 2 mm. The locked testbench expects every map at
       latency 27, so a register on the lane or capture path fails every
       map, and the accumulator's capture, merge and A3 loop can take no
       register at all (+0.438 ns in release 3.1, revision A, over about
       1.5 mm).
     - major
     - No register is added. Each floorplan is judged at global route on
       the slack of the accumulator and lane classes as well as on
       congestion and wire length.
     - ``flow/jongsong_dem/trial_1k.tcl`` in runs trial_gr_F1,
       trial_gr_F1S and trial_gr_F2 (F2 rejected, finished with congestion
       in over 8,000 gcells); the locked testbench on the derivative's RTL
       at latency 27 (bench of s42).
   * - 36
     - The bank testbench was to simulate both wrappers side by side, but
       both are ``module dem_sram_bank``, so one compile stops on a
       duplicate module.
     - minor
     - Each wrapper runs the same seeded stimulus in its own compile, with
       the SRAM model's gate check on, and the two ``cap_data`` traces are
       compared cycle for cycle.
     - ``make bank-test``, seen to fail with the half select inverted
       (fault ``bank_half_select_inverted``).
   * - 37
     - The integration notes were to list no difference at the pins. The
       derivative has its own tree and floorplan, and ports are timed
       against the mean insertion, so its insertion delay, Liberty port
       arcs and SPEF differ from revision A's.
     - minor
     - The integration notes give the derivative's insertion delay and
       port timing beside revision A's, and tell a top to use the
       derivative's own views.
     - ``make REVISION=1K views`` with its package check
       (``scripts/check_views.py``) on the derivative's record run (s42: 22
       of 25 items, without the IR report and picture; s45: see row 38),
       ``make check-views REVISION=1K`` with the comparison of its pins
       against revision A's package, and sign-off's frozen and pin-file
       checks against revision A's; the port timing table of the
       integration notes (section 1 KB derivative).

Release 4.0 after its record run
--------------------------------

Rows 38 to 40 are the findings on release 4.0's first record run (s40 to
s42). Each figure below names the run that gave it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 38
     - The derivative's configuration included revision A's limits, whose
       ``[power]`` names ``sky130_sram_2kbyte_1rw1r_32x512_8`` at 10 mW. In
       s42 sign-off's power, IR and goals checks stopped with
       "power.macro_mw: sky130_sram_2kbyte_1rw1r_32x512_8 must be a macro
       of the layout, with a power above zero", so the derivative's static
       drop was never measured and its package lacked the IR report. The
       pending rows called this a fault of the command, but the command did
       as it documents, and the limits included were wrong.
     - major
     - The derivative's limits file of the specification holds revision A's
       limits and goals with the 1 KB macro's power (10 mW) and macro area,
       and the derivative's configuration includes it alone. The three
       ``tool:`` rows left ``signoff/pending`` (commit 4e4139d).
     - Sign-off's power, IR and goals checks on the derivative: q34 in the
       working tree (power 4 of 4, IR 2 of 2: VPWR 34.4 mV, 1.91%; VGND
       24.3 mV, 1.35%) and the record run s45; ``make REVISION=1K views``
       with its package check and ``make check-views REVISION=1K`` with the
       pin comparison on s45 (record r14).
   * - 39
     - The pending row gave 45.84 mW (k8) as the derivative's logic power,
       but k2 measured 45.34 mW on a routed layout, and the record did not
       say which check k2 failed or why k8 was kept.
     - minor
     - k2 was rebuilt at its commit df45f09 (its flow figures repeated
       exactly) and judged whole with the derivative's configuration of
       4e4139d (q35): every sign-off check passed but the ``logic_power_mw``
       goal (45.34 mW) and the record check, which has no row in that
       commit's ``runs/signoff.csv``; the own checks passed too. So no check
       failed k2: it was left because it missed the goal, and the remedies
       that followed ended at k8, 0.50 mW worse. The pending row and the
       README give k2's 45.34 mW as the best figure, what limits it, and why
       k8 stays the layout of release 4.0.
     - Record r14's attempts table, with the run of each figure (q34, q35,
       s45), and the pending row.
   * - 40
     - ``make power-table-1k`` held the instance table to 45.0 mW as an own
       check in ``make signoff``. Once sign-off measures ``logic_power_mw``,
       that duplicates a check that the command makes.
     - minor
     - ``make power-table-1k`` left ``make signoff`` and runs the
       derivative's power worklist as an analysis, as ``make
       power-worklist`` does, with no limit (commit 4e4139d).
     - ``make signoff`` of the record run s43 to s45: sign-off's goals
       check judges the figure.

East port in reset
------------------

Rows 41 and 42 are the findings on ``map_data`` in reset, after release 4.0.
Each figure below names the run that gave it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 41
     - ``rst_n`` first sampled low at the end of cycle c0, 100 beats into a
       map: ``map_data`` showed beat 101 in c0+1 and beat 102 in c0+2 with
       ``map_valid`` low, and after power-up the lanes' unknown state in
       c0+1. The register loaded the lanes' beat without a reset term, and
       the lanes enter reset one cycle after ``rst_n``.
     - major
     - ``map_data`` takes ``rst_n`` itself and is 0 from the cycle after
       ``rst_n`` is first sampled low (commit 126e844). Every output port
       was checked for a register that loads from a unit on a local reset
       without taking ``rst_n``: ``map_data`` was the only one. All three
       layouts were made anew from that RTL.
     - The locked testbench's reset check of ``map_data``: ``test=reset``,
       ``status``, ``random2`` and ``random3`` fail on the RTL of f2fe0fc
       and gate-level simulation fails 24 of 24 items on its netlists (q37);
       all pass after the change (q38 and the record runs s46 to s48). The
       four-state simulation and the fault
       ``map_data_register_never_reset``.
   * - 42
     - The four-state simulation passed on the RTL of f2fe0fc, since the
       RTL's ``if`` on an unknown ``lane_valid`` takes its ``else`` branch,
       and it did not judge ``map_data`` in reset at all.
     - minor
     - It holds ``map_data`` to 0 in the reset cycles after the first and to
       known values in every later cycle, on the RTL and the final netlist.
     - q39: ``XPROP FAIL`` on the final netlist of f2fe0fc (``map_data``
       unknown in reset cycles 1 and 2), ``XPROP PASS`` after the change;
       the fault ``map_data_register_never_reset`` (q40).
