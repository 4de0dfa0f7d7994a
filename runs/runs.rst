==================
granby-dve runs
==================

Table 1 lists the runs that decided something. All are slow-corner
(1.08 V, 125 C) func-mode figures with 5% derates and the specification's
uncertainty. Placement rows use ideal clocks and estimated placement
parasitics, and the rows from the clock tree on use propagated clocks.
Hold, overflow and DRC are not measured before the tree. Area is the placed
design area including the fourteen macros.

====  ===========================================  ==========  =========  ===========  =====  ========  ====  =============
Run   Change                                       Stage       WNS (ns)   TNS (ns)     Hold   Overflow  DRC   Area (mm2)
====  ===========================================  ==========  =========  ===========  =====  ========  ====  =============
P1    first placement of the full RTL, 12          placement   -22.68     -15,527      -      -         -     2.287 (synth)
      iterations, two-sum CORDIC, no repair
P2    Booth and Han-Carlson synthesis, one-sum     placement   -21.48     -16,396      -      -         -     2.207
      CORDIC, 10 iterations
P3    P2 with one repair_timing call               placement   -7.47      -7,596       -      -         -     2.215
P4    P2 with scan chains stitched by location     placement   -21.53     -16,773      -      -         -     2.218
P5    revised cache, four repair rounds without    placement   -4.13      -1,484       -      -         -     2.473
      buf_1
P6    P5 with abc's area script (abc buffers       placement   -2.92      -1,406       -      -         -     2.517
      kept until floorplan)
P7    P6 with two-stage multipliers                placement   -2.67      -695         -      -         -     2.688
P8    P7 without abc buffering, legalized before   placement   -2.61      -847         -      -         -     2.679
      timing repair
P9    reworked cache probe, retire and fill queue  placement   -1.84      -805         -      -         -     2.699
P10   two-candidate CORDIC, carry-save multiplier  placement   -0.59      -17          -      -         -     2.767
      stage 1, tie cell per load (fill request
      pins misplaced)
P11   P10 with the fill request pins on the notch  placement   -1.01      -77          -      -         -     2.765
P12   P11 with the rewritten filter step           placement   -1.79      -64          -      -         -     2.751
T1    P11 with the first tree stage                clock tree  -1.74      -360         0.05   -         -     -
T2    P11 with cloned geometry gates, leaf delays  clock tree  -0.90      -30          0.05   -         -     -
      and chain removal
R2a   P5 routed, tree R2 (routed timing with       route       -10.87     -4,743       -0.99  -         0     2.670
      wire load read back)
P13   P12 on the floorplan with the routing        placement   -2.27      -118         -      -         -     2.759
      corridor
T8    P13 with clock slew and fanout held          clock tree  -2.51      -104         0.05   -         -     2.872
G1    T8, adjustments 0.1 / 0.1 / 0.05, repair     global      -5.02      -441         -0.18  0         -     -
G2    T8, adjustments 0.65 / 0.5 / 0.15            global      -          -            -      stopped   -     -
R3    G1 detailed route, eight threads             route       -7.54      -569         -0.14  -         0     -
R3f   R3 finished: antenna rounds, clock port      sign-off    -8.85      -968.5       -0.08  -         10    2.916
      stubs, fill (whole sign-off run)
P14   P13 timing-driven, buf_4 fanout trees, port  placement   0.00       0            -      -         -     2.753
      buffers, rebuffer chains removed
T9    P14, trunk rule on Metal3 to Metal5          clock tree  -0.56      -1.89        0.05   -         -     2.870
G3    T9, adjustments 0.1 / 0.1 / 0.05, repair     global      -3.03      -151         0.05   0         -     -
R4    G3 detailed route, eight threads             route       -          -            -      -         0     -
R4f   R4 finished: antenna rounds, clock port      sign-off    -6.17      -540.6       -0.49  -         10    2.909
      stubs, fill (whole sign-off run)
P15a  P14 with a channel fence; P15b to P15d       lacement    -          -            -      -         -
      tried it in other ways, and none placed
