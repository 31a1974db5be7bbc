First layout of both revisions
==============================

The first pass took the 31,675-cell netlist through every stage of the flow
in about 1 min 25 s on 4 threads, for revision A and for revision B. The
scripts were not yet committed at that point. They were committed unchanged
in the flow's first commit.

Result
------

=========================  ===========  ======  ============  ========  =====
stage (revision A)         worst setup  TNS     worst hold    util.     DRC
=========================  ===========  ======  ============  ========  =====
placed                     +0.192       0       +0.016        43.19%    -
clock tree                 +0.321       0       +0.100        43.30%    -
routed, extracted          -0.118       -0.201  +0.102        -         0
after routed repair        +0.041       0       +0.127        43.25%    0
=========================  ===========  ======  ============  ========  =====

Setup is at ss_100C_1v60 with maximum RC and hold at ff_n40C_1v95, both with
the functional constraints. Global routing had no overflow against the full
track capacity. 46 gcell edges exceeded the reduced capacity that the flow
sets on met1 to met4, all with free tracks left.

Revision B (core 3565.46 x 1585.76 um) placed at 47.04% at global
placement, 48.46% after routing, and met setup with +0.000 ns.

Clock tree
----------

Without a skew bound, the tree builder traded skew for slack and spread the
arrivals at the registers by 1.7 ns. We bounded the skew at 0.25 ns in the
tool include. The tree then had 433 buffers for 4,911 sinks, an insertion
delay of 3.69 to 3.87 ns and 184 ps of skew, and the port registers lay
within about 0.1 ns of the mean arrival.

Open after this run
-------------------

- Static IR drop, DRC and LVS with the kit's decks were not run here.
- The extracted setup slack was 0.37 ns worse than the placement estimate.
  The wire capacitance of the estimates was then set to 0.19 fF/um, the
  average of the extracted block.
