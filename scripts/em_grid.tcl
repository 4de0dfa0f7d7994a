# =============================================================================
# em_grid.tcl               supply grid electromigration at 1.25 times peak
# =============================================================================

source flow/settings.tcl
source scripts/grid_common.tcl
set odb_file      [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/final.odb"}]
set power_file    [expr {[info exists ::env(POWER)] ? $::env(POWER) : "build/own/power/peak.tsv"}]
set out_dir       [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/own/em"}]
set power_scale   [expr {[info exists ::env(SCALE)] ? $::env(SCALE) : 1.25}]

foreach file [list $odb_file $power_file $tech_lef] {
  if {![file exists $file]} {
    puts "EM GRID FAIL: $file is missing"
    exit 1
  }
}
file mkdir $out_dir
read_grid_db $odb_file
read_grid_lef
set block [ord::get_db_block]
puts [format "limit %.0f%% of DCCURRENTDENSITY at %.2f times peak current" [expr {100 * $em_fraction}] $power_scale]

drop_unconnected $out_dir

# -----------------------------------------------------------------------------
# Peak power
# -----------------------------------------------------------------------------

set result [read_powers $power_file]
set peak_w [dict get $result power_w]
puts "activity [dict get $result activity], parasitics [dict get $result parasitics]"
puts [format "peak power %.2f mW, %.1f mA at %.2f V, analysed at %.1f mA" [expr {1e3 * $peak_w}] \
  [expr {1e3 * $peak_w / $supply_v}] $supply_v [expr {1e3 * $power_scale * $peak_w / $supply_v}]]
kit_resistance
apply_powers [dict get $result powers] $power_scale

# -----------------------------------------------------------------------------
# Grid shapes by layer
# -----------------------------------------------------------------------------

# Each supply shape is filed in 20 um buckets, so that a segment of the
# solver finds the strap or via array that it belongs to.
set bucket [dbu 20.0]

proc file_shape {key box index} {
  global bucket shapes_at
  for {set ix [expr {[$box xMin] / $bucket}]} {$ix <= [$box xMax] / $bucket} {incr ix} {
    for {set iy [expr {[$box yMin] / $bucket}]} {$iy <= [$box yMax] / $bucket} {incr iy} {
      lappend shapes_at($key,$ix,$iy) $index
    }
  }
}

proc find_shape {key x y {margin 0}} {
  global bucket shapes_at shape
  set ix [expr {$x / $bucket}]
  set iy [expr {$y / $bucket}]
  if {![info exists shapes_at($key,$ix,$iy)]} { return -1 }
  set found -1
  foreach index $shapes_at($key,$ix,$iy) {
    lassign $shape($index) layer x0 y0 x1 y1
    if {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin} {
      if {$found < 0 || [lindex $shape($index) 5] > [lindex $shape($found) 5]} { set found $index }
    }
  }
  return $found
}

# Shapes of one net, with the drawn metal area of each layer
proc read_shapes {net_name} {
  global block shape shapes_at metal_area
  array unset shape
  array unset shapes_at
  set index 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        set cuts 0
        set cut_layer ""
        foreach cut [$via getBoxes] {
          set layer [$cut getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
            incr cuts
            set cut_layer [$layer getName]
          }
        }
        set key "via,[[$via getBottomLayer] getName]"
        set shape($index) [list $cut_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $cuts 0]
      } else {
        set key [[$box getTechLayer] getName]
        set width [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
        set shape($index) [list $key [$box xMin] [$box yMin] [$box xMax] [$box yMax] $width]
        set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
        set metal_area($net_name,$key) [expr {([info exists metal_area($net_name,$key)] ? $metal_area($net_name,$key) : 0.0) + $area}]
      }
      file_shape $key $box $index
      incr index
    }
  }
  return $index
}

