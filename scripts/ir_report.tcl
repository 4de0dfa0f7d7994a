# =============================================================================
# ir_report.tcl             static drop at peak and sustained load
# =============================================================================

source flow/settings.tcl
source scripts/grid_common.tcl
set odb_file    [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/final.odb"}]
set out_dir     [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/own/ir"}]
set config_file [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : "signoff/granby_dve.toml"}]
set limits_file signoff/granby_dve.limits.toml
set power(peak)      [expr {[info exists ::env(PEAK_POWER)] ? $::env(PEAK_POWER) : "build/own/power/peak.tsv"}]
set power(sustained) [expr {[info exists ::env(SUSTAINED_POWER)] ? $::env(SUSTAINED_POWER) : "build/own/power/sustained.tsv"}]

# The specification's limit is 2% at 1.25 times peak power, which the limits
# file states as 1.6% at peak. SCALE multiplies the load further, for the
# bad-input test.
set margin      1.25
set power_scale [expr {$margin * ([info exists ::env(SCALE)] ? $::env(SCALE) : 1.0)}]

foreach file [list $odb_file $power(peak) $power(sustained) $config_file $limits_file $tech_lef] {
  if {![file exists $file]} {
    puts "IR REPORT FAIL: $file is missing"
    exit 1
  }
}

set handle [open $limits_file]
set limits [read $handle]
close $handle
if {![regexp {\n\s*ir_drop_pct\s*=\s*([0-9.]+)} $limits -> peak_limit_pct]} {
  puts "IR REPORT FAIL: $limits_file names no ir_drop_pct"
  exit 1
}
set limit_pct [expr {$margin * $peak_limit_pct}]
puts [format "limit %.2f%% of %.2f V at %.2f times peak power (%.2f%% at peak, %s)" \
  $limit_pct $supply_v $margin $peak_limit_pct $limits_file]

file mkdir $out_dir
read_grid_db $odb_file
read_grid_lef
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Sources against the tap pads
# -----------------------------------------------------------------------------

# The solver feeds each net at its block pins, which are the tap pads. The
# sign-off configuration names the same points, and both must agree.
set sources [exec python3 -c {
import sys, tomllib
power = tomllib.load(open(sys.argv[1], "rb")).get("power", {})
for net, points in power.get("sources", {}).items():
    for layer, x, y in points:
        print(net, layer, x, y)
} $config_file]
set matched 0
foreach {net_name layer x y} $sources {
  set found 0
  set term [$block findBTerm $net_name]
  if {$term ne "NULL"} {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer &&
            [dbu $x] >= [$box xMin] && [dbu $x] <= [$box xMax] && [dbu $y] >= [$box yMin] && [dbu $y] <= [$box yMax]} {
          set found 1
        }
      }
    }
  }
  if {$found} { incr matched } else { fail "source $net_name $layer $x $y of $config_file lies on no pad of $net_name" }
}
set pads 0
foreach net_name {VDD VSS} { incr pads [llength [[$block findBTerm $net_name] getBPins]] }
puts "$matched of [expr {[llength $sources] / 4}] configured sources lie on the $pads tap pads"
if {$matched == 0 || $matched != $pads} { fail "the configured sources and the tap pads differ" }

drop_unconnected $out_dir

# -----------------------------------------------------------------------------
# Loads
# -----------------------------------------------------------------------------

foreach load {peak sustained} {
  set result($load) [read_powers $power($load)]
  set load_w($load) [dict get $result($load) power_w]
  set annotated($load) [expr {100.0 * [dict get $result($load) annotated] / [dict get $result($load) pins]}]
  puts [format "%-9s power %.2f mW, %.1f%% of pins annotated from %s" $load [expr {1e3 * $load_w($load)}] \
    $annotated($load) [dict get $result($load) activity]]
}
kit_resistance

# -----------------------------------------------------------------------------
# Drop at each load
# -----------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $supply_v
set_pdnsim_net_voltage -net VSS -voltage 0.0

set rows {}
foreach load {peak sustained} {
  apply_powers [dict get $result($load) powers] $power_scale
  foreach net_name {VDD VSS} {
    set voltages $out_dir/${load}_$net_name.csv
    file delete $voltages
    if {[catch {analyze_power_grid -net $net_name -voltage_file $voltages} message] || ![file exists $voltages]} {
      fail "$load $net_name: the grid analysis gave no voltages ($message)"
      continue
    }
    set worst_mv -1.0
    set sum_mv 0.0
    set count 0
    set handle [open $voltages]
    gets $handle
    while {[gets $handle line] >= 0} {
      lassign [split $line ,] inst terminal layer x y volts
      set drop_mv [expr {1e3 * ($net_name eq "VDD" ? $supply_v - $volts : $volts)}]
      set sum_mv [expr {$sum_mv + $drop_mv}]
      incr count
      if {$drop_mv > $worst_mv} { set worst [list $drop_mv $inst $x $y] ; set worst_mv $drop_mv }
    }
    close $handle
    if {$worst_mv < 0.0} {
      fail "$load $net_name: $voltages holds no instance"
      continue
    }
    lassign $worst drop_mv inst x y
    set drop_pct [expr {100.0 * $drop_mv / 1e3 / $supply_v}]
    set master [[[$block findInst $inst] getMaster] getName]
    lappend rows [format "%-9s %-4s %9.2f %8.2f %8.2f %8.2f %10.2f %10.2f  %s %s" $load $net_name \
      [expr {1e3 * $power_scale * $load_w($load)}] $drop_mv $drop_pct [expr {$sum_mv / $count}] $x $y $inst $master]
    if {$drop_pct > $limit_pct} { fail [format "%s %s: worst drop %.2f%% over %.2f%%" $load $net_name $drop_pct $limit_pct] }
  }
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

# The peak window must draw at least the run's average, or it is not the
# peak and every figure at peak power is too low.
if {[info exists load_w(peak)] && [info exists load_w(sustained)] && $load_w(sustained) > $load_w(peak)} {
  fail [format "the peak window draws %.2f mW, less than the whole run's %.2f mW" \
    [expr {1e3 * $load_w(peak)}] [expr {1e3 * $load_w(sustained)}]]
}

set header [format "%-9s %-4s %9s %8s %8s %8s %10s %10s  %s %s" load net "power mW" "drop mV" "drop %" "mean mV" "x (um)" "y (um)" "worst instance" master]
set handle [open $out_dir/ir_summary.rpt w]
puts $handle "Static drop of $odb_file at [format %.2f $power_scale] times the load, limit [format %.2f $limit_pct]% of $supply_v V"
foreach load {peak sustained} {
  puts $handle [format "%-9s %.2f mW (SRAM %.2f mW) from %s, %.1f%% of pins annotated, parasitics %s" $load \
    [expr {1e3 * $load_w($load)}] [expr {1e3 * [dict get $result($load) macro_w]}] [dict get $result($load) activity] \
    $annotated($load) [dict get $result($load) parasitics]]
}
puts $handle $header
puts $header
foreach row $rows {
  puts $handle $row
  puts $row
}
close $handle
puts "reports in $out_dir"

if {[llength $rows] != 4} { fail "only [llength $rows] of 4 drop figures were measured" }
write_failures $out_dir
if {$failures} {
  puts "IR REPORT FAIL: $failures checks failed"
  exit 1
}
puts "IR REPORT PASS: worst drop within [format %.2f $limit_pct]% on both nets at peak and sustained load"
