.. ===========================================================================
.. specification.rst : Rovuma-RAST block specification
.. ===========================================================================

=====================================
Rovuma-RAST Tile Rasterizer Slice
=====================================

1. Overview
===========

Rovuma-RAST is the Gaussian-splatting tile rasterizer slice of a headset
graphics SoC. It takes depth-sorted, projected Gaussians from the sort engine
at one per cycle, bins them into the 8x8 sub-tiles of a 16x16 tile, tests
each against leader pixels of the 4x4 mini-tiles, and blends the Gaussians
that contribute into per-pixel color and transmittance. Finished tiles leave
towards the compositor as 128-bit RGBA8 beats.

The slice is one flat ASAP7 block of about 50,000 cells with 18 kit SRAMs
and one black-box droop sensor. It closes at 1,066 MHz (938 ps) at the slow
corner (SS, 0.63 V, 100 C). The method follows the paper on fine-grained
contribution-aware 3DGS acceleration (FLICKER), Sections III and IV.

The ports and registers are specified in the Rovuma-RAST Interface
document. This document fixes the data words, the arithmetic, the behaviour
of each unit, clocks and resets, the floorplan and the budgets.

2. Units and data flow
======================

The data path runs from west to east. The unit table below gives each
module and its macros.

======================  ==========================================  ==============================
Module                  Function                                    Macros
======================  ==========================================  ==============================
``rast_box``            skid buffer, sub-tile marking, log-opacity  writes F0/F1, I0/I1
                        term, feature and index-list writes
``rast_tile_buffer``    two banks of feature (F) and index (I)      2 x ``fakeram_256x128``,
                        macros                                      2 x ``fakeram7_256x32``
``rast_ctu``            list walk, feature fetch, rectangle test,   none
                        mask merge, FIFO pushes, global stall
``rast_minitile_fifo``  32 x 138-bit FIFO, one per mini-tile        3 x ``fakeregfile_32x46`` each
``rast_lane``           blend of one Gaussian into one pixel per    1 x ``fakeregfile_64x64`` each
                        cycle, accumulator, lane clock gate
``rast_drain``          RGBA8 conversion, output beats in order     none
``rast_apb``            APB slave, address decode, APB-domain       none
                        registers
``rast_cdc``            four-phase handshake to the core domain     none
``rast_regs``           core-domain registers and event counters    none
``rast_droop``          sensor control and capture, throttle        ``droop_sensor`` (``u_sensor``)
======================  ==========================================  ==============================

``LANES`` is 2 or 4. With two lanes, lane 0 serves mini-tiles 0 and 3 and
lane 1 serves mini-tiles 1 and 2. With four lanes, lane m serves mini-tile m.
Each FIFO belongs to the lane that serves its mini-tile and sits inside that
lane's module, so its read side runs on the lane's gated clock.

3. Data words
=============

3.1 Number formats
------------------

FP16 is IEEE binary16 with the exceptions below, which hold for every FP16
operation in the slice (the box stage, the test unit and the lanes).

- A subnormal operand is read as zero.
- An operand with exponent field 31 is read as 65504 with its sign.
- The exact result is rounded to 11 significant bits, to nearest with ties
  to even, with an unbounded exponent.
- A rounded magnitude above 65504 becomes 65504 with the sign of the result.
- A rounded magnitude below 2^-14 becomes +0.
- Every zero result is +0.

The operations are written ``⊕`` (add), ``⊖`` (subtract) and ``⊗``
(multiply). Multiplication by 0.5 is an ordinary FP16 multiplication, so a
result below 2^-14 is flushed.

FP8 in the test unit is a magnitude with four significant bits (E4M3
layout, no sign, no NaN): normal values are 1.fff x 2^e for e from -6 to 8,
and subnormal values are 0.fff x 2^-6. The largest value is 480. Conversion
and products are rounded in a stated direction (Section 5.3), never to
nearest.

3.2 Input word
--------------

One beat of ``gs_data[159:0]`` carries one projected Gaussian. Mean is in
pixels relative to the tile's top-left corner, and the sample point of
pixel (x, y) is (x + 0.5, y + 0.5).

==============  ===========================================================
Bits            Field
==============  ===========================================================
15:0            mean x (FP16)
31:16           mean y (FP16)
47:32           conic a, the xx term (FP16)
63:48           conic b, the xy term (FP16)
79:64           conic c, the yy term (FP16)
95:80           opacity o (FP16)
105:96          red (10-bit unsigned)
115:106         green (10-bit unsigned)
125:116         blue (10-bit unsigned)
126             sharp flag (axis ratio of 3 or more)
130:127         pixel box x min (0 to 15)
134:131         pixel box x max
138:135         pixel box y min
142:139         pixel box y max
143             tile first
144             tile last
145             Gaussian present (0 for a marker-only beat)
152:146         tile x
159:153         tile y
==============  ===========================================================

The Gaussian weight at a pixel with differences dx and dy (pixel minus
mean) is E = 0.5 a dx^2 + b dx dy + 0.5 c dy^2, and its alpha is
o exp(-E), clamped to 0.99.

3.3 Feature word
----------------

The feature macros hold one 128-bit word per Gaussian of a tile, at the
address given by the Gaussian's position in the tile (0 to 255).

