# =============================================================================
# eco.tcl                   timing repair on the routed layout
# =============================================================================

# The routed database is timed with its extracted parasitics and repaired:
# slew and capacitance, then hold at both corners and setup at the slow one.
# Only the nets of new, resized or moved cells lose their wires; they are
# routed again around everything else.

source flow/settings.tcl
open_corners 9_route
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
source constraints/func.sdc
set_dont_use $dont_use

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

routed_parasitics $build_dir/9_route.spef
report_corners "routed"
report_checks -path_delay min -group_path_count 10 -digits 3 > $report_dir/eco_hold_before.txt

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

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [net_pins $net]
}

foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
global_route -start_incremental -allow_congestion

repair_design
repair_timing -hold -hold_margin $hold_margin
if {$setup_repair_passes > 0} {
  repair_timing -setup -setup_margin $setup_margin -max_passes $setup_repair_passes -repair_tns 0
}
detailed_placement

# Nets of every new, resized or moved cell, and every net whose pins
# changed (a removed buffer leaves a merged net behind), are unrouted.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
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
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: $changed cells new, resized or moved; [dict size $touched] nets routed again"

global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_eco.rpt
global_connect

set_thread_count $route_threads
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $repair_route_end_iteration -verbose 1

save_stage 9_eco