P16   P14 recipe, register-keeping synthesis, P13  placement   0.00       0            -      -         -     2.814
      box (chain R5)
T10   P16                                          clock tree  -0.22      -3.13        0.03   -         -     2.943
G4    T10                                          global      -3.69      -555         -0.12  0         -     -
R5    G4 detailed route, stopped in pass 14        route       -          -            -      -         208   -
P17   P16 with the channel eviction                placement   -1.48      -52          -      -         -     2.832
T11   P17                                          clock tree  -2.02      -73          0.05   -         -     2.961
G5    T11                                          global      -3.69      -316         -0.28  0         -     -
F0    frozen outline (2356.80 x 2948.40 um), R5's  placement   +0.02      0            -      -         -     2.814
      netlist
F0    tree                                         tree        -0.23      -0.9         +0.04  -         -     2.941
F0    global route and repair                      global      -2.50      -194         +0.04  0         -     -
F1    F0 with the registers at macro pins held     placement   +0.04      0            -      -         -     2.809
      through global placement
F2    every macro input from a register (RTL)      placement   -3.68      -292.5       -      -         -     2.895
F0c   F0 with a macro clock tap 0.40 ns early      global      -2.94      -418         -0.30  0         -     -
F3    probe issue stage (RTL), tag read from the   placement   -0.32      -108.6       -      -         -     2.883
      address stage's output register
F3    global route and repair                      global      -2.21      -404         -0.09  0         -     -
F5    one register per SRAM pin, texel read from   placement   -0.02      -0.02        -      -         -     2.894
      registered pointers, present grid (CI run)
F5    tree                                         tree        -0.47      -4.9         +0.05  -         -     -
F5    global route and repair                      global      -3.72      -320         -0.04  0         -     -
F6    port B stage of the tag writes (RTL)         placement   0.00       0            -      -         -     2.894
F6    global route and repair                      global      -1.95      -113         +0.00  0         -     -
E4    ECO stage on R4's detailed route             ECO         -3.14      -147.6       -0.01  -         0     -
E4g   finish on E4, clock wires kept aside         finish      -3.24      -149.4       +0.02  -         0     -
E4h   finish on E4, clock nets held as special     finish      -3.28      -149.0       +0.01  -         0     -
      wires
E4i   ECO stage on R4's detailed route, clock      ECO         -3.12      -170.1       +0.05  -         0     -
      nets held as special wires
F4    F3's RTL with levels per pixel and epochs    placement   -6.80      -            -      -         -     -
      in flip-flops, stopped before repair
F7    quad stage (RTL)                             placement   0.00       0            -      -         -     -
F7    global route and repair                      global      -1.51      -110         +0.05  0         -     -
F8    F7 with the pair channels kept out of        global      -0.84      -54          -0.34  0         -     -
      global placement
F8b   F8, every failing endpoint repaired          global      -1.02      -20.0        -0.03  0         -     -
F9    levels per pixel alone (RTL, branch levels)  placement   -0.39      -8.1         -      -         -     -
F10   F8b with nets over 300 um buffered           global      -          -            -      28        -     -
F12a  F8 with rebuffer chains taken out at         global      -          -            -      -         -     -
      global route, crashed
F12b  F8b with nets over 500 um buffered           tree        +0.01      0            +0.05  -         -     -
F12b  global route and two setup rounds            global      -0.47      -7.6         -0.05  0         -     -
F12c  F12b's tree, repeated setup rounds,          global      -0.47      -7.6         -0.05  -         -     -
      stopped with GRT-0229
F13   filter and store paths (RTL, first           global      -0.056     -0.06        +0.05  0         -     -
      complete commit of change 6)
F13   detailed route, flow extraction              route       -0.524     -2.91        -0.05  -         0     -
F14   merged change 6 (RTL)                        tree        +0.004     0            +0.05  -         -     -
F14   global route, stopped in repair_design       global      -1.82      -158         -0.35  0         -     -
      with GRT-0232 (before repair)
F14b  F14 at the tool's wire limit, stopped        global      -1.02      -5.3         +0.05  -         -     -
      with GRT-0116 after the first repair
