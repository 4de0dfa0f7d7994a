# granby-dve

granby-dve is the sphere and ball-wrap effect engine of a broadcast
production switcher, one of the two channels of its effects ASIC. Each
pixel of a 1080p or 1080i raster is cast as a ray against a sphere; the
surface point is rotated, turned into longitude and latitude by two CORDICs,
and textured from a four-bank cache of 2x2 texel blocks filled by the
frame-store controller, then filtered, shaded and keyed. It is a flat IHP
SG13G2 block at 142 MHz with an AHB-Lite control port at 71 MHz, fourteen
RM_IHPSG13_2P_256x32_c2_bm_bist macros and an L-shaped outline.

![Placed L, trial F35: the RTL of this commit on the frozen outline (placement only), with the tag pairs at the top of the upper arm along its left edge](doc/images/placed_l.png)

The design is **not signed off**, and **the RTL at this commit has no
layout**. It changes the texel cache for the line rate (change 9 after
freeze, specification, section 7.7): the set function k27, epochs of 32
pixels in 1,536 flip-flops, a tag write kept in the port B stage for up to
three cycles against a read of its set, and a start level carried from the
line before. The four overflow lines that the change also specifies
(specification, section 4.12) are not in the RTL yet. Its synthesis gives
101,480 cells and 12,102 flops, and trial F35 places it at 60.2% of the L
at WNS -1.03 ns before the tree. The last finished layout is run E34, of
commit f9032ec and the RTL before this change; its figures below are
marked E34.

Run E34 is the layout of the RTL of commit f9032ec, with the flow of this
commit, that went through sign-off: F34's detailed route (0 violations after 9 passes), the
antenna stage, the ECO round, the finish stage and the GDS, the stages of
`make build/flow/final.gds`. One whole sign-off run with --record (signoff
1.6d) met setup (+0.026 ns slow), hold (+0.052 ns fast), the antenna rule,
clock slew and port skew, and passed 26 groups, among them drc and lvs.
It ended SIGNOFF FAIL, because the pending rows of setup, hold, antenna
and clocks that E31 had left were still listed, and sign-off fails a row
under which nothing fails; the goal bench_line_throughput (0.4438) was
open. Those rows are now removed, and `signoff run --only
antenna,slack,clocks,goals` on E34 then passed antenna (1 of 1 items),
slack (36 of 36) and clocks (16 of 16); its goals check failed for want
of the bench's figure, since the bench was not in the run. The project's own checks ran
beside it under `make signoff`. Two targets stay missed on E34: clk skew
is 1.148 ns slow against 0.6, and the derived antenna check of the stream
marks two hold buffers just over the ratio (202.88 and 202.06 against 200),
where no gate inside a macro is marked any more. The power windows, the
drop and EM report, the hand-off views in views/, the pin order file and
the routed picture are E34's. Run E31, of the flow of commit ad18dd1 on the
same RTL, is the layout before it (section 36 of that record).

![Routed L, run E34: the present RTL after the detailed route, the antenna stage, the ECO round and the finish stage](doc/images/routed_l.png)

The line rate of 0.92 pixel per clock is met on 14,013 of the 14,052 lines
that `make line-rate` runs (responses earliest due first), against 11,961
before the change. 39 lines stay below it, 36 of them on the sideways frame
(down to 0.870) and one on each sustained workload frame (down to 0.903),
where a pixel still finds no free way in its set; the overflow lines are
meant for these (*Texel cache throughput and victim protection*, section
13). The goal bench_line_throughput reads 0.9871 in the bench's workload
run.

## Targets and results

