# Datapath reset assertion into the register files, on the routed netlist
#
# Each datapath reset asserts on its synchronizer's second stage, and the
# flops that it clears feed the register files that keep their values over
# it. Sign-off times the reset pins for recovery and removal only, so here
# the clear arcs are enabled and every path from the synchronizer through a
# cleared flop to a register file input is timed at one corner: setup at ss,
# hold at ff. The synchronizers' own resets must come from their own pins.

set kit $::env(PDK_ROOT)/sky130A/libs.ref
set corner $::env(RESET_CHECK_CORNER)
set netlist $::env(RESET_CHECK_NETLIST)
set spef $::env(RESET_CHECK_SPEF)
set sdc_file $::env(RESET_CHECK_SDC)
set sram_views $::env(RESET_CHECK_SRAM_VIEWS)
set limit_ns [expr {[info exists ::env(RESET_CHECK_MARGIN)] ? $::env(RESET_CHECK_MARGIN) : 0.0}]

# synchronizer, clock, own pin, other pin, register file instance patterns,
# and the datapath registers among them
set datapaths {
  u_reset_core_dp clk_core rst_core_n rst_dac_n {u_core_regs.* u_symbol_table.*} {}
  u_reset_dac_dp clk_dac rst_dac_n rst_core_n {u_dac_regs.*} {u_dac_regs.count*}
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc check {} {
  global kit corner netlist spef sdc_file sram_views limit_ns datapaths

  foreach file [list $netlist $spef $sdc_file] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  set srams [glob -nocomplain $sram_views/sky130_sram_*.lib]
  if {[llength $srams] != 2} {
    error "expected the two SRAM views in $sram_views, found [llength $srams]"
  }
  switch $corner {
    ss_100C_1v60 { set delay max }
    ff_n40C_1v95 { set delay min }
    default { error "corner $corner is neither the slow nor the fast one" }
  }

  read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  foreach lib $srams {
    read_liberty $lib
  }
  read_verilog $netlist
  link_design wittenoom_mod
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  read_spef $spef
  set ::sta_preset_clear_arcs_enabled 1

  set failed 0
  foreach {synchronizer clock own other files datapath_regs} $datapaths {
    # The synchronizer's flops: cleared by the own pin only, the other pin at D
    set stages {}
    foreach stage {meta synced} {
      set cell [get_cells -quiet "$synchronizer.$stage*"]
      if {[llength $cell] != 1} {
        error "expected one flop $synchronizer.$stage, found [llength $cell]"
      }
      lappend stages $cell
      set sources [lsort -unique [lmap pin [get_fanin -to [get_pins [get_full_name $cell]/RESET_B] -startpoints_only] {get_full_name $pin}]]
      if {$sources ne [list $own]} {
        puts "FAIL reset  $synchronizer.$stage is cleared from {$sources}, not from $own alone"
        incr failed
      } else {
        puts "PASS reset  $synchronizer.$stage is cleared from $own alone"
      }
    }
    set sources [lmap pin [get_fanin -to [get_pins [get_full_name [lindex $stages 0]]/D] -startpoints_only] {get_full_name $pin}]
    if {[lsearch -exact $sources $other] < 0} {
      puts "FAIL reset  $synchronizer.meta does not sample $other"
      incr failed
    }

    # Register file inputs: flop data pins and macro inputs, datapath flops aside
    set ends {}
    foreach pin [all_registers -data_pins] {
      set name [get_full_name $pin]
      set inside 0
      foreach pattern $files {
        if {[string match $pattern $name]} {
          set inside 1
        }
      }
      foreach pattern $datapath_regs {
        if {[string match $pattern $name]} {
          set inside 0
        }
      }
      if {$inside} {
        lappend ends $pin
      }
    }
    foreach macro [get_cells -quiet -filter "ref_name =~ sky130_sram_*" *] {
      foreach pattern $files {
        if {[string match $pattern [get_full_name $macro]]} {
          foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
            if {![string match clk* [get_property $pin lib_pin_name]]} {
              lappend ends $pin
            }
          }
        }
      }
    }
    if {![llength $ends]} {
      error "no register file input matches $files"
    }

    set start [get_pins [get_full_name [lindex $stages 1]]/CLK]
    set paths [find_timing_paths -from $start -to $ends -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      puts "FAIL timing $synchronizer: no path through a cleared flop reaches [llength $ends] register file inputs at $corner"
      incr failed
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set end [get_full_name [get_property $path endpoint]]
    set kind [expr {$delay eq "max" ? "setup" : "hold"}]
    set verdict [expr {$slack >= $limit_ns ? "PASS" : "FAIL"}]
    puts [format "%s timing %s %s at %s: worst slack %+.3f ns to %s (of %d register file inputs)" \
      $verdict $synchronizer $kind $corner $slack [plain $end] [llength $ends]]
    if {$verdict eq "FAIL"} {
      incr failed
    }
    report_checks -from $start -to $ends -path_delay $delay -format full -digits 3
  }
  return $failed
}

if {[catch {check} failed]} {
  puts "FAIL cannot check: $failed"
  exit 2
}
exit [expr {$failed ? 1 : 0}]