==============  ==============================================
Bits            Field
==============  ==============================================
15:0            mean x
31:16           mean y
47:32           conic a
63:48           conic b
79:64           conic c
95:80           log-opacity term L (FP16, Section 5.1)
105:96          red
115:106         green
125:116         blue
126             sharp flag
127             zero
==============  ==============================================

3.4 FIFO record
---------------

The test unit pushes 138-bit records into the mini-tile FIFOs. A record is
either a Gaussian record or an end marker, which closes one sub-tile of a
tile for that mini-tile.

==============  ================================  ================================
Bits            Gaussian record                   End marker
==============  ================================  ================================
125:0           feature word bits 125:0           6:0 tile x, 13:7 tile y, rest 0
127:126         sub-tile number (0 to 3)          sub-tile number
128             0                                 1
129             0                                 1 for sub-tile 3, else 0
137:130         zero                              zero
==============  ================================  ================================

3.5 Accumulator word
--------------------

Each lane keeps one 64-bit word per pixel and bank: red in bits 15:0, green
in 31:16, blue in 47:32 and transmittance T in 63:48, all FP16.

3.6 Output beat
---------------

A beat carries four horizontally adjacent pixels of one mini-tile row.
Pixel p (0 to 3, left to right) occupies ``px_data[32p+31:32p]``, with red
in the low byte, then green, blue and alpha. ``px_tile`` is
{tile y, tile x} of the tile, and ``px_last`` marks its 64th beat.

4. Box stage and tile buffer
============================

4.1 Tiles
---------

The box stage is either idle or has a tile open. In the idle state, a beat
with tile first clear is discarded, and a beat with tile first set opens a
tile with that beat's tile x and tile y. While a tile is open, the tile
first flag is ignored. A beat with Gaussian present set stores one
Gaussian, and a beat with tile last set closes the tile after its own
Gaussian, if it has one. A beat with both flags set is a tile of at most one
Gaussian, and a marker-only beat with both set is an empty tile. The slice
starts idle after reset.

A tile holds at most 256 Gaussians. A present Gaussian beyond the 256th is
dropped, the sticky overflow bit (``STATUS.OVERFLOW``) is set, and the tile
still closes at tile last. A tile that is still open when the input stops
produces no output until its tile last arrives.

4.2 Sub-tile lists
------------------

Sub-tile s (0 to 3) covers tile pixels x from 8 (s mod 2) to 8 (s mod 2) + 7
and y from 8 (s div 2) to 8 (s div 2) + 7. A Gaussian enters the list of
every sub-tile that its pixel box (x min to x max, y min to y max,
inclusive) overlaps. A box with x min above x max or y min above y max
overlaps nothing. The order of each list is the input order.

The box stage writes the feature word at the tile's next address. Each
sub-tile's list takes one quarter of the index macro (64 words of four
8-bit indices), so a list holds up to 256 entries. Index bytes are gathered
per sub-tile in staging registers and written as whole words, at most one
word per cycle. ``gs_ready`` falls while the staging word that the next
Gaussian would use is still occupied, and while a new tile waits for a
free bank. Behind the skid buffer it falls one cycle after either
condition arises. At a tile's end the partial words are
flushed, and the list lengths are kept beside the bank.

Staging never stalls the input within a tile, so a tile is taken at one
Gaussian per cycle whatever its boxes. A tile that directly follows
another waits at most 7 cycles in all for the previous tile's last index
words, and for the swap of Section 4.3 while the other bank is still being
read. Both bounds come from an exhaustive search of the staging logic
(``model/staging_bound.py``).

4.3 Banks
---------

Bank b is written while bank 1 - b is read by the test unit. The banks swap
only when the box stage's pipeline and the flush into the old bank are
complete and the test unit has released the other bank.

5. Contribution test
====================

5.1 Log-opacity term
--------------------

The box stage computes the log-opacity term L = ln(255 o) once per
Gaussian, in fixed point with 12 fraction bits, and rounds it to FP16.

- o below 2^-14 (zero, subnormal or negative): L = -65504 (0xFBFF), so the
  Gaussian never contributes.
- o of 1.0 or more, including exponent field 31: o is taken as 1.0, so
  e = 15 and m = 0 below, and L = 0x458F (5.5586).
- Otherwise o = (1 + m/1024) 2^(e-15) with biased exponent e (1 to 14) and
  mantissa m, and
  ``Lq = 22697 + (e - 15) * 2839 + LN_TABLE[m >> 5]``,
  an integer in units of 2^-12. L is Lq x 2^-12 rounded to FP16 (nearest,
  ties to even).

``LN_TABLE[j]`` is round(4096 ln(1 + (j + 0.5)/32)):

.. code-block:: text

    j  0- 7:    64   188   308   425   539   650   757   862
    j  8-15:   965  1065  1162  1258  1351  1442  1531  1618
    j 16-23:  1703  1787  1869  1949  2028  2105  2181  2255
    j 24-31:  2329  2400  2471  2541  2609  2676  2742  2807

L, not o, defines the Gaussian from here on. The effective opacity is
exp(L) / 255.

5.2 Rectangles and leader pixels
--------------------------------

