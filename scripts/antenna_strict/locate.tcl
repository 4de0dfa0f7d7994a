# =============================================================================
# locate.tcl                what each antenna marker of the stream lies in
# =============================================================================
#
# Reads the markers (id, rule, x, y in um) and writes, for each, the
# instance whose box holds the point, its master, the input pin of that
# instance nearest to the point, the pin's net and the distance. A marker in
# a macro is an internal gate, so the nearest input pin is a pointer for a
# look at the layout, not a proof of which pin the gate hangs on.

source flow/settings.tcl
read_kit
read_db $::env(ODB)
set block [ord::get_db_block]

set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  lappend candidates $inst
}

set in  [open $::env(ANTENNA_MARKERS)]
set out [open $::env(ANTENNA_OUT) w]
set count 0
while {[gets $in line] >= 0} {
  lassign [split $line "\t"] id rule x_um y_um
  set x [dbu $x_um]
  set y [dbu $y_um]
  set found ""
  foreach inst $candidates {
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      set found $inst
      if {[[$inst getMaster] isBlock]} break
    }
  }
  if {$found eq ""} {
    puts $out [join [list $id "none" "-" "-" "-" "-" "-"] "\t"]
    incr count
    continue
  }
  set best ""
  set best_distance 0
  foreach iterm [$found getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lassign [$iterm getAvgXY] ok px py
    if {!$ok} continue
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $iterm
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set pin "-"; set net "-"; set distance "-"
  } else {
    set pin [[$best getMTerm] getName]
    set net [expr {[$best getNet] eq "NULL" ? "unconnected" : [[$best getNet] getName]}]
    set distance [format %.2f [um $best_distance]]
  }
  puts $out [join [list $id [$found getName] [[$found getMaster] getName] $pin $net $distance $rule] "\t"]
  incr count
}
close $in
close $out
puts "locate: $count markers"
