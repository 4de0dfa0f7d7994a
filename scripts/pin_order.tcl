# =============================================================================
# pin_order.tcl             fill port pin order for the frame-store controller
# =============================================================================

source flow/settings.tcl
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/final.odb"}]
set out_file [expr {[info exists ::env(OUT)] ? $::env(OUT) : "doc/fill_pin_order.txt"}]

if {![file exists $odb_file]} {
  puts "PIN ORDER FAIL: $odb_file is missing"
  exit 1
}
read_kit
read_db $odb_file
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Bad-input copy
# -----------------------------------------------------------------------------

# With SWAP set to two pin names, their shapes trade places and the copy is
# written to SWAP_ODB, for the test that the check rejects it.
if {[info exists ::env(SWAP)]} {
  set shapes {}
  foreach name $::env(SWAP) {
    set term [$block findBTerm $name]
    if {$term eq "NULL"} { puts "PIN ORDER FAIL: no pin $name to swap"; exit 1 }
    set pin [lindex [$term getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    lappend shapes [list $term $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach this $shapes other [lreverse $shapes] {
    lassign $this term pin
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin {*}[lrange $other 2 end]
    $pin setPlacementStatus PLACED
  }
  write_db $::env(SWAP_ODB)
  puts "swapped $::env(SWAP) in $::env(SWAP_ODB)"
  exit 0
}

# -----------------------------------------------------------------------------
# Stated order
# -----------------------------------------------------------------------------

# The integration notes, section 4: buses from bit 0 upward, request pins up
# the vertical notch edge, response pins rightward along the horizontal one.
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

set stated(vertical)   [concat fill_req_valid fill_req_ready [bus fill_req_addr 20] [bus fill_req_tag 10] [bus fill_req_level 2]]
set stated(horizontal) [concat fill_rsp_valid fill_rsp_ready [bus fill_rsp_tag 10] [bus fill_rsp_data 128]]
set layer(vertical)    $pin_layer_horizontal
set layer(horizontal)  $pin_layer_vertical

# The frame-store controller runs its fill channel on clk and resets it with
# rst_n (integration notes, section 2.1), so both pins are listed with the
# fill port.
set shared_pins {clk rst_n}

# -----------------------------------------------------------------------------
# Pins in the database
# -----------------------------------------------------------------------------

proc pin_box {term} {
  set pins [$term getBPins]
  if {[llength $pins] != 1} { return "" }
  return [lindex [[lindex $pins 0] getBoxes] 0]
}

proc direction {term} {
  return [dict get {INPUT in OUTPUT out INOUT inout} [$term getIoType]]
}

lassign [notch_corner] notch_x notch_y
set die [$block getDieArea]
set failures 0
set placed(vertical)   {}
set placed(horizontal) {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {![string match fill_* $name]} continue
  set box [pin_box $term]
  if {$box eq ""} {
    puts "FAIL $name has [llength [$term getBPins]] pins"
    incr failures
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set layer_name [[$box getTechLayer] getName]
  if {[$box xMax] == $notch_x && [$box yMin] >= $notch_y} {
    lappend placed(vertical) [list $name $y $x $y $layer_name [direction $term]]
  } elseif {[$box yMax] == $notch_y && [$box xMin] >= $notch_x} {
    lappend placed(horizontal) [list $name $x $x $y $layer_name [direction $term]]
  } else {
    puts [format "FAIL %s is off the notch edges at %.2f %.2f" $name [um $x] [um $y]]
    incr failures
  }
}

# -----------------------------------------------------------------------------
# Order, layer and pitch
# -----------------------------------------------------------------------------

set title(vertical)   "notch vertical"
set title(horizontal) "notch horizontal"
set corner(vertical)   $notch_y
set corner(horizontal) $notch_x
set rows {}
foreach edge {vertical horizontal} {
  set sorted [lsort -integer -index 1 $placed($edge)]
  set names [lmap pin $sorted { lindex $pin 0 }]
  set expected $stated($edge)
  set first_miss -1
  for {set i 0} {$i < max([llength $names], [llength $expected])} {incr i} {
    if {[lindex $names $i] ne [lindex $expected $i]} { set first_miss $i; break }
  }

  set pitches {}
  set previous ""
  set index 0
  foreach pin $sorted {
    lassign $pin name position x y layer_name pin_direction
    lappend rows [format "%-5d %-20s %-4s %-17s %-9s %9.2f %9.2f %9.2f" [incr index] $name $pin_direction \
      $title($edge) $layer_name [um $x] [um $y] [um [expr {$position - $corner($edge)}]]]
    if {$layer_name ne $layer($edge)} {
      puts "FAIL $name is on $layer_name, not $layer($edge)"
      incr failures
    }
    if {$previous ne ""} { lappend pitches [um [expr {$position - $previous}]] }
    set previous $position
  }

  set span "none"
  if {[llength $sorted]} {
    set span [format "%.2f to %.2f um" [um [lindex $sorted 0 1]] [um [lindex $sorted end 1]]]
  }
  set pitch_text [expr {[llength $pitches] ? [format "%.2f to %.2f um" [tcl::mathfunc::min {*}$pitches] [tcl::mathfunc::max {*}$pitches]] : "none"}]
  puts [format "%-28s pins %4d of %4d   span %s   pitch %s" $title($edge) [llength $names] [llength $expected] $span $pitch_text]
  if {$first_miss >= 0} {
    puts "FAIL $title($edge): position [expr {$first_miss + 1}] holds [lindex $names $first_miss], stated [lindex $expected $first_miss]"
    incr failures
  }
}

# -----------------------------------------------------------------------------
# Clock and reset shared with the controller
# -----------------------------------------------------------------------------

set shared_rows {}
foreach name $shared_pins {
  set term [$block findBTerm $name]
  set box [expr {$term eq "NULL" ? "" : [pin_box $term]}]
  if {$box eq ""} {
    puts "FAIL shared pin $name is missing or has more than one shape"
    incr failures
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    set edge left
  } elseif {[$box xMax] == [$die xMax]} {
    set edge right
  } elseif {[$box yMin] == [$die yMin]} {
    set edge bottom
  } else {
    set edge top
  }
  lappend shared_rows [format "%-26s %-4s %-17s %-9s %9.2f %9.2f" $name [direction $term] $edge \
    [[$box getTechLayer] getName] [um $x] [um $y]]
}

# -----------------------------------------------------------------------------
# Pin order file
# -----------------------------------------------------------------------------

set rule [string repeat = 77]
set handle [open $out_file w]
puts $handle "# $rule"
puts $handle [format "# %-25s %s" fill_pin_order.txt "fill port pins along the notch edges"]
puts $handle "# $rule"
puts $handle "# Generated by scripts/pin_order.tcl (make pin-order) from the final database. Do not edit."
puts $handle [format "# Die %.2f x %.2f um, notch corner (%.2f, %.2f) um. Pin centres in die coordinates." \
  [um [$die dx]] [um [$die dy]] [um $notch_x] [um $notch_y]]
puts $handle "# Order counts upward on the vertical edge and rightward on the horizontal one,"
puts $handle "# and the offset is the distance of the centre from the notch corner along the edge."
puts $handle ""
puts $handle [format "%-5s %-20s %-4s %-17s %-9s %9s %9s %9s" order pin dir edge layer "x (um)" "y (um)" "offset"]
foreach row $rows { puts $handle $row }
puts $handle ""
puts $handle "# Clock and reset of the fill channel"
puts $handle [format "%-26s %-4s %-17s %-9s %9s %9s" pin dir edge layer "x (um)" "y (um)"]
foreach row $shared_rows { puts $handle $row }
close $handle
puts "written $out_file"

if {$failures} {
  puts "PIN ORDER FAIL: $failures checks failed"
  exit 1
}
puts "PIN ORDER PASS: [llength $placed(vertical)] request and [llength $placed(horizontal)] response pins in the stated order, [llength $shared_rows] shared pins"
