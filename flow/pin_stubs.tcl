# =============================================================================
# pin_stubs.tcl             join clock ports to their routed wires
# =============================================================================

# The detailed router left the wide-rule clock port nets touching their
# 0.2 um pins only with a zero-length point, so clk and hclk were open from
# their ports in run R3 (RCX-0114, and an empty SPEF connection list for
# hclk), and the antenna rounds of run R4 took the port wires off again.
# Where a port is not joined, a straight stub on the pin layer joins the pin
# to the nearest via or wire of the net on that layer at the pin's height.

proc pin_stub {net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Wires of the net on the pin layer, and vias landing on it
  set wire [$net getWire]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set found {}
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set found_box [$shape cget -shape]
      if {[$found_box isVia]} {
        set via [$found_box getTechVia]
        if {$via eq "NULL" || ([$via getBottomLayer] ne $layer && [$via getTopLayer] ne $layer)} continue
      } elseif {[$found_box getTechLayer] ne $layer} {
        continue
      }
      lappend found [list [$found_box xMin] [$found_box yMin] [$found_box xMax] [$found_box yMax]]
    }
  }

  # One that meets the pin joins it already
  foreach rect $found {
    lassign $rect x0 y0 x1 y1
    if {$x0 <= [$box xMax] && $x1 >= [$box xMin] && $y0 <= [$box yMax] && $y1 >= [$box yMin]} {
      puts "pin stub $net_name not needed"
      return
    }
  }

  # Nearest one at the pin's height
  set target ""
  foreach rect $found {
    lassign $rect x0 y0 x1 y1
    if {$y0 > $pin_y || $y1 < $pin_y} continue
    set x [expr {($x0 + $x1) / 2}]
    if {$target eq "" || abs($x - $pin_x) < abs($target - $pin_x)} {
      set target $x
    }
  }

  # The sign-off opens check judges a port that is still not joined.
  if {$target eq ""} {
    puts "pin stub $net_name: nothing on [$layer getName] at the height of its pin, port left as routed"
    return
  }

  # The stub takes the net's rule width, so a trunk net keeps its width.
  set encoder [odb::dbWireEncoder]
  $encoder append $wire
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
    $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
  } else {
    $encoder newPath $layer ROUTED
  }
  $encoder addPoint $pin_x $pin_y
  $encoder addPoint $target $pin_y
  $encoder end
  puts [format "pin stub %-5s %s from x %.2f to %.2f at y %.2f um" $net_name [$layer getName] \
    [expr {$pin_x / 1000.0}] [expr {$target / 1000.0}] [expr {$pin_y / 1000.0}]]
}
