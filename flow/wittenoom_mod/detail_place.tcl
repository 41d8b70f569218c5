# Repair, legalisation and the placed reports

source [file join [file dirname [info script]] setup.tcl]

load_stage 6_scan_stitch
read_timing
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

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
