Specification
=============

jongsong_dem turns the stereo correlator's range points into an elevation
map for the path planner. Points arrive on the west port at up to one per
cycle, are rotated and translated into the rover frame, binned by azimuth
and ground range, and accumulated into one of two grid buffers. When a frame
ends, four sweep lanes read that buffer, label and fill every cell, and send
the map out of the east port while the other buffer fills. The block is one
flat level in sky130hd with eight 512x32 SRAM macros (two buffers of four
banks) and closes at 100 MHz from release 3.0 on (80 MHz through release
2.0).

The derivative jongsong_dem-1k (``make REVISION=1K``, configuration
``signoff/jongsong_dem_1k.toml``) holds the same grid in sixteen 256x32
macros (``sky130_sram_1kbyte_1rw1r_32x256_8``), for a chip whose memory list
has only that macro. It is a drop-in for revision A: the same top module,
the same values at every functional port in every cycle, 10 ns, and
revision A's outline, pins, pin order, port budgets, limits and goals.
There is no revision B of it. Its banks, macro gates, floorplan and power
have sections of their own below, and every other rule holds for it as
written.

Ports, beat formats, configuration registers, reset and the outcome of
requests that meet are given in the interface document (Interface). This
document gives the arithmetic, the pipeline and the physical plan. Every
rule below is bit exact. The reference model (``model/dem_model.py``)
follows it line by line.

Projection and binning
----------------------

Rotation and translation
~~~~~~~~~~~~~~~~~~~~~~~~

For a point (x, y, z) and the pose (R, t) of the point's frame::

    P = R00*x + R01*y + R02*z            (exact, 34 bits signed)
    X = ((P + 8192) >>> 14) + tx         (21 bits signed, mm)

and likewise Y from row 1 with ty and Z from row 2 with tz. ``>>>`` is an
arithmetic shift, so the rounding is half up.

Height
~~~~~~

``h = Z >>> 2`` (floor, 4 mm per LSB). The point is dropped if h < -2048 or
h > 2047.

Azimuth and ground range
~~~~~~~~~~~~~~~~~~~~~~~~

The point is dropped if X <= 0, X >= 8192, Y >= 8192 or Y <= -8192, since
none of these can land in bins 0 to 31 ahead of the rover. Otherwise a
CORDIC in vectoring mode runs 10 iterations on 20-bit signed values with 4
fraction bits::

    xc = X << 4;  yc = Y << 4;  zc = 0
    for i in 0..9:
        if yc >= 0:  xc, yc, zc = xc + (yc >>> i), yc - (xc >>> i), zc + A[i]
        else:        xc, yc, zc = xc - (yc >>> i), yc + (xc >>> i), zc - A[i]

with A = {8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20}, which is
atan(2^-i) in units of 2^-16 of a turn, rounded to nearest. The right-hand
sides use the values from before the iteration.

- Sector: ``s = (zc + 16384) >>> 9``, clamped to 0..63. One sector is 512
  units, 2.8125 degrees, and sector 0 starts at -90 degrees.
- Range: ``r = (xc * 39797) >> 20`` in mm. 39797 is 2^16 divided by the
  CORDIC gain of 10 iterations (1.646759), rounded.
- Bin: ``b = r >> 8``. The point is dropped if r >= 8192.

The magnitudes stay below 2^19 (8192 * 16 * sqrt(2) * 1.647 = 305,000), so
20 bits signed hold every intermediate value.

Grid address
~~~~~~~~~~~~

Bank ``s >> 4`` of the filling buffer, address ``32 * (s mod 16) + b``.

Accumulation
------------

A grid word holds maximum height (11:0), minimum height (23:12), both
signed, and hit count (31:24). A word with count 0 holds no hit. A point of
height h turns word (max, min, n) into:

- (h, h, 1) when n = 0,
- (max(max, h), min(min, h), min(n + 1, 255)) otherwise.

Points of one frame merge in any order with the same result, so the map does
not depend on how the accumulator orders them.

Sweep
-----

Each sector is labelled on its own, from bin 0 outwards. The sweep values of
the map are the sensor height H, tilt limit T and hit threshold N that were
active at its frame start. For a cell k with word (max, min, n):

- observed(k) means n >= N. Since N >= 1, a cell with no hit is never
  observed. Its height h(k) is max.

The label of cell k is the first that applies:

1. **Observed.** Height h(k). The step flag is set when max - min > T (the
   spread rule), or when k closes a steep gap: the last observed cell a
   before k in the same sector has ``2 <= k - a <= 9`` and ``|h(k) - h(a)| >
   T * (k - a)``.
2. **Filled.** Let a be the last observed cell before k and c the first
   observed cell after k in the same sector. Both exist, c - a <= 9 (a gap of
   at most 8 bins), and ``|h(c) - h(a)| <= T * (c - a)``. The height is::

       D    = h(c) - h(a)
       S    = D * RECIP[c - a]
       fill = (h(a) * 65536 + 32768 + (k - a) * S) >>> 16

   with RECIP[2..9] = {32768, 21845, 16384, 13107, 10923, 9362, 8192, 7282},
   which is 65536/n rounded to nearest. The step flag is 0.
3. **Occluded.** Among the observed cells before k, let s be the one with the
   greatest slope key (defined below), the earliest one on a tie, and let
   the reference height ref be the lowest height among the observed cells
   before k other than s, or 0 if there is none. Cell k is occluded when the
   line of sight from the sensor over s passes above ref at bin k::

       (h(s) - H) * (2k + 1)  >  (ref - H) * (2s + 1)

   The height is ref and the step flag is 0.
4. **Unknown.** Height 0, step flag 0.

The steep-gap rule is the closing-gap test of rule 2 with the tilt test
failed, seen from the cell that closes the gap. Adjacent observed cells and
gaps of more than 8 bins don't take it, and a is looked for in k's own
sector only, so no gap spans two sectors. It changes no label and no
height. In release 1.x the step flag follows the spread rule alone.

Bins are measured to their centres in half-bin units, so bin b is at
distance 2b+1 from the sensor. With the sensor at 250, flat ground at 0 in
bins 0 to 9, a rock of 125 in bin 10 and nothing beyond, the rock is the
steepest cell and ref is 0, so bins 11 to 20 come out occluded at height 0
and bins 21 to 31, where the line of sight has reached the ground, unknown. A rock two or more bins deep keeps its shadow because
ref is the lowest cell, not the last one.

Slope key
~~~~~~~~~

