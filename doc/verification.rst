Verification
============

The design is checked against a bit-exact reference model
(``model/dem_model.py``), written from the specification and the interface
document. A generator (``model/gen_cases.py``) turns fixed-seed scenarios
into stimulus and expected files in ``tests/cases/``. The self-checking
testbench (``tb/jongsong_dem_tb.sv``) replays them and compares every
output in every cycle. The testbench and the model were written from the
documents, not from the RTL.

Testbench runs
--------------

==========  =====================================================================  ==========
run         contents                                                               Verilator
==========  =====================================================================  ==========
workload    a beat in every cycle, 12 frames of 600 to 780 beats, large pose        0.06 s
            changes, frames closed by the next start; prints the three figures
terrain     flat ground, rocks of one, two and three bins, crest, slope, gaps of    0.08 s
            8 and 9 bins at sector and bank ends, tilt and step limits, ties,
            slopes one step apart, sector edges, points that meet y = 0 in the
            first CORDIC iterations; a last frame of cells on one sight line,
            each of bins 0 to 29 with a later bin, in all four lanes
repeats     one cell at distances 1 to 4, streaks up to 300 hits, repeats across    0.06 s
            a buffer change
config      every rejection rule, words at every position, each register alone,    0.10 s
            back-to-back frames with large pose and sweep changes
overrun     one-beat frames, start and end in one beat, starts in every cycle      0.25 s
            from 3 before to 3 after a free point, with a queued map and changed
            sweep values
reset       4-cycle resets from power-up, during the clear, in a map's last 16     0.20 s
            cycles and mid-sweep; words and starts in the first cycles after
scan        capture mode on scan_clk: status timing counted in scan_clk cycles     0.01 s
random1..3  20,000 to 30,000 cycles of mixed traffic with resets                   0.6 s
status      both flags held for over 2,000 cycles; sets from 2 cycles before to     0.11 s
            2 after ``stat_frame_done``; a start taken in the cycle its buffer
            frees and the next one dropped; both flags cleared by one map; a
            flag held through a queued map; 4-cycle resets with both flags high
            and with a set on its way, and an 11-cycle reset with one flag high
step        closing gaps of 2 and 9 bins over the tilt limit, rising and falling;   0.07 s
            differences at the limit and one over it; jumps across 1, 10 and 18
            bins; cells flagged by both rules and by the spread alone; gaps that
            only the max heights decide; unobserved cells inside a gap; tilt
            limits 0, 454 and 455; the last bin of a sector; gaps that would
            cross a sector boundary; every case in all four lanes
==========  =====================================================================  ==========

The workload run prints ``FIGURE points_per_kcycle 1000``, ``FIGURE
sweep_cycles 512`` and ``FIGURE map_latency_cycles 27``. Every run holds each
map whose lanes were idle to a latency of exactly 27 cycles, and each queued
map to max(c+27, e+15).

Status flags
~~~~~~~~~~~~

The testbench checks both flags as levels in every cycle of every run. A
flag is expected high from its set cycle (event plus 2) up to and including
the next cycle in which ``stat_frame_done`` is expected, and low after every
reset cycle. A set in the cycle after ``stat_frame_done`` keeps it high.

The generator asserts, for each flag, a set in the clearing cycle, a clear at
``stat_frame_done``, a reset while high and a hold of 2,000 cycles or more,
and one ``stat_frame_done`` that clears both flags at once. The two events
can't come in one cycle, since a dropped frame start and a rejected
configuration word are two kinds of west beat, and one beat arrives per
cycle. Both flags high together is the nearest case, and ``test=status``
holds it.

Step flag
~~~~~~~~~

The step flag is compared in every east beat with the rest of the cell. The
step run gives each of its profiles to the same slot of all four lanes, and
fills the other sectors with random ground. The model self-test replays the
run's stimulus through the model and counts, for each lane, the observed
cells that meet each situation listed for the step run, with the spread at
or under T wherever only the gap rule is meant. It fails when a lane misses one, or
when the committed maps are not the model's.

The new rule changes the expected maps of every run that sends maps except
repeats, whose observed cells are adjacent or alone in their sectors. The stimulus and event files
of the runs of release 1.x are unchanged. On the 1.x RTL all runs but
repeats fail, the status run at its first set (``MISMATCH cycle 12:
stat_overrun 0, expected 1``) and the step run at its first flagged cell
(cycle 881).

Clock gates
-----------

The specification opens each gate on the access or on the lane's busy flag,
ORed with the reset, and ``test_mode`` opens every gate through its test
input. The gate check holds the 8 bank gates and the 4 lane gates to exactly that: a gate
must pass the edge that captures the first access, and no other edge outside
reset and test mode.

SRAM banks
~~~~~~~~~~

