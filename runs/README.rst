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
s2    70e5bcd     sign-off, stopped  -             0       -           0         -      -            42.23%
a5    d5bdd60     routed, ECO, GDS   +0.096        0       +0.131      0         0      -            42.23%
s3    d5bdd60     sign-off, stopped  -             0       -           0         -      -            42.23%
a6    b61e86a     routed, ECO, GDS   +0.204        0       +0.129      0         0      428,714      42.35%
b2    b61e86a     routed (rev. B)    +0.077        0       +0.109      0         0      428,606      47.44%
s4    5433a52     whole sign-off     +0.517        0       +0.115      0         0      428,766      42.35%
s5    0827c9b     sign-off, rev. B   +0.390        0       +0.099      0         0      428,669      47.44%
s4i   d44ca61     power, ir only     -             -       -           -         -      -            -
s5i   d44ca61     power, ir, rev. B  -             -       -           -         -      -            -
a7    1f7cb10     routed, ECO, GDS   +0.132        0       +0.092      0         0      416,034      42.16%
b3    1f7cb10     routed (rev. B)    +0.014        0       +0.130      0         0      417,895      47.26%
q1    1f7cb10     slack and limits   +0.483        0       +0.099      -         -      -            -
q2    1f7cb10     same, rev. B       +0.261        0       +0.122      -         -      -            -
s6    886c987     sign-off, no LVS   +0.483        0       +0.099      0         0      416,237      42.16%
s7    886c987     same, rev. B       +0.261        0       +0.122      0         0      418,047      47.26%
s8    6e51346     release sign-off   +0.483        0       +0.099      0         0      416,237      42.16%
s9    6e51346     same, rev. B       +0.261        0       +0.122      0         0      418,047      47.26%
s10   3809c98     release, tag v1.0  +0.483        0       +0.099      0         0      416,237      42.16%
s11   3809c98     same, rev. B       +0.261        0       +0.122      0         0      418,047      47.26%
a9    323e918     routed, spares     +0.071        0       +0.131      0         0      -            42.43%
b4    323e918     same, rev. B       -0.013        0       +0.126      0         0      -            47.66%
q3    b2bb0a0     slack and limits   +0.404        0       +0.127      -         -      -            -
q4    b2bb0a0     same, rev. B       +0.306        0       +0.120      -         -      -            -
q5    09408b5     limits, rev. B     -             -       -           -         -      -            -
q6    c35e491     same, rev. B       +0.306        0       +0.120      -         -      -            -
s12   c35e491     record sign-off    +0.404        0       +0.127      0         0      433,975      42.43%
s13   c35e491     same, rev. B       +0.306        0       +0.120      0         0      441,443      47.66%
s14   923a818     release, v1.1      +0.404        0       +0.127      0         0      433,975      42.43%
s15   923a818     same, rev. B       +0.306        0       +0.120      0         0      441,443      47.66%
q7    -           1.2 first form     +0.404        0       +0.127      -         -      -            -
e1    836fcee     1.2 ECO, GDS       +0.071        0       +0.131      -         0      433,975      42.43%
e2    836fcee     same, rev. B       -0.013        0       +0.126      -         0      441,443      47.66%
q8    9b364bc     1.2 quick          +0.404        0       +0.127      -         -      -            -
q9    9b364bc     same, rev. B       +0.306        0       +0.120      -         -      -            -
s16   0f84337     1.2 record         +0.404        0       +0.127      -         0      433,975      42.43%
s17   0f84337     same, rev. B       +0.306        0       +0.120      -         0      441,443      47.66%
s16p  3c03fb9     power, ir, record  -             -       -           -         -      -            -
s17p  3c03fb9     same, rev. B       -             -       -           -         -      -            -
s18   0ba51a7     release, v1.2      +0.404        0       +0.127      0         0      433,975      42.43%
s19   0ba51a7     same, rev. B       +0.306        0       +0.120      0         0      441,443      47.66%
s20   0ba51a7     release, 1.2 ECO   +0.404        0       +0.127      -         0      433,975      42.43%
s21   0ba51a7     same, rev. B       +0.306        0       +0.120      -         0      441,443      47.66%
q10   -           2.0 RTL, 1.1 flow  +0.560        0       +0.096      -         -      -            -
a10   633280a     routed, GDS        +0.121        0       +0.111      0         0      -            -
b5    633280a     same, rev. B       +0.386        0       +0.130      0         0      -            -
s22   deaca9d     record sign-off    +0.440        0       +0.088      0         0      443,060      42.57%
s23   deaca9d     rev. B, failed     +0.640        0       +0.114      0         0      444,737      47.72%
q11   a87e782     clocks, rev. B     -             -       -           -         -      -            -
s24   a87e782     record sign-off    +0.440        0       +0.088      0         0      443,060      42.57%
s25   a87e782     same, rev. B       +0.640        0       +0.114      0         0      444,749      47.72%
s26   3389be5     release, v2.0      +0.440        0       +0.088      0         0      443,060      42.57%
s27   3389be5     same, rev. B       +0.640        0       +0.114      0         0      444,749      47.72%
a11   -           routed, 10 ns      -0.035        -0.062  +0.119      -         0      -            42.79%
a12   -           routed, 10 ns      +0.004        0       +0.114      -         0      -            42.74%
a13   -           routed, 10 ns      +0.009        0       +0.114      -         0      -            42.74%
a14   -           routed, 10 ns      +0.020        0       +0.124      -         0      -            42.77%
q12   -           parasitics, a14    -             -       -           -         -      -            -
a15   -           routed, 10 ns      +0.020        0       +0.127      -         0      -            -
a15b  -           ECO stage, failed  -             -       -           -         -      -            -
a15c  -           routed, 10 ns      -0.009        -       +0.142      -         0      -            -
a15d  -           clock tree only    -             -       -           -         -      -            -
a15e  -           clock tree only    -             -       -           -         -      -            -
a16   -           routed, 10 ns      -0.029        -       +0.119      -         0      -            42.80%
a17   -           routed, 10 ns      +0.146        0       +0.112      -         0      -            42.77%
b6    -           same, rev. B       -0.008        -       +0.111      -         0      -            48.06%
q13   -           slack, clocks, B   +0.275        0       +0.113      -         -      -            -
a18   762dba3     routed, 10 ns      +0.089        0       +0.112      -         0      -            42.77%
b7    762dba3     same, rev. B       -0.060        -       +0.108      -         0      -            48.07%
s28   762dba3     record, faults     +0.399        0       +0.114      -         0      456,354      42.77%
s29   762dba3     same, rev. B       +0.247        0       +0.110      -         0      465,076      48.07%
q14   -           faults, s28/s29    -             -       -           -         -      -            -
s30   9e85212     release, v3.0      +0.399        0       +0.114      -         0      456,354      42.77%
s31   9e85212     same, rev. B       +0.247        0       +0.110      -         0      465,076      48.07%
s32   9e85212     release, repeated  +0.399        0       +0.114      -         0      456,354      42.77%
s33   9e85212     same, rev. B       +0.247        0       +0.110      -         0      465,076      48.07%
q15   4dffdc0     lock, work tree    -             -       -           -         -      -            -
a19   -           16 gates, stopped  -0.017        -       +0.118      -         0      -            42.72%
q16   -           power, a19         -             -       -           -         -      -            -
a20   -           8 gates, stopped   +0.025        -       +0.114      -         0      -            42.79%
a21   -           tree, clkbuf_4 up  +0.043        -       +0.118      -         0      -            42.87%
b8    -           same, rev. B       -0.028        -       +0.111      -         0      -            48.00%
q17   -           power, slack, a21  -             -       -           -         -      -            -
q18   -           same, b8           -             -       -           -         -      -            -
a22   -           recovery, GR 0.2   -0.050        -       +0.112      -         0      -            42.40%
b9    -           same, rev. B       -0.095        -       +0.115      -         0      -            47.51%
q19   -           power, slack, a22  +0.009        0       +0.114      -         -      -            -
q20   -           same, b9           +0.014        0       +0.115      -         -      -            -
a23   31ec4fd     recovery, GR 0.3   -0.075        -       +0.113      -         0      -            42.54%
b10   31ec4fd     same, rev. B       -0.038        -       +0.118      -         0      -            47.53%
q21   31ec4fd     power, slack, a23  +0.004        0       +0.112      -         -      -            -
q22   31ec4fd     same, b10          +0.002        0       +0.113      -         -      -            -
a24   257ff61     ports kept         -0.017        -       +0.112      -         0      -            42.59%
b11   257ff61     same, rev. B       +0.021        -       +0.108      -         0      -            47.88%
q23   257ff61     power, slack, a24  +0.054        0       +0.114      -         -      -            -
q24   257ff61     same, b11          +0.040        0       +0.103      -         -      -            -
a25   -           routed recovery    +0.017        -       +0.117      -         0      -            42.69%
b12   -           same, rev. B       -0.027        -       +0.111      -         0      -            48.00%
q25   -           power, slack, a25  +0.077        0       +0.113      -         -      -            -
q26   -           same, b12          +0.250        0       +0.107      -         -      -            -
a26   -           ECO recovery       +0.044        -       +0.118      -         0      -            42.87%
b13   -           same, rev. B       -0.028        -       +0.111      -         0      -            48.00%
a27   d72e4b1     routed recovery    +0.017        -       +0.117      -         0      -            42.69%
b14   d72e4b1     same, rev. B       -0.027        -       +0.111      -         0      -            48.00%
q27   d72e4b1     power, slack, a27  +0.077        0       +0.113      -         -      -            -
q28   d72e4b1     same, b14          +0.250        0       +0.107      -         -      -            -
s34   86473dc     record, failed     +0.077        0       +0.113      -         0      451,277      42.69%
s35   86473dc     rev. B, failed     +0.250        0       +0.107      -         0      461,149      48.00%
s36   0cf5d58     record sign-off    +0.077        0       +0.113      -         0      451,277      42.69%
s37   0cf5d58     same, rev. B       +0.250        0       +0.107      -         0      461,149      48.00%
s38   bbfcb39     release, v3.1      +0.077        0       +0.113      -         0      451,277      42.69%
s39   bbfcb39     same, rev. B       +0.250        0       +0.107      -         0      461,149      48.00%
q29   bbfcb39     lock, work tree    -             -       -           -         -      -            -
k1    701e1ad     routed, 1K, DRC    -             -       -           0         112    -            54.46%
k2    df45f09     routed, 1K, GDS    -0.044        -0.087  +0.117      0         0      462,201      54.46%
q30   df45f09     power, slack, k2   +0.066        0       +0.106      -         -      -            -
k3    6e26a19     placed, 1K, spare  -             -       -           -         -      -            -
k4    -           placed, 1K F1S     -             -       -           -         -      -            -
k5    -           routed, 1K, ECO    -             -       -           -         -      -            -
k6    -           routed, 1K, skew   -0.022        -       +0.112      0         0      -            -
k7    28fb572     routed, 1K, GDS    -0.006        -0.008  +0.103      0         0      481,220      54.75%
q32   28fb572     sign-off, 1K, k7   -             -       -           -         0      -            54.75%
k8    790e209     routed, 1K, GDS    -0.006        -0.008  +0.103      0         0      481,220      54.75%
q31   790e209     power, slack, k8   +0.052        0       +0.108      -         -      -            -
s40   ac09813     record sign-off    +0.077        0       +0.113      -         0      451,277      42.69%
s41   ac09813     same, rev. B       +0.250        0       +0.107      -         0      461,149      48.00%
s42   ac09813     same, 1K, OPEN     +0.052        0       +0.108      -         0      481,263      54.75%
q33   f0eab2b     lock, work tree    -             -       -           -         -      -            -
q34   -           power, IR, 1K, k8  -             -       -           -         -      -            -
k2r   df45f09     routed, 1K, k2     -0.044        -0.087  +0.117      0         0      462,201      54.46%
q35   df45f09     sign-off, 1K, k2r  +0.066        0       +0.106      -         0      462,270      54.46%
s43   4e4139d     record sign-off    +0.077        0       +0.113      -         0      451,277      42.69%
s44   4e4139d     same, rev. B       +0.250        0       +0.107      -         0      461,149      48.00%
s45   4e4139d     same, 1K, OPEN     +0.052        0       +0.108      -         0      481,263      54.75%
q36   4e4139d     lock, work tree    -             -       -           -         -      -            -
q37   f2fe0fc     bench, gate-level  -             -       -           -         -      -            -
q38   126e844     bench; power,      +0.104        0       +0.107      -         -      -            -
                  slack, a30
