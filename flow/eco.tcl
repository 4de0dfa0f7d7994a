# =============================================================================
# eco.tcl                   timing repair on the routed layout
# =============================================================================

source flow/settings.tcl
source flow/clock_wires.tcl
source flow/repair_procs.tcl

set report_dir $build_dir/reports
file mkdir $report_dir

# Setup margin of the round's sizing: the flow's 0.05 ns and the 0.16 ns
# that E22's full reroute gave back. At the flow's margin the round of
# trial E24 stopped sizing at +0.079 ns, since no path was under it.
set eco_setup_margin   0.2
# Antenna rounds on the nets that break the rule only since the round:
# E24's took 53 nets, then 4, and left one after the two rounds that the
# finish stage makes.
set eco_antenna_rounds 4

# A round reads ECO_INPUT and writes ECO_OUTPUT. With only the touched
# nets routed again, their routes can detour by the tag channels' right
# ends (E13c took six nets from 0.06 to 0.10 pF up to 0.28 to 0.48 pF and
# its setup from -0.087 to -2.103 ns), and a second round timed them on
# their own extraction. Routing every signal net again (run E21) needs one.
set eco_input  [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "9_antenna"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "9_eco"}]
set spef $build_dir/$eco_input.spef

# Cells that a round adds are named after its output, since the database
# refuses a name that the first round took (E13c's second round stopped on
# eco_antenna_0).
set eco_prefix [string map {9_ ""} $eco_output]

# What a round routes again: "touched", the nets of changed cells between
# the other nets' fixed wires (runs E16 to E19), or "all", every signal net
# with the clock nets held (run E21).
set eco_reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : "all"}]
if {$eco_reroute ni {touched all}} { error "eco: ECO_REROUTE is touched or all, not $eco_reroute" }

# -----------------------------------------------------------------------------
# Parasitics of the detailed route
# -----------------------------------------------------------------------------

# Extraction reorders every wire of the block it reads. The reordered wires
# turn into points that carry an extension, which the detailed router reads
# as diagonal segments (DRT-1010), and they lose the router's patches. The
# SPEF is therefore written in a session of its own (ECO_EXTRACT=1) that
# saves no database, and the repair session only reads it.
if {[info exists ::env(ECO_EXTRACT)]} {
  open_corners $eco_input
  kit_rc
  set ::clock_tree_built 1
  source constraints/func.sdc
  routed_parasitics $spef
  report_corners routed
  exit
}

open_corners $eco_input
kit_rc
set ::clock_tree_built 1
source constraints/func.sdc
set_dont_use $dont_use
set block [ord::get_db_block]

read_corner_spefs $spef
# Port budgets take their reference pins from the clock arrivals as the
# constraints are read: read again on the extracted layout.
source constraints/func.sdc
report_corners routed
report_checks -path_delay min -group_path_count 10 -digits 3 > $report_dir/eco_hold_before.txt
report_checks -path_delay max -group_path_count 10 -digits 3 > $report_dir/eco_setup_before.txt
report_checks -path_delay max -group_path_count 1000 -format end -digits 3 > $report_dir/eco_endpoints_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical_before.txt

# -----------------------------------------------------------------------------
# Clock nets
# -----------------------------------------------------------------------------

set open_before [open_clock_nets $block]
puts "eco: [llength [clock_nets $block]] clock nets, [llength $open_before] open as routed"

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

# The antenna report names nets without the escapes of the database
proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
  if {$net eq "NULL"} { error "eco: no net $name in the block" }
  return $net
}

proc antenna_nets {report} {
  check_antennas -report_file $report
  set channel [open $report]
  set found [regexp -all -inline -line {^Net: (\S+)} [read $channel]]
  close $channel
  return [lmap {line name} $found {set name}]
}

