# granby-dve

granby-dve is the sphere and ball-wrap effect engine of a broadcast
production switcher, one of the two channels of its effects ASIC. Each
pixel of a 1080p or 1080i raster is cast as a ray against a sphere; the
surface point is rotated, turned into longitude and latitude by two CORDICs,
and textured from a four-bank cache of 2x2 texel blocks filled by the
frame-store controller, then filtered, shaded and keyed. It is a flat IHP
SG13G2 block at 142 MHz with an AHB-Lite control port at 71 MHz, fourteen
RM_IHPSG13_2P_256x32_c2_bm_bist macros and an L-shaped outline.

![Placed L, run P11](doc/images/placed_l.png)

The design is **not signed off**. It is placed; the clock tree and routing
stages exist and have run on an earlier netlist, but no routed database of
this RTL and no whole sign-off run exist yet.

## Targets and results

Figures come from commit "Add the clock tree, route, finish and GDS stages
and the clock tree check" and the runs named in *granby-dve runs*
(runs/runs.rst). Placed timing is run P11, the RTL of that commit except
the filter step, which was rewritten afterwards; run P12 of the present RTL
placed at WNS -1.79 ns and TNS -64 ns, worst in the cache probe.

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, placed | 7.042 ns, WNS >= -0.35 ns at placement | WNS -1.01 ns, TNS -77 ns (P5: -4.13 ns) | run P11 |
| All-hit latency | <= 44 cycles | 43 | bench hit_latency |
| Throughput, worst 1080p60 line | >= 0.92 px/clk | 0.616 (line 810); other lines 0.93, 0.91, 1.00, 0.95 | bench workload |
| Cells | about 31,000 estimated; 62,000 locked as the ceiling | 84,057 after synthesis, before tie cells and scan (over the ceiling) | make flow-synth |
| Utilization of the L | 53% at RTL freeze | 50.5% placed | floorplan check |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 16 of 20 control | signoff mutants |
| Coverage | 90% of lines and branches | lines 1005 of 1005, branches 377 of 377 (one exclusion with its reason) | signoff coverage |
| Bench | every run | 12 of 12 pass | signoff bench |
| Reference model against double precision | within stated LSBs | latitude 22.4 of 33.5 LSB | make test-model |
| Murphi models | no error, < 5 min | 4 of 4 pass, 3 seeded faults caught | make model |
| Scan shift | every chain | 8 of 8 chains, 8,752 flops (run P12) | make scan-shift (CI) |
| Four-state reset, pin order, TM2.bR | no unknown control output; written order; 5 um | pass (RTL and placed netlist); written; no TopMetal2 drawn (placed database) | make four-state, pin-order, tm2-spacing |
| Static drop at peak | 1.6% per rail | VDD 1.68%, VSS 1.50% (placed, no tree, earlier peak window) | make ir-report, *Supply grid drop and electromigration* |
| EM on the grid at 1.25 times peak | 60% of the LEF DC limit | 68.4% (one Via4 array under a tap); every other layer at most 49.3% | make em-grid, same record |
| Insertion delay, skew | 3.0 ns, 0.6 ns | 2.27 ns, 0.45 ns slow; 1.19 ns, 0.33 ns fast (placement parasitics, on P11) | clock tree check, run T2 |
| Core clock after the tree | 7.042 ns | slow setup WNS -0.90 ns, TNS -29.6 ns; hold met at both corners (placement parasitics, on P11) | run T2 |

## Closed

- Specification (doc/specification.rst), interface with every meeting of
  requests and each port during each reset (doc/interface.rst), integration
  notes with the written pin order of the fill port, verification plan and
  review table in doc/.
- Bit-exact reference model (model/) with its precision test, generated
  vector cases in tests/cases/, and the cycle-level throughput model.
- Murphi models of the fill protocol and the probe pipeline (`make model`).
- Full-size RTL of every unit with fourteen macros; self-checking bench of
  twelve runs, all passing, with directed cases for the mutant survivors;
  unit benches of the datapath and the cache.
- Constraints for func and shift; flow from synthesis to legal placement on
  the L floorplan with macro pairs, pins by edge, tie cells per load, the
  supply grid with twelve tap pads and its own connectivity checks, scan
  replacement and location-stitched chains.
- The project's own sign-off scripts, each seen to fail on a bad input:
  four-state reset simulation, EM of the grid, drop at peak and sustained
  load, TM2.bR, pin order, clock insertion, skew and trunk rule
  (`make signoff` runs them after the whole sign-off command).
- CI: model test, `signoff run --only lock,design,bench,mutants,coverage`,
  the flow through placement with its unconstrained-endpoint and naming
  checks, the floorplan check and its bad-input test, `signoff run --early`,
  and the scan shift simulation with its bad-input test.

## Open

Each open sign-off item stands in signoff/pending with its figure.

- Placed timing misses the 5% target (-1.01 ns in run P11, -0.90 ns after the tree); the
  remaining groups are in the cache probe's forwarding compares and the
  filter (*Placement of the revised RTL*).
- Throughput: the revised cache raises the worst line from 0.271 to 0.616,
  but line 810 misses 0.92, and the throughput model shows that two ways
  leave it at 0.865 even with exact victim protection.
- Clock tree: on placement P11 the tree meets insertion and skew at both
  corners (run T2, *Clock tree of the revised RTL*), with placement
  parasitics only; the cloned geometry clock gates have not been through
  the equivalence check, and 0.15 ns of skew margin is left for routing.
- Routing and GDS: the earlier netlist of run P5 routed with no violation
  after 33 detailed-route passes (3 h 18 min) and 70 nets over the antenna
  ratio (*First clock tree, route and GDS*). On this RTL, global routing of
  T2 was still in overflow after 45 extra FastRoute passes and was
  stopped. There is no routed database or GDS of this RTL and no whole
  sign-off run in either mode.
- Drop and EM: one Via4 array under a tap at 68.4% and the VDD peak drop at
  1.68%, both before the tree.
- Size: 84,057 cells after synthesis, over the locked ceiling of
  62,000 (twice the 31,000 estimate). The two-stage multipliers, the
  area-oriented mapping (more, smaller cells) and the timing rework each
  added cells; the sign-off size check, whose bar is 1.5 times the locked
  figure, has not run on a final netlist.
- RTL freeze and the outline for 53% utilization.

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

## Use

| Command | What it does |
|---|---|
| `make ci` | what CI runs (about an hour on a loaded machine) |
| `make bench` | the testbench through `signoff run --only lock,design,bench` |
| `make flow-place` | synthesis to legal placement in build/flow |
| `make model` | the Murphi models (needs rumur; outside CI) |
| `make cases` | regenerates tests/cases from the reference model |
| `make scan-shift` | shifts a pattern through every chain of the placed netlist |
| `make signoff` | rebuilds to GDS, runs `signoff run` and the project's own scripts |
| `make picture` | the layout picture of the placed L |

build/ may be a link to a folder elsewhere; every result is rebuilt from
the committed files.

## Tools

- `signoff` 1.6 (the project's sign-off; only SIGNOFF PASS is signed off)
- OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout
- the IHP SG13G2 kit in $PDK_ROOT and its OpenROAD platform in $FLOW_HOME
- Python 3 with NumPy; rumur from Debian for `make model`
