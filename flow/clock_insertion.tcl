# Clock insertion delay of the routed block at one corner, from its SPEF

set kit $::env(PDK_ROOT)/sky130A/libs.ref
set corner $::env(INSERTION_CORNER)
set netlist $::env(INSERTION_NETLIST)
set spef $::env(INSERTION_SPEF)
set sdc_file $::env(INSERTION_SDC)
set sram_views $::env(INSERTION_SRAM_VIEWS)
set domains {clk_core clk_dac clk_cfg}

proc measure {} {
  global kit corner netlist spef sdc_file sram_views domains

  foreach file [list $netlist $spef $sdc_file] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  set srams [glob -nocomplain $sram_views/sky130_sram_*.lib]
  if {[llength $srams] != 2} {
    error "expected the two SRAM views in $sram_views, found [llength $srams]"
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

  # Arrivals as the midpoint of early and late, as the clock checks take them
  set sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    set clock [get_name [lindex $clocks 0]]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sky130_sram_* $cell]} {
      set kind macro
    } elseif {[string match *sdlclkp* $cell]} {
      continue
    } elseif {[regexp {__dl[a-z]+_[0-9]+$} $cell]} {
      set kind latch
    } else {
      set kind flop
    }
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no arrival of $clock at [get_full_name $pin]"
    }
    dict lappend sinks $clock [list $kind [expr {($early + $late) / 2}]]
  }

  foreach clock $domains {
    if {![dict exists $sinks $clock]} {
      error "$clock reaches no register"
    }
    set flops {}
    set all {}
    foreach sink [dict get $sinks $clock] {
      lassign $sink kind time
      lappend all $time
      if {$kind eq "flop"} {
        lappend flops $time
      }
    }
    puts [format "insertion %-8s %s mean %.3f ns over %d flip-flops (%.3f to %.3f), latest %.3f ns over %d sinks with SRAM pins" \
      $clock $corner [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}] [llength $flops] \
      [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] [tcl::mathfunc::max {*}$all] [llength $all]]
  }
}

if {[catch measure message]} {
  puts "FAIL cannot measure: $message"
  exit 2
}
exit 0
