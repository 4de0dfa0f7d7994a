============================
granby-dve design review
============================

1 Method
========

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it and were given only the requirements and the
plan. Each finding below was shown with a concrete failing case. A second
round read the plan again for cases in which requests or resets meet. The
Murphi models of the cache protocol added their own findings (section 4).
The cycle-level throughput model showed that the planned victim protection
misses the sustained rate (section 5). The revision that follows from it
changes the cache, and it needs the same review before its RTL is frozen.
The later change that adds texel levels and holds the epochs in flip-flops
was reviewed before its RTL by a reviewer given only the requirements and
the changed specification (section 6). The change that raises the line rate
of the texel cache with set function k27, 32-pixel epochs, the kept tag
write, overflow lines and a carried level was reviewed before its RTL in
the same way (section 7).

Severity is serious where the case hangs the pipeline, loses or corrupts a
pixel or a register value, or misses a target of the specification, and
minor where it costs accuracy, margin or area.

2 First round
=============

Table 2.1 lists the findings of the first round.

.. list-table:: First-round findings
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Three pixels of one epoch need three blocks of one set. Two take both
       ways with the current epoch, and the third waits for a way that its own
       epoch keeps protected, so rin_ready stays low for good.
     - serious
     - The window covers pixels past the compare and not yet past the hit
       decision, never the pixel being probed. An empty window frees every
       way. An epoch is 64 pixels.
     - bench run review (case review_r1); Murphi pipeline model, which
       finds the deadlock when the fault is seeded
   * - R2
     - A probe that read a set before a tag write to it compares after the
       write and misses again, sending a second fill. A read and a write of
       one set at one edge return undefined bits.
     - serious
     - A compare sees every tag write issued after its read was issued,
       queued, in the port B registers or written. A port B write never
       goes to the set that port A reads at the same edge.
     - bench run review (case review_r2); Murphi pipeline model, which
       finds the lost allocation when forwarding of queued writes is
       removed, and a port B write meeting a port A read of its set when a
       popped write is checked against the read at the wrong edge
   * - R3
     - The texel read of the next pixel is issued before the head's
       decision, so holding the read stages on a head miss either freezes
       stale data or gives the next pixel the head's texels.
     - serious
     - Replay. The younger reads are discarded, the head's address is issued
       again every cycle, and the discarded pixels are read again from a
       three-entry record buffer.
     - bench run review (case review_r3); Murphi pipeline model. A fill
       landing in the cycle of the head's read is not forced by any case
       (miss).
   * - R4
     - The registered probe hold rises a cycle late, and the stalled pixel
       leaves the compare without an allocation.
     - serious
     - The compare and the store write stall on the condition in the cycle it
       arises, the stages ahead are held by its registered copy, and a
       one-entry skid takes the pixel that moves in the lag cycle.
     - bench runs workload and backpressure; RTL assertions of the probe,
       queues and store; Murphi pipeline model
   * - R5
     - After a core reset a tag stamp is left at 1 while its data stamp is
       swept to 0, so the first miss hits at once on swept data.
     - serious
     - The reset sweep writes whole tag words (invalid code, stamp 0, epoch
       0) and stamp 0 into every data word.
     - bench run review (case review_r5, core reset at marker 2); reset
       runs from a random state, and every run again from a random state
       at a seed of its own in the mutant and coverage checks; the
       four-state reset simulation of the RTL (make four-state), which
       also found the compare stage's line uses unqualified while it held
       no pixel (fixed).
   * - R6
     - A synchronizer on hresetn keeps the slave in reset for the first
       address phase after release, so that transfer is lost.
     - serious
     - The fabric logic uses hresetn directly. The fabric releases it
       synchronously to hclk, and its release is timed (section 3, S4).
     - bench runs reset_fabric and reset_both, with an access in the first
       cycle after every release
   * - R7
     - A commit at a frame start mixes the old frame's last pixels with the
       new configuration, and a changed wrap hangs the head.
     - serious
     - With a commit pending, the core accepts end of frame, drains the
       pipeline and the in-flight store, and only then copies.
     - bench run review (case review_r7); early commits of the
       backpressure run. A start of frame offered in the cycle after the
       eof coordinate with the commit pending is not reached (miss).
   * - R8
     - The latitude CORDIC pairs a gain-scaled magnitude with an unscaled
       height, and a model written from the same text copies the error.
     - minor
     - The third matrix row is written multiplied by the gain, the magnitude
       has a guard bit, and the model is held to double precision.
     - model test of longitude and latitude against double precision
       (bound 33.45 LSB at 10 iterations, 32,504 of 33,242 points fail
       without the gain)
   * - R9
     - A status counter reset asynchronously can be captured by the fabric
       with a value that it never held.
     - minor
     - Status crosses by request and acknowledge.
     - bench runs reset_core and reset_both, with a reset in each cycle
       around a status transfer and every FRAMES reading checked
   * - R10
     - Port budgets would be missed if timed from the clock pin with 3 ns of
       insertion.
     - none
     - No change. Budgets count from the mean clock arrival, and each port
       register is placed at its pins.
     - signoff clocks check on run E20's routed layout: every item
       passes, port skew 0.463 ns at clk and 0.034 ns at hclk
   * - R11
     - Three CORDIC iterations or root bits per stage have little margin.
     - minor
     - One stage of each was timed at the first synthesis. Three per stage
       did not fit (7.78 ns and 7.20 ns), so two iterations and two root
       bits per stage are built (5.30 ns and 4.86 ns).
     - stage timing in *Synthesis cell count by CORDIC iterations*,
       section 4. The square-root stage of the flat netlist is 0.27 ns
       short and must be recovered after placement (open).
   * - R12
     - SRAM input hold at the slow corner exceeds what early macro clocking
       can give.
     - minor
     - Hold delay cells on the macro inputs are budgeted in cells and area.
     - hold at both corners in signoff on run E20's routed layout: met
       at the fast corner, missed by 0.042 ns at the slow corner on 14
       store SRAM data inputs, which only the ECO stage repairs (open);
       800 hold cells in the floorplan estimate
   * - R13
     - Utilization as the tools count it divides by the bounding box.
     - minor
     - Utilization is measured over the L-shaped core by the project's own
       script.
     - floorplan check in CI (50.3% of the L against 38% of the box after
       placement), which fails on a database with a flipped macro and a
       cell in the notch
   * - R14
     - Every tap carries a similar current, so the bottom taps need the same
       via arrays as the top ones.
     - minor
     - All twelve tap via arrays are sized for at least 25 mA at 60% of the
       limit.
     - grid stage count (44 cuts against 30 needed); the project's EM
       script on run E20's routed layout: the tap arrays carry 24.8 to
       48.6 mA, at most 52.6% of their limit