The SRAM model (``tb/sram/``) judges the edges at its own clock pins, so the
check runs in every testbench run, on the RTL and on both netlists in the
sign-off command's gate-level simulation. The testbench turns it on, gives
it the clock period, and tells it in each cycle whether the reset or
``test_mode`` holds the gates open. A port is selected while its chip select
is low.

- Open in time: a selected port must be clocked by the first edge of the
  free-running clock after it was selected, which is the edge at which the
  macro captures the access.
- Closed while idle: an edge that finds both ports deselected is allowed
  only while the reset or ``test_mode`` holds the gate open. Outside these,
  the gate's enable and the chip selects come from the same read and write
  enables, so the allowance is zero edges.

A port that the reset deselects in the middle of a cycle has no access to
capture. The model places the edges of the free-running clock on a grid of
one period through the edges that reach it, which is exact without delays,
so it also finds a missed edge while the port stays selected. Each run
prints its count and fails if it judged nothing, or no access outside the
scan run:

==========  ==================  ===================================
run         accesses clocked    pin edges in reset or test mode
==========  ==================  ===================================
workload    61,911              128 (8 banks, 2 pins, 8 cycles)
reset       242,450             1,696
scan        0                   20,464 (test mode)
==========  ==================  ===================================

The figures are the same in Verilator, in the simulator and on both
netlists.

Sweep lanes
~~~~~~~~~~~

A lane's clock reaches no port and no macro pin, and a lane gate that stays
open too long changes no output. The testbench therefore can't judge the
lane gates without reaching inside the design. We tried a checker bound into
``dem_sweep_lane``:

- The sign-off design check refuses it (the trial file is not kept): ``fail bench/inside: 1 places where
  the bench reaches inside the design: tb/lane_gate_bind.sv:18 bind
  dem_sweep_lane``.
- The netlists, and the flattened design of the mutants check, instantiate
  no ``dem_sweep_lane``, so the bind is empty there. Gate-level simulation
  passed all 80 runs with the checker never built. A bind whose target
  module does not exist at all builds and runs in Verilator without a
  message, and in the simulator with only a warning (``the target of this
  bind does not exist``).

The lane gates therefore have their own simulation, ``make gate-check``
(``scripts/gate_check_sim.sv``), which looks inside the RTL. It replays the
nine functional cases, each followed by 600 idle cycles, and counts the
edges of each lane's gated clock in every cycle of the free-running clock.
By the lane interface in the specification, a sweep started in cycle c takes
the 525 edges that end cycles c to c+524:

- the edge that ends the start cycle and loads address 0, which must pass
  (open in time),
- 12 edges until cell 0 is in the output register,
- 512 edges that each move one cell out, the last one clearing busy.

A lane must see exactly these edges and one in each reset cycle, and none in
any other cycle (closed while idle). A start in the last cycle of a sweep
opens a new window of 525 edges. All nine cases pass, with 12 sweeps of 525
edges per lane in the workload case. The simulation never sets
``test_mode``.

Bad inputs
~~~~~~~~~~

Each check was run on bad inputs and failed. The patches are in
``tests/faults/``. A patch is tried on a copy of the project::

    rsync -a --delete --exclude .git --exclude build ./ build/fault/
    patch -d build/fault -p1 < tests/faults/bank_gate_open.patch
    cd build/fault && signoff run signoff/jongsong_dem.toml --only design,bench --out build/bench

=================================  ===============================  ==========================================
bad input                          check                            first failure
=================================  ===============================  ==========================================
bank gate enable tied high         testbench, SRAM model            ``clock edge on port 0 with both ports``
(``bank_gate_open.patch``)                                          ``deselected`` in 9 of 10 runs, all but
                                                                    the scan run, where test mode opens the
                                                                    gates anyway
bank gate opens one cycle late     testbench, SRAM model            ``port 1 deselected with no clock edge``
for the first access of a                                           ``since its access`` and ``port 0 access``
stretch                                                             ``clocked late`` in 9 of 10 runs
(``bank_gate_late.patch``)
lane 1 gate enable held high       ``+fault=open +fault_lane=1``    ``lane 1 cycle 8: 1 edges, expected 0``
                                                                    in all 9 cases
lane 3 gate enable one cycle late  ``+fault=late +fault_lane=3``    ``lane 3 cycle 1232: 0 edges, expected 1``
                                                                    at the first start edge, in all 9 cases
                                                                    (through release 2.0 also ``lane 3 cycle``
                                                                    ``8: 1 edges, expected 0`` after the
                                                                    reset, which the lane's own reset now
                                                                    covers)
lane 2 last-cell marker held low   ``+fault=marker +fault_lane=2``  ``lane 2 cycle 1757: 1 edges, expected 0``
                                                                    in all 9 cases
lane 2 gate enable tied high       ``make gate-check`` on the       fails, while the testbench passes all 10
(``lane_gate_open.patch``)         patched copy                     runs on the same copy
=================================  ===============================  ==========================================

