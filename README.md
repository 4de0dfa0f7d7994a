# granby-dve

granby-dve is the sphere and ball-wrap effect engine of a broadcast
production switcher, one of the two channels of its effects ASIC. Each
pixel of a 1080p or 1080i raster is cast as a ray against a sphere; the
surface point is rotated, turned into longitude and latitude by two CORDICs,
and textured from a four-bank cache of 2x2 texel blocks filled by the
frame-store controller, then filtered, shaded and keyed. It is a flat IHP
SG13G2 block at 142 MHz with an AHB-Lite control port at 71 MHz, fourteen
RM_IHPSG13_2P_256x32_c2_bm_bist macros and an L-shaped outline.

![Routed L, run E15: F15h's detailed route after both ECO rounds and the finish stage, on main's RTL before change 7](doc/images/routed_l.png)

The design is **not signed off**, and no layout of the present RTL has
been through a whole sign-off run. The flow builds the outline of RTL
freeze (core 2356.80 x 2948.40 um). Every SRAM input is driven by a
register of its own that the placement stage holds beside its pin, the
tag read is decided from registered sets in a quad stage and an issue
stage of the probe, and a port B stage carries each tag write to its pin
registers, with the all-hit latency at 43 cycles. The filter's products
and the store's read decision are shortened (change 6 after freeze).

The back end now runs from the global route to the GDS on this outline.
The global route stage catches the router's congestion stops in its
repairs and routes the whole block again (F15h: -0.706 ns after repair,
10 endpoints, hold +0.077 ns slow and +0.046 ns fast), the antenna rounds
run on the detailed route ahead of the ECO, and the ECO stage sizes for
setup on the extracted parasitics, repairs hold and the macros' memory
enables, and routes only what it changed. On the detailed route of trial
F13 (an earlier commit of change 6) that chain took routed setup from
-0.524 ns to -0.087 ns before its reroute (E13c), and a whole sign-off run
on the result of the chain before those last fixes (E13) passed 25 groups,
drc, lvs, routing, antenna, clocks, parasitics, rtl and ir among them,
and failed on slack, electrical (both traced to two causes that the chain
now repairs, runs E13b and E13c), the throughput goal and the record.

Levels per pixel alone (change 7 after freeze) hold every workload line
at 0.925 or more in the bench. Their merge with change 6 places at 0.00 ns
with the L at 57.1%, inside the floorplan check's band, now that nearby
tie loads share a tie cell (F9d, 58.5% before), and its global route
reads -0.171 ns after repair on three endpoints, with no congestion stop.
Levels are merged into this commit.

