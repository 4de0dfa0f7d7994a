==================================
granby-dve integration notes
==================================

1 Placement in the chip
=======================

granby-dve is one of the two identical channels of the effects ASIC. Its
outline is an L, whose missing upper-right quarter, the notch, holds the
frame-store controller. The fill ports sit on the two inner edges of the
notch, the raster input, the AHB-Lite slave, the clocks, the resets and the
scan inputs on the left edge, and the pixel output and the scan outputs on
the bottom edge. The block uses Metal1 to Metal5 for signals and Metal5 and
TopMetal1 for its grid. Nothing of the block enters the notch.

The outline is fixed by the frozen core box of the specification, section
7.6, and the core edges sit 4.80 um (x) and 7.56 um (y) inside the die. The
notch corner is the centre of the core box. Table 1.1 gives the outline of
run E26, the routed layout on the frozen outline from which the hand-off
views were built. The die size and the notch corner of the final layout are
written into the header of the pin order file and into the LEF abstract
when they are generated (section 9).

==========================  ===========================
Quantity                    Run E26
==========================  ===========================
Core box                    2356.80 x 2948.40 um
Die box                     2366.40 x 2963.52 um
Die area                    7,012,874 um2
Area of the L               5,259,655 um2
Notch corner (die)          (1183.20, 1481.76) um
==========================  ===========================

2 Pins
======

The pins are placed by the flow's pin stage. Signal pins are on Metal3 on
vertical edges and on Metal4 on horizontal edges, 0.2 um wide and 0.8 um
deep. The clk and hclk pins are 0.4 um wide and 1.6 um deep, the width of
the clock trunk rule. Every bus runs from bit 0 upward, which is upward on
a vertical edge and rightward on a horizontal one. Table 2.1 gives the
order by edge and the pin count of run E26, 366 signal pins in all. The
coordinates of every pin are those of the LEF abstract.

=======================  ======================================================  ====  ======  ===============
Edge                     Pins in order                                           Pins  Layer   Pitch
=======================  ======================================================  ====  ======  ===============
left, upward             clk (at the height of the notch corner), then rst_n,    142   Metal3  4.2 um
                         test_mode, scan_en, scan_in, then rin_valid,
                         rin_ready, rin_data, then hclk, hresetn, hsel, haddr,
                         htrans, hwrite, hsize, hburst, hprot, hmastlock,
                         hready, hwdata, hreadyout, hresp, hrdata
notch, vertical edge,    fill_req_valid, fill_req_ready, fill_req_addr,          34    Metal3  3.36 um
upward                   fill_req_tag, fill_req_level
notch, horizontal edge,  fill_rsp_valid, fill_rsp_ready, fill_rsp_tag,           140   Metal4  3.84 to 4.32 um
rightward                fill_rsp_data
bottom, rightward        pix_valid, pix_ready, pix_data, scan_out                50    Metal4  4.32 um
=======================  ======================================================  ====  ======  ===============

The fill request pins stand at the height of the channel of the lower tag
pair, where the probe and its request registers sit. fill_req_level comes last, above
fill_req_tag[9]. The request group stays centred on the channel, so its
two pins lengthen the group by 6.72 um and move the 32 pins before them
3.36 um down. The fill response pins are centred on the horizontal edge of
the notch. Their pitch alternates between 3.84 and 4.32 um because each
pin is snapped to a Metal4 track.

The pin order file for the frame-store controller (fill_pin_order.txt of
the hand-off, committed in doc/) lists the request and response pins in
their order along each notch edge, each with its direction, layer,
centre in die coordinates and offset from the notch corner, and the clk
and rst_n pins that the fill channel shares. It is generated from the final
database by scripts/pin_order.tcl (make pin-order). The same script fails
when a fill pin is off its edge, on another layer or out of the bit order
above, and make signoff fails when the committed file differs from the
layout (make pin-order-check). The committed file was written from run
E34 and lists 34 request pins (from 778.68 to 889.56 um above the notch
corner) and 140 response pins (from 287.04 to 887.04 um right of it).

3 Supply taps
=============

The chip's TopMetal2 straps feed the block through twelve taps, three for
each net on the top edge (over UL) and three for each net on the bottom
edge. Each tap lands on a 10 x 10 um TopMetal1 pad, which is a supply pin
of the block, with an array of TopVia1 cuts under it. The arrays are sized
for 37 mA at the top edge and 55 mA (VDD) or 83 mA (VSS) on the bottom
edge at 60% of the TopVia1 limit (specification, section 8.2). Table 3.1
gives the pad centres in die coordinates, the cuts under each pad and the
current through each tap at 1.25 times peak power on run E26, from the
project's EM script (make reports, *Supply grid drop and EM report*). The
middle bottom VDD tap carries the most, 49.39 mA, at 53.5% of its cuts'
limit.