a30   126e844     routed, GDS        +0.209        0       +0.109      0         0      456,374      42.77%
b15   126e844     routed (rev. B),   +0.035        0       +0.116      0         0      451,184      47.83%
                  skew stop
k9    126e844     routed, 1K, GDS    +0.067        0       +0.119      0         0      485,429      54.81%
q39   126e844     four-state sim     -             -       -           -         -      -            -
q40   126e844     fault by hand      -             -       -           -         -      -            -
b16   2a0d446     routed (rev. B)    +0.035        0       +0.117      0         0      451,283      47.83%
a31   2a0d446     routed, GDS        +0.209        0       +0.109      0         0      456,374      42.77%
k9r   2a0d446     routed, 1K, GDS    +0.067        0       +0.119      0         0      485,429      54.81%
q41   2a0d446     clock report, b15  -             -       -           -         -      -            -
q42   2a0d446     power, slack, b16  +0.280        0       +0.120      -         -      -            -
s46   2a0d446     record sign-off    +0.104        0       +0.107      -         0      456,437      42.77%
s47   2a0d446     same, rev. B       +0.280        0       +0.120      -         0      451,378      47.83%
s48   2a0d446     same, 1K, OPEN     +0.078        0       +0.119      -         0      485,482      54.81%
q43   2a0d446     lock, work tree    -             -       -           -         -      -            -
s49   7571114     release, tag v4.1  +0.104        0       +0.107      -         0      456,437      42.77%
s50   7571114     same, rev. B       +0.280        0       +0.120      -         0      451,378      47.83%
q44   f2fe0fc     power, k8          -             -       -           -         -      -            -
k10   81ef74d     place stop, 1K     -             -       -           -         -      -            -
k10r  81ef74d     ECO stop, 1K       -             -       -           -         -      -            -
k11   81ef74d     CTS stop, 1K       -             -       -           -         -      -            -
k11r  81ef74d     routed, 1K, GDS    -0.007        -0.007  +0.127      -         -      477,068      54.69%
q45   81ef74d     quick, 1K, k11r    -0.011        -0.011  +0.115      -         -      -            -
a32   81ef74d     routed, GDS        +0.000        0       +0.124      -         -      464,011      42.89%
q46   81ef74d     quick, a32         +0.042        0       +0.115      -         -      -            -
b17   81ef74d     routed (rev. B)    -0.037        -0.082  +0.119      -         -      463,289      48.04%
q47   81ef74d     quick, b17         +0.186        0       +0.110      -         -      -            -
k12   81ef74d     place stop, 1K     -             -       -           -         -      -            -
k13   81ef74d     routed, 1K, GDS    -0.145        -0.736  +0.114      -         -      484,752      54.80%
k14   81ef74d     finish stop, 1K    -             -       -           -         -      -            -
k15   81ef74d     ECO stop, 1K       -             -       -           -         -      -            -
k16   81ef74d     place stop, 1K     -             -       -           -         -      -            -
k17   81ef74d     routed, 1K, GDS    -0.114        -0.219  +0.120      -         -      486,876      54.84%
a33   81ef74d     CTS stop           -             -       -           -         -      -            -
a34   81ef74d     finish stop        -             -       -           -         -      -            -
a35   81ef74d     place stop         -             -       -           -         -      -            -
b18   81ef74d     routed (rev. B)    -0.038        -0.038  +0.125      -         -      469,172      48.14%
b19   81ef74d     place stop (B)     -             -       -           -         -      -            -
a36   81ef74d     routed, GDS        -0.007        -0.007  +0.113      -         -      445,924      42.61%
a37   81ef74d     routed, GDS        -0.007        -0.007  +0.113      -         -      445,924      42.61%
q48   81ef74d     quick, a36         +0.093        0       +0.106      -         -      -            -
q49   81ef74d     quick, a37         +0.093        0       +0.106      -         -      -            -
b20   81ef74d     routed (rev. B)    -             -       -           -         -      -            -
b21   81ef74d     routed (rev. B)    -             -       -           -         -      -            -
k18   81ef74d     routed, 1K         -             -       -           -         -      -            -
k19   81ef74d     routed, 1K         -             -       -           -         -      -            -
b22   81ef74d     routed (rev. B)    +0.000        0       +0.120      -         -      460,343      47.99%
b23   81ef74d     routed (rev. B)    +0.000        0       +0.123      -         -      460,350      47.99%
k20   81ef74d     routed, 1K, GDS    +0.000        0       +0.119      -         -      485,429      54.81%
k21   81ef74d     routed, 1K, GDS    +0.000        0       +0.119      -         -      485,429      54.81%
a38   8a50d37     routed, GDS        -0.007        -0.007  +0.113      -         -      445,924      42.61%
b24   8a50d37     routed (rev. B)    +0.000        0       +0.122      -         -      451,211      47.83%
k22   8a50d37     routed, 1K, GDS    +0.000        0       +0.119      -         -      471,782      54.61%
q50   8a50d37     quick, a38         +0.093        0       +0.106      -         -      -            -
q51   8a50d37     quick, b24         +0.293        0       +0.112      -         -      -            -
q52   8a50d37     quick, 1K, k22     +0.019        0       +0.116      -         -      -            -
a39   8a50d37     routed, GDS        -0.007        -0.007  +0.113      -         -      445,924      42.61%
b25   8a50d37     routed (rev. B)    +0.000        0       +0.122      -         -      451,245      47.83%
k23   8a50d37     routed, 1K, GDS    +0.000        0       +0.119      -         -      471,855      54.61%
s51   8a50d37     record sign-off    +0.093        0       +0.106      -         0      446,004      42.61%
s52   8a50d37     same, rev. B       +0.293        0       +0.112      -         0      451,307      47.83%
s53   8a50d37     same, 1K, OPEN     +0.019        0       +0.116      -         0      471,875      54.61%
s54   4c65fa2     release, tag v4.2  +0.093        0       +0.106      -         0      446,004      42.61%
s55   4c65fa2     same, rev. B       +0.293        0       +0.112      -         0      451,307      47.83%
q53   c08072e     lock, work tree    -             -       -           -         -      -            -
q54   ba11dca     bench, fault copy  -             -       -           -         -      -            -
q55   ba11dca     bench, 64 copies   -             -       -           -         -      -            -
s56   ba11dca     whole sign-off     +0.093        0       +0.106      -         0      446,004      42.61%
s57   ba11dca     same, rev. B       +0.293        0       +0.112      -         0      451,307      47.83%
s58   ba11dca     same, 1K, OPEN     +0.019        0       +0.116      -         0      471,875      54.61%
q56   23f179d     lock, work tree    -             -       -           -         -      -            -
====  ==========  =================  ============  ======  ==========  ========  =====  ===========  ======