set antennas_before [antenna_nets $report_dir/antenna_eco_before.txt]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Cells as routed, master and location by name, and each net's pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# First-route guides
#
# The incremental global route counts every routed wire of the block as an
# obstruction, and a wire that a script destroys ahead of it stays counted,
# since only the router's own destroy frees its tracks (removeWireUsage).
# Either way it finds the edges at the tag channels' right ends full, where
# the negotiated first global route had room: E15's first round took
# net37264 from 530 to 2,969 um of wire and the place38635 net from 324 to
# 2,165 um, and F9d's first round (run E16) ended on three Metal3 shorts to
# VDD at (1123.5, 2362.5) um, in the corridor, at -1.608 ns after its
# reroute where it had sized to -0.141 ns. A touched net whose pins are those
# it had before the round (a cell moved or resized on it) therefore keeps its
# guides of the first global route, which the detailed router extends to a
# pin that it does not reach (patchGuides). A net whose pins changed (a
# buffer put on it) or that the round created is routed on the incremental
# route's guides: given the first guides of the memory enable net that its
# buffers split, trial E17 left 34 Metal4 shorts on that net at the macros'
# supply pins.
proc first_route_guides {nets pins_before} {
  set guides [dict create]
  foreach net $nets {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} continue
    dict set guides $name [net_guides $net]
  }
  return $guides
}

# Guides as net_guides gives them, put back on each net that still exists,
# unmarked, in place of the incremental route's.
proc restore_first_route_guides {guides} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set restored 0
  dict for {name rows} $guides {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![llength $rows]} continue
    $net clearGuides
    foreach row $rows {
      lassign $row layer via_layer x0 y0 x1 y1 congested jumper term
      set made [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
        [odb::new_Rect $x0 $y0 $x1 $y1] 0]
      $made setIsJumper $jumper
      $made setIsConnectedToTerm $term
    }
    incr restored
  }
  return $restored
}

# Wires that the incremental route left (a net that no callback marked
# dirty) are destroyed, so that the detailed router routes every touched net.
proc destroy_left_wires {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr count }
  }
  return $count
}

# Signal nets in the router's violations, by name, without the held clock
# nets and the supplies
proc violating_nets {report held} {
  set channel [open $report]
  set found [regexp -all -inline -line {net:(\S+)} [read $channel]]
  close $channel
  set names {}
  foreach {match name} $found {
    if {$name in {VDD VSS} || $name in $held || $name in $names} continue
    lappend names $name
  }
  return $names
}

# Routes again from scratch the signal nets that the router left in a
# violation, together with the signal nets of every cell within a margin of
# it (5 um, then 10 um), up to twice. The router's own repair passes work on
# the violations in place: in E16 to E18, net37875 and net41234, which no
# repair had touched, stayed shorted to the VDD via stack of the TopMetal1
# strap at x 1120 to 1130 um through twenty passes, and net41234 again when
# it was routed again alone (E18). Both join cells under the strap on the two
# sides of one rail, and the stack's pads close Metal2 to Metal5 across the
# strap's width at every rail, so that the net has to cross the rail beside
# the strap, outside the column of gcells that its guides give. The nets in a
# violation therefore get guides over the box of their pins widened by 15 um
# on every signal layer. Held clock nets stay held.
proc violation_boxes {report} {
  set channel [open $report]
  set found [regexp -all -inline -line {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $channel]]
  close $channel
  set boxes {}
  foreach {match x0 y0 x1 y1} $found { lappend boxes [list $x0 $y0 $x1 $y1] }
  return $boxes
}

# Guides over the box of a net's pins widened by a margin (um), on every
# signal layer
proc widen_guides {net margin} {
  global min_routing_layer max_routing_layer
  set tech [[ord::get_db] getTech]
  set xs {}; set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]; lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]; lappend ys [$box yMin] [$box yMax]
  }
  if {![llength $xs]} return
  set die [[ord::get_db_block] getDieArea]
  set x0 [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - [dbu $margin])}]
  set y0 [expr {max([$die yMin], [tcl::mathfunc::min {*}$ys] - [dbu $margin])}]
  set x1 [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + [dbu $margin])}]
  set y1 [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] + [dbu $margin])}]
  $net clearGuides
  set low [[$tech findLayer $min_routing_layer] getRoutingLevel]
  set high [[$tech findLayer $max_routing_layer] getRoutingLevel]
  for {set level $low} {$level <= $high} {incr level} {
    set layer [$tech findRoutingLayer $level]
    set via [expr {$level < $high ? [$tech findRoutingLayer [expr {$level + 1}]] : $layer}]
    odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] 0
  }
}