=====  ======  =========  =========  =====  ===================
Net    Edge    x (um)     y (um)     Cuts   Current (mA), E26
=====  ======  =========  =========  =====  ===================
VDD    top     224.80     2951.24    44     26.35
VSS    top     274.80     2945.57    44     27.63
VDD    top     624.80     2951.24    44     26.31
VSS    top     674.80     2945.57    44     26.51
VDD    top     1024.80    2951.24    44     25.35
VSS    top     1074.80    2945.57    44     24.75
VDD    bottom  424.80     12.29      66     44.26
VSS    bottom  474.80     17.95      99     45.13
VDD    bottom  1224.80    12.29      66     49.39
VSS    bottom  1274.80    17.95      99     48.75
VDD    bottom  1924.80    12.29      66     42.44
VSS    bottom  1974.80    17.95      99     41.36
=====  ======  =========  =========  =====  ===================

The chip must land a TopVia2 array of its own strap on each pad. The block
has no other supply pin, and no supply enters it elsewhere.

4 Clocks
========

Table 4.1 lists the clocks. The two clocks are asynchronous, and every
path between them ends at a two-stage synchronizer or at data that a
handshake holds stable. The insertion delays are the latest ones of the
timing models of run E26, from the clock pin to the registers, as the
project's hand-off check reads them.

=======  ==================  ===========  =================  ========================  ========================
Clock    Functional period   Shift        Setup / hold       Insertion, slow (E26)     Insertion, fast (E26)
                                          uncertainty
=======  ==================  ===========  =================  ========================  ========================
clk      7.042 ns (142 MHz)  40 ns        0.212 / 0.05 ns    2.480 ns                  1.193 ns
hclk     14.084 ns (71 MHz)  40 ns        0.423 / 0.05 ns    0.639 ns                  0.291 ns
=======  ==================  ===========  =================  ========================  ========================

The models of E26 were written on each corner's extraction at its RC scale
(section 9.1). The project's clock tree check, on the same extraction,
puts the latest clk register at 2.729 ns slow and 1.296 ns fast and the
latest hclk register at 0.813 and 0.344 ns, within the specification's
3.0 ns; sign-off's latest clk port register is at 2.488 ns slow.

The chip's clock tree is balanced to the mean clock arrival at the port
registers of the block, and the port budgets of section 8 count from that
arrival. The timing models give the insertion delay as clock tree path
arcs of clk and hclk, which a chip clock tree builder reads for the
block's clock pins, and their setup, hold and clock-to-output arcs include
it.

5 Resets
========

5.1 Core reset and the fill channel
-----------------------------------

The frame-store controller's fill channel must be reset by rst_n, the
reset of the core. A core reset makes the cache forget its outstanding
fills and start its stamps again, so a response to a request made before
the reset would carry a tag that a new request can reuse, and its block
would be written into the wrong line. The channel may leave reset before or
after the core. Until it leaves reset it must take no request and present
no response. fill_rsp_ready stays 0 until the cache's reset sweep ends.

rst_n is asserted asynchronously and released through a two-stage
synchronizer on clk inside the block. Its path to that synchronizer is
bounded to one clk period and has no hold check.

rin_ready, pix_valid, fill_req_valid and fill_rsp_ready fall
asynchronously when rst_n is asserted, at any point of the clk cycle. The
raster source, the pixel sink and the fill channel must therefore be reset
by the same rst_n, or must take that fall as asynchronous. The timing
models carry no arc from rst_n to these outputs.

5.2 Fabric reset
----------------

hresetn may be asserted whenever the fabric requires, but it must be
released synchronously to hclk, as AHB-Lite prescribes. The fabric
registers use it without a synchronizer, so that the first transfer after
the release is accepted. Its release is therefore timed as recovery and
removal at every fabric register, with an input delay on hclk of 0 ns
(minimum) and 7.0 ns (maximum), the same budget as the other AHB-Lite
inputs.

hresetn also qualifies every AHB-Lite transfer, so that no register loads
from the bus while the fabric is in reset. hrdata has no reset and keeps its
value through the reset only where hresetn falls within the same input
budget. An assertion inside the setup window of the edge that ends a read's
address phase can leave hrdata with part of that read's data.

