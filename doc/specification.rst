=====================================
granby-dve sphere effect engine
=====================================

1 Design
========

granby-dve maps live video onto a sphere. It is one of the two identical
channels of the effects ASIC of a broadcast production switcher and is built
flat in IHP SG13G2. The core runs at 142 MHz (clk), the AHB-Lite control
fabric at 71 MHz (hclk), and scan shift at 25 MHz.

For each output pixel of a 1080p or 1080i raster the engine casts a ray along
the view axis against a sphere, rotates the surface point, converts it to
longitude and latitude, and reads a bilinear 2x2 texel quad from a four-bank
cache that is filled from the frame-store controller. Shading from the
surface normal and a key ramp at the silhouette complete a 10-bit YCbCr 4:4:4
pixel with its key. Pixels leave in the order in which their coordinates
arrived.

The engine accepts one coordinate and delivers one pixel per clock while the
cache hits. Misses are hidden by looking up tags early and parking the pixel
in a 256-entry in-flight store until its fills return. The required
sustained rate is 0.92 pixel per clock averaged over a 1080p60 line, which is
1920 pixels in at most 2087 of the 2104 cycles of a line at 142 MHz. The rate
of a line is 1920 over the cycles from its first coordinate accepted to the
first of the next line, with a coordinate offered in every cycle, pix_ready
high and the frame store of the integration notes, section 7.1.

The rate is checked on every line of the frames that make line-rate runs,
13 whole frames and a run of lines 236 to 247 of one of them. They are the
sustained workload, a raster-filling sphere spinning over a noise source,
at three spins, the same sphere at four fixed orientations and spheres of
radius 540 over a 1920 x 1080 source at six spins and orientations. In the
cycle-level throughput model of the cache of section 4 (attempt
k27-epoch32-overflow4-borrow-carry of model/throughput/line_rate.py, fill
latency seed 1, responses returned earliest due first), the worst line of
these frames runs at 0.934 pixel per clock with CORDIC_ITERATIONS = 10 (line
911 of the sideways frame) and at 0.939 with 14. The RTL's rates are
measured on the same frames by make line-rate. The RTL at this revision has
every part of section 4 but the overflow lines of section 4.12, and misses
the rate on a few lines: 39 of the 14,052 lines run below 0.92 with
responses earliest due first, the worst at 0.870 (line 750 of the sideways
frame), and the sustained workload's worst at 0.903.

The ports, fields and registers are given in the interface description of
granby-dve. This document gives the arithmetic, the pipeline, the cache, the
memories, the clocking and the physical plan.

2 Pipeline
==========

The units run in the order of table 2.1. Every stage ahead of the texel
cache is clocked through one clock gate, which the registered probe hold of
the cache closes, so a held stage keeps its contents without a feedback
multiplexer. The filter and shade stages are clocked through a second gate,
which the output buffer closes. The key ramp (3 cycles) runs beside the
square root, and the shading intensity (5 cycles) starts with the rotation.
Both travel with the pixel in delay registers on the same gated clock.

The first gate is also open while the core reset is asserted. The probe
hold is high from the reset to the end of the cache's reset sweep, and
without the open gate the valid bits of the geometry stages would be
cleared only by a falling edge of the core reset. A simulation that starts
with the reset already low sees no such edge, and the random valid bits
then leave the pipeline as pixels without a coordinate.

Three CORDIC iterations or three root bits per stage did not fit the period
at the slow corner (7.78 ns and 7.20 ns after single-unit synthesis, against
5.30 ns and 4.86 ns for two, in *Synthesis cell count by CORDIC
iterations*, section 4). Every stage therefore holds two CORDIC iterations
(CORDIC_PER_STAGE = 2) or two root bits, and the quadrant fold is done in
the last rotation stage. CORDIC_ITERATIONS is set to 10, the count nearest
the planned size (same record, section 3), with 49,186 logic cells.

Placement showed every one-stage multiplier 3 to 6.5 ns short of the
period at the slow corner (run record *Placed timing of the datapath, slow
corner*). Every product of up to 17 by 16 bits is therefore formed over two
stages, which costs one more cycle in the setup, the key ramp and the
rotation and two more in the shading intensity. The first stage recodes b
into radix-4 Booth digits and reduces the rows to a sum and a carry vector
in a carry-save tree of at most four levels. Each row carries its inverted
sign bit in place of a sign extension, and the +1 of a negated row is placed
in the free low bits of the next row. The second stage adds the two vectors,
a constant that stands for the removed sign extensions, the +1 of the last
row and any following addend, and ends in a prefix adder. In the rotation
the matrix entry is the recoded operand, so that every product has its own
encoders.

In a CORDIC stage the sign of y after the first iteration is the last bit
of that sum to settle. The second iteration therefore forms the sums of both
directions, and the sign only selects one pair (section 3.5). The first
iteration takes the sign of y from three register copies of each polarity,
each of which drives at most eight inputs, and the copies are marked to be
kept through synthesis. The rotation and the latitude height delay provide
the copies for the first stage of each CORDIC. The rotation forms the
negation for the quadrant fold from the row sum beside the saturation and
takes the fold decision from the sign of the row sum.

Closing the remaining datapath paths at the slow corner is open.

Table 2.1 lists the pipeline units as built, for N iterations per angle.

=====================  ================================================  ===============
Unit                   Work                                              Cycles
=====================  ================================================  ===============
Raster input           port register, frame and line flags               1
Setup                  offsets, product with inv_radius (2 stages),      6
                       saturation, squares (2 stages), radius test and
                       discriminant
Square root            two root bits per stage                           6
Rotation               products (2 stages), row sums, saturation,        4
                       quadrant fold
CORDIC longitude       two iterations per stage                          ceil(N / 2)
CORDIC latitude        two iterations per stage                          ceil(N / 2)
Address generation     v: scale with offset, then clamp, level           2
                       coordinates and level (u: scale, offset and wrap
                       during the latitude CORDIC, then a delay line)
Texel cache            tag probe 6, in-flight store 1, texel read 3      10
Bilinear filter        horizontal, then vertical interpolation           2
Shade and output       shade register, output register                   2
=====================  ================================================  ===============

The all-hit latency, counted from the clk edge that transfers a coordinate
at rin to the edge that transfers its pixel at pix with pix_ready high, is
therefore 33 + 2 ceil(N / 2) cycles. Table 2.2 gives it for each iteration
count. The limit is 44 cycles, which N = 10 meets.

==========  ==========
N           Latency
==========  ==========
10          43
11, 12      45
13, 14      47
==========  ==========

The hit_latency run of the testbench reports FIGURE hit_latency_cycles 43.
The bench counts as all-hit every pixel for which no fill request was
made. A hit writes no tag (section 4.5), so a stream of hits is never held
in the cache, in any order of its lines, and each of its pixels takes 43
cycles. A pixel takes two more if its record follows others still in the
in-flight store (section 4.7), which only pixels queued behind a miss or a
low pix_ready can meet.

A coordinate may still be accepted in the cycle after the pipeline is held,
because rin_ready and the probe hold are both registered. Such coordinates
wait in a three-entry queue behind the port register, which is bypassed
while it is empty and adds no latency in normal operation.

3 Arithmetic
============

The arithmetic below is bit-exact: the reference model and the RTL compute
exactly these values. All shifts written >>> are arithmetic (floor) shifts of
two's complement values. Fixed-point values are written Qm.f, where m counts
the integer bits including the sign of a signed value. A value written as
"wrap n" is reduced modulo 2^n in two's complement.

3.1 Configuration
-----------------

The working configuration is copied from the shadow registers at a commit
(section 6). Table 3.1 lists the fields that the arithmetic uses.

=============  =======  ==================  ==================================
Field          Bits     Format              Meaning
=============  =======  ==================  ==================================
enable         1                            0: every pixel is background
cx, cy         12 each  unsigned integer    sphere centre in raster pixels
inv_radius     16       unsigned, x 2^-20   reciprocal of the radius in pixels
key_gain       16       unsigned            slope of the key ramp
lx, ly, lz     16 each  signed Q2.14        light direction
ambient        8        unsigned, x 2^-8    ambient intensity
m00 .. m22     16 each  signed Q2.14        rotation matrix, row major
width4         10       unsigned            texture width / 4
height4        10       unsigned            texture height / 4
u_scale        16       unsigned, x 2^-4    texels per turn of longitude
u_offset       16       unsigned, x 2^-4    texel offset of longitude zero
v_scale        16       unsigned, x 2^-4    texels from pole to pole
v_offset       16       unsigned, x 2^-4    texel offset of the south pole
=============  =======  ==================  ==================================

The texture width W and height H are taken from width4 and height4 as
W = 4 * clamp(width4, 1, 512) and H = 4 * clamp(height4, 1, 384). Every
texture is therefore at most 2048 x 1536 texels, and both sizes are multiples
of four. The third row of the matrix (m20, m21, m22) must be written
multiplied by the CORDIC gain K of section 3.5, so that the latitude CORDIC
pairs a gain-scaled height with a gain-scaled magnitude. For an orthonormal
rotation R the registers hold m0c = R0c, m1c = R1c and m2c = K * R2c, each
rounded to Q2.14.

3.2 Setup
---------

For a coordinate (x, y) of the raster, with y the line number within the
frame in both 1080p and 1080i:

* dx = x - cx and dy = y - cy, signed 13 bits.
* px = sat16((dx * inv_radius) >>> 6) and py likewise, signed Q2.14, where
  sat16 saturates to the range -32768 to 32767.
* s = px^2 + py^2, unsigned Q4.28 in 32 bits.
* inside = enable and (s < 2^28).
* disc = inside ? min((2^28 - s) >> 4, 2^24 - 1) : 0, unsigned Q0.24 in 24
  bits. The minimum only acts at s = 0, the centre of the sphere.
* key = inside ? min(1023, ((disc >> 8) * key_gain) >> 16) : 0.

3.3 Square root
---------------

pz = floor(sqrt(disc)), an unsigned 12-bit integer, read as Q0.12. The root
is formed by the restoring method, two result bits per pipeline stage,
most significant first, and equals the exact integer square root.

3.4 Rotation and intensity
--------------------------

The surface point is P = (px, py, pz14) in Q2.14, with pz14 = pz << 2. The
rotated point is

* X = sat18((m00 * px + m01 * py + m02 * pz14) >>> 14), signed Q4.14 in 18
  bits, and Y and Z likewise from the second and third rows, where sat18
  saturates to the range -131072 to 131071.

The shading intensity uses the surface normal before rotation, which equals
P on the unit sphere:

* d = (lx * px + ly * py + lz * pz14) >>> 20, a signed integer in 1/256 units.
* intensity = min(255, ambient + clamp(d, 0, 255)), 8 bits.

3.5 CORDIC
----------

Both angles are found by vectoring CORDICs with N iterations, where N is the
parameter CORDIC_ITERATIONS of the RTL (10 to 14, set to 10). The datapath is
20 bits wide (Q5.15, wrap 20) for x and y and 16 bits for the angle z, which
is a binary angle: 2^16 is one turn (wrap 16). The arctangent table holds
a_i = round(2^16 * atan(2^-i) / (2 * pi)) for i = 0 to 13, which is 8192,
4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1.

Iteration i maps (x, y, z) as follows:

* if y >= 0: x' = x + (y >>> i), y' = y - (x >>> i), z' = z + a_i;
* else: x' = x - (y >>> i), y' = y + (x >>> i), z' = z - a_i.

Two iterations make one pipeline stage. The first forms one sum for x and
one for y, with the operand inverted by the sign of y. The second forms the
sums of both directions and the sign of y after the first iteration selects
one pair. The pair for y >= 0 reads the sign bit of y as 0 and the other
pair reads it as 1, so the selected pair equals the mapping above.

The gain is K = prod(sqrt(1 + 2^-2i)) over i = 0 to N-1, which is 1.6467602
for N = 12 and lies between 1.6467592 (N = 10) and 1.6467603 (N = 14). In
Q2.14 every N gives the same rounded value, 26981.

Longitude:

* x0 = X << 1 and y0 = Y << 1, sign-extended to 20 bits.
* Quadrant fold: if x0 < 0 then x0 = -x0, y0 = -y0 and z0 = 0x8000, else
  z0 = 0 (wrap 20 on the negation).
* After N iterations, lon = z_N (16 bits) and the magnitude m = x_N (20 bits).

Latitude:

* x0 = m, y0 = Z << 1 sign-extended to 20 bits, z0 = 0, no fold.
* After N iterations, lat = z_N (16 bits, signed; nominally -0x4000 to
  0x4000).

3.6 Address generation
----------------------

Texel coordinates carry four fraction bits. Each pixel reads a level L of
the source, from 0 (the source itself) to 3, where level L is the copy
decimated by 2^L in both directions that the frame-store controller
supplies (interface description, section 2). The level coordinates are
formed from the source coordinates ub and vb in three steps.

Source coordinates:

* ua = (lon * u_scale) >> 16, with lon read as unsigned.
* ub = ua + u_offset, 17 bits. If ub >= 16 * W then ub = ub - 16 * W, once.
* la = clamp(lat + 0x4000, 0, 0x8000), with lat read as signed. The CORDIC
  can end a few LSBs beyond a pole, and the clamp keeps such a pixel at its
  own pole.