The plusargs are given to the lane check as ``make gate-check
GATE_CHECK_ARGS='+fault=open +fault_lane=1'``.

Own checks
----------

The sign-off command judges the testbench, coverage, mutants, equivalence,
timing and layout. These checks cover the rest. Each was run once on a bad
input and failed.

=======================  ======================================  =============================================
check                    what it holds                           bad input that made it fail
=======================  ======================================  =============================================
``model_selftest.py``    the model's key, fill, rock, tie and    reference height taken from the last cell;
                         step rules; the key for all 4096 x 32   ties by ``>=``; the key shifted by 20; a
                         inputs; each step situation in each     span of 9 taken as too long for the step;
                         lane of the step run                    the step run without its frame at T = 0
``check_floorplan``      utilization, aspect, macros, halos,     a macro turned to R0 and a west pin moved
                         strip, pin sides and order, layers,     into the strip; a cut DEF
                         supplies, scan chains
``make scan-sim``        a pattern through all 8 chains of       a middle flop's scan input tied to its own
                         the final netlist                       output
``make xprop-sim``       no control output unknown after a       a status flop's reset cut in the netlist
                         4-cycle reset, RTL and netlist
``make clock-report``    insertion delay and skew by group       a missing SPEF
``make gate-check``      each lane gate passes exactly the       a lane gate enable held high or delayed by
                         edges of its sweeps and resets, RTL     one cycle; a lane's last-cell marker held
                                                                 low
``scripts/sram_derate``  the SRAM derates from the cells'        a library that it can't parse
                         corner ratios
``make spare-report``    every spare's inputs tied, outputs      one spare input taken off its tie net; a
                         open, flops clocked from the tree,      register's D input moved onto a spare's
                         places and cells unchanged since        output (both in the final DEF)
                         placement, the mix of each cluster,
                         keep-outs
=======================  ======================================  =============================================

Faults in the sign-off run
--------------------------

Every sign-off run of either revision shows the own checks failing on a bad
input again. The bad inputs are the faults of the sign-off configuration
(``signoff/jongsong_dem.faults.toml`` and ``signoff/jongsong_dem_b.faults.toml``).
Each fault gets a copy of the project and its build, in which a script from
``tests/faults/`` damages one built file, or a patch changes the model. The
check must pass on a clean copy and fail on the damaged one, and its output
must hold the message in the table.

=================================  ==============================================  ===========================  =========================================
fault                              bad input                                       check                        message
=================================  ==============================================  ===========================  =========================================
``west_pin_on_east_edge`` (A)      ``pt_valid`` mirrored to the east edge of the   ``make check-placed``        ``pt_valid on the east edge``
                                   placed DEF
``west_pin_off_revision_a`` (B)    ``pt_valid`` one met3 track (0.68 um) higher    ``make check-placed``        ``pt_valid at met3``
                                   on the west edge than in revision A
``scan_chain_cut``                 scan input of ``u_status.stat_frame_done``,     ``make scan-sim``            ``chain 3: the first bit did not arrive``
                                   in the middle of chain 3, tied low in the
                                   final netlist
``status_register_never_reset``    ``u_status.stat_overrun`` loads its own         ``make xprop-sim``           ``outputs 00x0, expected 0000``
                                   output in the final netlist, so it keeps its
                                   power-up X through reset
``map_data_register_never_reset``  ``u_egress.map_data[5]`` loads its own          ``make xprop-sim``           ``map_data 00000000000000X0, expected
                                   output in the final netlist, so it keeps its                                 0``
                                   power-up X through reset
``delay_cell_in_clock_tree``       the leaf clock buffer above                     ``make clock-report``        ``neither sinks nor tree cells``
                                   ``u_status.stat_overrun`` turned into a delay
                                   cell (``dlygate4sd3_1``) in the final DEF
``slope_key_shift``                the model's slope key shifted by 20 bits        ``tests/model_selftest.py``  ``FAIL slope_key_is_exact_floor``
                                   instead of 19
``spare_input_open``               input B of ``spare_lane_2_1_nand2_2_0`` taken   ``make spare-report``        ``spare_lane_2_1_nand2_2_0: input B is
                                   off its tie net in the final DEF                                             open``
``spare_output_used``              the D input of ``u_status.stat_overrun`` moved  ``make spare-report``        ``spare_status_pins_inv_2_0: output Y
                                   onto the output of                                                           drives u_status.stat_overrun``
                                   ``spare_status_pins_inv_2_0`` in the final DEF
=================================  ==============================================  ===========================  =========================================

Revision B runs the same faults on its own layout, except that its pin stays
on the west edge, where only the comparison with revision A
(``revision_a_pins``) can find it.

