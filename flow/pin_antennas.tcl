# =============================================================================
# pin_antennas.tcl          diodes beside the macro inputs
# =============================================================================
#
# An SRAM input pin carries the macro's own wire to its gate, up to 41% of
# the antenna limit, which the router's antenna check reads only from the
# abstract. A diode protects that gate only from the metal that joins it,
# so each macro input pin gets a diode of its own in the first row outside
# the halo, at the pin's x, set at placement ahead of the pin registers,
# which take the row beyond. Each diode is tagged with its pin and joins
# the pin's net once the tie cells are shared. A buffer that a repair puts
# in front of a pin moves the pin to a new net, so the global route stage
# and the ECO round connect each tagged diode to its pin's net again.

# Row origin (dbu) beside a pin: the first whole row outside the halo on
# the pin's edge, and the row beyond it for the pin's register.
proc pin_row_y {box y halo row which} {
  set base [[[ord::get_db_block] getCoreArea] yMin]
  set depth [expr {$which eq "register" ? 2 : 1}]
  if {$y - [$box yMin] < [$box yMax] - $y} {
    set first [expr {$base + (([$box yMin] - $halo - $base) / $row - 1) * $row}]
    return [expr {$first - ($depth - 1) * $row}]
  }
  set first [expr {$base + (([$box yMax] + $halo - $base + $row - 1) / $row) * $row}]
  return [expr {$first + ($depth - 1) * $row}]
}

proc pin_antenna_tag {inst} {
  set tag [odb::dbStringProperty_find $inst pin_antenna]
  if {$tag eq "NULL"} { return "" }
  return [$tag getValue]
}

# One tagged diode for each input pin of each block, FIRM until the caller
# releases it, and connected to nothing until connect_pin_antennas, so that
# the pin registers and the tie loads are found without it. Returns the
# diodes.
proc reserve_pin_antennas {block master_name halo row} {
  set master [[ord::get_db] findMaster $master_name]
  set diodes {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      set diode [odb::dbInst_create $block $master "pin_antenna_[llength $diodes]"]
      $diode setLocation [expr {$x - [$master getWidth] / 2}] [pin_row_y $box $y $halo $row diode]
      $diode setPlacementStatus FIRM
      odb::dbStringProperty_create $diode pin_antenna [list [$macro getName] [[$iterm getMTerm] getName]]
      lappend diodes $diode
    }
  }
  return $diodes
}

# Connects each tagged diode to the net of its pin. Returns the names of
# the nets that gained or lost a diode.
proc connect_pin_antennas {block master_name} {
  set changed {}
  foreach diode [$block getInsts] {
    if {[[$diode getMaster] getName] ne $master_name} continue
    set tag [pin_antenna_tag $diode]
    if {$tag eq ""} continue
    lassign $tag macro_name pin_name
    set pin [[$block findInst $macro_name] findITerm $pin_name]
    set net [$pin getNet]
    set anode [$diode findITerm A]
    set old [$anode getNet]
    if {$old eq $net} continue
    if {$old ne "NULL"} {
      lappend changed [$old getName]
      $anode disconnect
    }
    $anode connect $net
    lappend changed [$net getName]
  }
  return [lsort -unique $changed]
}

# Names of the macro pins that hold a tagged diode, as "macro pin".
proc tagged_pins {block master_name} {
  set pins [dict create]
  foreach diode [$block getInsts] {
    if {[[$diode getMaster] getName] ne $master_name} continue
    set tag [pin_antenna_tag $diode]
    if {$tag ne ""} { dict set pins $tag 1 }
  }
  return $pins
}
