# =============================================================================
# floorplan.tcl             L-shaped outline, rows and notch keep-out
# =============================================================================

source flow/settings.tcl
set_thread_count $thread_count
read_kit
read_verilog $build_dir/synth.v
link_design $::env(DESIGN_TOP)

# Every flop of the kit has a reset pin, so synthesis ties the reset-less
# ones high through one tie cell, whose net of over 7,000 pins global
# routing could not route. Each load gets a tie cell of its own, ahead of
# remove_buffers so that no buffer hides a tie load. The placement stage
# then lets nearby loads share one.
repair_tie_fanout -separation 0 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 0 [lindex $tie_high 0]/[lindex $tie_high 1]

# ABC's buffers are dropped here and repair inserts what placement needs.
remove_buffers

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# -----------------------------------------------------------------------------
# Measured area
# -----------------------------------------------------------------------------

set logic_area 0.0
set logic_cells 0
set flop_count 0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    continue
  }
  set logic_area [expr {$logic_area + $area}]
  incr logic_cells
  if {[$master isSequential] && ![string match *slgcp* [$master getName]]} {
    incr flop_count
  }
}

set plain_flop [[$tech getDb] findMaster sg13g2_dfrbpq_1]
set scan_master [[$tech getDb] findMaster $scan_flop_master]
set hold_master [[$tech getDb] findMaster $hold_cell_master]
set scan_delta [expr {[um [$scan_master getWidth]] * [um [$scan_master getHeight]] \
                    - [um [$plain_flop getWidth]] * [um [$plain_flop getHeight]]}]
set hold_area  [expr {$hold_cells * [um [$hold_master getWidth]] * [um [$hold_master getHeight]]}]
set placed_area [expr {($logic_area + $flop_count * $scan_delta) * $repair_growth + $hold_area}]

puts [format "logic cells       %8d" $logic_cells]
puts [format "flops             %8d" $flop_count]
puts [format "logic area        %10.0f um2" $logic_area]
puts [format "macros            %8d" $macro_count]
puts [format "macro area        %10.0f um2" $macro_area]
puts [format "placed estimate   %10.0f um2" $placed_area]

# -----------------------------------------------------------------------------
# Box size
# -----------------------------------------------------------------------------

set sram [[$tech getDb] findMaster $sram_master]
set macro_width  [um [$sram getWidth]]
set macro_height [um [$sram getHeight]]
set pair_height  [expr {2 * $macro_height + $macro_channel}]

# The L is three quarters of the box. Its core area sets the box at the
# planned aspect ratio, unless the lower left quarter cannot stack the store
# pair over two data bank pairs above the bottom tap band, in which case the
# height is set by that stack.
set l_area    [expr {($macro_area + $placed_area) / $target_utilization}]
set box_area  [expr {$l_area / 0.75}]
set core_w    [expr {sqrt($box_area / $aspect_ratio)}]
set core_h    [expr {$core_w * $aspect_ratio}]
set stack_h   [expr {2 * (3 * $pair_height + 2 * $pair_gap + 2 * $macro_edge_gap + $tap_band_rows * $row_height)}]
if {$core_h < $stack_h} {
  set core_h $stack_h
  set core_w [expr {$box_area / $core_h}]
}

set core_w [expr {ceil($core_w / (2 * $x_pitch)) * 2 * $x_pitch}]
set core_h [expr {ceil($core_h / (2 * $row_height)) * 2 * $row_height}]
puts [format "derived core box  %8.2f x %.2f um" $core_w $core_h]
lassign $core_box core_w core_h

set margin_x [expr {10 * $x_pitch}]
set margin_y [expr {2 * $row_height}]
set die_w [expr {$core_w + 2 * $margin_x}]
set die_h [expr {$core_h + 2 * $margin_y}]
set notch_x [expr {$margin_x + $core_w / 2}]
set notch_y [expr {$margin_y + $core_h / 2}]
set l_core  [expr {0.75 * $core_w * $core_h}]

puts [format "pair height       %8.2f um" $pair_height]
puts [format "stack height      %8.2f um" $stack_h]
puts [format "core box          %8.2f x %.2f um" $core_w $core_h]
puts [format "die box           %8.2f x %.2f um" $die_w $die_h]
puts [format "notch corner      %8.2f %.2f um" $notch_x $notch_y]
puts [format "L core area       %10.0f um2" $l_core]
puts [format "expected L util   %8.1f %%" [expr {100 * ($macro_area + $placed_area) / $l_core}]]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]

odb::dbIntProperty_create $block notch_x [dbu $notch_x]
odb::dbIntProperty_create $block notch_y [dbu $notch_y]

# -----------------------------------------------------------------------------
# Rows of the L
# -----------------------------------------------------------------------------

# Rows in the upper half stop at the notch edge.
set notch_x_dbu [dbu $notch_x]
set notch_y_dbu [dbu $notch_y]
set site_width  [dbu $x_pitch]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $notch_y_dbu} continue
  set name   [$row getName]
  set site   [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites  [expr {($notch_x_dbu - [lindex $origin 0]) / $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $site_width
}

# The tap bands along the bottom edge and the top edge of UL hold the wide
# Metal5 straps under the tap pads, so they carry no rows.
set band [dbu [expr {$tap_band_rows * $row_height}]]
set core_box [$block getCoreArea]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [$core_box yMin] + $band || [$box yMax] > [$core_box yMax] - $band} {
    odb::dbRow_destroy $row
  }
}

# -----------------------------------------------------------------------------
# Notch keep-out
# -----------------------------------------------------------------------------

set die_box [$block getDieArea]
set notch [list $notch_x_dbu $notch_y_dbu [$die_box xMax] [$die_box yMax]]

odb::dbBlockage_create $block {*}$notch
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  odb::dbObstruction_create $block $layer {*}$notch
}

# -----------------------------------------------------------------------------
# Tracks
# -----------------------------------------------------------------------------

# Tracks on the cells' grid: 0.48 across and 0.42 up on Metal1 to Metal5.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

save_stage 2_floorplan