* va = (la * v_scale) >> 15.
* vb = min(va + v_offset, 16 * (H - 1)).

The mapping is meant for u_scale <= 16 * W and u_offset < 16 * W, so that
one subtraction wraps ub. Other values are computed exactly as above and
still give block coordinates within the texture store's range, but the
picture is then not wrapped correctly.

Level sizes. With w4 = clamp(width4, 1, 512) and h4 = clamp(height4, 1,
384), level L is W_L = 4 * ceil(w4 / 2^L) texels wide and H_L = 4 *
ceil(h4 / 2^L) texels high, so W_0 = W and H_0 = H. Every level size is a
multiple of four, which the bank and set rules of section 4.1 need, and
a level covers at least the whole source.

Level. The coordinates of a line are numbered n = 0, 1, 2 and so on in
input order from the coordinate with sol, counting every coordinate,
inside the sphere or not. Span k holds the coordinates 8k to 8k + 7. The
coordinate with sol starts at the carried level (below), and the level may
change only at the start of a span:

* At n = 8k with k >= 2, if the coordinates n - 2 and n - 10 are both
  inside the sphere, the step is measured between them:
  du = ub(n - 2) - ub(n - 10) and dv = vb(n - 2) - vb(n - 10), signed.
* If du >= 8W, 16W is subtracted from it, and if du < -8W, 16W is added,
  so that the step across the longitude wrap is the short one.
* S = max(abs(du), abs(dv)) is the step over eight pixels in sixteenths of
  a source texel, so S / 128 is the step in texels per pixel.
* While L < 3 and S > 2^(6 + L), L rises by one. The level rises when the
  step at the current level exceeds 0.5 texel per pixel.
* Otherwise, while L > 0 and 5S < 2^(7 + L), L falls by one. The level falls
  when the step drops below 0.8 times the limit of the level below.

At every other coordinate the level is kept. Every coordinate of a span
reads at the level that the decision at its start leaves, and a coordinate
outside the sphere carries the level too, although it reads nothing. A new
level therefore takes effect exactly at coordinate 8k, the first of span k,
however many cycles without a coordinate the input leaves.

Carried level. The first decision of a line is the first span start at
which the step is measured, with both samples inside the sphere. The level
that it leaves, changed or not, becomes the carried level, at which the
next line starts. A line with no decision leaves the carried level as it
was. The carried level is 0 after a core reset and at the coordinate with
sof, so the first line of every frame or field starts at level 0. The
carried level takes two flip-flops, and a third records that the line has
made its first decision. Without the carry every line would read its
first 16 coordinates at level 0 whatever its step, and with it they read
at the level that the line before chose.

The limit of 0.5 texel per pixel is the one that holds every line of the
sustained workload at 0.92 pixel per clock with margin in the cycle-level
throughput model (*Texel cache throughput and victim protection*, section
11.8). A limit of 1.0 leaves line 180 at 0.909.

The step is measured two coordinates ahead of the span so that the
address stage can form the level over two cycles. The difference of the
two coordinates is registered, with its wrap correction applied, as
coordinate n - 2 enters the address output register. du, du - 16W, du +
16W and the two wrap compares are formed at once from the stored sample
and the coordinate, and every sum and compare on va + v_offset is formed
from the carry-save form of the v product beside its final adder, so that
no compare follows an addition within the cycle. Coordinate n - 1 enters at
least one edge later, and as it enters, the six threshold compares of the
rules above (steps above 51, 64, 102, 128, 204 and 256) set the level that
coordinate n reads. The difference register loads only at coordinate
n - 2, so the thresholds are always those of the span that follows. The
level coordinates of all four levels are formed beside the clamp of vb,
and the level only selects one of them into the output register, so the
level adds no cycle.

Level coordinates. A texel of level L stands for the source texels 2^L u
to 2^L u + 2^L - 1, so its value belongs at their centre, (2^L - 1) / 2
source texels beyond column 2^L u. The bias b_L = 8 * (2^L - 1) sixteenths
of a source texel (0, 8, 24 and 56) is taken off before the shift, so that
an edge of the source stays in place at every level:

* uL = (ub - b_L)[14:0] >> L, where 16W is added to ub - b_L if it is
  negative, u0 = uL[14:4] and fu = uL[3:0].
* vL = min(max(vb - b_L, 0) >> L, 16 * (H_L - 1)), v0 = vL[14:4] and
  fv = vL[3:0].

Because W_L * 2^L >= W, uL stays below 16 * W_L whenever ub stays below
16 * W. Only bits 14:0 of the biased column are shifted, so u0 stays below
2^(11 - L) under any mapping, which the tag codes of section 4.1 need. At
level 0 the bias is 0 and uL and vL equal ub and vb.

The quad is the level-L texels (u0, v0), (u1, v0), (u0, v1) and (u1, v1),
where u1 = 0 if u0 + 1 = W_L and else (u0 + 1) wrap (11 - L), and v1 = 0 if
v0 + 1 = H_L and else v0 + 1. Longitude wraps, so the last column pairs
with column 0. The clamp on vL gives the last row a vertical fraction of
zero, so its pairing with row 0 never reaches the output. Because W_L and
H_L are multiples of four, the two columns and the two rows of every quad
differ in their block coordinate's low bit (section 4), even across the
wrap.

The level is measured along the raster line only. A pixel whose step is
large only from one line to the next reads a finer level than its step
would choose.

3.7 Bilinear filter
-------------------

Each of the three channels (Y, Cb, Cr) of the four texels t00 = (u0, v0),
t10 = (u1, v0), t01 = (u0, v1) and t11 = (u1, v1) is filtered as

* h0 = t00 * (16 - fu) + t10 * fu and h1 = t01 * (16 - fu) + t11 * fu, 14 bits;
* f = (h0 * (16 - fv) + h1 * fv + 128) >> 8, 10 bits.

The filter has no multiplier. Because 16 - w = ~w + 1 for a 4-bit weight w,
each interpolation a * (16 - w) + b * w is formed as a plus four rows, where
row i is b shifted left by i if bit i of w is set and a shifted left by i
otherwise. The five rows, and the rounding constant in the vertical stage,
are reduced to two in a carry-save tree of three levels and added in a
prefix adder. Each channel has its own register of fv, so that no register
bit selects more than the 14 row bits of one channel.

3.8 Shade and output
--------------------

For a pixel inside the sphere:

* Y = 64 + (((fY - 64) * intensity) >>> 8);
* Cb = 512 + (((fCb - 512) * intensity) >>> 8), and Cr likewise;
* the output is {key, Cr, Cb, Y}.

A pixel outside the sphere, or any pixel while enable is 0, is background:
{key, Cr, Cb, Y} = {0, 512, 512, 64}. It reads no texels.

4 Texel cache
=============

The texel cache returns the 2x2 texel quad of one pixel per clock while its
lines are present. Tags are looked up ahead of the texel read. A pixel that
misses allocates its lines, requests the fills and then waits in the in-flight
store while they return, so that the pixels behind it keep probing. Pixels
leave the cache in the order in which they entered it.

4.1 Organization
----------------

A texel at (u, v) of any level is held in bank {v[0], u[0]}, so the four
texels of any quad fall in the four banks. A cache line is an aligned 2x2
block of one level L at block coordinates bu = u >> 1 and bv = v >> 1 of
that level, with one texel in each bank at the same set and way. A line is
named by its level and its block, so a block of one level and the block
with the same coordinates at another level are different lines. The cache
has 256 sets and 2 ways. Each bank has one tag
macro, which holds both ways of a set in one word, and one data macro per way.
Two further macros hold the in-flight store. Four overflow lines in
flip-flops hold lines whose sets have no free way (section 4.12). Table 4.1
lists the fourteen macros.

==============  =====  ==============================  ===============================
Instance        Count  Port A                          Port B
==============  =====  ==============================  ===============================
u_tag<b>        4      tag read of the probe           tag write, both sweeps
u_data<b>_<w>   8      fill write, reset sweep         texel read
u_store_lo      1      record write, bits 31:0         record read
u_store_hi      1      record write, bits 63:32        record read
==============  =====  ==============================  ===============================

Every macro output is captured by a register at the macro pins, with no logic
in between. The four tag copies always hold the same words, because every tag
write goes to all four at one address.

The set of a block is formed from its level coordinates (set function
k27), and its tag is a 12-bit code of the level and the block.

* h = (bu[6:1] + 27 * bv[9:1]) mod 64, 6 bits.
* set = {h[5:4], bv[0], h[3:0], bu[0]}.
* tag = {bv[9:1], bu[9:7]} at level 0, {11b, bv[8:1], bu[8:7]} at level 1,
  {1111b, bv[7:1], bu[7]} at level 2 and {111111b, bv[6:1]} at level 3.

A block of level L has bu below 2^(10 - L) (section 3.6) and bv below
3 * 2^(8 - L), because H_L is at most 1536 / 2^L. Level 0 therefore never
has tag[11:10] = 3, level 1 never has tag[9:8] = 3 and level 2 never has
tag[7:6] = 3, so every level above 0 takes codes that the level below it
leaves free, and the level is the first of those three fields that is not
3. Level 3 never has tag[5:4] = 3, which leaves 0xFFF to mark an invalid
way, and a way is valid while tag[11:4] differs from 0xFF. The four levels
use 3072, 768, 192 and 48 codes.

The block is recovered by reading bv[9:1] and bu[9:7] from the tag at its
level, with the bits above the level's range 0, and then bv[0] = set[5],
bu[0] = set[0] and bu[6:1] = ({set[7:6], set[4:1]} - 27 * bv[9:1]) mod 64.
The set keeps bu[0] and bv[0] unhashed, so the up to four lines of one
quad always fall in different sets, even across the wrap of section 3.6.
Because 27 is odd, any run of 128 blocks along u or along v lands in
distinct sets. The functions set_of, tag_of, level_of and block_of in the
cache package are the only place where the set function and the codes are
defined, and the record buffer recomputes sets through set_of.

Table 4.2 gives the layout of a tag word. Way 0 occupies bits 15:0 and way 1
bits 31:16, and a way is written alone through the bit mask. The epoch of
each way is held in flip-flops (section 4.5), not in the tag word.

==========  ======  =======================================================
Bits        Field   Meaning
==========  ======  =======================================================
11:0        tag     tag code of level and block, 0xFFF when invalid
12          stamp   toggled at each allocation of the way
15:13       -       0, written with the stamp and never read
==========  ======  =======================================================

A data word is the texel of table 2.3 of the interface description with the
stamp of its fill in bit 31 and bit 30 cleared. Bits 29:0 are {Cr, Cb, Y}.

Table 4.3 gives the 64-bit pixel record of the in-flight store. The way and
stamp bits are indexed by bank.

==========  ===========  ==================================================
Bits        Field        Meaning
==========  ===========  ==================================================
10:0        u0           quad origin, column, at the pixel's level
21:11       v0           quad origin, row, at the pixel's level
25:22       fu           horizontal fraction
29:26       fv           vertical fraction
30          inside       pixel lies on the sphere and needs texels
31          level[0]     level of the quad, low bit
35:32       way          way of the line of each bank
39:36       stamp        stamp expected in the data word of each bank
47:40       intensity    shading intensity
57:48       key          key
62:58       flags        {field, eol, sol, eof, sof}
63          level[1]     level of the quad, high bit
==========  ===========  ==================================================

4.2 Pipeline
------------

The probe has six cycles, the store one and the texel read three. Table
4.4 gives the work of each cycle for a pixel whose texels all hit and whose
record finds the in-flight store empty, counted from the cycle in which the
pixel is in the address-generation output register.

=====  ===============  ======================================================
Cycle  Unit             Work
=====  ===============  ======================================================
0      tag probe        sets and tag codes of the quad formed
1      tag probe        quad stage, tag read set up at the edge
2      tag probe        issue stage, tag read made at the edge
3      tag probe        tag macro access, words registered at the pins
4      tag probe        lookup: forwarding, match of ways and overflow lines
5      tag probe        compare: allocation and stall, record written
6      in-flight store  sets recomputed, record enters the record buffer
7      texel read       data read made at the edge
8      texel read       data macro access, words and overflow texels
                        registered
9      texel read       stamp check and hit decision
10                      out_valid high with the quad
=====  ===============  ======================================================

The all-hit latency is therefore 10 cycles, and one pixel per clock is
accepted and delivered while every texel hits and out_ready stays high. A
record that follows others still in the store is read from its macros,
which takes three cycles in place of cycle 6. A read that would meet a tag
write at the macro is made, and the write is kept in the port B stage for
up to three cycles. Only a fourth consecutive meeting holds the pixel one
cycle in the issue stage (section 4.4). Only allocations in a way write
tags, so a pixel behind hits alone never meets a write.

A tag write leaves its queue into the port B stage of the probe, moves into
the pin registers at the next edge at which it is not kept, and is written
by the macros at the edge after that. A write that is not kept is written
two edges after the pop, and a kept one up to three edges later.

4.3 Tag probe
-------------

The probe handles one pixel per clock in these steps.

