# =============================================================================
# check_constraints.tcl     hand-off SDC read back with the netlist
# =============================================================================

source flow/settings.tcl
set mode         $::env(MODE)
set netlist      $::env(NETLIST)
set sdc_file     $::env(SDC)
set references   $::env(REFERENCES)
set thread_count $::env(THREADS)

foreach file [concat $netlist $sdc_file $::env(SPEF_SLOW) $::env(SPEF_FAST) $references] {
  if {![file exists $file]} {
    puts "CONSTRAINTS FAIL: $file is missing"
    exit 1
  }
}

# -----------------------------------------------------------------------------
# Netlist, parasitics and the written SDC
# -----------------------------------------------------------------------------

set_thread_count $thread_count
define_corners slow fast
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach corner {slow fast} {
  read_liberty -corner $corner $cell_lib($corner)
  read_liberty -corner $corner $sram_lib($corner)
}
read_verilog $netlist
link_design granby_dve
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
read_sdc $sdc_file
report_corners readback

# -----------------------------------------------------------------------------
# Against the reference sessions
# -----------------------------------------------------------------------------

# Each reference log holds the report_corners lines of a session that read
# the layout and sourced constraints/ in the same mode.
set failures 0
foreach reference $references {
  set handle [open $reference]
  set lines [regexp -all -inline -line {^\S+\s+(?:slow|fast) setup wns .*$} [read $handle]]
  close $handle
  set found 0
  foreach line $lines {
    if {![regexp {^(\S+)\s+(slow|fast) setup wns\s+(\S+) tns\s+(\S+) hold wns\s+(\S+)} $line -> label corner wns tns hold]} continue
    if {$label ni {routed func shift}} continue
    if {$label ne "routed" && $label ne $mode} continue
    incr found
    set scene [sta::find_scene $corner]
    set own_wns  [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set own_tns  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set own_hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set ok [expr {abs($own_wns - $wns) <= 0.002 && abs($own_hold - $hold) <= 0.002 &&
                  abs($own_tns - $tns) <= max(0.5, 0.005 * abs($tns))}]
    puts [format "constraints %-5s %-4s setup %8.3f (reference %8.3f) tns %10.2f (%10.2f) hold %8.3f (%8.3f) against %s %s" \
      $mode $corner $own_wns $wns $own_tns $tns $own_hold $hold [file tail $reference] [expr {$ok ? "PASS" : "FAIL"}]]
    if {!$ok} { incr failures }
  }
  if {$found != 2} {
    puts "CONSTRAINTS FAIL: $reference holds $found corner lines for $mode, not 2"
    incr failures
  }
}

if {$failures} {
  puts "CONSTRAINTS FAIL: $mode slack of the written SDC differs from the reference in $failures cases"
  exit 1
}
puts "CONSTRAINTS PASS: $mode slack of the written SDC with the netlist equals the reference"
