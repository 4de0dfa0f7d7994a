# =============================================================================
# finish.tcl                fill cells, final database and routed timing
# =============================================================================

source flow/settings.tcl
open_corners 9_route
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
source constraints/func.sdc

set report_dir $build_dir/reports
file mkdir $report_dir

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

# Nets that the detailed router took off their guides can break the antenna
# rule again. Diodes go in and the router runs again until the check is
# clean.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_thread_count $route_threads
for {set round 0} {$round < $finish_antenna_rounds && [check_antennas]} {incr round} {
  repair_antennas $antenna_master -ratio_margin $antenna_margin
  detailed_route -output_drc $report_dir/finish_drc.rpt -droute_end_iter $repair_route_end_iteration -verbose 1
}
check_antennas -report_file $report_dir/antenna_routed.txt

# Clock port stubs
source flow/pin_stubs.tcl
pin_stub clk
pin_stub hclk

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

report_corners routed
report_checks -path_delay max -group_path_count 10 -digits 3 > $report_dir/final_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $report_dir/final_hold.txt
report_clock_latency -include_internal_latency > $report_dir/final_latency.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
check_antennas -report_file $report_dir/final_antenna.txt
report_design_area
