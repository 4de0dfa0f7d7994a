=====================================
First clock tree, route and GDS
=====================================

1 Run
=====

The back end ran on the placed database of run P5 (*Placement of the
revised cache*), whose func WNS at placement is -4.13 ns. Setup is not
closed on this RTL, so the tree stage caps setup repair at 50 passes on the
worst endpoint and repairs hold in full. The stages are ``make flow-cts``,
``flow-route``, ``flow-final`` and ``flow-gds``, each an OpenROAD script
with its own checkpoint. Every stage ran with four threads.

Two runs decided something. R1 built one tap for each arm of the L and
routed with the global-route adjustments of 0.65 on Metal2, 0.5 on Metal3
and 0.15 above. R2 split each arm into two taps, balanced the subtrees,
spread the tie cells and routed with lighter adjustments. A copy of R2 with
the router stopped after twelve passes was started while R2 seemed stuck,
and was stopped once R2 ended clean, so the flow keeps the router's default
limit of 64 passes.

2 Clock tree
============

The clk root buffer sits at the clk pin on the left edge at the junction
height. It drives one tap buffer at the centroid of the sinks of each tap
and one for the eight clock gates. The tree builder then builds a tree
below each tap, below each gated clock and for hclk. The project's check
on R1's tree, with the platform's clock wire estimate, read:

::

    clock insertion clk  func  slow  3.838 ns limit 3.000 at u_geometry.u_rotation.product[1][79]$_DFF_P_/CLK FAIL
    clock skew      clk  func  slow  2.648 ns limit 0.600 from u_cache.u_probe.u_tag1.u_macro/B_CLK FAIL
    clock macros    clk  func  slow     28 pins from 1.190 to 1.642 ns

Three causes were found. The platform estimates clock wires at the
resistance of Metal2, which read the 2 mm trunk at 1.19 ns of slew at the
input of the LR tap buffer. The builder balances each listed net alone, so
the macro trees and the small gated trees ended more than 1 ns before the
geometry gate's tree of 2,287 registers. With a buffer every 200 um and
clock wires estimated on Metal3 to Metal5, the latest subtree still ended
at a mean of 2.89 ns, and with one every 400 um at 2.46 ns. R2 estimates
clock wires on Metal3 to Metal5 and routes them there, places a buffer
every 400 um, and cuts each arm across x into two taps. A balance step
then delays each early subtree at its root, one sg13g2_buf_4 a round,
until its mean sink arrival is within 60 ps of the latest subtree. It
placed 127 buffers in 12 rounds.

The project's clock tree check on the tree stage's database of R2, with
placement parasitics, reads at every mode:

::

    clock insertion clk  func  slow  2.918 ns limit 3.000 at u_cache.u_texel_read.data_pin[187]$_DFF_P_/CLK PASS
    clock skew      clk  func  slow  0.584 ns limit 0.600 from u_geometry.u_rotation.m10[0]$_DFFE_PN0P_/CLK PASS
    clock macros    clk  func  slow     28 pins from 2.617 to 2.712 ns
    clock insertion clk  func  fast  1.634 ns limit 3.000 at u_cache.u_texel_read.data_pin[187]$_DFF_P_/CLK PASS
    clock skew      clk  func  fast  0.523 ns limit 0.600 from u_geometry.u_rotation.m10[0]$_DFFE_PN0P_/CLK PASS

Both figures lie within 90 ps of their limits at the slow corner, so the
routed figures of section 5 decide. The worst single subtree is the
register tree of tap lr1, whose sinks spread over 0.55 ns.

Synthesis maps every constant to one tie cell of each kind. In R1's
global route, with the macro antenna cells, their nets reached 7,520 and
6,184 pins across the die (unused register resets and the macros' BIST,
mask and delay inputs). R2 copies the tie cells beside
their loads before the tree is built (10,264 copies), which also takes the
nets off the kit's fanout limit.

3 Global route
==============

R1 did not route. FastRoute ran its 50 extra passes for 26 minutes without
clearing overflow, then began to drop the trunk's non-default rule:

::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_tap_ul

A short run of the same database with two passes gave the overflow by
layer:

::

    Metal2          274793        134719           49.03%             1 /  7 / 7672
    Metal4          664929        204329           30.73%             1 /  9 / 16799
    Total          2434649        687882           28.25%            14 / 18 / 26116

