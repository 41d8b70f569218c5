# Timing and hold repair behind the tree, both modes at both corners

source [file join [file dirname [info script]] setup.tcl]

set_thread_count [env_or PNR_THREADS 8]
set fast_lib $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set func_sdc $::env(PNR_SDC)
set shift_sdc [env_or PNR_SHIFT_SDC [string map {.func. .shift.} $func_sdc]]

# Scenes
read_lefs
read_liberty $slow_lib
read_liberty $fast_lib
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $build_dir/9_skew.odb

# The SRAM views name their libraries after the file, with _lib added.
proc library_names {cell_lib} {
  set names [list [file rootname [file tail $cell_lib]]]
  foreach lib $::macro_libs {
    lappend names [file rootname [file tail $lib]]_lib
  }
  return $names
}

proc read_modes {} {
  set_mode func
  read_sdc -mode func $::func_sdc
  set_mode shift
  read_sdc -mode shift $::shift_sdc
}

read_modes
define_scene ss_func -mode func -liberty [library_names $slow_lib]
define_scene ff_func -mode func -liberty [library_names $fast_lib]
define_scene ss_shift -mode shift -liberty [library_names $slow_lib]
define_scene ff_shift -mode shift -liberty [library_names $fast_lib]
source $platform/setRC.tcl
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Port budgets follow the tree
# The SDCs place port delays at the registers' mean clock arrival, which
# exists only once the tree is built, so they are read again.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

proc report_scenes {label} {
  foreach scene [get_scenes] {
    set scene_name [get_name $scene]
    set_mode [lindex [split $scene_name _] 1]
    foreach clock [all_clocks] {
      set clock_name [get_name $clock]
      foreach {side kind} {max setup min hold} {
        set worst ""
        set total 0.0
        set failing 0
        foreach path [find_timing_paths -scenes $scene_name -path_group $clock_name -path_delay $side \
                        -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
          set slack [get_property $path slack]
          set total [expr {$total + $slack}]
          incr failing
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
        if {$worst eq ""} {
          set paths [find_timing_paths -scenes $scene_name -path_group $clock_name -path_delay $side \
                       -sort_by_slack -group_path_count 1]
          set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "nan"}]
        }
        puts [format "%-8s %-9s %-9s %-5s worst %8.3f tns %9.3f failing %d" \
          $label $scene_name $clock_name $kind $worst $total $failing]
      }
    }
    foreach {side kind} {max setup min hold} {
      set paths [find_timing_paths -scenes $scene_name -path_delay $side -sort_by_slack -group_path_count 1]
      puts [format "%-8s %-9s %-9s %-5s worst %8.3f" $label $scene_name all $kind [get_property [lindex $paths 0] slack]]
    }
  }
}

report_scenes tree

# Slew and load
# The tree's buffers load the nets that reach them, so the limits are
# checked again ahead of timing.
repair_design

# Setup
repair_timing -setup -setup_margin 0.0

# Hold
# The margin covers what routing adds to the tree's skew after placement
# estimates, which the tree builder puts at up to 0.2 ns on the long trunks.
set hold_margin 0.15
repair_timing -hold -hold_margin $hold_margin

set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 10_post_cts

# Reports
report_scenes repaired
foreach scene {ss_func ff_func} {
  report_clock_latency -scenes $scene
}
report_design_area
puts [format "cell area %.0f um2" [std_cell_area]]
report_check_types -max_slew -max_capacitance -max_fanout -violators
