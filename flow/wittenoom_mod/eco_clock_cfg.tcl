# ECO on the routed layout of the 133 MHz grade: clk_cfg chain trimmed

source [file join [file dirname [info script]] setup.tcl]

# The tree stage sizes the chain of clock buffers at the clk_cfg root to
# bring that tree's mean to the fast trees' on wires estimated from the
# placement. Routed, each clkbuf_1 of the chain costs more than its table
# delay: in the 133 MHz layout of 26eb5e0 the 15 stages came to 2.99 ns,
# and the tree's latest sink to 4.710 ns at ss against the 4.5 ns limit,
# with its mean 0.668 ns after the fast trees' against 0.3 ns. Here the
# routed means are measured on the extracted wires, and as many clkbuf_1
# stages as the excess over the fast mean holds are taken out.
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
  set spef $::build_dir/spef/12_eco_cfg_$label.ss.spef
  extract_parasitics -ext_model_file $::rc_rules
  write_spef $spef
  read_spef $spef
  set means [list [mean_arrival clk_core] [mean_arrival clk_dac] [mean_arrival clk_cfg]]
  puts [format "routed means at ss %s: clk_core %.3f, clk_dac %.3f, clk_cfg %.3f ns" $label {*}$means]
  return $means
}

# Chain stages, from the root
proc chain_stages {} {
  set stages {}
  set net [[ord::get_db_block] findNet clk_cfg]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match clk_cfg_delay* [$inst getName]]} {
        set next $inst
      }
    }
    if {$next eq ""} {
      return $stages
    }
    lappend stages $next
    set net [[$next findITerm X] getNet]
  }
}

lassign [routed_means before] core dac cfg
set excess [expr {$cfg - ($core + $dac) / 2}]
set stages [chain_stages]
set small [lsearch -all -inline -regexp [lmap inst $stages {list [$inst getName] [[$inst getMaster] getName]}] {clkbuf_1$}]
if {[llength $small] < 2} {
  error "the clk_cfg chain has [llength $small] clkbuf_1 stages, too few to measure"
}
set first [get_pins [lindex $small 0 0]/X]
set last [get_pins [lindex $small end 0]/X]
set stage_delay [expr {([get_property $last arrival_max_rise] - [get_property $first arrival_max_rise]) / ([llength $small] - 1)}]
set remove [expr {max(0, min([llength $small] - 1, int(floor($excess / $stage_delay + 0.5))))}]
puts [format "clk_cfg chain: %d stages, %d of them clkbuf_1 at %.3f ns each routed; mean %.3f ns after the fast trees, %d stages taken out" \
  [llength $stages] [llength $small] $stage_delay $excess $remove]

if {$remove > 0} {
  global_route -start_incremental
  remove_buffers [lmap entry [lrange $small end-[expr {$remove - 1}] end] {get_cells [lindex $entry 0]}]
  global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco_cfg.rpt
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -or_seed 0 \
    -output_drc $build_dir/reports/detail_route_eco_cfg_drc.rpt -verbose 1
  for {set round 1} {$round <= 3} {incr round} {
    check_antennas
    set violations [ant::antenna_violation_count]
    puts "ECO antenna round $round: $violations nets over"
    if {$violations == 0} {
      break
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -or_seed 0 \
      -output_drc $build_dir/reports/detail_route_eco_cfg_drc.rpt -verbose 1
  }
  routed_means after
}

# Checks
check_antennas -report_file $build_dir/reports/antenna_eco_cfg.rpt
check_wiring
drt::check_drc -output_file $build_dir/reports/drc_eco_cfg.rpt

save_stage 12_eco_cfg
