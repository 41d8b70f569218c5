# Hand-off views of the routed block, one corner and mode to a session

source [file join [file dirname [info script]] setup.tcl]

set corner [env_or PNR_CORNER tt_025C_1v80]
set mode [env_or PNR_MODE func]
set step [env_or PNR_VIEW_STEP constraints]
set views_dir $build_dir/handoff
set rc_rules [dict create ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min]
set rc_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rc_rules $corner].calibre
set constraints_dir [file dirname $::env(PNR_SDC)]
file mkdir $views_dir

# Only this corner's Liberty is loaded. With several corners in one
# session the timing model takes the slow clock-to-output at every one.
set_thread_count [env_or PNR_THREADS 8]
read_lefs
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $build_dir/13_finish.odb

switch $step {
  constraints {
    # Parasitics come first, so that the port budgets count from the clock
    # arrivals of the extracted tree.
    if {$mode eq "func"} {
      extract_parasitics -ext_model_file $rc_file
      write_spef $views_dir/$design.$corner.spef
    }
    read_spef $views_dir/$design.$corner.spef
    set ::clock_tree_built 1
    read_sdc $constraints_dir/$design.$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc $views_dir/$design.$mode.$corner.sdc

    if {$mode eq "func"} {
      # The timing model is written from a copy without driving cells,
      # which would otherwise count the port driver into every arc.
      set source [open $views_dir/$design.$mode.$corner.sdc]
      set target [open $views_dir/$design.$mode.$corner.model.sdc w]
      foreach line [split [read $source] \n] {
        if {![string match set_driving_cell* $line]} {
          puts $target $line
        }
      }
      close $source
      close $target
    }

    report_wns
    report_tns
    report_worst_slack -min

    if {$corner eq "tt_025C_1v80" && $mode eq "func"} {
      write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
      write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_*} \
        $views_dir/$design.v

      # The abstract blocks the whole bounding box, notch included, where
      # the encoder sits. Each blockage is cut back to the L.
      set file [open $views_dir/$design.lef]
      set text [read $file]
      close $file
      set whole [format {RECT  0 0 %g %g ;} $die_width $die_height]
      set lower [format {RECT  0 0 %g %g ;} $die_width $notch_y]
      set upper [format {RECT  0 %g %g %g ;} $notch_y $notch_x $die_height]
      set text [string map [list $whole "$lower\n     $upper"] $text]
      set file [open $views_dir/$design.lef w]
      puts -nonewline $file $text
      close $file
    }
  }
  timing {
    read_spef $views_dir/$design.$corner.spef
    read_sdc $views_dir/$design.$mode.$corner.model.sdc
    write_timing_model -library_name ${design}_$corner $views_dir/$design.$corner.lib
  }
  default {
    error "unknown view step $step"
  }
}
