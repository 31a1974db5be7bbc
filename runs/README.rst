Runs
====

Each row is one pass of the flow or of the sign-off command. Setup is the
worst slack at ss_100C_1v60 with maximum RC, hold the worst at ff_n40C_1v95
with minimum RC, both in the functional mode. Flow figures come from the
router's own extraction. Sign-off figures come from the sign-off command's
extraction. Overflow is against the full track capacity of met1 to met4.
Area is standard cells with buffers, without taps, fill and macros.

====  ==========  =================  ============  ======  ==========  ========  =====  ===========  ======
run   commit      stage reached      setup (ns)    TNS     hold (ns)   overflow  DRC    area (um2)   util.
====  ==========  =================  ============  ======  ==========  ========  =====  ===========  ======
a1    966cb9c     routed, GDS        +0.041        0       +0.127      0         0      -            43.25%
b1    966cb9c     routed (rev. B)    +0.000        0       -           0         0      -            48.46%
a2    9ecee1a     routed, GDS        +0.022        0       +0.124      0         0      423,744      43.35%
s1    9ecee1a     whole sign-off     +0.437        0       +0.121      0         0      423,796      43.35%
a3    ffdc8fa     routed, GDS        +0.083        0       +0.133      0         0      -            43.34%
a4    70e5bcd     routed, GDS        +0.096        0       +0.131      0         0      420,795      42.23%
====  ==========  =================  ============  ======  ==========  ========  =====  ===========  ======

Runs a1 and b1 ran on the first netlist (31,675 cells) with the flow
scripts as they were later committed in 966cb9c. From a2 on, the netlist has
33,276 cells. Run a4 is the first on the outline frozen at RTL freeze.

Records
-------

- ``r01_first_synthesis.rst``: cell count and the lane count.
- ``r02_first_layout.rst``: first layout of both revisions, clock skew bound.
- ``r03_first_signoff.rst``: the first whole sign-off run (s1) and its fixes.
- ``r04_rtl_freeze.rst``: areas at RTL freeze, the frozen outline and strip.
