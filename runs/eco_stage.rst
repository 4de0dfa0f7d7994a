==================================
ECO stage on the routed layout
==================================

The ECO stage repairs hold at both corners, output hold, slew and
capacitance on the detailed route, timed with the route's own extracted
parasitics, and routes only the nets that the repair changed. Runs E1 to
E4 start from a copy of the detailed route of run R4 (placement P14, tree
T9, global route G3). Every OpenROAD session ran with four threads,
including the detailed router.

1 Runs
======

Table 1.1 lists the runs. D1 is a detailed route of R4's database with
nothing changed, made to see what the router alone does to a routed block.

====  ==========================================  ==========================================
Run   Stage as run                                Result
====  ==========================================  ==========================================
E1    repair, detailed route, then up to two      first route clean after 7 passes; the
      rounds of repair_antennas with a reroute    first antenna round ended on 1 short
      each                                        after 20 passes; stopped in the second
E2    E1 without the antenna rounds               stopped, since E1 gave its antenna count
E3    E2 with diodes on the antenna nets that     both routes clean; failed its own checks
      the ECO added                               (4 clock nets open, 1 new antenna net)
D1    detailed route of R4, nothing changed,      clean; 7 clock nets open; the same with
      three passes                                every clock wire marked FIXED
E4    E3 with the clock wires kept aside during   the stage as committed (section 5)
      each route, diode rounds repeated
====  ==========================================  ==========================================

2 DRT-1010
==========

The stage as first written stopped in the detailed router on the ECO of
run R3:

::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(32.88, 710.77)
      end=(33.6, 708.96), layer Metal2 on net net35004

The stage extracted parasitics in the same session, ahead of the repair.
extract_parasitics reorders the wire of every net in the block before it
extracts, and the reordered encoding ends the segment after a turn on a
point that carries an extension. The router's wire reader closes a path at
a turn only when the next point has no extension, so it joins the two
segments into one diagonal. On R4's detailed route the count of nets with
such a turn is 0 as read and 3,177 after extract_parasitics alone, with no
other command in the session. The reordering also drops the router's
patches, which is why destroying the wires of the nets with a turn let the
router start but left it at 1,094,155 violations after its first pass.

The extraction now runs in a session of its own that writes the SPEF and
saves no database (ECO_EXTRACT=1), and the repair session reads that SPEF
for each corner. With it, no DRT-1010 was raised in E1 to E4.

3 Other stops
=============

Three more faults were met and worked around in the stage:

- repair_design with the detailed-route parasitics source builds its
  buffer trees from the global routes, which the session reads back from
  the stored guides, and stopped on one of them:
  ``[ERROR RSZ-0074] Failed to build tree from global routes for pin
  '_113326_/Y' and net '_046502_' ... found route to 1 pins, expected 2``.
  repair_design now estimates changed nets by their Steiner trees, and
  repair_timing takes the detailed-route source itself.
- repair_design reported every slew and capacitance violation repaired,
  while 100 pins stayed over their limit. Their nets detour around the
  macro column, so the routed wire is 2 to 6 times the bounding box (net
  _006192_: 1,221 um of wire for 217 um), and the Steiner estimate that
  sizes the repair sees no violation. The stage upsizes the drivers of
  such nets (buf and inv to size 4 or 8) and buffers the others at their
  output. A second repair_design with a maximum wire length of 300 um
  cleared 80 of the 100 pins but inserted 4,998 buffers on 2,970 nets, and
  one of 1,000 um cleared 2.
- insert_buffer without -buffer_name stops on a null pointer (signal 11 in
  odb::dbBlock::makeNewInstName).

4 Clock nets in a second detailed route
=======================================

The detailed router opens the nets with the trunk rule whenever it runs
again on a routed block. Run D1 routed R4's database with nothing changed
for three passes and ended clean, but left seven nets in pieces that were
whole as read:

::

    after: {clk (2 pieces)} {hclk (2 pieces)} {clk_tap_gates (2 pieces)}
      {clk_tap_lr0 (2 pieces)} {clk_tap_ll0 (3 pieces)} {clk_trunk (3 pieces)}
      {clk_trunk_gates (2 pieces)}

With every clock net's wire type set to FIXED the result was the same. In
E3 the port wire of clk lost its Metal3 shape, and clk_trunk went from 98
to 126 shapes, with new Metal5. R4's final database, after the finish
stage's two antenna rounds, holds clk_trunk in 8 pieces and hclk in 2,
which accounts for the open trunk and the hold misses of R4's sign-off.

The stage therefore copies the wire of every clock net into the net's
global wire, which the router does not read, ahead of each detailed route,
and puts it back afterwards. It counts the pieces of every clock net (the
clock nets, the nets with a rule, and the two clock ports) from its wire
shapes, via boxes and pin shapes, and fails if any is open at the end. Run
on R4's final database the count names hclk (2 pieces) and clk_trunk (8
pieces), and on R4's detailed route it finds all 2,184 clock nets whole.
Section 8 gives the form that replaced the global wire.

5 The stage
===========

The stage takes 9_antenna.odb, the detailed route after the antenna
stage's rounds, and writes 9_eco.odb, which the finish stage reads. Its
steps are:

1. Extract the routed layout and write the SPEF, in a session that saves
   nothing.
2. Read the SPEF for the slow and the fast corner, and count the clock
   nets' pieces and the antenna nets as routed.
3. repair_design with a slew and capacitance margin of 15%, once more with
   scan_en free for the macros' memory enables, then upsize or buffer the
   drivers of nets still over a limit on the extracted parasitics.
4. repair_timing -setup with sizing and pin swaps only, then
   repair_timing -hold with a margin of 0.05 ns at both corners.