Pixel coordinates below are relative to the sub-tile's top-left corner.
Mini-tile m (0 to 3) of a sub-tile covers x from 4 (m mod 2) and y from
4 (m div 2).

A smooth Gaussian (sharp flag clear) takes four rectangles, one per
mini-tile, each made of the mini-tile's corner pixels (0,0), (3,0), (0,3)
and (3,3) offset by the mini-tile's origin. A sharp Gaussian takes two
rectangles, {(0,0), (7,0), (0,7), (7,7)} and {(3,3), (4,3), (3,4), (4,4)},
which give each mini-tile two diagonal corners. A mini-tile is marked when
any of its leader pixels passes. Note that a Gaussian narrow enough to reach
none of the leader pixels is never blended into that mini-tile. This is a
property of the leader-pixel method, and the model reproduces it.

5.3 Leader pixel test
---------------------

The test is conservative: a leader pixel passes whenever the lane, or the
exact evaluation of E, would give alpha of at least 1/255 there. Extra
passes only cost lane time. Each leader pixel is tested as follows.

1. dx = PX ⊖ mean x and dy = PY ⊖ mean y in FP16, where PX and PY are the
   pixel's tile coordinates plus 0.5.
2. The three terms are s_x = 0.5 a dx^2, s_y = 0.5 c dy^2 and
   t = b dx dy. A term's sign is the product of its factors' signs (s_x
   takes a's sign, s_y takes c's sign). A term with a zero factor is 0.
3. Each term's magnitude is computed in FP8 from the magnitudes of its
   three factors: |a|, |dx|, |dx| for s_x (likewise |c|, |dy|, |dy| and
   |b|, |dx|, |dy|). Each factor is converted from FP16 to FP8, the first
   two are multiplied and rounded to FP8, and that product is multiplied
   by the third and rounded to FP8. A positive term rounds every step
   towards zero (truncation). A negative term rounds every step away from
   zero. A value below 2^-9 becomes 0 towards zero and 2^-9 away from zero.
4. In a positive term, a step whose exact value exceeds 480 gives 480 and
   the product goes on, which keeps the term a lower bound. In a negative
   term, a step whose exact value exceeds 480 forces the pixel to pass,
   even for L = -65504.
5. The sum E_low = 0.5 P_x + 0.5 P_y ± P_t, with each term's sign, and the
   magnitude sum S = 0.5 P_x + 0.5 P_y + P_t are formed exactly in signed
   fixed point with 10 fraction bits.
6. The margin is M = S/128 + 2^-8, rounded up to a multiple of 2^-10.
7. The pixel passes when E_low - M is at most L_up, where L_up is L rounded
   up to a multiple of 2^-10.

Derivation of the margin. Directed rounding makes E_low a lower bound of
E evaluated exactly at the FP16 differences, E*, because every positive
term is rounded down and every negative one up, in magnitude. The lane
evaluates E with eight FP16 operations, each with a relative error of at
most 2^-11, so its result lies within about 2^-9 of the sum of the terms'
magnitudes from E*. The FP16 differences themselves lie within 2^-11 of
the exact ones, which moves E by at most 2^-10 of the same sum. A
truncated FP8 step loses less than 2^-3 of its value, so after five steps
the true magnitude is at most 1.95 times the computed one, and the sum of
true magnitudes is at most 1.95 S. Together that is 0.0057 S, below the
S/128 in M. The fixed 2^-8 covers flushes to zero in the lane's FP16
operations and in the differences, as long as |b dy| and |b dx| stay below
64. The earlier margin of S/8 with rounding to nearest failed on a smooth
Gaussian at mean (1.5635, 0.5), a = c = 5.2539, b = 0, L = 3.0, where the
rounded conic and difference together raised E from 2.971 to 3.5.

5.4 Order and pushes
--------------------

The test unit walks sub-tiles 0 to 3 of the read bank, and within each the
list in order. It tests one rectangle per cycle. After the last rectangle
of a Gaussian, its record is pushed into the FIFO of each marked mini-tile
in the same cycle. After the last Gaussian of each sub-tile (also for an
empty list), an end marker is pushed into all four FIFOs. An end marker
takes one issue cycle, and a sub-tile with an empty list costs no
rectangle cycles.

5.5 Stall
---------

Each FIFO raises a registered full flag when its occupancy reaches
``FIFO_FULL_LEVEL``. The OR of the four flags is registered into several
replicated copies, each driving one group of test-unit stage enables, so
every stage freezes in the same cycle. ``FIFO_FULL_LEVEL`` leaves room for
every push that can still issue between the occupancy crossing the level
and the stall reaching the stage enables. The cycle count is given in the
unit section of the test unit (Section 5.6). A push into a full FIFO is an
error that the testbench asserts against.

5.6 Test unit timing
--------------------

The index and feature fetches take three edges each into small queues
(two index words, four features). A rectangle then passes an issue
register and ten test stages (subtract, difference, convert, two stages for
each FP8 multiply, fixed point, sum, decide), and a push register follows,
so a record reaches ``fifo_push`` eleven edges after issue.

