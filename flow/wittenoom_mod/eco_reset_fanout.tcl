# ECO on the routed layout of the eight-lane derivative: reset fan-out repeaters

source [file join [file dirname [info script]] setup.tcl]

# The reset fan-outs keep their stages as built, so neither ECO round
# touches them. In the derivative's layout of 49e8334 the core datapath
# reset's tap at the MT read face drives two fan-out buffers below the SB
# row, 1.2 and 1.4 mm away down the channel between SB0 and SB1, and
# sign-off read 0.797 ns of slew at their inputs at ss against 0.75. A held
# reset net whose loads read over 87% of the limit on this extraction (as
# in the second round) gets a buf_16 for its far loads at the corner of
# the L from its driver to them.
load_stage 12_eco2
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build_dir/reports $build_dir/spef

set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
set spef $build_dir/spef/12_eco3.ss.spef
extract_parasitics -ext_model_file $rc_rules
write_spef $spef
read_spef $spef

set slew_limit 0.75
set near_limit [expr {0.87 * $slew_limit}]
set far_reach 400.0
set repeater_cell sky130_fd_sc_hd__buf_16
set block [ord::get_db_block]

proc inside_macro {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x > [microns [$box xMin]] - 5.0 && $x < [microns [$box xMax]] + 5.0 &&
          $y > [microns [$box yMin]] - 5.0 && $y < [microns [$box yMax]] + 5.0} {
        return 1
      }
    }
  }
  return 0
}

# Held reset nets over the mark
set repairs {}
foreach inst [$block getInsts] {
  if {![regexp {^rst_(core|dac)_dp_} [$inst getName]] || ![$inst isDoNotTouch]} {
    continue
  }
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  lassign [$output getAvgXY] - driver_x driver_y
  set driver_x [microns $driver_x]
  set driver_y [microns $driver_y]
  set worst 0.0
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    set worst [expr {max($worst, [get_property [get_pins $name] slew_max])}]
    lassign [$iterm getAvgXY] - x y
    set x [microns $x]
    set y [microns $y]
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_reach} {
      lappend far [list $name $x $y [$iterm getInst]]
    }
  }
  if {$worst > $near_limit && [llength $far]} {
    lappend repairs [list $inst $net $worst $driver_x $driver_y $far]
  }
}
puts "held reset nets over [format %.3f $near_limit] ns at ss with far loads: [llength $repairs]"

global_route -start_incremental
set changed {}
set drivers {}
foreach repair $repairs {
  lassign $repair inst net worst driver_x driver_y far
  set far_x [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / [llength $far]}]
  set far_y [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / [llength $far]}]
  set location [list $driver_x $far_y]
  if {[inside_macro {*}$location]} {
    set location [list $far_x $driver_y]
  }
  if {[inside_macro {*}$location]} {
    set location [list $far_x $far_y]
  }
  # The net and its loads are held, so they are let go for the insertion
  set far_insts [lmap load $far {lindex $load 3}]
  $net setDoNotTouch 0
  foreach load_inst $far_insts {
    $load_inst setDoNotTouch 0
  }
  set repeater [insert_buffer -load_pins [lmap load $far {lindex $load 0}] -buffer_cell $repeater_cell \
    -buffer_name [$inst getName]_repeater -location $location]
  $net setDoNotTouch 1
  foreach load_inst $far_insts {
    $load_inst setDoNotTouch 1
  }
  [[$repeater findITerm X] getNet] setDoNotTouch 1
  $repeater setDoNotTouch 1
  lappend changed $repeater
  lappend drivers $inst $repeater
  puts [format "%s: %.3f ns at ss, %d far loads on %s at %.0f %.0f" [$inst getName] $worst [llength $far] \
    [$repeater getName] {*}$location]
}

if {[llength $changed]} {
  set unchanged {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      lappend unchanged $inst
      $inst setPlacementStatus LOCKED
    }
  }
  foreach inst $changed {
    $inst setPlacementStatus PLACED
  }
  set_placement_padding -masters $tie_cell -left 1 -right 1
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  check_placement
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }

  # Notch edge, as in the second round
  set notch_guard {}
  foreach name {met1 met2} {
    lappend notch_guard [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
      [dbu [expr {$notch_x - 0.15}]] [dbu [expr {$notch_y - 0.15}]] [dbu $die_width] [dbu $die_height]]
  }
  global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco3.rpt
  set_thread_count 8
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -or_seed 0 \
    -output_drc $build_dir/reports/detail_route_eco3_drc.rpt -verbose 1
  for {set round 1} {$round <= 3} {incr round} {
    check_antennas
    set violations [ant::antenna_violation_count]
    puts "ECO antenna round $round: $violations nets over"
    if {$violations == 0} {
      break
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -or_seed 0 \
      -output_drc $build_dir/reports/detail_route_eco3_drc.rpt -verbose 1
  }
  foreach obstruction $notch_guard {
    odb::dbObstruction_destroy $obstruction
  }

  # Slew after the repair
  extract_parasitics -ext_model_file $rc_rules
  write_spef $spef
  read_spef $spef
  foreach found $drivers {
    set worst 0.0
    foreach iterm [[[$found findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set pin "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
        set worst [expr {max($worst, [get_property [get_pins $pin] slew_max])}]
      }
    }
    puts [format "%s drives loads at up to %.3f ns at ss" [$found getName] $worst]
  }
}

# Checks
check_antennas -report_file $build_dir/reports/antenna_eco3.rpt
check_wiring
drt::check_drc -output_file $build_dir/reports/drc_eco3.rpt

save_stage 12_eco3
