Interface
=========

jongsong_dem has one functional clock (``clk``, 100 MHz from release 3.0
on, 80 MHz before) and one scan clock
(``scan_clk``, 25 MHz). Every functional port is synchronous to ``clk``.
A cycle is the interval between two rising edges of ``clk``. An input "in
cycle c" is the value sampled at the rising edge that ends cycle c, and an
output "in cycle c" is the value that a register drives from the rising edge
that starts cycle c.

Ports
-----

====================  ====  =====  =========================================================
port                  dir   width  use
====================  ====  =====  =========================================================
``clk``               in    1      functional clock, 10 ns (12.5 ns through release 2.0)
``rst_n``             in    1      synchronous reset, active low
``pt_valid``          in    1      west beat valid
``pt_data``           in    52     west beat
``map_valid``         out   1      east beat valid
``map_data``          out   64     east beat
``stat_frame_done``   out   1      one-cycle pulse with the last beat of each map
``stat_overrun``      out   1      set by a dropped frame start, held to the next ``stat_frame_done``
                                   (release 2.0 and 1.2; a one-cycle pulse in 1.0 and 1.1)
``stat_cfg_error``    out   1      set by a rejected configuration word, held alike
``scan_clk``          in    1      scan clock, 40 ns
``test_mode``         in    1      selects ``scan_clk`` and opens every clock gate
``scan_en``           in    1      shift enable
``scan_in``           in    8      scan chain inputs
``scan_out``          out   8      scan chain outputs
====================  ====  =====  =========================================================

The west port has no ready signal and the east port has no back-pressure.
Every output is driven by a register.

West beat
---------

A beat is taken in each cycle in which ``pt_valid`` is high.

=======  ==================  ===================================================
bits     field               notes
=======  ==================  ===================================================
15:0     x                   signed, 1 mm per LSB, camera frame
31:16    y                   signed, 1 mm per LSB
47:32    z                   signed, 1 mm per LSB
48       start of frame      point beats only
49       end of frame        point beats only
50       type                0 point, 1 configuration word
51       range valid         point beats only; 0 means the beat carries framing only
=======  ==================  ===================================================

A configuration word (type 1) carries the register index in bits 47:40 and
the value in bits 31:0. Bits 51 and 39:32 of a configuration word are not
read. Bits 48 and 49 of a configuration word must be 0.

East beat
---------

=======  ========================================================
bits     field
=======  ========================================================
14:0     cell of bank 0 (sector j/32, bin j mod 32)
29:15    cell of bank 1 (sector j/32 + 16)
44:30    cell of bank 2 (sector j/32 + 32)
59:45    cell of bank 3 (sector j/32 + 48)
60       first beat of a map (j = 0)
61       last beat of a map (j = 511)
63:62    map sequence number modulo 4
=======  ========================================================

Beat j (0 to 511) of a map carries grid address j of the four banks. The
512 beats of a map leave on 512 consecutive cycles. The first map after a
reset has sequence number 0. Between maps ``map_data`` is 0.

Each 15-bit cell holds the height in bits 11:0 (signed, 4 mm per LSB), the
label in bits 13:12 and the step flag in bit 14.

=====  ==========  ==================================================================
label  meaning     step flag (bit 14)
=====  ==========  ==================================================================
0      unknown     0
1      observed    1 when the cell's max - min exceeds T, or when the last observed
                   cell before it in its sector lies 2 to 9 bins back and their
                   heights differ by more than T times that distance (release 2.0;
                   release 1.x sets it by max - min alone)
2      filled      0
3      occluded    0
=====  ==========  ==================================================================

The specification (section Sweep) gives both rules exactly.

Configuration registers
-----------------------

Configuration words write a shadow set. Every frame-start beat copies the
shadow set to the active set, whether the frame is accepted or dropped, and
its own point already uses the copied values. A word in cycle c is seen by a
frame start in cycle c+1 or later.

