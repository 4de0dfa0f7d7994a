# granby-dve

granby-dve is the sphere and ball-wrap effect engine of a broadcast
production switcher, one of the two channels of its effects ASIC. Each
pixel of a 1080p or 1080i raster is cast as a ray against a sphere; the
surface point is rotated, turned into longitude and latitude by two CORDICs,
and textured from a four-bank cache of 2x2 texel blocks filled by the
frame-store controller, then filtered, shaded and keyed. It is a flat IHP
SG13G2 block at 142 MHz with an AHB-Lite control port at 71 MHz, fourteen
RM_IHPSG13_2P_256x32_c2_bm_bist macros and an L-shaped outline.

![Routed L, run R3f](doc/images/routed_l.png)

The design is **not signed off**. The present RTL is routed and streamed to
GDS (run R3f), and a whole `signoff run` has reached its verdict on it in
both modes. Its first run ended SIGNOFF FAIL only because
signoff/pending still held rows from before the route for checks that now
pass; with those rows removed, the second whole run on the same layout
ended **SIGNOFF OPEN**: 21 checks pass, and slack, electrical,
parasitics, routing, drc, lvs, antenna, rtl and the throughput goal are
open, each listed in signoff/pending and below. The RTL is
frozen (specification, section 7.6).

## Targets and results

Layout figures come from run R3f of *Route of the present RTL*
(runs/route_present_rtl.rst) and from the whole sign-off run on it
(signoff 1.6d, runs/signoff.csv). Its RTL is that of commit "Form the
horizontal filter step as 16 t00 + fu (t10 - t00)"; the only RTL change
since is the compare-stage fix listed under Closed, which came after the
route.

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, routed | 7.042 ns | setup WNS -8.85 ns, 1,091 of 18,358 endpoints, TNS -968.5 ns; typical -2.28 ns | signoff slack, R3f |
| Hold, routed | >= 0 | slow -0.083 ns (4 endpoints, SRAM data inputs of R12 among them), fast -0.029 ns (10) | signoff slack, R3f |
| Core clock, placed | WNS >= -0.35 ns | -2.27 ns, TNS -118 ns | run P13 |
| All-hit latency | <= 44 cycles | 43 | bench hit_latency |
| Throughput, worst 1080p60 line | >= 0.92 px/clk | 0.616 (line 810); other lines 0.93, 0.91, 1.00, 0.95 | bench workload |
| Cells | about 31,000 planned; size bar 1.5 times the locked 62,000 | 83,607 after synthesis; the size check passes | signoff size |
| Utilization of the L | 53% at RTL freeze | 50.6% placed (P13), 53.4% routed; frozen outline 2356.80 x 2948.40 um gives 53.0% | floorplan check, specification 7.6 |
| Insertion delay, skew | 3.0 ns, 0.6 ns | 2.60 ns, 0.869 ns slow; 1.38 ns, 0.545 ns fast; 1.79 ns, 0.615 ns typical (routed) | clock tree check, R3f |
| Clock slew at registers | 150 ps, typical | met | signoff clocks |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 16 of 20 control | signoff mutants |
| Coverage | 90% of lines and branches | lines 1005 of 1005, branches 377 of 377 (one exclusion with its reason) | signoff coverage |
| Bench | every run | 12 of 12 pass | signoff bench |
| Static drop | 1.6% at peak per rail | sign-off's ir passes; the project's script reads VDD 4.94%, VSS 4.23% at peak (135.7 mW) and VDD 4.49% sustained (115.5 mW) | signoff ir, make ir-report |
| EM on the grid at 1.25 times peak | 60% of the LEF DC limit | VDD Via4 199.8% at (2022.4, 106.3) um under the bottom right tap, Metal5 94.2%, Metal1 62.3%; TopVia1 56.2% | make em-grid, R3f |
| DRC, LVS | clean | DRC 10 minimum-area markers and LVS 4 opens, all on four wide-rule clock nets; otherwise clean (density not checked) | signoff drc, lvs |
| Antennas | none | 2 nets (ratios 217 and 340 against 200) | signoff antenna |
| Four-state reset, scan shift, pin order, TM2.bR | no unknown control output; every chain; written; 5 um | RTL passes after the compare-stage fix (the routed netlist precedes it); 8 of 8 chains, 8,752 flops in the final netlist; written; pass on the GDS | make four-state, scan-shift, pin-order, tm2-spacing |

## Closed

- Specification, interface, integration notes with the written pin order
  of the fill port, verification plan and review table in doc/; bit-exact
  reference model, generated vector cases and the cycle-level throughput
  model; Murphi models of the fill protocol and the probe pipeline.
- Full-size RTL of every unit with fourteen macros; self-checking bench of
  twelve runs, all passing; mutants and coverage in CI. RTL freeze is
  declared, with the outline that gives 53% derived in the specification,
  section 7.6.
- The four-state reset simulation found an RTL fault after the cache
  rework: an empty compare stage drove the queues' slot write enables from
  words that no tag read had defined. The line uses are now qualified by
  the stage's valid bit, and the simulation passes on the RTL.