Function, synthesis and line-rate figures are of the RTL of this commit,
from the bench, mutant and coverage runs of `signoff run` on it, `make
line-rate` and trial F35. Global-route and routed figures are of the RTL of
commit f9032ec, from trials F21, F22a, F24 to F33 and F34 (*Frozen outline and the registers at the macro
pins*, sections 31 to 35 and 37). Routed figures marked E34 come from run
E34's whole sign-off run (signoff 1.6d, --record, runs/signoff.csv) and
the project's scripts on E34 under `make signoff` (section 37 of that
record).

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, routed | 7.042 ns | E34: setup WNS +0.026 ns slow, TNS 0; typical +1.694 ns, fast +2.406 ns; shift mode met | signoff slack, E34 |
| Hold, routed | >= 0 | E34: +0.052 ns fast, +0.092 ns typical, +0.111 ns slow; shift mode +0.053 ns | signoff slack, E34 |
| Core clock, global route | WNS >= -0.35 ns before detailed routing | **missed**: F34 (the flow of this commit) -0.714 ns, TNS -38.26 ns, no overflow, hold -0.111 ns fast (repaired again in the ECO stage), after its setup round 0 stopped on GRT-0228; F31 (the same RTL, the flow before the diodes at placement) -0.977 ns, TNS -110.93 ns. Before change 8, F19b: -0.413 ns after repair, 8 endpoints, TNS -0.99 ns (routed all the same) | runs F34, F31, F19b |
| All-hit latency | <= 44 cycles | 43 for each of 5,161 all-hit pixels, among them streams of hits at one pixel per clock (480 alternating between two quads, 2,880 revisiting 90 filled quads in random order, and 1,200 over 30 lines across two turns of the sequence number) | bench hit_latency |
| Throughput, every 1080p60 line | >= 0.92 px/clk | **missed** on 39 of 14,052 lines (earliest-due responses; 40 oldest-first): sideways frame 36 lines, 0.870 at worst (line 750); sustained workload frames one line each, 0.903 at worst (spin 1, line 1046); every radius 540 frame met (0.921 at worst, tilted and rolled, line 990). At CORDIC_ITERATIONS = 14 (a scratch copy): 4 lines, 0.901 at worst (tilted and rolled, line 986). The goal's figure, the bench's workload run: 0.9871 | make line-rate; bench workload |
| Cells | about 88,000 planned; ceiling 176,000 | 101,480 after the flow's synthesis, 12,102 flops (E34's RTL: 97,992, signoff size passes on E34) | flow synthesis |
| Utilization of the L | 53% at RTL freeze | 60.2% placed on the frozen outline (trial F35), in the floorplan check's band of 48% to 61% (specification, section 7.2); E34's RTL 58.7% | floorplan check, F35 |
| Insertion delay, skew | 3.0 ns, 0.6 ns | **skew missed**: E34 routed (the project's clock tree check at sign-off's RC): insertion 2.888 ns slow; clk skew 1.148 ns slow, 0.882 ns typical, 0.703 ns fast, from the key delay registers u_geometry.u_key_delay (earliest); hclk skew 0.377 ns slow; trunk rule and width held on every trunk net | make flow-check-clock-tree, E34 |
| Clock slew at registers | 150 ps, typical | E34: passes (signoff clocks); the project's check reads 108 ps at worst (clk) and 59 ps (hclk), typical | signoff clocks, flow-check-clock-tree, E34 |
| Port skew | 0.5 ns | E34: passes (signoff clocks) | signoff clocks, E34 |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 control. Two survivors: decision_collision[2] stuck at 0, which never reaches a port, since the stamp test already rejects the colliding read; and bit 4 of the tag write applied to a front queue word (apply_write in u_probe.front_base) stuck at 0, new with this RTL and not yet answered by a test | signoff mutants |
| Coverage | 90% of lines and branches | 1318 of 1320 lines and 502 of 503 branches (the tag queue's supersede test is the branch missed) | signoff coverage |
| Bench | every run | 16 of 16 pass; the overflow_lines case, run alone by `make overflow-case`, fails (pending) | signoff bench, make overflow-case |
| Static drop | 2% per rail at 1.25 times peak (1.6% at peak) | E34: sign-off's ir 1.16% VDD, 1.12% VSS at peak (187.3 mW, line 360's window); the project's script at 1.25 times the load (sign-off's RC) 1.46% VDD, 1.42% VSS at peak (189.1 mW), 1.20% and 1.17% sustained (153.8 mW) | signoff ir, make reports, E34 |
| EM on the grid at 1.25 times peak | 60% of the LEF DC limit | E34 routed (sign-off's RC): 47.3% at worst (VDD Metal1), VSS Metal1 38.8%, Metal5 37.1%, Via4 31.4% (estimated), TopMetal1 26.9%, the other via layers 19.0% at most; taps up to 48.7 mA (52.7% of their cuts' limit) | make reports (doc/grid), E34 |
| DRC, LVS | clean | E34: DRC clean (3 of 3 items, 5,695 s); LVS clean (10 of 10 items) | signoff drc, lvs, E34 |
| Antennas | none | E34: sign-off's antenna check passes. **Missed** in the project's derived check of the stream (make antenna-strict, which counts a diode or driver only from the metal that joins it): two hold buffers at ratio 202.88 on Metal2 (hold50726, net44041) and 202.06 on Metal3 (hold47999, fill_rsp_data[101]) against 200, no gate inside a macro (E31: the gate behind u_data3_1's A_BIST_ADDR[2] at 244) | signoff antenna, make antenna-strict, E34 |
| Electrical | Liberty and SDC limits | E34: passes in both modes (19 of 19 items) | signoff electrical, E34 |
| Register partners | every RTL register paired | E34: passes (rtl, 7 of 7 items) | signoff rtl, E34 |
| Four-state reset, scan shift, pin order, TM2.bR | no unknown control output; every chain; written; 5 um | E34: four-state passes on the RTL and the final netlist; scan shift 8 of 8 chains (11,568 flops, 1,848 cycles) on the final netlist; pin order written from E34 and equal to it; no TopMetal2 in the block; the bad-input runs of four-state, tm2-spacing, pin order, clock tree, hand-off, power windows and the derived antenna check each reject their input | make four-state, scan-shift, pin-order-check, tm2-spacing, E34 |
| Hand-off views | built and checked | E34: abstract, Liberty per corner (one corner per session), resolved SDC, SPEF per corner at its RC scale; handoff-check passes; views/ holds E34's abstract and models, and sign-off's rebuilt group passes (3 of 3) | make handoff, handoff-check, signoff rebuilt, E34 |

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
- Whole `signoff run` in both modes on the routed GDS of R3f, of R4 and
  of E20 (every group, drc included), every group but drc on E15's, and
  on E21's, E22's and E26's every group but drc in one run and drc in
  another, and on E31's and E34's (the present RTL) every group in one
  run; runs/signoff.csv holds E34's figures (made with --record, which
  `make signoff` passes).
