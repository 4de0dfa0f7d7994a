==================================================
Frozen outline and the registers at the macro pins
==================================================

1 Runs
======

These trials move the flow to the outline of RTL freeze (core 2356.80 x
2948.40 um, die 2366.40 x 2963.52 um, specification section 7.6) and judge
each change at placement, tree or global route. F0 and F1 take the
register-keeping synthesis of chain R5 (87,194 cells). F2 takes the
synthesis of the RTL in which every SRAM input is driven by a register
(88,278 cells, specification section 7.7). Stages ran with four threads,
each chain in a build folder of its own (build/flow_f0, flow_f1, flow_f2,
flow_f3, flow_f4, flow_f5, flow_f6, flow_f0c, flow_f7 to flow_f10).

2 Frozen outline, F0
====================

The box shrinks by 55.68 um in x and 68.04 um in y. The macro columns keep
their places relative to the edges and the notch, the bank column strip
narrows from 986.82 to 931.14 um, and the tap points and the trunk
corridors move with the box. The tap points in the sign-off configuration
come from the grid stage of F0.

============================  ===============  ==========================
Figure                        P16 (P13 box)    F0
============================  ===============  ==========================
Utilization of the L          51.6%            54.0%
Placed WNS                    0.00 ns          +0.02 ns
Tree, repaired                -                -0.23 ns, hold +0.04 ns
Global route, before repair   -                -5.35 ns, TNS -1,299 ns
Global route, repaired        -3.69 ns (G4)    -2.50 ns, TNS -194 ns
Overflow                      0                0
============================  ===============  ==========================

The worst paths at global route are those of R4: from the probe's
coordinate registers (probe_v0, probe_u0) through the set hash into the
tag macros' port B and the tag write queue's count and valid bits.

::

    Startpoint: probe_v0[10]$_DFF_P_   Endpoint: u_cache.u_probe.u_tag_queue.count[3]$_DFF_PN0_   -2.501
    Startpoint: probe_v0[10]$_DFF_P_   Endpoint: u_cache.u_probe.u_tag3.u_macro                   -2.482

The project's clock tree check on F0's global route reads an insertion
delay of 2.935 ns against 3.0, a skew of 0.463 ns against 0.6, and the 28
macro clock pins at 2.621 to 2.710 ns, level with the registers.

3 Registers held at the macro pins, F1
======================================

The placement stage now sets each register that drives only macro inputs,
or that captures a macro output, beside its pins outside the halo and holds
it there through global placement. On main's RTL this holds 486 registers.
Registers more than 100 um from their pin fell from 230 to 37 (the rest are
probe_u0 and probe_v0, which also drive logic), and placed WNS stayed at
+0.04 ns.

The floorplan check gains the rule that each macro input comes from a
register, a tie cell or the inverse of scan_en, each output goes to
registers only, and each such register lies within 100 um of its pin. On
F1 it fails, as main's RTL has 754 macro inputs behind logic.

4 Registers at every macro input, F2
====================================

With every macro input driven by a register, 862 registers are held at
the pins and the logic rule passes. Placed timing got worse:

==========================  ============  ============
Figure                      F1            F2
==========================  ============  ============
Placed WNS before repair    -1.41 ns      -6.96 ns
Placed WNS                  +0.04 ns      -3.68 ns
Placed TNS                  0             -292.5 ns
Utilization of the L        54.0%         55.5%
==========================  ============  ============

The tag read is decided a cycle ahead from the address stage's inputs, so
the address unit's multiplier, final add and wrap, the set hash and the
probe's read and collision decisions share one cycle, about 13.4 ns of
logic in 70 cells:

::

    0.385    0.385 ^ u_geometry.u_address.u_product_v.partial_sum[12]$_DFF_P_/Q
    ...
    0.099   13.330 v u_cache.u_probe.u_tag_queue.count[3]$_DFF_PN0_/D
           -6.864   slack (VIOLATED)

The distance rule also fails on 229 pins: a tag write data register drives
the same bit in both halves of the word and on all four tag copies
(tag_b_data_pin, 126 pins, and tag_b_mask_pin), a store data register
drives both store macros (store_data_pin, 44), and the tag wrappers'
read address registers (a_addr, 32) drive logic besides the pins, so the
placement stage does not hold them. The RTL therefore needs one register
for each pin, or for each facing pin pair, and the read set taken from
registered coordinates. F2 went no further.

5 Probe issue stage, F3
=======================

F3 takes the RTL with the tag read formed from the address stage's output
register in a probe issue stage (commit "Form the tag read from the address
stage's output register", 89,040 cells, before the texel read's next-entry
change and before one register per pin). The flow is that of F0.

==============================  =================  =================
Figure                          F2                 F3
==============================  =================  =================
Placed WNS before repair        -6.96 ns           -1.17 ns
Placed WNS, TNS                 -3.68, -292.5 ns   -0.32, -108.6 ns
Utilization of the L            55.5%              55.3%
Hold buffers after the tree     -                  1,715
Tree, repaired                  -                  -1.66 ns
Global route, before repair     -                  -5.56 ns
Global route, repaired          -                  -2.21 ns, TNS -404
Hold after global route, fast   -                  -0.092 ns
==============================  =================  =================