=========  ======================  ================================  ===========
index      register                field                             reset value
=========  ======================  ================================  ===========
0x00-0x08  rotation R00 .. R22     signed 16 bits, Q2.14, row major  identity
0x09-0x0B  translation tx, ty, tz  signed 16 bits, mm                0
0x0C       sensor height H         signed 12 bits, 4 mm per LSB      0
0x0D       tilt limit T            unsigned 12 bits, LSB per bin     0
0x0E       hit threshold N         unsigned 8 bits, 1 to 255         1
=========  ======================  ================================  ===========

The identity rotation is 0x4000 on the diagonal and 0 elsewhere. A value
with bits set above its field must be the sign extension of the field for
the signed registers (bits 31:16 equal to bit 15 for indices 0x00-0x0B,
bits 31:12 equal to bit 11 for 0x0C) and zero for the unsigned ones
(bits 31:12 for 0x0D, bits 31:8 for 0x0E).

A configuration word is rejected, changes nothing and sets
``stat_cfg_error`` when any of these holds:

- its index is above 0x0E,
- its value has bits set above the field, as defined above,
- it writes a hit threshold of 0,
- bit 48 or bit 49 is set.

Configuration words are taken in every cycle outside reset: inside and
between frames, inside a dropped frame, and during the post-reset clear.
The hit threshold, tilt limit and sensor height that a map uses are those
that became active at its frame start. The pose that a point uses is the one
that was active when the point was taken.

Frames
------

- A point beat with start of frame opens a frame. If a frame is open, the
  same beat first closes it.
- A point beat with end of frame closes the open frame after its own point.
  A beat may carry both bits, giving a frame of one beat.
- A point beat outside an open frame is ignored, and so is an end of frame
  outside an open frame.
- A frame start is accepted when a buffer is free (see below). Otherwise the
  frame is dropped whole, every beat up to the next frame start is ignored,
  and ``stat_overrun`` is set.
- Every accepted frame gives exactly one map, also when none of its points
  lands in the grid. Maps leave in the order of their frame starts.

A point lands in the grid only if range valid is set and the projection does
not drop it (specification, section Projection and binning).

Buffers
-------

There are two buffers. An accepted frame takes a free buffer, and the buffer
is free again once its map has left. The rules, seen at the ports:

- After reset both buffers are busy with the clear until cycle R+511, where
  R is the first cycle with ``rst_n`` high. A frame start in cycles R to
  R+511 is dropped and sets ``stat_overrun``, and a frame start in cycle
  R+512 is the first that can be accepted.
- A frame start in cycle c takes a buffer if one is free in cycle c. A
  buffer whose map has its last beat on the east port in cycle e is free
  from cycle e on. A buffer taken by a frame start is not free from the next
  cycle on.
- A frame start that closes an open frame needs the other buffer to be free.

Timing at the ports
-------------------

=====================================================================================  =========================
event                                                                                  cycle of the response
=====================================================================================  =========================
frame closed in cycle c (by its end of frame or by the next frame start), lanes idle   first map beat in c+L, L = 27
rejected configuration word in cycle c                                                 ``stat_cfg_error`` high from c+2
dropped frame start in cycle c                                                         ``stat_overrun`` high from c+2
last beat of a map in cycle e                                                          ``stat_frame_done`` in e
``stat_frame_done`` high in cycle e                                                    both flags low in e+1
=====================================================================================  =========================

The status pins are read once per map, so the two flags are held. Each
stays high from its first cycle up to and including the next cycle e in
which ``stat_frame_done`` is high, and is low in e+1 unless an event sets it
again for e+1: a set wins over the clear. Reset clears both. Releases 1.0
and 1.1 pulsed each flag for the single cycle c+2 and held neither. Release
1.2 held them as 2.0 does, by a change in metal only.

The latency L holds whenever the lanes are idle at the frame's end, which is
the case for every frame of 600 beats or more that follows the previous
frame's end by 600 cycles or more. A map whose buffer fills while the
previous map is being swept starts after that map's last beat: with the
previous map's last beat in cycle e, the first beat is in cycle
max(c+27, e+15). The bound
from the specification's targets is L of 28 or less.

Reset
-----

