# =============================================================================
# cts.tcl                   clk trunk, clock trees and repair
# =============================================================================

source flow/settings.tcl
open_corners 7_place
kit_rc
source constraints/func.sdc
source flow/repair_procs.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set db    [ord::get_db]
lassign [notch_corner] notch_x notch_y

# -----------------------------------------------------------------------------
# clk sinks by arm
# -----------------------------------------------------------------------------

proc arm_of {x y} {
  global notch_x notch_y
  if {$y >= $notch_y} { return ul }
  if {$x < $notch_x} { return ll }
  return lr
}

proc gated_sink_count {gate} {
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

# Every clk pin is taken off the port net and sorted into the arm of the L
# that holds it. The clock gates go on a tap of their own, so that their
# branches start one tree level early and end level with the free registers.
# A gate with more than split_gate_sinks registers is split below.
set clk_net [[$block findBTerm clk] getNet]
foreach arm {ul ll lr gates} { set sinks($arm) {} }
set split_gates {}
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [$inst getLocation] x y }
  if {[[$inst getMaster] getName] eq $clock_gate_master} {
    if {[gated_sink_count $inst] > $split_gate_sinks} {
      lappend split_gates $inst
      continue
    }
    set arm gates
  } else {
    set arm [arm_of $x $y]
  }
  lappend sinks($arm) [list $iterm $x $y]
}

# Each arm is cut across x into taps of equal sink count. Smaller trees
# spread less, and the balance step below evens out their means.
set taps {}
foreach arm {ul ll lr} {
  set members [lsort -real -index 1 $sinks($arm)]
  set count [llength $members]
  for {set part 0} {$part < $taps_per_arm} {incr part} {
    set first [expr {$part * $count / $taps_per_arm}]
    set last  [expr {($part + 1) * $count / $taps_per_arm - 1}]
    set group($arm$part) [lrange $members $first $last]
    lappend taps $arm$part
  }
}
set group(gates) $sinks(gates)
lappend taps gates

foreach tap $taps {
  puts [format "clk sinks %-6s %5d" $tap [llength $group($tap)]]
}

# -----------------------------------------------------------------------------
# Trunk
# -----------------------------------------------------------------------------

set trunk_cell [$db findMaster $trunk_master]

proc trunk_buffer {name x y input output} {
  global block trunk_cell
  set inst [odb::dbInst_create $block $trunk_cell $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

proc centroid {members} {
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 1]}]
    set sum_y [expr {$sum_y + [lindex $member 2]}]
  }
  set count [llength $members]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Root buffers
#
# The two root buffers stood at the clk pin on the left edge, in adjacent
# rows, left of the first VSS strap. Their VSS current ran 60 um along the
# rail between the rows to that strap, and at 1.25 times peak that rail
# reached 67.1% of the Metal1 DC limit (run E20), the worst grid segment of
# the block. Each root buffer now stands centred on the first VDD strap at
# least root_strap_distance from the core's left edge, at the junction
# height, the second two rows below it: its VDD current goes straight up
# the strap's via stack, and its VSS current splits between the VSS straps
# on either side. Neither shares a rail with the other.
set root_strap_distance 100
proc strap_centres {net_name layer_name} {
  global block
  set xs {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer_name} continue
      if {[$shape getDY] <= [$shape getDX]} continue
      lappend xs [expr {([$shape xMin] + [$shape xMax]) / 2}]
    }
  }
  return [lsort -unique -integer $xs]
}
lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y
set core [$block getCoreArea]
set root_x {}
foreach x [strap_centres VDD TopMetal1] {
  if {$x >= [$core xMin] + [dbu $root_strap_distance]} { set root_x $x; break }
}
if {$root_x eq ""} { error "cts: no VDD TopMetal1 strap for the root buffers" }
set root_x [expr {$root_x - [[$db findMaster $trunk_master] getWidth] / 2}]
set trunk_net [odb::dbNet_create $block clk_trunk]
trunk_buffer clk_root_buffer $root_x $pin_y $clk_net $trunk_net

