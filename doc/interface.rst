==================================
granby-dve interface description
==================================

1 Ports
=======

Every data interface is valid/ready. A transfer takes place at a rising edge
of its clock where valid and ready are both high. A source holds its valid
high, with its data unchanged, until the transfer. Table 1.1 lists the ports.

=================  ====  =====  ======  ===============================================
Port               Dir   Width  Clock   Function
=================  ====  =====  ======  ===============================================
clk                in    1              core clock, 142 MHz
rst_n              in    1              core reset, active low, asynchronous assertion
hclk               in    1              fabric clock, 71 MHz, asynchronous to clk
hresetn            in    1      hclk    fabric reset, active low, released on hclk
rin_valid          in    1      clk     raster coordinate valid
rin_ready          out   1      clk     raster coordinate ready
rin_data           in    32     clk     raster coordinate (table 2.1)
fill_req_valid     out   1      clk     fill request valid
fill_req_ready     in    1      clk     fill request ready
fill_req_addr      out   20     clk     block coordinates {bv, bu}
fill_req_level     out   2      clk     level of the block, 0 to 3
fill_req_tag       out   10     clk     request tag {stamp, way, set}
fill_rsp_valid     in    1      clk     fill response valid
fill_rsp_ready     out   1      clk     fill response ready
fill_rsp_data      in    128    clk     four texels of the block (table 2.3)
fill_rsp_tag       in    10     clk     tag of the request answered
pix_valid          out   1      clk     output pixel valid
pix_ready          in    1      clk     output pixel ready
pix_data           out   40     clk     output pixel {key, Cr, Cb, Y}
hsel               in    1      hclk    AHB-Lite slave select
haddr              in    12     hclk    AHB-Lite address
htrans             in    2      hclk    AHB-Lite transfer type
hwrite             in    1      hclk    AHB-Lite write
hsize              in    3      hclk    AHB-Lite size
hburst             in    3      hclk    AHB-Lite burst (not used)
hprot              in    4      hclk    AHB-Lite protection (not used)
hmastlock          in    1      hclk    AHB-Lite lock (not used)
hwdata             in    32     hclk    AHB-Lite write data
hready             in    1      hclk    AHB-Lite ready in
hreadyout          out   1      hclk    AHB-Lite ready out
hresp              out   1      hclk    AHB-Lite response (1: ERROR)
hrdata             out   32     hclk    AHB-Lite read data
test_mode          in    1              1 in scan test, 0 in operation
scan_en            in    1              scan shift enable
scan_in            in    8      clk     scan chain inputs (chain 7 on hclk)
scan_out           out   8      clk     scan chain outputs (chain 7 on hclk)
=================  ====  =====  ======  ===============================================

2 Fields
========

Table 2.1 gives the fields of rin_data.

=======  ======  ===========================================================
Bits     Name    Meaning
=======  ======  ===========================================================
11:0     x       pixel column
23:12    y       line number within the frame
24       field   1 for the second field of an interlaced frame
25       sof     first coordinate of a frame or field
26       eof     last coordinate of a frame or field
27       sol     first coordinate of a line
28       eol     last coordinate of a line
31:29            reserved, ignored
=======  ======  ===========================================================

A frame or field runs from a coordinate with sof to one with eof, and a line
from one with sol to one with eol. x, y and the order of the coordinates are
otherwise free. Other flag sequences are not allowed.

Table 2.2 gives the fields of pix_data.

=======  ======  ===========================================================
Bits     Name    Meaning
=======  ======  ===========================================================
9:0      Y       luma
19:10    Cb      blue difference
29:20    Cr      red difference
39:30    key     key, 0 transparent to 1023 opaque
=======  ======  ===========================================================

A fill request names one aligned 2x2 texel block of level L by its block
coordinates bu = u >> 1 and bv = v >> 1 at that level. fill_req_level is L
and fill_req_addr is {bv[9:0], bu[9:0]}. The tag {stamp, way, set[7:0]} is
returned unchanged on the response. The response carries the four texels of
the block as in table 2.3. Each texel is {stamp, spare, Cr, Cb, Y} with Y in
bits 9:0, Cb in 19:10 and Cr in 29:20. The frame store's bits 31 and 30 are
ignored.

Level 0 is the source. Level L, for L = 1 to 3, is a copy of the source
decimated by 2^L in both directions, W_L = 4 * ceil(w4 / 2^L) texels wide
and H_L = 4 * ceil(h4 / 2^L) texels high, where w4 and h4 are the clamped
size fields of TEX_SIZE (specification, section 3.6). Its texel (u, v),
for any column u and row v that a request can name, is the rounded mean of
four texels of level L - 1, formed for each of Y, Cb and Cr alone:

* t = (a + b + c + d + 2) >> 2, where a, b, c and d are the channel's
  values at columns 2u and 2u + 1 and rows 2v and 2v + 1 of level L - 1;
* every column of level L - 1 is taken modulo W_(L-1), as longitude wraps;
* a row at H_(L-1) or beyond is read at row H_(L-1) - 1.