Runs a1 and b1 ran on the first netlist (31,675 cells) with the flow
scripts as they were later committed in 966cb9c. From a2 on, the netlist has
33,276 cells. Run a4 is the first on the outline frozen at RTL freeze.

Runs s2 and s3 were stopped once their verdicts were known, before the kit's
DRC deck had finished, because a newer layout superseded each. In s2 every
check that ran passed but one item of electrical: pt_data[50] met logic with
no buffer, which the ECO stage of a5 mended. In s3 (on a5) all 28 checks that
had finished passed. Run a6 is the first with the repair that keeps the
synthesized logic (no pin swaps or remapping), which revision B's frozen
logic check needs; b2 is revision B on the same flow.

Runs a7 and b3 are the first layouts with the SRAM inputs held to 0.2 ns
and the clock tree evened out after routing. Runs q1 and q2 judged them with
the checks slack, electrical, clocks and sdc alone. Runs s6 to s9 are
``make signoff`` from a clean checkout, which builds both revisions again
and judges them side by side. The layouts of s6 to s9 are those of a7 and b3
to the picosecond. s6 and s7 lost LVS to a crash of the extractor, which
8222a95 mends. s8 and s9 ran with ``--release`` and passed, and s10 and s11
repeated them at the release tag ``v1.0``.
``s8_worst_paths.rpt`` and ``s9_worst_paths.rpt`` are copies of the reports
that ``make worst-paths`` wrote in that ``make signoff``.

