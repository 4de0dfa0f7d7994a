==============================
Route of the present RTL
==============================

1 Runs
======

These runs take the present RTL from synthesis to a routed layout on the
floorplan with the routing corridor. Placement P13, tree T8, global route
G1 and detailed route R3 form one chain in build/flow_r3. Trees T3 to T7
were built on placement P12 (the same RTL, the earlier floorplan) to try
the tree stage's changes before P13 existed. Stages ran with four threads,
and the detailed router with eight.

2 Routing corridor
==================

Global routing of tree T2 stayed in overflow. The tag and store column
stood 10 um from the notch and blocked Metal2 to Metal4 over its whole
height beside it (*First clock tree, route and GDS*, section 3), so the nets
from the tag channels to LR had no way but the column's far side. The
column now stands 110 um from the notch edge, and the 100 um beside its
halo hold no rows. At 90 um with rows, the grid stage stopped because the
rows beside the column reached no VDD strap:

::

    [WARNING PDN-0178] Remaining channel (1131.3600, 1772.6000) - (1210.8200, 2090.5600) on Metal1 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

With the rows removed, the Metal5 blockage that holds the clk trunk at the
junction still covered the corridor and cut the stacked vias of three LR
rails, which the grid stage's own check caught. It now ends at the
column's halo. The floorplan check passes on P13 (utilization of the L
50.6%), and sign-off's grid, macros and placement checks pass on the
placed database.

3 Placement P13
===============

P13 placed the present RTL at slow WNS -2.27 ns and TNS -118 ns, against
-1.79 ns and -64 ns for P12 on the earlier floorplan, with a design area of
2.759 mm2. The worst paths stay in the cache probe.

4 Clock tree
============

Sign-off's run on the first route (section 7 of *First clock tree, route
and GDS*) found clock slew over the specification's 150 ps at the
typical corner on 150 register pins and tree roots with 16 loads. On
placement P12 the tree stage took these steps, each tried as a tree of its
own:

=====  ==================================================  =========  =========  ==========  ==========
Tree   Change                                              Insertion  Skew       Nets over   Slow WNS
                                                           slow (ns)  slow (ns)  fanout 8    (ns)
=====  ==================================================  =========  =========  ==========  ==========
T2     before (on P11)                                     2.268      0.451      -           -0.90
T3     slow clock-pin slew held under 0.12 ns after the    2.239      0.538      8           -1.86
       balance
T4     T3 with 200 um between tree buffers                 -          -          2           -1.91
T5     T4 with the split gates behind a trunk buffer       3.057      0.546      0           -2.01
T6     T4 with the split gates on a second root buffer     2.487      0.601      0           -1.72
T7     T6 with the slew step ahead of the balance          -          -          -           -1.72
=====  ==================================================  =========  =========  ==========  ==========

At 400 um between buffers the tree builder gave the roots of the hclk tree
and of five gated trees 16 loads each; at 200 um none is over 8. The clk
root drove the seven tap buffers and the five copies of the geometry gate,
12 loads. A buffer between the trunk and the copies (T5) drove a net across
the whole L and put 0.8 ns on the insertion, so the copies hang on a second
root buffer beside the first (T6). After the balance, a larger leaf buffer
made its registers earlier and left the skew at 0.601 ns, so the slew step
comes ahead of the balance (T7, T8).

On P13 the tree (T8) gives, with placement parasitics:

::

    clock insertion clk  func  slow  2.179 ns limit 3.000 at u_cache.u_probe.tag_queue[84]$_DFFE_PP_/CLK PASS
    clock skew      clk  func  slow  0.463 ns limit 0.600 from u_pixel_path.u_filter.top[0][32]$_DFF_P_/CLK PASS
    clock reg slew  clk  func  typ   0.104 ns limit 0.150, 0 of 8355 register pins over, worst at u_cache.u_probe.tag_pin[108]$_DFF_P_/CLK PASS