F15d  F14's tree at the tool's wire limit,         global      -0.910     -4.47        +0.05  marked    -     -
      congestion allowed; DRT-0352 in the route
F15g  F15d, the block routed again on a stop       global      -0.628     -4.81        -0.01  0         -     -
F15h  F15g with nets over 500 um buffered until    global      -0.706     -2.56        +0.05  0         -     -
      the stop (GRT-0232)
E13   F13's detailed route, ECO with setup sizing  ECO         -0.191     -0.60        +0.05  -         0     -
E13   whole sign-off run on E13's GDS              sign-off    -5.226     -            +0.05  -         0     -
F9b   levels alone merged with change 6, level     placement   0.00       0            -      -         -     3.047
      decision beside its adders (RTL, change 7)
F9c   F9b's RTL after the merge of the global      placement   0.00       0            -      -         -     3.047
      route and ECO work, L at 58.5%
F9d   F9c with tie cells shared, up to eight       placement   0.00       0            -      -         -     2.975
      loads in five rows by 30 um, L at 57.1%
F9d   tree                                         tree        +0.044     0            +0.05  -         -     3.147
F9d   global route and one setup round             global      -0.171     -0.46        +0.04  0         -     -
F16   main's RTL with the tie cells shared         placement   0.00       0            -      -         -     2.902
F16   global route, repaired to -0.303 ns, then    global      -0.303     -0.78        +0.05  0         -     -
      stopped with GRT-0229 in the setup round
F17a  F15h with cells that serve no macro moved    tree        -1.006     -2.41        +0.05  -         -     -
      out of the pair channels to the nearest
      free rows; first route stopped, overflow
F17b  F17a with the cells moved to their pins'     tree        +0.031     0            +0.05  -         -     -
      centroid off the macro column
F17b  first global route, before repair            global      -3.209     -195.25      -0.32  0         -     -
F17c  F17b with the corridor rows cut; stopped     global      -1.653     -168.16      -0.14  0         -     -
      in repair (before-repair figures)
F9d   detailed route, flow extraction              route       -0.703     -15.08       -0.07  -         0     -
E15   F15h's chain built again, both ECO rounds    ECO         -2.846     -121.61      +0.05  -         0     -
      (second round's own extraction)
E15   sign-off, every group but drc, recorded      sign-off    -3.538     -226.8       +0.04  -         -     -
E16   F9d's first ECO round as committed; its      ECO         -1.608     -23.61       +0.05  -         3     -
      reroute left three shorts (ECO FAIL)
E19   F9d's first ECO round on first-route         ECO         -          -            -      -         5     -
      guides with violation reroutes; stopped
F18   F9d with the TopMetal1 via stacks cut to     global      -0.284     -1.45        -0.02  0         -     -
      four columns
E20   F9d without the ECO, whole sign-off with     sign-off    -1.125     -68.46       -0.04  -         0     -
      drc, recorded
F19   F9d's RTL from synthesis: four-column        global      -0.911     -17.92       +0.01  stopped   -     -
      stacks, corners at sign-off's RC, root
      buffers on a strap, memory enable repaired
      (first repair; GRT-0229 in the setup round)
F19b  F19 with GRT-0229 caught, no scan_en-free    global      -0.413     -0.99        -0.04  0         -     -
      repair at global route
E21   E20's antenna stage, one ECO round with      ECO         -0.697     -8.56        +0.05  -         0     -
      every signal net routed again
F19b  F19b's detailed route and antenna stage,     route       -0.902     -5.58        -0.07  -         0     -
      before the ECO
F20   F19b's global route with rebuffer chains     global      -          -            -      stopped   -     -
      removed after the first repair (signal 11)
E22   F19b's antenna stage, the default ECO round  sign-off    -0.108     -0.28        +0.04  -         0     -
      (rebuffer chains out, slew margin 30%),
      finish; every group but drc, recorded
E23   E22 with a second ECO round, only the        ECO         -0.128     -0.23        +0.05  -         0     -
      touched nets routed again (not taken)
E24   E22's round with weak drivers buffered,      ECO         -0.021     -0.02        +0.03  -         0     -
      stopped on one antenna net after two
      rounds (saved database extracted)
E25   E24 with a 0.2 ns sizing margin (+0.207 ns   ECO         -          -            -      -         -     -
      before the reroute), stopped for E26
E26   E25 with up to four antenna rounds, finish;  sign-off    -0.077     -0.09        +0.04  -         0     -
      every group but drc, recorded
E27   E26's round with weak drivers picked ahead   ECO         -          -            -      -         -     -
      of sizing on paths under 0.5 ns (+0.206 ns
      sized); ended with the session in its route
E28   E27's round, router at twelve threads,       route       -          -            -      -         -     -
      from synthesis (tree and global route as
      F19b); stopped in the route's fourth pass
      (46,497 violations after the third)
E29   E28's placement with port registers bounded  tree        +0.051     0            +0.05  -         -     -
      at 0.35 ns over their mean in the useful
      skew step (bound not reached; stopped)
E30   E28's global route routed with eight         route       -          -            -      -         -     -
      threads: first pass as E28's (82,178
      violations), stopped
