# Clock tree checks of Wittenoom-MOD against the specification and the skew plan

set kit $::env(PDK_ROOT)/sky130A/libs.ref
set database $::env(CLOCK_CHECK_DB)
set plan_file $::env(CLOCK_CHECK_PLAN)
set sdc_file $::env(CLOCK_CHECK_SDC)
set spef_dir [expr {[info exists ::env(CLOCK_CHECK_SPEF)] ? $::env(CLOCK_CHECK_SPEF) : ""}]
set sram_views $::env(CLOCK_CHECK_SRAM_VIEWS)

# Limits
set skew_limit 0.6
set insertion_limit 4.5
set plan_tolerance 0.3
set offset_limit 2.0
set hold_area_share 0.02
set mean_tolerance 0.3
set domains {clk_core clk_dac clk_cfg}

set failures 0
proc verdict {pass text} {
  global failures
  puts "[expr {$pass ? {PASS} : {FAIL}}] $text"
  if {!$pass} {
    incr failures
  }
}

# Clock pins below a net, through the tree's buffers and gates
proc sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clkbuf|clkinv|buf|inv)_[0-9]+$} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[sinks_below [$output getNet]]
        }
      }
    } elseif {[string match *dlclkp* $master]} {
      lappend sinks {*}[sinks_below [[$inst findITerm GCLK] getNet]]
    } else {
      lappend sinks [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
    }
  }
  return $sinks
}

# Reset pins behind a fan-out net, through its buffers
proc reset_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {__(clkbuf|buf)_[0-9]+$} [[$inst getMaster] getName]]} {
      lappend pins {*}[reset_pins [[$inst findITerm X] getNet]]
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}