# One tap buffer at the centroid of each group's sinks
set tap_nets {}
foreach name $taps {
  set tap [odb::dbNet_create $block clk_tap_$name]
  $tap setSigType CLOCK
  trunk_buffer clk_tap_${name}_buffer {*}[centroid $group($name)] $trunk_net $tap
  foreach member $group($name) {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $tap
  }
  lappend tap_nets clk_tap_$name
}
$trunk_net setSigType CLOCK

# -----------------------------------------------------------------------------
# Split clock gates
# -----------------------------------------------------------------------------

# A gate whose registers spread over more than one arm gets a single tree
# over the whole L, 7 to 8 levels deep, that ends over 1 ns after the free
# registers. Such a gate is cloned once for each cluster of split_gate_sinks
# registers or fewer in one arm, cut across x like the taps. Each copy shares
# the enables of the original, stands at its cluster's centroid and is
# clocked from the trunk net, so that the gate takes the place of a tap
# buffer.
set split_nets {}
foreach gate $split_gates {
  set gclk_net [[$gate findITerm GCLK] getNet]
  foreach arm {ul ll lr} { set gated_sinks($arm) {} }
  foreach iterm [$gclk_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    lappend gated_sinks([arm_of $x $y]) [list $iterm $x $y]
  }

  set clusters {}
  foreach arm {ul ll lr} {
    set count [llength $gated_sinks($arm)]
    if {!$count} continue
    set parts [expr {($count + $split_gate_sinks - 1) / $split_gate_sinks}]
    set sorted [lsort -real -index 1 $gated_sinks($arm)]
    for {set part 0} {$part < $parts} {incr part} {
      lappend clusters [lrange $sorted [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
    }
  }

  set inputs {}
  foreach pin {GATE SCE} { lappend inputs $pin [[$gate findITerm $pin] getNet] }
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $trunk_net

  set index 0
  foreach cluster $clusters {
    if {$index == 0} {
      set copy $gate
      set net $gclk_net
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split_$index"]
      set net [odb::dbNet_create $block "[$gclk_net getName]_split_$index"]
      $net setSigType CLOCK
      foreach {pin input} $inputs { [$copy findITerm $pin] connect $input }
      [$copy findITerm CLK] connect $trunk_net
      [$copy findITerm GCLK] connect $net
      foreach member $cluster {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
      }
    }
    lassign [centroid $cluster] x y
    $copy setLocation [expr {round($x)}] [expr {round($y)}]
    $copy setPlacementStatus PLACED
    lappend split_nets [$net getName]
    puts [format "split gate %-48s %5d sinks at %.0f %.0f um" [$copy getName] [llength $cluster] [um $x] [um $y]]
    incr index
  }
}

# With the copies on the trunk net the root buffer drove 12 loads, and the
# copies' test enables put 12 loads on one scan_en net, against the kit's
# fanout limit of 8 (tree T3). The copies therefore hang on a second root
# buffer beside the first, driven from the port net, so that they keep
# their place in the tree (a buffer between the trunk and the copies, tree
# T5, drove a net across the L and put 0.8 ns on the insertion). The test
# enables of the copies on a crowded scan_en net get a buffer of their own.
set gate_roots {}
array unset split_sce
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master || [[$inst findITerm CLK] getNet] ne $trunk_net} continue
  lappend gate_roots $inst
  set sce_net [[$inst findITerm SCE] getNet]
  if {$sce_net ne "NULL"} { lappend split_sce([$sce_net getName]) [list [get_pins "[$inst getName]/SCE"] {*}[$inst getLocation]] }
}
if {[llength $gate_roots]} {
  set gates_trunk [odb::dbNet_create $block clk_trunk_gates]
  $gates_trunk setSigType CLOCK
  trunk_buffer clk_root_gates_buffer $root_x [expr {$pin_y - 2 * [dbu $row_height]}] $clk_net $gates_trunk
  foreach inst $gate_roots {
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $gates_trunk
  }
}
set sce_buffers 0
foreach name [array names split_sce] {
  set loads 0
  foreach iterm [[$block findNet $name] getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  if {$loads <= $cluster_size} continue
  lassign [centroid $split_sce($name)] x y
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [lmap member $split_sce($name) { lindex $member 0 }] \
    -location [list [um $x] [um $y]] -buffer_name scan_en_split_buffer_$sce_buffers -net_name scan_en_split_$sce_buffers
  incr sce_buffers
}
puts "split gates on the second root buffer: [llength $gate_roots]; scan_en buffers for them: $sce_buffers"

# Tap buffers that landed on a macro or halo go to the nearest free sites.
detailed_placement

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------

clock_wire_rc

# The gate tap is part of the trunk. Below it each gated clock gets a tree
# of its own, which the tree builder does only for nets that are listed.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} continue
  lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
}
set tree_nets [concat [lrange $tap_nets 0 end-1] $gated_nets hclk]
puts "tree nets: [join $tree_nets]"