The probe no longer leads the list. The worst paths at the tree and at
global route run from the data macros' capture registers through the
stamp check and hit decision into the texel read's issue entries (-2.21
ns), which the texel read change that followed F3 shortens, and from the
probe's hold register to the tag write enables of all four copies (-2.02
ns), a stall that fans out across both tag channels:

::

    Startpoint: u_cache.u_texel_read.data_pin[191]$_DFF_P_  Endpoint: u_cache.u_texel_read.issue_entry[71]$_DFF_P_   -2.211
    Startpoint: probe_hold$_DFF_PN1_  Endpoint: u_cache.u_probe.gen_tag_b_write[0].tag_b_write_pin_copy$_DFF_PN0_    -2.015

The hold buffers rose from 585 to 1,715: an SRAM input holds 0.40 ns at
the fast corner, and each pin register now meets its pin through a short
wire. The distance rule failed on 205 pins, the shared tag data, mask and
store data registers that the one-register-per-pin change removes.
Placement took 39 minutes, against 4 for F0, as repair_timing held at
-0.32 ns through its four rounds.

6 One register per pin, F5
==========================

F5 is the placement that the CI dry run of commit "Merge the grid work"
made: main's RTL with the texel read's next entry from registered
pointers and one register for each SRAM pin (89,272 cells), with the
present grid. It placed at a WNS of -0.02 ns (TNS -0.02 ns) and 55.5% of
the L, with 2.894 mm2 of design area, and the distance rule passes on it:

::

    macro signal pins checked: 5180
    pass every macro pin meets a register or a tie cell
    pass every macro pin register beside its pin

The rule therefore joins the floorplan check in CI. It failed on F1 (754
pins behind logic), F2 (229 registers over 100 um away) and F3 (205).

The tree and global route of F5 (build/flow_f5) give:

==============================  =================  =================
Figure                          F3                 F5
==============================  =================  =================
Hold buffers after the tree     1,715              1,893
Tree, repaired                  -1.66 ns           -0.47 ns, TNS -4.9
Global route, before repair     -5.56 ns           -6.26 ns
Global route, repaired          -2.21 ns, -404     -3.72 ns, -320
Hold after global route, fast   -0.092 ns          -0.039 ns
Trunk diodes                    -                  114
Overflow                        0                  0
==============================  =================  =================

The texel read no longer appears among the worst paths. All of them now
run from the probe's coordinate register through the set compare, the
hit and collision decisions and the tag write queue into the tag write
enables of the four copies and the queue's count and valid bits. At global
route the wires dominate: a nand2_2 driving the enable copies takes 1.0
ns, and the buf_16 after it another 1.2 ns across both tag channels:

::

    0.403    3.375 ^ probe_u0[9]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
    0.864    4.239 ^ _066320_/Y (sg13g2_xnor2_1)
    ...
    0.996   11.394 v _130759_/Y (sg13g2_nand2_2)
    1.216   12.610 v place33350/X (sg13g2_buf_16)
    0.147   12.757 v u_cache.u_probe.gen_tag_b_write[1].tag_b_write_pin_copy$_DFF_PN0_/D
   -3.722   slack (VIOLATED)

The next RTL step is a register between the tag write decision and the
pin registers of each tag pair, so that the decision stays in the probe's
region and a whole cycle carries it to each channel; the forwarding rules
then cover one more edge.

7 Port B stage of the tag writes, F6
====================================

F6 takes that step (change 4 after freeze, 89,611 cells): the write that
leaves the queue is registered in a port B stage in the probe, both tag
pairs' pin registers load from it, and the pop no longer looks at the
pixel being read. A read whose set equals the staged write's set waits a
cycle in the issue stage instead. The flow is that of F5 (build/flow_f6).

==============================  =================  =================
Figure                          F5                 F6
==============================  =================  =================
Placed WNS before repair        -                  -1.35 ns
Placed WNS                      -0.02 ns           0.00 ns
Hold buffers after the tree     1,893              1,731
Tree, repaired                  -0.47 ns           -0.33 ns, TNS -3.8
Global route, before repair     -6.26 ns           -4.36 ns
Global route, repaired          -3.72 ns, -320     -1.95 ns, -113
Hold after global route, fast   -0.039 ns          +0.003 ns
Overflow                        0                  0
==============================  =================  =================

The tag write enables are gone from the worst paths. They now run from the
probe's coordinate register into probe_hold, read_ahead, the tag read pin
registers and read_set_ahead, the read side's check against the staged
write:

::

    Startpoint: probe_v0[0]$_DFF_P_   Endpoint: probe_hold$_DFF_PN1_                  -1.954
    Startpoint: probe_v0[0]$_DFF_P_   Endpoint: u_cache.u_probe.read_ahead[0]$_DFF_PN0_  -1.899

The wait costs the bench's workload 0.8% on line 360 (1.000 to 0.992) and
line 810 falls from 0.598 to 0.593. No trial has yet reached the -0.35 ns
that detailed routing waits for.

8 Levels per pixel, F4
======================

