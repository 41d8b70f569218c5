# Detailed route on met1 to met4 and the router's rule check

source [file join [file dirname [info script]] setup.tcl]

load_stage 11_global_route
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build_dir/reports

# The router's result depends on how many threads share the work, so the
# count is fixed here rather than taken from the environment.
set_thread_count 8

detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -or_seed 0 \
  -output_drc $build_dir/reports/detail_route_drc.rpt -verbose 1

# Checks
check_antennas -report_file $build_dir/reports/antenna_detail_route.rpt
check_wiring
drt::check_drc -output_file $build_dir/reports/drc.rpt

save_stage 12_detail_route

# Scenes
set fast_lib $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty $fast_lib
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
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_modes

# Reports
report_design_area
puts [format "cell area %.0f um2, cells %d" [std_cell_area] [llength [[ord::get_db_block] getInsts]]]
report_wire_length -summary -detailed_route
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