The slope of an observed cell b is (h(b) - H)/(2b + 1). The loop that tracks
the steepest cell compares keys instead of cross products::

    d   = h(b) - H                         (13 bits signed, |d| <= 4095)
    key = sign(d) * floor(|d| * 4096 / (2b + 1))

The key is computed without a divider as ``(|d| * RK[b]) >> 19`` with
``RK[b] = ceil(2^31 / (2b + 1))``, then negated for d < 0.

*Exactness.* Let N = ``|d|`` * 4096 < 2^24 and q = 2b + 1 <= 63. RK = (2^31 +
e)/q with 0 <= e < q, so N * RK / 2^31 = N/q + N*e/(q * 2^31), and the
second term is below 1/q because N*e < 2^24 * 64 = 2^30. The fraction of
N/q is at most (q-1)/q, so the floor is unchanged: the table gives exactly
floor(N/q).

*Order.* Two slopes d1/q1 and d2/q2 that differ, differ by at least
1/(q1*q2) >= 1/3969, so their values times 4096 differ by more than 1, and
floor (for d >= 0) and ceiling (for d < 0, from the sign) keep them in
strict order. A slope of 0 has key 0, and any nonzero slope has ``|key|`` >= 65.
Equal slopes have equal keys, since the key is a function of the slope alone.
So the keys order exactly as the slopes, ties included. Every key fits in
25 bits with its sign, since 4095 * 4096 < 2^24. The lanes carry 26 bits.

The occlusion test above is the exact cross product. Because the keys are
exact, the hardware may evaluate it as ``key(h(s) - H, s) > key(ref - H,
k)``, which gives the same answer.

Output order
~~~~~~~~~~~~

Beat j of the map carries address j of banks 0 to 3, so the four lanes each
send one cell a cycle, in lockstep.

Status
~~~~~~

The north pins report to housekeeping, which reads them once per map.
``stat_frame_done`` is high for one cycle with the last beat of each map.
``stat_overrun`` rises two cycles after a dropped frame start, and
``stat_cfg_error`` two cycles after a rejected configuration word. Each of
the two flags then stays high up to and including the next cycle in which
``stat_frame_done`` is high, and falls in the cycle after it. An event whose
flag would rise in that cycle keeps it high instead, so a set wins over the
clear. Reset clears both flags, as every other register.

In releases 1.0 and 1.1 both flags were one-cycle pulses, two cycles after
their event. Release 1.2 held them as above by a change in metal only on
1.1's spare cells, and release 2.0 holds them in the RTL.

Architecture
------------

Units
~~~~~

==================  ==============================================================  ======
unit                function                                                        stages
==================  ==============================================================  ======
``dem_ingress``     west input register and beat decode                             1
``dem_config``      shadow and active registers, word check                         0
``dem_rotate``      nine 16x16 products, sums, rounding, translation                3
``dem_bin``         height check, CORDIC, sector, range, bin                        5
``dem_accum``       read-modify-write with same-cell forwarding                     4
``dem_grid_ctrl``   frame acceptance, buffer states, post-reset clear, lane start,  -
                    a copy of the sweep values for each lane
``dem_sram_bank``   one SRAM macro, port muxes, read capture register, clock gate   -
``dem_sweep_lane``  address walk, window, fill, steepest-cell loop, labels, clear    12
``dem_egress``      beat packing, east output register, sequence number             1
``dem_status``      north status registers                                          1
``dem_clock_gate``  wrapper of sky130_fd_sc_hd__sdlclkp                             -
``dem_clock_mux``   wrapper of the root clock mux cell                              -
==================  ==============================================================  ======

The projection, binning and accumulator form one pipeline with no
back-pressure. Each stage carries a valid bit and a 4-bit tag, so points of
a new frame can follow the last point of the old one on the next cycle. The
tag is ``{close_buf, close, point_buf, point}``:

- point: the beat carries a point of an accepted frame (range valid set),
- point_buf: the buffer of that frame,
- close: the beat closes an accepted frame (its end of frame, or a frame
  start while the frame is open),
- close_buf: the buffer that it closes.

``dem_bin`` clears point when it drops the point and keeps the rest of the
tag, so a close is never lost.

Accumulator
~~~~~~~~~~~

The accumulator reads on port 1 and writes on port 0 of the filling
buffer's bank. A0 holds the point's address and drives port 1, the SRAM
registers the address at the end of A0, the read data appears after the
falling edge and is captured at the next rising edge in the bank's capture
register (A2), the merge writes A3, and A3 drives port 0, so the SRAM writes
in the cycle after A3. W1 and W2 hold the last two words that left A3, with
bank, address and buffer. A point in A0 that matches the cell of A1, A2 or
A3 (that is, A3, W1 or W2 by the time it merges) has its port 1 read
suppressed and merges with the newest match instead of the SRAM data. This
covers repeats at distance 1, 2 and 3. A repeat at distance 4 or more reads
the SRAM, which holds the write by then. A port 1 read and a port 0 write of
one address therefore never meet in one cycle. The match is computed at A0
and A1 and carried, so the merge cycle only selects.

Buffers and lanes
~~~~~~~~~~~~~~~~~

Each buffer is FREE, FILL, FULL or SWEEP, with a CLEAR state after reset.

- An accepted frame start takes the lower-numbered FREE buffer to FILL and
  stores H, T and N with it.
- A close takes FILL to FULL when it reaches A1. Since the pipeline never
  stalls, the buffer's last write is then two cycles from the SRAM.
- FULL goes to SWEEP when the lanes are idle. Lane address 0 loads on the
  edge at which the SRAM registers the buffer's last write, and the lanes
  read it on the next cycle.
- SWEEP goes to FREE one edge after the map's last beat enters the east
  register. A frame start at the west port reaches the ingress register one
  cycle later, so a start in the cycle of the last east beat takes the
  buffer, as the interface document (section Buffers) states.
  The lanes count as idle only once the last cell is labelled, so a new
  frame never changes the sweep values under the old map's last cells.

Frame decisions (accept, drop, open, close, buffer) are taken while the beat
is in the ingress register, using the buffer states of that cycle.

A beat with both start and end of frame inside an open frame closes two
buffers: the open one, whose close travels in the tag, and the new one-beat
frame. The second close is held in a register and moves the new buffer to
FULL when the older buffer goes to SWEEP, so the two maps leave in order.

The post-reset clear writes address a of all eight banks in cycle R+a. The
buffers leave the CLEAR state after cycle R+512, so a frame start at the west
port in cycle R+512 is the first that can be accepted.

Sweep lane
~~~~~~~~~~