proc route_violations_again {drc_report held} {
  global repair_route_end_iteration
  set block [ord::get_db_block]
  foreach margin {5 10} {
    set channel [open $drc_report]
    set markers [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    if {$markers == 0} return
    set names [violating_nets $drc_report $held]
    foreach box [violation_boxes $drc_report] {
      lassign $box x0 y0 x1 y1
      set bx0 [dbu [expr {$x0 - $margin}]]; set by0 [dbu [expr {$y0 - $margin}]]
      set bx1 [dbu [expr {$x1 + $margin}]]; set by1 [dbu [expr {$y1 + $margin}]]
      foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        if {[$cell xMax] < $bx0 || [$cell xMin] > $bx1 || [$cell yMax] < $by0 || [$cell yMin] > $by1} continue
        if {[[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
          set name [$net getName]
          if {$name in $held || $name in $names} continue
          lappend names $name
        }
      }
    }
    if {![llength $names]} return
    foreach name [violating_nets $drc_report $held] { widen_guides [find_net $block $name] 15 }
    foreach name $names {
      set wire [[find_net $block $name] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: $markers violations, [llength $names] nets within $margin um routed again: [join $names]"
    puts "eco: [keep_clock_wires $block] clock nets held"
    detailed_route -output_drc $drc_report -droute_end_iter $repair_route_end_iteration -verbose 1
    puts "eco: [restore_clock_wires $block 1] clock nets restored"
  }
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# Rebuffer chains
#
# The global route stage's setup repair left chains of up to 23 rebuffer
# cells within a few microns (F19b: 2.8 ns on the worst path). Their inner
# links are taken out ahead of the incremental route, and the wires of
# their nets first, because removing a buffer from a routed net inside the
# incremental route stops on GRT-0703. The merged nets are routed again.
set chain_links [rebuffer_chain_links]
foreach name $chain_links {
  foreach pin {A X} {
    set wire [[[[$block findInst $name] findITerm $pin] getNet] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
if {[llength $chain_links]} { remove_buffers {*}$chain_links }
puts "eco: [llength $chain_links] rebuffer chain links removed"
report_corners "rebuffer chains removed"

foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
global_route -start_incremental -allow_congestion

# Nets keep their extracted parasitics until the repair changes them.
# repair_design then estimates a changed net by its Steiner tree: with the
# detailed-route source it builds trees from the global routes read back
# from the guides, and one of those stopped it (RSZ-0074, net _046502_,
# found route to 1 pins, expected 2). repair_timing takes the detailed-route
# source itself on a routed block and routes each changed net globally.
est::set_parasitics_src placement

# Slew and capacitance are repaired with a margin (%) on Steiner estimates.
# The nets whose pins the repair changes get fresh routes, and E21's
# scan_en buffer nets, repaired to 85% of the slew limit, came out of the
# reroute at up to 111% (2.78 ns against 2.51), so slew takes a wider margin.
set slew_margin 30
set electrical_margin 15
repair_design -slew_margin $slew_margin -cap_margin $electrical_margin

# Memory enables
#
# Every macro's A_MEN and B_MEN take the inverse of scan_en, and synthesis
# merges the fourteen inverters into one that drives all 28 pins across the
# die (8 to 12 ns of slew). The function mode's case analysis makes the net
# constant, so repair_design leaves it alone there. It is repaired once more
# with scan_en free, which the shift mode times.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $electrical_margin
set_case_analysis 0 [get_ports scan_en]

# Drivers whose routed wire detours around the macro column
#
# repair_design sizes its buffer trees on Steiner estimates. A net that the
# router took around the macro column can be 2 to 6 times its bounding box,
# so the repair reports it fixed and its extracted slew stays over the
# limit. The drivers of such nets are upsized where the kit has a stronger
# cell of the kind, and otherwise get a buffer at their output.
proc find_iterm {block pin_name} {
  set split [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$split - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} { return NULL }
  return [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
}

set electrical_report $report_dir/eco_electrical_repaired.txt
report_check_types -max_slew -max_capacitance -violators > $electrical_report
set channel [open $electrical_report]
set violations [regexp -all -inline -line {^(\S+)[ \t].*\(VIOLATED\)} [read $channel]]
close $channel
set drivers [dict create]
foreach {line pin_name} $violations {
  if {[string first / $pin_name] < 0} {
    set term [$block findBTerm $pin_name]
  } else {
    set term [find_iterm $block $pin_name]
  }
  if {$term eq "NULL"} { error "eco: no pin $pin_name in the block" }
  set net [$term getNet]
  if {[$net getSigType] eq "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { dict set drivers [$net getName] $iterm }
  }
}
set upsized 0
set buffered 0
dict for {net_name iterm} $drivers {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(sg13g2_(?:buf|inv))_(1|2|4)$} $master -> kind size]} {
    replace_cell [$inst getName] ${kind}_[expr {$size < 4 ? 4 : 8}]
    incr upsized
  } else {
    lassign [$iterm getAvgXY] found x y
    # Without a name the command stops on a null pointer (signal 11).
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $net_name] -location [list [um $x] [um $y]] \
      -buffer_name ${eco_prefix}_slew_buffer -net_name ${eco_prefix}_slew_net
    incr buffered
  }
}
puts "eco: [dict size $drivers] nets over the slew or capacitance limit, $upsized drivers upsized, $buffered buffered"

# Setup is repaired on the extracted parasitics before hold. Trial F13's
# detailed route read -0.524 ns at the slow corner where its global route
# had read -0.056 ns, so the last setup misses are mended here, on the
# routed wires, where the estimate no longer stands between them.
# Buffering needs the global routes of the nets it splits, which the routed
# block has only as guides (RSZ-0074 on trial F13), so only sizing and pin
# swaps are used.
if {$setup_repair_passes > 0} {
  repair_timing -setup -setup_margin $eco_setup_margin -max_passes $setup_repair_passes -repair_tns $setup_repair_tns \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
}
report_corners "setup repaired"

# Weak drivers on near-failing paths
#
# Sizing cannot mend a stage whose kit cell has no stronger drive and which
# drives a long wire, and such a stage swings with its wire. On F19b's route
# (run E22) the worst path ran through _067480_, a nand3_1 that drove 80 fF to
# a buf_16 far off, 0.96 ns at 1.10 ns of slew; the paths of the next four
# failing endpoints each held a nand4_1, an o21ai_1 or a register output at
# 0.5 to 1.2 ns of slew. The round sized those paths to +0.052 ns, and the
# full reroute, which changes such a wire by some femtofarads, took them to
# -0.108 ns. An output over eco_weak_slew on a path with less than
# eco_weak_slack therefore gets a buffer at its pin, which drives the wire in
# its place, and sizing runs again.
proc weak_driver_pins {slack_limit slew_limit endpoints} {
  set drivers [dict create]
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count $endpoints -endpoint_path_count 1 -slack_max $slack_limit] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      if {[string first / $name] < 0 || [get_property $pin direction] ne "output"} continue
      if {[get_property $pin slew_max] < $slew_limit} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
      # A buffer of an earlier round is sized, not buffered again.
      if {[string match *_drive_* [[$iterm getInst] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      dict set drivers [$net getName] $iterm
    }
  }
  return $drivers
}

set weak_buffers 0
for {set round 0} {$round < $eco_weak_rounds && $setup_repair_passes > 0} {incr round} {
  set drivers [weak_driver_pins $eco_weak_slack $eco_weak_slew $eco_weak_endpoints]
  puts "eco: weak driver round $round: [dict size $drivers] outputs over $eco_weak_slew ns of slew on paths under $eco_weak_slack ns"
  if {![dict size $drivers]} break
  dict for {net_name iterm} $drivers {
    lassign [$iterm getAvgXY] found x y
    puts "eco:   [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName]) on $net_name"
    insert_buffer -buffer_cell $eco_weak_buffer -net [get_nets $net_name] -location [list [um $x] [um $y]] \
      -buffer_name ${eco_prefix}_drive_$weak_buffers -net_name ${eco_prefix}_drive_net_$weak_buffers
    incr weak_buffers
  }
  repair_timing -setup -setup_margin $eco_setup_margin -max_passes $setup_repair_passes -repair_tns $setup_repair_tns \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
  report_corners "weak drivers buffered"
}
puts "eco: $weak_buffers weak driver buffers"

repair_timing -hold -hold_margin $hold_margin
report_corners repaired

# A hold buffer in front of a macro pin leaves the pin's diode on the
# buffer's input net (flow/pin_antennas.tcl), so each diode goes back onto
# its pin's net, and the nets that it left and joined are routed again.
source flow/pin_antennas.tcl
puts "eco: diodes beside macro inputs connected again: [llength [connect_pin_antennas $block $antenna_master]] nets"

# Cells that the repair left as they were are held in place, so that the
# legalizer moves only new and resized cells and no clock net is torn up.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  $inst setPlacementStatus FIRM
  lappend held $inst
}
detailed_placement
release $held
check_placement -verbose

# Nets of every new, resized or moved cell, and every net whose pins
# changed (a removed buffer leaves a merged net behind), are routed again.
# The incremental global route unroutes those that the database's callbacks
# marked, and restore_first_route_guides the rest.
set touched [dict create]
set changed 0
set changed_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  set box [$inst getBBox]
  lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
  dict set touched $name $net
}
set clock_names [lmap net [clock_nets $block] {$net getName}]
set touched_clocks {}
dict for {name net} $touched {
  if {$name in $clock_names} { lappend touched_clocks $name }
}
puts "eco: $changed cells new, resized or moved; [dict size $touched] nets routed again"
puts "eco: clock nets routed again: [expr {[llength $touched_clocks] ? [join $touched_clocks] : "none"}]"

# Clock wires over new or moved cells
#
# A held clock wire on Metal1 or Metal2 over a cell that the repair placed
# can leave one of its pins out of the router's reach: hold52793/A of E4 lay
# under a clock leaf's Metal2 wire, which the router cannot move while the
# net is held. Such clock nets are routed with the changed nets instead.
proc lower_boxes {net} {
  set block [$net getBlock]
  set tech [[$block getDb] getTech]
  set boxes {}
  foreach shape [wire_shapes [$net getWire]] {
    if {[lindex $shape 0] eq "rect"} {
      if {[lindex $shape 1] in {Metal1 Metal2}} { lappend boxes [lrange $shape 2 end] }
      continue
    }
    lassign $shape kind via_name x y
    set via [$tech findVia $via_name]
    if {$via eq "NULL"} { set via [$block findVia $via_name] }
    foreach box [$via getBoxes] {
      if {[[$box getTechLayer] getName] ni {Metal1 Metal2}} continue
      lappend boxes [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
  }
  return $boxes
}

set bin [dbu 50]
set cell_bins [dict create]
foreach box $changed_boxes {
  lassign $box x0 y0 x1 y1
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} { dict lappend cell_bins "$i $j" $box }
  }
}
set clocks_over_cells {}
foreach net [clock_nets $block] {
  if {[$net getWire] eq "NULL"} continue
  set over 0
  foreach box [lower_boxes $net] {
    lassign $box x0 y0 x1 y1
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin && !$over} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin && !$over} {incr j} {
        if {![dict exists $cell_bins "$i $j"]} continue
        foreach cell [dict get $cell_bins "$i $j"] {
          lassign $cell cx0 cy0 cx1 cy1
          if {$x0 < $cx1 && $cx0 < $x1 && $y0 < $cy1 && $cy0 < $y1} { set over 1; break }
        }
      }
    }
    if {$over} break
  }
  if {$over} { lappend clocks_over_cells [$net getName] }
}
puts "eco: clock nets over new or moved cells, routed with them: [expr {[llength $clocks_over_cells] ? [join $clocks_over_cells] : "none"}]"

