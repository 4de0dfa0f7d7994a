=======================================
Supply grid drop and electromigration
=======================================

1 Model of the grid reports
===========================

On the routed layout of run R3f the project's drop script (``make
ir-report``) read 4.94% on VDD at peak, where sign-off's ir check passed
against 1.6% on the same layout and activity. Both were run again on run R4
(build/flow_p14, with sign-off's activity, extraction and instance power of
the whole sign-off run on R4), and the difference was taken apart one cause
at a time. Table 1.1 gives the worst drop at peak power (145.3 mW in
sign-off's power check, 146.5 mW in the project's).

=================================================  ==========  ==========
Model                                              VDD         VSS
=================================================  ==========  ==========
Project script as it was                           3.54%       4.00%
Kit resistances, instance power counted twice      2.26%       2.27%
Kit resistances, instance power counted once       1.13%       1.14%
Sign-off's ir check                                1.12%       1.13%
=================================================  ==========  ==========

Two faults in the project's scripts made up the difference, and sign-off's
check is right.

Resistances. The grid solver takes each layer's resistance from
set_layer_rc before the database, and the scripts sourced the platform's
setRC.tcl for the placement estimate. Those values are fitted to the timing
of signal wires and give Metal1 1.37 ohm per square against the kit's 0.135,
and every cut 2 ohm against the LEF's 20 (TopVia1 0.4 against 4). The LEF
values that the scripts set on the cut layers were overwritten. set_layer_rc
also writes the database, so the flow's databases from placement on carry
the platform's values. With the load counted twice in both rows, the
platform's values raised the drop by a factor of 1.57.

Load counted twice. For every instance with a Liberty cell the solver adds
the timer's own power to the power set with set_pdnsim_inst_power. The
scripts had loaded the activity, so the solver saw each load twice: twice the
peak in the drop script and 2.25 times it in the EM script, which meant to
analyse 1.25 times. Sign-off's session reads no Liberty and sees the set
power alone.

The instance power is now written by a timing session (scripts/grid_power.tcl),
and the drop and EM sessions read no Liberty and set the kit's resistances
from the LEF. On R4 the two drop maps then agree pin by pin within 0.11 mV
over all 331,845 VDD pins, and the mean drops differ by 0.83%, the ratio of
the two powers. The project's power reads the functional SDC, whose case
analysis holds 9,148 pins constant, so 97.3% of the pins are annotated
against sign-off's 100%.

Table 1.2 gives the EM figures of R4 at 1.25 times peak current before and
after the correction, in percent of the LEF DC limit. The Via4 array under
the bottom right VDD tap, which read 199.8% on R3f and 218.0% on R4, carries
23.5%. The Metal1 rails beside the bottom taps are the real limit.

==========  ============  ============  ============  ============
Layer       VDD before    VDD after     VSS before    VSS after
==========  ============  ============  ============  ============
Metal1      72.1%         91.1%         84.4%         108.3%
Via4        218.0%        23.5%         89.1%         15.2%
Metal5      101.5%        47.5%         77.6%         40.6%
TopVia1     61.2%         17.6%         55.1%         18.1%
TopMetal1   41.3%         20.8%         47.1%         24.0%
==========  ============  ============  ============  ============

The tap currents of R4 at 1.25 times peak are 30.8 to 36.4 mA (VDD) and
29.5 to 40.9 mA (VSS) at the bottom taps and 20.9 to 26.0 mA at the top
taps. The 36 to 65 mA read on R3f before came from the load counted 2.25
times and the platform's resistances.

2 Grid on the frozen outline
============================

Run F0 is the flow's placed database of the frozen outline after the clock
tree (build/flow_f0, 8_cts.odb), with the grid of commit "Feed the bottom
taps past the bank macros". Each grid change was drawn by the grid stage's
script on a copy of it, with the old grid's special wires and pads removed,
and measured with the scripts of ``make em-grid`` and ``make ir-report`` at placement
parasitics. The netlist of F0 has no workload run, so the peak and
sustained activity of R4's sign-off run annotate 54.6% of its pins, and the
timer propagates the rest (139.3 mW at peak, 118.7 mW sustained; R4 itself
draws 146.5 and 124.9 mW).