Runs a9 and b4 are the first layouts with the spare cells. Runs q3 to q6
judged the spare layouts with slack and electrical alone: q4 failed
electrical on clock trunk slew and one SRAM output's capacitance, q5 on the
capacitance alone, and the ECO stage of c35e491 mended both (q6). Revision
A's layout is the same from a9 to s14. Runs s12 and s13 are ``make signoff
--record`` at c35e491, and s14 and s15 the ``--release`` runs at the release
commit of 1.1, tagged ``v1.1``. ``s12_worst_paths.rpt`` and
``s13_worst_paths.rpt`` are copies of that run's reports.

Runs from q7 on are of release 1.2, the change in metal only on the 1.1
layouts. q7 judged the first form of the status patch on revision A with
equivalence, frozen, slack and electrical alone (``--only``), from a plan
that was never committed, and failed electrical on the status flops'
outputs (record r09). e1 and e2 are the ECO stage of both revisions with
the committed plans; their figures are the router's and equal the 1.1
layouts' (a9, b4). The ECO stage routes no global route, so overflow is not
given. q8 and q9 passed equivalence, frozen, slack and electrical on those
layouts. s16 and s17 are ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_PAIRS=1.2`` at 0f84337 from a clean checkout with ``build/``
empty: every check passed but power and ir, which stopped because the
workload's run name did not match the ECO bench (fixed in 115b6d0). s16p
and s17p recorded power and IR drop alone on the same layouts at 3c03fb9.
The base layouts of that build equal the 1.1 release's checksums.
``s16_worst_paths.rpt`` and ``s17_worst_paths.rpt`` are copies of s16's and
s17's path reports.