Overall use was 28%, and the overflow lay in gcells of no capacity, over
the tag and store column and in the notch. The column of six macros stands
10 um from the notch and blocks Metal2 to Metal4 from y 1020 to 2246 um,
so a net from the probe logic above the tags to the LR arm below the notch
can only pass on the column's far side. Such nets (for example _37436_ from
(1077, 2260) to (1235, 1391) um) were routed straight through the notch.
The adjustments of 0.65 and 0.5 took away the detour's room. Spreading the
tie cells alone left 22,487 of overflow. With 0.1 on Metal2 and Metal3 and
0.05 above, the same database routed with 5, and R2 routed with none:

::

    Metal2          713841        253209           35.47%             0 /  0 /  0
    Metal4          770553        101134           13.12%             0 /  0 /  0
    Total          3575885        746815           20.88%             0 /  0 /  0

Before global routing the route stage places 4,745 sg13g2_antennanp cells
beside the macro inputs and beside the gates that macro outputs drive.
Antenna repair after global routing added 356 diodes and 250 jumpers and
ended with no violation. The global-route parasitics read a slow WNS of
-7.57 ns, against -4.37 ns at the tree stage, because the detours around the
column lengthen the probe's paths, and a hold WNS of -0.61 ns at both
corners.

4 Detailed route
================

The detailed router ran on R2's global route with four threads. Its passes
left the numbers of violations below, and the 33rd pass ended with none,
after 3 h 18 min (8 h 32 min of CPU, 9.0 GB at peak):

::

    pass  1: 55450   pass  3: 32133   pass  4: 2122   pass 11: 135
    pass 17:    97   pass 18:   136   pass 27:    7   pass 33:   0

The passes from the 11th to the 18th took up to 14 minutes each for
about 100 markers. The markers were not written out by pass, so where they
lay is not known. The antenna check of the routed database then found:

::

    [INFO ANT-0002] Found 70 net violations.
    [INFO ANT-0001] Found 80 pin violations.

The finish stage therefore adds diodes and routes again until the antenna
check is clean, before it places the fill. Its first run on R2 added 170
diodes, and its router went from 2,429 markers to 4 in 18 passes and
stayed there. It was stopped after 1 h 31 min, so its antenna loop has not
been seen to end. In that run repair_antennas rerouted its nets in a session
without the layer adjustments and dropped the rule of clk_trunk there
(GRT-0273), so the stage now sets them first; that change has not run. To
have a GDS meanwhile, R2 was finished once with the antenna loop off (R2a):
fill, final.odb, extraction and the stream took about two minutes.

5 Results
=========

Table 5.1 gives the runs' figures. Timing is from the flow's own
extraction with one set of RC rules for both corners. Area is the design
area with the macros, without fill.

=====================  ===========  ==========  ==========  ==========  ==========
Figure                 R1 tree      R1 route    R2 tree     R2 global   R2a routed
                                                            route
=====================  ===========  ==========  ==========  ==========  ==========
slow setup WNS (ns)    -5.03        -           -4.37       -7.57       -2.70
slow setup TNS (ns)    -1,963       -           -1,418      -3,067      -202
hold WNS, slow (ns)    0.097        -           0.055       -0.61       -0.99
hold WNS, fast (ns)    0.050        -           0.050       -0.62       -0.40
overflow               -            unfinished  -           0           -
router markers         -            -           -           -           0
antenna nets           -            -           -           0           69
area (mm2)             2.610        -           2.643       -           2.670
=====================  ===========  ==========  ==========  ==========  ==========

The stage times with four threads were 4 minutes for R1's tree, 26 minutes
of R1's global route before it was stopped, 5 minutes for R2's tree, 5 for
its antenna cells and global route, 3 h 23 min for its detailed route
(pin access included), and about 2 for R2a's finish and stream. The GDS
came 6 h 30 min after the start of the work, against a target of 2.5 h.

The clock tree check on R2a's final database (make flow-check-clock-tree)
passes at the fast corner and fails at the slow one:

::

    clock insertion clk  func  slow  2.088 ns limit 3.000 at u_raster_input.queue_data[0][86]$_DFFE_PP_/CLK PASS
    clock skew      clk  func  slow  0.948 ns limit 0.600 from u_geometry.u_point_delay.g_stages.stage[5][15]$_DFF_P_/CLK FAIL
    clock macros    clk  func  slow     28 pins from 1.913 to 2.040 ns
    clock skew      clk  func  fast  0.395 ns limit 0.600 from u_geometry.u_point_delay.g_stages.stage[5][15]$_DFF_P_/CLK PASS
    clock slew      clk  func  slow  0.121 ns over 10928 pins, worst at clkbuf_0_u_cache.u_store.gen_entry\[0\].u_gate.gated_clk/X; the SDC sets no clock-path limit

Shift mode reads the same. Every trunk net carries the rule, and every
routed trunk wire is drawn at twice the width but for pin stubs shorter
than a row. The routed insertion is 0.8 ns below the tree stage's estimate,
because the routed clock wires are faster than the Metal3 to Metal5
average. The balance buffers keep their delay, so the latest sink
(u_raster_input, ten balance buffers behind tap ul0) now ends 0.95 ns after
the earliest, which sits under the geometry gate's wire-heavy tree with
none. The estimate therefore cannot balance the tree to 0.6 ns, and cell
chains and wires also scale apart between the corners. The bad-input target (make flow-check-clock-tree-bad) took the
rule off clk_trunk in a copy of the same database, and the check printed
``clock rule      clk  level 1 clk_trunk no rule FAIL``.

The worst hold paths after routing end at the data inputs of u_data1_0
and u_data1_1 at both corners (-0.987 ns slow, -0.40 ns fast), so the SRAM
input hold of review finding R12 is not met after routing. The
worst setup paths are the rotation products (-2.70 ns).

6 Open and unchecked
====================

- The netlist is that of run P5, not the present RTL.
- Clock skew at the slow corner (0.948 ns) and hold at both corners fail
  on the routed layout. The tree must be balanced on routed or
  global-route parasitics, and hold repaired after routing.
- R2a carries 69 nets over the antenna ratio. The finish stage with its
  antenna loop was stopped at 4 router markers and has not been seen to
  end.
- report_check_types counts 33 pins over the kit's fanout of 8, among them
  the roots of the hclk tree and of five gated trees (16 loads each).
  Whether the antenna diodes account for the data nets among them was not
  checked.
- The markers of the detailed router's slow passes were not located.
- The check extracts with one set of RC rules at both corners, while
  sign-off uses maximum RC at the slow corner and minimum at the fast one.
- No sign-off run was made on the routed database, and DRC and LVS of the
  GDS were not run.

7 Correction: routed timing without wire load
=============================================

The routed figures of sections 3 to 6 came from extract_parasitics alone,
which left the timer without any wire load on the routed nets. With the
SPEF written and read back, clk_trunk carries 0.53 pF of wire where the
stage had read none:

::

    Net clk_trunk                  before        after read_spef
     Wire capacitance:             0.00          0.53-0.53

Read that way, R2a's slow setup is WNS -10.87 ns and TNS -4,743 ns (one
corner, func), against the -2.70 ns of table 5.1. The clock tree check had
the same fault, so the routed insertion and skew above, and the claim that
the routed clock wires are faster than the placement estimate, do not
stand. With the SPEF read back, the routed clock pin arrivals lie on
average 0.11 ns later than the placement estimate of the tree stage (0.62
ns at most), and report_clock_skew gives 1.83 ns on the worst setup path,
a clock gate at the trunk against a leaf register. The finish stage and
the clock tree check now read the SPEF back (*Route of the present RTL*).

A whole sign-off run on R2a (signoff 1.6d, with its own extraction) gave
these figures, among others:

=====================================  =====================================
Check                                  R2a
=====================================  =====================================
setup, func, slow                      -12.52 ns, 3,707 of 15,853 endpoints
hold, func, slow / fast                -0.418 / -0.241 ns
clock slew at registers, typical       150 pins over 150 ps, worst 618 ps
max slew / capacitance, slow           770 / 197 pins over
fanout                                 6 pins over 8 (tree roots, 16)
antenna                                70 nets
grid and LVS                           VDD in two pieces near the notch
=====================================  =====================================

Its crossing entries named the registers with their module path, which the
flat netlist does not carry, and 22 reserved or unused inputs had no
entry; both are mended in the configuration.
