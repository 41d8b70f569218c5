# ECO on the routed layout of the 100 MHz grade: clk_dac held back

source [file join [file dirname [info script]] setup.tcl]

# The 100 MHz grade's DAC trunk reaches its taps sooner than the core
# trunk: in its layout of 26eb5e0 the routed means at ss were 4.184 ns
# (clk_core) and 3.744 ns (clk_dac), 0.440 ns apart against the 0.3 ns
# limit, while the tree stage, on estimated wires, had no chain at the DAC
# root. Here the routed means are measured on the extracted wires, and
# clkbuf_4 stages go in at the clk_dac root, as the derivative's tree stage
# puts them, until the estimate of what they add brings the DAC mean to
# within 0.15 ns of the core's. Routed on the trunk's first wire a clkbuf_4
# added 0.30 ns in the derivative, so that is the estimate.
load_stage 12_eco
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build_dir/reports $build_dir/spef

set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)

proc block_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

proc mean_arrival {clock} {
  set blocks [block_masters]
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    if {[get_property [$pin instance] ref_name] in $blocks} {
      continue
    }
    set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc routed_means {label} {
  set spef $::build_dir/spef/12_eco_dac_$label.ss.spef
  extract_parasitics -ext_model_file $::rc_rules
  write_spef $spef
  read_spef $spef
  set means [list [mean_arrival clk_core] [mean_arrival clk_dac] [mean_arrival clk_cfg]]
  puts [format "routed means at ss %s: clk_core %.3f, clk_dac %.3f, clk_cfg %.3f ns" $label {*}$means]
  return $means
}

lassign [routed_means before] core dac cfg
set aim_gap 0.15
set stage_cost 0.30
set stages [expr {max(0, min(3, int(floor(($core - $dac - $aim_gap) / $stage_cost + 0.5))))}]
puts [format "clk_dac mean %.3f ns before clk_core's, %d clkbuf_4 stages go in at its root" [expr {$core - $dac}] $stages]

if {$stages > 0} {
  set port_box [[[ord::get_db_block] findBTerm clk_dac] getBBox]
  set chain_x [expr {[microns [$port_box xMax]] + 10.0}]
  set chain_y [microns [$port_box yMin]]
  # The tree stage holds the clock nets untouched, so the root net is
  # released for the insertion and held again with the new one after it.
  global_route -start_incremental
  unset_dont_touch [get_nets clk_dac]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [insert_buffer -net clk_dac -buffer_cell sky130_fd_sc_hd__clkbuf_4 -buffer_name clk_dac_delay \
      -location [list $chain_x $chain_y]]
  }
  set_dont_touch [get_nets clk_dac]
  foreach inst [get_cells clk_dac_delay*] {
    set_dont_touch [get_nets -of_objects [get_pins [get_full_name $inst]/X]]
  }
  detailed_placement
  check_placement
  global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco_dac.rpt
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -or_seed 0 \
    -output_drc $build_dir/reports/detail_route_eco_dac_drc.rpt -verbose 1
  for {set round 1} {$round <= 3} {incr round} {
    check_antennas
    set violations [ant::antenna_violation_count]
    puts "ECO antenna round $round: $violations nets over"
    if {$violations == 0} {
      break
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -or_seed 0 \
      -output_drc $build_dir/reports/detail_route_eco_dac_drc.rpt -verbose 1
  }
  routed_means after
}

# Checks
check_antennas -report_file $build_dir/reports/antenna_eco_dac.rpt
check_wiring
drt::check_drc -output_file $build_dir/reports/drc_eco_dac.rpt

save_stage 12_eco_dac
