# =============================================================================
# clock_tree_check.tcl      insertion delay, skew, trunk rule and clock slew
# =============================================================================

source flow/settings.tcl
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/final.odb"}]
set mode     [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
open_corners $odb_file $corner
kit_rc

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set checks 0
set failures 0

proc judge {ok line} {
  global checks failures
  incr checks
  if {$ok} {
    puts "$line PASS"
  } else {
    incr failures
    puts "$line FAIL"
  }
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Clock-path slew limits are recorded as the SDC sets them.
set slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global slew_limits
  if {"-clock_path" in $args} {
    set values [lsearch -all -inline -regexp $args {^[0-9.]+$}]
    lappend slew_limits [lindex $values 0]
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

set ::clock_tree_built 1
source constraints/$mode.sdc

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

set routed [expr {[[[$block findBTerm clk] getNet] getWire] ne "NULL"}]
if {$routed} {
  routed_parasitics [file rootname $odb_file]_${mode}_${corner}.spef
  puts "parasitics extracted from the routed layout"
} else {
  clock_wire_rc
  estimate_parasitics -placement
  puts "parasitics estimated from placement; the layout is not routed"
}

# -----------------------------------------------------------------------------
# Clock network
# -----------------------------------------------------------------------------

proc is_buffer {inst} {
  string match -nocase {sg13g2_[bi][un][fv]_*} [[$inst getMaster] getName]
}

proc outputs {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { lappend found $iterm }
  }
  return $found
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [outputs $inst] { lappend nets [$iterm getNet] }
  return $nets
}

# Every pin from the port through buffers and clock gates to the sinks
proc tree_pins {port} {
  global block clock_gate_master
  set pins {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$iterm getIoType] ne "INPUT"} continue
        if {[is_buffer $inst] || [[$inst getMaster] getName] eq $clock_gate_master} {
          foreach out [outputs $inst] {
            lappend pins "[$inst getName]/[[$out getMTerm] getName]"
            lappend next [$out getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $pins]
}

# -----------------------------------------------------------------------------
# Insertion delay and skew
# -----------------------------------------------------------------------------

# Sinks are the register and macro clock pins of each clock. Times are the
# late arrivals of the rising edge, so the skew is their spread at this
# corner.
foreach clock {clk hclk} {
  set times {}
  set unclocked 0
  foreach pin [sta::all_registers -clock_pins] {
    set names {}
    foreach found [get_property $pin clocks] { lappend names [get_name $found] }
    if {$clock ni $names} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      incr unclocked
      continue
    }
    lappend times [list $arrival [get_full_name $pin]]
  }
  set sinks [llength $times]
  judge [expr {$sinks > 0 && $unclocked == 0}] \
    [format "clock sinks     %-4s %-5s %-4s %6d reached, %d without arrival" $clock $mode $corner $sinks $unclocked]
  if {!$sinks} continue

  set times [lsort -real -index 0 $times]
  lassign [lindex $times 0] earliest early_pin
  lassign [lindex $times end] latest late_pin
  judge [expr {$latest <= $insertion_limit}] \
    [format "clock insertion %-4s %-5s %-4s %6.3f ns limit %.3f at %s" $clock $mode $corner $latest $insertion_limit $late_pin]
  judge [expr {$latest - $earliest <= $skew_limit}] \
    [format "clock skew      %-4s %-5s %-4s %6.3f ns limit %.3f from %s" $clock $mode $corner [expr {$latest - $earliest}] $skew_limit $early_pin]

  # Macros are sinks like any other, and may be clocked early within the skew.
  set macro_times {}
  foreach entry $times {
    set inst [$block findInst [file dirname [lindex $entry 1]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} { lappend macro_times [lindex $entry 0] }
  }
  if {[llength $macro_times]} {
    puts [format "clock macros    %-4s %-5s %-4s %6d pins from %.3f to %.3f ns" $clock $mode $corner \
      [llength $macro_times] [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
  }
}

# -----------------------------------------------------------------------------
# Trunk rule
# -----------------------------------------------------------------------------

# Every net from a clock port through the second buffer level needs twice
# the minimum width and spacing on each layer that clock nets route on.
set signal_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set level [$layer getRoutingLevel]
  if {$level >= [[$tech findLayer $min_clock_layer] getRoutingLevel] &&
      $level <= [[$tech findLayer $max_clock_layer] getRoutingLevel]} {
    lappend signal_layers $layer
  }
}

# On a routed net every wire on those layers must also be drawn at twice the
# width, except stubs of up to one row height where the router reaches a pin. Spacing is
# left to the router, which keeps the rule's spacing for a net that has one.
proc narrow_wires {net} {
  global row_height signal_layers
  set narrow {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $narrow }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[lsearch -exact $signal_layers $layer] < 0} continue
      set length [um [expr {max([$box getDX], [$box getDY])}]]
      if {min([$box getDX], [$box getDY]) < 2 * [$layer getWidth] && $length > $row_height} {
        lappend narrow [format "%s %.1f um" [$layer getName] $length]
      }
    }
  }
  return $narrow
}

foreach port {clk hclk} {
  set level_nets [list [[$block findBTerm $port] getNet]]
  for {set level 0} {$level <= $trunk_levels} {incr level} {
    set next {}
    foreach net $level_nets {
      set rule [$net getNonDefaultRule]
      set short {}
      if {$rule eq "NULL"} {
        set short "no rule"
      } else {
        foreach layer $signal_layers {
          set layer_rule [$rule getLayerRule $layer]
          if {$layer_rule eq "NULL" || [$layer_rule getWidth] < 2 * [$layer getWidth] ||
              [$layer_rule getSpacing] < 2 * [$layer getSpacing]} {
            lappend short [$layer getName]
          }
        }
      }
      if {$rule eq "NULL"} {
        set state "no rule"
      } elseif {[llength $short]} {
        set state "[$rule getName] under twice the minimum on $short"
      } else {
        set state [$rule getName]
      }
      judge [expr {$short eq ""}] [format "clock rule      %-4s level %d %s %s" $port $level [$net getName] $state]
      if {$routed} {
        set narrow [narrow_wires $net]
        judge [expr {![llength $narrow]}] [format "clock width     %-4s level %d %s %d narrow wires %s" \
          $port $level [$net getName] [llength $narrow] [lrange $narrow 0 2]]
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] eq "INPUT" && [is_buffer $inst]} { lappend next {*}[output_nets $inst] }
      }
    }
    set level_nets $next
  }
}