5.3 Minimum lengths
-------------------

Each reset must stay asserted until the other domain has seen the reset
value of every handshake signal that it drives (specification, section
6.7). Table 5.1 gives the minimum lengths.

=======  ==============================  ================================================
Reset    Minimum                         Must clear
=======  ==============================  ================================================
rst_n    4 hclk periods (56.4 ns)        status_request seen low by the fabric, and
                                         status_acknowledge low
hresetn  3 hclk periods (42.3 ns)        commit_request seen low by the core, and
                                         commit_acknowledge low
=======  ==============================  ================================================

6 Scan
======

The flow swaps every flop for its scan twin and stitches eight chains by
location after placement. Seven chains run on clk and one on hclk, so no
chain crosses a clock domain, and no chain ends on the first stage of a
synchronizer. The chains are shifted at 25 MHz (40 ns on both clocks) with
test_mode and scan_en at 1. test_mode holds both asynchronous resets
inactive, and scan_en makes the clock gates pass the clock and holds the
memory enables low. In operation both are 0 and must stay static. Table 6.1 gives the scan
ports and the chain lengths of run E26, 10,719 flops in all.

=========  ==========  =======  ===========  ==================
Chain      scan_in     Clock    Flops (E26)  scan_out
=========  ==========  =======  ===========  ==================
0 to 6     [0] to [6]  clk      1,470 or     [0] to [6]
                                1,471 each
7          [7]         hclk     425          [7]
=========  ==========  =======  ===========  ==================

The order of the flops in each chain, from scan_in to scan_out, is the
chain file of the hand-off (section 9), which the flow writes with the
chains. The project's scan shift simulation shifts 256 bits through every
chain of E26's final netlist and measures each length as in table 6.1.
scan_out carries the last flop of each chain and has no function while
test_mode is 0. The scan ports have a quarter of their clock's period
in both modes (table 8.1). The BIST ports of the fourteen SRAM macros are
tied inactive inside the block, so the macros have no test access from the
chip. Only the func and shift modes are constrained. Capture at speed is
not timed.

7 Fill protocol
===============

7.1 Requests and responses
--------------------------

Both directions are valid/ready on clk (interface description, section 1).
A request names one aligned 2x2 texel block of one level (fill_req_level)
and carries a 10-bit tag {stamp, way, set}, and the response returns that
tag unchanged with the block's four texels. The frame store may return
responses in any order, must return each request's tag exactly once, and
must never return a tag for which no request is outstanding. At most one
fill is outstanding for a way, and the request queue of the block holds
eight requests.

The block places no bound on the latency of a response. Its throughput was
modelled and measured with the frame store taking one request per cycle and
returning each response 32 to 128 clk cycles after its request, at most one
response per cycle (*Texel cache throughput and victim protection*, sections
2, 12 and 13). Even with that frame store the 0.92 pixel per clock of the
specification is not yet met on every line (specification, section 1). The
frame store does not set those rates, because it takes a request in every
cycle, and in the throughput model the fill request queue never stalls a
pixel on that content. A longer latency lowers the rate further.

7.2 Levels of the source
------------------------

The engine reads each pixel from one of four levels of its source,
chosen from the texel step along the raster line (specification, section
3.6). The frame-store controller must hold levels 1 to 3 of every source
beside the source itself, formed exactly as the interface description
gives (section 2), and must answer a request of any level with the same
latency and ordering rules as one of level 0. The three levels need a third
more memory than the source (1/4 + 1/16 + 1/64 of it), and for live video
they are formed anew for every frame before its first request.

A level rises wherever the step along a line exceeds 0.5 texel per pixel
of that level, up to level 3, so the engine reduces the source itself up
to a step of 4 source texels per pixel along a line. Beyond that, which for
one turn of longitude over 2048 texels is a centre line on a sphere of
radius below 82 pixels, the controller must supply a decimated source in
place of the frame. Near a pole the step along a latitude circle passes 4
on any sphere, and the few pixels there read level 3 at more than half a
texel per pixel.

The rule of the frozen cache, a reduced source wherever the centre-line
step exceeds 0.59 texels per pixel (*Texel cache throughput and victim
protection*, table 7.2), was derived without levels. The centre-line sweep
of section 7 of that record has not been recorded with levels, so the rule
stays in force until it has.

