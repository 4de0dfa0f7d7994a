# =============================================================================
# timing_model.tcl          Liberty model of the block at one corner
# =============================================================================

source flow/settings.tcl
set corner    $::env(CORNER)
set odb_file  $::env(ODB)
set spef_file $::env(SPEF)
set sdc_file  $::env(SDC)
set lib_file  $::env(OUT)
set thread_count $::env(THREADS)

foreach file [list $odb_file $spef_file $sdc_file] {
  if {![file exists $file]} {
    puts "HANDOFF FAIL: $file is missing"
    exit 1
  }
}

# Only this corner is loaded. With both, the model generator gave the fast
# model the slow corner's clock-to-output.
open_corners $odb_file [list $corner]
read_spef -corner $corner $spef_file
read_sdc $sdc_file
report_corners model

write_timing_model -scene $corner -library_name granby_dve_$corner -cell_name granby_dve $lib_file

# -----------------------------------------------------------------------------
# Supply pins
# -----------------------------------------------------------------------------

# The generator writes VDD and VSS as plain inputs. The kit's Liberty has no
# supply pins and the netlist none either, so they are taken out.
set handle [open $lib_file]
set text [read $handle]
close $handle
foreach term [[ord::get_db_block] getBTerms] {
  if {[[$term getNet] getSigType] ni {POWER GROUND}} continue
  set name [$term getName]
  set pattern [format {    pin\("%s"\) \{\n      direction : input;\n      capacitance : [0-9.]+;\n    \}\n} $name]
  if {![regsub $pattern $text "" text]} {
    puts "HANDOFF FAIL: supply pin $name is not a plain input without arcs in $lib_file"
    exit 1
  }
}
set handle [open $lib_file w]
puts -nonewline $handle $text
close $handle
puts "written $lib_file"
