# Outline, rows, tracks, macros and blockages

source [file join [file dirname [info script]] setup.tcl]

set_thread_count [env_or PNR_THREADS 8]
read_views
read_verilog $::env(PNR_NETLIST)
link_design $design

# Die and core
initialize_floorplan -die_area $die_outline -core_area $core_outline -site $site
source $platform/make_tracks.tcl

# Notch
redraw_notch_obstructions

# Macros
set macros [sram_macros]
foreach key [dict keys $macros] {
  if {![dict exists $macro_orient $key]} {
    error "no orientation planned for macro $key"
  }
}
lassign [macro_size [dict get $macros u_sb0]] big_width big_height
lassign [macro_size [dict get $macros u_cs0]] small_width small_height

proc macro_x_up {value} {
  return [snap_up $value $::macro_x_origin $::macro_x_grid]
}

proc macro_x_down {value} {
  return [snap_down $value $::macro_x_origin $::macro_x_grid]
}

# Top edges sit 0.8 um above a multiple of 6.9 um, where the SRAM pins have
# routed cleanly on sky130. At 2.5 and 3.6 um above, global routing
# overflowed along the macro edges.
proc macro_top_down {value} {
  return [snap_down $value $::macro_y_top_offset $::macro_y_grid]
}

proc place_planned {key x y} {
  place_sram [dict get $::macros $key] $x $y [dict get $::macro_orient $key]
}

# Symbol table and context store under the notch
set row_top [macro_top_down [expr {$notch_y - $macro_notch_gap}]]
set mt_x [macro_x_up $macro_edge_gap]
place_planned u_mt $mt_x [expr {$row_top - $big_height}]
set cs0_x [macro_x_up [expr {$notch_x + $macro_notch_gap}]]
set cs1_x [macro_x_up [expr {$cs0_x + $small_width + $macro_channel}]]
place_planned u_cs0 $cs0_x [expr {$row_top - $small_height}]
place_planned u_cs1 $cs1_x [expr {$row_top - $small_height}]

# Sample buffer
set sb_top [macro_top_down [expr {$row_top - $big_height - $macro_row_band}]]
set sb_y [expr {$sb_top - $big_height}]
set x [macro_x_up $macro_edge_gap]
foreach key {u_sb0 u_sb1 u_sb2 u_sb3} {
  place_planned $key $x $sb_y
  set x [macro_x_up [expr {$x + $big_width + $bank_channel}]]
}

# Input buffer, 2x2 in the corner of the upper bar
set ib_right_x [macro_x_down [expr {$notch_x - $macro_notch_gap - $big_width}]]
set ib_left_x [macro_x_down [expr {$ib_right_x - $macro_channel - $big_width}]]
set ib_upper_y [expr {[macro_top_down [expr {$die_height - $macro_top_gap}]] - $big_height}]
set ib_lower_y [expr {[macro_top_down [expr {$ib_upper_y - $macro_channel}]] - $big_height}]
place_planned u_ib0 $ib_left_x $ib_lower_y
place_planned u_ib1 $ib_right_x $ib_lower_y
place_planned u_ib2 $ib_left_x $ib_upper_y
place_planned u_ib3 $ib_right_x $ib_upper_y

# Outline check
lassign [macro_box [dict get $macros u_sb3]] - - sb_right
lassign [macro_box [dict get $macros u_cs1]] - - cs_right
if {$sb_right > $die_width - $macro_edge_gap || $cs_right > $die_width - $macro_edge_gap} {
  error "macros do not fit the outline: sample buffer ends at $sb_right, context store at $cs_right"
}
if {$ib_left_x < $macro_edge_gap || $ib_lower_y < $notch_y} {
  error "input buffer does not fit the upper bar"
}

# Channels
# Soft blockages keep the global placer out of the channels, which it would
# otherwise fill with logic that blocks their mouths for routing. Timing
# repair may still put buffers there. A strip along each read face stays
# open for the capture registers.
proc box_of {key} {
  return [macro_box [dict get $::macros $key]]
}

foreach {left right} {u_ib0 u_ib1 u_ib2 u_ib3 u_sb0 u_sb1 u_sb1 u_sb2 u_sb2 u_sb3 u_cs0 u_cs1} {
  lassign [box_of $left] - y1 x1 y2
  lassign [box_of $right] x2 y3 - y4
  add_soft_blockage $x1 [expr {min($y1, $y3)}] $x2 [expr {max($y2, $y4)}]
}

lassign [box_of u_ib0] ib_x1 - - ib_lower_top
lassign [box_of u_ib3] - ib_upper_bottom ib_x2 ib_top
add_soft_blockage $ib_x1 $ib_lower_top $ib_x2 [expr {$ib_upper_bottom - $capture_depth}]
add_soft_blockage [lindex [box_of u_ib2] 2] [expr {$ib_upper_bottom - $capture_depth}] \
  [lindex [box_of u_ib3] 0] $ib_upper_bottom

lassign [box_of u_mt] mt_x1 mt_y1 mt_x2
add_soft_blockage $mt_x1 $sb_top $mt_x2 $mt_y1

lassign [box_of u_cs0] cs_x1 cs_y1 - cs_top
lassign [box_of u_cs1] - - cs_x2
add_soft_blockage $cs_x1 $sb_top $cs_x2 [expr {$cs_y1 - $capture_depth}]
add_soft_blockage [lindex [box_of u_cs0] 2] [expr {$cs_y1 - $capture_depth}] \
  [lindex [box_of u_cs1] 0] $cs_y1

# Keep-outs between macros and the edges
lassign [box_of u_sb0] sb_x1 sb_y1 - sb_y2
add_soft_blockage 0 $sb_y1 $sb_x1 $sb_y2
add_soft_blockage 0 $mt_y1 $mt_x1 $row_top
add_soft_blockage $ib_x1 $ib_top $ib_x2 $die_height
add_soft_blockage $ib_x2 [lindex [box_of u_ib1] 1] $notch_x $ib_top
add_soft_blockage $cs_x1 $cs_top $cs_x2 $notch_y

save_stage 1_floorplan