Lane k owns bank k of the buffer being swept. It issues addresses 0 to 511
on port 1, one a cycle, and clears each word through port 0 two cycles
after reading it, when the word is in the capture register. A cell is
decided once cell k+8 of the same sector has been read, because a gap of at
most 8 bins closes at most 8 bins ahead. The window computes the observed
flag, the slope key and, for an observed cell that closes a gap, the fill
slope S, over two cycles. The decision is then a select plus the steepest
cell loop: a key compare and select, and the running minimum.

The step flag is formed as the cell enters the window, from its spread and
from the closing-gap and tilt tests that the window already makes for the
fill. It is registered there and travels with the cell. The steepest-cell
loop and the label decision don't read it, so the latency and the
throughput are unchanged.

Lane interface: the lane sees ``start`` for one cycle, loads address 0 on
the edge that ends that cycle, and puts cell 0 in its output register 12
cycles after address 0 is on port 1. It holds ``busy`` from that edge until
the edge on which cell 511 leaves its output register. Its clock runs
behind a clock gate enabled by ``start | busy | ~lane_rst_n``, and by
``test_mode`` through the gate's test input.

Each lane reads its own copy of H, T and N, held in ``dem_grid_ctrl`` and
placed beside the lane. All four copies load on the launch, one cycle before
``start``, from the buffer being launched, exactly as the single set of
registers did through release 2.0, and hold through the sweep. At 10 ns the
path from one shared set to the occlusion compare of the farthest lane
missed by 0.035 ns (run a11).

Reset
~~~~~

``rst_n`` has 5.0 ns inside the block at 10 ns. The ingress, egress and
status unit, whose outputs reach a port in reset, take it directly, and so
do the rotation, binning and grid control units and the banks. The four
lanes, the accumulator and, since release 3.1, the configuration unit take
their reset from registers of their own (``lane_rst_n[3:0]``,
``accum_rst_n``, ``config_rst_n``), loaded from ``rst_n`` every cycle and
placed by their loads. Their registers therefore enter and leave reset one
cycle after the others. None of these units drives a port, and each holds
its reset values while idle: no point reaches the accumulator earlier than
the ninth cycle after reset, no lane starts before the post-reset clear has
ended, and no configuration word or frame start reaches the configuration
unit before the second cycle after reset, since the ingress register is in
reset until then. A word accepted in the first cycle of a reset is
overwritten by the reset values on the next edge. The ports see the same
values in every cycle as with one reset, which the testbench's reset run
checks against the model.

The configuration unit's two clock gates hold its local reset in their
enables, so its registers load their reset values on every edge of its
reset. Without that term a reset in mid-frame would keep the old pose: after
a write of 0x1000 to rotation element 1 and a frame start, a 4-cycle reset
and a frame without configuration words would be mapped with 0x1000 instead
of the identity. No gate of the configuration unit takes ``rst_n`` itself,
because a gate's clock arrives 1.5 to 1.8 ns before its registers' and the
configuration unit lies far from the reset pin.

Each lane gate's enable takes the lane's own reset, so the gate is open for
as long as the lane's registers are in reset. A reset of the minimum 4
cycles clears the lanes on three gated edges.

The banks stay on ``rst_n``. The post-reset clear writes address 0 on the
first edge after ``rst_n`` rises, and a bank on a delayed reset would still
block its macro and drop that write (a fault that the testbench catches).

At 12.5 ns, 40% of the period gave ``rst_n`` the same 5.0 ns. One tree from
the pin to about 5,000 flops then left +0.84 ns in revision B (s25). At
10 ns the same tree would miss by about 1.66 ns.

Latency budget
~~~~~~~~~~~~~~

Registers from the west pins to the east pins, for an end of frame in cycle
c and the first east beat in cycle c + L:

=================================================  =========  =====
step                                               registers  cycle
=================================================  =========  =====
ingress                                            1          c+1
rotation and translation                           3          c+4
CORDIC and binning                                 5          c+9
accumulator A0 to A3                               4          c+13
lane address                                       1          c+14
SRAM input register                                1          c+15
read capture                                       1          c+16
window (cells 1 to 8)                              8          c+24
fill and key precompute                            1          c+25
label decision                                     1          c+26
egress                                             1          c+27
total                                              27
=================================================  =========  =====

The bound is 28, so one register is spare for the wires across the macro
field. The bound is stated for frames of at least 600 beats, for which the
lanes are always idle at the frame's end.

Release 3.0 keeps every one of these registers in its cycle at 10 ns. No
stage was added, and no path is a multicycle path. Three changes carry the
shorter period:

- Synthesis for 10 ns builds the carry networks of the CORDIC iterations,
  the rotation products, the slope-key products and the gap-fill product
  for the period. The text of ``dem_bin`` is release 2.0's: summing both
  directions of an iteration and choosing by the sign of y synthesized to
  the same netlist, byte for byte. Alone at 10 ns the binning unit takes
  3,567 cells and meets 8.5 ns as well by the estimate (``make
  trial-bin``), so each stage of three iterations has about 1.5 ns to
  spare before layout. In the block its stages get 0.4 ns in hand.
- The lanes read their own copies of H, T and N (section Sweep lane).
- The lanes and the accumulator take a local reset (section Reset).

Banks of the 1 KB derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank of the derivative keeps its 512 words in two macros. Bank address
bit 8, which is bit 3 of the sector within the bank, selects the macro, and
bits 7 to 0 are the macro address:

=====  ==========================  =====================  ============
half   instance                    sectors (s mod 16)     bank address
=====  ==========================  =====================  ============
low    ``u_bank_B_K.u_sram_lo``    0 to 7                 0 to 255
high   ``u_bank_B_K.u_sram_hi``    8 to 15                256 to 511
=====  ==========================  =====================  ============

A lane's sweep reads the low macro for 256 cycles and then the high one.

The wrapper (``rtl/sram_1k/dem_sram_bank.sv``) keeps the module name and
ports of revision A's ``dem_sram_bank``, so no other unit changes. Only the
derivative's file list (``design_1k.json``) names it, and revision A's RTL,
netlist and instance names stay those of release 3.1. Port 1 reads and port
0 writes, as in revision A. Each half's chip selects decode bit 8 of their
port's address, and ``test_mode`` or reset deselects every macro. A read and
a write of one bank in one cycle may fall in different halves, so both
macros of a bank can be clocked in the same cycle.

Read data leaves a macro after the falling edge and passes a 2:1 mux into
the bank's existing capture register. The mux is selected by a flop that is
loaded with the read's address bit 8 at the read's rising edge, so it still
holds the read's half at the capture edge:

