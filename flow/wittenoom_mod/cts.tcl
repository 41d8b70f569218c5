# Clock trees of the three domains

source [file join [file dirname [info script]] setup.tcl]

load_stage 7_detail_place
read_timing
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Shift enable
# The functional SDC holds scan_en by case analysis, so repair leaves the
# port with all its loads unless told otherwise.
set block [ord::get_db_block]
set scan_enable_fanout 32
set scan_enable [[$block findBTerm scan_en] getNet]
if {[llength [$scan_enable getITerms]] > $scan_enable_fanout} {
  repair_design -case_ports
}
puts "scan_en drives [llength [$scan_enable getITerms]] pins at the port"

# Trees
# Without a skew limit the builder spends skew on timing, which only the
# skew plan may do. The slew aim at ss keeps the clock pins under
# sign-off's 150 ps at typical, about 1.5 times faster than ss. Only the
# root nets get the wider rule, since the elbow is short of tracks and the
# wider rule lower down gained no time.
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_max_skew 0.30
set clock_max_slew 0.22
# The levels above the leaves are built of clkbuf_16 alone. With the whole
# list the builder put clkbuf_4 on long trunk wires, three of them in a row
# on the DAC tree at 0.42 to 0.58 ns each at ss, and the latest DAC sink
# came 0.175 ns over the 4.5 ns ceiling once routed. Leaving clkbuf_4 out
# of the whole list fixed that but made the shaper's gated branch late
# (clk_core skew 0.618 ns routed), since its leaves then lost the small size.
set clock_tree_buffer sky130_fd_sc_hd__clkbuf_16
# The builder picks the number of clkbuf_16 levels above the five DAC lane
# gates itself, and small moves of the placement switch it between three
# and five, about 0.4 ns each on every DAC register (the release layout got
# one more than that of 0f50434, and its latest DAC sink came 0.47 ns
# later). The flow therefore builds the trees in three sessions with other
# sink clusterings (PNR_CTS_DRAW) and keeps the one whose latest core or
# DAC sink is earliest (flow.mk, 8_cts.odb).
set tree_draw [env_or PNR_CTS_DRAW ""]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -tree_buf $clock_tree_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr root_only {*}$tree_draw

# A clock of a few registers can be left without a tree, which the clock
# checks of sign-off fail.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_name $source]] getNet]
    set sinks [llength [$net getITerms]]
    set buffered 0
    foreach iterm [$net getITerms] {
      if {[regexp {__clk(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
        set buffered 1
      }
    }
    if {!$buffered} {
      insert_buffer -net [$net getName] -buffer_cell $clock_root_buffer -buffer_name [get_name $source]_root
      puts "[get_name $clock]: $sinks sinks had no tree, root buffer added"
    }
  }
}

# SRAM clock pins
# The tree gives a macro clock pin a leaf of its own, often a small buffer
# some hundreds of microns away, or hangs two macro pins far apart on one
# leaf. Both left clock pins over 150 ps at typical. Each macro pin's leaf
# driver goes up to the largest clock buffer, and a macro pin that shares
# its leaf and lies far from it gets a buffer of its own.
set sram_pin_reach 100.0
foreach inst [dict values [sram_macros]] {
  foreach iterm [$inst getITerms] {
    if {![string match clk* [[$iterm getMTerm] getName]] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    set leaf [$driver getInst]
    if {[regexp {__clkbuf_[0-9]+$} [[$leaf getMaster] getName]]} {
      replace_cell [$leaf getName] $clock_root_buffer
    }
    lassign [$driver getAvgXY] - driver_x driver_y
    lassign [$iterm getAvgXY] - pin_x pin_y
    set reach [microns [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]]
    if {[llength [$net getITerms]] > 2 && $reach > $sram_pin_reach} {
      set name [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
      insert_buffer -load_pins [list $name] -buffer_cell sky130_fd_sc_hd__clkbuf_8 -buffer_name sram_clock
      puts [format "%s: own clock buffer, %.0f um from its leaf" $name $reach]
    }
  }
}
estimate_parasitics -placement

# Leaf slew
# At the slew aim some full leaves read 149 ps at typical, which leaves no
# room for what routing adds. A leaf whose pins see over 0.20 ns at ss gets
# a twin of the same size beside it, fed from the same net, which takes the
# half of its pins further from it.
set leaf_slew_limit 0.20
set leaves [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $leaf_slew_limit} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    dict set leaves [get_full_name [$driver instance]] 1
  }
}
set twins 0
foreach name [dict keys $leaves] {
  set leaf [$block findInst $name]
  if {$leaf eq "NULL" || ![regexp {__clkbuf_[0-9]+$} [[$leaf getMaster] getName]]} {
    continue
  }
  lassign [[$leaf findITerm X] getAvgXY] - leaf_x leaf_y
  set loads {}
  foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - x y
      lappend loads [list [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}] \
        [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    }
  }
  set loads [lsort -real -index 0 $loads]
  set far [lmap load [lrange $loads [expr {[llength $loads] / 2}] end] {lindex $load 1}]
  set twin [insert_buffer -load_pins $far -buffer_cell [[$leaf getMaster] getName] -buffer_name clkbuf_twin \
    -location [list [microns $leaf_x] [microns $leaf_y]]]
  set input [$twin findITerm A]
  $input disconnect
  $input connect [[$leaf findITerm A] getNet]
  incr twins
}
estimate_parasitics -placement
puts "leaf slew: $twins of [dict size $leaves] leaves over [expr {round(1000 * $leaf_slew_limit)}] ps at ss got a twin"