F4 takes main's RTL (pin registers, probe issue stage, one register per
pin) together with the RTL of levels per pixel with 16-pixel epochs in
flip-flops, which is not on main. Synthesis gives 104,238 cells and 13,000
flops against 89,040 and 10,054. The placement was stopped in its first
round of setup repair.

==============================  =================  =================
Figure                          F3                 F4
==============================  =================  =================
Placed WNS before repair        -1.17 ns           -6.80 ns
Utilization of the L, legal     55.3% (repaired)   61.8% (before repair)
Registers held at macro pins    -                  995
==============================  =================  =================

The level of a span is formed in one cycle from the span's end
coordinates, through the step, its magnitude and the hysteresis compare,
about 13.3 ns of logic:

::

    Startpoint: u_geometry.u_address.end_u[1]$_DFF_P_
    0.096   13.292 v _098589_/Y (sg13g2_nand2_1)
    -6.800   slack (VIOLATED)

The utilization is above the floorplan check's band of 53% +- 5 points,
so the change cannot land as built. Its level decision must be pipelined
across the span, and its area, mostly the 2,560 epoch flip-flops and their
read multiplexers, must be found room for or reduced.

9 Macro clock lead, F0c
=======================

F0c gave the 28 macro clock pins a tap of their own on the trunk and let
the balance step delay that subtree only to 0.40 ns ahead of the latest
register subtree. An SRAM input holds 0.40 ns after its clock at the fast
corner, where a pin register's clock-to-output is about 0.12 ns, and the
read data leaves 5.3 ns after the clock at the slow corner, so an early
macro clock serves both sides of the pin registers. On F0's placement it
failed:

==============================  =================  =================
Figure (global route)           F0                 F0c
==============================  =================  =================
Macro clock arrival, slow       2.621 to 2.710 ns  1.832 to 2.576 ns
Skew, slow                      0.463 ns           1.157 ns
Insertion, slow                 2.935 ns           2.990 ns
Hold buffers after the tree     585                987
WNS, TNS after repair           -2.50, -194 ns     -2.94, -418 ns
Hold after repair, fast         +0.039 ns          -0.304 ns
==============================  =================  =================

One tap for macros spread over the whole L builds a tree whose ends differ
by 0.74 ns, so the skew limit fails, and on main's RTL the logic into the
macro inputs loses what the early clock takes. The change is not in the
flow. A lead needs a macro tap in each arm, which the trunk's fanout of 8
does not leave room for without a second trunk level.

10 Quad stage, F7
=================

F7 takes change 5 after freeze (90,863 cells, 10,357 flops): the sets and
tags of the quad are registered in a quad stage of the probe from the
address register, so the read decision starts from registered sets. The
flow is that of F6 (build/flow_f7).

==============================  =================  =================
Figure                          F6                 F7
==============================  =================  =================
Placed WNS                      0.00 ns            0.00 ns
Hold buffers after the tree     1,731              1,760
Tree, repaired                  -0.33 ns, -3.8     -0.72 ns, -3.5
Global route, before repair     -4.36 ns           -5.56 ns, -961
Global route, repaired          -1.95 ns, -113     -1.51 ns, -110
Hold after global route, fast   +0.003 ns          +0.046 ns
Failing endpoints, repaired     -                  386
==============================  =================  =================

probe_v0 is gone from the failing paths. The 386 failing endpoints spread
over the CORDIC stages, the v product, the filter and the probe's lookup.
Most of the worst paths end on a gate that the kit has in one drive only
(xnor2_1, a221oi_1), driving 500 to 900 um to a buffer beside the far
register:

::

    0.110    8.228 v _091298_/Y (sg13g2_a21oi_1)            (1914.2, 657.7)
    1.548    9.777 ^ _091299_/Y (sg13g2_xnor2_1)            (1914.7, 661.5)
    0.579   10.355 ^ place33167/X (sg13g2_buf_8)            (1985.8, 869.4)
   -1.506   slack (VIOLATED)   u_geometry.u_latitude.g_stage[2].u_y_first.a[17]

The driver of that path stands between the two macros of bank 3's pair.
The channels between the two macros of a pair held 1,363 to 2,454 cells
each, pin registers and unrelated logic alike, and a net from there
reaches the rest of the L only round the channel's ends.

11 Pair channels, F8 and F8b
============================

F8 puts a soft placement blockage over the channel between the two macros
of each pair while global placement runs, after the pin registers are
held at their pins. The legalizer may still place repair and hold buffers
there. F8b repeats F8 from its placement with setup repair after the tree
and at global route working on every failing endpoint (repair_timing
-repair_tns 100) rather than on the worst alone.

==============================  =================  =================  =================
Figure                          F7                 F8                 F8b
==============================  =================  =================  =================
Cells in a pair channel         1,363 to 2,454     249 to 382         as F8
Placed WNS                      0.00 ns            0.00 ns            as F8
Tree, repaired                  -0.72 ns           -0.92 ns, -4.3     -0.63 ns, -2.3
Global route, before repair     -5.56 ns, -961     -3.12 ns, -284     -3.27 ns, -256
Global route, setup repaired    -                  -0.84 ns           -0.73 ns, -11.7
After setup and hold repair     -1.51 ns, -110     -0.84 ns, -54      -1.02 ns, -20.0
Failing endpoints, repaired     386                199                83
Hold after global route, fast   +0.046 ns          -0.335 ns          -0.026 ns
Overflow                        0                  0                  0
Global route stage              490 s              828 s              1476 s
==============================  =================  =================  =================