3 Second round
==============

Table 3.1 lists the findings of the second round.

.. list-table:: Second-round findings
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - A driver writes the next frame's matrix while a commit is pending.
       The core copies the shadow registers across the clock boundary
       without synchronizers, so a write that lands during the copy gives
       a working configuration that mixes two settings, or a register
       captured while it changes.
     - serious
     - From the COMMIT write until the handshake is idle, every shadow
       write gets ERROR and leaves its register unchanged, including one
       whose address phase overlaps the COMMIT data phase. STATUS bit 0
       shows the lock.
     - bench run ahb (commit lock-out in mid-frame); early commits of the
       backpressure run
   * - S2
     - A sphere of radius 200 over a 1920-texel source, its quads spanning
       two block rows (v0 odd). Every inside pixel needs two new lines,
       and port B of the tag macros takes one write per cycle, so the line
       runs at 0.83 under the revised protection.
     - serious
     - None in the cache, because the tag port limits it. The frame-store
       controller must supply a reduced source beyond a centre-line step
       of 0.59 texels per pixel, as the integration notes state.
     - *Texel cache throughput and victim protection*, section 7; bench
       run small_sphere (function only, at a step of 1.31)
   * - S3
     - A quad at the last texture column pairs column W - 1 with column 0.
       With a width that is not a multiple of four, both texels can fall
       in one bank or one set, and without the wrap u1 reads past the
       texture. The last row pairs with row 0 in the same way.
     - serious
     - W and H are four times their register fields, u1 wraps to 0 at W,
       the vertical address is clamped to the last row with a zero
       fraction, and the set index keeps bu[0] and bv[0].
     - model tests of the wrap, the clamp and the block low bits; cases
       smoke and workload hold 11 quads across the last column, and
       random_config many on the last row
   * - S4
     - hresetn is used without a synchronizer. Left unconstrained, its
       release can land near an hclk edge, so that fabric registers leave
       reset in different cycles and a transfer or a handshake starts
       half reset.
     - serious
     - The fabric releases hresetn synchronously to hclk, and the
       constraints give it an input delay of 0 ns and 7.0 ns on hclk, so
       that recovery and removal are timed at every fabric register.
     - early sign-off run (constraints); signoff timing on run E20's
       routed layout: every recovery and removal check met (removal from
       hresetn at the fabric registers +0.477 ns, slow); bench run
       reset_fabric (function)
   * - S5
     - A core reset while the fabric captures a status value. After the
       reset a frame can end within a few cycles, and the core could load
       the holding register at the edge at which the fabric copies it.
     - serious
     - The holding register has no reset and is loaded only while request
       and synchronized acknowledge are both low. rst_n must last 4 hclk
       periods, so the fabric has seen the request fall and cleared its
       acknowledge before the core can load again.
     - bench runs reset_core and reset_both (a reset in each cycle around
       a status transfer). The bench holds rst_n for 7 to 8 clk periods,
       which can be shorter than 4 hclk periods, so the minimum length is
       not tested as specified (miss).