The chain of the commit before the merge ("Run the whole sign-off of make
signoff with --record", main's RTL before change 7) was built again from
synthesis and taken to the GDS with both ECO rounds (run E15). Sign-off
ran every group but drc on it, with --record (drc was left out for time,
so the run is no sign-off). On the frozen outline the routed layout
passes routing, lvs, antenna, parasitics, rtl, equiv, gatesim, ir and
hold at every corner and mode. It misses slow setup by 3.538 ns, since
each ECO round sizes to about -0.1 ns and its reroute then takes nets of
the probe round the tag channels' right ends, and it misses electrical
and clocks by a few pins. The level RTL's detailed route (F9d) reads
-0.703 ns in the flow's extraction, against F15h's -1.265 ns, and the
first ECO round sized it to -0.141 ns before a reroute that had not ended
when this commit was made. Every miss stands in signoff/pending.

## Targets and results

Routed figures come from run E15 and the sign-off run on it (signoff
1.6d, every group but drc, recorded in runs/signoff.csv), in *ECO stage
on the routed layout* (runs/eco_stage.rst), section 11. E15 was built on
the frozen outline from synthesis by the scripts and RTL of commit "Run
the whole sign-off of make signoff with --record", the last before levels
per pixel were merged, so its bench figures are those of the RTL without
levels (0.613 on the worst line). Rows marked R4 come from run R4 in the
box of run P13 (*Timing-driven placement and the channels*), for checks
that were not run on E15. Placed and global-route
figures of the frozen outline come from the trials in *Frozen outline and
the registers at the macro pins* (runs/frozen_outline.rst). Function
figures are those of the sign-off function run of the merge of main
into branch levels (bench, mutants, coverage).

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, routed | 7.042 ns | E15: setup WNS -3.538 ns, 299 of 21,528 endpoints, TNS -226.8 ns, typical and fast met; F9d (level RTL) routed, flow extraction before the ECO: -0.703 ns, TNS -15.08 ns; R4: -6.17 ns | signoff slack, E15; runs F9d, R4 |
| Hold, routed | >= 0 | E15: met at every corner in both modes (worst +0.041 ns); R4: -0.486 ns slow | signoff slack, E15 |
| Core clock, placed and global route | WNS >= -0.35 ns at global route | merged change 6 (F14 placement and tree, F15h global route): placed 0.00 ns, tree +0.004 ns, global route -0.706 ns after repair, 10 endpoints, TNS -2.56 ns; first commit of change 6 (F13): -0.056 ns, one endpoint; F12b before change 6: -0.47 ns; F6: -1.95 ns; levels merged with change 6 (F9d): placed 0.00 ns, tree +0.044 ns, global route -0.171 ns after repair, 3 endpoints, TNS -0.46 ns | runs F6 to F15h, F9d |
| All-hit latency | <= 44 cycles | 43 | bench hit_latency |
| Throughput, worst 1080p60 line | >= 0.92 px/clk | 0.925 (line 40); lines 180, 360, 540, 810 at 0.986, 0.987, 0.938, 0.994; 0.923 at the worst of 20 seeds | bench workload |
| Cells | about 88,000 planned; ceiling 176,000 | 93,599 after synthesis, 10,719 flops | flow synthesis, signoff size |
| Utilization of the L | 53% at RTL freeze | 57.1% placed on the frozen outline with shared tie cells (F9d); 58.5% with a tie cell for each load (F9c), outside the band; main's RTL 57.0% with a tie cell for each load and 55.7% with shared ones (F16) | floorplan check, specification 7.6 |
| Insertion delay, skew | 3.0 ns, 0.6 ns | routed R4: 2.88 ns; skew 1.625 ns slow, 1.143 ns typical, 0.869 ns fast, with clk_trunk open to the LR tap; tree T9 with placement parasitics: 2.68 ns, 0.460 ns slow | clock tree check, R4 and T9 |
| Clock slew at registers | 150 ps, typical | E15: 186.5 ps at u_cache.u_probe.tag_pin[42], 4 of 10,351 pins over | signoff clocks, E15 |
| Port skew | 0.5 ns | E15: 0.541 ns at clk, 7 of 297 port registers over | signoff clocks, E15 |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 20 of 20 control | signoff mutants |
| Coverage | 90% of lines and branches | 100% of lines and branches (one exclusion with its reason) | signoff coverage |
| Bench | every run | 16 of 16 pass | signoff bench |
| Static drop | 2% per rail at 1.25 times peak (1.6% at peak) | E15: sign-off's ir 1.10% VDD, 1.27% VSS at peak (188.2 mW); R4: sign-off's ir 1.12% VDD, 1.13% VSS at peak, the project's script 1.13% and 1.14%; F0 placed with the present grid: 1.01% VDD, 1.05% VSS at 1.25 times peak | signoff ir, make ir-report |
| EM on the grid at 1.25 times peak | 60% of the LEF DC limit | R4 (older grid): Metal1 rails beside the bottom taps 91.1% VDD, 108.3% VSS; F0 placed with the present grid: worst 39.0% (VSS Metal1), taps 36.8 mA at most | make em-grid, make reports |
| DRC, LVS | clean | E15: LVS clean, DRC not run (E13, the chain on F13's route, passed drc); R4: 10 minimum-area markers | signoff lvs, E15; drc, E13 |
| Antennas | none | E15: none | signoff antenna, E15 |
| Register partners | every RTL register paired | E15: passes (27 of 35,647 compare points by 20,000 random cycles) | signoff rtl, E15 |
| Four-state reset, scan shift, pin order, TM2.bR | no unknown control output; every chain; written; 5 um | RTL passes; 8 of 8 chains (9,124 flops in the placed netlist of CI); written; passed on R3f's GDS | make four-state, scan-shift, pin-order, tm2-spacing |

## Closed

- Specification, interface, integration notes with the written pin order
  of the fill port, verification plan and review table in doc/; bit-exact
  reference model, generated vector cases and the cycle-level throughput
  model; Murphi models of the fill protocol and the probe pipeline.
- Full-size RTL of every unit with fourteen macros; self-checking bench of
  twelve runs, all passing; mutants and coverage in CI. RTL freeze is
  declared, with the outline that gives 53% derived in the specification,
  section 7.6.
- Placed timing within 5% of the period: timing-driven global placement,
  fanout trees from buf_4, a buf_4 on every port, and removal of the
  rebuffer chains that repair_timing strings on side paths (55 in a row,
  6.3 ns, on P13's worst path). Placed WNS 0.00 ns, TNS 0 (P14, P16).
- Synthesis keeps every RTL register apart and named: merged equal flops,
  packed register arrays and a folded constant-loaded register had left
  497 RTL registers without a partner in sign-off's rtl check. The check
  passes on the new synthesized netlist (3.7% more cells, 1.9% more area).
- The clock trunk rule covers Metal3 to Metal5, and the clk and hclk pins
  are as wide as the rule; the four tree nets that R3f left open at Metal1
  pins are closed in R4.
- The four-state reset simulation found an RTL fault after the cache
  rework: an empty compare stage drove the queues' slot write enables from
  words that no tag read had defined. The line uses are now qualified by
  the stage's valid bit, and the simulation passes on the RTL.
- Flow from synthesis to GDS with global route and repair, detailed route,
  antenna repair, clock port stubs, fill and the stream; routed timing
  reads the extracted parasitics back.
- Whole `signoff run` in both modes on the routed GDS of R3f and of R4,
  and every group but drc on E15's; runs/signoff.csv holds E15's figures
  (made with --record, which `make signoff` now passes).
- The routed layout of the frozen outline (E15, both ECO rounds, the
  finish stage with the clock nets held as special wires) passes
  sign-off's routing, lvs, antenna, parasitics, rtl, equiv, gatesim, ir
  (1.10% VDD, 1.27% VSS at peak) and hold at every corner and mode.
- `make signoff` runs the whole command and the project's own scripts,
  each seen to fail on a bad input.
- CI: model test, `signoff run --only lock,design,bench,mutants,coverage`,
  the flow through placement with its checks, `signoff run --early`, and the
  scan shift simulation with its bad-input test.
- The flow builds the frozen outline, and the tap points, the pin table
  and the trunk corridors moved with it (run F0).
- Every SRAM input is driven by a register of its own, or one shared only
  with the same pin of the facing macro, with no logic between, and the
  placement stage holds these registers beside their pins. The tag read is
  formed from the address stage's output register in a probe issue stage,
  which took the worst placed path from -6.96 to -1.17 ns before repair
  (F2, F3). A port B stage in the probe registers each tag write ahead of
  the pin registers of both tag pairs (F6: global route -1.95 ns against
  -3.72 ns), and a quad stage registers the quad lines' sets and tags
  ahead of the read decision (F7: -1.51 ns), with the all-hit latency at
  43 cycles. scripts/macro_pins.py checks the synthesized netlist, and the
  floorplan check in CI the placed distance of each pin register.
- Global placement keeps out of the channel between the two macros of
  each pair, where only the pin registers stand (F8: global route before
  repair -3.12 ns against -5.56 ns), nets over 500 um are buffered from
  placement on, and setup repair after the tree and at global route works
  on every failing endpoint, with the tree repair's rebuffer chains taken
  out and a further round on the global routes (F12b: tree +0.013 ns,
  global route -0.47 ns).
- The ECO and finish stages hold every unchanged clock net as special
  wires while the detailed router runs, so that the router routes round
  them and leaves them whole; on R4's database sign-off's routing check
  finds no short and no open after the finish stage (E4h) and after the
  ECO stage (E4i), where the clock wires kept aside before had left ten
  shorts (*ECO stage on the routed layout*).
- Throughput attempts in the cycle-level model, which agrees with the bench
  within 0.01 on every workload line: levels per pixel, protection nearer
  the bound with merged tag writes, and latitude bands. Only levels per
  pixel with 16-pixel epochs in flip-flops reaches 0.92 on every workload
  line (0.954 at worst; *Texel cache throughput and victim protection*,
  section 11). Levels alone, which keep the present epochs and reach
  0.942 in the model, are the change built (change 7 after freeze). The
  specification of levels was reviewed before their RTL (design review,
  section 6).
- The drop script agrees with sign-off's ir check: the grid sessions had
  used the platform's signal-wire resistances and counted each load twice.
  The tap rail gaps and second TopMetal1 straps give 1.05% of drop and 39.0%
  of the EM limit at worst on F0's placement at 1.25 times peak, and `make
  reports` writes the drop and EM report with its maps.
- Hand-off views by `make handoff` and `make handoff-check` (abstract of
  the L, Liberty per corner, resolved SDC, netlists, SPEF), tried on R4,
  and a pin order check that fails when the committed order differs from
  the layout.
- Tie cells are shared after global placement by up to eight loads of one
  kind within five rows and 30 um. The floorplan stage had given each of
  the 13,298 tie loads of the level RTL a cell of its own (1.85 points of
  the L), since repair_tie_fanout ignores -max_fanout, and F9d places with
  3,436 and the L at 57.1% against 58.5%, at 0.00 ns as before. The
  level RTL adds 1.44 points to main's placed L, and the band keeps 0.9
  points (*Frozen outline and the registers at the macro pins*, section
  20).
- The bench checks that fill_rsp_ready is high from exactly clk edge 259
  after each core reset and rin_ready rises at edge 260 when no commit is
  pending, which catches the last control survivor ('!sweep_last' stuck
  at 1, one edge late). A directed reset sweep across the commit
  acknowledge catches the earlier control mutant 104, every bench run
  runs again from a random register state at a seed of its own in the
  mutant and coverage checks, and the three cache cases added for earlier
  survivors still catch their mutants on the present probe.

## Open

Each open sign-off item stands in signoff/pending with its figure.

- Setup: E15 misses slow setup by 3.538 ns (299 endpoints, TNS -226.8
  ns) after both ECO rounds. Each round sizes the routed layout to about
  -0.1 ns in the flow's timing (-0.090 and -0.118 ns), and each reroute
  takes other nets of the probe round the tag channels' right ends (0.1
  to 0.5 pF), so the rounds end at -3.367 and -2.846 ns. The global route
  stage's incremental routes stop at the same place (GRT-0232, F15h at
  -0.706 ns). The channels hold buffers, flops and gates that serve no
  macro pin (F15h: 512, 99 and 205 in the lower tag channel), and the
  rows of the channels' bands ran on into the corridor beside the
  hotspot; moving those cells out (F17a to F17c, not committed) halved
  the nets that leave the channels but cost 9% of wire length and ended
  no route better (*Frozen outline and the registers at the macro
  pins*, section 21). The level RTL with shared tie cells (F9d) reads
  -0.171 ns at global route and -0.703 ns routed in the flow's
  extraction, and the first ECO round sized it to -0.141 ns; its reroute
  had not ended.
- The port B stage makes a read that meets the staged tag write wait a
  cycle, which costs 0.8% on line 360 of the workload (1.000 to 0.992).
- Mutants: 26 of 30, at the bar (28 before change 7). Two survivors are
  kept nets of the new prefix trees in the address stage that feed nothing
  (u_du_up, u_wrap_down), so no test reaches them.
- Throughput margin: line 40 stays at 0.925, and 0.923 at the worst of 20
  seeds, against 0.92. Levels do not help that line, whose loss is the
  no-way stall of 64-pixel epochs.
- Outline: the frozen outline is built and routed (E15, die area
  7,012,874 um2), and sign-off's goals group passes the die area.
- Hold: met on E15 at every corner in both modes. F9d's detailed route
  reads -0.065 ns slow before the ECO's hold repair.
- Clocks: E15's port skew is 0.541 ns at clk (7 of 297 port registers
  over 0.5 ns), and 4 register clock pins of the tag read registers are
  at up to 186.5 ps at the typical corner. The project's clock tree check
  was not run on E15.
- DRC: not run on E15 (left out of the run for time). E13, the same
  chain on F13's route, passed it.
- Electrical: E15 has 11 slew pins (worst 3.364 ns), 16 capacitance
  pins (worst 497.4 fF, place38636, a buf_1 kept from timing-driven
  global placement on a detoured net) and one clock buffer with 16 loads
  at the slow corner, and the memory enables of tag macro 2 at 0.532 ns
  typical and 0.433 ns fast.
- Grid: the routed rails of R4 (older grid) reach 108.3% of the derated
  EM limit beside the bottom taps; the present grid is checked on F0's
  placement only (worst 39.0%), with R4's activity on 54.6% of its pins.

## Weaknesses found and not fixed

- Synthesis merges the fourteen memory enable inverters into one, and the
  placement and tree stages leave its net alone, since the function
  mode's case analysis makes it constant; only the ECO stage repairs it.
- After a caught congestion stop, the global route stage carries on with
  the buffers for long nets that repair_design placed before the stop
  (418 in F15h), not with all of them.
- The global route stage routes the block again after GRT-0116 and
  GRT-0232 but stops on GRT-0229, the wrapped edge counter, which ended
  F16's setup round (main's RTL with shared tie cells) after a repair to
  -0.303 ns.
- OpenROAD's incremental global route names its congestion report from a
  stale string and leaves the file in the working folder, so the flow
  asks for none there.
- Timing-driven global placement keeps the buffers of the repair_design
  that it runs at its overflow checkpoints (virtual: false), 9,068 on F9d,
  7,350 of them buf_1, which the flow's own repair_design leaves out
  because buf_1 chains cost up to 3 ns on a multiplier operand.
- With buf_1 and buf_2 left out, the placement stage's repair_design takes
  delay cells as fanout buffers (147 on F9d, 142 of them
  dlygate4sd3_1).
- The bench check itself still runs each run at one register seed; the
  further seeds run only in the mutant and coverage checks. The geometry
  valid-bit fault shows at about one seed in eight.
- The sign-off bench is built without the RTL's assertions; with them on,
  the twelve runs pass and no assertion fires (run by hand, not in CI).
- Mutant 105 (fill_rsp_ready one edge late) survives, since the bench
  checks only that it does not rise early.
- The unit testbench of the texel cache (outside CI) no longer builds
  against the probe with the issue stage.
- Verilator 5.046 miscompiled a wide array select with a function call in
  its index under line coverage and --x-assign unique; the RTL now uses a
  plain index signal there.
- The drop and EM scripts read the power tool's internal activity file.
- Until this work the drop and EM scripts solved the grid with the
  platform's signal-wire resistances (Metal1 at ten times the kit's) and
  with each load counted twice, and read three times sign-off's drop; the
  Via4 figure of 199.8% on R3f and the 36 to 65 mA tap currents came from
  that (*Supply grid drop and electromigration*).
- Until this work the flow's routed timing and the clock tree check read
  the routed layout without wire load (extract_parasitics without the SPEF
  read back); the first route's routed figures were wrong by some 8 ns and
  are corrected in its record.
- Placement with the pin registers took 39 minutes in F3 against 4 in
  F0, and the hold repair after the tree inserts 1,715 buffers (585 on
  F0), mostly at SRAM inputs, whose hold is 0.40 ns at the fast corner.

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
| `make picture-routed` | the layout picture of the routed L |
| `make handoff`, `make handoff-check` | the hand-off views from build/flow, and their read-back checks |
| `make reports` | the drop and EM report of build/flow/final.odb with its drop maps |
| `make pin-order` | writes doc/fill_pin_order.txt from the layout (`pin-order-check` compares) |

build/ may be a link to a folder elsewhere; every result is rebuilt from
the committed files.

## Tools

- `signoff` 1.6 (the project's sign-off; only SIGNOFF PASS is signed off)
- OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout
- the IHP SG13G2 kit in $PDK_ROOT and its OpenROAD platform in $FLOW_HOME
- Python 3 with NumPy; rumur from Debian for `make model`