1. Read. The four sets and tag codes of the quad are formed from u0, v0,
   u1, v1 and the level (section 3.6) as the pixel moves from the
   address-generation output register into the quad stage of the probe.
   The quad stage registers them with the pixel, and the issue stage
   follows it. Each bank reads its own set on port A of its tag copy at
   the edge that takes the pixel from the issue stage. A bank whose set
   equals the set it read last does not read (section 4.4). A bank whose
   set is that of the tag write in the port B stage reads, and the write is
   kept in the stage, at most three times in a row (section 4.4).
   A pixel with inside = 0 occupies the same slot but reads nothing. The
   wrap of u1 and v1 is tested against registered copies of W_L - 1 and
   H_L - 1 of each level.
2. Arrival. One edge later the pixel enters the three-entry front queue. The
   head of the queue is the lookup stage. An entry keeps the tag words of its
   pixel and takes every tag write issued while it waits.
3. Lookup. Each bank applies the queued tag writes to its word and compares
   the tag of its texel's block with both ways and with the valid overflow
   lines (section 4.12). The result of each way (valid, hit, stamp, its
   recently-used bit and the epoch of its last use) and of each overflow
   line (hit, protected, pinning) is formed twice, as found and with the
   writes, marks and overflow updates of the pixel in the compare stage
   applied. The second copy is registered into the compare stage when the
   pixel ahead passes at the same edge, and the first one otherwise.
4. Compare. A bank owns the line of its texel unless an even u0 or v0 puts
   that line in the bank of column u0 or row v0, so each distinct line of the
   quad is handled by exactly one owning bank.
5. Allocate. A missing line takes a free way of its set, toggles that way's
   stamp, and writes {stamp, tag} into the way through the bit mask.
   Of two free ways the invalid one is taken (way 0 first), otherwise the one
   used longest ago, where a way with no recently-used bit counts as older
   than any epoch, and way 0 on a tie (section 4.5). A missing line that
   finds no free way takes an overflow line if one can be given (section
   4.12), and the compare stalls otherwise.
6. Mark. Every line that the pixel hits or allocates in a way is marked as
   used, in the current recently-used vector and with the current epoch
   (section 4.5). A hit writes no tag. A line that the pixel hits or
   allocates in an overflow line takes the pixel's sequence number as its
   last use instead.
7. Request. Every allocation queues a fill request tagged {stamp, way, set},
   which for an overflow line is the code that it borrows. The request
   names the level level_of(tag) and the block {bv, bu} = block_of(set,
   tag) of that level.
8. Store. The pixel's record, with the way and the stamp of each bank, is
   written into the in-flight store at the edge at which the pixel leaves the
   compare. A bank whose line is in an overflow line records the borrowed
   way and stamp.

A pixel leaves the compare only when every write, fill request and record
that it needs can be accepted at once, so it never allocates in part. Each
allocation in a way makes one tag write and one fill request, and each
allocation in an overflow line makes a fill request alone, so a pixel that
hits all its lines needs neither queue. The tag write queue and the fill
request queue hold 8 entries each and take up to four entries per clock.
Both are circular. New entries are written into free slots while the
compare decides, and only the count and the valid bits wait for the pixel
to pass. Tag writes leave their queue at most one per clock into the port B
stage and reach port B of all four tag copies two edges after the pop, or
later while kept in the stage (section 4.4).
Fill requests leave through the port register (fill_req_valid,
fill_req_addr, fill_req_level, fill_req_tag), and a request taken by the
controller moves only the head index of its queue.

4.4 Forwarding and read elision
-------------------------------

A compare sees every tag write issued after its read, whether the write is
still queued or already written. Three mechanisms together give this.

* Popped writes. A write that leaves the queue is staged in the port B
  stage for one cycle, or up to four while it is kept, pending for one
  cycle in the pin registers, and issued at the edge at which the macros
  write it. Each bank keeps its current word, the word of the set it read
  last with every write popped since. In the cycle after a read it is taken
  from the pins with the issued and the pending write applied, because the
  read saw neither. Otherwise it is taken from a held copy. The staged
  write is applied to either, in every cycle in which it is staged. Every
  front queue entry and the lookup apply the staged write to their own
  words in the same way. Applying a write twice leaves a word as applying
  it once, so a word that took the write while it was kept may take it
  again.
* Queued writes. The lookup applies the newest queued write of each set and
  way. A queued write stops being forwarded when a newer write to the same
  set and way is queued, so the lookup applies at most one queued write to
  each way. Superseded writes still reach the macro in their order.
* The pixel ahead. The lookup applies the writes of the pixel in the compare
  stage, as that stage decides them, to a second copy of its way results,
  and its overflow allocations, last uses and frees to a second copy of its
  overflow results (section 4.12). That copy is registered into the compare
  stage when the pixel ahead passes at the edge at which the current pixel
  leaves the lookup.

The entry of the lookup pixel is a register, loaded at each edge from the
front queue entry that becomes the head, so that the queue forwarding
compares registered sets and tags. Each word source (the pins, the held
word, a front queue entry and the staged, pending and issued writes) is
compared with the tags of its own pixel before the head is selected, and
only the equality bits pass the head select. A tag write is compared with
the sets and tags that it will meet in the next cycle at the edge that pops
it, again at each edge at which it is kept, and again at each of the next
two edges for the words at the pins. These equalities are registered beside
the staged, the pending and the issued write. A kept write therefore meets
the held words, the front queue entries and the lookup entry of each cycle
with equalities formed for them, and every pixel that reads its set while it
is kept finds it applied.