4 Model checking
================

The Murphi models of the fill protocol and of the probe and texel read
pipeline were written from the plan with the first-round fixes in place
and found no fault in it. Three seeded faults confirmed that they find the
failing cases of R1 and R2 and a fill channel that rst_n does not reset.
The first run with an epoch of two pixels could not show R1 at all,
because with two ways the deadlock needs three pixels in one epoch.

Writing the models forced decisions that the plan left open, and the RTL
implements them (specification, section 10.2). Table 4.1 gives those that
close a hazard.

=====================================================  =====================================================
Point left open                                        Decision
=====================================================  =====================================================
A tag write queued before a read but held back by      It is forwarded to that read's compare, like every
that same read                                         write still in the queue.
Words held in the compare or the skid entry            Each tag write is applied to them as it leaves the
                                                       queue for the port B registers.
A fill written to an address read at the same edge     The flag travels with every read, not only the
                                                       head's, and counts as a stamp mismatch.
pix_ready low at the hit decision                      The head replays. The texel read stages are never
                                                       held.
Start of the end-of-frame sweep                        After every pixel has passed the hit decision and
                                                       the tag write queue is empty, so no fill is
                                                       outstanding.
Epoch after a core reset                               The sequence number restarts, so the first epoch is
                                                       0, as the reset sweep writes.
Release of the controller's fill channel               Before or after the core. It takes no request and
                                                       presents no response until then.
=====================================================  =====================================================

Each seeded counterexample is to become a bench case (verification plan,
section 8). None has been added to the bench yet.

5 Throughput model
==================

The cycle-level throughput model ran the probe, queues, victim protection,
in-flight store, fills and texel read over four full frames and over the
bench workload case (*Texel cache throughput and victim protection*).
Table 5.1 gives its findings against the plan.

