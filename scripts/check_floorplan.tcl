# =============================================================================
# check_floorplan.tcl       placed floorplan against the flow settings
# =============================================================================

source flow/settings.tcl
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/7_place.odb"}]
read_kit
read_db $odb_file

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc pass {message} {
  puts "pass $message"
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

set die  [$block getDieArea]
set core [$block getCoreArea]
lassign [notch_corner] notch_x notch_y
set notch [list $notch_x $notch_y [$die xMax] [$die yMax]]
puts [format "notch from %.2f %.2f" [um $notch_x] [um $notch_y]]

# -----------------------------------------------------------------------------
# Utilization of the L
# -----------------------------------------------------------------------------

# OpenROAD divides by the bounding box, so the L core is measured here: the
# core box less the part of it inside the notch.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set notch_core [expr {[um [expr {[$core xMax] - $notch_x}]] * [um [expr {[$core yMax] - $notch_y}]]}]
set l_area [expr {$core_area - $notch_core}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / $l_area}]

# The band reaches 8 points above the target: the epoch flip-flops that a
# hit rate of one pixel per clock needs (change 8 after freeze) place the
# frozen L at 59.5% (trial F21), and the 512 more of the 32-pixel epochs
# that the line rate needs (change 9) at 60.2% (trial F35).
set utilization_growth 0.08
puts [format "L core area       %12.0f um2" $l_area]
puts [format "cell area         %12.0f um2" $cell_area]
puts [format "macro area        %12.0f um2" $macro_area]
puts [format "utilization of L  %12.1f %%  (target %.0f%%, band %.0f%% to %.0f%%)" \
  [expr {100 * $utilization}] [expr {100 * $target_utilization}] \
  [expr {100 * ($target_utilization - $utilization_tolerance)}] [expr {100 * ($target_utilization + $utilization_growth)}]]
if {$utilization < $target_utilization - $utilization_tolerance || $utilization > $target_utilization + $utilization_growth} {
  fail [format "utilization of the L %.1f%% is outside the target band" [expr {100 * $utilization}]]
} else {
  pass "utilization of the L"
}

# -----------------------------------------------------------------------------
# Notch
# -----------------------------------------------------------------------------

set inside {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] {*}$notch]} { lappend inside [$inst getName] }
}
if {[llength $inside]} { fail "[llength $inside] instances in the notch: [lrange $inside 0 4]" } else { pass "no instance in the notch" }

set inside {}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] {*}$notch]} { lappend inside [$row getName] }
}
if {[llength $inside]} { fail "[llength $inside] rows in the notch" } else { pass "no row in the notch" }

set inside {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[overlaps $box {*}$notch]} { lappend inside [$term getName] }
    }
  }
}
if {[llength $inside]} { fail "pins in the notch: [lrange $inside 0 4]" } else { pass "no pin in the notch" }

set inside 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[overlaps $shape {*}$notch]} { incr inside }
    }
  }
  # Routed wires are read shape by shape: getBBox gives no box in Tcl.
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        if {[overlaps [$shape cget -shape] {*}$notch]} { incr inside }
      }
    }
  }
}
if {$inside} { fail "$inside wire or grid shapes in the notch" } else { pass "no wire or grid shape in the notch" }

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

set hard_notch 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $notch_x && [$box yMin] <= $notch_y &&
      [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} { set hard_notch 1 }
}
if {$hard_notch} { pass "hard placement blockage over the notch" } else { fail "no hard placement blockage over the notch" }

set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $notch_x && [$box yMin] <= $notch_y && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
    lappend covered [[$box getTechLayer] getName]
  }
}
set missing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $covered} { lappend missing [$layer getName] }
}
if {[llength $missing]} { fail "notch lacks routing obstructions on $missing" } else { pass "routing obstructions over the notch on every layer" }

set halo [dbu $macro_halo]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set held 0
  foreach blockage [$block getBlockages] {
    set keep [$blockage getBBox]
    if {[$keep xMin] <= $x0 && [$keep yMin] <= $y0 && [$keep xMax] >= $x1 && [$keep yMax] >= $y1} { set held 1 }
  }
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] [expr {$x0 + 1}] [expr {$y0 + 1}] [expr {$x1 - 1}] [expr {$y1 - 1}]]} { set held 0 }
  }
  if {!$held} { fail "macro [$inst getName] lacks its halo keep-out" }
}
pass "halo keep-outs checked on [llength $macros] macros"

# -----------------------------------------------------------------------------
# Macros: legality, pairing and orientation
# -----------------------------------------------------------------------------