- The routed layout of the level RTL on the frozen outline (E20, without
  the ECO) passes sign-off's drc, lvs, routing, parasitics, rtl, equiv,
  gatesim, ir (1.04% VDD, 1.19% VSS at peak), power, corners and goals,
  and every item of its clocks group (port skew 0.463 ns, clock slew 104.3
  ps at most), and the four-state reset simulation passes on its final
  netlist as on the RTL.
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

- The flow times each corner at sign-off's RC (capacitance 1.12 times
  nominal at the slow corner, 0.88 at the fast one) in its estimates and
  its extraction, with the LEF's via resistance, and reads the SDC again
  after the SPEF; on E21, E22 and E26 its own extraction reads sign-off's
  setup and hold to the picosecond (*Frozen outline and the registers at the macro
  pins*, section 25).
- The ECO stage passes on the frozen outline (E21, E22, E26): one round that
  sizes, repairs hold and the memory enable net, and routes every signal
  net again with the clock nets held (the default round now routes only
  the nets that it touched, as trial E23 did), ends with no routing violation, no
  open clock net and no new antenna net, and sign-off's hold is met at
  every corner in both modes. On E22 it took -0.902 ns to -0.108 ns, and
  on E26 to -0.077 ns.
- The ECO round buffers weak drivers: an output over 0.5 ns of slew on a
  path under 0.25 ns, a kit cell with no stronger size driving a long wire
  (nand3_1, nand4_1, o21ai_1, buf_1, register outputs), gets a buf_8 at
  its pin, and sizing works to a margin of 0.2 ns. On F19b's route this
  closed the probe's compare paths, which ended all seven of E22's failing
  endpoints, and E26 misses at two bank address registers only.
- Hand-off views from E34: the abstract and both timing models are
  committed in views/ by `make handoff-commit`, and sign-off's rebuilt
  group passes on them; each corner's SPEF carries its RC scale, and
  handoff-check passes.
- The floorplan check judges the placed database (F9d: 57.1% of the L),
  whose band the specification derives, also under `make signoff`.
- E22 and E26 meet sign-off's electrical group in both modes and its
  antenna group: the chain's repair with scan_en free after placement and after
  the tree, the split of clock buffer loads in groups of eight and the
  ECO's slew margin of 30% left no slew, capacitance or fanout pin over a
  limit, and the ECO's rounds and the finish stage left no antenna net.