- Flow from synthesis to GDS: placement on the L with a routing corridor
  between the tag column and the notch, a clock tree with a designed trunk,
  slew and fanout held within the kit's limits, global route with repair,
  detailed route with no violation, antenna repair, clock port stubs, fill
  and the stream. Routed timing reads the extracted parasitics back.
- A whole `signoff run` in both modes on the routed GDS, recorded in
  runs/signoff.csv; every miss in signoff/pending.
- `make signoff` runs the whole command and the project's own scripts,
  each seen to fail on a bad input.
- CI: model test, `signoff run --only lock,design,bench,mutants,coverage`,
  the flow through placement with its checks, `signoff run --early`, and the
  scan shift simulation with its bad-input test.

## Open

Each open sign-off item stands in signoff/pending with its figure.

- Setup: the cache probe's path from the probe coordinates through the set
  index and tag-queue compare into the queue count and the tag macros'
  enables is some 25 gate levels (-8.85 ns at sign-off; -2.27 ns already at
  placement P13, against the 5% target). A set stage in the probe was
  tried and not kept: it cut the path to 13 levels but took the all-hit
  latency to its limit of 44 (45 for a held pixel) and the fixed-seed
  throughput from 0.616 to 0.595, and broke two runs of the cache's unit
  bench, so it is not in the RTL. Long nets on Metal2 and Metal3 (2.4 times
  Metal4's resistance) add to every path at global route.
- Clock tree: routed skew 0.869 ns at the slow corner. The router left the
  wide-rule port nets clk and hclk open at their 0.2 um pins, and four tree
  nets with partial parasitics (clk_tap_lr1, clk_tap_ul0, clknet_0_hclk,
  clknet_1_1_0_hclk). A stub script joins the two ports, but its clk stub
  is drawn at minimum width and fails the trunk rule's width check. The
  rule should start at Metal3 and the clock pins be widened.
- The ECO stage (flow/eco.tcl) has not completed: incremental global
  routing stopped with GRT-0183, and the next tries with DRT-1010 on wires
  that the repair left non-orthogonal. `make signoff` from a clean checkout
  runs the finish stage on the detailed route, as run R3f was made, and
  the ECO stage stands outside that chain until it completes.
- Electrical: 546 pins over the slew limit and 100 over capacitance at the
  slow corner; 155 ports reach logic without a buffer.
- EM at the bottom right tap and drop, as in the table.
- Throughput: line 810 at 0.616 against 0.92 (two ways leave it at 0.865
  even with exact victim protection).
- Size: 83,607 cells after synthesis against the planned 31,000 (within
  the size check's bar).

## Weaknesses found and not fixed

- Each bench run uses one register-randomization seed; the geometry valid
  bits fault (fixed) passed the bench by luck on most seeds and was found by
  the mutant check's reference run.
- The three cache cases added for mutant survivors are tied to the probe's
  timing as first built and have not been checked against their original
  mutants after the probe rework.
- Verilator 5.046 miscompiled a wide array select with a function call in
  its index under line coverage and --x-assign unique; the RTL now uses a
  plain index signal there.
- The drop and EM scripts read the power tool's internal activity file.
- The project's drop script reads 4.94% at peak where sign-off's ir check
  passes on the same layout and activity; the cause of the difference has
  not been found.
- Sign-off's rtl check finds 1,765 registers whose next states differ from
  the RTL on the routed netlist of run R3f, while equiv and gatesim pass;
  497 RTL registers have no partner in the netlist. Synthesis merged equal
  flops, packed register arrays into wide words and folded the probe
  entries' primary[0], and the routed netlist precedes the compare-stage
  fix. The present synthesis leaves no RTL register without a partner and
  passes the check on its own netlist; no layout is built from it yet.
- Until this work the flow's routed timing and the clock tree check read
  the routed layout without wire load (extract_parasitics without the SPEF
  read back); the first route's routed figures were wrong by some 8 ns and
  are corrected in its record.
- Control mutant 104 (commit_acknowledge never reset) survives, within the
  check's allowance, and has no directed test yet.

## Use

| Command | What it does |
|---|---|
| `make ci` | what CI runs (about an hour on a loaded machine) |
| `make bench` | the testbench through `signoff run --only lock,design,bench` |
| `make flow-place` | synthesis to legal placement in build/flow |
| `make model` | the Murphi models (needs rumur; outside CI) |
| `make cases` | regenerates tests/cases from the reference model |
| `make scan-shift` | shifts a pattern through every chain of the placed netlist |
| `make flow-cts`, `flow-groute`, `flow-route`, `flow-eco`, `flow-final`, `flow-gds` | the back-end stages, each from the previous checkpoint |
| `make signoff` | rebuilds to GDS, runs `signoff run` and the project's own scripts |
| `make picture` | the layout picture of the placed L |

build/ may be a link to a folder elsewhere; every result is rebuilt from
the committed files.

## Tools

- `signoff` 1.6 (the project's sign-off; only SIGNOFF PASS is signed off)
- OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout
- the IHP SG13G2 kit in $PDK_ROOT and its OpenROAD platform in $FLOW_HOME
- Python 3 with NumPy; rumur from Debian for `make model`
