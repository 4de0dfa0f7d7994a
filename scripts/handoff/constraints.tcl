# =============================================================================
# constraints.tcl           resolved SDC of one mode for hand-off
# =============================================================================

source flow/settings.tcl
set mode      $::env(MODE)
set odb_file  $::env(ODB)
set out_dir   $::env(OUT_DIR)
set spef_file $::env(SPEF)
set thread_count $::env(THREADS)

foreach file [list $odb_file $spef_file constraints/$mode.sdc] {
  if {![file exists $file]} {
    puts "HANDOFF FAIL: $file is missing"
    exit 1
  }
}

# -----------------------------------------------------------------------------
# Layout and parasitics
# -----------------------------------------------------------------------------

# Both corners are loaded, so that the reference pin of each port budget is
# the register nearest the mean clock arrival at both, as in the flow.
open_corners $odb_file {slow fast}
read_corner_spefs $spef_file

# -----------------------------------------------------------------------------
# Mode constraints
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
source constraints/$mode.sdc
set sdc_file $out_dir/granby_dve_$mode.sdc
write_sdc -no_timestamp -digits 4 $sdc_file
puts "written $sdc_file"
report_corners $mode

# -----------------------------------------------------------------------------
# Constraints of the timing models
# -----------------------------------------------------------------------------

# The models are written without a driving cell on the clock ports, because
# the model generator counts that cell into every arc from the clock.
if {$mode eq "func"} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set handle [open $sdc_file]
  set lines [split [read $handle] "\n"]
  close $handle
  set kept {}
  set dropped 0
  foreach line $lines {
    if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $clock_ports} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  if {$dropped != [llength $clock_ports]} {
    puts "HANDOFF FAIL: $dropped clock port drivers found for the clock ports $clock_ports"
    exit 1
  }
  set model_file $out_dir/granby_dve_model.sdc
  set handle [open $model_file w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
  puts "written $model_file without the drivers of $clock_ports"
}