==============  =====  =====================================  ==========================================
register        width  loaded                                 use
==============  =====  =====================================  ==========================================
``read_sel``    1      with every read, from address bit 8    selects the half's ``dout1`` at capture
``capture_en``  1      every cycle, from a read not blocked    loads ``cap_data`` one cycle after a read
``cap_data``    32     when ``capture_en`` is set             the read word, as in revision A
==============  =====  =====================================  ==========================================

The inputs of an idle half are held low. AND gates with the half's own
select hold ``addr0`` and ``din0`` at 0 in every cycle without a write to
that half, and ``addr1`` in every cycle without a read of it. The two macros
of a pair stand on either side of the pair channel (section Floorplan of
the 1 KB derivative), and without the hold every access would switch the
wires to both. A selected macro sees the same address and data as it would
without the hold, and the chip selects are unchanged.

The post-reset clear still writes address a of every bank in cycle R+a, so
the low macros are cleared in cycles R to R+255 and the high ones in R+256
to R+511. The lane clears follow the lane reads, and the accumulator's
forwarding is unchanged. No stage and no multicycle path is added, and the
latency budget above holds as it stands (27 cycles). Synthesis gives
40,543 cells and 16 macros in the record run s53 (revisions A and B:
40,328 and 8).

RTL freeze
----------

The RTL was frozen after the first whole sign-off run, at commit 72f7c96.
From then on an RTL change needs a reason from a sign-off report, a row of
the design review or a failing test. Release 2.0 reopened it for two
changes only, the held status flags and the steep-gap step flag, whose
reasons are in the release 1.2 record. Release 3.0 reopened it for the
local resets and the lane copies of the sweep values, whose reasons are
the 10 ns worklist of its record. The outline, pins, macro places and
power grid stayed as they were.

At freeze the placed revision A layout held 404,235 um2 of standard cells
(without taps and fill), 65,588 um2 of taps and 2,276,308 um2 of macros.
The floorplan sizes the core as (cells + macros x (1 - tap share)) /
(utilization - tap share), where the tap share is one 1.2512 um2 tap in every
2 x 14 um x 2.72 um of row, and cuts it into whole rows and sites.

==========================  =======================  =======================
figure                      revision A               revision B
==========================  =======================  =======================
utilization                 42%                      47%
core (um)                   3620.66 x 1808.80        3620.66 x 1607.52
die (um)                    3640.90 x 1830.56        3640.90 x 1629.28
die area (mm2)              6.665                    5.932
==========================  =======================  =======================

Revision B keeps the cells, the macros and the taps below the strip. The
strip that gives it exactly 47% is 199.31 um, rounded up to 74 rows, so the
strip is 201.28 um and revision B is planned at about 47.02%.

Floorplan
---------

The floorplan follows the data flow from west to east. Points enter on the
west edge, pass the projection in a band along that edge, are accumulated in
the middle of the block, and leave as map beats on the east edge. The eight
SRAMs stand in two rows of four between the two edges.

Sizes
~~~~~

- Macro area: 8 x 683.1 x 416.54 um = 2.276 mm2.
- Standard cells: the synthesized netlist with every flop counted as its
  scan twin, about 0.34 mm2, plus taps. Taps are placed every 14 um in
  every row, which costs 1.3 um2 in each 2 x 14 x 2.72 um of row.
- Core area at 42%: (cells + macros x (1 - tap share)) / (0.42 - tap
  share). With the placed cell area at RTL freeze this is 6.549 mm2, or
  3620.66 by 1808.80 um at an aspect of 2.
- Height of the macro field: two rows of 416.54 um plus a central channel
  of about 400 um, so 1,231 um. The rest, about 578 um, is shared by the
  outer channels (187 and 189 um) and the north strip (201 um).
- Width: a west band of 420 um for the projection, four columns of 683.1 um
  with three channels of 80 um, and an east band of 228 um.

Macros
~~~~~~

Bank k of buffer 0 is in the south row and bank k of buffer 1 in the north
row, in column k counted from the west. The south row is in R0 and the north
row in MX, so both rows face their read data (``dout1``) into the central
channel, where each bank's capture register, the four lanes, the
accumulator and the egress are placed. A lane sits under its column and
reads the two macros above and below it. Port 0's data and mask face the
outer channels, and the write and clear buses run there. Each macro's top
edge sits 0.8 um above a multiple of the 6.9 um routing grid, and a 10 um
halo around it is kept free of cells.

North strip
~~~~~~~~~~~

Revision B gives a full-width strip along the north edge to the
neighbouring block. Its height is set so that revision B's own cells, taps
and macros reach 47%, rounded up to whole rows. In revision A the strip
holds no macro and no west, east or south pin, and its rows hold cells.

Floorplan of the 1 KB derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps revision A's die (3640.90 x 1830.56 um), core
(3620.66 x 1808.80 um) and pins, which the floorplan reads from revision
A's pin file (``views/jongsong_dem_a.pins``). Its utilization is therefore a
result rather than a target:

- Macro area: 16 x 479.78 x 397.5 um = 3,051,401 um2, 46.6% of the
  6,549,050 um2 core. With cells and taps, utilization is about 54.5%.
- Width: two rows of eight unturned macros need 8 x 479.78 = 3,838 um of the
  3,620.66 um core width, so they don't fit. Turned a quarter, a macro is
  397.5 um wide and 479.78 um high. Eight of them with four pair channels of
  40 um and three bank channels of 60 um take 8 x 397.5 + 4 x 40 + 3 x 60 =
  3,520 um, which leaves 50.33 um at each end.
- Height: two rows of 479.78 um leave 849.24 um of the core height. Each row
  sits where a VPWR strap covers a vccd1 side of its macros (section Supply
  ties of turned macros), which puts the south row at y 121.53 um and the
  north row at y 1209.53 um. The south outer channel is then 110.65 um, the
  central channel 608.22 um and the north outer channel 130.37 um.

Coordinates are the die's. The columns are snapped to the site grid, so a
channel can differ from its nominal width by up to 0.5 um:

======  ====  =====  ==========
column  bank  half   x (um)
======  ====  =====  ==========
0       0     low    60.26
1       0     high   498.18
2       1     low    955.42
3       1     high   1392.88
4       2     low    1850.58
5       2     high   2288.04
6       3     low    2745.28
7       3     high   3182.74
======  ====  =====  ==========

Buffer 0 is the south row and buffer 1 the north row, as in revision A. The
two macros of a bank face each other with their read ports (``dout1``)
across the pair channel, and each macro's port 0 address (``addr0``) faces
the central channel. The floorplan gives each macro the turned orientation
that does both. There is no west band:

- The projection is placed at the west end of the central channel, in a
  region 540 um wide.