The channels now hold the pin registers (127 to 164 in each) and few other
cells. The global route before repair gains 2.4 ns. Repairing every
failing endpoint costs ten minutes at global route and takes TNS from -54
to -20 ns. The hold buffers that follow, with their legalization and the
nets routed again, take WNS from -0.73 back to -1.02 ns.

F8's fast-corner hold miss is a scan path between two pin registers of a
bank macro whose clocks the useful skew step set 0.74 ns apart
(u_cache.u_texel_read.data_pin[249] to data_pin[248], SCD). Hold repair
left it (RSZ-0064). F8b's repair did not meet that path either.

The worst path of F8b again ends on an xnor2_1 that drives 870 um, from
the last latitude CORDIC stage between the lower bank columns to the
latitude register beside the address stage:

::

    0.205    8.083 v place33917/X (sg13g2_buf_1)            (1502.9, 831.6)
    1.583    9.666 ^ _087584_/Y (sg13g2_xnor2_1)            (1509.1, 842.9)
    0.565   10.231 ^ place33771/X (sg13g2_buf_8)            (1161.6, 1364.6)
   -1.022   slack (VIOLATED)   u_geometry.latitude[14]

12 Levels alone, placed, F9
===========================

F9 placed the RTL of levels per pixel alone (branch levels: 93,323 cells,
10,725 flops, all-hit latency 43 cycles) with F8's flow. The placement's
four repair rounds ended at -0.39 ns, TNS -8.1 ns, on the step sample
registers of the level decision (u_geometry.u_address.sample_v[12]),
against 0.00 ns for F8. The run was stopped after placement to free the
cores for F10, so the tree and global route of the level RTL are not
known.

13 Long nets buffered, F10
==========================

F10 repeats F8b from synthesis with repair_design limited to nets of 300
um at placement, after the tree and at global route, so that a gate of
one drive no longer drives a long net alone, and with a second setup
repair on the routes of the first. Placement buffered 2,929 long nets with
6,154 buffers (5.9% more area), and placed at 0.00 ns. The tree's repair
reached -0.45 ns (TNS -4.4), but its worst path carried 18 rebuffer cells
in a row (2.1 ns), which the tree stage's repair had strung after the
chains from placement were taken out.

Global route then failed with congestion (GRT-0116): 28 overflowing edges,
16 on Metal5, 8 on Metal3 and 4 on Metal4, at x 1065 to 1080 um between y
1742 and 2167 um, the right ends of the tag channels, where the nets of the
tag pin registers leave for the corridor. The wire length rose from 9.23 m
(F8b) to 10.13 m. The run F11, which took F10's placement with the chains
removed after each setup repair, was stopped, since it shares the
placement that congests.

14 Long nets at 500 um and the repair rounds, F12b
==================================================

The remove_buffers call that took the rebuffer chains out at global route
crashed in the global router (signal 11 in GlobalRouter::removeNet, run
F12a on F8's placement, after its first setup repair had reached -0.61
ns), so chains are taken out only after the tree's repair, where no route
exists yet. F12b repeats F10 with nets limited to 500 um, which the tool
warns is below its own 1,471 um. Placement buffered fewer nets and placed
at 0.00 ns with the L at 57.7% (floorplan check), inside the band.

==============================  =================  =================
Figure                          F8b                F12b
==============================  =================  =================
Tree, repaired                  -0.63 ns, -2.3     +0.013 ns, 0
Useful skew buffers             223                111
Hold buffers after the tree     1,822              1,835
Global route, before repair     -3.27 ns, -256     -2.72 ns, -158
After setup and hold repair     -1.02 ns, -20.0    -0.74 ns, -12.2
After the second setup repair   -                  -0.47 ns, -7.6
Failing endpoints, repaired     83                 30
Hold after global route, fast   -0.026 ns          -0.052 ns
Overflow                        0                  0
Wire length                     9.23 m             9.47 m
Global route stage              1,476 s            3,141 s
==============================  =================  =================

The 30 failing endpoints are the vertical interpolation's product into
u_pixel_path.color (about 6.6 ns of logic, with two short rebuffer chains
on it) and the in-flight store's read pointer and read decision (the
compare of the read pointer two stages back with the commit pointer, the
drop and the direct-path room ahead of read_ptr and the store macros'
B_ADDR registers):

::

    u_pixel_path.color[29]$_DFF_P_/D          -0.474 (VIOLATED)
    u_cache.u_store.read$_DFF_PN0_/D          -0.448 (VIOLATED)
    u_cache.u_store.read_ptr[2]$_DFF_PN0_/D   -0.442 (VIOLATED)

