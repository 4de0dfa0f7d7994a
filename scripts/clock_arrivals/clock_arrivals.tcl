# =============================================================================
# clock_arrivals.tcl        clk sink arrivals of one stage by tap
# =============================================================================

source flow/settings.tcl
set stage    $::env(STAGE)
set odb_file $::env(ODB)
set out_file $::env(OUT)
if {[info exists ::env(THREADS)]} { set thread_count $::env(THREADS) }

# Parasitics as the stage saw them
open_corners $odb_file slow
kit_rc
set ::clock_tree_built 1
source constraints/func.sdc
switch $stage {
  cts {
    clock_wire_rc
    estimate_parasitics -placement
  }
  groute {
    foreach {layer adjustment} $layer_adjustment { set_global_routing_layer_adjustment $layer $adjustment }
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  routed {
    read_corner_spefs $::env(SPEF)
    source constraints/func.sdc
  }
  default { error "clock_arrivals: STAGE is cts, groute or routed, not $stage" }
}

# Each clk sink with the tap net above it, found by walking up the drivers
set channel [open $out_file w]
puts $channel "sink\tarrival_ns\ttap\tlevels\tleaf_driver\tsetup_slack_ns\tlaunch_slack_ns"
set count 0
foreach pin [sta::all_registers -clock_pins] {
  set clocks {}
  foreach clock [get_property $pin clocks] { lappend clocks [get_name $clock] }
  if {"clk" ni $clocks} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} { error "clock_arrivals: no arrival at [get_full_name $pin]" }
  set db_pin [sta::sta_to_db_pin $pin]
  set net [$db_pin getNet]
  set leaf [$net getFirstOutput]
  set leaf_driver [expr {$leaf eq "NULL" ? "-" : "[[$leaf getInst] getName] [[[$leaf getInst] getMaster] getName]"}]
  # The register's worst setup slack at its data input (D) and on the paths
  # it launches (Q), "-" where it has no such pin or no constrained path
  set slacks {}
  foreach data_pin {D Q} {
    set slack -
    set inst [$db_pin getInst]
    if {[$inst findITerm $data_pin] ne "NULL"} {
      set value [get_property [get_pins "[$inst getName]/$data_pin"] slack_max]
      if {[string is double -strict $value] && abs($value) < 1e20} { set slack [format %.4f $value] }
    }
    lappend slacks $slack
  }
  set levels 0
  while {$levels < 40} {
    set name [$net getName]
    if {[string match clk_tap_* $name] || $name in {clk_trunk clk_trunk_gates}} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set input $iterm; break }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
    incr levels
  }
  puts $channel [join [list [get_full_name $pin] [format %.4f $arrival] [$net getName] $levels $leaf_driver {*}$slacks] \t]
  incr count
}
close $channel
puts "clock_arrivals: $count clk sinks written to $out_file"
