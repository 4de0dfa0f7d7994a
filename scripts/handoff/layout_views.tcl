# =============================================================================
# layout_views.tcl          raw LEF abstract, port facts and netlist
# =============================================================================

source flow/settings.tcl
set odb_file $::env(ODB)
set out_dir  $::env(OUT_DIR)

if {![file exists $odb_file]} {
  puts "HANDOFF FAIL: $odb_file is missing"
  exit 1
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $odb_file
set block [ord::get_db_block]

write_abstract_lef $out_dir/granby_dve_raw.lef
puts "written $out_dir/granby_dve_raw.lef"

# The parasitics name the antenna diodes, so the netlist for timing keeps
# them. Only the fill cells are left out.
write_verilog -remove_cells $fill_masters $out_dir/granby_dve.v
puts "written $out_dir/granby_dve.v"

# -----------------------------------------------------------------------------
# Outline, taps and port connections
# -----------------------------------------------------------------------------

# The LEF fix-up reads these as JSON: the outline, the tap pads that the
# grid stage drew, and the cell pins behind each signal port for its
# antenna areas.
proc quoted {text} { return "\"[string map {\\ \\\\ \" \\\"} $text]\"" }

set die [$block getDieArea]
lassign [notch_corner] notch_x notch_y
set taps {}
foreach {net edge x y} [tap_points] {
  lappend taps [format {{"net": "%s", "edge": "%s", "x": %.3f, "y": %.3f}} $net $edge $x $y]
}
set ports {}
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins {}
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    lappend pins [format {[%s, %s, %s]} [quoted [[$mterm getMaster] getName]] [quoted [$mterm getName]] [quoted [$mterm getIoType]]]
  }
  lappend ports [format {%s: [%s]} [quoted [$term getName]] [join $pins ", "]]
}

set handle [open $out_dir/granby_dve_abstract.json w]
puts $handle "\{"
puts $handle [format {  "die": [%.3f, %.3f, %.3f, %.3f],} [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
puts $handle [format {  "notch": [%.3f, %.3f],} [um $notch_x] [um $notch_y]]
puts $handle "  \"taps\": \[\n    [join $taps ",\n    "]\n  \],"
puts $handle "  \"ports\": \{\n    [join $ports ",\n    "]\n  \}"
puts $handle "\}"
close $handle
puts "written $out_dir/granby_dve_abstract.json with [llength $ports] signal ports"