``rst_n`` is synchronous and must be low for at least 4 cycles. While it is
low every valid bit, state register and counter is cleared, ``map_valid``,
``map_data`` and the status outputs are 0 from the cycle after ``rst_n`` is
first sampled low, the SRAMs are neither read nor written, and the west port
takes nothing. Reset is ORed into the enable of every clock gate whose
registers have a reset (bank, lane and configuration gates), so they are
cleared behind a closed gate too. The projection stage gates take none, as
their registers have no reset. The 4 cycles cover the gate latch's cycle and
two pipeline cycles of margin. From release 3.0 on, the lanes and the
accumulator enter and leave reset one cycle after the rest of the block,
from registers of their own, and from release 3.1 on the configuration
registers do too. No port shows this.

Release 3.1 stops the clock of the configuration registers between
configuration words and frame starts, and that of the rotation and CORDIC
stages on cycles without a point. The registers load in the same cycles as
before, so the ports show release 3.0's values in every cycle.

After ``rst_n`` rises, all eight banks are written with zero through port 0,
one address a cycle, which takes 512 cycles. The configuration registers
hold their reset values. There is one clock domain and one reset, so no
domain is ever reset alone.

Requests that meet
------------------

=============================================  ====================================================
case                                           outcome
=============================================  ====================================================
two points of one cell in consecutive cycles   both merge; the second sees the first (forwarding)
a point of cell X at distance 2 or 3 after X   both merge; forwarded from the write-back registers
port 1 read and port 0 write of one address    never issued; the read is suppressed and forwarded
configuration word and frame start             the word in cycle c applies to a start in c+1 on
configuration word during reset                ignored
configuration word during post-reset clear     taken
frame start inside an open frame               closes the open frame, then opens a new one
frame start with no free buffer                dropped whole, ``stat_overrun`` is set
point beat outside an open frame               ignored
beats during reset                             ignored
point or frame start during the clear          ignored; a frame start sets ``stat_overrun``
status flag set in the cycle of its clear      the set wins, and the flag stays high
=============================================  ====================================================

Test mode
---------

With ``test_mode`` high the root clock mux selects ``scan_clk``, every clock
gate is open and the SRAMs are deselected. With ``scan_en`` high the eight
chains shift from ``scan_in[i]`` to ``scan_out[i]`` on ``scan_clk``. In
functional use both ``test_mode`` and ``scan_en`` are tied low.
``scan_clk`` and ``scan_in`` are then not read, and ``clk`` runs without
pause. ``scan_out`` then shows the last flop of each chain, has no
functional meaning, and is not defined after power-up until the chains are
loaded or reset. In test mode ``rst_n`` acts on ``scan_clk`` edges.
Functional use after test mode starts with a reset of at least 4 cycles
with ``test_mode`` low.

1 KB derivative
---------------

The derivative jongsong_dem-1k has revision A's ports, pin positions and
pin order (``views/jongsong_dem_a.pins``), and every functional port shows
the same value in every cycle as in revision A, reset included. Every table
above holds for it. Its scan chains are its own, since its netlist is, so
patterns made for revision A's chains don't apply to it. Inside, each bank
is two 256x32 macros
(specification, section Banks of the 1 KB derivative), which no port shows:

- The post-reset clear takes the same 512 cycles. It writes the low macros
  in cycles R to R+255 and the high ones in R+256 to R+511, and a frame
  start in cycle R+512 is still the first that can be accepted.
- A read and a write of one bank in one cycle may fall in different halves,
  and both are served in that cycle. A read and a write of one address are
  still never issued together (section Requests that meet).
- With ``test_mode`` high all sixteen macros are deselected.

What differs is seen by integration only. The derivative has its own
layout, clock tree and extraction, so its clock insertion, Liberty port
arcs and SPEF are its own, and its macro list and power grid load are
those of sixteen 1 KB macros. A top must take the derivative's own
hand-off package (``make REVISION=1K views``, in
``build/jongsong_dem_1k/views``) and not revision A's. The integration
notes (section 1 KB derivative) give its figures beside revision A's.
