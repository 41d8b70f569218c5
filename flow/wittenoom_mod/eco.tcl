# ECO on the routed layout: slew and load repair on extracted parasitics

source [file join [file dirname [info script]] setup.tcl]

load_stage 12_detail_route
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build_dir/reports $build_dir/spef

# Scenes
# Each corner is timed on its own extraction, with the rules of the
# hand-off views (max at ss, min at ff), as sign-off does.
set fast_lib $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty $fast_lib
set rc_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rc_rules [dict create ss $rc_dir/rules.openrcx.sky130A.max.calibre \
  ff $rc_dir/rules.openrcx.sky130A.min.calibre]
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

proc extract_corners {label} {
  foreach corner {ss ff} {
    set spef $::build_dir/spef/$label.$corner.spef
    extract_parasitics -ext_model_file [dict get $::rc_rules $corner]
    write_spef $spef
    read_spef -name $corner $spef
  }
}

proc report_limits {label} {
  set slew_pins 0
  set cap_pins 0
  foreach mode {func shift} {
    set_mode $mode
    set slew_pins [expr {max($slew_pins, [sta::max_slew_violation_count])}]
    set cap_pins [expr {max($cap_pins, [sta::max_capacitance_violation_count])}]
  }
  puts "$label: pins over max transition $slew_pins, over max capacitance $cap_pins"
  report_check_types -scenes {ss_func ss_shift} -max_slew -max_capacitance -max_count 6 -digits 3
  report_check_types -max_slew -max_capacitance -violators -digits 3
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_tns -min -digits 3
}

read_modes
extract_corners 12_detail_route
foreach {corner lib} [list ss $slow_lib ff $fast_lib] {
  foreach mode {func shift} {
    define_scene ${corner}_$mode -mode $mode -liberty [library_names $lib] -spef $corner
  }
}

# The port budgets count from the clock arrivals, so the SDCs are read
# again on the extracted tree.
read_modes
report_limits "before the ECO"

# Repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# SRAM outputs
# This extraction reads the load on an SRAM output about a fifth under
# sign-off's (23.0 against 27.6 fF on u_cs1's dout1[16], whose limit is
# 27.56 fF). Repair holds these pins to 22 fF, so that it buffers them in
# time.
set sram_outputs [get_pins *u_sram/dout*]
if {[llength $sram_outputs] != 11 * 64} {
  error "found [llength $sram_outputs] SRAM output pins, not [expr {11 * 64}]"
}
foreach mode {func shift} {
  set_mode $mode
  set_max_capacitance 0.022 $sram_outputs
}

# Slew
# The same extraction read the slew at an SRAM input about a fifth under
# sign-off's (0.619 against 0.750 ns on u_ib3's addr0[5], whose limit is
# 0.75 ns). The timer takes no pin limit here, so repair keeps a 20% slew
# margin on every pin.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 3

