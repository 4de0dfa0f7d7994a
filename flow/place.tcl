# =============================================================================
# place.tcl                 global placement, legalization and placed timing
# =============================================================================

source flow/settings.tcl
source flow/repair_procs.tcl
open_stage 6_pdn
read_liberty $sram_lib(slow)
kit_rc
source constraints/func.sdc
set_dont_use $dont_use

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Registers at the macro pins
# Each register that drives macro inputs and nothing else, or that captures
# a macro output, is set beside its pins outside the halo and held there
# through global placement, so that the rest of the logic is placed around
# it. The macros block Metal1 to Metal4, and a register placed away from its
# pin leaves the channel nets a detour round the channel ends.
set block [ord::get_db_block]
set halo [dbu $macro_halo]
set row  [dbu $row_height]

# Diodes beside the macro inputs (flow/pin_antennas.tcl), in the first row
# outside the halo; the pin registers take the row beyond.
source flow/pin_antennas.tcl
set pin_diodes [reserve_pin_antennas $block $antenna_master $halo $row]
puts "diodes beside macro inputs: [llength $pin_diodes]"

array unset pin_targets
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set y [pin_row_y $box $y $halo $row register]
    set registers {}
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $macro || [[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} continue
      if {[$iterm getIoType] eq "INPUT" && [$other isOutputSignal]} {
        set only_macros 1
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} { set only_macros 0 }
        }
        if {$only_macros && [llength [$net getBTerms]] == 0} { lappend registers $inst }
      } elseif {[$iterm getIoType] eq "OUTPUT" && [$other isInputSignal]} {
        lappend registers $inst
      }
    }
    foreach inst $registers { lappend pin_targets([$inst getName]) [list $x $y] }
  }
}
set pin_registers {}
foreach name [array names pin_targets] {
  set inst [$block findInst $name]
  set sum_x 0
  set sum_y 0
  foreach target $pin_targets($name) {
    set sum_x [expr {$sum_x + [lindex $target 0]}]
    set sum_y [expr {$sum_y + [lindex $target 1]}]
  }
  set count [llength $pin_targets($name)]
  $inst setLocation [expr {$sum_x / $count - [[$inst getMaster] getWidth] / 2}] [expr {$sum_y / $count}]
  $inst setPlacementStatus FIRM
  lappend pin_registers $inst
}
puts "registers held at macro pins: [llength $pin_registers]"

# Pair channels
# A cell in the channel between the two macros of a pair reaches the rest of
# the L only round the channel's ends (trial F7: CORDIC stages between the
# bank 3 macros and probe logic between the tag pairs, each with a net of
# 1.5 to 2 ns at global route). Soft blockages keep global placement out of
# the channels, where only the pin registers stand, and still let the
# legalizer put repair and hold buffers there.
set channel_blockages {}
foreach lower [$block getInsts] {
  if {![[$lower getMaster] isBlock]} continue
  set low [$lower getBBox]
  foreach upper [$block getInsts] {
    if {![[$upper getMaster] isBlock]} continue
    set high [$upper getBBox]
    set gap [expr {[$high yMin] - [$low yMax]}]
    if {[$high xMin] != [$low xMin] || $gap <= 0 || $gap > [dbu [expr {$macro_channel + 1}]]} continue
    set channel [odb::dbBlockage_create $block [$low xMin] [expr {[$low yMax] + $halo}] [$low xMax] [expr {[$high yMin] - $halo}]]
    $channel setSoft
    lappend channel_blockages $channel
  }
}
puts "pair channels kept for pin registers: [llength $channel_blockages]"

# Timing-driven: the placer reweights the nets of failing paths at its
# overflow checkpoints. Without it the cache probe's registers spread from
# the tag column to LR (run P13) and its paths crossed the die twice.
global_placement -density $place_density -pad_left 1 -pad_right 1 -timing_driven
foreach inst [concat $pin_registers $pin_diodes] { $inst setPlacementStatus PLACED }
foreach channel $channel_blockages { odb::dbBlockage_destroy $channel }
source flow/scan_stitch.tcl