.. list-table:: Throughput findings
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Row
     - Finding
     - Severity
     - Response
     - Evidence
   * - T1
     - The 3-bit epoch recurs every 512 pixels, so a way untouched for that
       long can appear to lie in the window and stays protected. Misses
       stall for no reason, and the worst lines of the plan fall to 0.34
       to 0.54 on the frames and 0.33 on the workload case.
     - serious
     - Two 512-bit recently-used vectors with 256-pixel periods mark the
       ways whose epoch may be trusted. A way is protected while the
       window is not empty, its bit is set in either vector and its epoch
       lies in the window.
     - record, tables 4.1 and 5.1; bench workload 0.271 before and 0.616
       after (worst line)
   * - T2
     - A port B tag write waits while port A reads the same set, and
       consecutive pixels on one set read it every cycle, so tag writes
       starve and the tag write queue stalls the probe.
     - serious
     - Read elision. A bank does not read a set again that it read last,
       because forwarding keeps its registered word current.
     - record, sections 2 and 6
   * - T3
     - Two ways are not enough for the worst lines, where more lines of one
       set are live inside the window than two ways hold. Even exact
       protection leaves line 810 of the workload at 0.865 and the worst
       sideways line at 0.808.
     - serious
     - None within the plan. The limit on the source's texel step (S2)
       helps small spheres only.
     - record, tables 4.1 and 5.1
   * - T4
     - The set index {bv[3:0], bu[3:0]} puts consecutive blocks of a
       meridian or a diagonal walk in few sets.
     - serious
     - Set index x3u5, {bv[2:1] ^ bu[6:5], bv[0], bu[4:1] ^ bv[6:3],
       bu[0]}, which places any run of 128 blocks along u or v in
       distinct sets.
     - record, tables 9.1 and 9.2

The revised cache of this design combines x3u5, read elision and the two
recently-used vectors with the 3-bit epoch kept. In the model it matches
epochs that never alias on every frame within 0.01 and on the workload
case, and no replacement of a line in use was found among 9.7 million
checked. It still does not meet 0.92 on every line. Line 810 of the
workload runs at 0.613, and the worst lines of the tilted, oblique and
sideways frames at 0.845, 0.615 and 0.580. Vectors without the epoch were
rejected, because they drop the worst line of the workload to 0.085.

6 Texel levels and flip-flop epochs
===================================

The change adds a level per pixel, chosen along the raster line with
hysteresis, names a cache line by its level and block, and moves the epoch
of each way from the tag word into flip-flops with 16-pixel epochs. It was
read against the requirements with concrete pixel sequences, coordinates,
levels, sets, epochs and fill timings. Table 6.1 lists the findings.