Since the second repair still gained 0.26 ns, a stage of its own read
F12b's repaired placement into the global router again in a new session
to repeat the setup repair. That fresh global route read -0.77 ns (TNS
-16.6) and fast hold -0.19 ns, where the incremental routes of the stage
had read -0.47 ns, and its repair round gained 8 ps, so the stage was
dropped. The global route stage was then made to repeat the setup round on its
incremental routes while a round gains at least 10 ps, up to three rounds.
Run F12c did so from F12b's tree: its first round gave F12b's -0.474 ns
again, and the second stopped the global router in its first move with
GRT-0229 (vertical edge usage 65535 against a limit of 2800), a counter
that has wrapped. The stage makes one round since.

15 Filter and store paths shortened, F13
========================================

F13 takes the RTL of change 6 after freeze at its first complete commit
("Register the store's head arrival a cycle ahead"), whose store later
changed again before it was merged, with the flow of F12c (nets over 500
um buffered, up to three setup rounds at global route). It synthesized to
89,281 cells.

==============================  =================  =================
Figure                          F12b               F13
==============================  =================  =================
Placed WNS                      0.00 ns            0.00 ns
Tree, repaired                  +0.013 ns          +0.030 ns
Hold buffers after the tree     1,835              1,673
Global route, before repair     -2.72 ns, -158     -2.05 ns, -122
After setup and hold repair     -0.74 ns, -12.2    -0.10 ns, -0.99
After the setup rounds          -0.47 ns, -7.6     -0.056 ns, -0.06
Failing endpoints, repaired     30                 1
Hold after global route, fast   -0.052 ns          +0.045 ns
Overflow                        0                  0
Wire length                     9.47 m             9.33 m
==============================  =================  =================

The first setup round took F13 to -0.003 ns and the second back to -0.056
ns, on the enable of the texel read's output clock gate
(u_cache.u_texel_read.u_output_gate.u_gate/GATE). F13 is the first trial
within the -0.35 ns that detailed routing waits for. Its detailed route
was started to learn the router's behaviour on this flow.

Trial F14 runs the merged RTL of change 6 (89,135 cells) with the
committed flow, one setup round at global route. It placed at 0.00 ns and
its tree repaired to +0.004 ns. Its global route had no overflow and read
-1.82 ns before repair (TNS -158), but the stage stopped in repair_design
with GRT-0232 (routing congestion too high) when the router took the
buffers for nets over 500 um. F12b and F13 had passed that step. F14b
repeated the stage from F14's tree with repair_design at the tool's own
wire limit. Its setup and hold repair reached -1.02 ns (TNS -5.3 ns, fast
hold +0.047 ns), and the incremental route of its setup round then failed
with congestion (GRT-0116). The merged change 6 thus reads 1 ns worse than
F13's commit after the first repair on its own placement, and both its
runs stopped in the router's incremental mode. Which of the store's later
commits or the placement moved it is not known.

16 Detailed route of F13
========================

F13's global route database went through the detailed route stage with
eight threads in 1 h 33 min (8 h 52 min of CPU, 9.9 GB at peak). The
router reached 0 violations, with 7.19 m of wire, and 74 nets over the
antenna ratio for the finish stage. The ECO stage's extraction session
then read the routed layout, in the flow's own timing with the extracted
parasitics:

==============================  =================  =================
Figure                          Global route       Routed
==============================  =================  =================
Setup, slow                     -0.056 ns, -0.06   -0.524 ns, -2.91
Hold, slow / fast               +0.058 / +0.045    -0.070 / -0.054
==============================  =================  =================

Setup came out 0.47 ns worse routed than at global route, so -0.35 ns at
global route leaves no routed margin on this design. The ECO stage's hold
repair took hold to +0.066 ns slow and +0.052 ns fast without changing
setup, and the stage was still routing its changes when the work stopped.
Its electrical report before repair lists the A_MEN and B_MEN pins of the
bank 2 macros at a slew of 12.12 ns against 0.60 ns, among others. F13's
RTL is not main's (the store changed again before the merge), so none of
these figures stands for the present design.

17 Congestion in the global route stage's repairs, F15
======================================================

F15 takes F14's tree (the merged RTL of change 6) into the global route
stage again, to find a form of the stage that ends without stopping.
F14's first route had no overflow, but its report marked one edge at the
tag channels' right ends, (1065.6, 2138.4) to (1072.8, 2145.6) um, with 31
horizontal tracks used of 28. Every variant below starts from the same
first route, at -1.821 ns before repair (TNS -158.4).

======  ==========================================  ==========================================
Run     Stage as run                                Result
======  ==========================================  ==========================================
F15     incremental routes let finish with          repair_design stopped with GRT-0232, as
        congestion                                  in F14
F15     the router let finish with congestion for   repair_design had not ended after 30
        the repairs' own routes too                 minutes, each buffer running the router's
                                                    overflow iterations; stopped
F15c    F15 with no layer adjustment                -1.474 ns before repair; repair_design had
                                                    not ended after 50 minutes; stopped
F15d    nets buffered at the tool's own limit       -1.022 ns after the first repair, -0.910
        (F14b), congestion allowed                  ns after the setup round, whose route
                                                    ended with congestion; the detailed
                                                    router refused the marked guides
                                                    (DRT-0352) after 206 s