if {[llength $macros] != 14} { fail "[llength $macros] macros, 14 expected" }
set grid [$tech getManufacturingGrid]
set roles {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { fail "[$inst getName] is not fixed" }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "[$inst getName] is off the manufacturing grid" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] is outside the core"
  }
  if {[overlaps $box {*}$notch]} { fail "[$inst getName] is in the notch" }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [[$other getBBox] xMin] [[$other getBBox] yMin] [[$other getBBox] xMax] [[$other getBBox] yMax]]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
  set name [$inst getName]
  if {[regexp {u_tag([0-3])\M} $name -> bank]} { dict set roles tag$bank $inst }
  if {[regexp {u_data([0-3])_([01])\M} $name -> bank way]} { dict set roles data${bank}_$way $inst }
  if {[regexp {u_store_(lo|hi)\M} $name -> half]} { dict set roles store_$half $inst }
}

# The centre of the signal pins shows which edge faces the channel.
proc pin_edge {inst} {
  set transform [$inst getTransform]
  set sum 0
  set count 0
  foreach term [[$inst getMaster] getMTerms] {
    if {[$term getSigType] ne "SIGNAL"} continue
    set box [$term getBBox]
    set point [odb::Point]
    $point setX [expr {([$box xMin] + [$box xMax]) / 2}]
    $point setY [expr {([$box yMin] + [$box yMax]) / 2}]
    $transform apply $point
    incr sum [$point getY]
    incr count
  }
  return [expr {$sum / $count}]
}

set pairs {tag0 tag1 UL tag2 tag3 UL store_lo store_hi LL data0_0 data0_1 LL data1_0 data1_1 LL data2_0 data2_1 LR data3_0 data3_1 LR}
foreach {lower upper quarter} $pairs {
  if {![dict exists $roles $lower] || ![dict exists $roles $upper]} { fail "pair $lower $upper not found"; continue }
  set low [dict get $roles $lower]
  set high [dict get $roles $upper]
  set low_box [$low getBBox]
  set high_box [$high getBBox]
  set channel [um [expr {[$high_box yMin] - [$low_box yMax]}]]
  set pins_low [pin_edge $low]
  set pins_high [pin_edge $high]
  set facing [expr {abs($pins_low - [$low_box yMax]) < [dbu 1] && abs($pins_high - [$high_box yMin]) < [dbu 1]}]
  set ok [expr {[$low_box xMin] == [$high_box xMin] && abs($channel - $macro_channel) < 2 * $row_height && $facing}]
  switch $quarter {
    UL { set in_place [expr {[$low_box yMin] >= $notch_y && [$low_box xMax] <= $notch_x}] }
    LL { set in_place [expr {[$high_box yMax] <= $notch_y && [$low_box xMax] <= $notch_x}] }
    LR { set in_place [expr {[$high_box yMax] <= $notch_y && [$low_box xMin] >= $notch_x}] }
  }
  set line [format "pair %-8s %-8s %s %s/%s channel %.2f um, pins %s" $lower $upper $quarter \
    [$low getOrient] [$high getOrient] $channel [expr {$facing ? "face the channel" : "do not face the channel"}]]
  if {$ok && $in_place} { pass $line } else { fail $line }
}

# -----------------------------------------------------------------------------
# Registers at the macro pins
# -----------------------------------------------------------------------------

# Every macro input comes from a register, a tie cell or the inverse of
# scan_en, and every macro output goes to registers only, through buffers
# at most, and each such register lies within pin_register_distance of its
# pin.
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}
}

proc register_ends {net direction} {
  set ends {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {$direction eq "driver" && ![$iterm isOutputSignal]} continue
    if {$direction eq "load" && ![$iterm isInputSignal]} continue
    if {[string match sg13g2_antenna* [$master getName]]} continue
    if {[is_buffer $inst]} {
      set next [[$inst findITerm [expr {$direction eq "driver" ? "A" : "X"}]] getNet]
      foreach end [register_ends $next $direction] { lappend ends $end }
    } else {
      lappend ends $inst
    }
  }
  return $ends
}

# The memory enables are the inverse of scan_en, which is static in
# function mode and keeps the arrays still while the chains shift.
proc from_scan_enable {inst} {
  if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} { return 0 }
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] { if {[$term getName] eq "scan_en"} { return 1 } }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} { set next [[[$iterm getInst] findITerm A] getNet] }
    }
    set net $next
  }
  return 0
}

