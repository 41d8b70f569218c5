# A timing model written as views.tcl writes it, but straight from the
# mode's own SDC, whose clocks are ideal until the flow propagates them

source [file join [file dirname [info script]] .. .. flow wittenoom_mod setup.tcl]

set corner $::env(CASE_VIEW_CORNER)

read_lefs
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $build_dir/13_finish.odb
read_spef $build_dir/handoff/$design.$corner.spef
read_sdc [env_or PNR_FUNC_SDC constraints/$design.func.sdc]
write_timing_model -library_name ${design}_$corner $::env(CASE_VIEW_LIB)
