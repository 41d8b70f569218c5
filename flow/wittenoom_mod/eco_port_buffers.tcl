# ECO on the routed layout of the 133 MHz grade: port buffers restored

source [file join [file dirname [info script]] setup.tcl]

# The placement stage gives every input port a buffer of its own at the
# edge. Timing repair after the tree may take such a buffer out and
# rebuffer the port's loads: in the 133 MHz layout of 26eb5e0, rst_dac_n
# reached a slew buffer, the datapath reset synchronizer's two flops and its
# bypass mux straight from the pin. Here every input port whose net reaches
# anything but a buffer, an inverter or an antenna diode gets a buffer at
# the pin again, which takes all of the net's loads.
load_stage 12_eco_cfg
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build_dir/reports

set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)

set port_buffer sky130_fd_sc_hd__buf_4

proc unbuffered_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set logic {}
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match *__diode_* $master]} {
        continue
      }
      set cell [get_lib_cells -quiet */$master]
      if {[llength $cell] != 1} {
        error "no Liberty cell $master"
      }
      if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
        lappend logic "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {[llength $logic]} {
      lappend ports [list [$bterm getName] $logic]
    }
  }
  return $ports
}

set ports [unbuffered_ports]
foreach entry $ports {
  puts "port [lindex $entry 0] reaches logic with no buffer: [join [lindex $entry 1]]"
}

if {[llength $ports]} {
  set core [[ord::get_db_block] getCoreArea]
  set core_left [microns [$core xMin]]
  set core_right [microns [$core xMax]]
  set core_bottom [microns [$core yMin]]
  set core_top [microns [$core yMax]]
  global_route -start_incremental
  foreach entry $ports {
    set name [lindex $entry 0]
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    # Just inside the core, level with the pin
    set x [expr {max([microns [$box xMin]], $core_left + 2.0)}]
    set x [expr {min($x, $core_right - 2.0)}]
    set y [expr {max([microns [$box yMin]], $core_bottom + 2.0)}]
    set y [expr {min($y, $core_top - 2.0)}]
    set buffer [insert_buffer -net $name -buffer_cell $port_buffer -buffer_name port_$name -location [list $x $y]]
    puts "port $name: buffer [get_full_name $buffer] inserted"
  }
  set_placement_padding -masters $tie_cell -left 1 -right 1
  detailed_placement
  check_placement
  global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco_port.rpt
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -or_seed 0 \
    -output_drc $build_dir/reports/detail_route_eco_port_drc.rpt -verbose 1
  for {set round 1} {$round <= 3} {incr round} {
    check_antennas
    set violations [ant::antenna_violation_count]
    puts "ECO antenna round $round: $violations nets over"
    if {$violations == 0} {
      break
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -or_seed 0 \
      -output_drc $build_dir/reports/detail_route_eco_port_drc.rpt -verbose 1
  }
}

# Checks
set left [unbuffered_ports]
if {[llength $left]} {
  error "ports still reach logic with no buffer: [join [lmap entry $left {lindex $entry 0}]]"
}
check_antennas -report_file $build_dir/reports/antenna_eco_port.rpt
check_wiring
drt::check_drc -output_file $build_dir/reports/drc_eco_port.rpt

save_stage 12_eco_port