set unregistered {}
set distant {}
set pin_count 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set direction [expr {[$iterm getIoType] eq "INPUT" ? "driver" : "load"}]
    incr pin_count
    foreach end [register_ends $net $direction] {
      set master [$end getMaster]
      set name [$master getName]
      if {$direction eq "driver" && ([string match sg13g2_tie* $name] || [from_scan_enable $end])} continue
      if {![$master isSequential] || [string match sg13g2_slgcp* $name]} {
        lappend unregistered "[$inst getName]/[[$iterm getMTerm] getName] ([$end getName])"
        continue
      }
      lassign [$end getLocation] x y
      if {[um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]] > $pin_register_distance} {
        lappend distant "[$inst getName]/[[$iterm getMTerm] getName] ([$end getName])"
      }
    }
  }
}
puts "macro signal pins checked: $pin_count"
if {[llength $unregistered]} {
  fail "[llength $unregistered] macro pins with logic between pin and register: [lrange $unregistered 0 3]"
} else {
  pass "every macro pin meets a register or a tie cell"
}
if {[llength $distant]} {
  fail [format "%d macro pins with a register over %.0f um away: %s" [llength $distant] $pin_register_distance [lrange $distant 0 3]]
} else {
  pass "every macro pin register beside its pin"
}

# -----------------------------------------------------------------------------
# Pin sides and layers
# -----------------------------------------------------------------------------

set sides {
  left       {clk rst_n hclk hresetn test_mode scan_en scan_in* rin_* h*}
  notch_v    {fill_req_*}
  notch_h    {fill_rsp_*}
  bottom     {pix_* scan_out*}
}
set misplaced {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns { if {$side eq "" && [string match $pattern $name]} { set side $edge } }
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      switch $side {
        left    { set ok [expr {[$box xMin] == [$die xMin]}] }
        notch_v { set ok [expr {[$box xMax] == $notch_x && [$box yMin] >= $notch_y}] }
        notch_h { set ok [expr {[$box yMax] == $notch_y && [$box xMin] >= $notch_x}] }
        bottom  { set ok [expr {[$box yMin] == [$die yMin]}] }
        default { set ok 0 }
      }
      if {$layer ni [list $pin_layer_horizontal $pin_layer_vertical]} { set ok 0 }
      if {!$ok} { lappend misplaced "$name ($side, $layer)" }
    }
  }
}
if {[llength $misplaced]} { fail "[llength $misplaced] pins off their edge or layer: [lrange $misplaced 0 5]" } else { pass "pin sides and layers" }

set clk_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set clk_y [expr {([$clk_box yMin] + [$clk_box yMax]) / 2}]
if {abs($clk_y - $notch_y) > [dbu $row_height]} { fail "clk root is not at the junction height" } else { pass "clk root at the junction height" }

# -----------------------------------------------------------------------------
# Routing layers and supplies
# -----------------------------------------------------------------------------

set top_signal [[$tech findLayer Metal5] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_signal} { incr high_wires }
    }
  }
}
if {$high_wires} { fail "$high_wires signal shapes above Metal5" } else { pass "no signal shape above Metal5" }

set grid_layers {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { fail "supply net $name missing"; continue }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} { dict incr grid_layers [[$shape getTechLayer] getName] }
    }
  }
}
puts "grid layers: $grid_layers"
set stray [lsearch -all -inline -not -regexp [dict keys $grid_layers] {^(Metal1|Metal5|TopMetal1)$}]
if {[llength $stray] || ![dict exists $grid_layers Metal5] || ![dict exists $grid_layers TopMetal1]} {
  fail "grid layers are [dict keys $grid_layers], expected Metal1 rails, Metal5 and TopMetal1"
} else {
  pass "grid on Metal1 rails, Metal5 and TopMetal1"
}

set loose {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
}
if {[llength $loose]} { fail "[llength $loose] unconnected supply pins: [lrange $loose 0 4]" } else { pass "every supply pin connected" }

foreach name {VDD VSS} {
  set term [$block findBTerm $name]
  set count [expr {$term eq "NULL" ? 0 : [llength [$term getBPins]]}]
  if {$count != 6} { fail "$name has $count tap pads, 6 expected" } else { pass "$name has 6 tap pads" }
}

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

set scan 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  switch -glob [$master getName] {
    sg13g2_sdf*   { incr scan }
    sg13g2_slgcp* {}
    default       { lappend plain [$inst getName] }
  }
}
puts "scan flops $scan, plain flops [llength $plain]"
if {[llength $plain] || !$scan} { fail "[llength $plain] flops are not scan flops: [lrange $plain 0 4]" } else { pass "every flop is a scan flop" }

if {$failures} {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
