# Datapath reset assertion into the register files, on the routed netlist
#
# A datapath reset from the other domain first drops its synchronizer's
# held stage, whose hold_n masks every datapath input of the register files,
# and lands on the datapath an edge later. The flops that it clears feed
# those register files, so here the clear arcs are enabled and, with held at
# 0, no path from the synchronizer's output stage may reach a register file
# input through a cleared flop. The mask's own paths from held are timed at
# one corner (setup at ss, hold at ff), and each synchronizer must be
# cleared by its own pin alone.
#
# Where synthesis merged the mask with a flop's hold term, as in
# d = q & ~(flush & hold_n), no single gate is blocked by held alone: with
# q at 1 the hold term holds the output, with q at 0 the flush term's other
# input does. Such an endpoint is tried again with its own flop's output at
# 0 and at 1. It passes only if no path is left in either case, and only
# if that flop is not itself cleared from the synchronizer, so that its
# output moves on its clock edge alone.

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

# 1 if the endpoint is a flop data pin whose path from start is blocked
# with its own output held at 0 and at 1, and whose flop is not cleared
# from the synchronizer
proc state_blocks {end synchronizer start delay} {
  set cell [get_cells -of_objects $end]
  set q [get_pins -quiet [get_full_name $cell]/Q]
  if {![llength $q] || [get_property $end lib_pin_name] ne "D"} {
    return 0
  }
  foreach clear {RESET_B SET_B} {
    set pin [get_pins -quiet [get_full_name $cell]/$clear]
    if {![llength $pin]} {
      continue
    }
    foreach source [get_fanin -to $pin -startpoints_only] {
      if {[string match "$synchronizer.*" [get_full_name $source]]} {
        return 0
      }
    }
  }
  foreach value {0 1} {
    set_case_analysis $value $q
    set paths [find_timing_paths -from $start -to $end -path_delay $delay]
    unset_case_analysis $q
    if {[llength $paths]} {
      return 0
    }
  }
  return 1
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
  # A bad-input case edits the linked netlist here
  if {[info exists ::env(RESET_CHECK_EDIT)]} {
    source $::env(RESET_CHECK_EDIT)
  }
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  read_spef $spef
  set ::sta_preset_clear_arcs_enabled 1

  set failed 0
  foreach {synchronizer clock own other files datapath_regs} $datapaths {
    # The synchronizer's flops: cleared by the own pin only, the other pin at D
    set stages {}
    foreach stage {meta synced held} {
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

    # Register file inputs: flop data pins and macro inputs, datapath flops
    # aside. Scan data pins are left out, since scan shift holds the resets
    # inactive, and so is the symbol table's port 1: it is the mapper's read
    # port, part of the datapath, and a read cannot change the array.
    set ends {}
    foreach pin [all_registers -data_pins] {
      set name [get_full_name $pin]
      set pin_name [get_property $pin lib_pin_name]
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match sky130_sram_* $cell]} {
        if {![regexp {0(\[|$)} $pin_name]} {
          continue
        }
      } elseif {$pin_name in {SCD SCE}} {
        continue
      }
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
    if {![llength $ends]} {
      error "no register file input matches $files"
    }

    # The mask: from the held stage to the register file inputs
    set kind [expr {$delay eq "max" ? "setup" : "hold"}]
    set held [get_cells -quiet "$synchronizer.held*"]
    if {[llength $held] != 1} {
      error "expected one flop $synchronizer.held, found [llength $held]"
    }
    set paths [find_timing_paths -from [get_pins [get_full_name $held]/CLK] -to $ends -path_delay $delay \
      -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      puts "FAIL mask   $synchronizer: held reaches none of [llength $ends] register file inputs"
      incr failed
    } else {
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set verdict [expr {$slack >= $limit_ns ? "PASS" : "FAIL"}]
      puts [format "%s timing %s %s at %s: mask from held, worst slack %+.3f ns to %s (of %d register file inputs)" \
        $verdict $synchronizer $kind $corner $slack [plain [get_full_name [get_property $path endpoint]]] [llength $ends]]
      if {$verdict eq "FAIL"} {
        incr failed
      }
    }

    # The reset through cleared flops, with the mask set
    set start [get_pins [get_full_name [lindex $stages 1]]/CLK]
    set held_q [get_pins [get_full_name $held]/Q]
    set_case_analysis 0 $held_q
    set limit 2000
    set leaks [find_timing_paths -from $start -to $ends -path_delay $delay -group_path_count $limit -endpoint_path_count 1]
    if {[llength $leaks] >= $limit} {
      unset_case_analysis $held_q
      error "$synchronizer: $limit or more leaking endpoints, too many to try one by one"
    }
    set open {}
    set split {}
    foreach path $leaks {
      set end [get_property $path endpoint]
      if {[state_blocks $end $synchronizer $start $delay]} {
        lappend split [plain [get_full_name $end]]
      } else {
        lappend open [list [plain [get_full_name $end]] [get_property $path slack]]
      }
    }
    unset_case_analysis $held_q
    if {[llength $open]} {
      puts "FAIL leak   $synchronizer: with held at 0, [llength $open] register file inputs still see the reset through a cleared flop"
      foreach item [lrange $open 0 4] {
        puts [format "  %s (slack %+.3f ns at %s)" [lindex $item 0] [lindex $item 1] $corner]
      }
      incr failed
    } else {
      puts "PASS leak   $synchronizer: with held at 0, no register file input sees the reset through a cleared flop ($corner, $delay paths)"
    }
    if {[llength $split]} {
      puts "NOTE leak   $synchronizer: [llength $split] inputs blocked by their own flop's output at 0 and at 1: [join $split {, }]"
    }
  }
  return $failed
}

if {[catch {check} failed]} {
  puts "FAIL cannot check: $failed"
  exit 2
}
exit [expr {$failed ? 1 : 0}]