# Clock leaves
# Sign-off holds clock pins to 150 ps at tt, about 240 ps at ss on these
# leaves, and a few leaves run along a row of capture registers (one spans
# 580 um and read 163 ps at tt). A leaf whose worst pin reads over 235 ps at
# ss gets clkbuf_16 as its driver, and its pins over 150 um from the driver
# go, side by side, to a twin clkbuf_16 at their centre. The twin is fed
# from the leaf's own input, so that those pins keep their depth in the
# tree, because the DAC tree's latest pins sit close to the 4.5 ns ceiling.
set leaf_slew_limit 0.235
set leaf_reach [dbu 150]
set leaf_buffer sky130_fd_sc_hd__clkbuf_16
set leaves [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $leaf_slew_limit} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    dict set leaves [get_full_name [$driver instance]] 1
  }
}
set resized 0
set split 0
set leaf_nets {}
foreach name [dict keys $leaves] {
  set leaf [$block findInst $name]
  if {$leaf eq "NULL" || ![regexp {__clkbuf_[0-9]+$} [[$leaf getMaster] getName]]} {
    continue
  }
  lassign [[$leaf findITerm X] getAvgXY] - leaf_x leaf_y
  set sides [dict create]
  foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    set dx [expr {$x - $leaf_x}]
    set dy [expr {$y - $leaf_y}]
    if {abs($dx) + abs($dy) <= $leaf_reach} {
      continue
    }
    if {abs($dx) >= abs($dy)} {
      set side [expr {$dx < 0 ? "west" : "east"}]
    } else {
      set side [expr {$dy < 0 ? "south" : "north"}]
    }
    dict lappend sides $side [list $x $y \
      [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  }
  dict for {side loads} $sides {
    if {[llength $loads] < 2} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      set sum_x [expr {$sum_x + [lindex $load 0]}]
      set sum_y [expr {$sum_y + [lindex $load 1]}]
    }
    set count [llength $loads]
    set twin [insert_buffer -load_pins [lmap load $loads {lindex $load 2}] -buffer_cell $leaf_buffer \
      -buffer_name clkbuf_reach -net_name clknet_reach \
      -location [list [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]]]
    set input [$twin findITerm A]
    $input disconnect
    # The leaf's input net above the leaves is held against repair, and is
    # let go for the one connection.
    set feed [[$leaf findITerm A] getNet]
    set held [$feed isDoNotTouch]
    $feed setDoNotTouch 0
    $input connect $feed
    $feed setDoNotTouch $held
    # A padding stage in front of the leaf can be as small as clkbuf_1,
    # which the twin's wire would slow by far, so it goes up to clkbuf_16.
    set feeder [[[$leaf findITerm A] getNet] getFirstOutput]
    if {$feeder ne "NULL" && [regexp {__clkbuf_[124]$} [[[$feeder getInst] getMaster] getName]]} {
      replace_cell [string map {\\ {}} [[$feeder getInst] getName]] $leaf_buffer
      incr resized
    }
    lappend leaf_nets [[$leaf findITerm X] getNet]
    incr split
  }
  if {[[$leaf getMaster] getName] ne $leaf_buffer} {
    replace_cell $name $leaf_buffer
    incr resized
  }
}
puts "clock leaves: [dict size $leaves] over [expr {round(1000 * $leaf_slew_limit)}] ps at ss, $resized drivers resized, $split far groups given a twin"

# The repair shrinks some drivers behind its new buffers, which took 0.19 ns
# off a clk_cfg to clk_dac max-delay path. Setup repair by sizing and
# buffering alone wins that back, and with an aim below the slack before
# the ECO (0.46 ns) it touches no other path.
repair_timing -setup -setup_margin 0.4 -sequence {size buffer} -skip_pin_swap -skip_gate_cloning -skip_remap

set changed {}
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend unchanged $inst
  }
}
set removed 0
dict for {name state} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "ECO cells: [llength $changed] new or resized, $removed removed"
foreach inst $changed {
  set name [$inst getName]
  set was [expr {[dict exists $before $name] ? [lindex [dict get $before $name] 0] : "new"}]
  puts [format "  %-24s %-30s %s" $name $was [[$inst getMaster] getName]]
}

# Placement
# Only new and resized cells may move, so every other cell is locked
# while the rows are legalized.
foreach inst $unchanged {
  $inst setPlacementStatus LOCKED
}
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement

# Wires of the touched nets
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    dict set touched [$net getName] $net
  }
}
foreach net $leaf_nets {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO nets rerouted: [dict size $touched]"

global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt

# Detailed route
# The count is fixed for the same reason as in the routing stage.
set_thread_count 8
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -or_seed 0 \
  -output_drc $build_dir/reports/detail_route_eco_drc.rpt -verbose 1

# Antennas
# Rerouted long nets can break the antenna rule again, so repair and
# route again while any net is over, for at most three rounds.
for {set round 1} {$round <= 3} {incr round} {
  check_antennas
  set violations [ant::antenna_violation_count]
  puts "ECO antenna round $round: $violations nets over"
  if {$violations == 0} {
    break
  }
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -or_seed 0 \
    -output_drc $build_dir/reports/detail_route_eco_drc.rpt -verbose 1
}

# Checks
check_antennas -report_file $build_dir/reports/antenna_eco.rpt
check_wiring
drt::check_drc -output_file $build_dir/reports/drc_eco.rpt

save_stage 12_eco

# Reports
extract_corners 12_eco
read_modes
report_design_area
puts [format "cell area %.0f um2, cells %d" [std_cell_area] [llength [$block getInsts]]]
report_wire_length -summary -detailed_route
report_limits "after the ECO"
