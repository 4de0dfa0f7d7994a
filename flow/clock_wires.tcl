# =============================================================================
# clock_wires.tcl           clock net pieces and wires kept aside
# =============================================================================

# Pieces of a net: its wire shapes, via boxes and pin shapes, joined where
# two overlap on one layer and across each via
proc net_pieces {net} {
  set rects {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set via_count 0
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          lappend rects [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] wire]
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] via_x via_y
        incr via_count
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
          lappend rects [list [$layer getName] [expr {[$box xMin] + $via_x}] [expr {[$box yMin] + $via_y}] \
            [expr {[$box xMax] + $via_x}] [expr {[$box yMax] + $via_y}] "via $via_count"]
        }
      }
    }
  }
  foreach iterm [$net getITerms] {
    foreach pair [$iterm getGeometries] {
      lassign $pair layer rect
      if {[$layer getType] ne "ROUTING"} continue
      lappend rects [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] pin]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend rects [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] pin]
      }
    }
  }

  set count [llength $rects]
  for {set i 0} {$i < $count} {incr i} { set parent($i) $i }
  set join {{a b} {
    upvar 1 parent parent
    foreach side {a b} {
      set i [set $side]
      while {$parent($i) != $i} { set i $parent($i) }
      set root($side) $i
    }
    set parent($root(a)) $root(b)
  }}

  # Boxes of one via
  set first_box [dict create]
  set index 0
  foreach rect $rects {
    set source [lindex $rect 5]
    if {[string match "via *" $source]} {
      if {[dict exists $first_box $source]} {
        apply $join [dict get $first_box $source] $index
      } else {
        dict set first_box $source $index
      }
    }
    incr index
  }

  # Overlaps on one layer, swept by left edge
  set sorted {}
  set index 0
  foreach rect $rects {
    lappend sorted [list $index {*}[lrange $rect 0 4]]
    incr index
  }
  set sorted [lsort -index 1 [lsort -index 2 -integer $sorted]]
  for {set a 0} {$a < $count} {incr a} {
    lassign [lindex $sorted $a] index_a layer_a ax0 ay0 ax1 ay1
    for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
      lassign [lindex $sorted $b] index_b layer_b bx0 by0 bx1 by1
      if {$layer_b ne $layer_a || $bx0 > $ax1} break
      if {$by0 <= $ay1 && $by1 >= $ay0} { apply $join $index_a $index_b }
    }
  }

  set roots [dict create]
  for {set i 0} {$i < $count} {incr i} {
    set root $i
    while {$parent($root) != $root} { set root $parent($root) }
    dict set roots $root 1
  }
  return [dict size $roots]
}

# Nets of the tree: clock nets, nets with a routing rule, and the clock ports
proc clock_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL" || [$net getName] in {clk hclk}} {
      lappend nets $net
    }
  }
  return $nets
}

proc open_clock_nets {block} {
  set open {}
  foreach net [clock_nets $block] {
    set pieces [net_pieces $net]
    if {$pieces != 1} { lappend open "[$net getName] ($pieces pieces)" }
  }
  return $open
}

# The detailed router writes the nets with a routing rule back in pieces
# whenever it runs on a routed block, also with their wires marked FIXED:
# a route of R4 with nothing changed left clk_trunk in 3 pieces and six
# more clock nets open. Their wires are kept aside as global wires, which
# the router does not read, and put back after each route.
proc keep_clock_wires {block {changed {}}} {
  foreach net [clock_nets $block] {
    if {[$net getName] in $changed} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set kept [odb::dbWire_create $net 1]
    $kept append $wire
  }
}

proc restore_clock_wires {block} {
  foreach net [clock_nets $block] {
    set kept [$net getGlobalWire]
    if {$kept eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    set wire [odb::dbWire_create $net]
    $wire append $kept
    odb::dbWire_destroy $kept
  }
}

# Cells held in place while the legalizer places what is new
proc hold_placed {block} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
  return $held
}

proc release {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