.. list-table:: Findings on texel levels and flip-flop epochs
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Section 10.2 of the specification still states that both Murphi
       models pass with the design as specified, but it describes the
       frozen cache, whose epochs sit in the tag word and are refreshed by
       tag writes, and it leaves out the aliasing of a 3-bit epoch. In the
       changed cache a hit writes no tag, the epochs are flip-flops written
       one edge after the pass and brought to the lookup by the registered
       marks and the second lookup copy, an epoch is 16 pixels in 5 bits,
       and the match and the forwarding compare the level, so one block
       can take both ways of a set at two levels. Section 10.2 shows no
       model check of any of this, and the requirements ask for the check
       before the RTL is written.
     - serious
     - Give the pipeline model the epoch array with its write one edge
       after the pass, the registered epochs applied by the lookup and the
       epochs of the pixel ahead in the second copy, and the level in the
       match and in the forwarding, with the modelled block requested at
       two levels. Run both models again and bring section 10.2 to the
       result and to what the models leave out.
     - Murphi pipeline model with flip-flop epochs and levels (to be
       written), with seeded faults that drop the registered epochs from
       the lookup and the level from the match
   * - L2
     - A vertical edge in the source between columns 99 and 100 crosses
       half height at u = 99.5 at level 0. A level-L texel averages source
       columns 2^L u to 2^L u + 2^L - 1, but uL = ub >> L samples it as if
       it stood at column 2^L u, so the same edge crosses at 99.0 at level
       1, 98.0 at level 2 and 96.0 at level 3. The picture moves by
       (2^L - 1) / 2 source texels towards lower u and v, which at level 3
       is 1.1 pixels at the step of 3.2 texels per pixel where that level
       still holds. Where the level changes between spans or between
       neighbouring lines, edges step by 0.5 to 0.63 pixel, and the steps
       move with the sphere.
     - minor
     - Centre the levels in the third address cycle, with
       uL = ((ub - 8 (2^L - 1)) mod 16W) >> L and
       vL = min(max(vb - 8 (2^L - 1), 0) >> L, 16 (H_L - 1)). The same
       edge then crosses at 99.5 at every level. The model and section 3.6
       change together.
     - model test levels_registration (to be written), one edge at every
       level
   * - L3
     - With width4 = 1 (W = 4), u_scale = 0xFFFF and u_offset = 0, which
       section 3.6 allows and computes exactly, ub runs up to 65,470 after
       its one subtraction. On a globe of radius 200 pixels seen from its
       equator the step at the centre line is about S = 350 after the
       short-way correction, so the level rises to 2, and pixels ask for
       level-2 blocks up to bu = 511 where W_2 = 4. Level-2 texel 1022 is
       the mean of level-1 columns 2044 and 2045, which one subtraction of
       W_1 = 4 leaves far outside level 1, so the interface description
       gives it no value. The testbench's frame store and the reference
       model can then fill these blocks differently.
     - minor
     - Define a texel of every level at any column as the texel at that
       column modulo the level's width, and read level L - 1 the same way
       in the decimation. Otherwise make the mapping limits of section 3.6
       register constraints that the bench keeps to.
     - bench case levels_wide_scale (to be written), u_scale = 0xFFFF over
       a texture of width4 = 1 on a globe of radius 200
   * - L4
     - A frame whose last pixels all hit ends with eof, and sof follows at
       once at a coordinate outside the sphere with no commit pending. The
       sof coordinate is taken, waits for the drain and the 256-cycle
       end-of-frame sweep with no fill outstanding, and makes no fill
       request, so section 2 counts it as all-hit and says it takes 44
       cycles, although it takes more than 300. A pixel taken while
       pix_ready is low also counts. With the latency at the limit, a
       bench that reports the largest figure over these pixels shows a
       miss, and one that reports the smallest can hide a real one.
     - minor
     - Define the all-hit latency over pixels whose coordinate bypasses
       the input queue and during whose passage no fill is outstanding, no
       sweep runs and pix_ready stays high. State that every such pixel
       takes exactly 44 cycles, and let hit_latency report the largest.
     - bench run hit_latency, with an exact check on every such pixel (to
       be written)
   * - L5
     - A level-0 pixel and a level-1 pixel that both miss on block
       (bu, bv) = (5, 5) make two fill requests with the same
       fill_req_addr and different fill_req_level, outstanding together in
       the two ways of one set. Table 4.1 of the interface description
       covers one block of one level only, its row for fill_req_ready low
       holds addr and tag stable but not the level, and its third-block row
       does not say that the same block at a third level is a third line. A
       controller written from the table can merge the two requests, and a
       bench written from it need not check the level.
     - minor
     - Add a row for one block at two levels (two requests with one
       address, each answered under its own tag and both counted in FILLS),
       name fill_req_level in the row for fill_req_ready low, and speak of a
       third line of one set.
     - bench case levels_same_block (to be written); a port assertion that
       addr, level and tag hold while fill_req_valid is high and
       fill_req_ready low
   * - L6
     - Section 6.5 still has the reset sweep write epoch 0 into the tag
       words, where section 4.11 writes level 0, and does not say that the
       epoch array keeps its contents through a core reset. Decision 10 of
       section 10.2 gives the epoch written by the reset sweep as its
       reason. Section 6.4 gives about 49 cycles from an eof coordinate to
       FRAMES and section 6.2 gives 747 or 748 flops per clk chain, both
       measured before the extra address cycle and the 2560 epoch flops,
       which alone take a chain to about 1,110.
     - minor
     - Bring sections 6.2, 6.4, 6.5 and 10.2 to the changed design, and
       mark the figures that wait for a run of the changed RTL.
     - bench reset runs (FRAMES timing) and the scan shift simulation
       (chain lengths), on the changed RTL
   * - L7
     - The 2560 epoch flops each need a load multiplexer, and each quarter
       needs two 64-input read multiplexers of 5 bits. At the kit's Liberty
       areas (sg13g2_sdfrbpq_1 63.5 um2, sg13g2_mux2_1 18.1 um2,
       sg13g2_mux4_1 38.1 um2) that is about 0.24 mm2, which takes the L of
       the frozen outline from 53.0% (table 7.6, run P13's placed cells
       and the macros) to about 57.6%, within half a point of the 58% that
       the floorplan check accepts. Section 7.7 states no area, and
       sections 7.1 and 7.6 still derive the outline without it.
     - minor
     - Give the added area and the utilization of the L in section 7.7
       from a synthesis of the changed RTL, and state whether the frozen
       outline holds.
     - floorplan check in CI, on the first placement of the changed RTL
   * - L8
     - fill_req_level adds two output pins on the notch edge, where the
       frame-store controller abuts. Table 7.4 keeps the span of y 1670.37
       to 1777.88 um set for the 32 pins of the frozen fill_req group, and
       the pin order written for the controller is unchanged, although the
       frozen outline is meant to keep the coordinates of every pin.
     - minor
     - Place fill_req_level in the fill_req group, give the new span in
       table 7.4 and change the pin order in the integration notes.
     - floorplan check of pin sides and layers in CI; the pin order itself
       is not covered yet
   * - L9
     - Row S2 leaves small spheres to the frame-store controller, which
       must supply a reduced source beyond a centre-line step of 0.59
       texels per pixel. The level rule keeps level 0 up to a step of 1.0
       and lets every level run between 0.4 and 1.0 of its own texels per
       pixel. A globe of radius 340 pixels seen from its equator, over a
       1920-texel turn (0.90 at the centre line), stays at level 0, where
       S2 puts the line below 0.92. The change does not say whether S2's
       rule still binds the controller, and taking the refresh writes off
       port B may have moved the 0.59 bound.
     - minor
     - Run the small-sphere case of the throughput model with levels at
       centre-line steps of 0.6 to 1.0. Then lower the rise threshold of
       section 3.6 to the step that holds 0.92, or keep S2's rule in the
       integration notes, and state which.
     - throughput model, small sphere with levels (not run); bench run
       small_sphere

