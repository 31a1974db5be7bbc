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
            first CORDIC iterations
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
==========  =====================================================================  ==========

The workload run prints ``FIGURE points_per_kcycle 1000``, ``FIGURE
sweep_cycles 512`` and ``FIGURE map_latency_cycles 27``. Every run holds each
map whose lanes were idle to a latency of exactly 27 cycles, and each queued
map to max(c+27, e+15).

Own checks
----------

The sign-off command judges the testbench, coverage, mutants, equivalence,
timing and layout. These checks cover the rest. Each was run once on a bad
input and failed.

=======================  ======================================  =============================================
check                    what it holds                           bad input that made it fail
=======================  ======================================  =============================================
``model_selftest.py``    the model's key, fill, rock and tie      reference height taken from the last cell;
                         rules; the key for all 4096 x 32        ties by ``>=``; the key shifted by 20
                         inputs
``check_floorplan``      utilization, aspect, macros, halos,     a macro turned to R0 and a west pin moved
                         strip, pin sides and order, layers,     into the strip; a cut DEF
                         supplies, scan chains
``make scan-sim``        a pattern through all 8 chains of       a middle flop's scan input tied to its own
                         the final netlist                       output
``make xprop-sim``       no control output unknown after a       a status flop's reset cut in the netlist
                         4-cycle reset, RTL and netlist
``make clock-report``    insertion delay and skew by group       a missing SPEF
``scripts/sram_derate``  the SRAM derates from the cells'        a library that it can't parse
                         corner ratios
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

===============================  ==============================================  ============================  ==========================================
fault                            bad input                                       check                         message
===============================  ==============================================  ============================  ==========================================
``west_pin_on_east_edge`` (A)    ``pt_valid`` mirrored to the east edge of the   ``make check-placed``         ``pt_valid on the east edge``
                                 placed DEF
``west_pin_off_revision_a`` (B)  ``pt_valid`` one met3 track (0.68 um) higher    ``make check-placed``         ``pt_valid at met3``
                                 on the west edge than in revision A
``scan_chain_cut``               scan input of ``u_status.stat_frame_done``,     ``make scan-sim``             ``chain 3: the first bit did not arrive``
                                 in the middle of chain 3, tied low in the
                                 final netlist
``status_register_never_reset``  ``u_status.stat_overrun`` loads its own         ``make xprop-sim``            ``outputs 00x0, expected 0000``
                                 output in the final netlist, so it keeps its
                                 power-up X through reset
``delay_cell_in_clock_tree``     the leaf clock buffer above                     ``make clock-report``         ``neither sinks nor tree cells``
                                 ``u_status.stat_overrun`` turned into a delay
                                 cell (``dlygate4sd3_1``) in the final DEF
``slope_key_shift``              the model's slope key shifted by 20 bits        ``tests/model_selftest.py``   ``FAIL slope_key_is_exact_floor``
                                 instead of 19
===============================  ==============================================  ============================  ==========================================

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
control logic. The testbench caught 26 of 30 and 19 of 20 in the last full
run. The survivors, and why no test at the ports can catch them:

- ``dem_bin`` CORDIC sign test ``y >= 0`` turned into ``y >= -1``. Before
  iteration 2, y is a multiple of 8 and never -1, so the mutant is
  equivalent. The terrain run does catch ``y >= 1``.
- Lane 0's last-cell marker without its reset. Every use of the marker is
  gated by the lane's cell valid, and a stale marker drains before the first
  valid cell of the next sweep, so the mutant is equivalent.
- Lanes 1 to 3's last-cell markers. They feed only their own lanes' busy
  flags, which only keep their clock gates open, so they reach no port.

The scan-clock input of the root mux survived until the scan run was added,
which now catches it.

What is not checked
-------------------

- The testbench checks no map content in test mode, because the SRAMs are
  deselected there.
- ``scan_out`` is not compared in any run.
- The two-lane build is not built, so none of its figures exist.