The rule bounds the step but does not give the rate. Every frame measured
in section 12 of that record lies within it. On the RTL of section 13.4 of
that record, 39 of their 14,052 lines run below 0.92 pixel per clock, on
the workload sphere down to 0.90 and on the sideways frame of radius 1100
down to 0.87, and spheres of radius 540 at a step of 0.57 meet it on every
line. The rate of 0.92 can therefore be relied on only for content that has
been measured to reach it.

8 Constraints at the boundary
=============================

8.1 Port timing
---------------

Every budget counts from the mean clock arrival at the port registers,
which the chip's clock tree is balanced to, and each port register is
placed at its pins. Clock insertion therefore cancels at the ports and
only its 5% derate remains. Table 8.1 gives the budgets in functional mode.
Every minimum delay is 0 ns.

==========================================  =======  ===========  ============
Ports                                       Clock    Input max    Output max
==========================================  =======  ===========  ============
rin_valid, rin_data, rin_ready              clk      3.5 ns       3.5 ns
fill_req_*, fill_rsp_*                      clk      2.5 ns       2.5 ns
pix_valid, pix_data, pix_ready              clk      3.2 ns       3.2 ns
hsel, haddr, htrans, hwrite, hsize,         hclk     7.0 ns       7.0 ns
hburst, hprot, hmastlock, hwdata, hready,
hreadyout, hresp, hrdata
hresetn                                     hclk     7.0 ns
scan_in[6:0], scan_out[6:0]                 clk      1/4 period   1/4 period
scan_in[7], scan_out[7]                     hclk     1/4 period   1/4 period
==========================================  =======  ===========  ============

The budgets assume that every input, the clocks included, is driven by
sg13g2_buf_4 and that every output carries 10 fF, about one port register
input of the neighbouring block and a short wire. rst_n is asynchronous,
and test_mode and scan_en are static in each mode. The inputs that the
block ignores (rin_data[31:29], bits 31 and 30 of each texel of
fill_rsp_data, haddr[1:0], htrans[0], hburst, hprot and hmastlock) and
test_mode and scan_en, which the func constraints hold at 0, have no
timing arc in the models.

8.2 Physical
------------

The chip may route TopMetal2 anywhere over the L. Metal1 to TopMetal1
carry the obstructions of the block's own shapes, merged by the abstract
writer (on TopMetal1 they cover nearly all of the L but the tap pads), and every
routing layer is obstructed over the notch. The overlap outline of the abstract is
the L, so that the frame-store controller can be placed in the notch.
Because the notch is obstructed, the fill port connects by abutment: each
pin of the controller must meet its fill pin at the notch edge, on the
same layer and at the same coordinate. A chip flow that wires the fill
port inside the notch needs the notch obstructions taken out of its copy
of the abstract.

Each signal pin of the abstract carries the gate area behind it and the
diffusion area of its driver and antenna diodes inside the block. The
block's own wire from a pin to its port buffer is not counted there, so a
chip-level antenna check must allow for it.

9 Hand-off views
================

9.1 Files
---------

make handoff builds every view from the final database of the flow into
build/handoff, with a SHA-256 list of the files, and make signoff runs it.
Table 9.1 gives the files. make handoff-commit copies the abstract and the
timing models into views/, which holds those of run E34. The committed
pin order was written from run E34.

==========================  ================================================================
File                        Content
==========================  ================================================================
granby_dve.gds              the flow's final GDS, unchanged
granby_dve.lef              LEF abstract (section 8.2), OpenROAD's write_abstract_lef with
                            the overlap outline, the notch obstructions, the tap pads cut out
                            of the TopMetal1 obstructions and the antenna areas added
granby_dve_slow.lib,        timing models in func mode, written by OpenROAD's
granby_dve_fast.lib         write_timing_model, each in a session with only its corner loaded
granby_dve.v                scan-inserted netlist with the antenna diodes and without the
                            fill cells, for timing with the parasitics and for LVS
granby_dve_logic.v          the flow's final netlist, without fill cells and antenna diodes,
                            for simulation
granby_dve_slow.spef,       the flow's final extraction with its capacitance unit scaled to
granby_dve_fast.spef        the corner (1.12 at slow, 0.88 at fast)
granby_dve_func.sdc,        constraints of each mode as OpenSTA resolved them, with every
granby_dve_shift.sdc        value and reference pin written out
granby_dve_scan_chains.txt  the flops of each chain from scan_in to scan_out
fill_pin_order.txt          the fill pin order (section 2)
==========================  ================================================================

