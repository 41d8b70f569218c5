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
# The tops of clk_dac and clk_core are the designed trunks laid out at the
# placement stage (trunks.tcl). Below each tap, every SRAM clock pin gets a
# leaf buffer of its own beside it, reached through repeaters from a macro
# tap, a clock gate hangs on the tap as it is, and the ungated registers
# nearest the tap form compact clusters with a root buffer at each centre.
# The slew aim at ss keeps the clock pins under sign-off's 150 ps at
# typical, about 1.5 times faster than ss.
source [file join [file dirname [info script]] trunks.tcl]
# Leaf clusters and fan-outs split at the SB row first (trunks.tcl, split_half)
set row_split [env_or PNR_FANOUT_ROW_SPLIT 0]
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_tree_buffer sky130_fd_sc_hd__clkbuf_16
set clock_max_skew 0.30
set clock_max_slew 0.22
set cluster_span [env_or PNR_CLUSTER_SPAN 300.0]
set driver_reach 150.0
set tap_entries 4
set groups {}
set region_nets {}
set trunk_nets {}
set tap_buffers [dict create]
set stage_levels [dict create]
foreach domain {clk_dac clk_core} {
  set taps [trunk_taps $domain]
  set entries [dict create]
  set free {}
  set net [$block findNet $domain]
  set sram_pins [macro_pins $domain]
  source [file rootname $trunk_stage_file].tcl
  set branches [dict get $trunk_data trees $domain branches]
  set gates [dict create]
  dict for {tap spec} $taps {
    lassign $spec x y kind object
    if {$kind eq "gate"} {
      dict set gates [plain [$object getName]]/CLK $tap
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [pin_name $iterm]
    if {[dict exists $sram_pins $name]} {
      lassign [dict get $sram_pins $name] tap x y
      set macro [lindex [split $name /] 0]
      regexp {u_([a-z]+[0-9]*)\.u_sram} $macro -> key
      set label ${key}_[lindex [split $name /] 1]
      set leaf [insert_buffer -load_pins [list $name] -buffer_cell $clock_root_buffer \
        -buffer_name ${domain}_leaf_$label -net_name ${domain}_leaf_$label -location [list $x $y]]
      # repeaters on the way from the tap, the one nearest the pin first
      set entry [$leaf findITerm A]
      foreach point [lreverse [dict get $branches $name repeaters]] {
        set repeater [insert_buffer -load_pins [list [pin_name $entry]] -buffer_cell $clock_root_buffer \
          -buffer_name ${domain}_branch_$label -net_name ${domain}_branch_$label -location $point]
        set entry [$repeater findITerm A]
      }
      dict lappend entries $tap [pin_name $entry]
      lappend groups [list $domain $tap sram [$leaf getName] [list $name]]
    } elseif {[dict exists $gates $name]} {
      set tap [dict get $gates $name]
      dict lappend entries $tap $name
      set gate [plain [[$iterm getInst] getName]]
      lappend groups [list $domain $tap gate $gate {}]
    } else {
      lappend free [concat $name [iterm_xy $iterm]]
    }
  }
  set positions [dict create]
  foreach pin $free {
    dict set positions [lindex $pin 0] [lrange $pin 1 2]
  }
  # Ungated registers in compact clusters, each with a root buffer at its
  # centre. A cluster far from its tap gets a driver beside the tap, so
  # that the tap's own load stays short.
  set tap_points [dict create]
  foreach stage [trunk_stages trees $domain] {
    if {[dict get $stage kind] eq "tap"} {
      dict set tap_points [dict get $stage tap] [list [dict get $stage x] [dict get $stage y]]
    }
  }
  dict for {tap names} [assign_to_taps trees $domain $free] {
    set clusters [list [lmap name $names {concat $name [dict get $positions $name]}]]
    set compact {}
    while {[llength $clusters]} {
      set cluster [lindex $clusters 0]
      set clusters [lrange $clusters 1 end]
      set xs [lmap sink $cluster {lindex $sink 1}]
      set ys [lmap sink $cluster {lindex $sink 2}]
      set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                          [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
      if {$span > $cluster_span && [llength $cluster] > 1} {
        lappend clusters {*}[split_half $cluster $row_split]
      } else {
        lappend compact $cluster
      }
    }
    set index 0
    foreach cluster $compact {
      set label ${tap}_$index
      set root [insert_buffer -load_pins [lmap sink $cluster {lindex $sink 0}] -buffer_cell $clock_root_buffer \
        -buffer_name ${domain}_group_$label -net_name ${domain}_group_$label -location [centre $cluster]]
      set entry [$root findITerm A]
      lassign [centre $cluster] x y
      lassign [dict get $tap_points $tap] tx ty
      if {abs($x - $tx) + abs($y - $ty) > $driver_reach} {
        set driver [insert_buffer -load_pins [list [pin_name $entry]] -buffer_cell $clock_root_buffer \
          -buffer_name ${domain}_drive_$label -net_name ${domain}_drive_$label -location [list $tx $ty]]
        set entry [$driver findITerm A]
      }
      dict lappend entries $tap [pin_name $entry]
      lappend groups [list $domain $tap leaf [$root getName] [lmap sink $cluster {lindex $sink 0}]]
      incr index
    }
  }
  set made [build_stages [trunk_stages trees $domain] $entries $trunk_cell trunk_$domain]
  foreach stage [trunk_stages trees $domain] {
    set inst [$block findInst [dict get $made [dict get $stage id]]]
    lappend trunk_nets [[$inst findITerm X] getNet]
    dict lappend stage_levels $domain [list [dict get $stage level] [$inst getName]]
    if {[dict get $stage kind] eq "tap"} {
      dict set tap_buffers $domain [dict get $stage tap] [$inst getName]
      # A tap drives its gate itself and the rest of its entries through
      # buffers of up to tap_entries each, so that its own delay, and with
      # it the tap's arrival, does not grow with the number of entries.
      set others {}
      foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal] && ![string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
          lappend others [concat [pin_name $iterm] [iterm_xy $iterm]]
        }
      }
      set parts [list $others]
      while {[llength $others] > $tap_entries && [llength [lindex [lsort -integer -decreasing [lmap part $parts {llength $part}]] 0]] > $tap_entries} {
        set next {}
        foreach part $parts {
          if {[llength $part] > $tap_entries} {
            lappend next {*}[split_half $part $row_split]
          } else {
            lappend next $part
          }
        }
        set parts $next
      }
      if {[llength $others] > $tap_entries} {
        set index 0
        foreach part $parts {
          insert_buffer -load_pins [lmap entry $part {lindex $entry 0}] -buffer_cell $clock_root_buffer \
            -buffer_name ${domain}_tapfan_[dict get $stage tap]_$index -net_name ${domain}_tapfan_[dict get $stage tap]_$index \
            -location [centre $part]
          incr index
        }
      }
    }
  }
  puts [format "%s: %d trunk stages, %d taps, %d groups below them" $domain [dict size $made] \
    [dict size $entries] [llength [lsearch -all -index 0 $groups $domain]]]
}
proc legalise {} {
  set_placement_padding -masters $::tie_cell -left 1 -right 1
  detailed_placement
  estimate_parasitics -placement
}

