# Repair, legalisation and the placed reports

source [file join [file dirname [info script]] setup.tcl]

load_stage 6_scan_stitch
read_timing
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Datapath reset fan-outs
# The trunks' geometry is laid here, from the placed taps, so that each
# reset fan-out follows its clock trunk's topology from its synchronizer.
# buf_16 stages carry the reset to each tap region and only the levels
# below are left to repair. The tree stage builds the clock trunks on the
# same geometry.
source [file join [file dirname [info script]] trunks.tcl]
# Scan stitching's repair can buffer a synchronizer's output where the chain
# takes it far away. Where such a buffer takes the bypass mux off the
# synchronizer's output, the buffers go as after global placement; where
# the mux stays on it, as in the grades, nothing moves.
set mux_lost 0
foreach {fanout spec} $reset_synchronizers {
  if {[catch {reset_synchronizer [lindex $spec 0]}]} {
    set mux_lost 1
  }
}
if {$mux_lost} {
  clear_synchronizer_buffers
}
set reset_region 40
set fanouts [dict create]
foreach {fanout spec} $reset_synchronizers {
  lassign [reset_synchronizer [lindex $spec 0]] cells net
  lassign [[[lindex $cells end] findITerm X] getAvgXY] - x y
  dict set fanouts $fanout [list [lindex $spec 1] [microns $x] [microns $y]]
}
trunk_geometry {clk_dac clk_core} $fanouts
# Buffers that placement put on a fan-out go, bufbuf cells among them, so
# that the stages start from the whole net.
proc fanout_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {__(clk)?buf(buf)?_[0-9]+$} [[$inst getMaster] getName]]} {
      lappend found [plain [$inst getName]] {*}[fanout_buffers [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

foreach {fanout spec} $reset_synchronizers {
  lassign [reset_synchronizer [lindex $spec 0]] cells net
  set buffers [fanout_buffers $net]
  if {[llength $buffers]} {
    remove_buffers $buffers
    puts "$fanout: [llength $buffers] placement buffers removed"
  }
  lassign [reset_synchronizer [lindex $spec 0]] cells net
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [concat [pin_name $iterm] [iterm_xy $iterm]]
    }
  }
  if {[llength $pins] < 1000} {
    error "$fanout: [llength $pins] loads, the fan-out is already buffered"
  }
  set entries [assign_to_taps fanouts $fanout $pins]
  set made [build_stages [trunk_stages fanouts $fanout] $entries $reset_cell $fanout]
  # Below each tap the loads are split by halves down to regions of
  # reset_region loads, four parts a level, since repair strings long chains
  # of buffers on a net of a thousand loads; repair then sees only the
  # regions.
  set regions 0
  foreach stage [trunk_stages fanouts $fanout] {
    set id [dict get $stage id]
    if {[dict get $stage kind] eq "tap" && [dict exists $made $id]} {
      set inst [[ord::get_db_block] findInst [dict get $made $id]]
      incr regions [llength [designed_fanout [[$inst findITerm X] getNet] ${fanout}_fan_[dict get $stage tap] \
        $reset_cell $reset_region 2 [env_or PNR_FANOUT_ROW_SPLIT 0]]]
    }
  }
  puts [format "%s: %d loads in %d tap regions, %d stages, %d leaf regions" $fanout [llength $pins] \
    [dict size $entries] [dict size $made] $regions]
}
hold_designed_nets resets

estimate_parasitics -placement
repair_design

# conb_1 beside some cells breaks npc.2, so it keeps a site free each side.
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 7_detail_place
write_def $build_dir/placed.def

# Reports
estimate_parasitics -placement
report_design_area
set macro_area 0.0
foreach inst [dict values [sram_macros]] {
  lassign [macro_size $inst] width height
  set macro_area [expr {$macro_area + $width * $height}]
}
set cell_area [std_cell_area]
set core_area [outline_area $core_outline]
puts [format "cell area %.0f um2, macro area %.0f um2, L core %.0f um2, utilization %.2f%%" \
  $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
report_wns
report_tns
report_clock_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