A bank does not read port A when its set equals the set it read last,
because its current word is kept up to date as above. A port B write is
never made to a set that port A reads at the same edge, because the macro
gives no defined data then. The read registers are loaded one cycle ahead
with the sets of the pixel that will stand in the issue stage, in the cycle
in which the write that the macros would make at the same edge stands in the
port B stage. When a bank that reads has the set of that staged write, the
read is made and the write is kept: it stays in the port B stage, the pin
registers take no write at that edge and the queue does not pop. A write is
kept for at most three consecutive cycles. At a fourth consecutive meeting
the bank makes no read, the write moves on, and probe_hold keeps the pixel
in the issue stage for one cycle, after which the bank reads its set with
the write in place. A bank that elides its read meets no write, and a sweep
write is never kept. The keep, and with it the pop, is decided from
registered sets alone (those of the pixel that will stand in the issue
stage, the sets read last and the staged write's set), so that the pop
follows one compare and its elision terms. Every other read is made whether
or not probe_hold then keeps the pixel in the issue stage, so that the read
does not wait for the stall. A pixel that is held finds its sets read last
and reads nothing more. No read is set up while a sweep is due or running,
and both sweeps clear the record of the last set read, so the first pixel
after a sweep reads every bank.

4.5 Victim protection
---------------------

Every pixel gets a 9-bit sequence number when it leaves the compare, and its
epoch is bits 8:5 of that number, so one epoch spans 32 pixels and there are
16 epochs. The window contains the pixels that have left the compare and
have not yet passed the hit decision, and never the pixel being probed. It
is held as a 16-bit mask of epoch values in a register, which includes the
pixel that leaves the compare at the same edge and counts retirements one
cycle late. A late retirement only widens the window. The retirement signal
crosses from the hit decision to the probe through a register, whose bit is
added back to the registered retirement count, so the window is the same as
with a direct connection.

Two recently-used vectors R0 and R1 of 512 bits hold one bit per set and way,
in flip-flops. The distinct lines of one quad differ in bu[0] and bv[0], which
are set bits 0 and 5, so each vector is split into four quarters of 128 bits
by those bits, and each quarter is read and marked for at most one line per
pixel. Bit 2 * {set[7:6], set[4:1]} + way of quarter {set[5], set[0]} belongs
to a set and way. Every pixel that passes the compare sets,
in the current vector, the bit of each line it hits or allocates. The
current vector is R[compare_seq[8]]. When the compare count reaches a
multiple of 256, the older vector is cleared and becomes current, so a bit is
kept for 256 to 512 pixels after the last use of its line.

The epoch of a way is that of the last pixel that hit or allocated it. It is
kept in three flip-flops per set and way (1536 in all), indexed and marked
as the vector bits are, so that a hit writes no tag. The flip-flops hold bits
7:5 of the last use's sequence number. Bit 8 is restored from the vectors:
it equals compare_seq[8] when the way's bit is set in the current vector,
because the last use then lies in the current period, and its inverse
otherwise. A way with neither bit set is free and counts as older than any
epoch, so its epoch is never needed. The epoch flip-flops have no reset and
neither sweep writes them.

A valid way is protected while the window is not empty, its bit is set in
either vector, and its epoch lies in the window. An empty window frees every
way. A set bit bounds the age of the way's last use to less than 512 pixels,
which is at most 15 epochs, so its 4-bit epoch compares without aliasing. A
way with neither bit set was last used more than 256 pixels before the pixel
being probed, before every pixel of the window while the window holds 256
pixels or fewer, and is free. Section 4.7 gives the bound that keeps the
window there. Of two valid free ways the victim is the older, where the age
of a way is (epoch_now - epoch) mod 16 and epoch_now is bits 8:5 of the
probed pixel's sequence number. A way pinned by an overflow line is neither
free nor a victim, whatever its bits (section 4.12).

The marks and the clear of a passing pixel are registered and reach the
vectors and the epoch flip-flops one edge later. The lookup reads both
vectors and the epochs through registered copies of the head's quarter
indices, applies the registered marks and clear, and drops the older vector
when the pixel in the compare stage completes a period if it passes. The
epoch's bit 8 needs no such term, because a way marked in the vector that
the turn makes the older one keeps the period of its use. The marks of the
pixel in the compare stage, with its epoch, are added to the second copy of
the lookup results (section 4.4). Every pixel is therefore judged on the
vectors and epochs exactly as they stand after the pixels before it.

Because a line is never replaced while a pixel needs it, one stamp bit tells
the occupant that a pixel expects from the previous one. This rests on the
rule that a way with no fill outstanding holds the same stamp in its tag and
in its data words. An overflow line uses the inverse of its lender's stamp,
and section 4.12 gives why that code is never the way's own.

4.6 Stalls and holds
--------------------

The compare stalls in the cycle in which one of the conditions of table 4.5
arises. The record write pointer stalls with it.

==========================================================  ============================================
Condition                                                   Released when
==========================================================  ============================================
a line to allocate has no free way and no overflow line     the window drains past the epoch of a way or
                                                            the last use of an overflow line
fewer free tag write queue entries than writes              tag writes leave the queue
fewer free fill request queue entries than fills            requests leave the queue
the in-flight store holds 253 records                       records enter the buffer
==========================================================  ============================================

Every condition but the full store needs a line to allocate, and the store
fills only behind a pixel that waits for its fill or a low out_ready, so a
stream of hits is never stalled. A tag write that is kept in the port B
stage (section 4.4) leaves the queue up to three cycles later, which can
lengthen a stall on the tag write queue.

The stall decision uses only registered lookup results, among them the hit,
protection and pinning bits of the overflow lines, the registered window
and registered queue and store counts. The tag read never waits for
it. The record is written at the store's write pointer in every cycle in
which the compare stage holds a pixel, and the pointer moves only when the
pixel passes, so a stalled record is written again until it passes. Front
queue entries never move, so only the queue's head index and count and the
compare stage registers depend on the stall. The compare stage is loaded
through a clock gate.

probe_hold is registered. It is high after any edge following a stall, and
whenever the front queue will hold more than the lookup pixel, so the two
pixels taken before the hold takes effect always find a place in the
three-entry front queue. It is high for one cycle when a read meets a tag
write that has been kept for three cycles (section 4.4). It is also high
from the edge that takes a pixel with eof set until the frame sweep ends,
and during the reset sweep. It holds the quad and issue stages of the probe
with the geometry stages. After the store only the hit decision holds
pixels (section 4.8).

4.7 In-flight store and record buffer
-------------------------------------

The store is a 256-record circular buffer on the two store macros. Records
are written on port A and read on port B. A write reaches the macros one
edge after the compare stage decides it, from registers beside the pins. A
read is decided one cycle ahead, from the pointers and the record buffer as
they will stand after the edge, so a record can still be read at the edge
after its commit. That edge also makes the record's last write, for which
the macros give no defined data, so such a read takes the record from the
write registers, and two registers carry it beside the store's output
registers. A record leaves the store when it enters the three-entry record
buffer, where the sets are recomputed through set_of from the quad origin
and the level, with the wrap of section 3.6 at the level's size. Records are
read ahead of that point. A record that arrives at a full buffer is dropped
and read again, which happens only while the head replays. Buffer entries
are freed when their pixel reaches the hit decision, so the pixels discarded
by a replay are read again from the buffer.

The read that reaches the store's output registers is compared with the
commit pointer one cycle ahead, from the pointers as they will stand after
the edge. The result is registered, and the buffer's accept and drop
decisions start from that register. The hit decision's free, rewind and
replay and the compare's commit settle late in the cycle. The buffer room
is therefore formed for a rewind, a replay and an issue, and the read for
either outcome of the compare, and these inputs only select among them.
The room does not depend on the free, because a freed entry leaves the
buffer count and the issued count alike, and a rewind frees nothing and
always starts a replay.

A record committed while the store holds no other record, and while the
record buffer will have room after the edge, is not read. At the next edge
it enters the record buffer from the write registers, two edges before a
read could deliver it, and its write to the macros is never read. Every
pixel takes this path while all texels hit. The choice is made in the
cycle of the commit, so that no read of the record is set up.

A pixel passes the compare only while the store holds fewer than 253
records. Every pixel of the window is in one of three places, and table 4.6
gives the most that each can hold.

===============================================  =====================
Place                                            Pixels
===============================================  =====================
store, from the record write to buffer entry     at most 252 at a pass
record buffer, until the decision stage          3
decision stage, until the pixel retires          1
===============================================  =====================

The window at a pass therefore holds at most 256 pixels, the span that the
two vectors of 256 pixels cover. Reads of the store in flight and dropped
reads are still counted in the store. The count and the full flag are
registered after each edge, so the test has no lag. A limit of 254 records
would let the window reach 257 pixels.

4.8 Texel read and hit decision
-------------------------------

Each record in turn has its four texels read on port B of the data macros of
its ways and registered at the pins. The read address and enables are
decided one cycle ahead, from the record buffer and the hit decision as they
will stand after the edge, and registered beside the pins. The buffer entry
to read next is formed from the registered buffer pointers, because a freed
entry moves the head and the issued count alike and a rewind always starts a
replay, so the decision only selects between that entry and the replaying
one. The read of the next pixel is issued before the decision on the current
one. The hit decision compares the stamp of each bank's data word with the
stamp that the pixel carries from its probe. A bank whose set, way and stamp
are the code of a valid overflow line takes its texel from that line
instead, and hits when the line is filled (section 4.12). The check uses its
own copy of the expected way and stamp of each bank, registered with the
decision stage, so that the texel select of the output register does not
load it. The pixel retires into the output register when every stamp
matches, no read met a fill write (section 4.10) and the output register is
free or being taken (out_ready).

Otherwise the head replays. The reads issued after it are discarded, the
record buffer is rewound to the first of them, and from the next edge the
head's address is issued every cycle from its copy in the decision stage
until its stamps match. The discarded pixels are then read again from the
record buffer. A replay costs two cycles between the head's retirement and
that of the next pixel, beyond the wait for its fill. A low out_ready while
out_valid is high is handled by the same replay.

Pixels with inside = 0 pass through the probe, the store and the decision in
order without allocating or reading, and their quad output is undefined.

4.9 Fills
---------

fill_rsp_data, fill_rsp_tag and fill_rsp_valid are registered at the port,
and fill_rsp_ready is high except during the reset sweep. One edge later the
response enters registers beside the pins of the data macros, and at the
next edge it writes its four texels into the four banks at {set, way} on
port A, with the stamp from its tag in bit 31. The data registers of a bank
serve both its ways. A response whose tag is the code of a valid overflow
line is written into that line at the same edge and not into the data
macros (section 4.12). Responses may return in any order, and each is
written where its tag says. At most one fill is outstanding for each code
{stamp, way, set}. A way cannot be allocated again while the pixel that
requested its fill waits, and the borrowed code of section 4.12 differs
from the way's own, so a way can have one fill of its own and one of an
overflow line outstanding together.

4.10 Requests that meet on one address or resource
--------------------------------------------------

Table 4.7 gives the outcome wherever two requests can meet.

==========================================================  ==========================================
Case                                                        Outcome
==========================================================  ==========================================
tag read and tag write of one set at one edge               write kept in the port B stage, read made
fourth such meeting in consecutive cycles                   pixel held one cycle, read at next edge
tag write kept in the port B stage                          applied to every word of its set meanwhile
tag read of a pixel held in the issue stage                 read made once, later reads elided
tag write to the set that a bank elides at the same edge    write proceeds, applied to the held word
tag write popped after a read, before its compare           applied to the held word
tag write issued or in the pin registers after a read       applied to the words at the pins
tag write queued at the lookup                              applied by forwarding, newest last
tag write of the pixel ahead, at the edge of the lookup     applied to the second lookup copy
two pixels missing on one block of one level                second one hits the allocation, one fill
one block at two levels                                     two lines, each with its own fill
third line of a set while both ways are protected           line takes an overflow line, else stall
line held in an overflow line                               hit, no tag write, no fill, last use set
overflow updates of the pixel ahead, at the lookup          applied to the second lookup copy
allocation or loan of a way lent to an overflow line        that overflow line freed at the pass
hit on a way last used in an earlier epoch                  no tag write, the epoch is marked
vector and epoch marks of the pixel ahead, at the lookup    applied to the second lookup copy
vector and epoch marks and clear registered, not written    applied by the lookup
period ending at the pass of the pixel ahead                older vector dropped by the lookup
record write of a stalled pixel                             rewritten each cycle, pointer held
texel read and fill write of one data word at one edge      write completes, the head replays
fill written while the head replays                         next replay read sees it
fills returning out of order                                each written where its code says
fill response with the code of an overflow line             written into that line, not the macros
texel read of a record with an overflow line's code         texel taken from the line, not the macro
store write and read of one record at one edge              read takes the record from the write registers
record committed to an empty store with buffer room         enters the buffer from the write registers
record arriving at a full record buffer                     dropped and read again
fill request taken while requests are pushed                pop moves the head, pushes use free slots
out_ready low with out_valid high                           head replays until it can retire
end of frame or field                                       drain, then frame sweep (section 4.11)
core reset                                                  state cleared, fills forgotten, reset sweep
==========================================================  ==========================================

4.11 Sweeps
-----------

At the end of each frame or field the probe takes the pixel whose eof flag is
set and then holds. It waits until every pixel has passed the hit decision
and the tag write queue is empty, so no fill is outstanding. It then writes
the invalid code into the tag field of both ways of every set under the bit
mask, keeping stamps, one set per cycle in 256 cycles, and
releases probe_hold. The source is live video, so no line outlives its frame.
During the sweep both recently-used vectors are cleared, every overflow
line and its copy in the texel read are invalidated, and both sequence
numbers return to 0, so every frame starts its periods and epochs at its
first pixel.

After a core reset the cache writes whole tag words (invalid code, stamp 0,
bits 15:13 0) and 0 into every data word, one set per cycle in 256 cycles,
and clears the vectors and the overflow lines as the frame sweep does.
probe_hold stays high and fill_rsp_ready low until the sweep ends, and the
first pixel can be taken 257 edges after the reset is released. Fills that
were outstanding at the reset are forgotten, because the frame-store
controller's fill channel is reset by the same reset. sweep_busy is high
while either sweep writes.

The frame sweep's writes enter the port B stage one edge ahead of the sweep
counter, so the macros write each set one edge after the counter names it. A
sweep write is never kept, so the first read after the sweep that meets the
last sweep write is held for one cycle (section 4.4). The reset sweep's tag
writes trail the counter by one edge more, because the stage and the pin
registers reset to no access, and its tag words are written at edges 3 to
258 after the release. Its data words are written at edges 2 to 257. No fill
can be taken before edge 259 and no tag read comes before the raster input
opens at edge 260.

4.12 Overflow lines
-------------------

The overflow lines are specified here and were reviewed (design review,
section 7), but the RTL at this revision does not have them yet: a line
that finds no free way stalls the compare (table 4.5), as if every
overflow line were protected.

Four overflow lines O0 to O3, held in flip-flops beside the sets, take a
line whose set has no free way. An overflow line holds one line of any set
and level and writes no tag. For its fill tag and its records it borrows
the code of one way of its set, the lender, with the lender's stamp
inverted, so the fill tag, the record and the data words keep their widths.
The lender keeps its own line. Table 4.8 gives the state of each overflow
line, of which the probe holds the identity and last use and the texel
read a copy of the code with the texels.

===========  ======  ====  ======================================================
Place        Field   Bits  Meaning
===========  ======  ====  ======================================================
probe        valid   1     a line is held
probe        set     8     set of the line
probe        tag     12    tag code of the line's level and block (section 4.1)
probe        way     1     lender, the way of the set whose code is borrowed
probe        stamp   1     borrowed stamp, the inverse of the lender's stamp
probe        last    9     sequence number of the line's last user
probe        live    1     the last user has not yet retired
texel read   valid   1     copy of the probe's valid bit
texel read   code    10    copy of {stamp, way, set}
texel read   data    120   {Cr, Cb, Y} of the line's texel in each bank
texel read   filled  1     the fill response has been written
===========  ======  ====  ======================================================

The four lines take 132 flip-flops in the probe and 528 in the texel read.

Lookup. Each bank compares its line {set, tag} with every valid overflow
line beside its two ways. A line is never both in a way and in an overflow
line, so at most one of the six compares matches. A match in an overflow
line is a hit. It writes no tag and requests no fill, the record takes the
line's way and stamp for that bank, and the pass sets the line's last to
the pixel's sequence number. It marks no vector bit and no epoch of the
lender.

Protection. An overflow line is protected while it is valid and live. The
pass that allocates or hits the line sets live, and live clears when the
retirement count reaches last + 1, a 9-bit equality. The retirement count
is registered one cycle late, as the window's (section 4.5), which only
releases a line later. A difference of sequence numbers is not used,
because a line idle for 512 pixels or more would alias back into the window
and pin its lender (design review, row M4).

Pinning. Way w of set s is pinned while a protected overflow line has set s
and way w. A pinned way is neither free nor a victim and is not lent again,
so its stamp stays as it was lent while the line that borrows its code is
in use.

Allocation. A line that misses in both ways and in every overflow line and
finds no free way takes an overflow line when both of these hold:

* An overflow line is free. The invalid line of lowest index is taken, or
  if every line is valid, the unprotected line whose last user is oldest
  ((retire_seq - last) mod 512 largest, lowest index on a tie). A line that
  another bank of the same pixel hits or takes is not free, and the banks
  choose in bank order.
* The line's set has a way that is not pinned. The lender is the way not
  pinned that was used last: the younger epoch, where a way with no
  recently-used bit counts as older than any epoch, and way 0 on a tie. The
  way used last would stay protected longest anyway, so pinning it costs
  least.

The pass writes {valid, set, tag, way = lender, stamp = inverse of the
lender's stamp, last = the pixel's sequence number} into the overflow line,
and the texel read's copy clears filled. No tag is written. A fill request
is queued with the tag {stamp, way, set} of the borrowed code and the block
block_of(set, tag) at level level_of(tag), as for a way. If either
condition fails, the compare stalls (table 4.5).

Freeing. When a pass allocates way w of set s, or lends it to a new
overflow line, every other valid overflow line with set s and way w is
invalidated at that pass. Such a line is not protected, because the way
would be pinned, so its fill has returned and no pixel of the window uses
it. A pass can free a line and take the same line for another bank: the
take wins, and the texel read's copy applies a pass's frees before its
allocations, so that the new code is never lost (design review, row M1).
Both sweeps invalidate every overflow line (section 4.11).

The pixel ahead. The lookup forms the hit, protection and pinning results of
the overflow lines twice, as found and with the allocations, last uses and
frees of the pixel in the compare stage applied, and registers the second
copy when that pixel passes (section 4.4). Every pixel is therefore judged
on the overflow lines as the pixels before it left them.

Texel read. The copy in the texel read takes every allocation and free from
the probe through registers, at most two edges after the pass. The overflow
select of the pixel's own record is registered three edges after the pass at
the earliest (table 4.4). The fill request reaches the port one edge after
the pass at the earliest, so a response to it is registered at the port two
edges after the pass at the earliest, whatever the frame store's latency.
Both are therefore formed from a copy that is up to date. A response whose
tag equals the code of a valid line writes that line's data and sets filled
at the edge at which it would have written the data macros, and writes no
data macro. The lender's data words keep its own line.

For each bank, the hit decision takes the texel from the overflow line
whose code equals the record's {set, way, stamp}, and the bank hits when
that line is filled. The line comes ahead of the data word, which can carry
the same stamp, because while the lender's own fill is outstanding its data
words still hold its previous line under the inverted stamp. The code
match, the selected texel and its filled bit are registered at the edge at
which the data words are registered at the pins, so that the decision
chooses only among registered sources and the path from the pins to the
filter gains no compare. A select that meets the write of its line's fill
at the same edge sees the line unfilled, and the head replays as for a
read that meets a fill write (section 4.8).

Borrowed codes. The code of a valid overflow line never equals that of a
fill or record of its lender, nor that of another valid overflow line:

* The lender's own fills and records use its current stamp s, and the
  overflow line uses ~s.
* The lender is not allocated again, which would toggle its stamp to ~s,
  while the overflow line is protected, because it is pinned. Its
  allocation frees the line at that pass, and the free reaches the texel
  read's copy before any record or response of the new code.
* The lender's previous fill, under ~s, returned before the lender was
  allocated with s, because the way was protected until the pixel that
  requested that fill had passed the hit decision.
* A way is lent again only while it is not pinned, and that loan frees the
  earlier line with the same code.

4.13 Rules beyond the throughput model
--------------------------------------

The cycle-level throughput model defines the protection rule, the overflow
lines, the kept tag write, the elision of unchanged reads and the admission
bound. The RTL fixes the following points, which the model leaves open or
does not model.

* Both sweeps clear the vectors and the overflow lines and restart the
  sequence numbers, as the model starts each frame. The vectors have no
  reset of their own, and the reset sweep clears them before the first
  pixel. The epoch flip-flops are neither reset nor swept, and are read
  only under a vector bit.
* A sweep clears the record of the last set read, because the sweep writes
  are not applied to the held words.
* The store count ends when a record enters the record buffer, four pixels
  short of the hit decision, where the model counts to the texel read with
  three beyond it. The limit is therefore 253 records instead of 254.
* A pixel with inside = 0 reads nothing and leaves the last set read
  unchanged, as in the model.
* Vector and epoch marks reach the flip-flops one edge after the pass, with
  the outstanding marks applied by the lookup, so every compare sees the
  same bits and epochs as in the model. The model keeps a 4-bit epoch per
  way (epoch_in_flops), where the RTL stores three bits and restores bit 8
  from the vectors.
* The lender of an overflow line is the way not pinned with the younger
  epoch, where the model takes the way whose last user came later. The two
  can differ only when both ways were last used in one epoch.
* The choice among unprotected overflow lines compares 9-bit sequence
  numbers, where the model compares whole pixel counts. They differ only for
  a line whose last user lies 512 or more pixels back. Protection itself is
  exact (live bit).
* The longitude step du is corrected by 16W once, where the model reduces
  it modulo 16W. The two agree for ub < 16W.
* A core reset returns the level and the carried level to 0 and restarts
  the coordinate count as a coordinate with sol does. The model starts
  every frame at level 0 and has no core reset.

5 Memories
==========

The design holds fourteen RM_IHPSG13_2P_256x32_c2_bm_bist two-port SRAMs of
the kit. Each macro is 702.83 x 136.97 um (96,266 um2, from its LEF) with
every signal pin on one long edge. Table 5.1 gives their use.

============================================  =====  ===========================  ===========================
Instance                                      Count  Port A                       Port B
============================================  =====  ===========================  ===========================
u_cache.u_probe.u_tag<b>                      4      tag read of the probe        tag writes, both sweeps
u_cache.u_texel_read.u_data<b>_<w>            8      fill write, reset sweep      texel read
u_cache.u_store.u_store_lo, u_store_hi        2      record write                 record read
============================================  =====  ===========================  ===========================

The tag macros hold the level of each way inside its tag code (table 4.2),
and the store macros hold the level of a record in bit 31 of each word.

Every macro is instantiated through the wrapper dve_sram_2p_256x32. The
wrapper ties A_DLY and B_DLY to 1 and every BIST input (clock, enable,
memory enable, write and read enables, address, data and bit mask) to 0.
Its memory enables are the inverse of scan_en, high in func and low in
shift, so that scan shift never disturbs the array contents even though
every register shifts. An access is requested by the read and write enables
alone: with both low the macro does nothing, and its Liberty models give
that case no clock power.

Every other macro input is driven by a register beside the pins, with no
logic in between, or tied to a constant, so that a net from logic elsewhere
in the block meets a register with a whole cycle for its wire. A register
drives one pin of one macro, or the same pin of the two macros of a facing
pair, and nothing else. The pins of bit k and bit k + 16 lie in different
halves of the 702.83 um pin edge, and a bit mask group spans up to 12 pins,
so a register that drove several of them could stand beside none. The
placement stage holds only a register that drives macro inputs alone. Logic
that needs a value held at the pins therefore reads its own copy, and the
direct store path and the store bypass take the record from written_record
beside store_data_pin. Table 5.2 gives the registers, under u_cache, for
bank b, way w, store half h (m = 0 for lo, 1 for hi) and tag pair p (0 for
u_tag0 and u_tag1, 1 for u_tag2 and u_tag3). A register of a pair drives the
pin of both macros.

==================  ===========================  ====================================================
Port                Pins                         Registers
==================  ===========================  ====================================================
u_tag<b> A          A_REN, A_ADDR                u_probe.tag_a_read_pin[b],
                                                 u_probe.tag_a_address_pin[b]
u_tag<b> B          B_WEN, B_ADDR, B_DIN, B_BM   u_probe.gen_tag_b_write[b].tag_b_write_pin_copy,
                                                 u_probe.tag_b_address_pin[b],
                                                 u_probe.tag_b_data_pin[p] (pair, a bit per pin),
                                                 u_probe.tag_b_mask_pin[p] (pair, a bit per pin)
u_store_<h> A       A_WEN, A_ADDR, A_DIN         u_store.gen_enable_pin[m].store_write_pin_copy,
                                                 u_store.store_write_address_pin[m],
                                                 u_store.store_data_pin[m]
u_store_<h> B       B_REN, B_ADDR                u_store.gen_enable_pin[m].store_read_pin_copy,
                                                 u_store.store_read_address_pin[m]
u_data<b>_<w> A     A_WEN, A_ADDR, A_DIN         u_texel_read.data_fill_write_pin[b][w],
                                                 u_texel_read.data_fill_address_pin[b][w],
                                                 u_texel_read.data_fill_data_pin[b] (pair,
                                                 bit 30 of A_DIN tied to 0)
u_data<b>_<w> B     B_REN, B_ADDR                u_texel_read.data_read_pin[b][w],
                                                 u_texel_read.data_address_pin[b][w]
==================  ===========================  ====================================================

Bits 15:13 and 31:29 of B_DIN of the tag macros are tied to 0, and the
same bits of A_DOUT are left unconnected.

The other pins, the memory enables aside, are tied to constants: the read
enable, data and mask of each write-only port, the write enable, data and
mask of each read-only port, the store and data write masks (all ones), DLY
and the BIST inputs. The registers are kept apart and named through
synthesis, so that sign-off's rtl check pairs each with its RTL register.
The enables that several macros share stand in separate registers, because
synthesis reads equal bits of one register as a sign extension and keeps
one. For the same reason each bit of the tag write mask is loaded in a
procedure of its own. The tag read address registers load the sets of the
pixel that will stand in the issue stage in every cycle, read or not, so
that only A_REN waits for the elision compare.

The tag write is decided in the probe, and the two tag pairs stand in macro
channels about 400 um apart. The port B registers of both pairs therefore
load from a stage in the probe (u_probe.tag_b_write_stage,
tag_b_address_stage, tag_b_half_stage and tag_b_groups_stage), with no logic
between the stage and the pins beyond the copy that each pair needs, so the
net to each channel has a whole cycle.

The project's macro pin check lists the driver of every macro input in the
synthesized netlist. It fails on any pin behind logic, on a register that
drives two pins of one macro or pins of two pairs, and on a pin register
that also drives logic.

Every macro output is captured by a register placed at the macro pins, with
no logic in between. The read takes about 5.3 ns of the 7.042 ns period at
the slow corner (clock to A_DOUT in the macro's slow-corner Liberty model),
which leaves no room for logic before the register.

The macro inputs need about 1.0 ns of hold at the slow corner and about
0.4 ns at the fast corner (A_DIN in the macro's Liberty models). A pin
register launches sooner than that, and clocking a macro early enough is
not allowed by the 0.6 ns skew limit of section 9. Hold delay cells on the
macro inputs are therefore part of the cell and area budget, and with the
registers of table 5.2 beside the pins this holds for all 796
register-driven inputs. The floorplan estimate counts 800 cells of
sg13g2_dlygate4sd3_1 (section 7). Early macro clocking is not counted on
for hold.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

Table 6.1 lists the clocks. Setup uncertainty is 3% of the period and hold
uncertainty 50 ps. Cell and net delays carry 5% early and late derates.

=======  =========  ==========================  ===============  ============================
Clock    Source     Functional period           Shift period     Setup / hold uncertainty
=======  =========  ==========================  ===============  ============================
clk      port clk   7.042 ns (142 MHz)          40 ns (25 MHz)   0.212 / 0.05 ns
hclk     port hclk  14.084 ns (71 MHz),         40 ns (25 MHz)   0.423 / 0.05 ns
                    asynchronous to clk
=======  =========  ==========================  ===============  ============================

Paths between the two clocks end at two-stage synchronizers or at data
that a handshake holds stable. Each is bounded to one clk period, with no
hold check, so that held data settles before the synchronized request can
select it.

6.2 Modes
---------

The modes are func (test_mode = 0, scan_en = 0) and shift (test_mode = 1,
scan_en = 1). In shift the clock gates pass the clock, the scan flops take
SD, both asynchronous resets are held inactive and the memory enables are
held low. The flow stitches eight chains by location after placement, seven
on clk (1,470 or 1,471 flops each) and one on hclk (425 flops), as the scan
shift simulation of run E22's final netlist measures them (*Integration
notes*, section 6), so no chain crosses a clock domain and no chain ends on
the first stage of a synchronizer.

6.3 Commit
----------

The configuration registers are shadow registers in the fabric domain. A
commit copies every one of them into the working configuration of the core
at a frame boundary, so that no pixel is computed from two configurations.
The steps are these.

1. A write of 1 to COMMIT bit 0 completes. At that hclk edge the fabric sets
   commit_request. STATUS bit 0 reads 1 from the data phase of that write
   on.
2. The core sees commit_request through a two-stage synchronizer on clk.
3. If a frame is open, the core waits until the coordinate with eof leaves
   the raster input. Between frames (after a core reset, or after eof and
   before the next sof) it releases no further coordinate from the raster
   input. rin_ready falls within two cycles, and up to three coordinates
   accepted meanwhile wait in the input queue.
4. When the geometry pipeline, the texel cache (empty, and no sweep
   running), the filter and shade stages and the output buffer are empty,
   the core registers the copy, loads the shadow registers into the working
   configuration and sets commit_acknowledge. The load repeats once in the
   next cycle, while the shadow registers are still held.
5. The fabric sees commit_acknowledge through a two-stage synchronizer on
   hclk and clears commit_request.
6. The core sees commit_request low and clears commit_acknowledge.
7. The fabric sees commit_acknowledge low. STATUS bit 0 reads 0 from the
   next transfer on.

A commit made while no frame is open completes as soon as the pipeline is
empty. A commit made during a frame waits for that frame's eof coordinate
and for the end-of-frame sweep of the cache, so a source that never sends
eof keeps it pending. Once the pipeline has drained, steps 2 to 7 take
about six hclk and six clk periods.

The shadow registers cross to clk without synchronizers. They are stable
from step 1 to step 7, because every shadow write gets an ERROR response
and leaves the register unchanged in that time, including a write whose
address phase overlaps the data phase of the COMMIT write.

6.4 Status transfer
-------------------

FRAMES and FILLS move from clk to hclk by a four-phase handshake, never as a
multi-bit value sampled directly. The steps are these.

1. A frame is counted when the cache starts its end-of-frame sweep, which
   is after every pixel of the frame has passed the hit decision and every
   fill request of the frame has left the port. The core then adds one to
   its 16-bit frame counter, keeps the number of fill request transfers of
   the frame just ended and marks a transfer as due.
2. When a transfer is due and both status_request and the synchronized
   status_acknowledge are 0, the core loads the 32-bit holding register
   with {FILLS, FRAMES} and sets status_request.
3. The fabric sees status_request through a two-stage synchronizer. At the
   first hclk edge at which it is 1, the fabric copies the holding register
   into FRAMES and FILLS and sets status_acknowledge.
4. The core sees status_acknowledge and clears status_request. The fabric
   sees the request low and clears status_acknowledge.

The holding register has no reset and is loaded only in step 2. If frames
end faster than a transfer completes, the fabric receives the values of the
latest frame end and FRAMES advances by more than one. With the pipeline
otherwise empty, FRAMES shows a frame within 20 clk cycles after its eof
pixel is transferred at pix, at every CORDIC iteration count.

6.5 Effect of each reset
------------------------

rst_n resets the core domain alone. It is asserted asynchronously and
released through a two-stage synchronizer, so the core leaves reset at the
second clk edge after rst_n rises. It clears every control register of the
core. Pixels in flight are lost, the input queue and the output buffer are
emptied, the working configuration becomes all zeros (so every pixel is
background until a commit with enable set), and the frame and fill counters
restart at 0. The status holding register keeps its value. Datapath
registers have no reset. Those of the geometry stages are clocked during the
reset, and no valid pixel reads them. The cache forgets its outstanding
fills, clears its pixel sequence number (so the first epoch after the reset
is 0) and runs the reset sweep, which writes whole tag words (invalid code,
stamp 0, bits 15:13 0) and stamp 0 into every data word in 256 cycles. The
level and the carried level return to 0. The first coordinate can be
accepted once the sweep has ended. With no commit pending, rin_ready is
first high at the 260th clk edge after rst_n rises. A commit that is pending
when rst_n rises, or whose COMMIT write ends at an hclk edge before the
257th clk edge, is copied first and moves that edge to the 262nd. A later
commit leaves the 260th edge unchanged and is taken like any commit between
frames. The fabric domain runs on. After the reset the raster source may
start a new frame with sof or continue the cut frame without one.

The frame-store controller's fill channel must be reset by rst_n as well,
because a fill answered after a core reset would carry a tag that the next
allocation of its way can reuse. The channel may leave reset before or
after the core does. Until then it takes no request and presents no
response.

hresetn resets the fabric domain alone. The fabric releases it on an hclk
edge and the fabric logic uses it directly, so the first transfer after its
release is accepted. It clears commit_request, status_acknowledge, the
fabric copies of FRAMES and FILLS and the AHB-Lite response registers. The
shadow registers carry no reset and keep their values. The core keeps
running on its working configuration.

6.6 Requests pending at a reset
-------------------------------

A commit pending when rst_n is asserted is taken again once the core is out
of reset. The core then starts between frames while commit_request is still
1, so it holds the raster input and copies the shadow registers when the
reset sweep has ended.

A commit pending when hresetn is asserted is dropped unless the core copies
it by the fourth clk edge after the assertion, since it takes three clk
edges to see commit_request fall and the copy is registered at the next.
Either way the working configuration holds one complete set of shadow
values, and the raster input resumes.

FRAMES and FILLS are counted in the core and copied into the fabric. rst_n
restarts counting at 0, while the fabric keeps showing the last transferred
values until the next transfer. hresetn clears the fabric copies, which read
0 until the next transfer. That transfer repeats the held value if the
core's request was still high, and otherwise comes at the next frame end
with the counts that the core kept.

6.7 Minimum reset lengths
-------------------------

Each reset must stay asserted until the other domain has seen the reset
value of every handshake signal that it drives. A level crossing a
two-stage synchronizer is seen at the third receiving edge after it
changes, and the reply changes at the edge after that. The cache sweep
runs after the release and sets no further minimum. Table 6.2 gives the
result.

==========  =================================  ==================  ==========================================
Reset       Must clear                         Minimum             Derivation
==========  =================================  ==================  ==========================================
rst_n       status_request seen low by the     4 hclk periods      3 hclk edges to see the request low and
            fabric, status_acknowledge low     (56.4 ns)           1 more to clear the acknowledge
hresetn     commit_request seen low by the     3 hclk periods      3 clk edges to see the request low, 1 to
            core, commit_acknowledge low       (42.3 ns)           load the copy and 1 more to clear the
                                                                   acknowledge (35.2 ns), rounded up to
                                                                   whole hclk periods
both        the larger of the two              4 hclk periods
==========  =================================  ==================  ==========================================

The rst_n length keeps the core from loading the status holding register
while the fabric may still capture it. Without it, a core reset followed by
a frame end within a few cycles could change the holding register at the
edge at which the fabric copies it. The hresetn length keeps a stale
acknowledge from clearing a new commit request after the fabric leaves
reset.

While rst_n is low, rin_ready, pix_valid, fill_req_valid and fill_rsp_ready
are 0, and rin_ready and fill_rsp_ready stay 0 until the reset sweep ends.
While hresetn is low, hreadyout is 1 and hresp is OKAY. The interface
description gives the state of every port during each reset.

7 Floorplan
===========

7.1 Outline
-----------

The outline is an L. Its bounding box is W x H, and the upper-right quarter
is left to the frame-store controller. The three remaining quarters are
named UL, LL and LR. The L core area is the macro area plus the placed
cell estimate over the utilization target of 53%. The estimate grows the
synthesized logic area by the scan flop swap, by 1.18 for the clock tree and
timing repair, and by 800 hold cells (section 5). The box keeps an aspect
ratio of 1.25 unless LL cannot stack the store pair over two bank pairs and
the bottom tap band (three pairs, two 20 um gaps, two 10 um edge gaps and
five rows, doubled for the box), and it is rounded up to the site and row
grid.

Table 7.1 gives the derivation from the floorplan stage of the flow for
run P13, before scan insertion. The logic cells include a tie cell for
each tie load. After global placement, up to eight loads of one kind within
five rows and 30 um share one tie cell, which takes the level RTL from
13,298 tie cells to 3,436 and its placed L from 58.5% to 57.1% (trial F9d).

==================================  ==========================
Quantity                            Value
==================================  ==========================
Logic cells / flops                 95,094 / 8,752
Logic area                          1,168,666 um2
Placed cell estimate                1,541,993 um2
Macro area (14 x 96,266 um2)        1,347,733 um2
L core area (box on the grid)       5,457,826 um2
Height of the LL stack, doubled     2521.44 um, below the box
Core box                            2412.48 x 3016.44 um
Die box                             2422.08 x 3031.56 um
Notch corner                        (1211.04, 1515.78) um
==================================  ==========================

The core edges sit 4.80 um (x) and 7.56 um (y) inside the die.

7.2 Utilization
---------------

Utilization is the area of standard cells and macros over the area of the
L-shaped core, measured by the project's floorplan check. The tools divide
by the bounding box and read about a quarter less (table 7.2).

===========================================  ==========
Measure (CORDIC_ITERATIONS = 10)             Value
===========================================  ==========
L, floorplan estimate                        53.0%
L, after global placement (floorplan check)  50.3%
Bounding box, OpenROAD after placement       38%
===========================================  ==========

The check passes from 5 points below the target to 8 points above it. The
clock tree and most of the timing repair are still to come when it runs.
The epoch flip-flops of change 8 after freeze (section 7.7), which a hit
rate of one pixel per clock needs, placed the frozen L at 59.5%, and the
512 more of the 32-pixel epochs of change 9 place it at 60.2% (trial F35,
without the overflow lines). The overflow lines of section 4.12 would add
about 650 flip-flops, some 1.4 points more, which the band does not hold.

7.3 Macros
----------

Macros sit in facing pairs across a 120 um channel (120.07 um on the row
grid). The lower macro of a pair is mirrored (MX), so that the pins of both
face the channel. A pair is 393.94 um tall. Table 7.3 gives the lower left
corners from the macro stage on the frozen outline (runs F0, F22 for the
store pair and F31 for the tag pairs).

==========  ====  ===========  ===========  ========
Macro       Orn   x (um)       y (um)       Quarter
==========  ====  ===========  ===========  ========
u_tag0      MX    14.88        2120.58      UL
u_tag1      R0    14.88        2377.62      UL
u_tag2      MX    14.88        2532.60      UL
u_tag3      R0    14.88        2789.64      UL
u_store_lo  MX    320.16       1077.30      LL
u_store_hi  R0    320.16       1334.34      LL
u_data0_0   MX    14.88        37.80        LL
u_data0_1   R0    14.88        294.84       LL
u_data1_0   MX    14.88        453.60       LL
u_data1_1   R0    14.88        710.64       LL
u_data2_0   MX    1648.80      37.80        LR
u_data2_1   R0    1648.80      294.84       LR
u_data3_0   MX    1648.80      453.60       LR
u_data3_1   R0    1648.80      710.64       LR
==========  ====  ===========  ===========  ========

The tag pairs stand at the top of UL along the left edge, with the probe
and the fill request registers in the channel of u_tag0 and u_tag1. The
macros block Metal1 to Metal4 (their obstructions cover half of Metal4 and
their supply pins the rest), so no signal crosses a macro. With the pairs
at the top, the logic of UL lies below them in one region that meets LL
and LR along the junction. The store pair sits at the top of LL, 160 um
left of the notch edge. Data banks 0 and 1 stand along the left edge and
banks 2 and 3 along the right edge. The texel read, hit
decision, filter, shade and output logic lie in the 931.14 um strip between
the bank columns.

7.4 Pins
--------

Signal pins are on Metal3 on vertical edges and on Metal4 on horizontal
edges, 0.2 um wide and 0.8 um deep. The clk and hclk pins are 0.4 um wide
and 1.6 um deep, the width of the clock trunk rule (section 9), because the
router left a wide-rule net open at a 0.2 um pin. Table 7.4 gives the
edges. The integration notes give the pin order.

=====================  ========================  ============================
Group                  Edge                      Span (um)
=====================  ========================  ============================
clk                    left                      y 1481.76 (junction)
rst_n, test, scan_in   left                      above clk
rin_*                  left                      above the test group
hclk, hresetn, h*      left                      up to y 2134.44
fill_req_*             notch, vertical edge      y 2260.47 to 2374.71
fill_rsp_*             notch, horizontal edge    x 1470.00 to 2074.80
pix_*, scan_out*       bottom                    x 1075.20 to 1291.20
=====================  ========================  ============================

7.5 Keep-outs
-------------

Every macro has a 10 um halo, in which the rows are cut and a hard
placement blockage is placed. Back-to-back pairs are 20 um apart. The
Metal5 blockage that holds the clk trunk corridor at the junction covers
the store pair's halo only and ends 0.5 um below the junction, so that the
rows beside the store pair and above the junction keep their stacked vias.
A band of five rows
along the bottom edge and along the top edge of UL carries no cells, so
that the wide tap straps of section 8 cover no rail.

No cell, row, pin, wire or grid shape may enter the notch. The notch
carries a hard placement blockage and routing obstructions on every routing
and cut layer, and the rows of the upper half end at its vertical edge.
Signals use Metal1 to Metal5 only. The floorplan check in CI holds the
placed design to these rules, to the macro pairs and orientations, the pin
sides and layers, and the utilization of the L, and it fails on a database
with a flipped macro and a cell in the notch.

7.6 Outline at RTL freeze
-------------------------

The RTL is frozen at the state that run P13 of *granby-dve runs* placed.
Its placed design gives the outline that brings the L to the target of
53%. The L core area is the placed cell and macro area over 0.53, the box
is four thirds of it at the aspect ratio of 1.25, and the edges are rounded
up to twice the site width and twice the row height. The LL stack of
2521.44 um stays below the box height. Table 7.6 gives the derivation.

==================================  ==========================  ==========================
Quantity                            Run P13 (placed)            Frozen outline
==================================  ==========================  ==========================
Placed cell area                    1,411,759 um2               1,411,759 um2
Macro area                          1,347,733 um2               1,347,733 um2
Core box                            2412.48 x 3016.44 um        2356.80 x 2948.40 um
L core area                         5,457,826 um2               5,211,592 um2
Utilization of the L                50.6%                       53.0%
==================================  ==========================  ==========================

The placed cell area grows by the clock tree and the repairs after
placement (2.872 mm2 of design area after the tree on P13, against 2.759
mm2 placed), so the routed utilization of the frozen outline will stand
above 53%. The flow sets the frozen outline as a fixed core box, so that
the tap points and the pin order keep their coordinates while the netlist
changes. The synthesis that keeps every RTL register apart derives a box of
2440.32 x 3054.24 um from the floorplan estimate, which is not used. After
the freeze an RTL change needs a reason from a report, a review or a
failing test.

7.7 Changes after freeze
------------------------

Table 7.7 lists the RTL changes made after the freeze, each with its
reason and effect.

====  ======================================  ======================================  ======================================
No.   Change                                  Reason                                  Effect
====  ======================================  ======================================  ======================================
1     Every macro input is driven by a        The routed setup of run R4 misses by    The all-hit latency stays at 43
      register beside its pins, or tied to    6.17 ns at the slow corner. Its worst   cycles (bench run hit_latency). Fills
      a constant (sections 4.2 to 4.4, 4.7    paths run from the probe's coordinate   are written one edge later, and the
      to 4.11 and 5). The tag read is         registers through the set function      worst workload line falls from 0.616
      decided a cycle ahead from the values   and the tag write queue into B_WEN and  to 0.594 pixel per clock (bench run
      entering the address register, tag      B_MEN of the tag macros and into the    workload). The flow's synthesis gives
      and store writes reach the macros one   port A read addresses. The macros       88,278 cells and 9,998 flops, against
      edge after they are decided, and a      obstruct Metal1 to Metal4, so such a    87,194 and 9,124 before.
      store read that meets the write of its  net leaves a macro channel only at its
      record takes the write registers.       ends (*Timing-driven placement and the
                                              channels*, sections 5 and 9).
2     The tag read is formed from the         Placement trial F2 of change 1 on the   The all-hit latency falls from 43 to
      address-generation output register,     frozen outline reached a slow-corner    42 cycles (bench run hit_latency), and
      and the pixel waits for it in an        WNS of -6.96 ns before setup repair     the worst workload line rises from
      issue stage of the probe. The read is   and about -3.7 ns after it, where       0.594 to 0.598 pixel per clock (bench
      made whether or not probe_hold keeps    trial F0 on the RTL before change 1     run workload). In a slow-corner STA
      the pixel. A record committed to an     reached +0.02 ns. Its worst path ran    of the flow's synthesized netlist,
      empty store enters the record buffer    from the v multiplier's carry-save      buffered for fanout and without
      from the write registers. The texel     registers through the final add and     wires, the worst logic path into the
      read forms its next entry from the      clamp, the set function, the read       cache falls from 6.25 to 4.06 ns, and
      registered buffer pointers (sections    elision and the tag write pop into      no logic path exceeds 5.5 ns (73
      2, 4.2 to 4.8, 4.10 and 5).             the tag queue count, 13.4 ns in about   endpoints before). The synthesis
                                              70 cells against the 7.042 ns period.   gives 89,040 cells and 10,054 flops,
                                                                                      against 88,278 and 9,998 before.
3     Every SRAM input pin has a register     Placement trial F2 of change 1 left     The all-hit latency stays at 42 cycles
      that drives that pin alone, or the      229 pins more than 100 um from their    (bench run hit_latency), and the worst
      same pin of the facing macro of its     registers. A tag write data register    workload line at 0.598 pixel per clock
      pair. The tag write data and mask of    drove bit k and bit k + 16, which lie   (bench run workload). The macro pin
      each tag pair have a register per pin,  in different halves of the pin edge, a  check passes on the flow's synthesis,
      and the direct store path and the       mask register drove 4 or 12 pins, and   which gives 89,272 cells and 10,159
      store bypass read a copy of the store   the store data registers also fed       flops, against 89,040 and 10,054
      data registers (section 5).             logic, so placement did not hold them   before. No placement trial has been
                                              at the pins.                            run on it.
4     A tag write leaves its queue into a     Placement trial F5 reached -3.72 ns at  The all-hit latency stays at 42 cycles
      port B stage in the probe, which alone  global route after repair. Its worst    (bench run hit_latency), and the worst
      loads the pin registers of both tag     paths ran from the probe's coordinate   workload line falls from 0.598 to
      pairs, and reaches the macros two       registers through the set compare, the  0.593 pixel per clock (bench run
      edges after the pop. A bank whose read  read collision check and the tag write  workload). In the slow-corner STA of
      would meet the staged write at the      pop into the tag B_WEN pin registers    the flow's synthesized netlist,
      macro reads nothing, and the pixel      and the tag queue's count and valid     buffered for fanout and without wires,
      waits one cycle in the issue stage, so  bits, about 7 ns of logic followed by   the worst logic path into the tag
      the pop no longer depends on the        a net to the pin registers of both tag  write registers falls from 2.98 ns
      pixel's sets (sections 4.2 to 4.4,      pairs, whose channels are about 400 um  (B_WEN, from probe_u0) to 2.14 ns into
      4.10, 4.11 and 5).                      apart.                                  the stage and 0.46 ns into the pin
                                                                                      registers, and into the queue count
                                                                                      from 3.67 ns (from probe_u0) to 3.26
                                                                                      ns (from the compare). The synthesis
                                                                                      gives 89,611 cells and 10,222 flops,
                                                                                      against 89,272 and 10,159 before. No
                                                                                      placement trial has been run on it.
5     The sets and tags of the quad are       Trial F6 of change 4 reached -1.95 ns   The all-hit latency rises from 42 to
      formed in a quad stage of the probe     at global route after repair. Its       43 cycles (bench run hit_latency), and
      from the address-generation output      worst paths ran from probe_v0 through   the worst workload line rises from
      register, and the read decision takes   the wrap of u1 and v1, the set          0.593 to 0.613 pixel per clock (bench
      them from that register (sections 2,    function and the elision and            run workload). The synthesis gives
      4.2 and 4.3).                           collision compares into probe_hold,     90,863 cells and 10,357 flops, against
                                              read_ahead and the tag read pin         89,611 and 10,222 before. Trial F7
                                              registers, about 1,800 um of wire       reached -1.51 ns at global route after
                                              between the address register above      repair, without probe_v0 among its
                                              the tag column, the probe between       failing paths.
                                              the tag pairs and probe_hold below
                                              them.
6     The in-flight store registers, one      Trial F12b reached -0.47 ns at global   The all-hit latency stays at 43 cycles
      cycle ahead, whether the read reaching  route after repair, with 30 failing     (bench run hit_latency), and the worst
      its output registers is of the record   endpoints (*Frozen outline and the      workload line at 0.613 pixel per clock
      at the commit pointer. It forms the     registers at the macro pins*, section   (bench run workload). In the
      buffer room for a rewind, a replay and  14). The color register missed by 0.47  slow-corner STA of the flow's
      an issue and the read for either        ns after about 6.6 ns of logic from     synthesized netlist, buffered for
      outcome of the compare, and the hit     fv_weight through the vertical          fanout and without wires, the worst
      decision and commit only select. The    products and sum. The store's read,     logic path into the color register
      filter forms each interpolation from    read_ptr and port B pin registers       falls from 5.29 to 3.28 ns, and into
      selected rows in a carry-save tree and  missed by up to 0.45 ns, on paths from  the horizontal stage from 5.04 to 3.42
      a prefix adder, with a register of fv   the data pin registers through the hit  ns. Into the store's read registers it
      for each channel (sections 3.7 and      decision, the pointer compare, the      falls from 3.06 to 2.40 ns from the
      4.7).                                   buffer room and the read decision.      hit decision, from 3.69 to 3.12 ns
                                                                                      from the compare and from 3.66 to 2.68
                                                                                      ns from the store's own registers. The
                                                                                      synthesis gives 89,135 cells and
                                                                                      10,351 flops, against 90,863 and
                                                                                      10,357 before. No placement trial has
                                                                                      been run on it.
7     Each pixel reads one of four levels of  The testbench's workload run reaches    The all-hit latency stays at 43 cycles
      its source, chosen from its texel step  0.613 pixel per clock on line 810       (bench run hit_latency). With a frame
      along the line with hysteresis at a     against 0.92 (bench_line_throughput,    store that serves the levels as the
      limit of 0.5 texel per pixel, and a     after changes 5 and 6). In the          interface description gives, every
      cache line is named by its level and    cycle-level throughput model, levels    bench run passes, and the workload
      block through a 12-bit tag code. The    alone at a limit of 0.5 lift the worst  run's lines reach 0.925, 0.986, 0.987,
      step of a span is measured two          line of the workload case to 0.942,     0.938 and 0.994 pixel per clock (lines
      coordinates ahead of it, and the level  and to 0.934 at the worst of 20 fill    40 to 810), and 0.923 on line 40 at
      coordinates of all four levels are      latency seeds, where levels with        the worst of 20 seeds. The synthesis
      formed beside the row clamp, so the     flip-flop epochs put the L above the    gives 93,599 cells and 10,719 flops
      level adds no cycle. The step is        floorplan check's band (*Texel cache    against 89,135 and 10,351 after change
      registered with its wrap correction,    throughput and victim protection*,      6. Trial F9b placed at 0.00 ns, with
      and every sum and compare on the row    sections 11.8 and 11.9). Trial F9 of    at least +0.13 ns into every register
      is formed beside the v product's final  the first build placed at -0.41 ns on   of the address stage, where F9 missed
      adder. The epochs and their refresh     the step sample registers, after the    by 0.41 ns. With a tie cell for each
      writes stay in the tag word (sections   final add of the v product and a        tie load the L stood at 58.5%, above
      2, 3.6, 4 and 5).                       compare with the row limit (*Frozen     the floorplan check's band. With
                                              outline and the registers at the macro  shared tie cells (section 7.1) trial
                                              pins*, section 19).                     F9d places at 0.00 ns with the L at
                                                                                      57.1%, its tree repairs to +0.044 ns
                                                                                      and its global route to -0.171 ns.