The push at edge k that brings a FIFO to ``FIFO_FULL_LEVEL`` sets its full
flag at k. The replicated stall registers are set at k + 1, and from then
on ``fifo_push`` is masked and every stage holds from edge k + 2. At most
one push follows the crossing push, so the level may be 31 at most. The
slice uses 28, which leaves three entries in hand.

6. Render lanes
===============

6.1 Issue
---------

A lane pops one record from one of its FIFOs and spends exactly 16 cycles
on a Gaussian record, one per pixel of the mini-tile in row order (x fastest),
whether or not the pixel contributes. An end marker costs one cycle. A lane
never stalls inside a record. It grants round robin among its FIFOs whose
head can start, which is a record or end marker whose bank is free (Section
6.3).

A blend is one lane cycle spent on one (Gaussian, pixel) pair. The
``BLEND_COUNT`` register counts them over all lanes, and the sustained
blend rate is 100 x blends / (``LANES`` x cycles).
The project measures it on ten tiles of 20 to 40 Gaussians spread over the
tile with full-tile boxes (sigma 6 to 12 pixels, 15% sharp, opacity 0.05
to 0.9), offered in 97% of cycles with ``px_ready`` always high, from the
first tile's last beat to the last tile but one. An uneven workload, such
as one with every record on one lane, cannot reach the rate.

6.2 Pixel arithmetic
--------------------

For each pixel (tile coordinates x, y) and record, in FP16:

.. code-block:: text

    dx = PX ⊖ mx            dy = PY ⊖ my          (PX = x + 0.5, PY = y + 0.5)
    p1 = dx ⊗ dx            p2 = dx ⊗ dy          p3 = dy ⊗ dy
    q1 = a ⊗ p1             q2 = b ⊗ p2           q3 = c ⊗ p3
    r  = q1 ⊕ q3            h  = r ⊗ 0.5          E  = h ⊕ q2
    z  = L ⊖ E

The pixel is skipped when z is negative (alpha below 1/255), and its
accumulator is neither read nor written. Otherwise alpha is found from a
table of powers of two:

.. code-block:: text

    t  = z ⊗ 0x55C5                     (92.3125, near 64 / ln 2)
    n  = floor(t), at most 1023
    k  = max(0, 511 - n)                i = k >> 6,  j = k & 63
    alpha = ALPHA_TABLE[j] x 2^-i       (exact)
    alpha = 0x3BEC (0.9902) when k = 0

``ALPHA_TABLE[j]`` is 2^(-j/64) rounded to FP16:

.. code-block:: text

    j  0- 7: 3C00 3BEA 3BD4 3BBF 3BA9 3B94 3B7F 3B6A
    j  8-15: 3B56 3B42 3B2E 3B1A 3B06 3AF3 3AE0 3ACD
    j 16-23: 3ABA 3AA8 3A95 3A83 3A71 3A5F 3A4E 3A3C
    j 24-31: 3A2B 3A1A 3A09 39F9 39E8 39D8 39C8 39B8
    j 32-39: 39A8 3999 3989 397A 396B 395C 394D 393E
    j 40-47: 3930 3922 3914 3906 38F8 38EA 38DC 38CF
    j 48-55: 38C2 38B5 38A8 389B 388E 3882 3875 3869
    j 56-63: 385D 3851 3845 3839 382D 3822 3816 380B

Then, with the pixel's accumulator (R, G, B, T) and the record's colors
converted exactly as cr = red x 2^-10 (and likewise cg, cb):

.. code-block:: text

    ta = T ⊗ alpha          om = 1.0 ⊖ alpha
    R' = R ⊕ (ta ⊗ cr)      G' = G ⊕ (ta ⊗ cg)    B' = B ⊕ (ta ⊗ cb)
    T' = T ⊗ om

6.3 Banks and fresh bits
------------------------

Each lane's 64-entry accumulator holds two banks for each of its
mini-tiles (with two lanes, 2 mini-tiles x 16 pixels x 2 banks). Sub-tiles
use the banks alternately, so sub-tile number n, counted from reset over
all tiles, uses bank n mod 2. A mini-tile's bank changes at its end marker.
The first blend of a pixel in a bank takes R = G = B = 0 and T = 1.0 from a
per-pixel fresh bit instead of the memory, so no clear pass is needed.

A bank is free for a mini-tile when the drain has released it. A record
can start when its bank is free. An end marker can start when its bank is
free too, and hands the bank to the drain as finished.

The read port of the accumulator is shared with the drain. The drain uses
it in cycles that the lane does not (skipped pixels and idle cycles), and
takes it by priority when the lane waits for that bank. For a pixel whose
fresh bit is still set, the drain outputs R = G = B = 0 and T = 1.0
without a read. The drain's release of a bank is a request that it holds
until an enabled lane clock edge has taken it, and the lane then sets the
bank's fresh bits. A pending release opens the lane's clock gate.

6.4 Read-to-write distance
--------------------------

A pixel returns to the same lane no sooner than 16 cycles after its
previous blend, because a record takes 16 cycles. The accumulator read to
write-back distance is at most 15 cycles, so no bypass is needed. The RTL
reads 8 cycles before the write-back (Section 6.5).

6.5 Lane timing
---------------