- Lane k is placed in the central channel under bank k's pair.
- Each bank's capture registers, read select and macro gates are placed in
  its pair channel in front of the ``dout1`` pins, within 20 um of the
  pins' span.
- The accumulator, grid control and egress are placed without a region.

The west and east pins (y 683 to 944 um) lie within the central channel's
height, so points enter it directly. A 10 um halo is kept around every
macro. The strap rule comes before revision A's rule for the macros' top
edges: among the positions on a strap, each row takes the one whose top
edge lies nearest 0.8 um above the 6.9 um routing grid, which leaves it
0.21 um (south) and 1.99 um (north) off that mark.

Floorplan trials of the 1 KB derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We took three floorplans to global route on ideal clocks
(``flow/jongsong_dem/trial_1k.tcl``, with ``FLOORPLAN_1K`` naming the
floorplan) and chose F1:

- F1, as above.
- F1S, F1 with the write ports in the pair channel and port 1 toward the
  central channel, the power budget's best orientation.
- F2, a 4 x 4 array of unturned macros with one lane's four macros in each
  row and the lanes at the east ends of their rows.

.. list-table::
   :header-rows: 1
   :widths: 8 14 30 12 12 10

   * - floorplan
     - run
     - global routing
     - accumulator setup
     - lane setup
     - wire
   * - F1
     - trial_gr_F1
     - 4 gcell edges over adjusted capacity, all with free tracks
     - +1.51 ns
     - +0.62 ns
     - 2.61 m
   * - F1S
     - trial_gr_F1S
     - 36 gcell edges over, all with free tracks
     - +1.93 ns
     - +0.52 ns
     - 2.70 m
   * - F2
     - trial_gr_F2
     - finished with congestion in over 8,000 gcells
     - +0.72 ns
     - +0.72 ns
     - 2.75 m

Slack is the worst setup slack of the class on the global routes. F2 was
rejected for its congestion. Its wires of up to about 2 mm can't be broken
by a register, because the locked testbench expects every map at latency 27
and the accumulator's capture, merge and A3 loop can take none. F1S routed,
but its spare cover failed: lane registers lay 112 um from the nearest
sparse bin, where the cover allows 85 um. F1 follows revision A's data
flow, and with the input hold the power budget puts every option at 44.6 to
44.8 mW (section Power of the 1 KB derivative).

Supply ties of turned macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1 KB macro obstructs met1 to met4 over its whole area, and its supply
rings lie inside it: vssd1 outside and vccd1 within it. Unturned, the
rings' met4 sides run north-south and the met5 straps cross them. Turned a
quarter, they run east-west, parallel to the met5 straps (3.2 um at a
54.4 um pitch, VGND centres at 24.48 + 54.4k um, VPWR centres at 51.68 +
54.4k um), so no strap crosses them. With y0 the macro's lower edge:

=============  ==========================  ===================================
met4 side      y from y0 (um)              tie
=============  ==========================  ===================================
vssd1, south   1.36 to 3.10                met5 VGND plate with 98 vias
vccd1, south   4.76 to 6.50                none
vccd1, north   473.28 to 475.02            VPWR met5 strap
vssd1, north   476.68 to 478.42            none
=============  ==========================  ===================================

The north vccd1 side is centred at y0 + 474.15 um, so a VPWR strap covers it
when y0 = 12.73 mod 54.4 um. The south row takes y0 = 121.53 um (strap at
595.68 um) and the north row 1209.53 um (strap at 1683.68 um). At any such
y0 the nearest VGND strap lies 9.5 um from a vssd1 side, so no row position
ties both rings to straps.

The first plan took VGND to the south vssd1 side by met4 stubs through the
halo, and the first routed layout of F1 had 112 met4 shorts there. The
macro's LEF obstructs met4 with a thin line (0.14 um) along both R0 side
edges (x 0.62 to 0.76 and 479.02 to 479.16 um). Turned, these lines run
just outside the south and north ring sides, and every stub crossed one.
Each macro now has a met5 VGND plate over its full width, from 0.2 um below
its south vssd1 side up to the top edge of the first VGND strap above it
(y0 + 1.16 to y0 + 13.35 um), with 98 ``M4M5_PR`` vias at a 4 um pitch onto
that side. met5 carries power only, so the plate takes no signal track.

The floorplan check (``scripts/check_macros_1k.tcl``, run by
``scripts/check_floorplan.tcl``) asserts a VPWR via on a vccd1 side and a
VGND via on a vssd1 side of every macro. It fails with the north row moved
up 5.44 um off its strap (fault ``macro_row_off_strap``).

Clocking
--------

``clk`` and ``scan_clk`` meet in one mux cell at the root, selected by
``test_mode``, so exactly one clock is live in each mode and no functional
path crosses between clocks. One tree is built from the mux output. Clock
gates (``sdlclkp_4``, test enable on ``test_mode``) sit on each SRAM's
clock pins, on each lane's registers and, since release 3.1, on the
configuration unit's two register sets and on six projection stages:

=======================================  =====  ==============================================
gate                                     flops  enable
=======================================  =====  ==============================================
``u_bank_B_K.u_gate``                    -      the bank's access, or ``rst_n``
``u_lane_gate_K``                        ~740   lane start or busy, or the lane's reset
``u_config.u_shadow_gate``               224    a configuration word at the ingress register
                                                (``in_valid & in_cfg``), or the unit's reset
``u_config.u_active_gate``               192    a frame start at the ingress register, or the
                                                unit's reset
``u_rotate.g_stage_gate[S].u_gate``      336,   the point bit of the stage's input tag
                                         105,
                                         61
``u_bin.g_stage_gate[S].u_gate``         73,    the point bit of the stage's input tag
                                         73,
                                         61
=======================================  =====  ==============================================

Each enable comes from registers through a shallow decode, and meets setup
at the gate with the same variation and uncertainty as the data paths,
although the gate's clock arrives well before its registers' (1.74 ns for
the gate of bank 1_0 in revision A, run q21). A gated register loads
in exactly the cycles where it loaded through release 3.0: the shadow set's
word decode and the tags' point bits stay in front of the registers, and a
projection stage's data only holds, where it was loaded with don't-care
values before, on cycles whose tag carries no point. No unit reads those
values. Gates of registers without a reset take no reset term. The SRAMs
are gated as in release 3.0 only.
The tree is built for skew alone on estimated wires, evened out again once
routed and extracted, and trimmed in the ECO stage on the extraction that
sign-off uses (section Clock tree).

