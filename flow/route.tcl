# =============================================================================
# route.tcl                 detailed route
# =============================================================================

source flow/settings.tcl
open_corners 9_groute
kit_rc
set ::clock_tree_built 1
source constraints/func.sdc

set report_dir $build_dir/reports
file mkdir $report_dir

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_clock_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The global-route guides are stored in the database.

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

set_thread_count $route_threads
detailed_route -output_drc $report_dir/route_drc.rpt \
  -droute_end_iter $route_end_iteration \
  -verbose 1

check_antennas -report_file $report_dir/antenna.txt

save_stage 9_route
