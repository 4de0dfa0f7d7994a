# =============================================================================
# groute.tcl                antenna cells, global route and repair
# =============================================================================

source flow/settings.tcl
open_corners 8_cts
kit_rc
set ::clock_tree_built 1
source constraints/func.sdc
set_dont_use $dont_use

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# -----------------------------------------------------------------------------
# Antenna cells at the macros
# -----------------------------------------------------------------------------

# The SRAM abstract does not show how much gate its pins carry, so nets that
# cross its edge can break the antenna rule in the GDS while check_antennas
# passes. Each macro input has a diode beside it from the placement stage
# (flow/pin_antennas.tcl), which goes back onto its pin's net here after the
# tree's buffers; a pin without one gets a diode just outside the halo. A
# diode also goes beside each gate that a macro output drives.
source flow/pin_antennas.tcl
puts "diodes beside macro inputs connected again: [llength [connect_pin_antennas $block $antenna_master]] nets"
set tagged [tagged_pins $block $antenna_master]
set antenna_cell [[ord::get_db] findMaster $antenna_master]
set halo [dbu $macro_halo]
set row  [dbu $row_height]
set antenna_count 0

proc antenna_at {net x y} {
  global block antenna_cell antenna_count
  set inst [odb::dbInst_create $block $antenna_cell "macro_antenna_$antenna_count"]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr antenna_count
}

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm getIoType] eq "INPUT"} {
      if {[dict exists $tagged [list [$macro getName] [[$iterm getMTerm] getName]]]} continue
      lassign [$iterm getAvgXY] found x y
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - $halo - $row}]
      } else {
        set y [expr {[$box yMax] + $halo}]
      }
      antenna_at $net $x $y
    } elseif {[$iterm getIoType] eq "OUTPUT"} {
      foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT" || [[[$load getInst] getMaster] isBlock]} continue
        antenna_at $net {*}[[$load getInst] getLocation]
      }
    }
  }
}
puts "macro antenna cells $antenna_count"

# The trunk nets get a diode at each load as well. Two of them broke the
# antenna rule after the detailed route of run R4, and a trunk net that
# gains a diode after routing must be routed again, which opens it.
set macro_antennas $antenna_count
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    antenna_at $net $x $y
  }
}
puts "trunk antenna cells [expr {$antenna_count - $macro_antennas}]"

global_connect
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer

foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -guide_file $build_dir/route.guide \
  -congestion_report_file $report_dir/congestion.rpt \
  -verbose

estimate_parasitics -global_routing
report_corners "global route"
report_checks -path_delay max -group_path_count 1000 -format end -digits 3 > $report_dir/groute_endpoints_pre_repair.txt

# Congestion in the incremental routes
#
# The incremental routes after each repair can end with congestion
# (GRT-0116, trial F14b's setup round) or stop inside a repair
# (GRT-0232, F14's repair_design, with the buffers for nets over 500 um),
# or stop on an edge whose usage reads 65535 (GRT-0229 on a vertical edge,
# the setup rounds of F16, F19 and F25; GRT-0228 on a horizontal one, the
# setup round of F24). Let finish with congestion, they leave the guides of every net through an
# overflowed edge marked, and the detailed router refuses those (DRT-0352,
# 16,334 guides on 999 nets in F15d). Each stop is therefore caught, and
# the whole block is routed once more, with the router's full overflow
# iterations. A congested guide left at the end of the stage fails it.
# The incremental routes write no congestion report: the tool names that
# file from a stale string and leaves it in the working folder.
proc route_again_on_congestion {script} {
  global build_dir report_dir
  if {![catch {uplevel 1 $script} message]} return
  if {![regexp {GRT-0(116|228|229|232)} $message]} { error $message }
  puts "groute: $message, the block is routed again"
  global_route -guide_file $build_dir/route.guide \
    -congestion_report_file $report_dir/congestion_again.rpt \
    -verbose
  estimate_parasitics -global_routing
}

