# Timing-driven global placement

source [file join [file dirname [info script]] setup.tcl]

load_stage 5_pdn
read_timing
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Lane fences
# Each lane is fenced into a column under its sample-buffer bank, lane c
# under bank c/2, with the logic cone behind its registers, since the flat
# netlist names only the registers after their module. The lanes' output
# registers stay free to move towards the lane adder, which gets a band
# along the bottom edge below the fences. The fences also stop short of
# the banks' read faces, where the capture registers sit.
set macros [sram_macros]
set core [[ord::get_db_block] getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set owners [dict create]
for {set lane 0} {$lane < 8} {incr lane} {
  lassign [macro_box [dict get $macros u_sb[expr {$lane / 2}]]] bank_left bank_bottom bank_right
  set middle [expr {($bank_left + $bank_right) / 2}]
  if {$lane % 2 == 0} {
    set left [expr {$lane == 0 ? $core_left : $bank_left - $macro_channel / 2}]
    set right $middle
  } else {
    set left $middle
    set right [expr {$lane == 7 ? $core_right : $bank_right + $macro_channel / 2}]
  }
  set top [expr {$bank_bottom - $macro_halo - $capture_depth}]
  fence_cone lane_$lane [list [list $left $adder_band $right $top]] \
    {^u_lane\\?\[([0-9]+)\\?\]} {\.out_[iq]\\?\[} $lane owners
}

set_placement_padding -masters $tie_cell -left 1 -right 1
global_placement -timing_driven -density $place_density

# The fences only steer global placement. Repair buffers join no fence, and
# legalisation would push every one of them out of the lane columns, so the
# fences go before the later stages.
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

save_stage 6_global_place