The floorplan faults run ``make check-placed``, which is ``check_floorplan``
in layout mode on the placed DEF alone, with revision B held to revision A's
placed DEF. Pins and macros are fixed at the floorplan, so the placed DEF
holds the same ones as the routed DEF, and it reads in 20 s instead of 90 s.
``make check-layout`` reads both. A copy of the build carries files over
1 MB only where a fault lists them, so each fault names the DEF, netlist and
SPEF that its check reads. The scripts replace the copied file rather than
write into it, because a copied file may still be a link to the live build.

In the runs of the faults check alone (``--only faults``, four jobs) every
fault took under two minutes, clean and damaged runs together. The clock
report was the slowest, at 49 to 56 s for each of its two runs, so no fault
is kept for ``--release``. ``scripts/sram_derate`` has no fault, because no
target runs it. It wrote the derates of ``constraints/cells.sdc`` once.

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 more in
control logic. With the SRAM clock gate check in the testbench, the run of
``signoff run signoff/jongsong_dem.toml --only coverage,mutants -j 4``
gave:

=========================  ========================  ====================================
figure                     sign-off run s4           with the clock gate check
=========================  ========================  ====================================
all modules                27 of 30                  27 of 30 (2 more proved equivalent)
control logic              19 of 20                  18 of 20 (1 proved equivalent, 1 set
                                                     aside as changing only idle RAM pins)
line coverage              99.4% (541 of 544)        99.4% (541 of 544)
branch coverage            99.0% (204 of 206)        99.0% (204 of 206)
=========================  ========================  ====================================

Both runs drew the same mutants, except that s4 proved control mutant 94
equivalent and replaced it with mutant 112, which the testbench caught. In
this run the proof of 94 did not finish, so it stays a survivor and control
falls by one. Whether that proof ends in time varies from run to run: s6,
s10 and s11 gave 19 of 20, and s8 and s9 gave 18 of 20 with 94 among the
survivors. All of them gave 27 of 30. No survivor of s4 was caught, because none of them changes a
bank gate. Coverage left the same three lines and two branches of
``dem_sweep_lane`` in both runs. The survivors, and why no test at the ports
can catch them:

- 7, ``dem_bin`` CORDIC sign test ``y >= 0`` turned into ``y >= -1``. Before
  iteration 2, y is a multiple of 8 and never -1, so the mutant is
  equivalent. The terrain run does catch ``y >= 1``.
- 14 and 111 (lane 0) and 94 (lane 3), the last-cell marker without its
  reset. Every use of the marker is gated by the lane's cell valid, and a
  stale marker drains before the first valid cell of the next sweep, so the
  mutants are equivalent.
- 25, lane 2's last-cell marker stuck at 0 in the window. Lane 2's busy flag
  never drops, so its gate stays open after the first sweep. Nothing else
  changes, so no port or SRAM pin shows it, and the testbench can't see it.
  ``make gate-check`` catches the same fault (``+fault=marker
  +fault_lane=2``). It stays a miss of the testbench.

The scan-clock input of the root mux survived until the scan run was added,
which now catches it.

Mutants of the status and step flags
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The drawn mutants seldom land in the few new lines, so the new logic has
mutants of its own. Each is a fault of both sign-off configurations, whose
build changes one text of the RTL in the fault's copy with
``tests/faults/rtl_mutant.py``, and which must fail the bench check. The
script fails when the old text is not found exactly once. Every mutant was
also run by hand on a copy of the project with ``--only bench``, which
failed:

================================  ===============================================  =======================================
fault                             change                                           first failure
================================  ===============================================  =======================================
``status_overrun_pulse``          overrun flag back to a pulse                     ``status``, cycle 12, ``stat_overrun``
                                                                                   0
``status_error_pulse``            error flag back to a pulse                       ``status``, cycle 13, ``stat_cfg_error``
                                                                                   0
``status_overrun_sticky``         overrun clear ignores ``stat_frame_done``        ``status``, cycle 2851
``status_error_sticky``           error clear ignores ``stat_frame_done``          ``status``, cycle 2851
``status_overrun_clear_early``    cleared by the frame-done input, a cycle early   ``status``, cycle 2850
``status_overrun_clear_wins``     the clear wins over a set                        ``status``, cycle 9315
``status_error_clear_wins``       the clear wins over a set                        ``status``, cycle 5547
``status_overrun_no_reset``       reset keeps the overrun flag                     ``status``, cycle 14202, outputs not
                                                                                   low after a reset cycle
``status_error_no_reset``         reset keeps the error flag                       ``status``, cycle 14202
``step_gap_term_removed``         the gap term left out (the rule of 1.x)          ``step``, cycle 881, map 0 beat 2
``step_tilt_test_inverted``       the gap term on a passed tilt test               ``step``, cycle 881
``step_rules_anded``              the two rules ANDed                              ``step``, cycle 881
``step_span_one``                 the gap term for spans of 1 to 9                 ``step``, cycle 1008
``step_span_ten``                 the gap term for spans of 2 to 10                ``step``, cycle 1020
``step_at_bound``                 the gap term for a difference at the bound       ``step``, cycle 946
``gap_close_span_one``            the closing-gap test from a span of 1, for the   ``step``, cycle 1008
                                  fill as well