# Register clock held back
# In shift mode the test clock drives all three ports, and the short clk_cfg
# tree then launches into core and DAC registers some 2.3 ns before their
# own trees clock them, which hold repair would pad endpoint by endpoint. A
# delay chain at its root brings its mean arrival to that of the fast trees
# instead. In normal operation clk_cfg is asynchronous to both, so the
# chain costs only insertion delay.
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

# Delays at ss in front of the tree's root buffer
set delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.93
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.55
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.40
  sky130_fd_sc_hd__clkbuf_8 0.20
}
set fast_mean [expr {([mean_arrival clk_core] + [mean_arrival clk_dac]) / 2}]
set cfg_port [$block findBTerm clk_cfg]
set port_box [$cfg_port getBBox]
set chain_x [expr {[microns [$port_box xMax]] + 10.0}]
set chain_y [microns [$port_box yMin]]
set chain 0
while {1} {
  set gap [expr {$fast_mean - [mean_arrival clk_cfg]}]
  set chosen ""
  foreach {cell delay} $delay_cells {
    if {$delay <= $gap + 0.1} {
      set chosen $cell
      break
    }
  }
  if {$chosen eq ""} {
    break
  }
  insert_buffer -net clk_cfg -buffer_cell $chosen -buffer_name clk_cfg_delay \
    -location [list $chain_x $chain_y]
  estimate_parasitics -placement
  incr chain
}
puts [format "clk_cfg: %d delay cells, mean arrival %.3f ns against %.3f ns for clk_core and clk_dac" \
  $chain [mean_arrival clk_cfg] $fast_mean]

set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose

# Latest core or DAC register clock pin, the measure by which the flow
# picks a draw; clock gates are left out
estimate_parasitics -placement
set latest 0.0
foreach pin [all_registers -clock [get_clocks {clk_core clk_dac}] -clock_pins] {
  if {![string match *dlclkp* [get_property [$pin instance] ref_name]]} {
    set latest [expr {max($latest, ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2)}]
  }
}
set stage [env_or PNR_CTS_STAGE 8_cts]
puts [format "tree draw {%s}: latest core or DAC sink %.3f ns" $tree_draw $latest]
set handle [open $build_dir/$stage.latest w]
puts $handle [format %.4f $latest]
close $handle

save_stage $stage

# Reports
estimate_parasitics -placement
report_cts
report_clock_latency
report_clock_skew
report_clock_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