With the corrected model the drop is within its limit with a third of it to
spare, and the only EM miss is the Metal1 rails beside the middle taps::

    net  layer      segments   worst mA   limit mA   use %     x (um)     y (um)   over
    VDD  Metal1       482046     0.3227     0.4400    73.3    1215.29      34.02     62
    VSS  Metal1       475314     0.2923     0.4400    66.4    1242.00      45.36     11

The rail at y 34.02 um carries 0.31 to 0.32 mA from the tap strap at x
1224.80 um to the next VDD strap at 1124.80 um, and 0.09 mA to the one on
the right: the tap strap is tied to the rails right beside its pad, at the
highest voltage of the net, and drives part of the tap current sideways
along them. Its stacked vias to the four lowest rails carry 0.30 to 0.47 mA
each. Within a distance of each pad the tap strap now takes no stacked via
to the rails. Table 2.1 gives the worst Metal1 figure for gaps of 40, 80,
120 and 160 um.

========  ==========  ==========  =====================================
Gap (um)  VDD Metal1  VSS Metal1  Worst place (um)
========  ==========  ==========  =====================================
none      73.3%       66.4%       (1215.29, 34.02), bottom middle tap
40        61.5%       48.1%       (1218.51, 64.26), above the gap
80        56.0%       36.2%       (1015.97, 2861.46), below the gap
120       38.0%       38.4%       (1065.53, 2729.16), VSS, 216 um below the top right tap
160       32.6%       40.3%       (1065.53, 2729.16), VSS, same place
========  ==========  ==========  =====================================

The gap is 120 um. With it the drop is highest in the left arm below the
junction and at the top of LR, 1,450 um from the taps, and most of it lies
along the TopMetal1 straps. A second TopMetal1 strap of each net, 25 um to
the right of every strap, is joined to the Metal5 straps of its net alone,
so it needs no stacked via. Joined to every Metal5 strap, the second straps
beside the taps drew tap current along the Metal5 straps next to the pads
(50.9% beside the bottom left VDD tap, 45.8% with the tap band straps left
out), so near a tap strap they join no Metal5 strap within the 120 um gap.
Table 2.2 gives the figures of F0 at 1.25 times the load.

==================================  ==============  ==============  ==============
Figure                              Before          Tap gaps        Second straps
==================================  ==============  ==============  ==============
Peak VDD / VSS worst drop           1.28% / 1.29%   1.31% / 1.32%   1.01% / 1.05%
Sustained VDD / VSS worst drop      1.10% / 1.08%   1.12% / 1.11%   0.86% / 0.88%
Peak VDD / VSS mean drop (mV)       10.4 / 10.1     10.8 / 10.5     8.9 / 8.6
VDD / VSS Metal1                    73.3% / 66.4%   38.0% / 38.4%   38.4% / 39.0%
VDD / VSS Via1                      11.8% / 9.4%    6.9% / 7.2%     6.9% / 7.0%
VDD / VSS Via4 (SRAM pins)          8.4% / 7.7%     5.8% / 4.3%     4.7% / 4.2%
VDD / VSS Metal5                    27.0% / 27.8%   28.0% / 28.5%   27.9% / 29.5%
VDD / VSS TopVia1                   11.9% / 13.7%   13.8% / 14.9%   13.8% / 15.4%
VDD / VSS TopMetal1                 20.9% / 20.1%   20.3% / 19.6%   20.3% / 19.0%
Bottom / top tap, worst (mA)        37.5 / 22.0     37.1 / 21.5     36.8 / 21.9
==================================  ==============  ==============  ==============

Table 2.3 gives the grid metal before and after, from the EM script. The
tap gaps remove 116 stacked vias and their Metal5 patches, which gives their
sites on Metal2 to Metal5 back to signal routing. The 45 second straps add
TopMetal1 only, which carries no signal. No shape enters a trunk corridor.

==========  ==================  ====================  ==================
Layer       Before (um2)        After (um2)           Added (um2)
==========  ==================  ====================  ==================
Metal1      204,250 / 203,294   204,250 / 203,294     0 / 0
Metal5      566,711 / 600,652   566,374 / 600,291     -337 / -361
TopMetal1   529,959 / 512,633   1,045,211 / 995,933   515,252 / 483,300
==========  ==================  ====================  ==================