========  ========  ============================================
clock     period    uncertainty (setup, hold)
========  ========  ============================================
clk       10 ns     0.375 ns, 0.05 ns
scan_clk  40 ns     0.375 ns, 0.05 ns
========  ========  ============================================

Release 3.0 is the 100 MHz speed grade. Through release 2.0 ``clk`` was
12.5 ns. The port budgets stay in ns (integration notes, section Port timing),
so the west and north ports and ``rst_n`` keep 5.0, 4.4 and 5.0 ns inside
the block and the east port 3.75 ns.

Setup is closed at ss_100C_1v60 and hold at ff_n40C_1v95, with 5% on-chip
variation on cells and wires. The SRAMs have only a typical timing view.
Their delays carry a late derate of 1.73 and an early derate of 0.65, which
are the standard cells' median slow-to-typical (1.642) and fast-to-typical
(0.691) delay ratios with the 5% variation added. Every figure through an
SRAM is therefore an estimate.

The SRAM view's delay and setup tables stop at an input slew of 0.04 ns,
which is also the view's limit on the address and mask pins. No cell drives
that edge over the distances in this floorplan. Every data and control input
of the SRAMs (``addr0``, ``addr1``, ``wmask0``, ``din0``, ``csb0``,
``csb1``, ``web0``) is held to 0.2 ns instead, by a run-time copy of the view
that the layout and sign-off read, and the layout places drivers where
needed. Timing at these pins between 0.04 and 0.2 ns is extrapolated from
the tables, so those figures are estimates as well.

The SRAM's read data leaves after the falling edge, so the path from the
macro to its capture register has half a cycle (5 ns less the
uncertainty). The capture register is placed in front of the macro's
``dout1`` pins.

Macro gates of the 1 KB derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the derivative each macro has its own gate (``sdlclkp_4``, test enable on
``test_mode``), and sixteen macro gates take the place of the eight bank
gates. Each enable is the bank gate's enable qualified by the half:

==========================  ==============================================================
gate                        enable
==========================  ==============================================================
``u_bank_B_K.u_gate_lo``    ``read_en & ~read_addr[8]``, or ``write_en & ~write_addr[8]``,
                            or ``~rst_n``
``u_bank_B_K.u_gate_hi``    ``read_en & read_addr[8]``, or ``write_en & write_addr[8]``,
                            or ``~rst_n``
==========================  ==============================================================

A macro is clocked only in the cycles that access it, and in reset. The
SRAM simulation model reports a clock edge on a macro with both ports
deselected, so the bank gate's enable, which would clock both macros on
every access, fails the testbench. In test mode every gate is open and
every macro deselected, as in revision A. The gate check counts the sixteen
macro gates with the eight power gates: each must hold its clock in some
cycles and pass every edge of ``rst_n``, and no enable may be constant in
the synthesized netlist.

The read selects and the capture registers stay on the free-running clock
(section Power of the 1 KB derivative). The eight ``read_sel`` flops are
scan flops on the chains, which stay within 5% of each other. The 1 KB
macro also has only a typical view and takes the same late and early
derates as the 512x32 macro, so every figure through it is an estimate. The
half-cycle read from the falling edge now includes the mux, and the capture
register sits in the pair channel, in front of both macros' ``dout1`` pins.

Clock tree
~~~~~~~~~~

Register skew is at most 0.15 ns at ss_100C_1v60 on sign-off's extraction,
in both revisions, as the project's clock report measures it: the spread of
the clock arrival over every register's clock pin. The ungated upper levels
of the tree are balanced at clock tree synthesis, and no early leaf is a
small buffer of a few sinks. In release 1.1 the ungated levels above the
leaves spread the leaf inputs over 0.142 ns (A) and 0.188 ns (B), and
leaves of spare flops alone and early ``clkbuf_4`` leaves of four to six
sinks added to that.

The figure of the final layout is the one judged. In release 1.1 the
stage after the routed repair resized trunk buffers, and revision B went
from 0.164 ns at the repair to 0.213 ns. Since release 3.0 the last change
to the tree is the ECO stage's trim, and the flow fails when the clock
report of the final layout shows a spread above 0.15 ns. The clock report
in ``make signoff`` gives the repair's, the ECO stage's and sign-off's
figures side by side.

At 10 ns three things changed in how the tree is built:

- The lane and bank gates keep the ``sdlclkp_4`` of the RTL. Left free, the
  tree builder took them down to ``sdlclkp_1`` and balanced the tree around
  them, and the registers' spread came out at 0.193 ns on sign-off's
  extraction (run a15) instead of 0.118 ns (run a16).
- Through release 3.0 ``clkbuf_2`` was among the tree's cells, so that a
  leaf of a few flops needn't be an early ``clkbuf_4``. With the eight
  gates of release 3.1 the routed repair left branches of ``clkbuf_2`` that
  sign-off's extraction read up to 0.06 ns later than the router's, and the
  trim stopped at 0.157 ns. The tree, its repairs and the layout's other
  repairs now use ``clkbuf_4`` and up. Only the trim, which times on
  sign-off's extraction, may still size a buffer down to ``clkbuf_2`` or
  ``clkbuf_1``. It then took the spread from 0.165 to 0.095 ns (run a21).
- The router's extraction and OpenROAD's, which sign-off uses, differ by
  0.05 to 0.16 ns in a register's clock arrival, branch by branch. The
  routed repair balances on the first. The ECO stage therefore extracts the
  routed layout with OpenROAD and trims the tree on that: tree cells whose
  register pins are over 0.18 ns of slew at ss go one size up, and then,
  one step at a time, the buffer above the registers furthest outside a
  band of 0.09 ns around the median goes one size down or up, whichever
  brings them nearest the band without widening the spread. Sizing keeps
  the wires, so one extraction serves every step. Setup and hold are
  repaired after the trim, and only the changed nets are routed anew.

Spare flops hang on ungated ``clk`` leaves that ordinary flops share. They
are kept out of the tree builder's clusters and are then joined to the
nearest ungated leaf that drives at least four ordinary flops (six
through release 2.0, when one sweep cluster found no such leaf within
250 um at 10 ns), at most four spare flops a leaf, those farthest from such
a leaf first. None sits behind a lane or bank gate, none has a leaf of
its own, and the clock stub from its leaf driver to its clock pin is at most
250 um (Manhattan, between cell centres). A stub of that length adds about
40 fF to its leaf, which the routed repair evens out. A spare flop behind
a lane gate would hold its value while the lane is idle, so a status bit built from it would stay at 1 after ``busy``
falls.

Scan
~~~~