Runs s18 to s21 are one ``make signoff SIGNOFF_FLAGS=--release`` at the
release commit of 1.2, 0ba51a7, tagged ``v1.2``, from a clean checkout with
``build/`` empty: the two 1.1 layouts (s18, s19), held to the 1.1 checksums,
then the two ECO layouts (s20, s21). All four passed, and the ECO layouts'
DEFs and GDS equal those of s16 and s17.

Runs from a11 on are of release 3.0, at 10 ns. a11 to a18 are layouts of
revision A in the working tree, in that order, with the clock tree's
register spread as the main figure; record r11 gives each change and its
spread on both extractions. a11 to a16 ran before the commits that hold
their changes (a12 and a13 before 5000dc7, a14 to a16 before 53e7139), so
their commit is not given. a17 and b6 ran on the synthesis and flow that
31fe790 and 53e7139 then committed, before the flow's slew step; a18 and b7
on the content of 762dba3, whose clean checkout repeated a18 in s28.
The flow's setup of b6 and b7 is negative where sign-off's is positive
(q13 on b6: +0.275 ns). a15b stopped in the ECO stage on a destroyed
instance; a15d and a15e were stopped after their tree and its first trim
figure (record r11). Overflow was not recorded for these runs. q12 is the
sign-off extraction of a14 alone, and q13 the checks slack, clocks and
electrical on b6 (all passed, clock slew 147.29 ps at tt).

