# Port pins on the planned edges

source [file join [file dirname [info script]] setup.tcl]

load_stage 2_scan_swap

set macros [sram_macros]
lassign [macro_box [dict get $macros u_sb0]] - sb_bottom - sb_top
lassign [macro_box [dict get $macros u_mt]] - mt_bottom - mt_top
lassign [macro_box [dict get $macros u_ib1]] - ib_bottom

# Frame port on the notch's inner edge, between the notch corner and the
# input buffer
set frm_ports [ports_matching {frm_valid frm_ready frm_start frm_carrier* frm_pls* frm_data* frm_space*}]
place_port_row $frm_ports $pin_layer_vertical_edge right $notch_x \
  [expr {($notch_y + $ib_bottom) / 2}] $pin_pitch_vertical_edge

# DAC output in the middle of the bottom edge
place_port_row [ports_matching {dac_i* dac_q*}] $pin_layer_horizontal_edge bottom 0 \
  [expr {$die_width / 2.0}] $pin_pitch_horizontal_edge

# Clocks and resets on the left edge, each in the band of its own logic.
# The DAC pins sit halfway up the lane band, or, in a taller band, at the
# distance below the SB row that PNR_DAC_PIN_BELOW_SB gives, so that the DAC
# trunk reaches the SB read faces no farther than from the grades' pin.
set dac_pin_y [expr {$sb_bottom / 2}]
if {[env_or PNR_DAC_PIN_BELOW_SB 0] > 0} {
  set dac_pin_y [expr {$sb_bottom - $::env(PNR_DAC_PIN_BELOW_SB)}]
}
place_port_row [ports_matching {rst_dac_n clk_dac}] $pin_layer_vertical_edge left 0 \
  $dac_pin_y $pin_pitch_vertical_edge
place_port_row [ports_matching {rst_core_n clk_core}] $pin_layer_vertical_edge left 0 \
  [expr {($sb_top + $mt_bottom) / 2}] $pin_pitch_vertical_edge

# Register port, its clock and the scan ports along the upper bar
set upper_ports [ports_matching {scan_out* scan_in* scan_mode scan_en rst_cfg_n clk_cfg cfg_req cfg_write cfg_ack cfg_addr* cfg_wdata* cfg_rdata*}]
place_port_row $upper_ports $pin_layer_vertical_edge left 0 \
  [expr {($mt_top + $die_height) / 2}] $pin_pitch_vertical_edge

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports with no planned edge: $unplaced"
}

save_stage 3_pins