proc congested_guides {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {[$guide isCongested]} { incr count }
    }
  }
  return $count
}

# Repair on global-route parasitics: slew and capacitance first, then setup
# with the stage's cap on passes, then hold at both corners, which the SRAM
# data inputs missed by up to 0.99 ns after the first route (review finding
# R12). Moved cells are legalized and their nets routed again.
# The memory enable and the other nets that func mode holds constant were
# repaired with scan_en free after placement and after the tree. A third
# such pass here (trial F19) found 643 long wires on scan-only nets, added
# 722 buffers and 20 minutes, where E20's sign-off saw no slew miss on them.
route_again_on_congestion {repair_design {*}$wire_length_option}
if {$setup_repair_passes > 0} {
  repair_timing -setup -setup_margin $setup_margin -max_passes $setup_repair_passes -repair_tns $setup_repair_tns
}
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
route_again_on_congestion {
  global_route -end_incremental
}
estimate_parasitics -global_routing

# Legalizing the hold buffers and routing the moved nets again cost trial
# F8b 0.29 ns of the repaired WNS, so setup is repaired again on the new
# routes, without hold buffers, while a round gains. A fresh global route
# of the repaired placement in another session read 0.30 ns worse than
# these incremental routes (trial F12b), so the rounds stay in this session.
report_corners "global route first repair"
proc slow_setup_wns {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
}
for {set round 0} {$setup_repair_passes > 0 && $round < $setup_repair_rounds} {incr round} {
  set before [slow_setup_wns]
  global_route -start_incremental
  # A stop inside the repair's own incremental routes ends the rounds: the
  # repair's cells are legalized and the block is routed again in full.
  # Ending the incremental route after such a stop aborts the tool (signal
  # 6 in the congestion report's net search, trials F24b and F25b), so it
  # is not ended. F26 ended its stage through this branch.
  if {[catch {
    repair_timing -setup -setup_margin $setup_margin -max_passes $setup_repair_passes -repair_tns $setup_repair_tns
  } message]} {
    if {![regexp {GRT-0(116|228|229)} $message]} { error $message }
    puts "groute: $message in setup round $round, the block is routed again"
    detailed_placement
    global_route -guide_file $build_dir/route.guide \
      -congestion_report_file $report_dir/congestion_again.rpt \
      -verbose
    estimate_parasitics -global_routing
    report_corners "global route setup round $round, stopped"
    break
  }
  detailed_placement
  route_again_on_congestion {
    global_route -end_incremental
  }
  estimate_parasitics -global_routing
  report_corners "global route setup round $round"
  if {[slow_setup_wns] < $before + 0.010} break
}
report_corners "global route repaired"
report_checks -path_delay max -group_path_count 10 -digits 3 > $report_dir/groute_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $report_dir/groute_hold.txt
report_checks -path_delay max -group_path_count 1000 -format end -digits 3 > $report_dir/groute_endpoints.txt

# The repairs put buffers in front of macro pins (hold buffers at the
# memory inputs among them), so each pin's diode is connected to its net
# again and the changed nets are routed again.
global_route -start_incremental
puts "diodes beside macro inputs connected again: [llength [connect_pin_antennas $block $antenna_master]] nets"
route_again_on_congestion {
  global_route -end_incremental
}

# Antenna ratios are repaired with a margin, because the first route ended
# with 69 nets over the ratio where global routing had left none.
repair_antennas $antenna_master -iterations $antenna_iterations -ratio_margin $antenna_margin
check_antennas -report_file $report_dir/antenna_global.txt

save_stage 9_groute

# The database is kept for a look at the congested edges, and the stage
# fails, since detailed routing waits for a global route without overflow.
set congested [congested_guides]
puts "groute: $congested congested guides at the end of the stage"
if {$congested > 0} {
  puts "GROUTE FAIL: $congested congested guides"
  exit 1
}