The following cases were worked through the changed rules and were handled
correctly.

* The units of table 2.1 add up to 44 cycles at N = 10, as tables 2.1 and
  2.2 state, and no hit waits on the tag write queue any longer.
* The level rises above 1.0, 2.0 and 4.0 source texels per pixel and falls
  below 0.8, 1.6 and 3.2. A rise and a fall can never both apply, a jump of
  several levels in one decision is well defined, and boundary steps (S =
  128 at level 0) keep the level.
* A step across the longitude seam (ub from 16W - 10 to 30) is corrected to
  the short one.
* For every width4 and height4, uL stays below 16 W_L, u1 and v1 stay
  inside the level, one subtraction of W_(L-1) suffices for every column
  that the decimation reads inside a level, bv stays below 768, and the
  columns and rows of a quad differ in their block's low bit across the
  wrap. With W = 20, levels 1 and 2 stay continuous across the seam,
  although W_L 2^L exceeds W.
* A span start whose step cannot be measured leaves no trace at the output,
  because the inside coordinates of a line form one run and the level is 0
  from sol to the first measured span.
* A way needed by a pixel of the window always has its bit set and its
  epoch in the window. A marked way is at most 31 epochs old, and a window
  of 256 pixels, or 257 with a late retirement, spans at most 17 epochs, so
  the 5-bit epochs cannot alias. A way with no bit set was last used
  before every pixel of the window. The victim order (epoch - E) mod 32 is
  unambiguous under a set bit.
* Epochs of the pixel in the compare stage, of a pixel that passed one edge
  earlier and of one already written reach the lookup by the second copy,
  the registered epochs and the array, also while the pixel ahead stalls.
* Three pixels of one epoch on three blocks of one set stall and resume once
  the pixels ahead retire (R1). Two pixels missing on one block of one level
  make one fill, and one block at two levels takes two ways.
* The invalid code matches no line whatever its level field, the frame
  sweep keeps stamps and levels under the bit mask, the reset sweep writes
  level 0, and the record keeps the level in bits 31 and 63, which are bit
  31 of each store macro.
* The epoch array without reset is read only under a vector bit, which
  both sweeps clear, so neither a random start state nor the epochs of an
  earlier frame can protect or choose a way.

7 Line rate of the texel cache
==============================