The lane pipeline has 23 stages, with issue in stage 0 and the write-back
at the end of stage 22. Every FP16 operation takes its own stage. The
accumulator is read at the end of stage 14, so the read-to-write distance
is 8 cycles. The drain's read and release acknowledges include the lane's
gate enable, the drain captures read data at the next edge, and a beat
reaches ``px_valid`` three cycles after the last read of its row. The
drain moves at most one pixel per cycle and holds two beats.

7. Drain
========

The drain emits each tile's 64 beats in a fixed order: sub-tile 0 to 3,
mini-tile 0 to 3 within it, row 0 to 3 within that. Tiles leave in input
order, and an empty tile still emits its 64 beats, with every pixel at
R = G = B = 0 and T = 1.0.

Each channel is converted exactly from its FP16 value v:
``round(v) = min(255, floor(255 v + 0.5))`` for red, green and blue, and
``min(255, floor(255 (1 - T) + 0.5))`` for alpha.

8. Clocks, resets and throttle
==============================

8.1 Clocks
----------

``clk`` (938 ps) drives everything but the APB registers, which run on
``pclk`` (5 ns), asynchronous to ``clk``. Each lane has its own clock gate,
an ``ICGx1`` cell behind ``rast_clock_gate`` with its test enable on
``scan_en``. The lane's enable is high while the core domain is in reset,
and otherwise while no throttle is active and the lane has a record or
write-back in flight, a FIFO it serves is not empty, the drain requests its
read port, or a bank release is pending. The lane's pipeline, its
accumulator and the read sides of its FIFOs are all on the gated clock, so
a closed gate freezes them together. A pulse that leaves a gated lane into
the free-running domain is ANDed with the enable that the clock gate
latches for the same edge, so a frozen register cannot repeat a transfer.

The slice is specified for any phase of the two clocks with the ``clk``
period at most the ``pclk`` period. The wait-state bound of the Rovuma-RAST
Interface, Section 4 holds at the nominal periods.

8.2 Resets
----------

Each of ``rst_n`` and ``presetn`` passes a two-stage synchronizer of
``DFFASRHQNx1`` cells, which assert asynchronously and release on a clock
edge, followed by two ordinary flip-flops. The last stage drives the
domain's synchronous reset and gates its port handshakes (``gs_ready`` and
``px_valid`` for the core, ``apb_pready`` for APB), so ports close on a
clock edge together with the logic, and a neighbour never sees a port
change in the middle of a cycle. A beat accepted in the two edges after
``rst_n`` falls belongs to the logic that is then reset and is lost. No
port completes a transfer while the logic behind it is in reset.

Every other flip-flop has a synchronous reset or none. The reset lasts at
least four clock cycles, and the lane clock gates are open throughout.

A reset of the core alone:

- empties the pipeline, so every tile in flight is lost and no beat of it
  is sent after the reset;
- leaves the box stage idle, so it discards input beats until one has tile
  first set;
- returns the core-domain registers to their reset values;
- leaves the APB domain working. Core-domain registers answer with
  ``apb_pslverr`` high in the window that the Rovuma-RAST Interface,
  Section 4 gives, and a request that reaches the core during the reset
  is refused (Section 8.3).

A reset of the APB domain alone leaves the core running on its last
configuration. A core-domain write that the core had already taken is
applied exactly once, and a write that had not reached the core is not
applied.

8.3 Register crossing
---------------------

Core-domain registers are reached by a four-phase handshake in
``rast_cdc``. The APB side raises a request with address, write flag and
data held stable, the core performs the access on the request's rising edge
and raises an acknowledge with the read data held stable, the APB side
completes the transfer and lowers the request, and the core then lowers
the acknowledge. The request resets to 0 with the APB domain, and after
its own reset the APB side waits for acknowledge low before it requests
again.

The core reset clears neither the acknowledge nor the error flag that the
core holds with it. A request that the core sees during its reset is
acknowledged with the error flag set and is not performed, and the APB side
ends the transfer with ``apb_pslverr`` high. A request that the core took
before its reset stays acknowledged and completes normally. The APB side's
answer therefore matches what the core did, however late the APB side's
synchronized copy of the core's ready level is. That copy, which is low
from the edge after the core reset asserts until the edge after it ends,
only lets the APB side refuse a new core-domain transfer at once.

The APB side reads ``apb_paddr``, ``apb_pwrite`` and ``apb_pwdata`` only
while the master holds the transfer (``apb_psel`` high, and ``apb_penable``
high after the setup phase). An APB reset acts two edges after
``presetn`` falls, and a master in reset may drop its transfer and drive an
idle bus in between, so a transfer that is no longer held raises no
request. Neither reset alone can then replay or invent a write.

The APB side decodes the word address from ``apb_paddr[5:2]``, and words 0
to 9 are mapped. ``ID``, ``SCRATCH`` and ``REVISION`` (words 0, 1 and 9)
are answered in the APB domain, and every other mapped word crosses. The
crossing carries the low three bits of the word address as the register
index, so ``DROOP_PEAK`` (word 8) crosses as index 0. No other
core-domain register uses index 0, because ``ID`` never crosses.