The stage removed 469 rebuffer cells in chains, added 40 slew fixes, 47
balance buffers and 158 useful-skew buffers, and repaired setup to -2.51 ns
(TNS -104 ns) and hold to 0.057 ns slow and 0.050 ns fast, with 531 hold
buffers.

5 Global route
==============

G1 routed T8 with the light adjustments (0.1 on Metal2 and Metal3, 0.05
above) and ended with no overflow:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          847391        318749           37.62%             0 /  0 /  0
    Metal3         1189825        359672           30.23%             0 /  0 /  0
    Metal4          913017        139400           15.27%             0 /  0 /  0
    Metal5         1127330         76353            6.77%             0 /  0 /  0

G2 used 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, which have halved
detailed-route time elsewhere. It was still in overflow after 21 extra
FastRoute passes and was stopped.

On global-route parasitics G1 read a slow WNS of -6.31 ns and TNS of
-1,089 ns. Repair there (slew, capacitance and fanout, 50 setup passes,
hold at both corners with 447 hold buffers) left -5.02 ns and -441 ns, with
slow hold met and fast hold at -0.180 ns after the moved cells were routed
again. Antenna repair with a 20% ratio margin went from 515 violations to
none. The worst path runs from the probe coordinates through the set
index and the tag-queue compare into u_cache.u_probe.u_tag_queue.count,
some 25 gate levels with several long nets on single-drive gates:

::

    0.688    3.024 v probe_u0[2]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
    2.094    5.118 ^ _061604_/Y (sg13g2_a22oi_1)
    1.796    8.167 ^ _063486_/X (sg13g2_xor2_1)
    1.448   10.747 ^ _064504_/Y (sg13g2_o21ai_1)
    0.122   13.465 ^ _118003_/Y (sg13g2_a22oi_1)
   -5.020   slack (VIOLATED)

Metal4 and Metal5 carry 15% and 7% of their capacity, while Metal3, at 2.4
times Metal4's resistance per micron, carries 30%. Long nets on Metal2 and
Metal3 account for much of the step from the tree's -2.51 ns. The probe
path needs an RTL change as well; detailed routing was started on G1 with
timing far from met, to reach a GDS and a whole sign-off run.

6 Detailed route
================

R3 routed G1 with eight threads. The router's passes left:

::

    pass  0: 67564   pass  1: 44201   pass  2: 40995   pass  3: 3537
    pass  4:   993   pass  7:   193   pass 10:    52   pass 22:     0

Detailed routing took 1 h 16 min (8 h of CPU, 10.5 GB at peak) and ended
with no violation and 132 nets over the antenna ratio. On its extracted
parasitics, read back, the flow gives slow setup WNS -7.54 ns (TNS -569
ns) and hold -0.144 ns slow and -0.061 ns fast.

7 Finish
========

The finish stage ran on R3 (R3f). Two rounds of antenna repair and
rerouting took the antenna nets from 132 to 12 and then 2, each reroute
ending clean. Fill, the final database and the stream followed. Its timing
step stopped because the SPEF that OpenRCX wrote held a net without any
connection, which the reader rejects:

::

    [WARNING RCX-0114] Net 59541 clk does not start from an iterm or a bterm.
    [WARNING RCX-0114] Net 60074 hclk does not start from an iterm or a bterm.
    [ERROR STA-1670] build/flow_r3n/final.spef line 2105358, syntax error

The routed wires of the two clock ports, which carry the trunk rule, meet
their 0.2 um pins only with a zero-length point, and the first via of
each net stands away from the pin, so both ports were open. Sign-off's own
extraction failed the same way and left every timing check unrun. A stub
script (flow/pin_stubs.tcl) draws a Metal3 wire from each pin to the net's
nearest Metal3 via at the pin's height (15.0 um for clk, 1.0 um for hclk),
after a search of the DEF found no other net's Metal3 shape or via within
0.5 um of either. The stubs are drawn at minimum width, so the clock tree
check fails the trunk rule's width on clk's root net. The finish stage now
runs the script, and the flow's SPEF is filtered of a net without
connections, which is named in the log. R3f is R3's finished layout with
the stubs (design area 2.916 mm2, utilization of the L 53.4%).