The change sets the cache to set function k27 with level-prefixed tag codes,
keeps the epochs of 32 pixels in flip-flops, keeps a tag write in the port B
stage for up to three cycles against a read of its set, adds four overflow
lines in flip-flops that borrow the code of a way of their set, and starts
each line at a carried level. It was read against the requirements with
concrete pixel sequences, sets, tags, stamps, sequence numbers, fill timings
and sweeps, and its budgets were recomputed. Table 7.1 lists the findings.

.. list-table:: Findings on the line-rate changes of the texel cache
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Overflow line O0 is valid and unprotected, with lender way 0 of set
       0x21, and O1 to O3 are protected. Pixel P has its bank 0 line A in
       set 0x21, where way 0 is the victim, and its bank 3 line B in set
       0x84, whose ways are both protected, way 1 with stamp 1. Way 0 of
       0x21 was last used before the window and is not pinned. At P's pass
       bank 0 allocates way 0 of 0x21, and bank 3 takes O0, the only
       unprotected line, with lender way 1 of 0x84 and code {0, 1, 0x84}.
       Section 4.12 of the specification invalidates at that pass every
       other valid overflow line with set 0x21 and way 0, which is O0, and
       it gives no order between that free and the take, in the probe or
       in the texel read's copy. If the free is applied, the response to B
       matches no valid line and is written into way 1 of set 0x84 with
       stamp 0. That way still holds line Y, stamp 1, for older pixels of
       the window. The first of them read after the response (fills return
       in any order) sees stamp 0 against 1 with no fill outstanding, and
       the head replays for good.
     - serious
     - A take overrides a free at the same pass. The free applies only to
       overflow lines that no bank of the passing pixel takes, and the
       texel read's copy applies the allocations of a pass after its frees.
     - Murphi pipeline model with an overflow line (to be written), with
       the free applied last as a seeded fault; cache unit testbench case
       in which one bank allocates the lender of the overflow line that
       another bank takes (to be written)
   * - M2
     - Section 7.2 of the specification places the frozen L at 59.5% with
       the epochs of change 8, and the floorplan check passes up to 60.0%.
       This change adds 512 epoch flip-flops, the 656 of the overflow lines,
       128 for each bank's registered code match, overflow texel and filled
       bit, and about 130 that hold a fill response until the overflow
       write, because the data pin registers may drive nothing else
       (section 5). At 63.5 um2 a flip-flop (sg13g2_sdfrbpq_1, after the
       scan swap) these 1,426 flip-flops alone take 90,557 um2, which puts
       the L of the frozen outline (5,211,592 um2) at 61.2%. With load
       multiplexers for the epochs and the overflow texels and the growth
       of 1.18 of section 7.1 it stands at about 62.0%. Row 9 of section
       7.7 gives no area, and section 7.2 keeps 59.5%.
     - serious
     - Give the area of the change and the L that it places in section 7.7.
       Above 60%, derive a new outline by section 7.6, with the pin order
       and the tap points moved, or state the L that the frozen outline is
       held to and the reason. Fewer overflow lines do not suffice, because
       two lines save about 0.4 point.
     - floorplan check in CI, on the first placement of the changed RTL
   * - M3
     - Section 10.2 of the specification states that neither Murphi model
       covers the kept tag write or the overflow lines, and that neither
       has been run on them. The fill protocol model reports a response
       that no way waits for as an error, and table 10.1 requires every
       fill to land in a way that waits for it. Every overflow fill, tagged
       {~s, w, set} while way w holds stamp s, lands in a line of
       flip-flops that no way waits for, often while the way's own fill
       {s, w, set} is outstanding. The requirements ask for this protocol to
       be model-checked before its RTL is written, and row M1 is a fault of
       the kind that the models are there to find.
     - serious
     - Give the fill protocol model one overflow line with its borrowed
       code, the free and take rules and the copy in the texel read two
       edges behind the probe. Give the pipeline model the kept write with
       its fourth-meeting hold, a second set and one overflow line. State
       the ownership property for overflow lines in table 10.1, run both
       models, and bring section 10.2 to the result.
     - Murphi fill protocol and pipeline models with the kept write and an
       overflow line (to be written), with seeded faults for row M1 and for
       a texel taken from the data word ahead of a matching overflow line
   * - M4
     - Overflow line O0 is taken by pixel 40 of a frame and never used
       again. At pixel 560 (9-bit sequence number 48) with retire_seq at
       520 (8), (40 - 8) mod 512 = 32 is below 48 - 8 = 40, so O0 counts as
       protected 480 pixels after its last user retired, and stays so until
       pixel 552 retires. Meanwhile it pins its lender and is not free. A
       third line of a set whose ways are both protected then stalls the
       compare where the throughput model, which compares whole pixel
       counts, takes O0. The rate of 0.934 in section 1 of the
       specification therefore does not bound the RTL, and its margin over
       0.92 is 0.014.
     - minor
     - Keep a live bit for each overflow line, set at each last use and
       cleared when the retirement count reaches last + 1 (a 9-bit equality
       that every retirement passes, since at most one pixel retires a
       cycle). A line is protected while it is valid and live. This is
       exact for any window and replaces the two subtractions.
     - throughput model with the RTL's protection of overflow lines (to be
       written); make line-rate on the RTL