F21   change 8 (epochs in flip-flops) from         tree        -0.276     -1.24        +0.05  -         -     3.099
      synthesis on the frozen outline; placed
      -0.08 ns at 59.5% of the L
F21   F21's global route: first route did not      global      -          -            -      stopped   -     -
      converge in 2.5 rounds of 50 iterations
F21b  F21 with place density 0.55 (raised to 0.74  placement   -0.08      -0.14        -      -         -     3.099
      by the placer, so the same placement)
F21c  F21 with routability-driven global           placement   0.00       0            -      -         -     3.088
      placement (59.2% of the L)
F21c  tree                                         tree        -0.007     -0.01        +0.05  -         -     -
F21c  global route: first route did not converge   global      -          -            -      stopped   -     -
      in 2.5 rounds of 50 iterations
F21d  vector and epoch registers in a region       placement   -          -            -      -         -     -
      above the tags: GPL-0307 divergence, twice
F21e  F21c with adjustments 0.05 on Metal2 and     global      -          -            -      stopped   -     -
      Metal3, none above: first route as F21c
F22a  F21 with the corridor beside the tag column  placement   0.00       0            -      -         -     3.088
      widened to 160 um (L at 59.3%)
F22b  F21 with a 210 um corridor                   placement   -0.10      -0.21        -      -         -     3.092
F22a  tree                                         tree        -0.006     -0.01        +0.05  -         -     3.287
F22a  global route: first route ended with 53      global      -          -            -      53        -     -
      overflow at the upper tag channel's ends
F23   F22a with the rows that cross the pair       tree        -0.899     -7.23        +0.04  -         -     -
      channels ended at the corridor (placed
      -0.67 ns); not taken
F24   F22a's tree, no adjustment on Metal3 and     global      -4.094     -59.66       -0.20  0         -     -
      Metal5: first repair; setup round stopped
      with GRT-0228
F25   F22a's tree, no adjustment on any layer:     global      -1.518     -138.80      -0.19  0         -     -
      first repair; setup round stopped with
      GRT-0229
F24b  F24 with the setup round's stop caught: as   global      -          -            -      -         -     -
      F24 up to the stop, then aborted (signal 6)
      ending the incremental route
F25b  F25 likewise: aborted in the same place      global      -          -            -      -         -     -
F26   F24 with the stop caught: full route after   global      -1.306     -30.17       -0.40  0         -     -
      the stop in setup round 0 (stage ended,
      157 endpoints failing)
F27   F26's flow with full routes after the first  global      -1.575     -189.86      -0.46  0         -     -
      repair (-1.309 ns) and the setup round
F28   F27 with up to four rounds: as F27, the      global      -1.575     -189.86      -0.46  0         -     -
      first round lost 0.27 ns and ended them
F29   tag and store pairs at the left edge: tree   tree        -1.303     -18.66       +0.05  -         -     -
      repaired; one global route of the tree
      -3.613 ns, overflow 10 (F22a: -2.040, 0);
      not taken
