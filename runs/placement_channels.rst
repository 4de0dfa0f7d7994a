=========================================
Timing-driven placement and the channels
=========================================

1 Runs
======

These runs start from the floorplan of run P13 and change the placement
and tree stages. P14, tree T9, global route G3 and detailed route R4 form
one chain in build/flow_p14 on the synthesized netlist of P13. Runs P15a
to P15d tried a placement fence on the same netlist. Chain R5 (placement
P16, tree T10, global route G4, build/flow_r5) takes the register-keeping
synthesis (*Register partners of the RTL check*) in the P13 box, and P17,
T11 and G5 (build/flow_p16) try the channel eviction on that netlist.
Stages ran with four threads, and the detailed router with eight.

2 Placed timing of P13
======================

The worst path of P13 (-2.27 ns) held 55 rebuffer cells in a row, 6.3 ns
of buffer delay on a side path of the cache probe:

::

    0.356    0.356 ^ u_cache.u_probe.compare_view[19]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
    0.211    0.963 v rebuffer23923/X (sg13g2_buf_2)
    ...      (53 more rebuffer cells, 0.11 to 0.13 ns each)
    0.111    7.386 v rebuffer19597/X (sg13g2_buf_2)
   -2.270   slack (VIOLATED)

Taking out the 387 inner links of such chains alone moved P13 from -2.27
to -1.65 ns. With every rebuffer cell taken out it read -4.88 ns, on paths
whose gates drove up to 0.28 pF: the probe's registers lay from x 400 to
2,000 um and y 600 to 2,600 um, so its paths crossed the die. The reset
recovery paths ran through seven buf_2 fanout buffers in a row, each
driving up to 0.33 pF.

3 Placement P14
===============

P14 takes four changes:

* global placement is timing-driven,
* the fanout repair builds its trees from buf_4 up,
* every port gets a buf_4 (the first try picked a delay cell, so the cell
  is named),
* each of the four rounds of setup repair ends by removing the inner links
  of rebuffer chains.

==========================  ===========  ===========
Figure                      P13          P14
==========================  ===========  ===========
WNS before setup repair     -9.70 ns     -1.52 ns
Placed WNS                  -2.27 ns     0.00 ns
Placed TNS                  -118 ns      0 ns
Design area                 2.759 mm2    2.753 mm2
Utilization of the L        50.6%        50.4%
==========================  ===========  ===========

The worst placed slack is +0.01 ns, on the filter's colour path. The
floorplan check passes on P14.

4 Clock tree T9
===============

The trunk rule now covers Metal3 to Metal5, the clock's routing layers, so
that the router reaches the buffers' Metal1 pins at the default width, and
the clk and hclk pins are 0.4 um wide and 1.6 um deep, the rule's width.
On R3f the rule on every layer had left four trunk nets open at Metal1
pins, and the 0.2 um clock pins open at the ports.

T9 on P14 repaired setup to -0.56 ns (TNS -1.89 ns) and hold to 0.068 ns
slow and 0.049 ns fast. The clock tree check with placement parasitics:

::

    clock insertion clk  func  slow  2.684 ns limit 3.000 PASS
    clock skew      clk  func  slow  0.460 ns limit 0.600 PASS
    clock skew      clk  func  typ   0.481 ns limit 0.600 PASS
    clock reg slew  clk  func  typ   0.205 ns limit 0.150, 1 of 8355 register pins over FAIL

The one register over the slew limit is u_cache.u_texel_read.data_pin[42].

5 Global route G3 and the channel detours
=========================================

G3 routed T9 without overflow. On global-route parasitics it read -5.34 ns
(TNS -853 ns), and repair left -3.03 ns (TNS -151 ns), against -5.02 ns and
-441 ns for G1. Slow and fast hold end at 0.064 and 0.046 ns.

The remaining paths cross between the channels of the tag and store
column. The RM_IHPSG13_2P_256x32_c2_bm_bist abstract obstructs Metal1 to
Metal3 over the whole macro and Metal4 in stripes, and every gap between
the Metal4 stripes holds a supply pin (48 gaps, all with VDD!, VDDARRAY! or
VSS!). The global router also merges a macro's obstructions on each layer
into one box. No signal route crosses a macro, so a net from a channel to
anything outside it leaves by a channel end, up to 360 um each way. The
placer sees straight distances and puts the probe's logic into whichever
channel is nearest. The worst path of G3 goes from the tag2/tag3 channel
to the tag0/tag1 channel and back:

::

    _061591_     sg13g2_inv_1      696.0  2124.4   (tag2/tag3 channel)
    _063492_     sg13g2_xor2_1     765.6  2169.7   1.656 ns
    place31749   sg13g2_buf_8      771.8  1731.2   (tag0/tag1 channel)
    _118814_     sg13g2_nand2_2    738.2  1693.4   0.755 ns
    place29756   sg13g2_buf_8      729.1  2090.3   (tag2/tag3 channel)
    u_cache.u_probe.u_tag0.u_macro/B_WEN           -3.029 ns

6 Channel fence
===============

A fence was tried that holds the cells sharing a signal net with a column
macro (about 1,900) in the three column channels and every other cell out
of them, so that the probe's logic gathers outside the column. None of the
tries placed:

=====  ============================================  ==============================
Run    Fence                                         Result
=====  ============================================  ==============================
P15a   region with its cells, in the timing-driven   no effect: the placer reads a
       pass                                          region only through a group
P15b   region with a group, in the timing-driven     stopped in the placer's
       pass                                          buffering: RSZ-2008, wire step
                                                     options empty
P15c   region with a group, in a second pass with    skipped: every cell already
       -incremental                                  placed (GPL-0156)
P15d   region with a group, in a second pass with    diverged: GPL-0305
       -skip_initial_place
