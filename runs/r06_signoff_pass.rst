Revision A signed off
=====================

Run s4 judged the layout of run a6 (commit 5433a52) with every check of the
sign-off command, in the modes func, shift and capture at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95. It took 44 minutes on 8 cores, most of it in
the kit's DRC deck.

::

    PASS  drc          3 of 3 items passed, 2552 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS jongsong_dem: 30 passed; not applicable: frozen, levels, faults, record

==================  ======================  ========  ========
mode                corner                  setup     hold
==================  ======================  ========  ========
func                ss_100C_1v60            +0.517    +0.490
func                tt_025C_1v80            +4.164    +0.218
func                ff_n40C_1v95            +4.642    +0.115
shift, capture      ss_100C_1v60            +17.408   +0.489
shift, capture      tt_025C_1v80            +18.094   +0.218
shift, capture      ff_n40C_1v95            +18.398   +0.115
==================  ======================  ========  ========

Slack in ns, TNS 0 in every mode and corner. Clock skew 0.160 ns, insertion
delay 3.93 ns, port skew 0.109 ns. DRC 0, LVS 10 of 10 items, router
violations 0, utilization 42.35%, power 133.3 mW of which 97.2 mW in the SRAMs
(10 mW each as the specification states, plus their Liberty's own). The
figures through the SRAMs rest on a typical-only view and its derates, so
they are estimates. The project's own checks passed on the same layout:
check_floorplan (18 items), clock_report (4,911 sinks, 3.728 to 3.913 ns),
scan shift (8 chains, 611 and 612 flops) and the four-state simulation.

Revision B
----------

Run s5 judged revision B's layout of run b2 with its own configuration,
which adds the frozen comparison with revision A's final DEF (logic, ports,
pin order, pins but the three status pins). It took 38 minutes.

::

    PASS  drc          3 of 3 items passed, 2244 s
    SIGNOFF PASS jongsong_dem-b: 31 passed; not applicable: levels, faults, record

Setup +0.390 ns at ss and hold +0.099 ns at ff in the functional mode, shift
and capture +16.66 ns setup at ss and +0.099 ns hold at ff, TNS 0. Clock
skew 0.302 ns, insertion delay 4.20 ns, port skew 0.175 ns, utilization
47.44%, DRC 0. The frozen check counted 3,264 cells added, 3,179 removed and
12,507 resized, all buffers and sizes, with the registers and chains
unchanged. The own checks passed on revision B: check_floorplan (20 items,
with the pin, macro and outline comparison against revision A), clock_report
(skew 0.294 ns), scan shift and the four-state simulation.

IR drop and the feed points
---------------------------

s4 and s5 read a static drop of 1.5 mV (0.085%). The met5 straps' pins run along
their whole length, so the analysis fed every strap everywhere. The chip grid
feeds the straps at the die's west and east edges only. We gave sign-off
those end points as power sources (``scripts/power_sources.py`` writes them
from the final DEF) and ran power and ir again with ``--only``:

==========  ================  ======================
revision    strap pins        end points
==========  ================  ======================
A           1.5 mV, 0.085%    11.3 mV, 0.63% (s4i)
B           1.5 mV, 0.085%    11.3 mV, 0.63% (s5i)
==========  ================  ======================

Both stay well inside the 3% limit. The abstract still shows each strap as a
pin along its whole length.