clock_tree_synthesis -clk_nets [join $tree_nets] \
  -buf_list $clock_buffers \
  -root_buf $trunk_master \
  -sink_clustering_enable \
  -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter \
  -distance_between_buffers $buffer_distance \
  -apply_ndr none

# Leaf buffers that the builder puts on a macro are legalized beside it,
# away from their registers. A leaf buffer that drives registers only is
# moved to their centroid before it is legalized. One with a dummy load is
# left in place.
set snapped 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $clock_buffers [[$inst getMaster] getName]] < 0} continue
  set output [$inst findITerm X]
  if {[$output getNet] eq "NULL"} continue
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {!([$master isBlock] || [$master isSequential]) || [$master getName] eq $clock_gate_master} {
      set loads {}
      break
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    lappend loads [list $iterm $x $y]
  }
  if {![llength $loads]} continue
  lassign [centroid $loads] x y
  lassign [$inst getLocation] inst_x inst_y
  if {hypot($x - $inst_x, $y - $inst_y) > [dbu $leaf_snap_distance]} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    incr snapped
  }
}
puts "leaf buffers moved to their registers $snapped"

# -----------------------------------------------------------------------------
# Trunk rule
# -----------------------------------------------------------------------------

# Twice the minimum width and spacing on every net from each clock port
# through the second buffer level, on the clock's routing layers. Pin access
# on Metal1 and Metal2 keeps the default width: with the rule there too, the
# router left branches of four trunk nets short of their buffers' Metal1
# pins (run R3f: clk_tap_lr1, clk_tap_ul0, clknet_0_hclk, clknet_1_1_0_hclk).
create_ndr -name $trunk_rule -width "$min_clock_layer:$max_clock_layer *2" -spacing "$min_clock_layer:$max_clock_layer *2"
set rule [$block findNonDefaultRule $trunk_rule]

proc driven_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

foreach port {clk hclk} {
  set level_nets [list [[$block findBTerm $port] getNet]]
  for {set level 0} {$level <= $trunk_levels} {incr level} {
    set next {}
    foreach net $level_nets {
      $net setNonDefaultRule $rule
      puts [format "trunk rule %-4s level %d %s" $port $level [$net getName]]
      foreach buffer [driven_buffers $net] {
        foreach iterm [$buffer getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
        }
      }
    }
    set level_nets $next
  }
}

detailed_placement

# -----------------------------------------------------------------------------
# Clock slew
# -----------------------------------------------------------------------------

# The specification bounds the slew at registers' clock pins at 150 ps at
# the typical corner. Tree T2 left 13 pins over it there (worst 197 ps) and
# 20 over 150 ps at the slow corner (worst 210 ps), all on leaf nets, so the
# slow-corner slew is held under clock_slew_target: a driving clock buffer
# is swapped for the next larger one, and any other driver (a clock gate) is
# given a buffer ahead of its loads. This comes ahead of the balance, since
# a larger leaf buffer makes its registers earlier: after the balance it
# left the skew at 0.601 ns (tree T6).
set ::clock_tree_built 1
source constraints/func.sdc

proc next_size {master} {
  global clock_buffers
  set at [lsearch -exact $clock_buffers $master]
  if {$at < 0 || $at == [llength $clock_buffers] - 1} { return "" }
  return [lindex $clock_buffers [expr {$at + 1}]]
}