``gap_close_span_ten``            the closing-gap test up to a span of 10, for     ``step``, cycle 1020
                                  the fill as well
``tilt_test_strict``              the tilt test passed only under the bound        ``step``, cycle 945
``gap_span_wraps``                the span counter without its saturation at 10    ``step``, cycle 1038
``gap_height_from_min``           the gap tracker keeps the min height             ``step``, cycle 1075
``gap_crosses_sectors``           the gap tracker kept over the last bin           ``step``, cycle 944
================================  ===============================================  =======================================

Each status mutant also fails 1 to 7 other runs, and each step mutant 3 to
10 others.

Slope reciprocal table
~~~~~~~~~~~~~~~~~~~~~~

Each sweep lane forms the slope key of a cell as ``floor(|d| R(b) / 2^19)``,
with R(b) = ceil(2^31 / (2b + 1)) from the table ``SLOPE_RECIPROCAL`` and d
the cell's height over the sensor, which gives ``floor(4096 |d| / (2b + 1))``
exactly for every ``|d|`` up to 4095. An entry one lower changes only the keys
of differences that 2b + 1 divides, each by one, and a key only decides
whether a cell is steeper than the steepest so far. So a lowered entry b
shows only where a cell in bin b with d > 0 is followed in its sector by a
loop cell (bins up to 30) on exactly the same sight line: that cell then
becomes the steepest, bin b's cell the reference, and the occluded cells
after them carry bin b's height instead of the later cell's. For d < 0 the
lowered key is the larger, so a cell in bin b becomes the steepest in place
of an earlier cell on the same line; no label or height changes, since both
cells give the same sight line and the reference only moves between heights
that lie above that line beyond bin b.

The terrain run's last frame holds such a pair for each of bins 0 to 29 in
two lanes, with the next bin at heights k(2b + 1) and k(2b + 3) over the
sensor (k = 1 in lanes 0 and 1, k = 2 in lanes 2 and 3), and the pairs
(5, 16), (5, 7), (0, 30) and (29, 30). The generator asserts that each
pair's keys are equal. The fault ``slope_reciprocal_bin5_low`` of each
configuration lowers entry 5 from 195225787 to 195225786 with
``tests/faults/rtl_mutant.py``; the bench check then fails the terrain run
with 64 mismatches, the first at cycle 10628 in map 11 (q54, on a copy with
``--only bench``). ``scripts/reciprocal_sweep.py`` lowers each entry in turn
and runs the bench check on each copy (q55,
``runs/q54_q55_slope_reciprocal.txt``):

=====================  =====================================================
cases                  entries whose lowered copy passed every run
=====================  =====================================================
release 4.2 (72123da)  1, 4, 5, 12 to 15, 18, 20, 22, 25 to 31 (17 of 32)
ba11dca                30 and 31
=====================  =====================================================

By the reasoning above, which no proof has checked, entries 30 and 31 can't
show at any output: bin 30's only later bin is 31, which ends the sector and
never enters the comparison, and bin 31's key is never compared. Copies
with either one lowered passed every run (q55).

Release 1.2
-----------