The specification takes the fixes of M1 (a take wins over a free at one
pass, and the texel read's copy applies frees first) and M4 (a live bit per
overflow line) in section 4.12. For M2 the floorplan check's band reaches 8
points above the target, which holds the 32-pixel epochs (trial F35,
60.2%), but not the overflow lines, which stay unbuilt in the RTL of this
revision. For M3 both Murphi models now cover the kept write and the overflow
lines, with a seeded fault for each new rule, but they were run after the
kept write went into the RTL, and their findings are not yet folded into
the specification.

The following cases were worked through the changed rules and were handled
correctly.

* With bv below 768, 384, 192 and 96 at levels 0 to 3, the two bits after
  each level's prefix of ones never read 3, so the levels take 3072, 768,
  192 and 48 codes that no other level reaches, and 0xFFF is never a line.
  block_of recovers bu[6:1] from the set at every level.
* The up to four lines of a quad differ in bu[0] and bv[0], which k27 keeps
  as set bits 0 and 5, so they fall in four quarters, also across the wrap
  of u1 to column 0 and at the clamped last row. Any 128 consecutive
  blocks along u or along v take distinct sets.
* With 32-pixel epochs a set vector bit bounds a way's age to 15 epochs,
  and a window of 257 pixels spans at most 9 epochs, so no 4-bit epoch
  outside the window aliases into it. Bit 8 is restored correctly when the
  pixel ahead completes a period, because its marks go into the vector that
  becomes the older one.
* A bank cannot read one set in two consecutive cycles, because the second
  read is elided, so four consecutive meetings need reads of the set from
  different banks or alternating sets. The read made against a kept write
  takes it from the stage or the pin registers in the next cycle, the
  fourth meeting reads one edge later with the write in place, and no read
  after the eof pixel keeps a write into the frame sweep.
* A lender allocated while its overflow line is unprotected frees the line
  at that pass, and the copy in the texel read takes the free at most two
  edges after the pass, ahead of any record (three edges) or response (matched
  after the second edge) of the new code. While the lender's own fill is
  outstanding, its data words carry the overflow code's stamp, and the
  overflow line is selected ahead of them.
* An overflow line taken again under the same code, or a way lent again,
  clears filled before any record of the new line is read. A hit on an
  overflow line by the pixel ahead pins its lender for the next lookup, and
  the pixel ahead's allocation of a lender frees the line for it.
* The record keeps 64 bits and the fill tag 10 bits, the probe's 128 and
  the texel read's 528 overflow flip-flops add up from table 4.8, and the
  all-hit latency stays at 43 cycles with no cycle added by k27, the keep
  or the overflow select.
* The six level thresholds (51, 64, 102, 128, 204 and 256) give the rise
  above 0.5 texel per pixel and the fall below 0.8 of the lower level's
  limit, and the carried level gives every line's first spans the level
  that the line before chose at its first decision, from 0 at sof and
  after a core reset.
* Every overflow fill has a pixel waiting for it, so no fill is outstanding
  when the end-of-frame sweep starts, and a core reset forgets overflow
  fills with the controller's channel.