set slew_fixes 0
for {set round 0} {$round < $clock_slew_rounds} {incr round} {
  estimate_parasitics -placement
  array unset slow_nets
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $clock_slew_target} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} { set slow_nets([$net getName]) $net }
  }
  foreach name [array names slow_nets] {
    set net $slow_nets($name)
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set bigger [next_size [[$inst getMaster] getName]]
    if {$bigger ne ""} {
      replace_cell [$inst getName] $bigger
    } else {
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $x $y]
      }
      lassign [centroid $loads] x y
      insert_buffer -buffer_cell [lindex $clock_buffers 1] -load_pins [lmap load $loads { lindex $load 0 }] \
        -location [list [um $x] [um $y]] -buffer_name clk_slew_$slew_fixes -net_name clk_slew_net_$slew_fixes
    }
    incr slew_fixes
  }
  puts [format "clock slew round %d: %d leaf nets over %.3f ns" $round [array size slow_nets] $clock_slew_target]
  if {![array size slow_nets]} break
}
puts "clock slew fixes $slew_fixes"

# Fanout of the clock buffers
#
# The builder drove all 16 registers of each of three store gates from the
# gated tree's root buffer (clkbuf_0_u_cache.u_store.gen_entry[0 to
# 2].u_gate.gated_clk, run E20), against the kit's fanout limit of 8, which
# sign-off holds on clocks too. A clock buffer with more loads gets its loads
# cut across x into groups of cluster_size or fewer, each behind a buffer of
# the same size at its centroid, so that every group takes one stage more.
set fanout_fixes 0
estimate_parasitics -placement
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $clock_buffers $master] < 0} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    lappend loads [list [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $x $y]
  }
  if {[llength $loads] <= $cluster_size} continue
  set loads [lsort -real -index 1 $loads]
  set fanout_groups [expr {([llength $loads] + $cluster_size - 1) / $cluster_size}]
  for {set fanout_group 0} {$fanout_group < $fanout_groups} {incr fanout_group} {
    set first [expr {$fanout_group * [llength $loads] / $fanout_groups}]
    set last  [expr {($fanout_group + 1) * [llength $loads] / $fanout_groups - 1}]
    set members [lrange $loads $first $last]
    lassign [centroid $members] x y
    insert_buffer -buffer_cell $master -load_pins [lmap load $members { lindex $load 0 }] \
      -location [list [um $x] [um $y]] -buffer_name clk_fanout_$fanout_fixes -net_name clk_fanout_net_$fanout_fixes
    incr fanout_fixes
  }
  puts "clock fanout: [$inst getName] drove [llength $loads] loads, now $fanout_groups buffers"
}
puts "clock fanout buffers $fanout_fixes"
detailed_placement

# -----------------------------------------------------------------------------
# Balance
# -----------------------------------------------------------------------------

# The builder balances each listed net alone. Every subtree below a tap and
# every gated tree is therefore delayed at its root, one buffer a round,
# until its mean sink arrival is within the tolerance of the latest one.

proc subtree_sinks {iterm} {
  global clock_gate_master
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || ([[$inst getMaster] isSequential] && [[$inst getMaster] getName] ne $clock_gate_master)} {
    return [list "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
  set sinks {}
  foreach output [$inst getITerms] {
    if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {[$load getIoType] eq "INPUT"} { lappend sinks {*}[subtree_sinks $load] }
    }
  }
  return $sinks
}

# A split gate on a trunk net is delayed behind its output, so that the
# trunk rule still ends at the tap buffers.
set roots {}
set gate_taps [expr {[$block findNet clk_trunk_gates] ne "NULL" ? {clk_trunk clk_trunk_gates} : {clk_trunk}}]
foreach tap [concat $tap_nets $gate_taps] {
  foreach iterm [[$block findNet $tap] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {$tap in $gate_taps && [[$inst getMaster] getName] ne $clock_gate_master} continue
    set below [subtree_sinks $iterm]
    if {![llength $below]} continue
    set pins {}
    foreach name $below { lappend pins [get_pins $name] }
    set delay_at [expr {$tap in $gate_taps ? [$inst getName] : "[$inst getName]/[[$iterm getMTerm] getName]"}]
    lappend roots [list $delay_at $pins]
  }
}

