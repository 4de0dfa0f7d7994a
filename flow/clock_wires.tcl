# =============================================================================
# clock_wires.tcl           clock net pieces and wires held while routing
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

# Shapes of a wire: {rect layer x0 y0 x1 y1} for each segment and patch,
# {via name x y} for each via
#
# The path iterator leaves out the router's patches (RECT entries), so they
# are read from the decoder: four entries at the patch's index, offsets from
# the last point.
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend shapes [list via [$via getName] {*}[$shape getViaXY]]
      } else {
        lappend shapes [list rect [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  # Decoder codes: 4 and 5 a point, 8 a patch, 12 the end
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set x 0
  set y 0
  while {[set op [$decoder next]] != 12} {
    switch $op {
      4 - 5 { lassign [$decoder getPoint] x y }
      8 {
        set index [$decoder getJunctionId]
        lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] dx0 dy0 dx1 dy1
        lappend shapes [list rect [[$decoder getLayer] getName] [expr {$x + $dx0}] [expr {$y + $dy0}] \
          [expr {$x + $dx1}] [expr {$y + $dy1}]]
      }
    }
  }
  return $shapes
}

# Pins of a net by instance and terminal
proc clock_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  return [lsort $pins]
}

# Route guides of a net as {layer via_layer x0 y0 x1 y1 congested jumper term}
proc net_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  return [lsort $guides]
}

# Clock wires held during a detailed route
#
# The detailed router writes the nets with a routing rule back in pieces
# whenever it runs on a routed block, also with their wires marked FIXED: a
# route of R4 with nothing changed left clk_trunk in 3 pieces and six more
# clock nets open. A wire kept aside where the router cannot see it was
# crossed by signal routes (nine shorts in E4, ten in E4g). Each held net is
# made special for the route, with every segment, patch and via of its wire as
# a special wire, which the router leaves alone and routes around. Its regular
# wire waits as the net's global wire and is put back afterwards. Its route
# guides are taken off for the route, since the router stops on the guides of
# a special net (DRT-0218), and put back with the wire. The preferred access
# points of its pins are cleared and stay so: the router keeps those it read
# for a special net's pins and sets them again after deleting the cell's
# stored ones, which stopped it (signal 11 in dbITerm::setAccessPoint).
#
# The router reads the block only at its first route in a session. Later
# routes keep the first view of each net, special or not, so in later routes
# only the nets held in the first are held again, and a held net whose pins
# changed stops the stage. A held net that lost its wire between two routes
# with its pins as they were (u_geometry.gated_clk in E4i's antenna round)
# gets back the copy that the last restore left, when the caller keeps them.
set clock_hold_first {}
set clock_hold_shapes {}
set clock_hold_guides {}

proc keep_clock_wires {block {changed {}}} {
  global clock_hold_first clock_hold_shapes clock_hold_guides
  set tech [[$block getDb] getTech]
  set first_route [expr {[dict size $clock_hold_first] == 0}]
  set clock_hold_shapes {}
  set clock_hold_guides {}
  foreach net [clock_nets $block] {
    set name [$net getName]
    set wire [$net getWire]
    set copy [$net getGlobalWire]
    if {$wire eq "NULL" && $copy ne "NULL" && $name ni $changed && [dict exists $clock_hold_first $name]
        && [dict get $clock_hold_first $name] eq [clock_net_pins $net]} {
      puts "clock wires: $name lost its wire since the last route and takes back its copy"
      set wire [odb::dbWire_create $net]
      $wire append $copy
    }
    if {$copy ne "NULL"} { odb::dbWire_destroy $copy }
    if {$name in $changed || $wire eq "NULL"} {
      if {[dict exists $clock_hold_first $name]} {
        error "clock net $name was held in an earlier route of this session and cannot be routed in it"
      }
      continue
    }
    if {!$first_route && ![dict exists $clock_hold_first $name]} continue

    set shapes [wire_shapes $wire]
    set kept [odb::dbWire_create $net 1]
    $kept append $wire
    odb::dbWire_destroy $wire

    # The router takes a special wire's smaller even side as its width, and
    # stops on a box with both sides odd, which is covered by two boxes of
    # even width instead.
    set special [odb::dbSWire_create $net FIXED]
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via_name x y
        set via [$tech findVia $via_name]
        if {$via eq "NULL"} { set via [$block findVia $via_name] }
        odb::dbSBox_create $special $via $x $y STRIPE
        continue
      }
      lassign $shape kind layer_name x0 y0 x1 y1
      set layer [$tech findLayer $layer_name]
      if {($x1 - $x0) % 2 && ($y1 - $y0) % 2} {
        odb::dbSBox_create $special $layer $x0 $y0 [expr {$x1 - 1}] $y1 STRIPE
        odb::dbSBox_create $special $layer [expr {$x0 + 1}] $y0 $x1 $y1 STRIPE
      } else {
        odb::dbSBox_create $special $layer $x0 $y0 $x1 $y1 STRIPE
      }
    }
    dict set clock_hold_guides $net [net_guides $net]
    $net clearGuides
    foreach iterm [$net getITerms] { $iterm clearPrefAccessPoints }
    $net setSpecial
    dict set clock_hold_shapes $net $shapes
    if {$first_route} { dict set clock_hold_first $name [clock_net_pins $net] }
  }
  return [dict size $clock_hold_shapes]
}

# Held nets back to regular nets with their own wires and guides, failing if
# the router wrote a wire for one or a wire or guide comes back changed. With
# keep_copies each net keeps a copy of its wire as its global wire until the
# next hold or drop_clock_copies.
proc restore_clock_wires {block {keep_copies 0}} {
  global clock_hold_shapes clock_hold_guides
  set tech [[$block getDb] getTech]
  set failures {}
  dict for {net shapes} $clock_hold_shapes {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      lappend failures "$name (routed while held)"
      odb::dbWire_destroy $wire
    }
    foreach special [$net getSWires] { odb::dbSWire_destroy $special }
    $net clearSpecial
    set kept [$net getGlobalWire]
    set wire [odb::dbWire_create $net]
    $wire append $kept
    if {!$keep_copies} { odb::dbWire_destroy $kept }
    if {[wire_shapes $wire] ne $shapes} { lappend failures "$name (shapes changed)" }

    set guides [dict get $clock_hold_guides $net]
    if {[llength [$net getGuides]]} { lappend failures "$name (guides written while held)" }
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested jumper term
      set made [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
        [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $made setIsJumper $jumper
      $made setIsConnectedToTerm $term
    }
    if {[net_guides $net] ne $guides} { lappend failures "$name (guides changed)" }
  }
  set count [dict size $clock_hold_shapes]
  set clock_hold_shapes {}
  set clock_hold_guides {}
  if {[llength $failures]} {
    error "clock wires: [llength $failures] of $count held nets not restored: [join [lrange $failures 0 9] {, }]"
  }
  return $count
}

proc drop_clock_copies {block} {
  foreach net [clock_nets $block] {
    set copy [$net getGlobalWire]
    if {$copy ne "NULL"} { odb::dbWire_destroy $copy }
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