``REVISION`` holds the major release number in bits 15:8 and the minor
number in bits 7:0. A release that changes the base layers raises the
major number and sets the minor number to 0. A metal-only release raises
the minor number in the metal layers alone: the data pin of each APB
read-data flop whose ``REVISION`` bit becomes 1 takes the flop's old data
ORed with the ``REVISION`` read select, built from spare gates of a cluster
near the flop (Section 9.6), and a bit that becomes 0 has its flop's data
pin joined to the old read data again.

8.4 Droop sensor and throttle
-----------------------------

The sensor is clocked by ``clk``. Its alarm output is registered once in
``rast_droop``, and that register drives the lane clock-gate enables low.
The first blocked lane edge is therefore the second edge after the sensor's
alarm output rises. ``pm_throttle_ack`` rises at the first edge at which
every lane clock is blocked, which lets the testbench measure the latency
at the ports. The requirement is 4 cycles or fewer.

The release is exact. ``pm_droop_alarm`` falls at the first edge after the
sensor's alarm output falls, and the hold counter then keeps the enables
low for ``THROTTLE_HOLD`` further cycles. The lanes reopen, and
``pm_throttle_ack`` falls, at edge ``THROTTLE_HOLD`` + 2 counted from the
edge at which the sensor's alarm output falls. An alarm that returns
during the hold reloads the counter. The counter loads ``THROTTLE_HOLD``
while the alarm register is high, so a write during the hold applies from
the next alarm.

The sensor's code output is also registered once, and that register drives
``pm_droop_code`` and feeds ``DROOP_PEAK`` in ``rast_regs``, whose update
rule is given in the Rovuma-RAST Interface, Section 4. The alarm register
also sets the sticky ``STATUS.ALARM`` bit at the next edge, so software
sees an alarm that rose and fell between two reads. ``THROTTLE_COUNT``
counts the starts of throttles, not alarms.

8.5 Scan
--------

Scan is full scan with nine chains, one for each ``scan_in`` and
``scan_out`` pair. Chains 0 to 7 are in the ``clk`` domain and chain 8 is
in the ``pclk`` domain. They are stitched by location after global
placement. The clock gates' test enables are tied to ``scan_en``. SRAMs,
the sensor and the reset synchronizers are not scanned, and no chain ends
on a synchronizer's first stage. Each ``scan_out`` is ANDed with
``scan_en``, so it is low in functional mode.

The number of chains is fixed by the scan ports, so the chain length
follows from the number of scan flops. The ``clk`` scan flops are shared
out over chains 0 to 7 so that no two of these chains differ by more than
one flop, which puts each at N / 8 rounded up or down, where N is the
number of ``clk`` scan flops. Chain 8 holds every ``pclk`` scan flop. The
first estimate of 1,200 flops a chain assumed a block of about 50,000
cells and is not a limit. The table below gives the rule and the lengths
of run 09.

=========  ========  ===========================================  ================
Chains     Clock     Length                                       Run 09
=========  ========  ===========================================  ================
0 to 7     ``clk``   at most ceil(N / 8), within one flop of      1,271 or 1,272
                     each other                                   (N = 10,172)
8          ``pclk``  every ``pclk`` scan flop                     97
=========  ========  ===========================================  ================

9. Floorplan and power
======================

9.1 Outline
-----------

The die is 202.932 um by 156.6 um (31,779 um2) and the core is inset by
1.404 um on the east and west sides and 1.08 um on the north and south
sides, which gives a core of 200.124 um by 154.44 um. This is the outline
of release 1.0, which the top level has placed, and every later layout of
the block keeps it. The die area may not exceed 31,800 um2.

The flow reads the outline from one file. Before the floorplan, the flow
computes the starting utilization of the synthesized netlist in this core
(cells with their scan twins, taps and macros over the core area) and
stops if it is over 0.54. Release 1.0 started at 0.520 and its routed
layout ended at 0.559, so the flow's scan, tree, repair and ECO cells
add about four points. A start of 0.54 therefore ends near the placer's
target density of 0.58, at which release 1.0 was placed and routed. The
netlist of release 1.1 starts at 0.530, and the spare clusters add 0.0075
after global placement.

9.2 Macro placement
-------------------

The macros follow the data flow from west to east. Each is found by its
master name, placed on a 0.048 um grid (which puts the SRAM pins on M4
tracks and the sensor pins on M5 tracks) and fixed before placement.

=======================  =====  ==================================================
Macro                    Count  Place
=======================  =====  ==================================================
``fakeram_256x128``      2      west band, two columns against the north edge;
                                bank 0 mirrored so that both face the channel
``fakeram7_256x32``      2      side by side at the south end of the channel
``fakeregfile_32x46``    12     four rows of three, one row per mini-tile,
                                with 4 um channels on the pin side
``fakeregfile_64x64``    2      west side of each lane, pins towards the lane
``droop_sensor``         1      between the lanes, two thirds of the way east,
                                under the free bump site of the VDDA rail
=======================  =====  ==================================================

A feature macro above an index macro would need 132 um of height with its
halos, so the index macros sit beside each other instead. The lanes start
where the lanes and drain meet the same cell density as the west side.
Their share of the cells is 61.0%, from the units synthesized one at a
time at the first synthesis: two lanes of 22,500 cells and a drain of
2,645 cells, out of 78,087 in all units. The sensor has a 2 um placement halo, and routing is blocked
on M1 to M4 over its footprint.