8     The epoch of each way's last use is     A hit whose stored epoch was not the    Every bench run passes, with the
      kept in flip-flops beside the           current one wrote its way again         all-hit latency at 43 cycles (bench
      recently-used vectors and marked by     through the tag write queue. In         run hit_latency) and the five marked
      every hit and allocation as the vector  all-hit streams the compare stalled on  workload lines at 0.9249 or more per
      bits are, so a hit writes no tag. Two   the queue's room and the issue stage    clock. In the cache unit testbench 480
      bits per set and way are stored (1024   held a read that met a staged refresh,  hits alternating between two quads of
      flip-flops) and bit 8 is restored from  so an output cycle was empty after      eight lines take 480 cycles at 10
      the vectors. The refresh writes, their  each 64-pixel epoch boundary and the    cycles through the cache (501 cycles
      stall and the epoch field of the tag    latency rose from 43 to 46 cycles.      and up to 12 before), and 2880 hits
      word are removed (sections 2, 4 and     Hits revisiting 90 filled quads in      over 90 quads in random order take
      5).                                     random order gave about one pixel in    2880 cycles (4738 and up to 28
                                              two cycles.                             before). The synthesis gives 97,992
                                                                                      cells and 11,569 flops, against 93,599
                                                                                      and 10,719 after change 7, and 2.7%
                                                                                      more cell area (+70,144 um2). No
                                                                                      placement trial has been run on it.
