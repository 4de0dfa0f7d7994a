# =============================================================================
# finish.tcl                fill cells, final database and routed timing
# =============================================================================

source flow/settings.tcl
source flow/clock_wires.tcl

set report_dir $build_dir/reports
file mkdir $report_dir

proc open_finish {name} {
  global platform_dir
  open_corners $name
  kit_rc
  set ::clock_tree_built 1
  source constraints/func.sdc
}

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

# Nets that the detailed router took off their guides can break the antenna
# rule again. Diodes go in and the router runs again until the check is
# clean.
#
# Each round runs in a session of its own (FINISH_ROUND), because the router
# reads the block only at its first route in a session, and every clock net
# whose pins the round leaves alone is held as special wires during the
# route. The cells as routed are held while the diodes are legalized.
proc clock_pin_counts {block} {
  set counts [dict create]
  foreach net [clock_nets $block] { dict set counts [$net getName] [llength [$net getITerms]] }
  return $counts
}

# A held wire can stand where a cell placed after the route needs its pin
# reached (E4h: hold52793/A under a clock leaf's Metal2, left as a short by
# the ECO's route), so the router cannot clear the violation. Such a net is
# released, and the round is routed once more with it routed too.
proc blocking_clock_nets {report} {
  global clock_hold_first
  set channel [open $report]
  set found [regexp -all -inline -line {net:(\S+)} [read $channel]]
  close $channel
  set names {}
  foreach {match name} $found {
    if {[dict exists $clock_hold_first $name] && $name ni $names} { lappend names $name }
  }
  return $names
}

if {[info exists ::env(FINISH_ROUND)]} {
  set round $::env(FINISH_ROUND)
  set released [expr {[info exists ::env(FINISH_RELEASE)] ? $::env(FINISH_RELEASE) : {}}]
  if {[llength $released]} {
    open_finish finish_round$round
  } else {
    open_finish [expr {$round == 0 ? $::env(FINISH_INPUT) : "finish_round[expr {$round - 1}]"}]
  }
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
  foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_thread_count $route_threads
  set block [ord::get_db_block]

  if {[llength $released]} {
    set changed $released
    puts "finish: antenna round $round routed again, clock nets released: [join $released]"
  } else {
    if {![check_antennas]} {
      puts "finish: antenna round $round, no antenna nets"
      exit
    }
    set pins_before [clock_pin_counts $block]
    set held [hold_placed $block]
    repair_antennas $antenna_master -ratio_margin $antenna_margin
    release $held
    set changed {}
    dict for {name count} [clock_pin_counts $block] {
      if {![dict exists $pins_before $name] || [dict get $pins_before $name] != $count} { lappend changed $name }
    }
    puts "finish: antenna round $round, clock nets with new diodes: [expr {[llength $changed] ? [join $changed] : "none"}]"
  }

  set drc_report $report_dir/finish_drc_$round[expr {[llength $released] ? "_released" : ""}].rpt
  puts "finish: [keep_clock_wires $block $changed] clock nets held"
  detailed_route -output_drc $drc_report -droute_end_iter $repair_route_end_iteration -verbose 1
  puts "finish: [restore_clock_wires $block] clock nets restored"
  save_stage finish_round$round

  set blocking [blocking_clock_nets $drc_report]
  set channel [open $build_dir/finish_round$round.blocking w]
  puts $channel $blocking
  close $channel
  puts "finish: held clock nets in the router's violations: [expr {[llength $blocking] ? [join $blocking] : "none"}]"
  exit
}

# The antenna stage (FINISH_ANTENNA) runs the rounds on the detailed route,
# ahead of the ECO's extraction. A diode added after the ECO took trial
# E13's net _000263_ from 87 to 331 fF in its round's route (a detour by
# the tag channels' right ends), and the finish stage's routed setup fell
# from -0.19 to -4.33 ns on it. Here the rounds find only the nets that the
# ECO itself routed again.
set antenna_stage [info exists ::env(FINISH_ANTENNA)]
set input [expr {$antenna_stage ? "9_route" : "9_eco"}]
set ::env(FINISH_INPUT) $input
foreach stale [glob -nocomplain $build_dir/finish_round*] { file delete $stale }
for {set round 0} {$round < $finish_antenna_rounds} {incr round} {
  set ::env(FINISH_ROUND) $round
  exec openroad -no_init -no_splash -exit flow/finish.tcl >@ stdout 2>@ stderr
  if {![file exists $build_dir/finish_round$round.odb]} break
  set channel [open $build_dir/finish_round$round.blocking]
  set blocking [string trim [read $channel]]
  close $channel
  if {[llength $blocking]} {
    set ::env(FINISH_RELEASE) $blocking
    exec openroad -no_init -no_splash -exit flow/finish.tcl >@ stdout 2>@ stderr
    unset ::env(FINISH_RELEASE)
  }
  set input finish_round$round
}
unset ::env(FINISH_ROUND)

open_finish $input
set block [ord::get_db_block]
if {$antenna_stage} {
  check_antennas -report_file $report_dir/antenna_stage.txt
  set open_clocks [open_clock_nets $block]
  if {[llength $open_clocks]} {
    puts "antenna: open clock nets: [join $open_clocks]"
    exit 1
  }
  save_stage 9_antenna
  foreach stale [glob -nocomplain $build_dir/finish_round*] { file delete $stale }
  exit
}
check_antennas -report_file $report_dir/antenna_routed.txt

# Clock port stubs
source flow/pin_stubs.tcl
pin_stub clk
pin_stub hclk

set open_clocks [open_clock_nets $block]
if {[llength $open_clocks]} {
  save_stage final_failed
  puts "finish: open clock nets: [join $open_clocks]"
  exit 1
}
puts "finish: [llength [clock_nets $block]] clock nets whole"

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# The kit's fill cells only. Decap cells break Metal1 spacing to the wires
# that are already routed.
filler_placement $fill_masters
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Final database
# -----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches.
save_stage final
write_def $build_dir/final.def
# Netlist of the final layout for the reset and scan simulations, without
# the fill and antenna cells, which have no logic
write_verilog -remove_cells [concat $fill_masters $antenna_master] $build_dir/final.v

# -----------------------------------------------------------------------------
# Routed timing
# -----------------------------------------------------------------------------

routed_parasitics $build_dir/final.spef
# The port budgets take their reference pins from the clock arrivals when
# the constraints are read, which this session did before the parasitics
# (E20's fast setup read 2.286 ns here against 2.343 ns with the SPEF read
# first), so they are read again on the extracted layout.
source constraints/func.sdc

report_corners routed
report_checks -path_delay max -group_path_count 10 -digits 3 > $report_dir/final_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $report_dir/final_hold.txt
report_clock_latency -include_internal_latency > $report_dir/final_latency.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
check_antennas -report_file $report_dir/final_antenna.txt
report_design_area
