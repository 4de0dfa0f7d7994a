# =============================================================================
# read_liberty.tcl          arc roles of a timing model as OpenSTA reads it
# =============================================================================

set corner $::env(CORNER)
read_liberty $::env(LIB)
set cell [get_lib_cells granby_dve_$corner/granby_dve]
if {$cell eq ""} {
  puts "LIBERTY FAIL: no cell granby_dve in $::env(LIB)"
  exit 1
}
set roles {}
foreach arc_set [$cell timing_arc_sets] {
  dict incr roles [$arc_set role]
}
puts "arcs $corner $roles"