A mapping within the range of the specification, section 3.6, names only
columns below W_L. Other mappings can name columns up to 2^(11 - L) - 1,
and the modulo defines their texels too.

The mean is taken level by level, so a level-3 texel is formed from level
2 and not from the 64 source texels at once. The frame store and the
reference model must both form it this way to agree bit for bit.

Table 2.3 gives the texel order of fill_rsp_data.

==========  ====================
Bits        Texel
==========  ====================
31:0        (2 bu,     2 bv)
63:32       (2 bu + 1, 2 bv)
95:64       (2 bu,     2 bv + 1)
127:96      (2 bu + 1, 2 bv + 1)
==========  ====================

3 Registers
===========

The registers are 32 bits wide at word addresses of haddr. Only word
transfers (hsize = 2) are supported; any other size gets an ERROR response
and changes nothing. Reads of unmapped addresses return 0 with OKAY, and
writes to them or to read-only registers are ignored with OKAY.

The configuration registers are shadow registers in the fabric domain. They
carry no reset, so their value after power-up is undefined until written. A
write of 1 to COMMIT bit 0 requests a commit, which copies every shadow
register into the working configuration of the core at the next frame end,
or as soon as the pipeline is empty when no frame is open (specification,
section 6.3). From that write until the commit is complete, which STATUS
bit 0 shows, writes to shadow registers get an ERROR response and leave
them unchanged. An ERROR response takes two cycles, with hreadyout low in
the first.

Table 3.1 gives the register map.

=======  ===========  ====  ========================================  ===========
Address  Name         Acc   Fields                                    Reset
=======  ===========  ====  ========================================  ===========
0x000    ID           RO    32'h4456_0001                             4456_0001
0x004    CTRL         RW    [0] enable                                undefined
0x008    COMMIT       WO    [0] write 1 to request a commit, reads 0  0
0x00C    STATUS       RO    [0] commit pending                        0
0x010    FRAMES       RO    [15:0] frames completed                   0
0x014    FILLS        RO    [15:0] fill requests in the last frame    0
0x020    CENTER       RW    [11:0] cx, [27:16] cy                     undefined
0x024    INV_RADIUS   RW    [15:0] inv_radius                         undefined
0x028    KEY_GAIN     RW    [15:0] key_gain                           undefined
0x02C    LIGHT_XY     RW    [15:0] lx, [31:16] ly                     undefined
0x030    LIGHT_Z      RW    [15:0] lz, [23:16] ambient                undefined
0x040    M00          RW    [15:0] m00                                undefined
0x044    M01          RW    [15:0] m01                                undefined
0x048    M02          RW    [15:0] m02                                undefined
0x04C    M10          RW    [15:0] m10                                undefined
0x050    M11          RW    [15:0] m11                                undefined
0x054    M12          RW    [15:0] m12                                undefined
0x058    M20          RW    [15:0] m20                                undefined
0x05C    M21          RW    [15:0] m21                                undefined
0x060    M22          RW    [15:0] m22                                undefined
0x070    TEX_SIZE     RW    [9:0] width4, [25:16] height4             undefined
0x074    U_MAP        RW    [15:0] u_scale, [31:16] u_offset          undefined
0x078    V_MAP        RW    [15:0] v_scale, [31:16] v_offset          undefined
=======  ===========  ====  ========================================  ===========

Unused bits read as 0. The working configuration in the core resets to all
zeros, so after a core reset every pixel is background until a commit with
enable set.

FRAMES and FILLS are counted in the core and copied into the fabric at
every frame end. rst_n restarts the count at 0, and the registers keep their
last values until the next copy. hresetn clears the registers, and the next
copy shows the count that the core kept. A frame ends when the cache starts
its end-of-frame sweep, and FILLS holds exactly the fill request transfers
of that frame. FRAMES and FILLS count modulo 2^16.

4 Requests that meet
====================

4.1 Core ports
--------------

Table 4.1 gives the outcome, as seen at the ports, wherever two requests
can meet on one address, register or resource of the core domain. The
mechanism inside the texel cache is given in the specification, section 4.

=====================================================  =====================================================
Case                                                   Outcome at the ports
=====================================================  =====================================================
Tag read and tag write of one set at one edge          Never reaches the macro, because the write or the
                                                       read waits. Not visible.
Texel read and fill write of one data word at one      The fill is written and the pixel is read again. It
edge                                                   leaves in order with the filled texels, some cycles
                                                       later.
Two or more pixels missing on one block of one         Exactly one fill request. Every pixel leaves in
level                                                  order with that block's texels.
Pixels missing on one block at two levels              Two fill requests with the same fill_req_addr and
                                                       different fill_req_level, outstanding together,
                                                       each answered under its own tag and both counted
                                                       in FILLS. The controller must not merge them.
Fills returned out of order                            Each is written where its tag says. Pixels leave
                                                       in input order.
Fill requests whose tags differ in the stamp alone     Both can be outstanding together, one for a way
                                                       and one for an overflow line that borrows its
                                                       code. Each is answered under its own tag.