F15e    F15d, counting the marked guides at the     the stage failed on 16,334 marked guides
        end of the stage                            on 999 nets, as it should
F15f    the repairs inside an explicit              repair_design stopped with GRT-0232
        incremental session
F15g    F15e, and the whole block routed again      the setup round's route stopped with
        when an incremental route stops             GRT-0116 and was routed again: -0.628 ns,
                                                    TNS -4.81, 19 endpoints, fast hold
                                                    -0.010 ns, no marked guide
F15h    F15g with nets over 500 um buffered         repair_design stopped with GRT-0232 after
                                                    418 buffers and was routed again: -0.784
                                                    ns after the first repair, -0.706 ns
                                                    after the setup round, TNS -2.56, 10
                                                    endpoints, hold +0.077 / +0.046 ns, no
                                                    marked guide
======  ==========================================  ==========================================

The router's incremental mode cannot get round the one full edge by the
tag channels. Allowed to finish, it leaves the guides of every net through
an overflowed edge marked, which the detailed router refuses. Allowed to
finish during repair_design, it repeats its overflow iterations for every
buffer. The stage therefore catches either stop (GRT-0116 at the end of
an incremental route, GRT-0232 inside a repair), routes the whole block
again with the full overflow iterations, and carries on with the repair on
the new routes. It fails at its end on a marked guide, which F15e showed
on F15d's database. The incremental routes also write no congestion
report, since the tool names that file from a stale string and left it in
the working folder.

F15h was taken on to the detailed route, since its long-net buffers left
fewer endpoints and positive hold. Its ten failing endpoints are the
store's read pointer and the store macros' B_ADDR registers, with the
probe's tag read at -0.055 ns:

::

    u_cache.u_store.read_ptr[1]$_DFF_PN0_/D         -0.706 (VIOLATED)
    u_cache.u_store.u_store_hi.b_addr[1]$_DFF_P_/D  -0.632 (VIOLATED)
    u_cache.u_store.u_store_lo.b_addr[1]$_DFF_P_/D  -0.561 (VIOLATED)

Against F13 (-0.056 ns at global route on the first complete commit of
change 6), F15h is 0.65 ns worse. The difference is in the long-net
buffers, which F13's repair_design placed in full on incremental routes and
F15h only in part before the stop. The full edge by the tag channels is
the cause to remove, in the floorplan or the placement density there.

18 Detailed route of F15h
=========================

F15h's global route database went through the detailed route stage with
eight threads in 1 h 31 min (9 h 22 min of CPU, 11.5 GB at peak), beside
other runs. The router reached 0 violations and left 104 nets over the
antenna ratio. An extraction session on the routed database read, in the
flow's own timing:

==============================  =================  =================
Figure                          Global route       Routed
==============================  =================  =================
Setup, slow                     -0.706 ns, -2.56   -1.265 ns, -8.86
Hold, slow / fast               +0.077 / +0.046    +0.013 / +0.008
==============================  =================  =================

As in F13, setup came out about 0.5 ns worse routed than at global route.
The antenna stage, the two ECO rounds and the finish stage follow
(*ECO stage on the routed layout*, section 9).

19 Levels alone, placed again, F9b
==================================

F9b places the merge of main into branch levels, with change 6 and the
reworked level decision of change 7 after freeze, with the committed flow
(nets over 500 um buffered, build/flow of branch levels). It synthesized
to 93,599 cells and 10,719 flops.

F9's worst paths ran from the v product's carry-save registers through
the final adder and then a compare of v_sum with the row limit into the
step sample registers and the address output register. The flow's area
mapping builds an 18-bit compare as a chain of about nine gates, which
took 2.3 ns after the add, and each sum bit drove 15 loads:

::

    0.375    0.375 v partial_carry[7]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
    0.449    3.253 v _078473_/Y (sg13g2_xnor2_1)           final add, v_sum
    0.353    3.606 v place36577/X (sg13g2_buf_8)
    0.385    5.185 v _078517_/Y (sg13g2_nand4_1)           compare with v_limit[0]
    0.111    6.894 ^ sample_v[12]$_DFF_P_/D                -0.408 (VIOLATED)

The level register itself was not among F9's worst paths, but on the
branch's own flow its worst path ran from u_span through the wrap
corrections of du, built as ripple adders, into the threshold compares
(6.20 ns, +0.24 ns).

Change 7 forms every sum and compare on v_sum from the carry-save form
of the product beside the final adder, in prefix trees (the row limit,
the four row bounds, the three level biases and dv), and applies the
wrap correction to du as the step is registered, from du, du - 16W,
du + 16W and both wrap compares formed at once. The thresholds at the
decision then compare registered values only. Table 19.1 gives the
worst slack into the address stage's registers.

==============================  =================  =================
Endpoint                        F9                 F9b
==============================  =================  =================
Step sample (sample_v)          -0.408 ns          +0.98 ns
Step (du, dv)                   -                  +1.23 ns
Level register                  -                  +1.03 ns
Address output (probe_v0)       -0.370 ns          +0.13 ns
v product, first stage          -                  +0.18 ns
==============================  =================  =================

Table 19.2 gives the whole placement against F9.