The sign-off run then found four more tree nets open, where the router
left a branch of a wide-rule net short of a pin on Metal1:

::

    clk_tap_lr1 (clk_balance_735985/A on Metal1 at 2065.965 610.680 um does not reach clk_tap_lr1_buffer/X)

Every open net carries the trunk rule, which spans Metal1 to Metal5, on a
pin of minimum width. The rule should start at Metal3, where the trunk is
routed, and the clock pins should be as wide as the rule's wire. Neither
change has run.

8 ECO
=====

flow/eco.tcl repairs the routed database on its extracted parasitics and
routes the touched nets again. On R3 it inserted 61 buffers for slew and
capacitance and 24 hold buffers, and moved or resized 1,136 cells. It did
not complete:

::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_trunk
    [ERROR GRT-0183] Net _007046_: heap underflow during 3D maze routing.

With -allow_congestion on the incremental global route, and then with
every net whose pins changed unrouted as well, the detailed router
stopped on wires that the repair had left non-orthogonal:

::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(32.88, 710.77) end=(33.6, 708.96), layer Metal2 on net net35004

R3f was therefore finished from R3 without the ECO, and the finish stage
now reads the detailed route, so that `make signoff` rebuilds R3f's chain.
The ECO stage stands outside it until it completes.

9 Sign-off
==========

The whole `signoff run` on R3f (signoff 1.6d, both modes, six cores, 58
minutes, most of it in the DRC deck) gave the figures of table 9.1 and
ended SIGNOFF FAIL. Sixteen checks failed only because their pending rows
described the state before routing and nothing failed under them; those
rows are removed, and the remaining misses are in signoff/pending. The run
wrote its figures to runs/signoff.csv. A second whole run on the same
layout, with the pending rows revised and the RTL carrying the
compare-stage fix, ended SIGNOFF OPEN with 21 checks passed (record among
them) and the same open items and figures.

===========================  ==========================================================
Check                        R3f
===========================  ==========================================================
setup, func                  slow -8.849 ns (1,091 of 18,358 endpoints, TNS -968.5 ns),
                             typical -2.277 ns
hold, func                   slow -0.083 ns (4 endpoints, u_data1_1 A_DIN among them),
                             fast -0.029 ns (10)
recovery, func, slow         -0.032 ns (2 endpoints, core reset release)
slew / capacitance, slow     546 / 100 pins over
port buffers                 155 ports reach logic without a buffer
clock slew at registers      met at the typical corner
routing                      4 open clock nets, 10 Min_Area markers on them
LVS                          the same 4 nets in pieces
DRC                          10 minimum-area markers (M3.d 1, M4.d 7, M5.d 2) on
                             the same nets; density not checked
antenna                      2 nets (ratios 216.7 and 339.8 against 200)
rtl                          1,765 of 8,932 registers' next states differ
equiv, gatesim, crossings    pass
grid, ir, power, macros      pass
===========================  ==========================================================

The rtl check also lists 497 RTL registers without a partner in the final
netlist (probe registers such as last_set, which synthesis merged), while
equiv (final against synthesized netlist) and gatesim (the bench on both
netlists) pass. Whether the unpartnered registers cause the differences
has not been checked.

The clock tree check on R3f gives insertion 2.597 ns and skew 0.869 ns at
the slow corner (0.615 ns typical, 0.545 ns fast), against 0.463 ns on the
tree's placement estimate. EM on the grid at 1.25 times peak current,
with the sign-off run's activity, puts one Via4 array under the bottom
right tap at 199.8% of the limit, Metal5 at 94.2% and Metal1 at 62.3%.

10 Not done
===========

- The ECO stage, and so hold and slew repair on the routed layout.
- The routed netlist precedes the compare-stage fix found by the four-state
  simulation, so the four-state run of the final netlist was not made.
- The NDR layer range and wider clock pins, and a placement on the frozen
  outline.