9     The set function is k27, the epochs     Whole frames of the line-rate runs      Built without the overflow lines: 39
      span 32 pixels (three flip-flops per    reached 0.44 pixel per clock at worst,  of the 14,052 lines stay under 0.92,
      set and way, 1536 in all), a tag write  held by pixels whose missing line       0.870 at worst (sideways frame), 4 at
      is kept in the port B stage for up to   found no free way (*Texel cache         14 iterations. Every bench run passes
      three cycles against a read of its      throughput and victim protection*,      with the all-hit latency at 43, and
      set, and four overflow lines in         section 12). In the cycle-level         the workload run gives 0.9871. The
      flip-flops borrow a way's code. A line  throughput model these changes          synthesis gives 101,480 cells and
      starts at the level that the first      together keep every line of those       12,102 flops, and trial F35 places
      decision of the line before left        frames at 0.934 or more (section 1).    the L at 60.2%. The overflow lines
      (sections 1, 3.6, 4.1 to 4.6 and                                                are not built (section 4.12).
      4.12).
====  ======================================  ======================================  ======================================

8 Power grid
============

8.1 Structure
-------------

The grid uses Metal5 and TopMetal1 above the Metal1 rails. The rails reach
the vertical TopMetal1 straps through stacked vias at the crossings with a
strap of their net. Horizontal Metal5 straps over the rows spread current
sideways between the TopMetal1 straps, and Metal5 straps across each SRAM
join its Metal4 supply pins to TopMetal1. Table 8.1 gives the straps by
layer.