# Shared tie cells
# The floorplan stage gives every tie load a tie cell of its own, 13,298
# cells and 1.9 points of the L on the level RTL. Loads of one kind in a
# strip of rows share one tie cell within the group width, up to the
# fanout limit, and the cell is set at the centre of its loads.
proc share_tie {group port} {
  lassign [lindex $group 0] x y load tie
  set net [[$tie findITerm $port] getNet]
  set sum_x 0
  set sum_y 0
  foreach entry $group {
    lassign $entry x y load other
    incr sum_x $x
    incr sum_y $y
    if {$other eq $tie} continue
    set other_net [$load getNet]
    $load disconnect
    $load connect $net
    if {[llength [$other_net getITerms]] == 1} {
      odb::dbInst_destroy $other
      odb::dbNet_destroy $other_net
    }
  }
  set master [$tie getMaster]
  set count [llength $group]
  $tie setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] [expr {$sum_y / $count - [$master getHeight] / 2}]
  $tie setPlacementStatus PLACED
}

set strip_height [dbu [expr {$tie_strip_rows * $row_height}]]
set group_width  [dbu $tie_group_width]
foreach tie [list $tie_high $tie_low] {
  lassign $tie cell port
  set strips [dict create]
  set load_count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $cell} continue
    set net [[$inst findITerm $port] getNet]
    if {[llength [$net getBTerms]] > 0} continue
    # The stitch takes each scan output port off the constant net, which
    # leaves its tie cell without a load.
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      continue
    }
    foreach load [$net getITerms] {
      if {[$load getInst] eq $inst} continue
      lassign [$load getAvgXY] found x y
      dict lappend strips [expr {$y / $strip_height}] [list $x $y $load $inst]
      incr load_count
    }
  }
  set group_count 0
  foreach strip [dict keys $strips] {
    set group {}
    foreach entry [lsort -integer -index 0 [dict get $strips $strip]] {
      if {[llength $group] == $tie_fanout || ([llength $group] > 0 && [lindex $entry 0] - [lindex $group 0 0] > $group_width)} {
        share_tie $group $port
        incr group_count
        set group {}
      }
      lappend group $entry
    }
    share_tie $group $port
    incr group_count
  }
  puts "tie cells $cell: $group_count for $load_count loads"
}
puts "diodes connected to their pins' nets: [llength [connect_pin_antennas $block $antenna_master]] nets"

estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# The kit's fanout limit of 8 makes repair_design split every wide net into
# a chain of buffers. Built from buf_1 those chains cost up to 3 ns on a
# multiplier operand, so the smallest buffer is kept out of the repair.
set_dont_use sg13g2_buf_1
# Chains of buf_2 split the reset nets at the fanout limit, each stage
# driving up to 0.33 pF at 1 ns (run P13, recovery path of rst_n), so the
# fanout repair starts from buf_4.
set_dont_use sg13g2_buf_2

# Port buffers
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
repair_design_both_modes {*}$wire_length_option
unset_dont_use sg13g2_buf_2

# Timing repair on unlegalized cells lost about 1 ns at legalization, so
# the cells are legalized first and repair works on their real positions.
detailed_placement
estimate_parasitics -placement
save_stage 7_place_legal

# repair_timing stops for good after two rounds of 200 moves without TNS
# progress, which the macro read paths of the cache reach early. Each call
# starts afresh, and the fourth still gains on the datapath.
# Each round ends by taking out the chains of single-load rebuffer cells that
# repair_timing strings on side paths: run P13 carried 55 in a row (6.3 ns)
# on its worst path, and removing the 387 inner links alone took the placed
# WNS from -2.27 to -1.65 ns.
for {set round 0} {$round < 4} {incr round} {
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 200
  remove_rebuffer_chains
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------

detailed_placement
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Placed timing, slow corner, func mode
# -----------------------------------------------------------------------------

estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir
check_setup -verbose > $report_dir/place_check_setup.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $report_dir/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/place_hold.txt
report_wns
report_tns
report_worst_slack -max
report_design_area

save_stage 7_place
write_verilog $build_dir/7_place.v