set_thread_count $route_threads
set drc_report $report_dir/eco_drc.rpt
if {$eco_reroute eq "all"} {
  # Every signal net is routed again. The clock nets stay held, but for
  # those over new or moved cells. The block gets a fresh global route with
  # the held clock wires as obstructions, and every net whose pins are those
  # it had before the round then goes back to its guides of the first global
  # route, so that its detailed route follows the one that was extracted.
  # Only new and split nets keep the fresh guides. The detailed router then
  # works on the whole block at once, as in the first route, in place of a
  # few nets between fixed wires, which left shorts at the TopMetal1 strap's
  # via stacks in every form of runs E16 to E19.
  global_route -end_incremental -allow_congestion
  puts "eco: [keep_clock_wires $block $clocks_over_cells] clock nets held"
  set signal_nets {}
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    lappend signal_nets $net
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr unrouted }
  }
  set guides [first_route_guides $signal_nets $pins_before]
  puts "eco: $unrouted signal nets unrouted; first-route guides kept for [dict size $guides]"
  global_route -congestion_report_file $report_dir/eco_congestion.rpt -allow_congestion -verbose
  puts "eco: [restore_first_route_guides $guides] of [llength $signal_nets] signal nets routed on first-route guides"
  global_connect
  detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1
} else {
  set guides [first_route_guides [dict values $touched] $pins_before]
  global_route -end_incremental -allow_congestion
  puts "eco: [destroy_left_wires [dict keys $touched]] touched nets unrouted after the global route"
  puts "eco: [restore_first_route_guides $guides] of [dict size $touched] touched nets routed on first-route guides"
  global_connect

  # ---------------------------------------------------------------------------
  # Detailed route
  # ---------------------------------------------------------------------------

  puts "eco: [keep_clock_wires $block $clocks_over_cells] clock nets held"
  detailed_route -output_drc $drc_report -droute_end_iter $repair_route_end_iteration -verbose 1
}
puts "eco: [restore_clock_wires $block 1] clock nets restored"
route_violations_again $drc_report [dict keys $clock_hold_first]