==========  ===========  =========================================================
Layer       Width        Use
==========  ===========  =========================================================
Metal1      0.44 um      rails along the rows
Metal5      2.0 um       over the rows, in the middle of every fifth row, VDD and
                         VSS alternating 18.9 um apart, joined to TopMetal1 only
Metal5      5.0 um       across every SRAM at 25.2 um pitch, joining its Metal4
                         VDD!, VDDARRAY! and VSS! pins to TopMetal1
Metal5      4.5 um       one VDD and one VSS strap in the top tap band, under the pads
Metal5      6.0, 8.4 um  the VDD and VSS straps of the bottom tap band
Metal5      6.0 um       feed straps over u_data0_0 and u_data2_0, TopMetal1 only
Metal5      2.6 um       over every row within 200 um of the bottom edge
TopMetal1   10 um        vertical, 100 um pitch, VDD and VSS 50 um apart, joined
                         to the rails by stacked vias
TopMetal1   10 um        a second strap 25 um to the right of each, joined to the
                         Metal5 straps of its net alone
==========  ===========  =========================================================

pdngen makes no via between a rail and a parallel Metal5 strap (PDN-0178,
PDN-0179), so the Metal5 straps over the rows carry no via to the rails. Each
lies in the middle of a row, 0.58 um clear of the Metal5 pads of the stacked
vias on the rails beside it, and takes 10.6% of Metal5 over the rows. No
strap over the rows lies within 14 um of a clk trunk corridor (section 9),
which leaves out the straps at y 735.21, 754.11, 1472.31 and 1491.21 um.
Over the store pair's halo at the junction the corridor is held by a Metal5
blockage while the grid is drawn.

Most of the drop lies along the TopMetal1 straps, from the taps at the top
and bottom edges to the junction and the top of LR, about 1,450 um away.
The second straps double their conductance without a stacked via, so they
take no signal track below Metal5. Beside a tap strap the second strap
joins no Metal5 strap within 120 um of the pad, and no second strap joins a
tap band strap or an SRAM strap over the feed macros. Joined there, it drew
the tap current along the Metal5 straps beside the pad. A second strap that
would enter the notch or meet no Metal5 strap of its net is left out.

The TopMetal1 strap under a tap takes no stacked via to the rails within
120 um of its pad. Tied to those rails, it drove tap current sideways along
them to the next strap of its net, and the rails beside the middle bottom
VDD tap carried 73% of their limit at 1.25 times peak. The rails in the gap
are fed from the neighbouring straps, and the tap current spreads on Metal5
and TopMetal1. The gaps leave out 116 stacked vias.

Over the two bank macros on the bottom band the SRAM straps take no TopVia1
from the tap straps, and a 6 um Metal5 feed strap in every gap of their SRAM
grid joins TopMetal1 only, so that no tap current runs through the macros'
own supply pins.

The SRAM grid has a halo of 5 um, under the 10 um placement halo. With the
two halos equal, pdngen left the first VDD rail above every macro, 0.23 um
outside the halo, without a stacked via over the macro's width.

The top row of LR ends on the notch edge, so its VDD rail and the VDD pins
of its cells would lie half inside the notch. The grid stage removes that
row before the grid is drawn.

8.2 Taps
--------