=====  ============================================  ==============================

The placer also takes the bounding box of the region's boxes (669,000 um2
for 253,000 um2 of channels). The fence is not in the flow.

7 Synthesis that keeps every register, and the channel eviction
================================================================

The synthesis that keeps every RTL register apart gives 87,194 cells
against 84,058. Its box would grow to 2440.32 x 3054.24 um, so the flow now
sets the P13 box as a fixed core box, and P16 fills 51.6% of the L. P16
placed at WNS 0.00 ns and TNS 0, its tree T10 at -0.22 ns and -3.13 ns, and
its global route G4 read -6.03 ns (TNS -1,416 ns) and -3.69 ns (TNS -555
ns) after repair. The detailed route R5 of G4 went from 75,944 violations
to 208 in 13 passes and then stalled in its fifteenth pass for over half an
hour, sharing the machine with R4's finish and sign-off runs; it was
stopped. Its worst path runs from the probe coordinates into the
B_MEN pin of u_cache.u_probe.u_tag0.u_macro, launched at 3.73 ns of clock
latency against 2.65 ns at the macro.

The eviction takes the fence's idea without a region. After the
timing-driven pass, the cells that share a signal net with a column macro
stay in their channels, fixed; every other cell in a channel (4,760 in
P17) is unplaced, the channels are blocked, and an incremental pass of the
placer places them again. On the same netlist:

=================================  ===========  ===========
Figure                             P16 to G4    P17 to G5
=================================  ===========  ===========
Placed WNS, TNS                    0.00, 0      -1.48, -52
Tree WNS, TNS                      -0.22, -3.1  -2.02, -73
Global route demand                977,575      903,724
Global route WNS, repaired         -3.69 ns     -3.69 ns
Global route TNS, repaired         -555 ns      -316 ns
Fast hold at global route          -0.116 ns    -0.281 ns
=================================  ===========  ===========

The global route uses 7.6% less wire and the TNS falls by 43%, while the
worst path stays and placement-level timing, which cannot see the
detours, reads worse. Because the placed WNS then misses the placement
target of -0.35 ns, the eviction is not in the flow until a routed
comparison decides it.

8 Detailed route R4 and the ECO stage
=====================================

R4 routed G3 with eight threads in 1 h 01 min of routing (1 h 04 min for
the stage). The router's passes left:

::

    pass  0: 60978   pass  1: 38613   pass  2: 36542   pass  3: 2549
    pass  4:   915   pass  8:   212   pass 12:    18   pass 21:     0

The ECO stage was tried again on R4. Its earlier stop, DRT-1010 on
non-orthogonal wires, was traced first. Before the router starts, the
database holds no diagonal segment at any step of the stage (repair,
legalization, incremental global route), and no cell is only flipped by
legalization. It does hold 3,744 nets (R3) and 3,754 nets (R4) whose wire
turns into a point that carries an extension, against none on the routed
database as read. The router's reader ends a path at a turn only when the
next point carries no extension, so it joins the two segments into one
diagonal. With the wires of those nets destroyed as well, the router ran
without DRT-1010 but began from 1,094,155 violations after its first pass
and was stopped. The ECO stage stays outside the make chain, and hold and
slew are not repaired on the routed layout.

9 Finish and sign-off of R4
===========================

The finish stage ran two antenna rounds (122 nets, then 6, then 1 left),
and its routed timing with the flow's extraction read -5.22 ns (TNS -307.5
ns) and a slow hold of -0.45 ns. Its first two tries stopped in the clock
port stub: with the 1.6 um pins the router ends its port wire inside the
pin, and after the antenna rounds hclk kept only a Metal3 jog 0.6 um from
its pin, with no via at the pin's height. The stub script now counts any
wire or via of the net that meets the pin, and otherwise stubs to the
nearest via or wire at the pin's height, at the net's rule width; that
version came after R4, whose hclk stayed open and whose clk stub is drawn
at minimum width.

The whole `signoff run` on R4 (signoff 1.6d, both modes) gave:

===========================  ==============================  ==============================
Check                        R3f                             R4
===========================  ==============================  ==============================
Setup, slow, func            -8.849 ns, 1,091 endpoints,     -6.175 ns, 683 endpoints,
                             TNS -968.5 ns                   TNS -540.6 ns
Setup, typical               -2.277 ns                       -0.870 ns
Hold, slow                   -0.083 ns (4)                   -0.486 ns (198, scan inputs)
Hold, fast                   -0.029 ns (10)                  -0.305 ns (374)
Recovery, slow               -0.032 ns (2)                   met
Output hold                  met                             -0.018 ns slow, -0.058 ns fast
Slew, capacitance (slow)     546, 100 pins                   224, 78 pins
Ports without a buffer       155                             none
Port skew at clk             met                             0.584 ns against 0.5
Register clock slew, typ     met                             273.8 ps at one register
Open nets                    4 tree nets                     hclk, clk_trunk
Antenna                      2 nets                          1 net (ratio 225.6)
LVS                          4 opens                         2 opens, 1 short
DRC                          10 markers                      10 markers
rtl                          1,765 registers differ          the same netlist
===========================  ==============================  ==============================

The rebuffer chains and the spread probe account for the setup gain. Hold
got worse: the global-route repair met hold at both corners, and with the
routed clock, whose trunk is open towards LR, scan hops of the probe's
registers miss by up to 0.49 ns. The clock tree check on R4 reads a skew
of 1.625 ns at the slow corner, from u_cache.u_probe.recent[3], with the
same open trunk. The routing check of R4 names clk_trunk in seven pieces
with 10 minimum-area markers on it. The antenna rounds took the hclk port
wire off its pin; whether clk_trunk was already open after the detailed
route was not checked. The next run needs the trunk and the ports checked
after each routing step and held through the antenna rounds.