# Antenna nets of the detailed route are left to the finish stage's rounds.
# A round of repair_antennas here put diodes on 125 nets, rerouted for over
# half an hour and ended on a short to a VDD via stack (run E1). Nets that
# break the rule only since the ECO routed them get a diode beside each
# gate they drive, and only those nets are routed again.
set antennas_new {}
foreach name [antenna_nets $report_dir/antenna_eco.txt] {
  if {$name ni $antennas_before} { lappend antennas_new $name }
}
puts "eco: [llength $antennas_before] antenna nets as routed, new since the ECO: [expr {[llength $antennas_new] ? [join $antennas_new] : "none"}]"

set diode [[ord::get_db] findMaster $antenna_master]
set diode_count 0
for {set round 0} {$round < $eco_antenna_rounds && [llength $antennas_new] > 0} {incr round} {
  global_route -start_incremental -allow_congestion
  set held [hold_placed $block]
  foreach name $antennas_new {
    set net [find_net $block $name]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [[[$iterm getInst] getMaster] isBlock]} continue
      set inst [odb::dbInst_create $block $diode "${eco_prefix}_antenna_$diode_count"]
      $inst setLocation {*}[[$iterm getInst] getLocation]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      incr diode_count
    }
  }
  detailed_placement
  release $held
  check_placement -verbose
  set guides [dict create]
  foreach name $antennas_new {
    set net [find_net $block $name]
    dict set guides [$net getName] [net_guides $net]
  }
  global_route -end_incremental -allow_congestion
  destroy_left_wires [lmap name $antennas_new {[find_net $block $name] getName}]
  puts "eco: [restore_first_route_guides $guides] antenna nets routed on their guides from before the round"
  global_connect
  puts "eco: $diode_count diodes in all, on [llength $antennas_new] nets this round"
  puts "eco: [keep_clock_wires $block] clock nets held"
  detailed_route -output_drc $drc_report -droute_end_iter $repair_route_end_iteration -verbose 1
  puts "eco: [restore_clock_wires $block 1] clock nets restored"
  route_violations_again $drc_report [dict keys $clock_hold_first]
  set antennas_new {}
  foreach name [antenna_nets $report_dir/antenna_eco.txt] {
    if {$name ni $antennas_before} { lappend antennas_new $name }
  }
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