==============================  =================  =================
Figure                          F9                 F9b
==============================  =================  =================
Cells after synthesis           93,323             93,599
Flops                           10,725             10,719
Placed WNS                      -0.41 ns           0.00 ns
Placed TNS                      -8.9 ns            0
Utilization of the L            57.0%              58.5% (fails)
==============================  =================  =================

F9's figures are those of the placement log and report in its build
folder (section 12 gave -0.39 ns and -8.1 ns), and its utilization is
taken from the log's design area, as the floorplan check counts it.

F9b's worst endpoints, at +0.05 ns, are CORDIC stages of the longitude.
The same RTL change, placed before the merge with the branch's own flow
(that of F7), took the address stage from -0.08 to +0.07 ns and the
level register from +0.24 to +3.07 ns, and cost 1,480 cells and 0.3
points of the L (57.1% to 57.4%).

The floorplan check fails F9b on the utilization of the L, 58.5%
against at most 58%. F9 was placed before nets over 500 um were
buffered, and F12b, which first buffered them, stood at 57.7% with the
quad stage alone. Levels alone thus leave no room in the band with the
present flow, and change 7 adds 0.3 points of it. The tree and global
route of F9b were not run.

20 Placed area of the level RTL, F9c, F9d and F16
=================================================

F9c places the merge of main into branch levels (the RTL of F9b, 93,599
cells and 10,719 flops after synthesis) with the merged flow, and gives
F9b's figures again: 58.5% of the L, placed WNS 0.00 ns and TNS 0. Main's
RTL with the same flow (commit "Record run F15h1", 89,135 cells) places at
57.0%. Every stage ran with four threads, the level RTL in build/flow of
branch levels and main's RTL in a build folder of its own.

The floorplan check counts every standard cell but fillers. Table 20.1
sorts the placed cells by kind, from the names that each step gives its
cells and from the masters against the scan stage's database. A cell that
setup repair resized counts at its synthesized master under its own kind,
and the difference goes to the setup repair row.

========================================  ===================  ===================  ===================
Kind (cells, um2)                         Main's RTL           F9c                  F9d
========================================  ===================  ===================  ===================
Synthesized logic                         78,757   690,172     82,853   725,239     82,853   725,239
Scan flops and clock gates                10,359   657,577     10,727   680,946     10,727   680,946
Tie cells                                 13,060    94,784     13,298    96,512      3,436    24,937
Buffers kept from global placement         8,144    69,840      9,068    80,556      9,068    80,556
Long-wire buffers (500 um)                 2,513    86,883      2,609    90,650      2,609    90,650
Other repair_design buffers                  134     2,141        150     2,432        150     2,432
Port buffers                                 329     4,776        331     4,805        331     4,805
Scan enable trees, scan port buffers       1,514    16,611      1,558    17,024      1,558    17,024
Setup repair, buffers and upsizing            31     1,145         30       889         31       898
Total                                    114,841 1,623,926    120,624 1,699,048    110,763 1,627,484
Utilization of the L                      57.0%                58.5%                57.1%
========================================  ===================  ===================  ===================

One point of the L is 52,116 um2. Against main's RTL, the level RTL adds
35,067 um2 of logic, 23,369 um2 of flops and clock gates (368 flops) and
10,716 um2 of buffers that global placement keeps, and 75,122 um2 or 1.44
points in all. The scan flop swap costs 14.5 um2 a flop, 155,586 um2 or
3.0 points. Setup repair at placement adds under 1,000 um2, since it
starts at -0.99 ns on 222 endpoints and ends with 89 cells upsized and 44
buffers, 13 of which the chain removal takes out again. The kit needs no
tap cells, and hold cells come only after the tree.

The tie cells are the one kind that does not follow from the logic. 9,842
tiehi cells hold the reset pins of reset-less flops, and the rest hold the
macros' BIST, mask, delay and data inputs and the D pins of 12 flops that
load a constant, every cell with one load in F9c (1.85 points of the L).

The floorplan stage's repair_tie_fanout gives every load a cell of its
own. Its -max_fanout option has no effect in this OpenROAD: on the
synthesized netlist with -max_fanout 8 it inserts 10,202 tiehi cells for
10,202 loads. The tree stage's repair_tie_fanout with -max_fanout 8 thus
left one cell per load as well. Global placement put many of the single
ties far from their loads, about 200 um from the pins of bank 3's data
macros and up to 910 um elsewhere, because nothing else pulls them.

The placement stage now lets up to eight loads of one kind share one tie
cell within a strip of five rows and 30 um, set at the centre of its
loads, right after the scan stitch, and removes the eight tie cells that
the stitch leaves without a load on the scan outputs. The tree stage no
longer calls repair_tie_fanout, which would split the shared nets again.
Table 20.2 gives the placement of F9d against F9c.

==============================  =================  =================
Figure                          F9c                F9d
==============================  =================  =================
Tie cells                       13,298             3,436
Tie net wire (HPWL)             0.93 m             0.10 m
Placed cell area                1,699,048 um2      1,627,484 um2
Utilization of the L            58.5% (fails)      57.1% (passes)
HPWL, legalized                 6.47 m             5.64 m
WNS before setup repair         -0.987 ns          -0.992 ns
Placed WNS, TNS                 0.00 ns, 0         0.00 ns, 0
==============================  =================  =================