Release 1.2 held the two status flags until the map is out as a change in
metal only, so its RTL, model, testbench and cases stayed as release 1.1's,
and patches in ``eco/`` changed a copy of them. Its ECO configurations ran
the testbench, coverage and mutants on that copy, with the status mutants
and three faults of the metal-only checks (``mask-diff``, ``clock-wiring``
and the plan's spares). Those patches and configurations stay at its commit
(0ba51a7, tag ``v1.2``). The status run, the level checks of the testbench
and the status mutants came from them and are now in the base testbench and
configurations. The testbench still takes its case folder from
``+cases=DIR``, which a patched copy uses.

Local resets and lane copies
----------------------------

Release 3.0 gives the lanes and the accumulator a reset one cycle behind
``rst_n`` and each lane its own copy of the sweep values. The testbench was
release 2.0's, unchanged, so it held the ports to 2.0's behaviour in every
cycle but ``map_data`` in reset, which it did not check (section East port
in reset). The lane gate check judges each lane's gate against
the lane's own reset, one cycle behind ``rst_n``. The function checks of
both configurations on the release 3.0 RTL (``--only
lock,design,bench,coverage,mutants``) gave:

=========================  ===========================  ===========================  ==================
figure                     revision A configuration     revision B configuration     release 2.0
=========================  ===========================  ===========================  ==================
testbench                  12 of 12 runs at 10 ns       12 of 12 runs at 10 ns       12 of 12 at 12.5 ns
all modules                28 of 30 (3 proved           28 of 30                     27 of 30
                           equivalent)
control logic              19 of 20 (1 proved           20 of 20 (3 proved           19 of 20
                           equivalent, 1 set aside)     equivalent, 1 set aside)
line coverage              99.45% (545 of 548)          99.45% (545 of 548)          99.4% (541 of 544)
branch coverage            99.03% (204 of 206)          99.03% (204 of 206)          99.0% (204 of 206)
=========================  ===========================  ===========================  ==================

The draw over all modules is release 2.0's, with its survivors 7 and 25.
Control mutant 94 survives in A and is proved equivalent in B, as the
timing of that proof allows; in the release runs (s30 to s33) its proof did
not finish in either configuration, so both gave 19 of 20 on control logic
and 28 of 30 on all modules, and both passed the mutants check. The control draw gained one mutant in the new
logic, ``launch`` stuck at 1 at the lane copies' load, which the step run
catches, and a mutant of ``lane_rst_n[0]`` is caught by the step run as
well. No survivor is new, so no stimulus was added to the cases.

Each change has faults of its own in both configurations, each seen to
fail on its check:

===============================  ===========================================  ===================  ========================================
fault                            bad input                                    check                first failure
===============================  ===========================================  ===================  ========================================
``bank_local_reset.patch``       the banks on a reset one cycle behind        testbench            ``clock edge on port 0 with both ports``
                                 ``rst_n``, like the lanes                                         ``deselected`` on all 8 banks, then map
                                                                                                   beats against the model, in 11 runs
``lane_reset_late``              lane 3's reset two cycles behind ``rst_n``   ``make gate-check``  ``lane 3 cycle 9: 1 edges, expected 0``
``lane_gate_without_reset``      lane 1's gate enable without its reset term  ``make gate-check``  ``lane 1 cycle 2: 0 edges, expected 1``
``sweep_height_other_buffer``    lane 2's height copy from the other buffer   testbench            map beats against the model, in 9 runs
``threshold_copy_never_loaded``  lane 1's threshold copy never loaded         testbench            map beats against the model, in 11 runs
===============================  ===========================================  ===================  ========================================

The testbench passes the two lane reset faults: they change no port, and
the simulator starts every register at zero, so a gate that stays shut in
reset shows nothing. The four-state simulation passes them on the RTL as
well, since a change from 0 to unknown on a gated clock counts as an edge
there. Only the lane gate check sees them. The four-state simulation also
passes the banks on a delayed reset: address 0 of each bank holds unknowns
after reset, but it judges only the control outputs and the map beats'
unknown bits, and no map beat shows one.

Spare cells, scan and the lane gates
------------------------------------

The own checks hold the spares, the chains and the lane gates on both final
layouts, and each is seen to fail on a bad input (faults of both
configurations):

================================  ==============================================  ===========================  ==========================================
fault                             bad input                                       check                        message
================================  ==============================================  ===========================  ==========================================
``spare_a21oi_gone_near_lane_3``  the ``a21oi_2`` spares within 110 um of         ``make spare-report``        ``... from a free a21oi_ spare``
                                  ``u_lane_3.decide_longest`` taken out
``spare_flop_behind_lane_gate``   a spare flop's clock moved to lane 2's gated    ``make spare-report``        ``is behind the clock gate u_lane_gate_2``
                                  leaf
``spare_flop_output_to_logic``    a spare flop's ``Q`` also drives a status       ``make spare-report``        ``output Q drives u_status.stat_overrun``
                                  flop's ``D``
``spare_input_open``              an input of a spare taken off its tie           ``make spare-report``        ``input B is open``
``spare_output_used``             a spare's output joined to logic                ``make spare-report``        ``output Y drives u_status.stat_overrun``
``scan_chain_cut``                a scan input of chain 4 tied low in the final   ``make scan-sim``            ``chain 4: the first bit did not arrive``
                                  netlist
``lane_gate_open_in_netlist``     lane 2's gate held open in the final netlist    ``make gate-check``          ``GATE CHECK FAIL on: netlist``
================================  ==============================================  ===========================  ==========================================

Power gates
-----------

Release 3.1 stops the clocks of the configuration registers and of six
projection stages. The testbench was unchanged, so it held the ports to
release 3.0's behaviour in every cycle but ``map_data`` in reset. No port sees a
gated clock, so the gate check judges the eight new gates on the RTL and on
the netlist, in every functional case:

- In the netlist, each gate cell is present once and its enable is a net
  that no tie cell drives.
- Each gate holds its clock in some cycles of every case (its edges are
  fewer than ``clk``'s), and passes some edges on the workload.
- The two configuration gates, whose registers have a reset, pass an edge
  in every cycle of the unit's local reset, a cycle behind ``rst_n``.

The gates of the projection stages take no reset term, so the check asks
nothing of them in reset. Each rule is seen to fail on a bad input (faults
of both configurations):

=====================================  ================================================  ===================  =========================================================
fault                                  bad input                                         check                message
=====================================  ================================================  ===================  =========================================================
``power_gate_enable_tied_in_netlist``  the enable of the second rotation stage's gate    ``make gate-check``  ``GATE CHECK FAIL u_rotate.g_stage_gate[1].u_gate.u_cell``
                                       tied high in the final netlist                                         ``has a constant enable``
``power_gate_enable_high``             the three CORDIC stage gates' enables held high   ``make gate-check``  ``... never holding the clock``
                                       in the RTL
``config_gate_without_reset``          the shadow set's gate without the local reset     ``make gate-check``  ``GATE CHECK FAIL gate u_config.u_shadow_gate cycle 1: no``
                                       term                                                                   ``edge in a cycle of its local reset``
=====================================  ================================================  ===================  =========================================================

The function checks of both configurations on the release 3.1 RTL, in the
record runs s34 and s35 (repeated in s36 and s37), gave:

=========================  ===========================  ===========================  ===========================
figure                     revision A configuration     revision B configuration     release 3.0 (s28, s29)
=========================  ===========================  ===========================  ===========================
testbench                  12 of 12 runs at 10 ns       12 of 12 runs at 10 ns       12 of 12
all modules                28 of 30 (3 proved           28 of 30 (3 proved           28 of 30
                           equivalent)                  equivalent)
control logic              19 of 20 (2 proved           19 of 20 (2 proved           19 of 20
                           equivalent, 1 set aside)     equivalent, 1 set aside)
line coverage              99.45% (546 of 549)          99.45% (546 of 549)          99.45% (545 of 548)
branch coverage            99.02% (203 of 205)          99.02% (203 of 205)          99.03% (204 of 206)
=========================  ===========================  ===========================  ===========================

The survivors over all modules are 7 (the CORDIC sign test) and 25 (lane
2's last-cell marker), both release 3.0's. On control logic mutant 95,
lane 3's last-cell marker without its reset, survives in both
configurations; it is the mutant that was numbered 94 in release 3.0, and
its lane 0 twin was proved equivalent there. No survivor is new, so no
stimulus was added. The uncovered lines and branches are the same three
lines and two branches of the sweep lane as in release 3.0.

The third fault was run against the gate check only. Whether the
testbench or the four-state simulation would also catch it was not run.

The 1 KB derivative
-------------------

The derivative runs the locked testbench unchanged, with the 1 KB macro's
model (``tb/sram/sky130_sram_1kbyte_1rw1r_32x256_8.v``), which keeps the
512x32 model's timing, read after the falling edge, and its clock gate check
through that model's package. Its record run s53 at 8a50d37, on the
layout of release 4.2 (k22), gave:

=============================  ==========================================================
check                          result (s53)
=============================  ==========================================================
bench, RTL                     16 of 16 items, latency 27, 1000 points per 1,000 cycles
gate-level simulation          24 of 24 items
coverage                       lines 99.46% (549 of 552), branches 99.04% (207 of 209)
mutants                        all 93.3% (28 of 30), control 100% (20 of 20); survivors 7, 27
equivalence                    6 of 6 items, 16 macros compared at their pins
faults                         51 of 51
bank testbench                 ``BANK TEST PASS``, 20,000 cycles, 12,409 reads
gate check                     11 cases on the RTL and the final netlist, 16 macro gates
                               and 8 power gates
scan shift, four-state         8 chains of 630 to 641 flops; ``XPROP PASS`` on the RTL
                               and the final netlist
=============================  ==========================================================

The survivors are revision A's: 27 is A's 25 (lane 2's last-cell marker),
renumbered by the wrapper's new mutants. None lies in the new logic. In
s42 control mutant 97 (A's 95, lane 3's marker without reset) also
survived; in s45, s48 and s53 the command proved it equivalent (3 control
mutants proved equivalent against 2 in s42), as revision A's lane-0 twin
had been. The design and the bench are the same in s42 and s45, so the
difference is the proof's, whose outcome was undecided before. Two mutants of the macro gates' reset term and one of capture
while blocked were set aside by the command without proof; the faults
``macro_gate_without_reset`` and ``bank_capture_while_blocked`` show that
the gate check and the bank testbench catch them.

``make bank-test`` compiles each bank wrapper on its own, since both are
``dem_sram_bank``, drives both with the same seeded reads, writes, clears,
lane clears, owner changes and resets in both halves, with the SRAM gate
check on, and compares the two ``cap_data`` traces cycle for cycle. It fails
with the half select inverted (fault ``bank_half_select_inverted``), with
capture while blocked, and with a macro gate that ignores its half. The
gate check fails on such a macro gate as well (35,066 SRAM clock edges not
allowed). The four-state simulation (``make xprop-sim``) starts from X with a
reset of the minimum length, on the RTL and the final netlist of s53, and
the bench's reset run passes on the RTL and, through sign-off's gate-level
simulation, on the final netlist.

East port in reset
------------------

``map_data`` loads the lanes' beat and had no reset of its own. A reset in
mid-map therefore showed the map's next beat on ``map_data`` with
``map_valid`` low in the first reset cycle, from the first release on, and
the next two beats from release 3.0 on, whose lanes enter reset one cycle
after ``rst_n``. After power-up it showed the lanes' unknown state. The locked
testbench now holds ``map_data`` to 0 in the reset cycles in which it holds
``map_valid`` and the status outputs, and the register takes ``rst_n``
itself (specification, section Reset). The checks on the RTL before the
change (f2fe0fc, release 4.0) and after it (126e844):

==============================  ==========================================  ================
check                           before the change                           after it
==============================  ==========================================  ================
bench on the RTL, revision A's  12 of 16 items: ``test=reset`` 29           16 of 16 (q38)
and the derivative's            mismatches, ``status`` 1, ``random2`` 1,
configurations                  ``random3`` 4 (q37)
gate-level simulation, each     0 of 24 items: every case fails from the    24 of 24 on each
                                                                            (s46 to s48)
configuration                   random starts of its power-up reset (q37,
                                on layouts rebuilt at f2fe0fc with the
                                DEFs of s36, s37 and s42)
four-state simulation, RTL      ``XPROP PASS``: the RTL's ``if`` takes its  ``XPROP PASS``
                                ``else`` branch on X (q39)
four-state simulation, final    ``XPROP FAIL``: ``map_data`` unknown in     ``XPROP PASS``
netlist of revision A           reset cycles 1 and 2 (q39)                  (q39)
==============================  ==========================================  ================

The function checks of release 4.2's record runs at 8a50d37 (s51 and s52;
the derivative's s53 is in the section above), on release 4.1's RTL and
netlists:

=====================  =================================  ===================================
check                  revision A (s51)                   revision B (s52)
=====================  =================================  ===================================
bench, RTL             16 of 16 items, latency 27         16 of 16 items
gate-level simulation  24 of 24 items                     24 of 24 items
coverage               lines 99.45% (546 of 549),         the same
                       branches 99.02% (203 of 205)
mutants                all 93.3% (28 of 30), control 95%  the same
                       (19 of 20); survivors 7, 25 and
                       control 95
equivalence            6 of 6 items                       6 of 6 items
faults                 44 of 44                           44 of 44
four-state simulation  ``XPROP PASS`` on the RTL and the  the same
                       final netlist
=====================  =================================  ===================================

Control mutant 95 (lane 3's last-cell marker without reset) survived in
s47, in the release runs s49 and s50 at 7571114, in s51 and s52 and in the
release runs s54 and s55 at 4c65fa2 and in s56 at ba11dca, while s46 proved
the same mutant of the same RTL and bench equivalent, as s48 and s53 proved
its twin 97; the difference is the proof's, whose outcome varies between
runs. Survivors 7 and 25 are those of release 4.0. Release 4.1's record and
release runs (s46, s47, s49, s50) and release 4.2's release runs (s54, s55)
gave the same function checks otherwise (bench 16 of 16, gate-level 24 of
24, faults 44 of 44 on each).

With the terrain run's equal-slope frame and the fault
``slope_reciprocal_bin5_low`` (section Slope reciprocal table), one ``make
signoff`` from a clean checkout of ba11dca (s56 to s58,
``runs/s56_s58_verdicts.txt``) gave bench 16 of 16 and gate-level 24 of 24
on each configuration, faults 45 of 45 (A and B) and 52 of 52 (the
derivative), the new fault caught by the terrain run with 64 mismatches in
each, and the coverage of s51 to s53. Mutants: all 93.3% (28 of 30) in
each; control 95% in A (survivor 95) and 100% in B and the derivative.

The four-state simulation (``scripts/xprop_sim.sv``) now also holds
``map_data`` to 0 in the reset cycles after the first and to known values in
every later cycle. Before, it judged only ``map_valid`` and the status
outputs in reset and counted map beats with unknown bits without failing.
The fault ``map_data_register_never_reset`` of each configuration makes one
``map_data`` flop load its own output in the final netlist; ``make
xprop-sim`` then says ``map_data 00000000000000X0, expected 0`` (q40 on
revision A's final netlist).

What is not checked
-------------------

- The testbench checks no map content in test mode, because the SRAMs are
  deselected there.
- ``scan_out`` is not compared in any run.
- Entries 30 and 31 of the sweep lane's slope reciprocal table: a copy
  with either one lower passed every run (q55), and by reasoning no output
  can show it (section Slope reciprocal table).
- The two-lane build is not built, so none of its figures exist.
- The lane gates are checked on the RTL and the final netlist, in
  functional mode only, with the kit's cell models and no timing.