# -----------------------------------------------------------------------------
# Clock-path slew
# -----------------------------------------------------------------------------

foreach clock {clk hclk} {
  set worst 0.0
  set worst_pin ""
  set unread 0
  set pins [tree_pins $clock]
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      incr unread
      continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      incr unread
    } elseif {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
  }
  judge [expr {$unread == 0}] [format "clock pins      %-4s %-5s %-4s %6d in the tree, %d without a slew" $clock $mode $corner [llength $pins] $unread]
  if {[llength $slew_limits]} {
    set limit [tcl::mathfunc::min {*}$slew_limits]
    judge [expr {$worst <= $limit}] \
      [format "clock slew      %-4s %-5s %-4s %6.3f ns limit %.3f over %d pins, worst at %s" $clock $mode $corner $worst $limit [llength $pins] $worst_pin]
  } else {
    puts [format "clock slew      %-4s %-5s %-4s %6.3f ns over %d pins, worst at %s; the SDC sets no clock-path limit" \
      $clock $mode $corner $worst [llength $pins] $worst_pin]
  }
}

# The specification bounds the slew at registers' clock pins at the typical
# corner, so that corner judges it.
if {$corner eq "typ"} {
  foreach clock {clk hclk} {
    set worst 0.0
    set worst_pin ""
    set over 0
    set count 0
    foreach pin [sta::all_registers -clock_pins] {
      set clocks [lmap c [get_property $pin clocks] { get_name $c }]
      if {$clock ni $clocks} continue
      incr count
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        set slew Inf
      }
      if {$slew > $register_clock_slew_limit} { incr over }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    judge [expr {$count > 0 && $over == 0}] [format "clock reg slew  %-4s %-5s %-4s %6.3f ns limit %.3f, %d of %d register pins over, worst at %s" \
      $clock $mode $corner $worst $register_clock_slew_limit $over $count $worst_pin]
  }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$failures} {
  puts "CLOCK TREE FAIL: $failures of $checks checks failed ($mode, $corner)"
  exit 1
}
puts "CLOCK TREE PASS: $checks checks ($mode, $corner)"