# Stage arrivals
# Equal stage counts and lengths leave the stages of one level apart by
# what their loads differ in, and the taps further apart. Level by level
# from the pin, a stage that is early takes a smaller clock buffer, the size
# whose arrival comes nearest the latest of its level without passing it.
set_propagated_clock [all_clocks]
legalise
set stage_sizes {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}
set resized_stages 0
foreach domain {clk_dac clk_core} {
  set levels [lsort -integer -unique [lmap entry [dict get $stage_levels $domain] {lindex $entry 0}]]
  foreach level [lrange $levels 1 end] {
    set names [lmap entry [dict get $stage_levels $domain] {
      if {[lindex $entry 0] != $level} continue
      lindex $entry 1
    }]
    set arrivals [dict create]
    foreach name $names {
      dict set arrivals $name [get_property [get_pins $name/X] arrival_max_rise]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    foreach name $names {
      if {[dict get $arrivals $name] > $latest - 0.04} {
        continue
      }
      set kept $trunk_cell
      foreach size $stage_sizes {
        replace_cell $name $size
        estimate_parasitics -placement
        if {[get_property [get_pins $name/X] arrival_max_rise] > $latest + 0.02} {
          break
        }
        set kept $size
      }
      replace_cell $name $kept
      if {$kept ne $trunk_cell} {
        incr resized_stages
      }
    }
    estimate_parasitics -placement
  }
  set arrivals [lmap name [dict values [dict get $tap_buffers $domain]] {get_property [get_pins $name/X] arrival_max_rise}]
  puts [format "%s: taps arrive %.3f to %.3f ns at ss after sizing" $domain \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
puts "$resized_stages trunk stages sized down to their level"

# Fan-out below the large subtrees
# The builder's levels are binary, and at ss each clkbuf_16 level costs 0.3
# to 0.45 ns, so that six levels below a lane's gate took 2.4 ns. Each
# subtree of more than a region's worth of registers is split by halves
# along its longer side, up to three halves at a time, so that every buffer
# here drives up to eight others at the centres of their registers, down to
# regions of at most region_sinks registers on one buffer. A gate first
# drives one buffer beside it, since it is too weak for the wires to eight.
set region_sinks [env_or PNR_REGION_SINKS 40]

foreach group $groups {
  lassign $group domain tap kind object
  set inst [$block findInst $object]
  if {$kind eq "sram"} {
    continue
  }
  if {$kind eq "gate"} {
    set net [[$inst findITerm GCLK] getNet]
    set loads [register_loads $net]
    set spine [insert_buffer -load_pins [lmap sink $loads {lindex $sink 0}] -buffer_cell $clock_tree_buffer \
      -buffer_name ${domain}_spine_$tap -net_name ${domain}_spine_$tap -location [iterm_xy [$inst findITerm GCLK]]]
    set net [[$spine findITerm X] getNet]
  } else {
    set net [[$inst findITerm X] getNet]
  }
  lappend region_nets {*}[designed_fanout $net ${domain}_fan_$tap $clock_tree_buffer $region_sinks 3 $row_split]
}
puts "[llength $region_nets] leaf regions"

foreach net $region_nets {
  $net setSigType CLOCK
}
foreach net $trunk_nets {
  $net setSigType CLOCK
}
# The builder makes clk_cfg's short tree. Its levels below a region of
# clk_core or clk_dac would be two more clkbuf_16 stages (0.25 ns at ss),
# which took the latest DAC sink over the 4.5 ns ceiling at the tree stage,
# so the fast trees end at the regions' buffers.
clock_tree_synthesis -clk_nets clk_cfg \
  -buf_list $clock_buffers -root_buf $clock_root_buffer -tree_buf $clock_tree_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr root_only

# The trunk nets take the wider rule of the builder's root nets.
set root_rule ""
foreach rule [$block getNonDefaultRules] {
  set root_rule $rule
}
# So do the nets between the reset fan-outs' stages, which run as far and
# would otherwise pick up glitches from their neighbours on the way.
if {$root_rule eq ""} {
  error "the builder made no rule for the root nets"
}
foreach net $trunk_nets {
  $net setNonDefaultRule $root_rule
}
set reset_nets 0
foreach {fanout spec} $reset_synchronizers {
  foreach inst [$block getInsts] {
    if {[regexp "^${fanout}_(root|trunk|branch)" [$inst getName]]} {
      [[$inst findITerm X] getNet] setNonDefaultRule $root_rule
      incr reset_nets
    }
  }
}
puts "trunk nets and $reset_nets reset fan-out nets: rule [$root_rule getName]"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Leaf slew
# Sign-off holds clock pins to 150 ps at typical, about two thirds of ss. A
# leaf whose pins see over 0.20 ns at ss gets a twin of the same size beside
# it, fed from the same net, which takes the half of its pins further from
# it. This comes before the padding, which then covers the twins too.
set leaf_slew_limit 0.20
set leaves [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $leaf_slew_limit} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    dict set leaves [get_full_name [$driver instance]] 1
  }
}
set twins 0
set twins_of [dict create]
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
  dict lappend twins_of [$leaf getName] [$twin getName]
  incr twins
}
estimate_parasitics -placement
puts "leaf slew: $twins of [dict size $leaves] leaves over [expr {round(1000 * $leaf_slew_limit)}] ps at ss got a twin"