Figures are VDD / VSS. The grid stage's checks pass on the scan database
and on the placed copy, and the floorplan check passes on the placed copy.
With the tap gaps alone and one more Via1 taken out on a strap without a
tap, the grid stage stops with::

    no stacked via from the VDD rail at y 2937.06 to the strap at x 724.80
    Error: pdn_bad.tcl, 458 1 rail and strap crossings without a stacked via

The tap arrays were sized for 25 mA. The measured worst taps are 26.0 mA
at the top and 40.9 mA at the bottom (R4), so the grid stage now asks for
36 cuts at the top (30 mA) and 54 at the bottom (45 mA). The present arrays
of 44, 66 and 99 cuts meet this. A wider top band strap, mirrored from the
bottom one, was tried and left out: pdngen refuses a strap whose offset
and full width exceed the core height, and at 7.4 um the VSS strap was
dropped without a message.

The worst drop now stands at about half the limit, in the left arm below
the junction (clkload598 at (631.66, 1266.72) um, VDD).

3 Earlier fixes on the placed database of R3f
=============================================

These fixes were made on a copy of R3f's placement with the old model of
section 1. Their figures are not comparable with those above, but the
faults were real.

Missing rail under the notch. The top row of LR ends on the notch edge, so
its VDD rail was centred on the edge, pdngen cut it at the notch's Metal1
obstruction, and the ten cells placed in that row had no VDD (PSM-0069). The
grid stage removes that row before the grid is drawn. It fails on a row edge
without a full rail, on a rail crossing a TopMetal1 strap of its net without
a stacked via, on a check_power_grid error on either net, and on a tap pad
with too few cuts. Run on the scan database with the old settings, it
stopped with::

    no rail on row ROW_374_2 at y 1425.06
    Error: pdn_neg.tcl, 226 1 row edges without a full rail

and, with the row removed but the old SRAM grid halo::

    no stacked via from the VDD rail at y 858.06 to the strap at x 2224.80
    Error: pdn_neg2.tcl, 267 59 rail and strap crossings without a stacked via

VDD hot spot. With the SRAM grid's halo equal to the 10 um placement halo,
pdngen drew the first VDD rail above each macro without stacked vias over
the macro's width (59 crossings). The rail above u_data3_1 was fed from one
end only. The SRAM grid halo is now 5 um.

Spreading at the bottom taps. Metal5 straps of 2 um lie in the middle of
every fifth row, VDD and VSS alternating, joined only to TopMetal1, and
within 200 um of the bottom edge every row carries a 2.6 um strap. The SRAM
straps over the two bank macros on the bottom band take no TopVia1 from the
tap straps, and 6 um feed straps cross those macros instead. The Via4 figure
that led to this was an artefact of the old model (table 1.2), and the feed
straps stay because they cost no signal track.

4 Open items
============

* No routed layout of the present grid exists. The figures of section 2
  rest on placement parasitics and on R4's activity, which annotates only
  54.6% of F0's pins.
* ``make reports`` was run on R4. It writes the report and both drop maps
  and fails, because R4's pads lie on the older outline's tap points and its
  rails beside the bottom taps are over the limit (section 1). At 1.25
  times the load R4 reads 1.41% (VDD) and 1.42% (VSS) at peak and 1.20%
  sustained (124.9 mW), its worst VDD pin at clk_tap_gates_buffer, where
  sign-off's check also finds it. The excerpts and drop maps go into
  doc/grid (``REPORT_OUT=doc/grid``) from the final layout, which does not
  exist yet.
* The power of the fourteen SRAMs (27.4 mW of 146.5 mW at peak on R4) comes
  from scalar Liberty energies without leakage, and the solver spreads each
  macro's current evenly over its pin shapes, so the Metal4 and Via4
  figures at the SRAM pins are estimates.
* The project's power reads 0.8% above sign-off's, because the functional
  SDC holds 9,148 pins constant by case analysis.
* pdngen warns 44 times (PDN-0110) that no via fits where the core Metal5
  straps end at the tag column's grid halo, 1.17 um inside the VSS
  TopMetal1 strap at x 1074.80 um.
* TM2.bR was measured on R4's GDS only (0 TopMetal2 shapes, PASS).
