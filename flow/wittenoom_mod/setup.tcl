# Wittenoom-MOD layout settings, read by every stage

source [file join [file dirname [info script]] .. lib.tcl]

set design wittenoom_mod
set platform $::env(FLOW_HOME)/platforms/sky130hd
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set build_dir [file normalize [env_or PNR_BUILD build/pnr]]

# Views
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set macro_lefs [glob $sram_dir/lef/sky130_sram_*kbyte_1rw1r_32x*_8.lef]
set slow_lib $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
# The SRAMs' Liberty copies come from the make flow, without the 0.04 ns
# pin slew limit that no cell meets.
set macro_libs [glob -nocomplain $build_dir/views/sky130_sram_*.lib]
set site unithd

# Outline
# The die is an L, a box with the encoder's notch cut from its upper right
# corner. The notch is the encoder's frozen outline in every configuration;
# the eight-lane derivative takes its added area as height in the lower bar.
set die_width [env_or PNR_DIE_WIDTH 3136]
set die_height [env_or PNR_DIE_HEIGHT 2833]
set notch_width 1254
set notch_height 1275
set notch_x [expr {$die_width - $notch_width}]
set notch_y [expr {$die_height - $notch_height}]
set core_margin 5.0
set die_outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y \
  $notch_x $die_height 0 $die_height]
set core_outline [inset_outline $die_outline $core_margin]

# The polygon die comes with a placement blockage and an obstruction on
# every layer over the notch, from the floorplan and again from every DEF
# read, which keep tools that see only the bounding box out of it.
# Obstructions that start on the notch edge touch the frame pins and the
# strap ends there, and the router counts each as a short. They are drawn
# again from one wide-shape spacing of the kit's rules inside the notch, so
# that the pins keep the edge and no wire fits in the strip.
set notch_spacing {li1 0.17 met1 0.28 met2 0.28 met3 0.4 met4 0.4 met5 1.6}

proc redraw_notch_obstructions {} {
  set block [ord::get_db_block]
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  foreach layer [[ord::get_db_tech] getLayers] {
    set name [$layer getName]
    if {[dict exists $::notch_spacing $name]} {
      set gap [dbu [dict get $::notch_spacing $name]]
    } elseif {[$layer getType] eq "CUT"} {
      set gap [$layer getSpacing]
    } else {
      continue
    }
    odb::dbObstruction_create $block $layer [expr {[dbu $::notch_x] + $gap}] [dbu $::notch_y] \
      [dbu $::die_width] [dbu $::die_height]
  }
  if {![llength [$block getBlockages]]} {
    odb::dbBlockage_create $block [dbu $::notch_x] [dbu $::notch_y] [dbu $::die_width] [dbu $::die_height]
  }
}

# Macro plan
set macro_edge_gap 30.0
set macro_notch_gap 40.0
set macro_top_gap 40.0
set macro_channel 60.0
set bank_channel 85.0
set macro_row_band 100.0
set macro_x_grid 27.6
set macro_x_origin 30.36
set macro_y_grid 6.9
set macro_y_top_offset 0.8
set macro_halo 5.0
set capture_depth 15.0

# Instance name of each macro's wrapper, and how the macro is turned so that
# its read port faces its consumer.
set macro_orient {
  u_ib0 MX  u_ib1 MX  u_ib2 MX  u_ib3 MX
  u_mt  R0
  u_cs0 R180  u_cs1 R180
  u_sb0 MX  u_sb1 MX  u_sb2 MX  u_sb3 MX
}

# Pins
set pin_layer_vertical_edge met3
set pin_layer_horizontal_edge met2
set pin_length 2.0
set pin_pitch_vertical_edge 4.08
set pin_pitch_horizontal_edge 4.6

# Power grid
set power_net VDD
set ground_net VSS
set rail_width 0.48
set strap_width 1.6
set strap_pitch 27.6
set strap_offset 6.9

# Taps
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# Placement
set place_density 0.60
set adder_band 120.0
# Height of the DAC register file's strip where it has one (global_place.tcl)
set dac_regs_strip 55.0
set tie_cell sky130_fd_sc_hd__conb_1
# and2_0 draws its nitride poly cut 0.16 um inside its left edge between
# y = 1.345 and 1.9 um, and beside a cell whose cut reaches the edge there
# (o21ai_0, buf_1 and most others) the gap breaks npc.2, which only the
# sign-off deck sees. Of the cells in use no other one does this but
# conb_1, which gets placement padding instead.
set dont_use_cells {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__and2_0
}

# Timing
set signal_layers met1-met4
set clock_layers met3-met4

# Global route
set route_adjustments {met1 0.25 met2 0.2 met3 0.0 met4 0.0}