The chip's TopMetal2 straps feed VDD and VSS through three taps each on the
top edge, which lies over UL alone, and three each on the bottom edge. Each
tap lands on a 10 x 10 um TopMetal1 pad, which is a block supply pin, where
a TopMetal1 strap crosses the tap strap of its net. At 1.25 times peak the
top taps carry up to 27.6 mA and the bottom taps up to 49.4 mA on the
routed layout of run E22 (*Supply grid drop and EM report*, section 4).
TopVia1 allows 1.4 mA a cut (DCCURRENTDENSITY of the technology LEF), so at
60% of the limit a cut carries 0.84 mA. The 44 cuts of a top pad then carry
37 mA, the 66 of a bottom VDD pad 55 mA and the 99 of a bottom VSS pad 83
mA. The grid stage counts the cuts in the database. Table 8.2 gives the
pads from the grid stage on the frozen outline (core box 2356.80 x 2948.40
um).

=====  ======  =========  =========  =====
Net    Edge    x (um)     y (um)     Cuts
=====  ======  =========  =========  =====
VDD    top     224.80     2951.24    44
VSS    top     274.80     2945.57    44
VDD    top     624.80     2951.24    44
VSS    top     674.80     2945.57    44
VDD    top     1024.80    2951.24    44
VSS    top     1074.80    2945.57    44
VDD    bottom  424.80     12.29      66
VSS    bottom  474.80     17.95      99
VDD    bottom  1224.80    12.29      66
VSS    bottom  1274.80    17.95      99
VDD    bottom  1924.80    12.29      66
VSS    bottom  1974.80    17.95      99
=====  ======  =========  =========  =====

8.3 Limits and checks
---------------------

The static drop limit is 2% per rail at 1.25 times peak power, which is
1.6% at peak power. Every grid segment and via must stay under 60% of its
LEF DC limit at 1.25 times peak current. The LEF limits hold at 105 C
junction for 15 years in 24/7 service. The project's grid reports measure
both at 1.25 times the peak and the sustained load of the workload, on the
placed or the final database.

The reports take the instance power of each load from a timing session with
the activity of the workload simulation, and solve the grid in a session
that reads no Liberty, with the sheet and cut resistances of the
technology LEF. The solver adds the timer's own power of every Liberty cell
to the power that is set for it, and the platform's layer resistances, which
set_layer_rc also writes into every database from placement on, are fitted
to signal wires (Metal1 at ten times the LEF's sheet resistance, cuts at a
tenth). With both, the drop script read three times sign-off's drop on the
same layout. The grid stage fails on any of the faults in table 8.3.

==============================================  ===================================
Fault                                           Found by
==============================================  ===================================
row edge without a rail over the row's length   grid stage, own scan of the rails
rail crossing a TopMetal1 strap of its net      grid stage, own scan of the stacked
without a stacked via, outside the tap gaps     vias
and the second straps
unconnected instance or shape on VDD or VSS     grid stage, check_power_grid
tap pad with fewer TopVia1 cuts than its        grid stage, own count of the cuts
edge's tap current needs
unconnected placed cell                         grid reports (EM and drop)
==============================================  ===================================

Standard cells are not placed at the grid stage, so check_power_grid there
sees the macros and the grid shapes only. A cell placed on a row without a
rail is caught by the row scan before placement and by the grid reports
after it.

8.4 Results
-----------

Table 8.4 gives the figures of the grid reports at 1.25 times the load on
run F0, the placed database of the frozen outline after the clock tree,
with placement parasitics. Its netlist has no workload run of its own, so
the peak and sustained activity of the sign-off run on R4 annotate 54.6% of
its pins and the timer propagates the rest (139.3 mW at peak, 118.7 mW
sustained). Drop is the worst cell pin, EM the worst segment or via array
of the layer in percent of its DC limit.

==================================  ==============  ==============  ========================
Figure                              VDD             VSS             Limit
==================================  ==============  ==============  ========================
Worst drop, peak load               1.01%           1.05%           2%
Worst drop, sustained load          0.86%           0.88%           2%
Mean drop, peak load                8.9 mV          8.6 mV
Metal1 rails                        38.4%           39.0%           60% of the DC limit
Via1 to Via3                        6.9%            7.0%            60% of the DC limit
Via4 (SRAM pins, estimate)          4.7%            4.2%            60% of the DC limit
Metal5                              27.9%           29.5%           60% of the DC limit
TopVia1                             13.8%           15.4%           60% of the DC limit
TopMetal1                           20.3%           19.0%           60% of the DC limit
Tap current, top / bottom           21.0 / 36.8 mA  21.9 / 36.2 mA  30 / 45 mA (cuts at 60%)
==================================  ==============  ==============  ========================

The worst drop lies in the left arm below the junction (clkload598 at
(631.66, 1266.72) um on VDD). Without the second straps the drop read 1.31%
and 1.32%, and without the tap gaps the rails beside the taps read 73.3%
(VDD) and 66.4% (VSS). The routed layout of run R4, with the
grid before the tap gaps and the sign-off run's own activity and extraction
(146.5 mW at peak), reads 1.41% drop on VDD at 1.25 times peak (sign-off's
ir check 1.12% at peak), and its rails beside the bottom taps 91.1% (VDD)
and 108.3% (VSS). No routed layout of the present grid exists yet.

9 Clock tree
============

The clock tree stage builds the tree described here on the placed
database.

The clk root is the clk pin on the left edge at the height of the arms'
junction (y 1481.76 um). A designed trunk runs from it to the centres of
UL, LL and LR. The trunk nets through the second buffer level carry a
non-default rule of twice the minimum width and spacing on Metal3 to
Metal5, the clock's routing layers. Pin access on Metal1 and Metal2 keeps
the default width, because with the rule there the router left branches of
four trunk nets short of their buffers' Metal1 pins. Metal5 corridors
for the trunk are reserved before the grid is drawn, at y 1481.76 um from
x 0 to 618.00 um and at y 744.66 um from x 570.00 to 1796.40 um (grid stage
on the frozen outline, run F0). Over the store and tag halos at the junction a
Metal5 blockage holds the corridor while the grid is drawn and is removed
after.

Insertion delay must be at most 3.0 ns and skew at most 0.6 ns, measured
over every sink, macros included. Port budgets count from the mean clock
arrival at the port registers, so insertion cancels at the ports and only
its derate remains. hclk drives the fabric registers near the left edge
through a small tree of its own.

Each arm has two tap buffers on the trunk, and the tree builder builds a
tree below each tap, below each clock gate and for hclk, with at most 8
sinks a cluster and 200 um between buffers, so that no tree net exceeds
the kit's fanout limit of 8. The geometry clock gate of the RTL drives
about 3,450 registers spread over all three arms, and one tree below it
ended about 1.9 ns after the ungated registers. The stage therefore clones
that gate into one copy for each cluster of at most 1,000 registers within
one arm, each with the original's enable. The copies hang on a second root
buffer beside the first, so that each root drives at most 8 loads.

The slew at registers' clock pins must be at most 150 ps at the typical
corner. The stage holds it under 0.12 ns at the slow corner, where it read
1.07 times the typical figure, by sizing up a leaf buffer or buffering a
gate's output, and does so ahead of the balance. Early subtrees are then
delayed at their root, and a register more than 0.45 ns ahead of the
latest sink gets a delay buffer at its leaf. Table 9.1 gives the figures
of tree T8 on placement P13 of *granby-dve runs*, with placement
parasitics.

=========================  ==========  ==========  ==========
Figure                     Slow        Typical     Fast
=========================  ==========  ==========  ==========
clk insertion delay        2.179 ns    1.517 ns    1.152 ns
clk skew                   0.463 ns    0.364 ns    0.347 ns
Register clock slew        -           0.104 ns    -
=========================  ==========  ==========  ==========

10 Verification and sign-off
============================

10.1 Method
-----------

The arithmetic of section 3 is implemented bit for bit by the reference
model (model/dve_model.py), which writes the vector cases of the testbench.
Its test holds longitude and latitude to double precision within a summed
error bound (design review, R8). The self-checking testbench is written
from this specification and the interface description, and compares every
output pixel with the model. Mutants of the RTL are run against the bench
by the sign-off command. The verification plan gives the runs, the cases
and what is not covered.

10.2 Protocol model checking
----------------------------

The tag, fill and read protocol of the cache was model-checked in Murphi
(rumur) before its RTL was written, in two models. The fill protocol model
covers the requests tagged {stamp, way, set}, responses returned in any
order and a core reset that clears the controller's fill channel. A response
that no way waits for is an error. The pipeline model follows the probe, the
tag write queue with forwarding, the epoch window with the epochs in
flip-flops marked one edge after the pass, the registered probe hold with
its skid entry, the in-flight store, the record buffer and the texel read
with replay, cycle by cycle, with the end-of-frame and reset sweeps. Both
pass with the design as it stood before the kept tag write and the overflow
lines (*Texel cache protocol, Murphi model runs*, section 1). Neither model
covers those two, and neither has been run on them. The models name a line
by its set and tag alone. The level of a line is part of its tag code
(section 4.1), so the probe's tables and rules are the same at every level
and the models stand for lines of any level unchanged.

Table 10.1 gives the properties that are checked.

=============  ==============================================================
Property       Check
=============  ==============================================================
Ownership      A line is never allocated while a pixel between the compare
               and the hit decision holds its set and way, nor while its fill
               is outstanding. A fill lands only in a way that waits for it,
               with the stamp it was requested with.
Data           A pixel that passes the hit decision reads the texels of its
               own block, never swept texels or those of an earlier frame.
Order          Pixels pass the hit decision in input order, none lost or
               repeated. At most one fill is in flight for each line.
Progress       With no new input, fills answered and pix_ready high, a pixel
               leaves at least every 16 cycles (pipeline model). Every fill
               eventually lands (fill protocol model).
=============  ==============================================================

Writing the models fixed the points of table 10.2. The RTL implements them
all but point 12, which the kept tag write of section 4.4 replaces.

====  =========================================================================
No.   Decision
====  =========================================================================
1     The compare applies every tag write still in the queue, whatever its
      age, and every write that left the queue after the edge at which its
      own read was issued, whether it waits in the port B stage or pin
      registers or has been written. A word read from the macro takes the
      write in the port B stage, which the read did not see.
2     The held compare and the skid entry keep their tag words and apply each
      tag write to them as it leaves the queue for the port B stage.
3     No tag read is issued on port A while the hold register is set. The
      read issued in the lag cycle goes to the skid entry.
4     The store room test counts the record in the store write register.
5     A record read from the store is used for a texel read one edge later.
      The store is read only while the record buffer has a free entry after
      the head is taken from it.
6     The flag of a fill written to the address read at the same edge
      travels with every texel read. A read with the flag set is treated as
      a stamp mismatch.
7     When the stages past the hit decision cannot take the head, the head
      is replayed as on a mismatch. The texel read stages are never held.
8     The victim may be any free way, so the results hold for every
      replacement policy.
9     Once the eof pixel has issued its tag read, no tag read of the next
      frame is issued until the end-of-frame sweep ends. The sweep starts
      when every pixel has passed the hit decision and the tag write queue
      is empty, so no fill is outstanding.
10    A core reset clears the pixel sequence number, so the first epoch
      after it is 0. The reset sweep clears the vectors, so no epoch kept
      from before the reset is read.
11    The controller's fill channel may leave reset before or after the core.
      Until it does it takes no request and presents no response.
12    A tag write leaves the queue for the port B stage at every edge. A
      read set up while a write stands in the stage meets it at the macro,
      so a pixel that would read its set reads nothing and is held for one
      cycle.
====  =========================================================================

Seeded faults showed that the models find the faults of the design review.
A fill channel not reset by rst_n breaks the one-fill-per-line invariant,
queued tag writes that are not forwarded let a line be replaced while a
pixel needs it (R2), and an epoch window that includes the probed pixel
deadlocks (R1). The last fault needs three pixels in one epoch, so the
pipeline model uses epochs of three pixels. A read checked against the
write in the pin registers rather than the staged one, or checked only for
a pixel that moves on, lets the macro write a set that port A reads at the
same edge. A word read from the macro without the staged write, or a
compare that misses the registered epoch mark of the pixel that passed one
edge earlier, lets a line be replaced while a pixel needs it.

The models leave out a second set in the pipeline model (so a port B write
beside a port A read of another set is not checked), quads that span two or
four blocks (the four tag copies are one array), aliasing of a stale
epoch, the stages past the hit decision, and continuous raster input in the
progress check. The pipeline model keeps a popped tag write in the port B
stage and then in the pin registers for one cycle each, as the RTL did
before the kept write, but writes both sweeps at the edges of their counter. Its end-of-frame sweep
therefore starts only when the stage and the pin registers are empty, which
keeps the order of the RTL, and the RTL's reset sweep trails by edges that
no read can meet (section 4.11). Frame ends and core reset are checked in
separate runs, because together they did not finish within five minutes.

10.3 Sign-off and CI
--------------------

Sign-off is the installed signoff command, configured in
signoff/granby_dve.toml with the locked targets of
signoff/granby_dve.limits.toml. CI (make ci) runs the model test, the
lock, design, bench and mutant checks, the flow through global placement
with its constrained-endpoint check, the floorplan check and its bad-input
test, the early sign-off run on the placed database, and the scan shift
simulation through every chain with its broken-chain test. The Murphi
models (make model), the throughput model, the unit testbenches and the
full sign-off (make signoff) run outside CI. Clock tree, routing, timing
at both corners with parasitics, IR drop, electromigration, DRC and LVS
have not been run.