proc run_checks {} {
  global kit database plan_file sdc_file spef_dir sram_views
  global skew_limit insertion_limit plan_tolerance offset_limit hold_area_share domains mean_tolerance

  # Plan
  set plan {}
  set handle [open $plan_file]
  gets $handle header
  while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [split $line ,]
    lassign $fields group domain patterns offset
    if {![string is double -strict $offset]} {
      error "plan group $group has no offset"
    }
    lappend plan [dict create group $group domain $domain members $patterns offset $offset]
  }
  close $handle

  # Design and corners
  read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
  read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
  foreach lef [glob $kit/sky130_sram_macros/lef/sky130_sram_*kbyte_1rw1r_32x*_8.lef] {
    read_lef $lef
  }
  set corners {ss sky130_fd_sc_hd__ss_100C_1v60 ff sky130_fd_sc_hd__ff_n40C_1v95}
  set srams [glob $sram_views/sky130_sram_*.lib]
  foreach {corner library} $corners {
    read_liberty $kit/sky130_fd_sc_hd/lib/$library.lib
  }
  foreach lib $srams {
    read_liberty $lib
  }
  if {[file extension $database] eq ".def"} {
    read_def $database
  } else {
    read_db $database
  }
  set_mode func
  read_sdc -mode func $sdc_file
  foreach {corner library} $corners {
    define_scene $corner -mode func -liberty [concat $library [lmap lib $srams {string cat [file rootname [file tail $lib]] _lib}]]
  }
  set_propagated_clock [all_clocks]
  if {$spef_dir ne ""} {
    foreach {corner library} $corners {
      read_spef -corner $corner $spef_dir/$corner.spef
    }
    puts "wires from $spef_dir"
  } else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    set_wire_rc -signal -layer met2
    set_wire_rc -clock -layer met3
    estimate_parasitics -placement
    puts "wires estimated from the placement"
  }

  # Arrivals at each corner, the midpoint of early and late
  set blocks {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend blocks [$master getName]
      }
    }
  }
  set arrivals [dict create]
  set pin_clock [dict create]
  set kinds [dict create]
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    set clock [get_name [lindex $clocks 0]]
    set name [get_full_name $pin]
    set inst [$pin instance]
    dict set pin_clock $name $clock
    if {[get_property $inst ref_name] in $blocks} {
      dict set kinds $name macro
    } elseif {[string match *sdlclkp* [get_property $inst ref_name]]} {
      dict set kinds $name gate
    } elseif {[regexp {__dl[a-z]+_[0-9]+$} [get_property $inst ref_name]]} {
      dict set kinds $name latch
    } else {
      dict set kinds $name flop
    }
    foreach {corner library} $corners {
      with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no arrival of $clock at $name at $corner"
      }
      dict set arrivals $corner $name [expr {($early + $late) / 2}]
    }
  }

  # Plan members
  set members [dict create]
  set scheduled [dict create]
  foreach row $plan {
    set group [dict get $row group]
    set found {}
    dict for {name clock} $pin_clock {
      if {$clock ne [dict get $row domain]} {
        continue
      }
      foreach pattern [dict get $row members] {
        if {[string match $pattern $name] || [string match $pattern [file dirname $name]]} {
          lappend found $name
          break
        }
      }
    }
    if {![llength $found]} {
      error "plan group $group matches no clock pin of [dict get $row domain]"
    }
    dict set members $group $found
    if {[dict get $row offset] != 0.0} {
      foreach name $found {
        dict set scheduled $name $group
      }
    }
  }

  # Skew and insertion per domain
  set means [dict create]
  foreach clock $domains {
    foreach {corner library} $corners {
      set free {}
      set all {}
      dict for {name time} [dict get $arrivals $corner] {
        if {[dict get $pin_clock $name] ne $clock || [dict get $kinds $name] eq "gate"} {
          continue
        }
        lappend all $time
        if {[dict get $kinds $name] eq "flop" && ![dict exists $scheduled $name]} {
          lappend free $time
        }
      }
      if {![llength $free]} {
        error "$clock reaches no unscheduled flip-flop"
      }
      set low [tcl::mathfunc::min {*}$free]
      set high [tcl::mathfunc::max {*}$free]
      set mean [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
      dict set means $corner $clock $mean
      verdict [expr {$high - $low <= $skew_limit}] [format "skew %-8s %s %.3f ns among %d unscheduled flip-flops (%.3f to %.3f, mean %.3f), limit %.1f" \
        $clock $corner [expr {$high - $low}] [llength $free] $low $high $mean $skew_limit]
      if {$corner eq "ss"} {
        set latest [tcl::mathfunc::max {*}$all]
        verdict [expr {$latest <= $insertion_limit}] [format "insertion %-8s ss %.3f ns at most over %d sinks with SRAM pins and offsets, limit %.1f" \
          $clock $latest [llength $all] $insertion_limit]
      }
    }
  }

  # Trees against each other
  # In shift one clock drives all three trees, and the crossings' capture
  # flops are timed for hold there, so the means must agree at both corners.
  foreach {corner library} $corners {
    set values [lmap clock $domains {dict get $means $corner $clock}]
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    verdict [expr {$spread <= $mean_tolerance}] [format "means    %s %s ns for %s, %.3f ns apart, limit %.1f" \
      $corner [join [lmap value $values {format %.3f $value}] /] [join $domains /] $spread $mean_tolerance]
  }

  # Trunk taps
  # Each tap's arrival, and its subtree's latency down to the registers and
  # SRAM clock pins below it, are reported against the aims of the trunk
  # design; only the limits above are checks.
  set plain [dict create]
  dict for {corner times} $arrivals {
    dict for {name time} $times {
      dict set plain $corner [string map {\\ {}} $name] $time
    }
  }
  set taps [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^trunk_(clk_[a-z]+)_tap_(.+)_[0-9]+$} [$inst getName] -> clock tap]} {
      dict set taps $clock $tap $inst
    }
  }
  foreach clock {clk_dac clk_core} {
    if {![dict exists $taps $clock]} {
      puts "INFO taps    $clock none: the tree has no designed trunk"
      continue
    }
    set tap_times {}
    dict for {tap inst} [dict get $taps $clock] {
      set pin [get_pins [$inst getName]/X]
      set shown {}
      foreach {corner library} $corners {
        with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
          error "no arrival of $clock at tap $tap at $corner"
        }
        set at [expr {($early + $late) / 2}]
        set below [lmap name [sinks_below [[$inst findITerm X] getNet]] {
          if {![dict exists $plain $corner $name]} continue
          dict get $plain $corner $name
        }]
        if {![llength $below]} {
          error "tap $tap of $clock reaches no clock pin"
        }
        dict set shown $corner [list $at [expr {[tcl::mathop::+ {*}$below] / [llength $below] - $at}] [llength $below]]
      }
      lassign [dict get $shown ss] at latency count
      lappend tap_times $at
      puts [format "INFO tap     %-8s %-12s arrives %.3f ns at ss (%.3f at ff), subtree %.3f ns at ss (%.3f at ff) to %d clock pins" \
        $clock $tap $at [lindex [dict get $shown ff] 0] $latency [lindex [dict get $shown ff] 1] $count]
    }
    set spread [expr {[tcl::mathfunc::max {*}$tap_times] - [tcl::mathfunc::min {*}$tap_times]}]
    puts [format "AIM  %s taps %-8s %.3f ns apart at ss, aim %.1f" [expr {$spread <= 0.1 ? "met   " : "missed"}] $clock $spread 0.1]
  }

  # Datapath reset fan-outs
  # From each synchronizer's clock pin to its latest reset pin at ss, against
  # the aim of the fan-out design; recovery and removal are sign-off's.
  foreach {synchronizer clock} {u_reset_core_dp clk_core u_reset_dac_dp clk_dac} {
    set block [ord::get_db_block]
    set flop [$block findInst "$synchronizer.synced\$_DFF_PN0_"]
    if {$flop eq "NULL"} {
      error "no synchronizer flop $synchronizer.synced"
    }
    set fanout NULL
    foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match *__mux2_* [[[$iterm getInst] getMaster] getName]]} {
        set fanout [[[$iterm getInst] findITerm X] getNet]
      }
    }
    if {$fanout eq "NULL"} {
      error "$synchronizer drives no bypass mux"
    }
    set clock_at [dict get $arrivals ss [get_full_name [get_pins [$flop getName]/CLK]]]
    set latest 0.0
    set count 0
    foreach iterm [reset_pins $fanout] {
      set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      with_output_to_variable text {report_arrival -scene ss -digits 4 $pin}
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no arrival from $clock at [get_full_name $pin]"
      }
      set latest [expr {max($latest, $late)}]
      incr count
    }
    set after [expr {$latest - $clock_at}]
    puts [format "AIM  %s reset   %-15s latest of %d reset pins %.3f ns after the synchronizer's clock pin at ss, aim 4.5" \
      [expr {$after <= 4.5 ? "met   " : "missed"}] $synchronizer $count $after]
  }

  # Plan groups against their arrivals
  foreach row $plan {
    set group [dict get $row group]
    set clock [dict get $row domain]
    set offset [dict get $row offset]
    set shown {}
    foreach {corner library} $corners {
      set times [lmap name [dict get $members $group] {dict get $arrivals $corner $name}]
      set built [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [dict get $means $corner $clock]}]
      dict set shown $corner $built
    }
    set miss [expr {abs([dict get $shown ss] - $offset)}]
    verdict [expr {$miss <= $plan_tolerance && abs($offset) <= $offset_limit}] \
      [format "plan %-14s %-8s planned %+.2f ns, built %+.3f ns at ss (%+.3f at ff), off by %.3f, limit %.1f" \
        $group $clock $offset [dict get $shown ss] [dict get $shown ff] $miss $plan_tolerance]
  }

  # Hold buffers
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [regexp {__(tap|fill|decap)} [$master getName]]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  verdict [expr {$hold_area <= $hold_area_share * $cell_area}] [format "hold buffers %d cells, %.0f um2, %.2f%% of %.0f um2 standard-cell area, limit %.0f%%" \
    $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area [expr {100 * $hold_area_share}]]
}

if {[catch run_checks message]} {
  puts "FAIL cannot check: $message"
  exit 2
}
puts "clock checks: $failures failed"
exit [expr {$failures ? 1 : 0}]
