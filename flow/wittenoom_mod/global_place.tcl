# Timing-driven global placement

source [file join [file dirname [info script]] setup.tcl]

load_stage 5_pdn
read_timing
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Lane fences
# Each lane is fenced into a column under its sample-buffer bank, lane c
# under bank c mod 4, with the logic cone behind its registers, since the
# flat netlist names only the registers after their module. Lanes b and
# b+4 share bank b and split its column, the lower ring on the left. The
# lanes' output registers stay free to move towards the lane adder, which
# gets a band along the bottom edge below the fences. The fences also stop
# short of the banks' read faces, where the capture registers sit.
set macros [sram_macros]
set core [[ord::get_db_block] getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set lanes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane] && $lane ni $lanes} {
    lappend lanes $lane
  }
}
set lanes [lsort -integer $lanes]
puts "lanes found: $lanes"
set owners [dict create]
foreach lane $lanes {
  set bank [expr {$lane % 4}]
  lassign [macro_box [dict get $macros u_sb$bank]] bank_left bank_bottom bank_right
  set middle [expr {($bank_left + $bank_right) / 2}]
  set left [expr {$bank == 0 ? $core_left : $bank_left - $macro_channel / 2}]
  set right [expr {$bank == 3 ? $core_right : $bank_right + $macro_channel / 2}]
  set shared [expr {$lane < 4 ? [expr {$lane + 4}] in $lanes : 1}]
  if {$shared && $lane < 4} {
    set right $middle
  } elseif {$shared} {
    set left $middle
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