proc delay_pins {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { return [get_pins $name] }
  set pins {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}

# The target is the latest subtree before balancing, so that a subtree
# that overshoots by part of a buffer does not move it.
set inserted 0
for {set round 0} {$round < $balance_rounds} {incr round} {
  estimate_parasitics -placement
  set means {}
  foreach root $roots { lappend means [mean_arrival [lindex $root 1]] }
  if {$round == 0} { set latest [tcl::mathfunc::max {*}$means] }
  set early 0
  foreach root $roots mean $means {
    if {$latest - $mean <= $balance_tolerance} continue
    set pins [delay_pins [lindex $root 0]]
    set iterm [sta::sta_to_db_pin [lindex $pins 0]]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $balance_master -load_pins $pins -location [list [um $x] [um $y]] \
      -buffer_name clk_balance_$inserted -net_name clk_balance_net_$inserted
    incr inserted
    incr early
  }
  puts [format "balance round %2d: %d of %d subtrees early, means %.3f to %.3f ns, target %.3f ns" $round $early \
    [llength $roots] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $latest]
  if {!$early} break
}
puts "balance buffers $inserted"
detailed_placement

# -----------------------------------------------------------------------------
# Early leaves
# -----------------------------------------------------------------------------

# Subtrees of one mean still differ at their ends by up to 0.2 ns, where the
# builder stops a branch one level short. Registers more than leaf_window
# ahead of the latest clk sink are delayed one buffer a round, in groups
# that share a leaf net.
proc clk_sink_arrivals {} {
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    set clocks {}
    foreach clock [get_property $pin clocks] { lappend clocks [get_name $clock] }
    if {"clk" ni $clocks} continue
    lappend arrivals [list $pin [get_property $pin arrival_max_rise]]
  }
  return $arrivals
}

set leaf_buffers 0
for {set round 0} {$round < $leaf_rounds} {incr round} {
  estimate_parasitics -placement
  set arrivals [clk_sink_arrivals]
  set latest [tcl::mathfunc::max {*}[lmap entry $arrivals { lindex $entry 1 }]]
  set floor [expr {$latest - $leaf_window}]

  array unset early_pins
  foreach entry $arrivals {
    lassign $entry pin arrival
    if {$arrival >= $floor} continue
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    lappend early_pins([[$iterm getNet] getName]) [list $pin $x $y]
  }
  set groups [array names early_pins]
  foreach net $groups {
    set pins [lmap member $early_pins($net) { lindex $member 0 }]
    lassign [centroid $early_pins($net)] x y
    insert_buffer -buffer_cell $balance_master -load_pins $pins -location [list [um $x] [um $y]] \
      -buffer_name clk_leaf_$leaf_buffers -net_name clk_leaf_net_$leaf_buffers
    incr leaf_buffers
  }
  puts [format "leaf round %d: latest %.3f ns, %d leaf groups before %.3f ns" $round $latest [llength $groups] $floor]
  if {![llength $groups]} break
}
puts "leaf delay buffers $leaf_buffers"
detailed_placement

# -----------------------------------------------------------------------------
# Propagated clocks
# -----------------------------------------------------------------------------

estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir
report_clock_latency -include_internal_latency > $report_dir/cts_latency_pre_repair.txt
report_corners tree

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Placement's setup repair leaves chains of over 40 rebuffer cells (buf_2,
# about 0.11 ns each) on some of the worst paths. Chains of three or more
# are removed before the repair, which then rebuilds what the paths need.
set link {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set next [[$inst findITerm X] getNet]
  if {$next eq "NULL"} continue
  set loads {}
  foreach iterm [$next getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1 || ![string match rebuffer* [[[lindex $loads 0] getInst] getName]]} continue
  dict set link [$inst getName] [[[lindex $loads 0] getInst] getName]
}
set heads [dict keys $link]
foreach name [dict values $link] { set heads [lsearch -all -inline -exact -not $heads $name] }
set chained {}
foreach head $heads {
  set chain [list $head]
  while {[dict exists $link [lindex $chain end]]} { lappend chain [dict get $link [lindex $chain end]] }
  if {[llength $chain] >= 3} { lappend chained {*}$chain }
}
puts "rebuffer chains removed: [llength $chained] cells"
if {[llength $chained]} { remove_buffers {*}$chained }