Every functional flop and every spare flop is a scan flop. The functional
flops are swapped for their scan twins after the floorplan and stitched by
location after a first global placement. The spare flops join the chains in
the placement stage, once their clusters stand: each goes into the hop after
its nearest chain flop, on a chain that holds at most an even share plus 3.
Its ``SCD`` takes the hop, its ``Q`` drives the next flop's ``SCD`` and
nothing else, its ``SCE`` shares its predecessor's scan enable net, and its
``D`` stays tied low. The 4,996 functional and 94 spare flops form 8
chains of 631 to 640 flops in release 3.0 (617 to 627 in 2.0), within 5% of
each other, so scan tests the spare flops too. ``scan_en`` is distributed by a buffer tree. Shift runs
on ``scan_clk`` at 25 MHz with ``test_mode`` high, which opens every clock
gate and deselects the SRAMs.

Revision B keeps revision A's chains: the same functional flops in the same
order, and each spare flop after the same predecessor. In release 1.x the
spare flops were on no chain, and the chains held 612 (seven) and 611
flops.

In the capture mode ``scan_en`` is not held. Its tree is timed against
``scan_clk`` to every scan enable pin, with half the scan period as its input
budget, as for ``scan_in``.

Spare cells
~~~~~~~~~~~

The base layers carry spare cells, so that a functional change after the
base layers are made needs new metal masks only. Each cluster holds one copy
of this mix of 13 cells:

==============================  ======  ===================================================
cell                            copies  reason
==============================  ======  ===================================================
``sdfxtp_1``                    2       a missed pipeline register, status bit or retimed
                                        flag, as the block's own flops are
``nand2_2``                     2       decode and enable terms. The step flag's last form
                                        in release 1.2 needed a NAND2 and used an
                                        ``o21ai_2`` as the second
``nor2_2``                      1       the other polarity of a decode term; release 1.2
                                        needed none
``a21oi_2``, ``o21ai_2``        1 each  an and-or or or-and term in one stage; release 1.2
                                        used both for the status flags' next states
``inv_2``, ``inv_4``            1 each  polarity fixes, and a stronger one to re-drive a
                                        tapped net, as release 1.2 did for the frame-done
                                        flop
``buf_2``, ``buf_8``            1 each  a next-state net of more than 100 um to its flop,
                                        and re-driving a long net
``mux2_2``                      1       a select or bypass in a data path; release 1.2 built
                                        one flag's next state with it, selected by the flag
``conb_1``                      1       the cluster's tie, and a changed constant
==============================  ======  ===================================================

The status change of release 1.2 took 8 of one cluster's 10 logic cells,
every kind but ``nor2_2`` and ``xor2_2``. No change of release 1.2 used the
``xor2_2``, so it leaves the mix, and its place goes to a second
``nand2_2``. The cluster keeps its size and every core kind below.

Every register of the lanes' window, decision and output stages
(``window_*``, ``fill_*``, ``decide_*``, ``anchor_*``, ``cell_*``), of the
egress and of the status unit lies within 100 um of a free spare of each
core kind: ``nand2_2``, ``nor2_2``, ``a21oi_2``, ``o21ai_2``, an inverter,
``buf_8`` and ``sdfxtp_1``. The distance is taken between cell centres. In
release 1.2 the step flag met setup in all four lanes of revision B, where
a cluster lay within 60 um of each step flop, and missed by 0.17 to 0.36 ns
in lane 3 of revision A, whose free clusters lay 150 to 230 um away. A
rule per cluster is not enough, since a register near one cluster can still
be far from the kind that a change needs once that cluster's copy is used.

The clusters are placed after the timing-driven global placement:

=====================================  ========  ==========================================
group                                  clusters  placed by
=====================================  ========  ==========================================
projection, west band                  6         the ingress, rotation and binning
                                                 registers, cut into equal runs
accumulator and grid control           5         their registers, likewise
sweep: lanes, egress and status        37        a cover of the registers of the distance
                                                 rule, each within 85 um of a cluster
                                                 centre before legalization
=====================================  ========  ==========================================

The 48 clusters hold 624 cells (release 3.0: 611 in 47, 1.5%; 2.0: 1.8% of
33,399; release 1.x: 494 in 38 clusters, 1.5%). With the projection stages
gated in release 3.1, 36 clusters reached the registers of the rule only
within 85.4 um, so the sweep group has 37. The cover figures of each
release's layouts are in its record.
Release 1.x's clusters inside the east pins and below the north pins are
gone, since no ungated leaf lies within reach of their flops and the cover
serves the egress and status registers. The sweep
group's count is set for revision B, the denser of the two, and both final
layouts are held to the rule. A cluster goes to the nearest 20 um bin whose
cell area is at most 50% of the bin. The sweep group, whose registers sit
largely behind the lane gates, takes only bins with an ungated flop within
110 um, so that a leaf that ordinary flops share can clock its spare flops.
No cluster comes within 40 um of the ends of a column channel, where the
nets to the SRAMs enter, or reaches the north strip that revision B cedes,
so both revisions hold the same spares under the same names. The other two
groups are placed by their units' ungated registers alone, since most of
the projection's registers are behind stage gates since release 3.1 and a
cluster among them found no ungated leaf within 250 um.

Every input of a spare but the flops' scan and clock pins is tied low by
the cluster's ``conb_1``, and every output but the flops' ``Q`` is left
open. The spares and their tie cells are fixed once legalized, and every
spare but the flops is marked so that no repair resizes or removes it. The
flops' clock pins are joined to ungated leaves of ``clk`` once the tree is
built. Spares are named
``spare_GROUP_CLUSTER_CELL_COPY`` and their tie cells
``tie_spare_GROUP_CLUSTER``.

A spare flop put to use in metal is already on a chain, and keeps its scan
connections. Its ``D`` is cut from the tie and joined to the new logic, and
its ``Q`` may then drive the new logic as well, so the chain still passes
through it and neither the chain lengths nor the scan record change. Its
clock is ungated, so a register that must hold its value while a lane is
idle takes its hold through the cluster's ``mux2_2``. In release 1.x a used
spare flop joined a chain in metal instead.

Power
-----

met1 carries the cell rails. met4 vertical straps (1.6 um at a 54.28 um
pitch) cover the standard-cell areas and stop at the macro halos. met5
horizontal straps (3.2 um at a 54.4 um pitch) run over the whole core and
tie to the vertical sides of each SRAM's supply ring. The chip grid feeds the
block at both ends of the met5 straps. Static drop must stay within 3% per
rail with each SRAM taken at 10 mW.

Power on the workload
~~~~~~~~~~~~~~~~~~~~~