set failures {}

# The router writes its report after its last pass, and an empty one when
# it ends clean.
if {![file exists $drc_report]} {
  lappend failures "no router report $drc_report"
} else {
  set channel [open $drc_report]
  set markers [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  puts "eco: $markers routing violations left"
  if {$markers > 0} { lappend failures "$markers routing violations" }
}

if {[llength $antennas_new] > 0} { lappend failures "new antenna nets [join $antennas_new {, }]" }

set open_after [open_clock_nets $block]
puts "eco: [llength $open_after] clock nets open after routing: [join $open_after {, }]"
if {[llength $open_after] > 0} { lappend failures "open clock nets: [join $open_after {, }]" }

drop_clock_copies $block
if {[llength $failures] > 0} {
  save_stage ${eco_output}_failed
  puts "ECO FAIL: [join $failures {; }]"
  exit 1
}

save_stage $eco_output

# Routed timing, after the database is written because extraction reorders
# the wires
routed_parasitics $build_dir/$eco_output.spef
source constraints/func.sdc
report_corners "eco routed"
report_checks -path_delay min -group_path_count 10 -digits 3 > $report_dir/eco_hold.txt
report_checks -path_delay max -group_path_count 10 -digits 3 > $report_dir/eco_setup.txt
report_checks -path_delay max -group_path_count 1000 -format end -digits 3 > $report_dir/eco_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.txt