set_dont_use sg13g2_buf_1
repair_design_both_modes {*}$wire_length_option

# -----------------------------------------------------------------------------
# Useful skew
# -----------------------------------------------------------------------------

# The filter's carry chains fail by more than any repair recovers, and their
# registers were clocked 0.2 ns ahead of the launching ones. A failing
# register is clocked one buffer later a round, while the paths it launches
# keep more slack than it has and its clock stays within the window above.
set skew_buffers 0
for {set round 0} {$round < $skew_rounds} {incr round} {
  estimate_parasitics -placement
  set latest [tcl::mathfunc::max {*}[lmap entry [clk_sink_arrivals] { lindex $entry 1 }]]
  # Path ends are read out first, because any later timing query frees them.
  set failing {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count $skew_endpoints -endpoint_path_count 1 -slack_max 0] {
    lappend failing [list [[sta::sta_to_db_pin [get_property $path endpoint]] getInst] [get_property $path slack]]
  }

  array unset late_pins
  foreach entry $failing {
    lassign $entry inst end_slack
    set clock_iterm [$inst findITerm CLK]
    set output [$inst findITerm Q]
    if {$clock_iterm eq "NULL" || $output eq "NULL" || [[$inst getMaster] getName] eq $clock_gate_master} continue
    set clock_pin [get_pins "[$inst getName]/CLK"]
    set launch_slack [get_property [get_pins "[$inst getName]/Q"] slack_max]
    if {![string is double -strict $launch_slack] || $launch_slack < $end_slack + 2 * $skew_step} continue
    if {[get_property $clock_pin arrival_max_rise] + $skew_step > $latest} continue
    lassign [$clock_iterm getAvgXY] found x y
    set late_pins([[$clock_iterm getNet] getName],[$inst getName]) [list $clock_pin $x $y]
  }

  array unset by_net
  foreach key [array names late_pins] {
    lappend by_net([lindex [split $key ,] 0]) $late_pins($key)
  }
  foreach net [array names by_net] {
    set pins [lmap member $by_net($net) { lindex $member 0 }]
    lassign [centroid $by_net($net)] x y
    insert_buffer -buffer_cell $balance_master -load_pins $pins -location [list [um $x] [um $y]] \
      -buffer_name clk_skew_$skew_buffers -net_name clk_skew_net_$skew_buffers
    incr skew_buffers
  }
  puts [format "skew round %d: %d registers on %d leaf nets delayed" $round [array size late_pins] [array size by_net]]
  if {![array size by_net]} break
}
puts "useful skew buffers $skew_buffers"
detailed_placement

# The repair strings rebuffer chains of its own again (trial F10: 18 buf_2
# in a row, 2.1 ns, on the worst path after the tree), so their inner links
# are taken out and the repair runs once more.
if {$setup_repair_passes > 0} {
  for {set round 0} {$round < 2} {incr round} {
    repair_timing -setup -setup_margin $setup_margin -max_passes $setup_repair_passes -repair_tns $setup_repair_tns
    remove_rebuffer_chains
    estimate_parasitics -placement
  }
}

# Hold is repaired at both corners, because the macro inputs need up to
# 0.8 ns of hold at the slow corner. With the tree balanced the misses are
# short paths, so no hold buffer may cost a failing setup path.
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose
global_connect

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_latency -include_internal_latency > $report_dir/cts_latency.txt
report_checks -path_delay max -group_path_count 10 -digits 3 > $report_dir/cts_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $report_dir/cts_hold.txt
report_checks -path_delay min -scenes fast -through [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "direction == input"] \
  -group_path_count 5 -digits 3 > $report_dir/cts_sram_hold.txt
report_corners repaired
report_tns
report_wns
report_design_area

save_stage 8_cts