5. Legalize with every unchanged cell held (FIRM), destroy the wires of
   every new, resized or moved cell's nets and of every net whose pins
   changed, and route them globally (incremental).
6. Detailed route with every unchanged clock net held as special wires,
   except those with Metal1 or Metal2 over a new or moved cell, which are
   routed with the changed nets (section 8).
7. For antenna nets that the ECO added, a diode beside each gate they
   drive, and those nets routed again, up to two rounds.
8. Fail on any routing violation, open clock net or added antenna net;
   otherwise write 9_eco.odb and time it on its own extraction.

The antenna nets of the detailed route are repaired ahead of the stage,
by the finish stage's rounds run on 9_route.odb (the antenna stage,
section 9). A repair_antennas round inside the stage (E1) put diodes on
125 nets, rerouted for over half an hour and ended on a short to the VDD
via stack at (1125.1, 2173.5) um on Metal3, the place of R4's short with
VDD after its finish stage.

6 Results
=========

E4 was run with the clock wires kept aside as global wires (section 4).
Table 6.1 gives R4's detailed route as the stage reads it and the ECO's
result (E4), from the flow's own extraction, whose rules are nominal, with
both corners loaded in one session.

=======================================  ====================  ====================
Figure                                   R4 as routed          E4
=======================================  ====================  ====================
Slow setup WNS / TNS (ns)                -4.798 / -257.05      -3.136 / -147.63
Slow hold WNS (ns)                       -0.031                0.080
Fast hold WNS (ns)                       0.003                 -0.005
Slew / capacitance / fanout pins over    118 / 41 / 5          11 / 7 / 0
Router's violations at the end           0                     0
Antenna nets                             122                   117, none added
Clock nets open (of 2,184)               0                     0
=======================================  ====================  ====================

The repair inserted 54 buffers and resized 15 cells in repair_design,
upsized 27 drivers and buffered 25 for the detours, and added 26 hold
buffers. Legalization moved only the 147 new and resized cells, and 302
nets were routed again, none of them a clock net. The first detailed route
went from 3,281 violations to 0 in 8 passes:

::

    pass 0: 3281   pass 1: 471   pass 2: 373   pass 3: 30
    pass 4:    9   pass 5:   4   pass 6:   4   pass 7:  0

Seven nets broke the antenna rule only after the ECO's route, and 12
diodes beside their gates took them off the list; their route went from
457 violations to 0 in 6 passes. The stage took 27 min 15 s (84 s of
extraction, 25 min 51 s of repair and routing).

Table 6.2 compares sign-off's timing groups (signoff 1.6d) on R4's final
database, from its whole run, with E4's database. E4 was judged by
`signoff run --only timing` through a copy of the configuration whose odb
names 9_eco.odb, so its layout has no fill and no clock port stubs.

=======================================  ======================  =========================
Item                                     R4 final                E4
=======================================  ======================  =========================
Setup, slow, func                        -6.175 ns, 683          -3.900 ns, 922 endpoints,
                                         endpoints, TNS -540.6   TNS -401.4
Setup, typical, func                     -0.870 ns               0.437 ns
Hold, slow, func                         -0.486 ns (198)         0.034 ns
Hold, fast, func                         -0.305 ns (374)         -0.033 ns (3), A_DIN[6]
                                                                 of u_store_lo
Hold, fast, shift                        not recorded            -0.002 ns (2), rin_data[26]
Output hold, slow / fast                 -0.018 / -0.058 ns      0.278 / 0.130 ns
Slew / capacitance pins, slow            224 / 78                70 / 40
Port skew at clk, slow                   0.584 ns                0.308 ns
Register clock slew, typical             273.8 ps                282.1 ps
=======================================  ======================  =========================

Hold now passes at the slow corner, output hold at every corner, and the
port skew at clk is within its limit, with the trunk whole. The
fast corner misses on three SRAM data inputs by up to 33 ps: the repair
met 0.051 ns on estimates of the new nets, and the route and sign-off's
minimum RC took the margin away.

7 Finish with the clock wires kept aside, E4g
=============================================

The finish stage now opens 9_eco, holds the cells as routed while
repair_antennas legalizes its diodes, and keeps the wire of every clock
net whose pins the round leaves alone aside during each detailed route.
A clock net that gains a diode is routed again with the rest. It fails on
an open clock net. Run E4g took E4's database (build/flow_e4g) with the
committed scripts, eight router threads, in 29 minutes:

::

    finish: antenna round 0, clock nets with new diodes: clk_tap_gates clknet_5_0__leaf_u_cache.u_texel_read.output_clk
    finish: antenna round 1, clock nets with new diodes: clk_tap_gates clknet_5_0__leaf_u_cache.u_texel_read.output_clk
    finish: 2184 clock nets whole

