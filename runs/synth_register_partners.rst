==================================
Register partners of the RTL check
==================================

1 Runs
======

Sign-off's rtl check failed on the routed netlist of run R3f with 1,765 of
8,932 registers' next states, 2 outputs (fill_req_tag[0], [5]) and 28
macro inputs, and with 497 RTL registers and 110 netlist registers left
without a partner (*Route of the present RTL*, section 9). equiv and
gatesim passed on the same netlists.

The present RTL was synthesized flat with the synthesis script as it stood
and with four variants of it. Each netlist was read into a database with
read_verilog, link_design and write_db alone, with no floorplan, and the
rtl check was run on it alone (--only rtl), so that the check's final
netlist is the synthesized one. A fifth run synthesized the RTL as it stood
before the compare stage's line uses were qualified by compare_valid, with
the final script, and checked it against the present RTL.

2 Causes
========

Table 2.1 lists what separated the netlist's registers from the RTL's.

==============================  ===========================================================
Cause                           Registers
==============================  ===========================================================
opt_merge joins equal flops     424 to 503 RTL registers with no partner: bits of the
                                probe's arrive, front and lookup entries, fresh_tag,
                                last_set and last_valid, fill_push_data, store_record,
                                the store's entries, last_row and last_column, texture,
                                fill_req_tag[0] and [5], CORDIC stage_z and direction
opt_mem_widen packs arrays      the flags delay line by 16 words, the inside delay by 8,
                                the filter rows, row_sum and the raster input queue by 4,
                                the sideband by 2;
                                memory_map then names a flop after its packed word, so
                                stage[1][0] of the flags delay holds stage[16][0], and
                                stage[12] to stage[26] (75 flops) have no partner
opt_dff folds constant loads    primary[0] of the arrive entry and the three front
                                entries, always 1 from primary_banks and unset at power-up;
                                once its enable is extracted the flop folds to 1, and
                                through need_use the two queues' count and tail_index and
                                front_head lose their partners
fsm recodes the probe state     two bits become four one-hot flops; the check pairs them
The compare stage fix           408 registers: tag queue data (200), fill queue data (176),
                                mark_index, mark_way and mark_use (32)
==============================  ===========================================================

The check cannot pair a merged or packed register, and every register
whose next state reads an unpartnered one is left unproved, which accounts
for most of the 1,765. The synthesis causes alone give the outputs and the
macro inputs: the previous script on the present RTL fails fill_req_tag[0]
and [5] and 29 macro inputs, and the final script on the RTL before the fix
fails only the 408 registers of the fix, with every output and macro input
proved. The four async-set flops (cache_empty, hreadyout, probe_hold,
sweep_busy) are mapped on the reset flop with inverters, as before, and the
check proves them.

3 Changes to synthesis
======================

Register arrays are mapped to flops right after flattening, before
opt_mem_widen can pack them. Every flop carries keep until mapping, so
opt_merge leaves equal flops apart, and keep is taken off again before the
last opt_clean, so that unread flops still go. synth's steps are written
out in the script without fsm and with -nodffe on every opt: an enable
extracted by opt_dff lets a flop of unset power-up state that loads only a
constant fold to that constant. The kit has no enable flop, so the enable
becomes a mux in either case.

4 Results
=========

Table 4.1 gives the synthesized netlist of each script with the rtl check
on it. Area is Yosys' figure for the slow Liberty, with the fourteen
macros. Unpartnered gives the RTL and netlist registers with no partner.

=========================  ======  =============  =====  =======================  ============
Script                     Cells   Area (um2)     Flops  rtl check                Unpartnered
=========================  ======  =============  =====  =======================  ============
previous                   84,058  2,434,659      8,754  2 outputs, 2,503 of      503 / 118
                                                         8,925 registers, 29
                                                         macro inputs differ
arrays first, no fsm       83,975  2,435,014      8,762  2 outputs, 2,558 of      424 / 47
                                                         8,969 registers, 26
                                                         macro inputs differ
arrays first, no fsm,      86,825  2,483,193      9,235  840 of 9,310 registers   22 / 16
keep on every flop                                       differ
arrays first, no fsm,      89,646  2,509,812      9,321  not run                  -
-keepdc on every opt
final                      87,194  2,481,586      9,124  pass, 104 of 31,965      0 / 0
                                                         points on random runs
=========================  ======  =============  =====  =======================  ============

The final script costs 3,136 cells (3.7%) and 46,927 um2 (1.9%): 370 flops
(18,126 um2 of sequential area), and 28,801 um2 of logic for their enable
muxes and for cones that read two flops where they read one merged flop
before. -nodffe accounts for 1,919 um2 of it (the final script
without -nodffe gives 2,479,668 um2). The rtl check proves 9,223 of the
9,327 registers; the filter's row registers and the pixel path's pixel
and color registers (104) rest on 64 random runs of 20,000 cycles with no
difference, and every output, clock, reset and macro input is proved.

On the final netlist gatesim passes all 24 items (the 12 bench runs on the
netlist and on the database written from it, each from three random starts
and from all ones), equiv and size pass (87,175 cells against 93,000
allowed), and structure fails only on the unread scan_in and constant
scan_out ports, as it does on the previous script's netlist: neither holds
the scan chains, which the layout adds.

5 Not done
==========

- The final netlist has not been placed, routed or timed. The probe's
  cone, which misses setup by 8.849 ns in run R3f, holds many of the
  registers that are no longer merged.
- The floorplan stage sizes the box from the netlist's cell area, which
  grows by 1.9%; the outline of RTL freeze was not rebuilt.
- The rtl check on a routed netlist of the final script, and so the
  removal of the pending rtl row.
