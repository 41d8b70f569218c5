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
set domains {clk_core clk_dac clk_cfg}

set failures 0
proc verdict {pass text} {
  global failures
  puts "[expr {$pass ? {PASS} : {FAIL}}] $text"
  if {!$pass} {
    incr failures
  }
}

proc run_checks {} {
  global kit database plan_file sdc_file spef_dir sram_views
  global skew_limit insertion_limit plan_tolerance offset_limit hold_area_share domains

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