s28 and s29 are ``make signoff SIGNOFF_FLAGS=--record`` at 762dba3 from a
clean checkout with ``build/`` empty (41 minutes). Both failed the faults
check on ``scan_chain_cut`` alone, whose expected message named chain 2
while the cut flop is on chain 4 in release 3.0; every other check and own
check passed. q14 ran ``--only faults`` in the same checkout with the
message corrected: 40 of 40 on each configuration. ``runs/signoff.csv``
holds s28's and s29's figures, and ``s28_worst_paths.rpt`` and
``s29_worst_paths.rpt`` are copies of that run's path reports.

s30 and s31 are ``make signoff SIGNOFF_FLAGS=--release`` at the release
commit of 3.0, 9e85212, from a clean checkout with ``build/`` empty (38
minutes): ``SIGNOFF PASS`` on both revisions (31 and 32 checks passed,
record 17 of 17 and faults 40 of 40 on each), every own check passed, and
both final DEFs equal those of s28 and s29. The machine that held their
build folder was replaced, so s32 and s33 repeat them on the new machine
from a clean checkout of the same commit: the same verdicts, counts, final
DEFs and figures. ``s32_s33_release_verdicts.txt`` holds each check's
verdict line of s32 and s33. In a clean checkout the command finds no
locked limits beside it and reports the lock check not applicable; q15 ran
``--only lock`` in the working tree, where it passed 3 of 3 on each
configuration.

Records
-------

- ``r01_first_synthesis.rst``: cell count and the lane count.
- ``r02_first_layout.rst``: first layout of both revisions, clock skew bound.
- ``r03_first_signoff.rst``: the first whole sign-off run (s1) and its fixes.
- ``r04_rtl_freeze.rst``: areas at RTL freeze, the frozen outline and strip.
- ``r05_port_buffers_and_revision_b.rst``: the ECO for port buffers and what
  revision B needed from the flow.