F30   tag pairs at the top of UL beside the        tree        -0.391     -4.37        +0.05  -         -     -
      notch: one global route of the tree
      -3.528 ns (F22a: -2.040); not taken
F31   tag pairs at the top of UL along the left    tree        +0.029     0            +0.05  -         -     -
      edge: one global route of the tree
      -2.730 ns, with no address sum, row sum
      or quad tag among its worst paths
F31   global route stage: setup round 0 stopped    global      -0.977     -110.93      -0.14  0         -     -
      (GRT-0228), full route; 524 endpoints
      failing, 21 below -0.5 ns
F32   whole column at the top of UL: one global    tree        -0.251     -2.39        +0.05  -         -     -
      route of the tree -2.907 ns; fails the
      floorplan check (store pair in UL); its
      global route stage stopped for F31's route
F33   F31's tree, the clock nets' non-default      global      -1.192     -235.48      -0.15  0         -     -
      rules taken off for the stage's routes and
      repairs and put back for a last full
      route: setup round 0 stopped on GRT-0228
      all the same; not taken
F31   detailed route of F31's global route stage,  route       -          -            -      -         0     -
      8 passes, twelve threads, 73 minutes
E31   F31's route: antenna stage (diodes on 80     sign-off    -0.572     -10.55       -0.11  -         0     -
      nets, then 2), finish without the ECO
      round; whole run recorded; one antenna
      net left (ratio 210)
E32   the default ECO round on E31's antenna       ECO         -0.432     -0.71        +0.05  -         0     -
      stage: sized to +0.051 ns, 41 hold
      buffers, 523 nets routed again; finish;
      not signed off
F34   F31 with a diode beside each macro input     global      -0.714     -38.26       -0.11  0         -     -
      pin set at placement, the pin registers one
      row further out; global route stage: setup
      round 0 stopped (GRT-0228), full route
E34   F34's detailed route (0 violations, 9        sign-off    +0.026     0            +0.05  -         0     -
      passes), antenna stage (97 nets, then 2),
      ECO round (+0.026 ns, 510 nets routed
      again), finish; whole run recorded; derived
      antenna check: 2 hold buffer nets at 202.88
      and 202.06, none in a macro
F35   line-rate RTL without the overflow lines     placement   -1.03      -24.98       -      -         -     3.137
      (k27 sets, 32-pixel epochs, kept port B
      write, carried level): floorplan check
      60.2% of the L, over the 60% band; trial
      only, not routed
====  ===========================================  ==========  =========  ===========  =====  ========  ====  =============

The records beside this table give the causes and fixes:
*Synthesis cell count by CORDIC iterations*, *Texel cache throughput and
set index*, *Placed timing of the datapath, slow corner*, *Murphi models of
the texel cache protocol*, *Placement of the revised cache*, *Mapping
script and repair order*, *Supply grid drop and electromigration*, *Placement of the revised
RTL*, *Clock tree of the revised RTL*, *First clock tree, route and GDS*,
*Route of the present RTL*, *Register partners of the RTL check*,
*Timing-driven placement and the channels*, *Frozen outline and the
registers at the macro pins* and *ECO stage on the routed layout*. Hold
in the clock tree rows is the fast corner's worst slack after repair, and
in the later rows the worst of both corners. Rows from R2a on are timed
with the flow's own extraction (R2a, R3, E4, E4g, E4h, E4i, E13) or global-route
parasitics (G1, G3 to G5, F0, F3, F5, F6); R2a's hold is the figure from
before the parasitics were read back. DRC in the E4 to E4i rows is the
router's own count; sign-off's routing check finds ten shorts on E4g and
none on E4h or E4i. The second E13 row is sign-off's own timing and
routing check, on a run that was not recorded, since F13's RTL is not
main's. "Marked" overflow means guides that the router marked congested. Rows F19 and E21 and
later time each corner at sign-off's RC scale (capacitance 1.12 times
nominal at the slow corner); earlier flow rows are at nominal RC, which
read E20 0.40 ns better than sign-off.