# Subtree latency
# One target latency per domain from tap to register, the longest subtree's.
# Every other subtree is padded up to it with clock buffer stages in front
# of its entry, which track the trees between corners where delay cells
# would not.
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {__(clkbuf|clkinv|buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
      lappend sinks {*}[tree_sinks [[$inst findITerm X] getNet]]
    } elseif {[string match *dlclkp* [[$inst getMaster] getName]]} {
      lappend sinks {*}[tree_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend sinks [pin_name $iterm]
    }
  }
  return $sinks
}

proc pin_arrival {name} {
  set pin [get_pins $name]
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

# The pins that padding goes in front of: a cluster root's twins, made for
# slew, share its input and take the same padding.
proc group_entry {group} {
  lassign $group domain tap kind object
  set block [ord::get_db_block]
  set inst [$block findInst $object]
  if {$kind eq "gate"} {
    return [list [pin_name [$inst findITerm CLK]]]
  }
  set pins [list [pin_name [$inst findITerm A]]]
  if {[dict exists $::twins_of $object]} {
    foreach twin [dict get $::twins_of $object] {
      lappend pins [pin_name [[$block findInst $twin] findITerm A]]
    }
  }
  return $pins
}

proc tap_pin {domain tap} {
  set inst [[ord::get_db_block] findInst [dict get $::tap_buffers $domain $tap]]
  return [pin_name [$inst findITerm X]]
}

proc group_latency {group} {
  lassign $group domain tap kind object
  set inst [[ord::get_db_block] findInst $object]
  set out [expr {$kind eq "gate" ? "GCLK" : "X"}]
  set sinks [tree_sinks [[$inst findITerm $out] getNet]]
  set sum 0.0
  foreach sink $sinks {
    set sum [expr {$sum + [pin_arrival $sink]}]
  }
  return [expr {$sum / [llength $sinks] - [pin_arrival [tap_pin $domain $tap]]}]
}

# Stage delays at ss, first guesses that each round corrects from what the
# stages added; the cells are placed and legalised between rounds, since
# stages stacked on one spot read faster than they are once spread.
set pad_cells {
  sky130_fd_sc_hd__clkbuf_16 0.12
  sky130_fd_sc_hd__clkbuf_4 0.14
  sky130_fd_sc_hd__clkbuf_2 0.17
  sky130_fd_sc_hd__clkbuf_1 0.20
}
set pad_tolerance 0.04
set padding [dict create]
legalise
set targets [dict create]
foreach group $groups {
  set latency [group_latency $group]
  dict set latencies $group $latency
  set domain [lindex $group 0]
  if {![dict exists $targets $domain] || $latency > [dict get $targets $domain]} {
    dict set targets $domain $latency
  }
}
foreach domain [dict keys $targets] {
  set ranked [lsort -real -decreasing -stride 2 -index 1 [concat {*}[lmap group $groups {
    if {[lindex $group 0] ne $domain} continue
    list [lrange $group 1 2] [dict get $latencies $group]
  }]]]
  puts "$domain: longest subtrees [lrange $ranked 0 9]"
}
for {set round 0} {$round < 16} {incr round} {
  set inserted {}
  foreach group $groups {
    set deficit [expr {[dict get $targets [lindex $group 0]] - [dict get $latencies $group]}]
    if {$deficit < $pad_tolerance} {
      continue
    }
    # The stage in front of a root and its twins drives them all, so it is
    # never smaller than clkbuf_4.
    set entry [group_entry $group]
    set chosen ""
    foreach {cell delay} [lsort -stride 2 -index 1 -real -decreasing $pad_cells] {
      if {[llength $entry] > 1 && [regexp {__clkbuf_[12]$} $cell]} {
        continue
      }
      if {$delay <= $deficit + 0.02} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq ""} {
      continue
    }
    lassign [iterm_xy [sta::sta_to_db_pin [get_pins [lindex $entry 0]]]] x y
    insert_buffer -load_pins $entry -buffer_cell $chosen -buffer_name pad_[lindex $group 1] \
      -net_name pad_[lindex $group 1] -location [list $x $y]
    dict incr padding $group
    lappend inserted $group $chosen [dict get $latencies $group]
  }
  if {![llength $inserted]} {
    break
  }
  legalise
  set observed [dict create]
  foreach group $groups {
    dict set latencies $group [group_latency $group]
  }
  foreach {group cell before} $inserted {
    dict lappend observed $cell [expr {[dict get $latencies $group] - $before}]
  }
  dict for {cell deltas} $observed {
    dict set pad_cells $cell [expr {[tcl::mathop::+ {*}$deltas] / [llength $deltas]}]
  }
  puts "padding round $round: [expr {[llength $inserted] / 3}] stages, delays now $pad_cells"
}
# Padding trim
# A stage in place can take well over its estimate, so a padded subtree can
# end up over the target by more than the tolerance. In the derivative's
# layout of 26eb5e0 the one stage in front of lane 2's gate left that
# subtree 0.108 ns over, and its registers were the latest DAC sinks by
# 55 ps. Where PNR_PAD_TRIM is set, such a subtree loses its last stage
# again if that leaves it nearer the target.
if {[env_or PNR_PAD_TRIM 0]} {
  set trimmed {}
  foreach group $groups {
    set excess [expr {[dict get $latencies $group] - [dict get $targets [lindex $group 0]]}]
    if {$excess <= $pad_tolerance || ![dict exists $padding $group]} {
      continue
    }
    set driver [[[sta::sta_to_db_pin [get_pins [lindex [group_entry $group] 0]]] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match pad_* [[$driver getInst] getName]]} {
      continue
    }
    set delay [dict get $pad_cells [[[$driver getInst] getMaster] getName]]
    if {abs($excess - $delay) < $excess} {
      lappend trimmed [[$driver getInst] getName]
      dict incr padding $group -1
    }
  }
  if {[llength $trimmed]} {
    remove_buffers $trimmed
    legalise
    foreach group $groups {
      dict set latencies $group [group_latency $group]
    }
  }
  puts "padding trim: [llength $trimmed] stages taken out"
}

set trunk_report [open $build_dir/trunk_report.txt w]
foreach domain {clk_dac clk_core} {
  set arrivals {}
  foreach stage [trunk_stages trees $domain] {
    if {[dict get $stage kind] eq "tap"} {
      lappend arrivals [pin_arrival [tap_pin $domain [dict get $stage tap]]]
    }
  }
  set line [format "%s: taps arrive %.3f to %.3f ns at ss, target latency %.3f ns" $domain \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [dict get $targets $domain]]
  puts $line
  puts $trunk_report $line
}
foreach group $groups {
  lassign $group domain tap kind object
  set stages [expr {[dict exists $padding $group] ? [dict get $padding $group] : 0}]
  set line [format "%-8s %-12s %-5s tap %.3f ns, subtree %.3f ns, %d padding stages" $domain $tap $kind \
    [pin_arrival [tap_pin $domain $tap]] [group_latency $group] $stages]
  puts $line
  puts $trunk_report $line
}
close $trunk_report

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

# Register clock held back
# In shift mode the test clock drives all three ports, and the short clk_cfg
# tree then launches into core and DAC registers some 2 ns before their own
# trees clock them, which hold repair would pad endpoint by endpoint. A
# chain of clock buffers at its root brings its mean arrival to that of the
# fast trees instead. Delay cells would do it in fewer stages but shrink to
# about a third at ff, where the trees shrink to about half. In normal
# operation clk_cfg is asynchronous to both, so the chain costs only
# insertion delay.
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

# Stage delays at ss in front of the tree's root buffer
set delay_cells {
  sky130_fd_sc_hd__clkbuf_1 0.22
  sky130_fd_sc_hd__clkbuf_2 0.18
  sky130_fd_sc_hd__clkbuf_4 0.15
  sky130_fd_sc_hd__clkbuf_16 0.12
}
# DAC clock held back
# With its lane gates placed at the clk_dac pin's height, the eight-lane
# derivative's DAC trunk has 20 stages against the core trunk's 14 and
# reaches its taps sooner: its mean arrival lay 0.38 ns before clk_core's at
# this stage and 0.44 ns routed, against the aim of 0.3 ns, and in shift
# mode the scan clock drives both trees. Where PNR_DAC_MEAN_GAP is set, a
# chain of clock buffers at the clk_dac root brings its mean to within that
# gap of clk_core's, in the same way as clk_cfg's chain below. The chain
# drives the trunk's first wire, where a stage adds more than its table
# delay: a clkbuf_1 added 0.26 ns at this stage where 0.18 were asked, and a
# clkbuf_4 0.22 ns here and 0.30 ns routed, which took the routed DAC tree
# to 4.558 ns, over the 4.5 ns limit. The chain therefore takes clkbuf_4
# and clkbuf_16 stages only, and the gap is set at 0.3 ns, which at the
# means of this stage asks for one clkbuf_16.
set dac_delay_cells {
  sky130_fd_sc_hd__clkbuf_4 0.15
  sky130_fd_sc_hd__clkbuf_16 0.12
}
set dac_chain 0
set dac_mean_gap [env_or PNR_DAC_MEAN_GAP ""]
if {$dac_mean_gap ne ""} {
  set dac_port_box [[$block findBTerm clk_dac] getBBox]
  set dac_chain_x [expr {[microns [$dac_port_box xMax]] + 10.0}]
  set dac_chain_y [microns [$dac_port_box yMin]]
  while {$dac_chain < 10} {
    set gap [expr {[mean_arrival clk_core] - [mean_arrival clk_dac] - $dac_mean_gap}]
    set chosen ""
    foreach {cell delay} $dac_delay_cells {
      if {$delay <= $gap + 0.05} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq ""} {
      break
    }
    insert_buffer -net clk_dac -buffer_cell $chosen -buffer_name clk_dac_delay \
      -location [list $dac_chain_x $dac_chain_y]
    estimate_parasitics -placement
    incr dac_chain
  }
  puts [format "clk_dac: %d clock buffer stages, mean arrival %.3f ns against %.3f ns for clk_core" \
    $dac_chain [mean_arrival clk_dac] [mean_arrival clk_core]]
}

set fast_mean [expr {([mean_arrival clk_core] + [mean_arrival clk_dac]) / 2}]
set cfg_port [$block findBTerm clk_cfg]
set port_box [$cfg_port getBBox]
set chain_x [expr {[microns [$port_box xMax]] + 10.0}]
set chain_y [microns [$port_box yMin]]
set chain 0
while {$chain < 40} {
  set gap [expr {$fast_mean - [mean_arrival clk_cfg]}]
  set chosen ""
  foreach {cell delay} $delay_cells {
    if {$delay <= $gap + 0.05} {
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
puts [format "clk_cfg: %d clock buffer stages, mean arrival %.3f ns against %.3f ns for clk_core and clk_dac" \
  $chain [mean_arrival clk_cfg] $fast_mean]

legalise
check_placement -verbose

# The clock port behind a clock pin, through the tree's buffers and gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

# Hold the designed trees
hold_designed_nets

# Latest and mean register clock pin of each fast domain, for the record
# and the check that builds the leaves with other clusterings; clock gates
# are left out
set stage [env_or PNR_CTS_STAGE 8_cts]
set handle [open $build_dir/$stage.latest w]
foreach domain {clk_core clk_dac} {
  set latest 0.0
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $domain] -clock_pins] {
    if {[clock_port [sta::sta_to_db_pin $pin]] ne $domain} {
      continue
    }
    if {![string match *dlclkp* [get_property [$pin instance] ref_name]]} {
      set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
      set latest [expr {max($latest, $arrival)}]
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  puts [format "leaves of up to %d registers within %.0f um: %s latest sink %.3f ns, mean %.3f ns" \
    $region_sinks $cluster_span $domain $latest [expr {$sum / $count}]]
  puts $handle [format "%s %.4f %.4f" $domain $latest [expr {$sum / $count}]]
}
close $handle

save_stage $stage

# Reports
estimate_parasitics -placement
report_cts
report_clock_latency
report_clock_skew
report_clock_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