9.3 Pins
--------

Each interface sits on one edge: ``gs_`` west at mid height, ``px_`` east,
``apb_``, ``pclk`` and ``presetn`` north, and ``pm_``, ``scan_``, ``clk``
and ``rst_n`` south. Pins use M4 on the east and west edges and M5 on the
north and south edges.

9.4 Routing layers and the M7 reservation
-----------------------------------------

Signals route on M2 to M7, and M8 and M9 carry power only. M7 tracks are
counted from the first track inside the die, and every track whose index
is a multiple of three is reserved for the top-level display buses. The M7
track grid of the block holds only the other two tracks of each three, and
every block M7 shape is 0.032 um wide, because a wider shape breaks the
0.072 um spacing to a wire on a reserved track. The abstract's M7
obstructions are drawn as 0.032 um strips on block tracks for the same
reason.

9.5 Power grid and bumps
------------------------

The power grid is listed below by layer.

=========  ===========================================================
Layer      Shapes
=========  ===========================================================
M1, M2     rails along every row
M5         0.12 um straps in VDD and VSS pairs every 5.4 um over the
           logic, and every 2.7 um over the macros' M4 power pins
M6         0.288 um straps, VDD and VSS alternating every 2.7 um
M7         0.032 um straps on block tracks, a VDD and VSS pair every
           1.92 um, joining M6 and M8 where they overlap
M8         1.5 um straps centred over each M6 strap of the same net,
           1.2 um apart, with a hole 1 um wider than the sensor on every
           side for the VDDA landing
M9         five 2 um straps, 1.2 um apart, under each bump column of
           the net, held 1 um off the sensor in the same way
=========  ===========================================================

M8 and M9 shapes are at most 2 um wide and, beside an edge of 1 um or
more, at least 1 um apart, as the kit's design rules ask. Because M6 and
M8 of one net overlap, current passes from M8 to M6 through the via stack
at each M7 strap and does not run along the thin M7 straps.

VDD bumps sit on a 40 um grid, and VSS bumps on the same grid shifted by
20 um in both directions, with a VDD and a VSS column over the FIFO block.
Each bump feeds the M9 straps under its pad at ten points, which are the
sources given to the static IR-drop analysis. VDDA has one bump above the
sensor and its own stack down to the sensor's M5 pins, built in the gaps of
the core mesh, and shares no shape with VDD or VSS.

At the plan's power estimate of 40 mW of macros and 20 to 30 mW of logic,
the block draws 2.7 to 3.1 W/mm2. The limit of 2% static drop is 14 mV at
0.7 V, and it is shared with the top level, whose own drop adds to the
block's.

9.6 Spare cells
---------------

Spare cells let a late logic change be made in the metal layers alone. They
stand in clusters, and each cluster holds the cells listed below. Logic
cells are RVT at drive 1 or more. Each drives 40 um of wire and two loads
(7.5 fF) within 38 to 85 ps at the slow corner, a small share of the
938 ps period, so a spare can reach a fix a few tens of um away. The flop
is the block's scan flop, so a later ECO can also put it on a chain.

================  =====  =========================================================
Cell              Count  Use in this block
================  =====  =========================================================
``NAND2x1``       2      address decode in ``rast_apb`` and register write
                         enables in ``rast_regs``, the commonest late fix
``NOR2x1``        1      active-low reset and enable terms
``INVx2``         2      polarity of an enable or reset, and the select of
                         the ``AO22x1`` mux
``AOI21x1``,      1, 1   an enable with a forcing term, such as a lane clock-gate
``OAI21x1``              enable (reset term OR work AND NOT throttle)
``AOI22x1``,      1, 1   two-term merges of the register read mux and of the
``OAI22x1``              FIFO-full and stall terms
``AO22x1``        1      2:1 select, for a read-data bit or a hold-or-update
                         choice such as ``DROOP_PEAK``
``XOR2x1``,       1, 1   compares of the alarm threshold and the FIFO pointers,
``XNOR2x1``              and parity
``BUFx4f``        1      repeater on a long enable (the stall reaches several
                         hundred loads), or hold delay
``SDFHx1`` (LVT)  1      a new state bit, such as a sticky status flag or a
                         register that retimes a fix
``TIELOx1``       1      holds every spare input of the cluster low
================  =====  =========================================================

A cluster is 15 cells and 1.91 um2. Cluster centres stand on a checkerboard
of 14 um pitch, so every point of the core lies within 14 um (Manhattan) of
a centre. A grid point that falls in a macro moves to the nearest row, and
where rows beside a macro or the core's edge are still out of reach, one
more cluster goes to the point that reaches the most of them. The
remaining 6 um of the 20 um reach is left for the spread of a cluster's
cells once they are legalized. Every point of the standard-cell area must
lie within 20 um of every cell of one complete cluster. Late changes are
likeliest where the control of the block meets software and the sensor,
so one more cluster stands at each of these places, found from the
registers there.

