# =============================================================================
# check_abstract.tcl        LEF abstract read back against the layout
# =============================================================================

source flow/settings.tcl
set odb_file $::env(ODB)
set lef_file $::env(LEF)

foreach file [list $odb_file $lef_file] {
  if {![file exists $file]} {
    puts "ABSTRACT FAIL: $file is missing"
    exit 1
  }
}
read_db $odb_file
read_lef -library $lef_file
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster granby_dve]
if {$master eq "NULL"} {
  puts "ABSTRACT FAIL: no macro granby_dve in $lef_file"
  exit 1
}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc rect_text {x0 y0 x1 y1} {
  return [format "(%.3f %.3f %.3f %.3f)" [um $x0] [um $y0] [um $x1] [um $y1]]
}

# -----------------------------------------------------------------------------
# Size and class
# -----------------------------------------------------------------------------

set die [$block getDieArea]
set dx [$die xMin]
set dy [$die yMin]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fail [format "size %.3f x %.3f um, die %.3f x %.3f um" [um [$master getWidth]] [um [$master getHeight]] [um [$die dx]] [um [$die dy]]]
}
if {[$master getType] ne "BLOCK"} { fail "class [$master getType], not BLOCK" }
puts [format "abstract size %.2f x %.2f um, class %s" [um [$master getWidth]] [um [$master getHeight]] [$master getType]]

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Every port of the layout must be a pin of the abstract, with the same
# direction and the same shapes on the same layers.
proc shapes {boxes} {
  global dx dy
  set found {}
  foreach box $boxes {
    lappend found [list [[$box getTechLayer] getName] [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] \
      [expr {[$box xMax] - $dx}] [expr {[$box yMax] - $dy}]]
  }
  return [lsort $found]
}

set signal_pins 0
set supply_pins 0
foreach term [$block getBTerms] {
  set name [$term getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail "port $name is not a pin of the abstract"
    continue
  }
  if {[$mterm getIoType] ne [$term getIoType] || [$mterm getSigType] ne [$term getSigType]} {
    fail "pin $name is [$mterm getIoType] [$mterm getSigType], the port [$term getIoType] [$term getSigType]"
  }
  set layout {}
  foreach pin [$term getBPins] { set layout [concat $layout [$pin getBoxes]] }
  set abstract {}
  foreach pin [$mterm getMPins] { set abstract [concat $abstract [$pin getGeometry]] }
  if {[shapes $layout] ne [shapes $abstract]} {
    fail "pin $name shapes [shapes $abstract] differ from the port's [shapes $layout]"
  }
  if {[$term getSigType] in {POWER GROUND}} {
    incr supply_pins [llength $abstract]
  } else {
    incr signal_pins
  }
}
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
  fail "[llength [$master getMTerms]] pins in the abstract, [llength [$block getBTerms]] ports in the layout"
}
puts "abstract pins [llength [$master getMTerms]]: $signal_pins signal pins, $supply_pins supply pads"

# Supply pads at the tap points of the grid stage
set taps 0
foreach {net edge x y} [tap_points] {
  set found 0
  foreach pin [[$master findMTerm $net] getMPins] {
    foreach box [$pin getGeometry] {
      set cx [expr {([$box xMin] + [$box xMax]) / 2 + $dx}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2 + $dy}]
      if {[[$box getTechLayer] getName] eq "TopMetal1" && abs($cx - [dbu $x]) <= 5 && abs($cy - [dbu $y]) <= 5} { set found 1 }
    }
  }
  if {$found} { incr taps } else { fail [format "no %s pad on TopMetal1 at the tap point (%.2f, %.2f) um" $net $x $y] }
}
puts "abstract supply pads at [expr {$taps}] of [expr {[llength [tap_points]] / 4}] tap points"

# -----------------------------------------------------------------------------
# Obstructions
# -----------------------------------------------------------------------------

lassign [notch_corner] notch_x notch_y
set notch [list [expr {$notch_x - $dx}] [expr {$notch_y - $dy}] [$master getWidth] [$master getHeight]]
set counts {}
set overlap_area 0
set notched {}
set pads {}
foreach net {VDD VSS} {
  foreach pin [[$master findMTerm $net] getMPins] {
    foreach box [$pin getGeometry] { lappend pads [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
  }
}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict incr counts $layer
  if {$layer eq "OVERLAP"} {
    set overlap_area [expr {$overlap_area + double([$box getDX]) * [$box getDY]}]
    if {[$box xMax] > [lindex $notch 0] && [$box yMax] > [lindex $notch 1]} { fail "overlap shape [rect_text {*}$rect] enters the notch" }
    continue
  }
  if {$rect eq $notch} { lappend notched $layer }
  if {$layer eq "TopMetal2" && $rect ne $notch} { fail "TopMetal2 obstruction [rect_text {*}$rect] outside the notch" }
  foreach pad $pads {
    lassign $pad pad_layer x0 y0 x1 y1
    if {$pad_layer eq $layer && [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      fail "obstruction [rect_text {*}$rect] on $layer covers the supply pad [rect_text $x0 $y0 $x1 $y1]"
    }
  }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  if {$layer ni $notched} { fail "the notch is not obstructed on $layer" }
}
set l_area [expr {double([$master getWidth]) * [$master getHeight] - double([lindex $notch 2] - [lindex $notch 0]) * ([lindex $notch 3] - [lindex $notch 1])}]
if {abs($overlap_area - $l_area) > 1} {
  fail [format "overlap shapes cover %.0f um2, the L %.0f um2" [expr {$overlap_area / 1e6}] [expr {$l_area / 1e6}]]
}
puts "abstract obstructions by layer: $counts"
puts [format "abstract notch obstructed on %d layers, L outline %.0f um2 on OVERLAP" [llength $notched] [expr {$overlap_area / 1e6}]]

if {$failures} {
  puts "ABSTRACT FAIL: $failures checks failed"
  exit 1
}
puts "ABSTRACT PASS: size, pins, supply pads, notch and outline agree with the layout"