Power is judged by sign-off's power check on the testbench's workload run
(9,242 cycles at 10 ns, 12 frames, 7,727 points and 180 configuration
words) at tt_025C_1v80. The SRAMs are counted at 10 mW each with their
typical view, so they are left out of the target: the standard cells and
the clock tree (``power_mw - macro_power_mw``) take at most 45.0 mW in each
revision, about 8% under release 3.0's 48.8 mW.

Register power is almost all clock-pin power, about 3.6 uW a flop at
100 MHz, so the saving comes from registers whose clock stops:

- The configuration unit's 416 registers change in about 0.1% of the
  workload's cycles and are now clocked only on a configuration word, a
  frame start or the unit's reset.
- The rotation stages and the CORDIC stages load only with a point. About
  16% of the workload's cycles carry none, and the held data stops the
  products, row sums and iterations behind them from toggling as well.
- After detailed routing and a setup repair, layout sizes down the cells
  of paths with setup slack to spare on the router's extraction, down to a
  margin of 0.05 ns, and leaves the cells between the ports and the first
  registers as they are. Where the result would leave a path under the
  margin, the step takes itself back whole, so it is tried again at 0.1 and
  then 0.2 ns, and the first result that holds stays. The two extractions
  differ by up to 0.3 ns.

The lane copies and stored values of the sweep parameters, the SRAM capture
registers and the last two binning stages stay on the free-running clock.
They are the ungated leaves that the spare flops among the lanes and beside
the first lane hang on, and with them gated the spare rules failed (section
Spare cells). ``make power-worklist`` groups a sign-off run's power by
clock branch, register group and unit, with each group's change share, and
compares it with an earlier run.

Power of the 1 KB derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative is held to the same 45.0 mW of standard cells and clock tree
on the workload. Its static drop is judged with each of the sixteen SRAMs
at 10 mW, twice revision A's macro current. Revision A of release 3.1 left
0.53 mW of margin. The macros' own clocking is outside the figure and was
already gated per access, so the macro gates save nothing that counts.
What the derivative adds is 8 more gates, 8 select flops, 256 mux cells
and, on 48 nets of each bank (32 write data bits and 8 bits of each
address), a second macro pin with its wire, 384 nets in all.

The added power was budgeted before the floorplan was chosen.
``scripts/power_budget_1k.py`` starts from revision A's sign-off run s38 (instances, activity on the
workload, typical extraction and final netlist) and the 1 KB macro's LEF
and Liberty. It adds the new cells and the second pin and wire of every
shared net, at 0.19 fF/um and 6.89 fF a pin. Switching on ``dout1`` counts
as macro power, as in sign-off, so it is outside the figure.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - case
     - source
     - ``logic_power_mw``
   * - revision A, release 3.1
     - s38
     - 44.47 mW
   * - F1 as planned
     - budget, from s38
     - 45.72 mW
   * - F1S
     - budget, from s38
     - 44.93 mW
   * - F2
     - budget, from s38
     - 45.32 mW
   * - F1, F1S or F2 with the input hold
     - budget, from s38
     - 44.6 to 44.8 mW
   * - F1 layout without the input hold
     - q30
     - 45.34 mW (revision A in the same worklist: 44.48 mW)
   * - F1 layout without the input hold (k2), judged whole
     - q35 (sign-off)
     - 45.34 mW, over the goal; every other check passed
   * - F1 layout with the input hold (k8, the layout of release 4.0)
     - s45 (record run, sign-off)
     - 45.84 mW, over the goal
   * - the same scripts on the RTL with ``map_data``'s reset (k9, the
       layout of release 4.1)
     - s48 (record run, sign-off)
     - 46.20 mW, over the goal (revision A in s46: 44.75 mW)
   * - the same netlist with the recovery that holds (k22, the layout of
       release 4.2)
     - s53 (record run, sign-off)
     - 45.57 mW, over the goal (revision A in s51: 44.19 mW)

The first routed F1 layout (q30) reached sign-off slacks of +0.066 ns
(setup) and +0.106 ns (hold) and missed the power goal. Its power worklist
against revision A put 1.17 mW more in the logic of the eight banks and
0.19 mW more in the ungated clock trunk. Of the remedies that the budget
laid out:

- The input hold (section Banks of the 1 KB derivative) is in the RTL.
- The pair orientation with port 0 in the pair channel (F1S) failed its
  spare cover (section Floorplan trials of the 1 KB derivative).
- Gating each bank's capture register on ``capture_en``, about 0.8 mW by
  the budget, was built (commit 6e26a19) and taken out again. With the
  capture registers gated, the sweep spare clusters found no ungated leaf
  within 250 um (317 to 345 um), which is the spare rule that ruled this
  gate out in release 3.1.
- The lane copies and stored sweep values stay on the free-running clock as
  in release 3.1 (0.65 and 0.33 mW by the budget).

Sign-off judges the goal on the derivative with its own limits: revision
A's limits and goals with the 1 KB macro at 10 mW and its macro area. Its
power check on the record layout of release 4.2 gives 220.67 mW on the
workload, of which 175.10 mW are the sixteen macros (160 mW fixed and
15.10 mW of their Liberty pins) and 45.57 mW the standard cells and clock
tree (clock tree 11.43, registers 16.13, logic 18.02 mW; s53). The static
drop with each macro at 10 mW is 34.45 mV (1.91%) on ``VPWR`` and 24.3 mV
(1.35%) on ``VGND``, within the 3% per rail (s53).

The goal is missed by 0.57 mW on the record layout of release 4.2. Release
4.1's layout, from the netlist that synthesis drew anew from the RTL with
``map_data``'s reset, took 46.20 mW, mostly in buffers that the
timing-driven placement puts in on a rough placement; release 4.2's power
recovery, which now holds, took 0.62 mW off the logic (record r16). Before
release 4.1, the best
layout of the derivative that passed every other check was k2 (commit df45f09), without
the input hold: 45.34 mW in a whole sign-off run of it (q35), in which
every check but this goal and the record row passed, as did the project's
own checks. What limits it is the second macro pin and its wire on the 384
shared write data and address nets: the banks' logic takes 1.17 mW more
than revision A's (q30), the logic class as a whole 0.76 mW more and the
figure 0.87 mW more, where revision A left 0.53 mW of margin. The input hold of k8 took about 0.6 mW off the
banks' logic, but its capture registers at the pair channels' mouths and
the second skew trim, which sized 40 tree cells to hold the register skew
under 0.15 ns, grew the clock trunk from 4.19 to 4.72 mW. k8 stays the
layout of release 4.0, since k2 misses the goal as well. The goal stays in
``signoff/pending`` under its sign-off key.