- ``r06_signoff_pass.rst``: the whole sign-off of revision A (s4) and the IR
  drop with the grid fed at the strap ends (s4i, s5i).
- ``r08_release_1_1.rst``: spare cells, scan enable timed in the capture
  mode, the ECO stage's clock and capacitance margins, and the sign-off
  runs of release 1.1 (s12 to s15).
- ``r09_release_1_2.rst``: the change in metal only on the spares: the
  feasibility of the steep-gap flag, the status patch, its layouts and
  masks, and the sign-off runs of release 1.2 (s16 on).
- ``r10_release_2_0.rst``: the base-layer spin of release 2.0: the step
  flag and held status flags in the RTL, spares by a distance rule and on
  the scan chains, the clock tree to 0.15 ns of register skew, and its
  sign-off runs (q10 on).
- ``r11_speed_grade_3_0.rst``: the 100 MHz speed grade of release 3.0:
  the trial synthesis of the binning unit, the 10 ns worklist, local resets
  and lane copies, the clock tree on sign-off's extraction, and its
  sign-off runs (a11 on).
- ``r07_closure.rst``: both revisions judged at one commit (s6 to s9), SRAM
  input slew, revision B's clock tree, worst paths per class, clock gates
  and the own checks' faults.

Runs a19 to a27 and b8 to b14 are the release 3.1 layouts of record r12,
built at 8 threads from a23 on (7 before), and q16 to q28 sign-off's power and slack
checks of them (``--only power,slack``). s34 and s35 were the first record
runs and failed on revision A's spare report and two fault patches; s36
and s37 at 0cf5d58 are the record runs, and s38 and s39 the release runs
at bbfcb39, from clean checkouts with ``build/`` empty. Their final DEFs are
the same. q29 ran ``signoff run --only lock`` in the working tree, with
the locked limits beside it: 3 of 3 on each configuration.

Runs k1 to k8 are the layouts of the 1 KB derivative (``make REVISION=1K``)
of record r13, at 8 threads. k1 stopped at the finish stage on 112 met4
shorts of its VGND stubs; k3 to k6 stopped in the flow (spare cover,
spare leaves, register skew) and have no routed figures; k7 and k8 are the
same layout but for the escaped name of one ECO buffer, which stopped
sign-off's SPEF reader in q32 (a whole sign-off of k7 whose timing, power
and fault checks could not read the SPEF). q30 and q31 ran sign-off's
power, slack, clocks and electrical checks on k2 and k8; their power check
stops on the 2 KB macro's fixed power after writing its instance table,
which ``make power-worklist`` reads. s40 to s42 are one ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of ac09813 with ``build/``
empty: s40 and s41 have the DEFs of s36 and s37, and s42 that of k8.
``s42_worst_paths.rpt`` and ``s40_s42_record_verdicts.txt`` are copies of
that run's reports. The derivative's trials trial_gr_F1, trial_gr_F1S and
trial_gr_F2 are in record r13.

q34 ran sign-off's lock, power, IR and goals checks on the derivative's
layout k8 in the working tree at d28d874 with the configuration of 4e4139d,
which includes the derivative's own limits file alone
(``q34_k8_power_ir.txt``). k2r is layout k2 built again in a separate
worktree at df45f09, from revision A's layout of s36; its flow figures
equal k2's. q35 is a whole sign-off of k2r with the derivative's
configuration of 4e4139d and a pending list holding only the logic power
goal, and the project's own checks on it (``q35_k2_verdict.txt``): every
check passed but that goal and the record check, which finds no row for
the derivative in that commit's ``runs/signoff.csv``. Its cell area is
sign-off's count. s43 to s45 are one ``make signoff SIGNOFF_FLAGS=--record``
from a clean checkout of 4e4139d with ``build/`` empty: s43 and s44 have
the DEFs of s36 and s37 and s45 that of s42, byte for byte
(``s43_s45_record_verdicts.txt``). That run wrote the derivative's rows of
``runs/signoff.csv``; the rows with a leading ``+`` that commit 26fa1b7 had
copied in by mistake were taken out. q36 ran ``signoff run --only lock`` on
each configuration in the working tree: 3 of 3 on each. Record r14 gives
the outcome.

