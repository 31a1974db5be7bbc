First whole sign-off
====================

Run s1 judged the layout of run a2 (commit 9ecee1a) with every check of the
sign-off command in the three modes and three corners. It took 50 minutes,
of which the kit's DRC deck took 42.

Verdict
-------

``SIGNOFF FAIL``: 20 checks passed, 10 failed.

=============  =======  =====================================================
class          verdict  report lines
=============  =======  =====================================================
setup          pass     func ss +0.437 ns, shift and capture ss +17.34 ns
hold           pass     func ff +0.121 ns, shift and capture ff +0.121 ns
clocks         pass     latency 3.93 ns, skew 0.187 ns, port skew 0.108 ns
electrical     fail     18 pins over 0.5 ns, worst u_bank_0_3.u_gate.u_cell/SCE 0.7875 ns
parasitics     fail     135 of 47,347 loaded nets without parasitics, all scan_enable_*
routing        pass     0 router violations, 0 opens, 0 shorts
antenna        pass     0
placement      pass     43.35%, 44,530 placed cells
grid, macros   pass     -
drc            pass     0 markers from sky130A_mr.drc
lvs            pass     10 of 10 items
equivalence    fail     the final netlist could not be read
structure      fail     the final netlist could not be read
crossings      fail     the final netlist could not be read
gatesim        fail     the final netlist could not be read
power, ir      fail     no workload activity on the final netlist
coverage       pass     lines 99.4%, branches 99.0%
mutants        pass     26 of 30, 19 of 20 in control logic
goals          pass     points_per_kcycle 1000, sweep_cycles 512, latency 27
record         fail     runs/signoff.csv did not exist yet
=============  =======  =====================================================

Causes and fixes
----------------

- The scan-enable tree named each buffer after the net that it drives. The
  timer then read the SPEF's inner nodes (``scan_enable_0_0:43``) as pins of
  the instance and left 135 nets without parasitics, and the netlist reader
  refused the final netlist, which stopped equivalence, structure,
  crossings, gate-level simulation and power. Buffers and nets now have
  distinct names, and the flow fails on any instance that shares a name with
  a net.
- ``test_mode`` is held at 0 in the router's constraints, so repair saw no
  slew on it and left it unbuffered, with 0.79 ns at the clock gates' test
  pins. Repair now runs with that case analysis lifted, and built an 8-buffer
  tree. The worst ``test_mode`` pin is 0.478 ns.
- The testbench compared ``scan_out`` with 0, which no longer holds once
  the chains are stitched. The interface gives ``scan_out`` no functional
  value, so the bench stopped comparing it.

=================  ============  ===========
check              s1            after fixes
=================  ============  ===========
parasitics         0 of 3        3 of 3
electrical         25 of 28      28 of 28
worst slew (ns)    0.7875        0.478
structure, rtl     not read      pass
=================  ============  ===========

The after-fix figures come from runs of the command with ``--only`` on run
a3. The next whole run (s2) judges run a4.