- The drop and EM report of E34 is committed in doc/grid by `make reports
  REPORT_OUT=doc/grid REPORT_RUN=E34`, with both drop maps and the current
  of each tap. Every drop, segment, via and tap is within its limit: 1.46%
  VDD and 1.42% VSS at 1.25 times peak, and 47.3% of the EM limit at
  worst.
- Every macro input pin has a diode of its own from the placement stage
  on, at the pin's x in the first row outside the halo, and the global
  route stage and the ECO round connect it to its pin's net again after
  their repairs. On E31's GDS the derived antenna check marked the gate
  behind u_data3_1's A_BIST_ADDR[2] at 244, whose diode had been
  legalized 36 to 44 um from the pin; on E34's it marks no gate inside a
  macro (*Frozen outline and the registers at the macro pins*, section
  37).
- Flow stages are redone when the content of their inputs changes, not
  their dates: each stage's output depends on the checksums of its
  scripts, settings, constraints and the stage before it (a touched
  synthesis script and RTL file left synthesis alone in a second make).
- `make signoff` builds the hand-off views, then runs the whole sign-off
  run beside the checks that do not read it, and the drop and EM checks
  once it has ended; a run with every input missing wrote a verdict line
  for each check.

- Every frame is counted: the core counts a frame at each start of the
  cache's own end-of-frame sweep, so back-to-back frames, however many are
  in the geometry stages at once, each show in FRAMES with their own FILLS
  (bench run fields: two frames of four coordinates back to back read
  FRAMES 2, and five frames of one coordinate 7; the RTL before read 1).
- No AHB-Lite transfer is taken while hresetn is low, so hrdata keeps its
  value through a fabric reset (bench run ahb, and a check in every run
  that resets the fabric during traffic; the RTL before loaded KEY_GAIN's
  value at the first edge of the reset).
- Hits pass the probe at one pixel per clock: the epoch of each way's last
  use is kept in flip-flops beside the recently-used vectors (1,024 then,
  1,536 since the 32-pixel epochs of change 9), with
  bit 8 restored from them, so a hit writes no tag, and the refresh writes
  and their stalls are gone (bench run hit_latency: 480 hits alternating
  between two quads leave in 480 cycles and 2,880 hits over 90 quads in
  random order in 2,880, every one at 43 cycles, where the RTL before took
  494 and 10,549 cycles and up to 155). The throughput model, the Murphi
  probe model (with a seventh seeded fault) and the cache unit testbench
  follow the change.
- The bench checks that FRAMES shows a frame within 20 clk cycles after its
  eof pixel with the pipeline otherwise empty (7.10 to 8.85 cycles at eight
  hclk phases, run fields), and its levels and tag_queue_live cases now
  catch the two address adder mutants and the tag queue mutant that
  survived (29 of 30 mutants caught).
- `make line-rate` measures the rate as the specification, section 1, now
  defines it, on every line of whole frames (sustained workload spheres
  at three spins, spheres of radius 540 over a 1920 x 1080 source, the
  orientation frames of the throughput record), and fails on a line below
  0.92, a crash, a time-out or a missing line (`make line-rate-bad` shows
  the last two). `make signoff` runs both.
- The documents state the hresetn window of a pending commit (the fourth
  clk edge, 35.2 ns), the asynchronous fall of the four clk outputs at
  rst_n, what a read of COMMIT returns, the counts modulo 2^16, the legal
  flag sequences, the bound on when FRAMES shows a frame, which
  configuration a frame takes at a commit, the restart after a cut frame
  and the measure of the line rate.
- The peak-power window is measured on the layout: `make power-windows`
  measured the six windows of the workload run on E34's final layout, each
  of which fills every data macro; line 360 draws the most (187.33 mW,
  verification plan, table 6.2), so the configuration keeps it, and
  sign-off's ir and power groups and the drop and EM report ran at it. It
  must be measured again on the next layout.

