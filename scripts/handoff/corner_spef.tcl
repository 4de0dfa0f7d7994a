# =============================================================================
# corner_spef.tcl           hand-off SPEF of one corner
# =============================================================================

# The kit's extraction rules are nominal. Each corner's SPEF is the final
# extraction with its capacitance unit scaled as the flow and sign-off time
# that corner (slow with maximum RC, fast with minimum RC).
source flow/settings.tcl
set spef_file $::env(SPEF)
set corner    $::env(CORNER)
set out_file  $::env(OUT)
if {![file exists $spef_file]} {
  puts "HANDOFF FAIL: $spef_file is missing"
  exit 1
}
corner_spef $spef_file $corner $out_file
puts "written $out_file, capacitance at [corner_rc_scale $corner] times nominal"