A third line of one set while both ways hold lines     The line is held in one of four overflow lines
that pixels in flight still need                       when one is free and its set has a way to lend
                                                       (specification, section 4.12). Otherwise the pixel
                                                       waits at the compare until a way or an overflow
                                                       line is free, and rin_ready falls meanwhile. No
                                                       pixel is lost.
Fill requests not taken (fill_req_ready low)           fill_req_valid stays high with addr, level and tag
                                                       stable. When the request queue is full, rin_ready
                                                       falls.
pix_ready low                                          pix_valid stays high with pix_data stable. The
                                                       pipeline fills and rin_ready falls.
Coordinates offered while rin_ready falls              Every coordinate transferred while rin_ready was
                                                       high is kept. Up to three wait in the input queue.
Commit pending at the eof coordinate                   eof is taken. The next sof waits in the input queue
                                                       or at the port until the copy, and rin_ready falls
                                                       within two cycles.
Back-to-back eof and sof with no commit pending        Both are taken, and each frame is counted. sof waits
                                                       at the cache until the frame has drained and the
                                                       256-cycle end-of-frame sweep has ended. rin_ready
                                                       falls a few cycles after the eof pixel reaches the
                                                       cache, when the input queue is full.
Fill response during the reset sweep                   fill_rsp_ready is 0. No response is taken.
Fill request at the end of a frame                     Counted in FILLS of its own frame, because the frame
                                                       ends when its last pixel has passed the cache.
=====================================================  =====================================================

The order in which fills return is free. The frame store must return each
request's tag unchanged, exactly once, and must never return a tag for
which no request is outstanding.

4.2 Fabric ports and handshakes
-------------------------------

Table 4.2 gives the outcome wherever two requests meet on one register or
handshake, or a transfer meets a reset.

=====================================================  =====================================================
Case                                                   Outcome
=====================================================  =====================================================
Shadow write while a commit is pending                 ERROR, register unchanged.
Shadow write whose address phase overlaps the data     ERROR, register unchanged.
phase of the COMMIT write
COMMIT write while a commit is pending                 OKAY, no second request.
COMMIT write while a frame runs                        The copy follows the eof coordinate, the drain and
                                                       the end-of-frame sweep.
COMMIT write between frames                            The copy follows the drain of the pipeline. A frame
                                                       whose sof is transferred four or more clk periods
                                                       after the COMMIT write completes takes the new
                                                       configuration, and a frame with six or more
                                                       coordinates transferred before then keeps the old
                                                       one. Between these, a frame takes either, for all
                                                       its pixels.
Commit while the cache sweeps                          The copy waits until the sweep ends.
Read in the cycle after a write to the same register   Returns the value written.
STATUS read in the cycle after the COMMIT write        Bit 0 reads 1.
Transfer of a size other than a word                   ERROR, nothing changes.
AHB access while rst_n is low                          Completes as in operation. FRAMES and FILLS read
                                                       their last copied values. A commit stays pending
                                                       until the core is out of reset and the reset sweep
                                                       has ended, and is then taken.
AHB transfer while hresetn is low                      Not accepted. hreadyout is 1 and hresp OKAY.
First transfer after hresetn rises                     Accepted.
rst_n while a commit is pending                        The working configuration becomes zero, then the
                                                       commit is taken after the reset sweep.
hresetn while a commit is pending                      Dropped, unless the core copies by the fourth clk
                                                       edge after the assertion. Either way the working
                                                       configuration is one complete set.
Frame end during a status transfer                     The next transfer carries the latest values. FRAMES
                                                       can advance by more than one.
rst_n during a status transfer                         The fabric captures the held value, which does not
                                                       change, or keeps its previous one. Counting
                                                       restarts at 0.
hresetn during a status transfer                       FRAMES and FILLS read 0 until the next transfer.
=====================================================  =====================================================

5 Ports during resets
=====================

Table 5.1 gives every output while each reset is asserted. Inputs of a
domain in reset are ignored. The minimum length of each reset is given in
the specification, section 6.7.

=================================  ===========================================  ==========================
Port                               rst_n low                                    hresetn low
=================================  ===========================================  ==========================
rin_ready                          0, and 0 until the reset sweep ends          as in operation
pix_valid                          0                                            as in operation
pix_data                           last value                                   as in operation
fill_req_valid                     0                                            as in operation
fill_req_addr, fill_req_level      last value                                   as in operation
fill_req_tag                       last value                                   as in operation
fill_rsp_ready                     0, and 0 until the reset sweep ends          as in operation
hreadyout                          as in operation                              1
hresp                              as in operation                              0 (OKAY)
hrdata                             as in operation                              last value
scan_out                           last flop of each chain, no function         as for rst_n
                                   while test_mode is 0
=================================  ===========================================  ==========================

No port accepts a transfer while the logic behind it is in reset. rin_ready
and fill_rsp_ready rise only after the reset sweep of the cache
(specification, section 6.5), and the first coordinate is accepted at the
first edge at which rin_ready is 1.