q37 to q43 and the layouts a30, a31, b15, b16, k9 and k9r belong to
release 4.1 (record r15), which mends ``map_data`` in reset. q37 ran the
locked testbench and gate-level simulation on release 4.0's RTL and
netlists in a worktree of f2fe0fc, whose layouts rebuilt there to the
DEFs of s36, s37 and s42; q38 ran the bench on the mended RTL and
sign-off's power, slack, clocks, electrical and goals checks on a30, b15
and k9 (the table's q38 row is a30's); q39 the four-state simulation on
the RTL and final netlists before and after; q40 the new fault by hand.
b15 stopped at the finish stage on a register skew of 0.156 ns on
OpenROAD's extraction; b16 adds revision B's second trim pass. a31 and
k9r are a30 and k9 again after that change, with the same DEFs. q41 is
the clock report of b15, q42 the quick sign-off of b16 with ``make
clock-stages`` on its extraction. The output of q37 to q42 is in
``q37_q42_map_data_reset.txt``. s46 to s48 are one ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of 2a0d446 with
``build/`` empty, 82 minutes, with the DEFs of a31, b16 and k9
(``s46_s48_record_verdicts.txt``, ``s46_worst_paths.rpt`` to
``s48_worst_paths.rpt``); that run wrote ``runs/signoff.csv`` and the
layout pictures. q43 ran ``signoff run --only lock`` on each
configuration in the working tree: 3 of 3 on each.
s49 and s50 are one ``make signoff SIGNOFF_PAIRS=base
SIGNOFF_FLAGS=--release`` from a clean checkout of 7571114 with ``build/``
empty, 66 minutes, with the DEFs of s46 and s47
(``s49_s50_release_verdicts.txt``); the derivative was built there but not
judged.

q44 to q52 and the layouts k10 to k23, a32 to a39 and b17 to b25 belong to
record r16 on the derivative's logic power. Up to k21, a37 and b23 they are
trials in worktrees of 81ef74d with the change that the record names, none
committed. a38, b24 and k22 are the flow of 8a50d37, whose recovery tries
0.05, 0.1 and 0.2 ns in turn; a39, b25 and k23 tried the margins the other
way round in a worktree of 8a50d37. q44 ran sign-off's power check on
release 4.0's derivative layout k8, rebuilt in a worktree of f2fe0fc. q45 to
q52 ran sign-off's power, slack and clocks checks (q45 to q47 and q50 to
q52 electrical too, with goals on q45 and q50 to q52) on the layout named;
their setup and hold are sign-off's. The ``r`` runs and k14 let the spare
cover or stub limit out for the measurement alone. The flow figures of k10,
k12, k14 to k16, a33 to a35 and b19 are missing where the flow stopped, and
those of b20, b21, k18 and k19 were not kept, since b22, b23, k20 and k21
ran in the same folders. The output is in ``q44_q52_logic_power.txt``.
s51 to s53 are one ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of 8a50d37 with ``build/`` empty, 74 minutes, with the DEFs of
a38, b24 and k22 (``s51_s53_record_verdicts.txt``, ``s51_worst_paths.rpt``
to ``s53_worst_paths.rpt``); that run wrote ``runs/signoff.csv`` and the
layout pictures.
s54 and s55 are one ``make signoff SIGNOFF_PAIRS=base
SIGNOFF_FLAGS=--release`` from a clean checkout of 4c65fa2 with ``build/``
empty, 47 minutes, with the DEFs of s51 and s52
(``s54_s55_release_verdicts.txt``); the derivative was built there to the
DEF of s53 but not judged. q53 ran ``signoff run --only lock`` on each configuration in the
working tree: 3 of 3 on each.
q54 ran ``signoff run --only bench`` on the working tree of ba11dca and on
a copy with entry 5 of the sweep lane's slope reciprocal table one lower;
q55 is ``scripts/reciprocal_sweep.py`` on the cases of 72123da and of
ba11dca, one copy per entry (``q54_q55_slope_reciprocal.txt``).
s56 to s58 are one ``make signoff`` from a clean checkout of ba11dca with
``build/`` empty, 62 minutes, on the cases with the terrain run's
equal-slope frame and the fault ``slope_reciprocal_bin5_low``; the final DEFs
equal those of s51 to s53 (``s56_s58_verdicts.txt``). q56 ran ``signoff run
--only lock`` on each configuration in the working tree: 3 of 3 on each.
