# =============================================================================
# grid_power.tcl            instance power of one load for the grid
# =============================================================================

source flow/settings.tcl
set odb_file      [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/final.odb"}]
set activity_file $::env(ACTIVITY)
set out_file      $::env(OUT)

foreach file [list $odb_file $activity_file] {
  if {![file exists $file]} {
    puts "GRID POWER FAIL: $file is missing"
    exit 1
  }
}
set_thread_count 2
read_kit
read_db $odb_file

# -----------------------------------------------------------------------------
# Parasitics and activity
# -----------------------------------------------------------------------------

read_sdc constraints/func.sdc
kit_rc
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_corner_spefs $::env(SPEF)
  set parasitics "extracted, $::env(SPEF), capacitance at [corner_rc_scale [lindex [sta::scenes] 0]] times nominal"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
namespace eval ::so {}
source $activity_file

# -----------------------------------------------------------------------------
# Power of each instance
# -----------------------------------------------------------------------------

# A pin counts as annotated when the activity file set its activity, as
# against one that the timer propagated or took from its defaults.
set total 0.0
set macro_w 0.0
set pins 0
set annotated 0
set rows {}
foreach inst [[ord::get_db_block] getInsts] {
  set cell [sta::find_instance [$inst getName]]
  if {[$cell liberty_cell] eq "NULL"} continue
  set power [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
  set total [expr {$total + $power}]
  if {[[$inst getMaster] getName] eq $sram_master} { set macro_w [expr {$macro_w + $power}] }
  lappend rows "[$inst getName]\t$power"
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "user"} { incr annotated }
  }
}
if {$total <= 0.0 || $pins == 0} {
  puts "GRID POWER FAIL: the activity gives no power"
  exit 1
}

set handle [open $out_file w]
puts $handle [format "# power_w %.6e macro_w %.6e pins %d annotated %d" $total $macro_w $pins $annotated]
puts $handle "# odb $odb_file"
puts $handle "# activity $activity_file"
puts $handle "# parasitics $parasitics"
puts $handle [join $rows \n]
close $handle
puts [format "power %.2f mW (SRAM %.2f mW), %d of %d pins (%.1f%%) annotated from %s" [expr {1e3 * $total}] \
  [expr {1e3 * $macro_w}] $annotated $pins [expr {100.0 * $annotated / $pins}] $activity_file]
puts "GRID POWER: $out_file"