==================================  ======================  ======================
Figure                              E4f                     E4g
==================================  ======================  ======================
Antenna nets, first and last        117, 3                  117, 2
Router violations at the end        0                       0
Clock nets open (stage's count)     clk_trunk in 8 pieces   none
Hold, slow / fast (flow's timing)   -0.450 / -0.351 ns      +0.088 / +0.021 ns
Setup, slow (flow's timing)         -3.175 ns               -3.237 ns
==================================  ======================  ======================

clk_tap_gates, a trunk net, gained diodes in both rounds, since R4
predates the diodes that the global route stage now puts at each trunk
load, and it was routed again and came out whole.

Sign-off's routing check on E4g's final database (run outside the
repository with its configuration pointed at build/flow_e4g) finds no open
net, but ten shorts and one cut short, every one between a clock net and a
signal net:

::

    FAIL  routing      4 of 11 items passed, 311 s
          fail shorts: 10 shorts: clknet_leaf_19_u_geometry.gated_clk_split_3 to
            u_cache.u_texel_read.issue_entry[51] on Metal2 at 548.640 928.200 um, ...
          fail rules/Short/Metal5: 14 ... _033882_ and clknet_0_clk_tap_ul0_regs at 373.878 2335.200 um

A wire kept aside as a global wire is not seen by the router, which routes
the nets around the diodes across its place, and the wire put back then
shorts with them. R4 after its finish stage had the opposite fault, open
clock nets and one short. The clock wires must stay visible to the router
as fixed shapes during the route: as special wires of a special net, which
the router takes as obstructions and does not route, turned back into the
net's wire afterwards. Section 8 gives that change.

8 Clock wires held as special wires, E4h
========================================

Every clock net whose pins a route leaves alone is now held during the
route as a special net. Its wire segments, the router's patches and its
vias stand as special wires of the same shapes, which the router does not
route and keeps its other nets clear of. Its regular wire waits as the
net's global wire, and once the route ends the net is made regular again
with that wire. Three faults of the router shaped the change:

- The router's guide reader stops on the guides of a special net
  (``[ERROR DRT-0218] Guide is not connected to design for net clk``), so
  a held net's guides are taken off for the route and put back with its
  wire.
- The router reads each pin's preferred access points from the database
  and keeps them for the pins of a special net. When it writes back, it
  first deletes the stored access points of every cell whose pin access it
  redid and then sets those kept ones, and it stopped with signal 11 in
  ``dbITerm::setAccessPoint``. The preferred access points of a held net's
  pins are cleared before the route and are left cleared.
- A second detailed route in one session does not read the block again
  but keeps its first view of every net, special or not (E4g's log reads
  the design once for its two rounds). The finish stage therefore runs
  each antenna round in an OpenROAD session of its own. In the ECO stage,
  whose routes share one session, later routes hold only the nets held in
  the first. A net held there whose pins changed stops the stage, and one
  that lost its wire with its pins unchanged takes back the copy that the
  last restore kept (run E4i below).

The database's path iterator leaves out the router's patches, which are
read from the wire's encoding instead. The clock wires of E4's database
hold 70,159 shapes, 9,351 of them patches, and none has two odd sides,
which the router would refuse as a special wire. The restore fails if the
router wrote a wire for a held net, or if a net's shapes or guides differ
from those it had before. Held and restored on E4's database without a
route, all 2,184 clock nets came back with the same shapes and guides and
none open. A held net given a wire, one given a guide and one whose record
lost a shape were each rejected.

E4's database itself holds nine clock-to-signal shorts at sign-off's
routing check (table 8.2), made by the ECO's own route while the clock
wires were out of its sight. Two of them are among E4g's ten: entries[112]
against a store clock leaf at (594.2, 1064.3) um and issue_entry[51]
against clknet_leaf_19_u_geometry.gated_clk_split_3 at (548.6, 928.2) um,
both on Metal2. At the first, the ECO placed hold52793, whose input pin
lies under the leaf's Metal2 wire and Via2, and no route of entries[112]
reaches it while the leaf is held. The first round of E4h ended on that
short at its pass limit:

::

    violation type: Short
      srcs: net:u_cache.u_store.entries\[112\]
            net:clknet_4_7__leaf_u_cache.u_store.gen_entry\[0\].u_gate.gated_clk
      bbox = (594.1400, 1064.3000) - (594.3400, 1064.4250) on Layer Metal2

A finish round whose last violations name a held clock net is now routed
once more, in a new session, with that net released. For the ECO stage,
whose first route has no second try, every clock net with Metal1 or Metal2
over a cell that the repair added, resized or moved is routed with the
changed nets. Against the 159 cells in which E4's database differs from
R4's route, that names 16 clock nets, both leaves above among them.

Run E4h took a copy of E4's database (build/flow_e4h, E4g's input) through
the finish stage of commit "Clear the preferred access points of held clock
pins" with eight router threads, in 31 min 46 s:

::

    finish: antenna round 0, clock nets with new diodes: clk_tap_gates clknet_5_0__leaf_u_cache.u_texel_read.output_clk
    finish: 2182 clock nets held
    finish: held clock nets in the router's violations: clknet_4_7__leaf_u_cache.u_store.gen_entry\[0\].u_gate.gated_clk
    finish: antenna round 0 routed again, clock nets released: clknet_4_7__leaf_u_cache.u_store.gen_entry\[0\].u_gate.gated_clk
    finish: antenna round 1, clock nets with new diodes: clk_tap_gates clknet_5_0__leaf_u_cache.u_texel_read.output_clk
    finish: 2184 clock nets whole

The first route went from 2,860 violations to 1 in 19 passes, the route
with the leaf released from 1 to 0 in 4, and the second round from 154 to
0 in 6. Sign-off's routing check (signoff 1.6d) was run by ``signoff run
--only routing`` through a copy of the configuration whose files name
E4h's final database, its GDS streamed by the commands of the flow's GDS
target, and the synthesized netlist that E4g used. Table 8.1 compares E4h
with E4g.

==================================  ======================  ======================
Figure                              E4g                     E4h
==================================  ======================  ======================
Antenna nets, each round and last   117, 4, 2               117, 6, 1
Router violations after each route  0, 0                    1, 0 (leaf released),
                                                            0
Clock nets open (stage's count)     none                    none
Sign-off routing items passed       4 of 11                 6 of 6
Shorts (sign-off)                   10, and 1 cut short     0
Open signal nets (sign-off)         0                       0 of 111,662
Hold, slow / fast (flow's timing)   +0.088 / +0.021 ns      +0.089 / +0.012 ns
Setup, slow (flow's timing)         -3.237 ns, TNS -149.42  -3.280 ns, TNS -148.97
Run time                            28 min 35 s             31 min 46 s
==================================  ======================  ======================

The antenna net left is clknet_5_0__leaf_u_cache.u_texel_read.output_clk,
at a ratio of 225.6 against 200 on Metal2, the net and ratio left in R4's
finished database. It gains diodes in both rounds and keeps the ratio.

Run E4i took a copy of R4's detailed route (build/flow_e4i) through the ECO
stage with four threads. Its repair matched E4's (147 cells new, resized or
moved, 302 nets routed again), 15 clock nets lay over those cells and were
routed with them, and the other 2,169 were held. The first attempt stopped
in its antenna round, because u_geometry.gated_clk, held in the first
route, had no wire when the round held the clock nets again, with its pins
unchanged. One of the round's four new antenna nets, scan_en_split_051149,
drives the scan enable of that net's clock gate, so a diode went in beside
the gate. The same round on E4's database lost no clock wire, and what
removed the wire was not found. With the kept copies, the second attempt
named 11 such nets, clk_trunk_gates among them, and gave each its copy
back:

::

    clock wires: u_geometry.gated_clk lost its wire since the last route and takes back its copy
    clock wires: clk_trunk_gates lost its wire since the last route and takes back its copy
    ...
    eco: 0 routing violations left
    eco: 0 clock nets open after routing:

Its first route went from 3,447 violations to 0 in 7 passes and its
antenna route, for 10 diodes on 4 nets, from 485 to 0 in 6. The second
attempt took 28 min 49 s, after the first attempt's extraction of 78 s.
Sign-off's routing check was run on E4's and E4i's databases as on E4h,
each with a DEF written from the database and streamed to GDS. Table 8.2
compares the two ECO runs.

==================================  ======================  ======================
Figure                              E4                      E4i
==================================  ======================  ======================
Clock nets held in the first route  none (kept aside)       2,169 (15 routed)
Router violations at the end        0                       0
Clock nets open (stage's count)     0                       0
Sign-off routing items passed       4 of 9                  6 of 6
Shorts (sign-off)                   9                       0
Open signal nets (sign-off)         0 of 111,662            0 of 111,662
Slow setup WNS / TNS (ns)           -3.136 / -147.63        -3.121 / -170.06
Slow / fast hold WNS (ns)           0.080 / -0.005          0.080 / 0.049
==================================  ======================  ======================

9 Setup repair, memory enables and the antenna stage, E13
=========================================================

Runs E13 to E13c start from the detailed route of trial F13 (the first
complete commit of change 6, runs/frozen_outline.rst section 16), whose
flow extraction read -0.524 ns of setup (34 endpoints, TNS -2.91 ns).
F13's RTL is not main's, so these runs test the stages, not the design.

E13 added setup repair to the stage on the extracted parasitics. Buffering
needs the global routes of the nets it splits, which the routed block
holds only as guides, and repair_timing stopped with RSZ-0074 on its first
buffer, so the stage sizes and swaps pins only. That took setup to
-0.122 ns (49 cells resized, 22 pin swaps) before the reroute and -0.191
ns, TNS -0.60, after it, with hold at +0.066 ns slow and +0.048 ns fast,
no routing violation and every clock net whole. The finish stage and the
GDS then ran, and a whole sign-off run was made on the result (not
recorded, since the RTL is not main's):

============  =========================================================
Group         E13, sign-off 1.6d
============  =========================================================
Passed        design, bench, size, placement, structure, antenna, grid,
              crossings, equiv, macros, coverage, parasitics, corners,
              mutants, gatesim, exceptions, constrained, clocks, sdc,
              power, routing, rtl, ir, lvs, drc (25 groups)
slack         setup -5.226 ns slow (90 endpoints), -0.287 ns typical;
              hold +0.052 ns
electrical    51 slew and 2 capacitance pins at the slow corner
goals         line throughput 0.613
record        no row, since the run was not recorded
============  =========================================================

Two causes made the slack and electrical misses:

- Every macro's A_MEN and B_MEN take the inverse of scan_en. Synthesis
  merged the fourteen inverters into one, which drove all 28 pins across
  the die at 8 to 12 ns of slew. The function mode's case analysis makes
  the net constant, so repair_design left it alone at every stage. The
  stage now runs repair_design once more with scan_en free: in E13b it
  put 24 buffers on three nets, and setup came to -0.103 ns before the
  reroute.
- The finish stage's first antenna round put a diode on net _000263_
  (u_cache.u_probe.lookup_entry[8]'s input), and its route took the net
  from 87 to 331 fF round the tag channels' right ends. The finish
  stage's routed setup fell from -0.19 to -4.33 ns on it, and sign-off
  read -5.23 ns with a 7.2 ns slew. The antenna rounds now run on the
  detailed route in a stage of their own (the finish stage's rounds with
  FINISH_ANTENNA set), ahead of the ECO's extraction, so that the ECO
  times and repairs what the diodes did.

E13c ran the chain so: the antenna stage (two rounds, 1,065 s, a diode on
clk_trunk in the first, no clock net open) read -4.264 ns in the ECO's
extraction, the ECO buffered the drivers of two detoured nets and sized
for setup, and reached -0.087 ns (TNS -0.12) before its reroute, with hold
at +0.065 ns slow and +0.056 ns fast.

10 The chain on the present RTL, F15h
=====================================

F15h's detailed route (runs/frozen_outline.rst section 18) went through
the chain as committed. The antenna stage's two rounds took 1,630 s and
left no clock net open; the ECO's extraction then read -1.270 ns of setup
(TNS -8.96) and hold of +0.017 ns slow and +0.009 ns fast.

The first ECO round upsized one driver and buffered seven over the slew or
capacitance limit, sized for setup to -0.090 ns (TNS -0.16) and repaired
hold to +0.053 ns slow and +0.050 ns fast. It changed 136 cells and routed
324 nets again, with 33 diodes on the ten nets that its route had left
over the antenna ratio, and ended with no routing violation and every
clock net whole after 53 minutes. Its own extraction then read -3.367 ns
(TNS -48.58, 72 endpoints): 13 nets of the probe had grown by over 0.1 pF
in the reroute, the worst from 0.104 to 0.478 pF (net37264), as in E13c.
The second round, which the chain runs for this, was cut by a restart of
the machine before it ended, and its database was lost with the build
folder.

Run F15h1 took the first round's result through the finish stage (674 s,
one antenna round) and the GDS, and sign-off's run on it was cut by the
same restart before its drc, lvs, routing, clocks, ir, rtl, gatesim and
mutants groups had reported. Of the groups that reported, lock, design,
size, bench, placement, structure, antenna, grid, crossings, equiv,
coverage, macros, parasitics and corners passed. electrical failed at the
slow corner on 28 slew pins (worst scan_en_buffer_2_1_8/A, 3.378 ns: the
ECO repairs with scan_en free and leaves the scan enable's own buffers
alone), 18 capacitance pins (worst fanout59395/X, 504 fF) and one fanout
pin (a clock buffer of a tag gate, 16 against 8), and at the typical and
fast corners on the memory enables of one tag macro (0.654 and 0.495 ns).
slack failed at slow setup only, -4.104 ns (161 of 21,528 endpoints, TNS
-92.28, staged_write[13] to compare_stale[1]); hold and typical setup
passed. The run is not recorded in runs/signoff.csv, since it did not end.

11 Both rounds and sign-off, E15
================================

The chain of commit "Run the whole sign-off of make signoff with
--record" (main's RTL before change 7) was built again from synthesis.
Placement, tree and global route gave F15h's figures exactly, the detailed
route again had 0 violations and 104 antenna nets, and the antenna stage
and the first ECO round gave the figures of section 10 (-1.270 ns routed,
-0.090 ns sized, -3.367 ns after its reroute). Run E15 is this chain to
the GDS with both ECO rounds.

The second round read the first round's extraction, upsized one driver
over the capacitance limit, sized for setup to -0.118 ns (TNS -0.25) and
kept hold at +0.052 ns slow and +0.050 ns fast. It changed 34 cells and
routed 100 nets again, with 11 diodes on two nets, and ended with no
routing violation and every clock net whole. Its own extraction read
-2.846 ns (TNS -121.61), so the second reroute took other nets of the
probe round the tag channels' right ends, as the first had. Table 11.1
gives the setup of each step in the flow's timing.

==================================  ==================  ==================
Step                                WNS (ns)            TNS (ns)
==================================  ==================  ==================
Routed, after the antenna stage     -1.270              -8.96
First round, sized                  -0.090              -0.16
First round, routed and extracted   -3.367              -48.58
Second round, sized                 -0.118              -0.25
Second round, routed and extracted  -2.846              -121.61
==================================  ==================  ==================

Sign-off ran every group but drc on E15's GDS with --record (drc was left
out for time, and the run is therefore no sign-off). lock, design, size,
bench, structure, placement, crossings, coverage, equiv, grid, corners,
macros, gatesim, exceptions, constrained, sdc, power, mutants and ir
passed, and routing, antenna, parasitics, lvs and rtl found nothing but
reported their R4 pending rows as stale. Hold passed at every corner in
both modes. The misses are these:

* slack: slow func setup -3.538 ns, 299 of 21,528 endpoints, TNS -226.8
  ns. The worst path runs from front_from_pin[0] through a fanout tree of
  buffers kept from global placement (place38636, buf_1, 1.85 ns, and
  place38635, 1.78 ns, on detoured nets) to compare_stale[1].
* electrical: at the slow corner 11 slew pins (worst 3.364 ns against
  2.507), 16 capacitance pins (worst place38636/X, 497.4 fF) and one
  fanout pin (a store gate's root clock buffer, 16 loads), and at the
  typical and fast corners the memory enables of tag macro 2.
* clocks: port skew 0.541 ns at clk (7 of 297 port registers), and a
  register clock slew of 186.5 ps at the typical corner (4 pins).
* goals: bench_line_throughput 0.613 on this RTL, which levels per pixel
  (change 7) replaces.

12 Reroutes on F9d, E16 to E19
===============================

Run E16 is F9d's chain (the level RTL, *Frozen outline and the registers
at the macro pins*, section 22)
from its antenna stage database through the ECO stage of commit "Give the
slack pending row F9d's first ECO round", whose flow inputs are F9d's to
the byte. Every form below repairs alike: extraction -0.722 ns (TNS
-15.54), the first round sized to -0.141 ns (TNS -0.23) and hold repaired
to +0.051 ns slow and +0.050 ns fast, with 167 cells new, resized or moved
and 454 nets to route again. Only the reroute differs. Table 12.1 lists
the forms. Routing ran with eight threads (seven in E16b, E16c), beside
other runs.

=====  ==========================================  ==========================================
Run    Reroute as run                              Result
=====  ==========================================  ==========================================
E16    the stage as committed: the wires of the    incremental global route ended with
       touched nets destroyed ahead of the         congestion; the detailed route left three
       incremental global route                    Metal3 shorts of net37875 to VDD at
                                                   (1123.5, 2362.5) um, and net50363 stayed
                                                   over the antenna ratio after two diode
                                                   rounds: ECO FAIL. Its database, extracted,
                                                   reads -1.608 ns (TNS -23.61), hold +0.045
                                                   slow and +0.049 ns fast
E16b   the wires left for the incremental route    the router destroyed all 454 wires itself
       to destroy                                  and still ended with congestion; 187 of
                                                   the 454 nets got guides over twice their
                                                   half perimeter (net43223: 2,801 um of
                                                   guides for a wire of 455 um); stopped in
                                                   the detailed route to free cores
E16c   first-route guides for every touched net    stopped at the end of its detailed route,
                                                   on a name clash between the trial's
                                                   procedures and the clock wire procedures;
                                                   no result
E17    first-route guides for every touched net,   34 violations after 17 passes: Metal4
       a new net given the guides of the nets its  shorts of u_cache.u_probe.u_tag0.
       pins were on                                memory_enable, which the round had
                                                   buffered, to VDD and VSS at the macros'
                                                   supply pins (e.g. (363.3, 728.1) um), and
                                                   net37875 and net41234 to VDD at the strap;
                                                   stopped
E18    first-route guides only for the nets whose  two violations left, both net41234 to VDD
       pins are unchanged (212 of 454); the nets   at (1121.0, 2362.5) um; routed again alone
       in a violation routed again                 twice, still shorted; the session then
                                                   stopped on an edit of the script, which
                                                   OpenROAD reads as it runs
E19    E18, with the signal nets of every cell     one violation after the first route; 37
       within 5 um and then 10 um of a violation   nets within 5 um routed again left three
       routed again, and the nets in a violation   (net41234 twice and net37875, to VDD at
       given guides over their pins' box widened   the strap); 106 nets within 10 um routed
       by 15 um                                    again fell from 934 violations to 5 in 16
                                                   passes; stopped for E20's sign-off run
=====  ==========================================  ==========================================

The stage as committed routed every touched net round its own old tracks.
In a session that reads a routed block, the incremental global route
starts with every wire of the block counted as an obstruction, and it
frees a dirty net's tracks only when it destroys that net's wire itself
(updateDirtyNets, destroyNetWire and removeWireUsage in OpenROAD's global
router, read in its source). The stage destroyed the wires ahead of it,
so their tracks stayed taken. E16b shows that this is not the whole
cause: with those tracks freed, the other nets' wires, counted as
obstructions, still fill the edges at the tag channels' right ends, which
the negotiated first route had found room in. A script that compares the
wire of every net before and after a round gives the damage. In E15's
first round 122 of the 993 nets routed again came out over twice their
half perimeter and 50 um longer: net37264 went from 530 to 2,969 um and
the net of place38635 from 324 to 2,165 um. In E16, 12 nets that existed
before the round grew by over twice and 200 um (net43223 from 455 to
2,521 um, net42087 from 503 to 2,580 um, the clock leaf
clknet_leaf_62_clk_tap_ll1 from 147 to 685 um), 8.0 mm in all.

First-route guides remove the detours of the nets whose pins are
unchanged, but not of the nets that a buffer split, and given to the
memory enable net that a round buffers they cause shorts at the macros'
supply pins (E17). The last shorts, of net37875 and net41234, lie on the
via stack of the VDD TopMetal1 strap at x 1119.8 to 1129.8 um, at the
rail y 2362.5 um. Each of these nets joins cells under the strap on the
two sides of that rail, and the stack's pads close Metal2 to Metal5
across the strap's width at every rail (*Frozen outline and the
registers at the macro pins*, section 23), so that the net has to leave the strap's width to cross the rail.
The first detailed route found that way for them. The ECO's routes, with
the held clock wires fixed and the corridor full, did not.

The stage in the repository is E19's form. It has not passed on F9d, and
the stage as it was before (E16) fails there too, so make's default chain
stops at the ECO stage on the present layout. ECO_ROUNDS=0 takes the
antenna stage's database on without the ECO, which run E20 used for a
whole sign-off run of the level RTL's layout (section 13). F18's narrower
via stacks take away the pads beside the strap's centre on which every
one of these shorts lies, and are the next form to route.

13 Sign-off without the ECO, E20
=================================

Run E20 takes F9d's antenna stage database through the finish stage and
the GDS with the ECO left out (make ECO_ROUNDS=0, commit "Route the ECO's
touched nets on their first-route guides ..."), and `make ECO_ROUNDS=0
signoff` then ran the whole sign-off (signoff 1.6d, every group, drc
included) with --record, so runs/signoff.csv holds E20's figures. The
finish stage's two antenna rounds (17 minutes) added diodes to the two
nets that the antenna stage had left and did not clear them, and kept
every clock net whole.

Sign-off passed 25 groups, among them drc (862 rules, 2,496 s), lvs,
routing, parasitics, rtl, equiv, gatesim, ir (1.04% VDD and 1.19% VSS at
peak, 184.3 mW), power, corners, bench, mutants, coverage and goals
(bench_line_throughput 0.9249, hit latency 43 cycles, die area at the
frozen outline). It did not pass these:

* slack: slow func setup -1.125 ns (207 of 22,258 endpoints, TNS -68.46
  ns), from pending_held_set[3] to compare_stale[6] in the probe, where a
  nand2_2 drives 167 fF (0.77 ns) and an a21o_1 behind a 384 fF net takes
  0.91 ns; slow func hold -0.042 ns on 14 endpoints, the store's SRAM
  data inputs (a_wdata[28] to A_DIN[28]). The ECO's sizing and hold repair
  are what these need. Typical and fast corners and the shift mode pass.
* electrical: every slew pin over the limit (62 at the slow corner, 57 at
  typical and fast) is on the memory enable net, which only the ECO
  repairs (A_MEN and B_MEN up to 14.56 ns); three root clock buffers of
  store entry gates drive 16 loads against 8; no capacitance pin is over.
* antenna: the two nets that the antenna stage left (lookup_entry[10] at
  251.3 and clk_slew_net_444670 at 272.7 against 200, both on Metal2).
* clocks: every item passes (port skew 0.463 ns at clk, register clock
  slew 104.3 ps at most); the group fails only because its pending row
  is stale, and the row is removed.

14 Every signal net routed again, E21
=====================================

Run E21 takes E20's antenna-stage database (F9d's route) through one ECO
round of commit "Time the flow's corners as sign-off does ..." with
ECO_REROUTE=all, and on through the finish stage and the GDS. The round
reads the routed extraction with each corner at sign-off's RC scale
(*Frozen outline and the registers at the macro pins*, section 25), and
then repairs as before: slew and capacitance, the memory enable net with
scan_en free, sizing and pin swaps for setup, and hold. It holds the clock
nets (2,430 of 2,512; the others lie over moved cells), destroys the wire
of every other signal net (112,663), routes the block globally afresh with
the held clock wires as obstructions, and puts every net whose pins are
unchanged back on its first-route guides (113,428 of 117,515). The
detailed router then routes the whole block, as in the first route, with
four threads.

=============================  ====================  ====================
Figure                         before the round      E21
=============================  ====================  ====================
Slow setup WNS, TNS            -1.125 ns, -68.47     -0.697 ns, -8.56
Failing endpoints (clk)        207                   68
Hold, slow / fast              -0.042 / +0.008 ns    +0.064 / +0.046 ns
Router passes, violations      -                     14 passes, 0
Antenna nets new since route   -                     51, then 3, then none
Wire length                    7.52 m (first route)  7.18 m
=============================  ====================  ====================

Sizing, pin swaps and 42 hold buffers took the extracted timing to -0.445
ns (TNS -1.83 ns) and +0.055 ns hold. The full route costs 0.25 ns of that
on the probe's compare_stale[6] and [0], while the clock nets and the
unchanged nets keep their routes, and it ends clean. The antenna rounds
put 106 diodes on 54 nets, each round with its own detailed route, and the
stage ends with no routing violation, no open clock net and no new
antenna net, so the ECO stage passes for the first time on the frozen
outline. The round took 3 hours 25 minutes with four threads, most of it
in the detailed routes.

In the flow's own report after the round, 29 pins on the scan_en buffer
tree read up to 2.78 ns of slew against 2.51 ns, and one tag macro's
A_MEN 0.62 ns against 0.60 ns. Buffering in the ECO stops with GRT-0703
on a routed block (tried on E20's database in a session of its own), so
the round sizes only; the remaining setup has to be met before routing.

The finish stage's two antenna rounds added diodes to clk_slew_net_444670
again, kept all 2,512 clock nets whole and read the ECO's figures. Sign-off
then ran every group but drc in one run with --record, and drc in a run of
its own, since the whole run would not have ended inside the session. The
first gave SIGNOFF PARTIAL with 25 groups passing and three open:

* slack: slow func setup -0.69656 ns, 68 of 22,258 endpoints, TNS -8.56
  ns, from pending_held_set[3] to compare_stale[6]; hold met at every
  corner in both modes (+0.0455 ns at worst). The flow's extraction had
  read -0.697 ns.
* electrical: 17 slow-corner slew pins on the scan_en buffer tree
  (fanout50371/A 2.776 ns against 2.507 ns) in both modes, and the three
  store gate clock buffers with 16 loads.
* antenna: clk_slew_net_444670 at 277.2 against 200.

ir (1.04% VDD, 1.19% VSS at peak), power (184.3 mW), clocks (port skew
0.453 ns at clk, clock slew 98.0 ps), lvs, routing, parasitics, rtl,
equiv, gatesim, bench, mutants, coverage and goals pass, and rebuilt
passes on the views committed from E21 (3 of 3) in a run of its own. The drc run passes (its
three items, 2,591 s). The stage's default is now this form (ECO_ROUNDS=1,
ECO_REROUTE=all).

15 The default round on F19b's route, E22
=========================================

Run E22 takes F19b's antenna stage (*Frozen outline and the registers at
the macro pins*, section 26) through the default ECO round of commit "ECO:
take out the inner links of rebuffer chains ...", then the finish stage and
the GDS, all by make from that stage on. The round is E21's with two
changes. It takes out the inner links of rebuffer chains (53 cells here)
ahead of its incremental route, after it destroys their nets' wires, and
it repairs slew to 70% of the limit in place of 85%, because E21's
scan_en buffer nets had left the reroute at up to 111% of it. The detailed
routes ran with eight threads.

=============================  ====================  ====================
Figure                         before the round      E22
=============================  ====================  ====================
Slow setup WNS, TNS            -0.902 ns, -5.58      -0.108 ns, -0.28
Failing endpoints (clk)        37                    7
Hold, slow / fast              -0.074 / -0.049 ns    +0.065 / +0.044 ns
Router passes, violations      -                     9 passes, 0
Antenna nets new since route   -                     48, then 2, then none
Wire length                    7.41 m (first route)  7.05 m
=============================  ====================  ====================

Repair_design put 29 buffers on 27 nets in the two modes, one driver was
upsized for a detour, and sizing and pin swaps on 60 cells took the
extracted timing to +0.052 ns (TNS 0) before 24 hold buffers. The full
route gave back 0.16 ns, on the probe's compare_stale[0] (from
issued_valid) and compare_view bits. The antenna rounds put 98 diodes on
50 nets, and the stage ended with no routing violation, no open clock net
and no new antenna net. The round took 2 hours 4 minutes. The finish stage
found no antenna net and kept all 2,480 clock nets whole.

Sign-off ran every group but drc and rebuilt in one run with --record, and
drc and rebuilt in runs of their own. The first gave SIGNOFF FAIL with 24
groups passing:

* slack (open): slow func setup -0.10764 ns, 7 of 22,258 endpoints, TNS
  -0.284 ns, from issued_valid to compare_stale[0]. Hold is met at every
  corner in both modes (+0.044 ns at worst, fast). The flow's extraction
  had read -0.108 ns.
* clocks: port skew 0.542 ns at clk, slow func, at
  u_cache.u_texel_read.u_data0_0.b_addr[6] (2.49 ns against the mean of
  1.948 ns), one of the registers that the tree's useful skew step clocks
  late, and a clock slew of 152.7 ps at the typical corner on
  u_cache.u_store.u_store_hi.a_wdata[15], in both modes.
* antenna and electrical failed only on their pending rows, which no
  longer had a miss under them: no net breaks an antenna rule, and no pin
  is over a slew, capacitance or fanout limit in either mode (worst slew
  B_MEN of u_data3_0 at 0.566 ns against 0.595 ns).

ir (1.13% VDD, 1.19% VSS at peak), power (183.4 mW), lvs, routing,
parasitics, rtl, equiv, gatesim, bench, mutants, coverage and goals pass,
rebuilt passes on the views committed from E22 (3 of 3), and the drc run
passes (its three items, 2,661 s).

The project's scripts ran beside those runs. Four-state (RTL and final
netlist), the scan shift on the final netlist (8 of 8 chains),
handoff-check, pin-order-check, tm2-spacing and the floorplan check
(57.4%) pass, and so does the drop and EM report (`make reports`, now in
doc/grid): 1.43% VDD and 1.51% VSS at 1.25 times peak, 1.34% and 1.42%
sustained, and 42.0% of the EM limit at worst, on VSS Metal1, where E21
had read 73.2% beside the root buffers. The clock tree check fails on clk
skew, 0.878 ns slow and 0.610 ns typical (0.493 ns fast), and on one
register's clock slew of 0.153 ns typical; insertion is 2.733 ns. The
nine bad-input runs of those scripts (four-state, em-grid, ir-report,
tm2-spacing, both pin order runs, the clock tree check, handoff-check and
the scan shift) each rejected its damaged input on E22.

Trial E23 ran a second round on E22 with only the touched nets routed
again (ECO_REROUTE=touched), outside make and with four router threads.
Repair_design put 12 buffers on 9 nets, and sizing took -0.108 ns to
+0.002 ns (34 cells and one hold buffer, 91 nets routed again, 55 of them
on their first-route guides). The detailed route ended clean after 5
passes, and one antenna round put a diode on each of two new nets. Routed,
E23 reads -0.128 ns (TNS -0.23 ns, 4 endpoints: compare_stale[0], [1] and
[7] and a data bank's b_addr[1]), worse than E22 at its worst endpoint, so
the touched nets' reroute gave back 0.13 ns of a repair that had reached
no margin. E23 was not signed off, and the second round stays out of the
default.

16 Not checked
==============

The finish stage was run on E4 (run E4f) with two changes outside the
repository: it opened 9_eco in place of 9_route, and its detailed routes
used four threads. It took 44 min. Its two antenna rounds (117 nets, then
6) each ended with 0 violations and left 3 antenna nets, and both port
stubs were drawn. The rounds opened clk_trunk again, into 8 pieces, as in
R4 and D1, and the finish stage's own routed timing reads a slow hold of
-0.450 ns and a fast hold of -0.351 ns (setup -3.175 ns, TNS -177.89 ns).
Sign-off's timing groups on E4f's final database read what R4 read with
its trunk open: slow hold -0.499 ns (179 endpoints), fast hold -0.318 ns
(367), output hold -0.006 ns slow and -0.052 ns fast, setup -3.951 ns (927
endpoints, TNS -440.6 ns), 77 slew and 38 capacitance pins at the slow
corner. Section 7 gives the finish stage with the clock wires kept aside.

- Setup is not repaired by the stage. R4's 683 failing endpoints were
  timed with the trunk open, so the two counts are not like for like.
- Slew and capacitance still miss at sign-off (70 and 40 pins at the slow
  corner). The detour pass runs once, before hold repair, on nominal
  parasitics, and nets that repair_design itself created (fanout52712,
  587.8 fF) detour too.
- Sign-off's drc, lvs and antenna checks were not run on E4, E4h or E4i,
  and its timing groups were not run on E4h or E4i. Its routing check is
  the only check of the restored clock wires against the new routes.
- What removed the wires of 11 held clock nets between E4i's two routes
  was not found. The ECO stage puts the copies back; the finish stage,
  which routes each round in a session of its own, was not seen to lose
  one.
- E4h was not run from E4i's database, so the finish stage has not yet run
  on an ECO made with held clock wires. Nor was it run again after the
  copies for the ECO went into the clock wire procedures, which leave the
  finish stage's path as it was.
- The pins of held clock nets leave each route without preferred access
  points. No later step of the flow was seen to need them, and this was
  not checked further.
- E2 and D1 kept no database, so their figures are from their logs only.