- The line rate, from 2,091 of 14,052 lines below 0.92 to 39 (`make
  line-rate`): the model was corrected for the level bias and the
  issue-stage hold of a read that meets the staged write, which it had left
  out, and its attempts found the change (throughput record, section 13),
  reviewed before its RTL (design review, section 7). The RTL takes the
  set function k27, which spreads the meridian walks that x3u5 put into one
  set, 32-pixel epochs in flip-flops, the tag write kept in the port B
  stage instead of holding the read (the whole loss of the upright frame,
  now 0.990 at worst), and the carried start level. The globe_42 lines 236
  to 247 now run at 0.987 at worst (line 246: 0.852 before), and the frame
  with the pole toward the viewer at 0.922 (line 600: 0.743 before). The
  bench's workload run reads 0.9871 for the goal (0.4438 before), and its
  eleven marked lines 0.987 to 1.000. New bench cases cover the kept write,
  the carried level and hit streams over many lines; the reference model
  carries the level.

## Open

Each open sign-off item stands in signoff/pending with its figure.

- Layout of the RTL at this commit: none yet. It needs one run of the flow
  of this commit to GDS and a whole sign-off run. E34 (commit f9032ec) is
  the last finished layout; its global route stage ended at -0.714 ns
  (F34), beyond the -0.35 ns that detailed routing waits for, since its
  setup round stops on GRT-0228, and it was routed all the same. Trial F35
  places this RTL at 60.2% of the L and WNS -1.03 ns before the tree
  (F34's RTL: 58.7%).
- Line rate: `make line-rate` fails (signoff/pending, line_rate_script) on
  39 of 14,052 lines (40 with oldest-first responses): 36 on the sideways
  frame, down to 0.870, and one on each sustained workload frame, down to
  0.903. The cause is the stall of a pixel whose missing line finds both
  ways of its set protected. The change's four overflow lines
  (specification, section 4.12) take such a line in the throughput model,
  which then keeps every line at 0.926 or more at 10 and 14 CORDIC
  iterations (*Texel cache throughput and victim protection*, section 13).
  They are specified and reviewed (design review, section 7, with the
  fixes of rows M1 and M4), not built: a first RTL of them did not yet
  meet the cycle in synthesis, and they would take the L about 1.4 points
  over the floorplan check's band (row M2).
- The bench's overflow_lines case, which needs the overflow lines, fails:
  `make overflow-case` runs it alone (signoff/pending, overflow_case_script;
  72 coordinates take 1,845 cycles where the case allows a stream at one
  per clock, and no fill request goes to an overflow line).
- The Murphi models now cover the kept port B write and the overflow lines
  (`make model model-seeded`: 9 configurations pass, 14 seeded faults
  caught, 22 minutes), but only after the kept write went into the RTL, and
  their findings (model/murphi/FINDINGS.txt) are not yet folded into the
  specification, section 10.2, and the verification plan, section 8, whose
  figures still describe the models before the change.
- Clock skew (the project's check, E34): 1.148 ns at the slow corner,
  0.882 ns typical and 0.703 ns fast against 0.6 ns, from the key delay
  registers of u_geometry.u_key_delay (the earliest sinks); insertion
  2.888 ns slow within 3.0 ns. The tree balances on its own estimate, and
  the route moves the register subtrees apart (section 28 on an earlier
  layout); neither a tap-aware estimate nor a useful skew window counted
  from the earliest sink has been tried.
- Antenna (the project's derived check of the stream, E34; signoff/pending,
  antenna_strict_script): the input gates of two hold buffers stand over
  the ratio, hold50726 at 202.88 on Metal2 (net44041) and hold47999 at
  202.06 on Metal3 (fill_rsp_data[101]), against 200. The router's own
  antenna check passes both nets, so the finish stage's antenna rounds do
  not see them, and no ECO of their own has been run. No gate inside a
  macro is marked. Sign-off's antenna check passes.
- A read that meets the tag write in the port B stage keeps that write
  there for up to three cycles, and only a fourth meeting in a row holds
  the pixel a cycle in the issue stage. The pop of the tag write queue now
  depends on the read compare of the pixel behind, a path that no layout
  has timed yet.
- Coverage misses the tag queue's supersede branch (two lines): only
  refresh writes reached it often, and no case yet allocates a way again
  while its last allocation is still queued.
- Hand-off: views/ holds E34's abstract and timing models, built from a
  layout that misses clock skew and the derived antenna check, of an RTL
  that misses the line rate. The integration notes' outline, tap currents
  and model insertion are still E26's where they give figures. The views
  are not signed off.
- Release: no release is made. The chain from an empty build folder took
  on this machine: synthesis 4 minutes, floorplan to placement 10, tree
  14, global route stage 100, detailed route 119 (0 violations after 9
  passes, twelve threads), antenna stage 39, the ECO round 51 and finish
  and stream 7 (E34). Views 10 minutes, and the sign-off run and the
  project's checks 3 hours beside each other (drc 95 minutes).

## Weaknesses found and not fixed

- Synthesis merges the fourteen memory enable inverters into one, and
  repair_design leaves its net alone in func mode, since the case
  analysis makes it constant; the flow now runs it again with scan_en free
  after placement and after the tree.
- The flow had timed both corners at nominal RC, against sign-off's 1.12
  and 0.88 times the capacitance, and the platform's setRC.tcl wrote a
  tenth of the LEF's via resistance into the technology; every flow figure
  before F19 and E21 is at nominal RC, which read E20 0.40 ns better than
  sign-off.
- The ECO stage sizes only: repair_timing's buffering on a routed block
  stops with GRT-0703 (tried on E20's database). Routing every signal net
  again takes 2.5 to 3 hours with four threads (E21) and 2 hours with
  eight (E22).
- The global route stage's setup repair strings rebuffer chains (23 cells
  in 35 um on F19b's worst path). Taking them out inside the stage's
  incremental route stopped the session on signal 11 (trial F20), and on a
  routed block inside an incremental route remove_buffers stops on
  GRT-0703; the ECO takes them out ahead of its incremental route, so the
  global route and the first detailed route still carry them.
- The tree stage's placement estimate of the clock wires does not follow
  the route: F19b's routed arrivals are 0.11 to 0.67 ns later, by tap, so
  a tree balanced to 0.45 ns spreads over 0.88 ns once routed.
- After a caught congestion stop, the global route stage carries on with
  the buffers for long nets that repair_design placed before the stop
  (418 in F15h), not with all of them.
- The global route stage stopped on GRT-0229, the wrapped edge counter,
  in the setup rounds of F16 and F19; it now routes the block again on it,
  as on GRT-0116 and GRT-0232, which F19b is the first run to use.
- OpenROAD's incremental global route, in a session that reads a routed
  block, counts every routed wire as an obstruction and frees a dirty
  net's tracks only when it destroys that net's wire itself, so its
  reroutes on a routed layout see the tag channels' right ends full and
  detour (*ECO stage on the routed layout*, section 12).
- The ECO's full reroute gives back 0.10 to 0.28 ns of the sized estimate
  (E24, E26). The weak-driver step picks its drivers on the paths as sized
  before the reroute, so a weak driver on a path with more than 0.25 ns
  there can still end a failing path once routed (E26's worst path).
- Runs side by side share 47 GiB: the `make signoff` run's ECO stage (10
  GiB) was killed by the kernel's out-of-memory killer while E26's sign-off
  runs (drc's KLayout sessions take 1.5 to 4.5 GiB each) and trial E27 ran
  beside it.
- The tree stage's clock slew step swaps a leaf driver for the next size,
  and where the driver is already the largest buffer it puts another
  buffer ahead of the same loads, which does not shorten their wire: on
  E28's tree two leaf nets stayed over the 0.12 ns target through all
  four rounds (0.138 and 0.126 ns at the slow corner's estimate, each
  driven by a buf_16). The register over the typical limit on E22 and
  E26, u_store_hi.a_wdata[15], read 0.100 ns slow on that estimate and
  153.8 ps typical once routed, so the estimate does not find it either.
- Synthesis writes the netlist's assign statements in an order that
  differs between runs (E28 against a second synthesis of the same files:
  807 lines differ, the same lines when sorted); placement read the same
  netlist either way on F19b's rebuild, and a stage after synthesis is
  redone only when the netlist's bytes change.
- OpenROAD reads the script that it runs as it goes: an edit of
  flow/eco.tcl during run E18 stopped that run on a broken command.
  Scripts are not edited while a stage that reads them runs.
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
- The bench check itself still runs each run at one register seed. It
  takes twelve runs at most, and the design has twelve, so the further
  seeds (the extra bench in signoff/granby_dve.toml) run only in the
  mutant and coverage checks. The geometry valid-bit fault shows at about
  one seed in eight. Sign-off's gatesim group, as its help describes it,
  runs every run on both netlists from three random starts and from all
  ones.
- The sign-off bench is built without the RTL's assertions; with them on,
  the twelve runs pass and no assertion fires (run by hand, not in CI).
- Mutant 105 (fill_rsp_ready one edge late) survives, since the bench
  checks only that it does not rise early.
- The unit testbench of the texel cache (outside CI) builds again, at
  level 0 alone; 9 of its 10 runs pass, and its frames run fails at the
  same pixel on the RTL before and after change 8, likely because it
  changes the texture seed at the next frame's sof two stages earlier than
  the probe holds (not traced). The datapath unit testbench (outside CI)
  fails 13,281 of its 21,253 vectors on the present RTL and on main before
  change 8 alike; its vectors were not regenerated for the levels.
- hresetn qualifies every AHB-Lite transfer, and hrdata, which has no
  reset, keeps its value through a fabric reset only where hresetn falls
  within its input budget; an assertion inside the setup window of the
  edge that ends a read's address phase can leave hrdata partly loaded
  (integration notes, section 5.2). The crossings check has not yet run on
  a layout with this RTL.
- On some single lines the RTL runs up to 0.12 pixel per clock below the
  throughput model (line 82 of the tilted and rolled sphere, 0.822 against
  0.921), and the upright frame loses about 0.08 evenly over each line
  where the model has no stall; neither gap is traced.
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

- The placement's estimate does not see the macros' blockage of Metal1 to
  Metal4: a path whose wire must go round a macro passes at the tree and
  misses at global route. F31's floorplan leaves no logic behind a macro
  column, but the flow has no check that finds such paths before global
  route.
- The global route stage's incremental routes can reach a wrong state
  in OpenROAD: after F24's first repair the incremental route read
  -4.094 ns where a full route of the same placement reads -1.309 ns, and
  the next repair stopped on an edge usage of 65535 (GRT-0228). The stage
  then routes the block again in full. Its repair_design buffers 1,447
  long wires, and the stage runs 1 hour 31 minutes at four threads.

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
| `make signoff` | rebuilds to GDS, builds the hand-off views, then runs `signoff run` (recorded) beside the project's own scripts; `RELEASE_RUN=1` runs `signoff run --release` beside them in build/signoff/release |
| `make ECO_ROUNDS=0 signoff` | the same with the antenna stage's database taken on without the ECO (run E20); the default ECO is one round that routes only the nets it touched again (as trial E23), `ECO_REROUTE=all` routes every signal net again (runs E21 to E26), and `ECO_ROUNDS=2` gives two rounds |
| `make handoff-commit` | copies the abstract and the two timing models just built to views/ |
| `make picture` | the layout picture of the placed L |
| `make picture-routed` | the layout picture of the routed L |
| `make handoff`, `make handoff-check` | the hand-off views from build/flow, and their read-back checks |
| `make reports` | the drop and EM report of build/flow/final.odb with its drop maps; `REPORT_OUT=doc/grid REPORT_RUN=name` publishes it |
| `scripts/clock_arrivals/clock_arrivals.tcl`, `compare.py` | each clk sink's arrival as the tree stage, the global route stage or the route sees it (STAGE=cts, groute or routed; ODB, OUT, SPEF), with its leaf driver and its register's setup and launch slack, and the routed arrivals against the others by tap; `--window W --floors F...` lists the sinks that a skew window leaves out and the leaf nets before each floor |
| `make line-rate`, `line-rate-bad` | every line of 14 whole frames of the RTL in Verilator, five at a time, with a per-frame report in build/line_rate/report.txt (about 5 minutes) |
| `make power-windows`, `power-windows-bad` | the power of each workload line's window on the final layout, and whether the configuration names the peak one |
| `make pin-order` | writes doc/fill_pin_order.txt from the layout (`pin-order-check` compares) |
| `make antenna-strict`, `antenna-strict-bad` | the kit's antenna deck, derived at run time so that a diode or driver counts only from the metal that joins it, on build/flow/final.gds (ANTENNA_GDS), with each marked gate named from the database (about an hour with eight threads); the bad-input run judges two small generated layouts |

build/ may be a link to a folder elsewhere; every result is rebuilt from
the committed files.

## Tools

- `signoff` 1.6 (the project's sign-off; only SIGNOFF PASS is signed off)
- OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout
- the IHP SG13G2 kit in $PDK_ROOT and its OpenROAD platform in $FLOW_HOME
- Python 3 with NumPy; rumur from Debian for `make model`
