# Global route, repair on its parasitics, antenna repair and the guides

source [file join [file dirname [info script]] setup.tcl]

# The stage starts from the DEF, because a database keeps the masters it
# was written with, and the SRAMs must now come from the run-time LEF
# copies that give every input pin a gate area for antenna repair.
set_thread_count [env_or PNR_THREADS 8]
set macro_lefs [glob $build_dir/views/sky130_sram_*.lef]
set fast_lib $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_lefs
read_liberty $slow_lib
read_liberty $fast_lib
foreach lib $macro_libs {
  read_liberty $lib
}
read_def $build_dir/10_post_cts.def
redraw_notch_obstructions
source [file join [file dirname [info script]] trunks.tcl]
hold_designed_nets

# Scenes
# Repair sees both modes at both corners, as after the tree, so that it
# keeps the hold fixes at the fast corner.
set func_sdc $::env(PNR_SDC)
set shift_sdc [env_or PNR_SHIFT_SDC [string map {.func. .shift.} $func_sdc]]
set ::clock_tree_built 1
proc read_modes {} {
  set_mode func
  read_sdc -mode func $::func_sdc
  set_mode shift
  read_sdc -mode shift $::shift_sdc
}

proc library_names {cell_lib} {
  set names [list [file rootname [file tail $cell_lib]]]
  foreach lib $::macro_libs {
    lappend names [file rootname [file tail $lib]]_lib
  }
  return $names
}

read_modes
foreach {corner lib} [list ss $slow_lib ff $fast_lib] {
  foreach mode {func shift} {
    define_scene ${corner}_$mode -mode $mode -liberty [library_names $lib]
  }
}
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1
file mkdir $build_dir/reports

# Layer adjustments
# With the placement's reserve (0.45, 0.35, 0.1, 0.1) the route overflowed
# by 67 tracks at LANES = 5 and 205 at LANES = 8, mostly across and mostly
# in the elbow under the IB block. Cells there are no denser than elsewhere
# and padding them did not help, so the load is nets passing through, while
# met4 carried 16% of the demand. met3 and met4 therefore keep no reserve,
# and met1 and met2 keep about the stock one.
set route_adjustments [env_or PNR_ROUTE_ADJUSTMENTS $route_adjustments]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose

# Repair on global-route parasitics
# The port budgets count from the clock arrivals, so the SDCs are read
# again once the wires are estimated.
estimate_parasitics -global_routing
read_modes
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min

# Sign-off's extraction gave a few long nets 5% to 13% more slew than
# this estimate, so slew and capacitance are repaired with a margin. A
# wire-length bound (600 and 400 um) and a larger margin (20%) were tried
# as well: each moved the misses to other nets and cost setup slack.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup
repair_timing -hold -hold_margin 0.05
detailed_placement

# An incremental route after the repair left a few tracks over, so the
# repaired layout is routed again whole.
global_route -congestion_report_file $build_dir/reports/congestion_repaired.rpt -verbose

# Antennas
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement
check_antennas -report_file $build_dir/reports/antenna_global_route.rpt

write_guides $build_dir/11_global_route.guide
save_stage 11_global_route

# Reports
estimate_parasitics -global_routing
report_design_area
puts [format "cell area %.0f um2, cells %d" [std_cell_area] [llength [[ord::get_db_block] getInsts]]]
report_wire_length -summary -global_route
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