================================  =================================================
Place                             Reason
================================  =================================================
APB bridge, register file and     every register change ends here, as
crossing                          ``DROOP_PEAK`` did in release 1.1
droop control                     alarm threshold and throttle hold rules
lane clock gates (one per lane)   the gate enable terms, which the design review
                                  changed once (DR-1)
test unit push registers          FIFO push and mark logic
test unit stall registers         stall fan-out and FIFO-full thresholds
================================  =================================================

Every spare input is tied low to the cluster's tie cell, so no input
floats and none draws crossbar current, and every output is left open.
The flop's clock, data and scan pins are tied in the same way, so it is on
no scan chain and not on the clock tree. Spares are named
``spare_K_TYPEN`` (cluster K), the tie cell ``spare_K_tie`` and its net
``spare_K_low``, so that an ECO finds them by name. The gates, tie cells
and tie nets are dont_touch. The flop is not, because a dont_touch flop
stops the clock tree builder. Its pins are all on the dont_touch tie net
and its output is open, so it lies on no timing path that repair could
change and on no clock net. No spare goes in the sensor keep-out.

A metal-only release takes spares into use and lists each one with its
master, cluster and role. A used spare is ordinary logic, so it loses its
dont_touch flag, which only guarded an unused cell against repair and
removal. It is then timed and kept like any other cell, and a metal-only
release resizes nothing. The rules that hold once spares are used are
listed below. A tie net is a net driven by a ``TIELO`` or ``TIEHI`` cell,
or one named ``spare_K_low``.

=====================  ==========================================================
Spare                  Rule
=====================  ==========================================================
used gate or flop      Every input is on a logic net and none on a tie net. The
                       output drives at least one input pin or port. The cell is
                       not dont_touch.
used flop              The flop is on a scan chain. Its clock pin is on a net of
                       the ``clk`` tree that a clock buffer or clock gate of the
                       tree drives, and that net is not dont_touch. Its ``SE``
                       pin is on the scan enable tree of the other flops, through
                       buffers only.
unused                 The spare is exactly as inserted. Its inputs are on its
                       cluster's tie net and its output is open. It is
                       dont_touch (the flop is not), and it is on no chain and
                       no clock net.
every spare            Supplies are connected, and no spare is in the sensor
                       keep-out.
tie cell and tie net   Both stay dont_touch while the net ties an unused spare.
=====================  ==========================================================

A listed spare that is still tied is an error, as is an unlisted spare that
is no longer tied or whose output has a load. A listed name that is not a
gate or flop of a cluster, or whose master differs, is an error too.

The 20 um reach is a rule of the layout that adds the spares, which is
release 1.2 and every fresh layout. A metal-only release cannot add spares,
so after one the reach is reported and not limited, in these figures: the
spares left of each type, the complete clusters left (all 15 cells present
and unused), the farthest point of the rows from a complete unused cluster,
and for each type the farthest point from an unused spare of that type.
While no spare is used, the reach rule is judged as above.

The table below gives the cost of the 122 clusters of release 1.2 (run
12). Leakage is summed over the spare cells from the kit's Liberty views.
The spares switch no net, so they add no dynamic power.

========================  ===============================================
Item                      Release 1.2
========================  ===============================================
Cells                     1,830 (1.94% of the 94,241 cells other than
                          fill and taps)
Area                      233 um2, 0.75% of the core
Starting utilization      0.0075 added
Leakage                   0.52 uW at TT, 5.1 uW at SS
========================  ===============================================

10. Budgets
===========

10.1 Stage budget
-----------------

The core period is 938 ps. The table below derives the logic budget of a
register-to-register stage at the slow corner.

==========================================  ========
Item                                        ps
==========================================  ========
period                                      938
setup uncertainty                           -28
clock-to-output of a scan flop              -60
setup time                                  -25
scan multiplexer                            -18
5% derate on data and clock paths           -47
logic and wires                             760
==========================================  ========

A path that starts at an SRAM output has about 520 ps left after the
218 ps access time, which carries a 10% derate because the SRAM views are
typical only. Each SRAM input also carries about five hold buffers, for
which the macro channels leave room.

10.2 Port budgets
-----------------

Input and output delays count from the clock arrival at a reference
register, the register whose arrival is nearest the mean arrival of all
registers of that clock, so the tree's latency is not charged to the
budget. The port registers' own mean arrival lies within 10 ps of it.

=========  =====================  ==========
Prefix     Budget                 Clock
=========  =====================  ==========
``gs_``    375 ps in and out      ``clk``
``px_``    420 ps in and out      ``clk``
``pm_``    470 ps out             ``clk``
``apb_``   2.5 ns in and out      ``pclk``
``scan_``  2.5 ns in and out      shift clocks
=========  =====================  ==========

10.3 Power and threshold voltage
--------------------------------

SRAM power for the IR-drop analysis is 3 mW for each single-port macro and
2 mW for each two-port macro, and the sensor draws 2 mA at 0.7 V (1.4 mW)
from VDDA. Each SRAM figure is the macro's whole power. The kit's Liberty
views carry placeholder power of their own (3 mW a clock pin at
1,066 MHz), which would count each macro a second time, so the sign-off
views of the SRAMs are the kit's views without their power data. Logic is mapped to LVT and RVT cells first, and SLVT cells may
take at most 28% of all cells.