The kit's extraction rules are nominal only. Each corner's SPEF is
therefore the final extraction with its capacitance unit scaled to the
corner, as the flow and sign-off time that corner, and each timing model is
written in a session that loads only its own corner and that corner's SPEF.
With both corners loaded, the model generator gave the fast model the slow
corner's clock-to-output. The views of run E26 are built on the scaled
extraction, and their slow func setup reads sign-off's -0.077 ns. The models
are written from the func constraints without the driving cell on clk and
hclk, because the model generator counts that cell into every arc from the
clock. They contain no supply pins, as the kit's Liberty does not. The
written SDC files carry no comments. The reasons for their
exceptions stand in the constraints of the repository. Their budgets name
a register clock pin of the flat netlist as reference, so they serve the
block's netlist and not a chip timed with the models.

9.2 Checks
----------

make handoff-check reads every view back, and make handoff-check-bad
feeds it a damaged copy of each view, which must fail. Table 9.2 gives what
each view was checked against, with the figures of run E26.

==============  ==============================================  ==================================================
View            Checked against                                 Result on run E26
==============  ==============================================  ==================================================
GDS             the flow's final GDS, byte for byte             equal
LEF             the final database, read back in OpenROAD:      2366.40 x 2963.52 um, 368 pins (366 signal pins
                size, every port's direction and shapes,        and 12 tap pads) equal to the ports, 12 of 12 tap
                pads at the grid stage's tap points, notch      points, notch obstructed on 7 layers, overlap
                on every routing layer, overlap outline,        5,259,655 um2 (the L), no TopMetal2 obstruction
                no TopMetal2 outside the notch, no              outside the notch, no pad covered
                obstruction over a pad
Liberty         OpenSTA's reading of each model, the arcs of    246 inputs and 118 outputs, 222 setup and 221
                every port, and slow against fast               hold arcs (rst_n has no hold), clock-to-output on
                                                                every output, 2.481 to 4.929 ns slow and 1.025
                                                                to 2.254 ns fast, every fast arc below its slow
                                                                one
SDC             the netlist with both SPEF files, against the   func slow setup -0.077 ns (TNS -0.09 ns) and
                layout timed with constraints/ in the same      hold 0.073 ns, fast setup 2.380 ns and hold
                session and, for func, the finish stage's       0.043 ns, equal to the layout's and to the
                routed timing                                   finish stage's; shift slow setup 25.988 ns and
                                                                hold 0.111 ns, fast 27.847 and 0.050 ns, equal
                                                                to the layout's
Logic netlist,  the flow's files, byte for byte                 equal
chain file
SPEF            the final extraction scaled to the corner by    equal
                the same script, byte for byte
Pin order       the committed copy, line for line               equal
==============  ==============================================  ==================================================

The port budgets take their reference pins from the clock arrivals when
the constraints are read. The finish and ECO stages read the constraints
again after the parasitics, so E26's finish stage and the hand-off
sessions agree (E20's had differed at fast setup, 2.286 against 2.343 ns).

The following were not checked. The LEF has not been through a chip-level
placement, pin access or antenna run. The models have not been compared
with flat timing of a chip, and their constraints do not vary with the slew
of the clock input, because the generator writes them as scalars. The
scan-inserted netlist is checked only by being linked and timed in the SDC
check. The SPEF was compared only with the flow's own extraction, not with
sign-off's. The GDS is not run through DRC and LVS by this target,
because sign-off's drc and lvs checks judge the same file, and both passed
on E22 and on E26.

10 Known misses
===============

The views in views/ are those of run E34, which takes F34's route of the
present RTL through the antenna stage, the ECO round and the finish stage.
E34 meets setup, hold, the electrical limits, DRC, LVS, clock slew, port
skew, drop and EM (*Supply grid drop and EM report*), and sign-off's
antenna check. It misses the items of table 10.1, each standing in the
sign-off pending list or among the open items of the README. The final
layout must close them before the views are handed off as signed off.

==============================  ==========================================================
Item                            Figure on run E34
==============================  ==========================================================
Clock skew                      clk 1.148 ns slow, 0.882 ns typical and 0.703 ns fast
                                against 0.6 ns (project's clock tree check)
Antenna, derived check of the   two hold buffers at 202.88 (Metal2) and 202.06 (Metal3)
stream                          against 200; no gate inside a macro
Line rate                       the RTL's own miss (specification, section 1)
==============================  ==========================================================
