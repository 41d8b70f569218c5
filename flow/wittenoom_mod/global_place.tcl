# Timing-driven global placement

source [file join [file dirname [info script]] setup.tcl]

load_stage 5_pdn
read_timing
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Lane fences
# Each lane is fenced into a column of the lane band with the logic cone
# behind its registers, since the flat netlist names only the registers
# after their module. The columns split the band evenly and follow the
# banks' order, lane c reading bank c mod 4, so that a bank that holds two
# rings gets two columns beside it rather than two lanes in one. The lanes'
# output registers stay free to move towards the lane adder, which gets a
# band along the bottom edge below the fences. The fences also stop short
# of the banks' read faces, where the capture registers sit.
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
set order [lsort -command {apply {{a b} {
  expr {($a % 4 - $b % 4) * 8 + ($a / 4 - $b / 4)}
}}} $lanes]
puts "lanes found: $lanes, columns in order $order"
lassign [macro_box [dict get $macros u_sb0]] bank_left bank_bottom
set top [expr {$bank_bottom - $macro_halo - $capture_depth}]
set column_width [expr {($core_right - $core_left) / [llength $order]}]
set owners [dict create]
set free_outputs [expr {[env_or PNR_ADDER_AT_BOTTOM 0] ? {^$} : {\.out_[iq]\\?\[}}]
set column 0
foreach lane $order {
  set left [expr {$core_left + $column * $column_width}]
  set right [expr {$left + $column_width}]
  fence_cone lane_$lane [list [list $left $adder_band $right $top]] \
    {^u_lane\\?\[([0-9]+)\\?\]} $free_outputs $lane owners
  incr column
}

# Lane adder
# At LANES = 8 global placement took the lane adder and the lanes' output
# registers above the SB row, 700 um from the DAC pins, since cells of no
# fence stay out of the lane fences and the adder band could not hold them
# all. Their sums and the lanes' outputs then crossed the SB row twice
# through the middle channel. Where PNR_ADDER_AT_BOTTOM is set, the adder
# is fenced to the middle of the bottom edge, under the lane fences, and
# each lane's output registers stay in its own fence, beside the lane's
# clock gate that clocks them.
if {[env_or PNR_ADDER_AT_BOTTOM 0]} {
  set middle [expr {($core_left + $core_right) / 2}]
  fence_cone adder [list [list [expr {$middle - 600}] [microns [$core yMin]] [expr {$middle + 600}] $adder_band]] \
    {^(u_lane_adder)\.} {^$} u_lane_adder owners
}

# DAC register file
# At LANES = 8 the placer split the DAC register file across the SB row,
# the lane registers below it and the bridge above, and their read-back and
# write decode filled the channel between SB1 and SB2 (517 of the 674 nets
# on its overflowed edges). Where PNR_DAC_REGS_IN_BAND is set, the file and
# the cone behind it stay in the lane band, so that only the bridge's own
# request fields and read data cross the SB row.
if {[env_or PNR_DAC_REGS_IN_BAND 0]} {
  fence_cone dac_regs [list [list $core_left [microns [$core yMin]] $core_right $top]] \
    {^(u_dac_regs)\.} {^$} u_dac_regs owners
}

# Port buffers
# Every port that switches gets its own buffer at the edge, so that no
# block logic hangs on a pin.
buffer_ports -inputs -outputs

set_placement_padding -masters $tie_cell -left 1 -right 1
global_placement -timing_driven -density $place_density

# Datapath reset synchronizers
# Each goes to its planned place ahead of scan stitching, with the bypass
# mux that drives its fan-out, and legalisation settles them later.
# Placement's repair can put a buffer between the synchronizer and its
# mux, which then move together, so such buffers go first.
source [file join [file dirname [info script]] trunks.tcl]
foreach {fanout spec} $reset_synchronizers {
  set synced [[ord::get_db_block] findInst "[lindex $spec 0].synced\$_DFF_PN0_"]
  while 1 {
    set between {}
    foreach iterm [[[$synced findITerm Q] getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {__(clk)?buf(buf)?_[0-9]+$} [[$inst getMaster] getName]]} {
        lappend between [plain [$inst getName]]
      }
    }
    if {![llength $between]} {
      break
    }
    remove_buffers $between
    puts "$fanout: buffers [join $between] removed between synchronizer and mux"
  }
}
foreach {fanout spec} $reset_synchronizers {
  lassign [reset_synchronizer [lindex $spec 0]] cells -
  lassign [reset_synchronizer_point $spec] x y
  set offset 0.0
  foreach inst $cells {
    $inst setLocation [dbu [expr {$x + $offset}]] [dbu $y]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + 12.0}]
  }
  puts [format "%s: synchronizer at %.0f %.0f" $fanout $x $y]
}

# The fences only steer global placement. Repair buffers join no fence, and
# legalisation would push every one of them out of the lane columns, so the
# fences go before the later stages.
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

save_stage 6_global_place