The placement log and the floorplan check of F9d read:

::

    tie cells sg13g2_tiehi: 3036 for 10202 loads
    tie cells sg13g2_tielo: 400 for 3088 loads
    cell area              1627484 um2
    utilization of L          57.1 %  (target 53% +- 5 points)
    pass utilization of the L

against F9c's check:

::

    cell area              1699048 um2
    utilization of L          58.5 %  (target 53% +- 5 points)
    FAIL utilization of the L 58.5% is outside the target band

F9d's tie nets have 3.9 loads on average, and 3,395 of 3,436 span less
than 50 um. Global placement is the same in both runs up to the stitch, so
the repairs meet the same 222 endpoints, with the same worst one before
repair (u_cache.u_texel_read.u_data0_0.b_addr[3]). The floorplan check,
the placed run checks of CI, the bad-input check, the early sign-off run
(SIGNOFF PARTIAL, 4 groups passed) and the scan shift simulation (8 of 8
chains, 10,719 flops) pass on F9d, and the committed flow, run again from
synthesis, gives its figures exactly. No RTL or bench file changed, and
the sign-off function run of the merged branch gives what it gave before
the merge: 16 of 16 bench runs, 26 of 30 and 20 of 20 mutants, 100% of
lines and branches, and 0.9249 on the worst workload line.

F9d was taken on through the tree and the global route stage. Table 20.3
gives both beside F14 and F15h, the same stages on main's RTL with a tie
cell for each load.

==================================  =====================  =====================
Figure                              F14 and F15h           F9d
==================================  =====================  =====================
Tree, repaired                      +0.004 ns, 0           +0.044 ns, 0
Hold buffers after the tree         -                      1,797
Design area after the tree          -                      3.147 mm2 (60.4%)
Global route, before repair         -1.82 ns, -158         -2.97 ns, -209
Long-net buffers at global route    418, then GRT-0232     2,114 on 1,422 nets
After setup and hold repair         -0.784 ns              -0.514 ns, -2.77
After the setup round               -0.706 ns, -2.56       -0.171 ns, -0.46
Failing endpoints                   10                     3
Hold after global route, slow/fast  +0.077 / +0.046 ns     +0.038 / +0.042 ns
Overflow, marked guides             0, 0                   0, 0
==================================  =====================  =====================

F9d's first global route had no overflow (9.66 m of wire), and its
repair_design placed every long-net buffer without a congestion stop. The
three failing endpoints are the store's read pointer, as in F15h:

::

    u_cache.u_store.read_ptr[7]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    8.811    8.982   -0.171 (VIOLATED)
    u_cache.u_store.read_ptr[4]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    8.825    8.972   -0.147 (VIOLATED)
    u_cache.u_store.read_ptr[2]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    8.825    8.971   -0.146 (VIOLATED)

F9d is the first global route of the level RTL and the first trial since
F13 within the -0.35 ns that detailed routing waits for. The stage took
47 minutes.

F16 takes main's RTL through the same stages with the shared tie cells,
in a build folder of its own, to learn whether they removed the stop that
F14 and F15h met. It places at 55.7% of the L (1,553,774 um2 of cells,
3,394 tie cells for 13,052 loads) and 0.00 ns, and its tree repairs to
+0.049 ns with 1,740 hold buffers. Its global route read -1.47 ns before
repair (TNS -163), repair_design stopped again with GRT-0232, and the
stage routed the block again and repaired to -0.303 ns (TNS -0.78, hold
+0.050 / +0.049 ns). The setup round's incremental route then stopped the
stage:

::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (152, 115) usage=65535 limit=2800
    Error: groute.tcl, 167 GRT-0229

This is the wrapped edge counter of F12c (section 14), which the stage
does not catch. The shared tie cells thus do not remove main's congestion
stop, and F9d's route without one is not owed to them alone.

The long-wire buffers are the largest kind left that repair adds: 2,609
cells and 1.7 points, 1,327 of them buf_16. They were added for the
global route (sections 13 and 14), so they stay. The buffers kept from
global placement (1.5 points) come from the repair_design that
timing-driven placement runs at its overflow checkpoints. It keeps its
changes in this OpenROAD (virtual: false) and builds them from buf_1
(7,350 cells), which the flow's own repair_design leaves out because such
chains cost up to 3 ns on a multiplier operand.

21 Not run or open
==================

* F13 and F15h were routed in detail, though F15h's global route read
  -0.706 ns, beyond the -0.35 ns that detailed routing waits for, so that
  the stages after it could be run on the present RTL.
* F9d was not routed in detail, and the four-state simulation was not
  run, since no RTL changed.
* The global route stage catches GRT-0116 and GRT-0232 but not GRT-0229,
  which stopped F16's setup round, so F16 has no global route database.
* The full edge by the tag channels' right ends, which stops the global
  route stage's incremental routes and makes the ECO's and the antenna
  rounds' reroutes detour, is not yet removed from the floorplan or the
  placement.