# -----------------------------------------------------------------------------
# Currents against the limits
# -----------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $supply_v
set_pdnsim_net_voltage -net VSS -voltage 0.0
set micron [$block getDbUnitsPerMicron]
set tap_rows {}
foreach net_name {VDD VSS} {
  set currents $out_dir/currents_$net_name.csv
  file delete $currents
  if {[catch {analyze_power_grid -net $net_name -enable_em -em_outfile $currents} message] || ![file exists $currents]} {
    fail "$net_name: the grid analysis gave no currents ($message)"
    continue
  }
  puts "$net_name: [read_shapes $net_name] grid shapes"

  # Tap pads of the net
  set pads {}
  foreach pin [[$block findBTerm $net_name] getBPins] {
    foreach box [$pin getBoxes] {
      lappend pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set tap_ma [lrepeat [llength $pads] 0.0]

  # A via array is split over several solver resistors, so each resistor is
  # given its share of the array's cuts.
  set handle [open $currents]
  gets $handle
  set segments {}
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 amperes
    set x0 [expr {round($x0 * $micron)}]
    set y0 [expr {round($y0 * $micron)}]
    set x1 [expr {round($x1 * $micron)}]
    set y1 [expr {round($y1 * $micron)}]
    if {$layer0 eq $layer1} {
      set index [find_shape $layer0 [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    } else {
      set index [find_shape "via,$layer0" $x0 $y0]
      if {$index < 0} { set index [find_shape "via,$layer0" $x1 $y1] }
      if {$index < 0} { set index [find_shape "via,$layer0" $x0 $y0 [dbu 1.0]] }
      if {$index >= 0} { lset shape($index) 6 [expr {[lindex $shape($index) 6] + 1}] }
    }
    lappend segments [list $index $amperes $layer0 $x0 $y0 $layer1]

    # A tap's current leaves its pad through the resistors that have one
    # node on the pad's TopMetal1 and the other off it.
    if {$layer0 eq "TopMetal1" || $layer1 eq "TopMetal1"} {
      set pad_index 0
      foreach pad $pads {
        lassign $pad px0 py0 px1 py1
        set in0 [expr {$layer0 eq "TopMetal1" && $x0 >= $px0 && $x0 <= $px1 && $y0 >= $py0 && $y0 <= $py1}]
        set in1 [expr {$layer1 eq "TopMetal1" && $x1 >= $px0 && $x1 <= $px1 && $y1 >= $py0 && $y1 <= $py1}]
        if {$in0 != $in1} { lset tap_ma $pad_index [expr {[lindex $tap_ma $pad_index] + 1e3 * abs($amperes)}] }
        incr pad_index
      }
    }
  }
  close $handle

  # Current of each tap against the DC limit of the TopVia1 cuts under its
  # pad. Together the taps must carry the whole load.
  set pad_index 0
  set tap_total 0.0
  foreach pad $pads {
    lassign $pad px0 py0 px1 py1
    set cuts 0
    set seen {}
    foreach ix [list [expr {$px0 / $bucket}] [expr {$px1 / $bucket}]] {
      foreach iy [list [expr {$py0 / $bucket}] [expr {$py1 / $bucket}]] {
        if {![info exists shapes_at(via,Metal5,$ix,$iy)]} continue
        foreach index $shapes_at(via,Metal5,$ix,$iy) {
          lassign $shape($index) layer vx0 vy0 vx1 vy1 array_cuts
          if {$index in $seen || $vx0 < $px0 || $vx1 > $px1 || $vy0 < $py0 || $vy1 > $py1} continue
          lappend seen $index
          incr cuts $array_cuts
        }
      }
    }
    set milliamperes [lindex $tap_ma $pad_index]
    set tap_total [expr {$tap_total + $milliamperes}]
    set use [expr {$cuts ? 100 * $milliamperes / ($dc_limit(TopVia1) * $cuts) : 999.9}]
    lappend tap_rows [format "%-4s %9.2f %9.2f %9.2f %5d %7.1f" $net_name [um [expr {($px0 + $px1) / 2}]] [um [expr {($py0 + $py1) / 2}]] \
      $milliamperes $cuts $use]
    if {$use >= 100 * $em_fraction} { fail [format "%s: tap at (%.2f, %.2f) carries %.1f mA, %.1f%% of its %d cuts' limit" \
      $net_name [um [expr {($px0 + $px1) / 2}]] [um [expr {($py0 + $py1) / 2}]] $milliamperes $use $cuts] }
    incr pad_index
  }
  set load_ma [expr {1e3 * $power_scale * $peak_w / $supply_v}]
  puts [format "%s: taps carry %.1f mA of the %.1f mA load" $net_name $tap_total $load_ma]
  if {abs($tap_total - $load_ma) > 0.02 * $load_ma} {
    fail [format "%s: the taps carry %.1f mA, not the load's %.1f mA" $net_name $tap_total $load_ma]
  }

  array unset worst
  array unset count
  array unset over
  array unset unmatched
  set rows {}
  foreach segment $segments {
    lassign $segment index amperes layer0 x0 y0 layer1
    if {$index < 0} {
      incr unmatched([expr {$layer0 eq $layer1 ? $layer0 : "$layer0-$layer1"}])
      continue
    }
    lassign $shape($index) layer sx0 sy0 sx1 sy1 size resistors
    if {$layer0 eq $layer1} {
      set limit_ma [expr {$dc_limit($layer) * $size / double($micron)}]
    } else {
      set limit_ma [expr {$dc_limit($layer) * double($size) / $resistors}]
    }
    set ratio [expr {1e3 * abs($amperes) / $limit_ma}]
    incr count($layer)
    if {![info exists worst($layer)] || $ratio > [lindex $worst($layer) 0]} {
      set worst($layer) [list $ratio [expr {1e3 * abs($amperes)}] $limit_ma [um $x0] [um $y0]]
    }
    if {$ratio >= $em_fraction} {
      incr over($layer)
      lappend rows [format "%-10s %10.4f %10.4f %7.1f %10.2f %10.2f" $layer [expr {1e3 * abs($amperes)}] $limit_ma [expr {100 * $ratio}] [um $x0] [um $y0]]
    }
  }

  set report $out_dir/em_$net_name.rpt
  set handle [open $report w]
  puts $handle "EM of $net_name at [format %.2f $power_scale] times peak power from [dict get $result activity]"
  puts $handle [format "%-10s %8s %10s %10s %7s %10s %10s %6s" layer segments "worst mA" "limit mA" "use %" "x (um)" "y (um)" over]
  puts [format "%-4s %-10s %8s %10s %10s %7s %10s %10s %6s" net layer segments "worst mA" "limit mA" "use %" "x (um)" "y (um)" over]
  foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1} {
    if {![info exists count($layer)]} continue
    lassign $worst($layer) ratio milliamperes limit_ma x y
    set over_count [expr {[info exists over($layer)] ? $over($layer) : 0}]
    set line [format "%-10s %8d %10.4f %10.4f %7.1f %10.2f %10.2f %6d" $layer $count($layer) $milliamperes $limit_ma [expr {100 * $ratio}] $x $y $over_count]
    puts $handle $line
    puts "$net_name  $line"
    if {$over_count} { fail "$net_name: $over_count $layer segments at or above [expr {round(100 * $em_fraction)}]% of the limit" }
  }
  puts $handle "\nSegments at or above the derated limit"
  foreach row [lrange [lsort -decreasing -real -index 3 $rows] 0 199] { puts $handle $row }
  close $handle
  foreach {layer total} [array get unmatched] {
    puts "$net_name: $total $layer segments lie in cell or macro pins, outside the grid"
  }
  puts "$net_name: report $report"
  if {[llength $segments] == 0 || [array size count] == 0} { fail "$net_name: no grid segment was read" }
}

# -----------------------------------------------------------------------------
# Taps and grid metal
# -----------------------------------------------------------------------------

set handle [open $out_dir/taps.rpt w]
puts $handle "Tap currents at [format %.2f $power_scale] times peak power, against the DC limit of the TopVia1 cuts under each pad"
puts $handle [format "%-4s %9s %9s %9s %5s %7s" net "x (um)" "y (um)" mA cuts "use %"]
puts [format "%-4s %9s %9s %9s %5s %7s" net "x (um)" "y (um)" mA cuts "use %"]
foreach row $tap_rows {
  puts $handle $row
  puts $row
}
close $handle

set handle [open $out_dir/grid_area.rpt w]
puts $handle [format "%-10s %12s %12s" layer "VDD um2" "VSS um2"]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set line [format "%-10s %12.0f %12.0f" $layer \
    [expr {[info exists metal_area(VDD,$layer)] ? $metal_area(VDD,$layer) : 0.0}] \
    [expr {[info exists metal_area(VSS,$layer)] ? $metal_area(VSS,$layer) : 0.0}]]
  puts $handle $line
  puts "grid area $line"
}
close $handle

write_failures $out_dir
if {$failures} {
  puts "EM GRID FAIL: $failures checks failed"
  exit 1
}
puts "EM GRID PASS: every grid segment and via of VDD and VSS below [expr {round(100 * $em_fraction)}]% of its DC limit"
