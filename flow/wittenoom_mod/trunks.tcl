# Designed tops of the fast clock trees and of the datapath reset fan-outs
#
# The taps come from the floorplan and the placement by query: each clock
# gate, the centres of the ungated elbow logic and of the lane adder, and
# one point for each group of macros that the plan names (the read face of
# each SB bank for clk_dac; the IB block, MT, the CS pair and the SB row's
# write face for clk_core). flow/clock_trunk.py lays the trunks over them,
# with equal stage counts and lengths from each pin to every tap, the
# branches from a macro tap to each of its clock pins, and the reset
# fan-outs along the same topology from each datapath reset synchronizer.
# Registers go to the tap nearest them along the free paths between the
# macros.

set trunk_script [file normalize [file join [file dirname [info script]] .. clock_trunk.py]]
set trunk_cell sky130_fd_sc_hd__clkbuf_16
set reset_cell sky130_fd_sc_hd__buf_16
set trunk_max_wire 1600.0
set trunk_max_fanout 4
set branch_spacing 500.0
set reset_max_wire 1200.0
set trunk_grid 10.0
set trunk_halo 10.0
set trunk_sram_reach 15.0
set trunk_plan_file $build_dir/trunk_plan.json
set trunk_stage_file $build_dir/trunk_stages.json
set clock_gates {
  clk_dac {u_lane*.u_carrier_lane.u_clock_gate.u_icg}
  clk_core {u_rrc_shaper.u_gate.u_icg}
}
# Centres of the ungated logic that make taps of their own
set trunk_centres {
  clk_core elbow {u_pl_mapper.* u_slice_scheduler.* u_core_regs.*}
  clk_dac adder {u_lane_adder.*}
}
# Macro taps: domain, tap, macros, the clock pin that the tap serves, and
# the face whose centre the tap sits outside
set trunk_macro_taps {
  clk_dac sb0_read {sb0} clk1 bottom
  clk_dac sb1_read {sb1} clk1 bottom
  clk_dac sb2_read {sb2} clk1 bottom
  clk_dac sb3_read {sb3} clk1 bottom
  clk_core sb_write {sb0 sb1 sb2 sb3} clk0 top
  clk_core ib {ib0 ib1 ib2 ib3} * centre
  clk_core mt {mt} * right
  clk_core cs {cs0 cs1} * bottom
}
# Planned places of the datapath reset synchronizers: the DAC one beside its
# pin in the lane band, the core one in the first legal rows where the core
# trunk enters the elbow, since the pin opens into the channel between SB0
# and MT where only capture registers and buffers may sit. The core one is
# placed from the notch's lower edge, so that it moves with the macro rows.
set reset_synchronizers [list \
  rst_dac_dp {u_reset_dac_dp clk_dac pin 25.0 0.0} \
  rst_core_dp [list u_reset_core_dp clk_core at 800.0 [expr {$notch_y - 528.0}]]]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] - x y
  return [list [microns $x] [microns $y]]
}

proc pin_name {iterm} {
  return [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

proc port_xy {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A point just outside the face of a macro on which a pin sits
proc outside_point {inst iterm reach} {
  lassign [macro_box $inst] x1 y1 x2 y2
  lassign [iterm_xy $iterm] x y
  set faces [list [expr {$x - $x1}] [expr {$x2 - $x}] [expr {$y - $y1}] [expr {$y2 - $y}]]
  set nearest [lsearch -exact $faces [tcl::mathfunc::min {*}$faces]]
  switch $nearest {
    0 { return [list [expr {$x1 - $reach}] $y] }
    1 { return [list [expr {$x2 + $reach}] $y] }
    2 { return [list $x [expr {$y1 - $reach}]] }
    3 { return [list $x [expr {$y2 + $reach}]] }
  }
}

# Taps of a domain, as a dict name -> {x y kind object}, kind being macro
# (object: the macros' clock iterms), gate (object: the gate instance) or
# centre (object: the instance patterns)
proc trunk_taps {domain} {
  set block [ord::get_db_block]
  set net [$block findNet $domain]
  set taps [dict create]
  set macros [sram_macros]
  foreach {tap_domain label keys pin face} $::trunk_macro_taps {
    if {$tap_domain ne $domain} {
      continue
    }
    set iterms {}
    set boxes {}
    foreach key $keys {
      set inst [dict get $macros u_$key]
      lappend boxes [macro_box $inst]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $domain
            && [string match clk* [[$iterm getMTerm] getName]] && [string match $pin [[$iterm getMTerm] getName]]} {
          lappend iterms $iterm
        }
      }
    }
    set x1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    set reach $::trunk_sram_reach
    switch $face {
      bottom { set point [list [expr {($x1 + $x2) / 2}] [expr {$y1 - $reach}]] }
      top { set point [list [expr {($x1 + $x2) / 2}] [expr {$y2 + $reach}]] }
      right { set point [list [expr {$x2 + $reach}] [expr {($y1 + $y2) / 2}]] }
      centre { set point [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] }
    }
    if {![llength $iterms]} {
      error "$domain: tap $label serves no macro clock pin"
    }
    dict set taps $label [list {*}$point macro $iterms]
  }
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[string match [dict get $::clock_gates $domain] $name]} {
      lassign [iterm_xy [$inst findITerm CLK]] x y
      if {[regexp {u_lane\[([0-9]+)\]} $name -> lane]} {
        set label lane$lane
      } else {
        set label [string range [lindex [split $name .] 0] 2 end]
      }
      dict set taps $label [list $x $y gate $inst]
    }
  }
  foreach {tap_domain label patterns} $::trunk_centres {
    if {$tap_domain ne $domain} {
      continue
    }
    set sx 0.0
    set sy 0.0
    set count 0
    foreach iterm [$net getITerms] {
      set name [plain [[$iterm getInst] getName]]
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lassign [iterm_xy $iterm] x y
          set sx [expr {$sx + $x}]
          set sy [expr {$sy + $y}]
          incr count
          break
        }
      }
    }
    if {!$count} {
      error "$domain: tap $label matches no sink"
    }
    dict set taps $label [list [expr {$sx / $count}] [expr {$sy / $count}] centre $patterns]
  }
  return $taps
}

# The clock pins of a domain's macro taps, as a dict pin name -> {tap x y},
# the point being just outside the macro's face
proc macro_pins {domain} {
  set pins [dict create]
  dict for {tap spec} [trunk_taps $domain] {
    lassign $spec x y kind object
    if {$kind ne "macro"} {
      continue
    }
    foreach iterm $object {
      set inst [$iterm getInst]
      lassign [outside_point $inst $iterm $::trunk_sram_reach] px py
      dict set pins [pin_name $iterm] [list $tap $px $py]
    }
  }
  return $pins
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_point {x y} {
  return [format {[%.1f, %.1f]} $x $y]
}

# Boxes that no trunk buffer or clock wire may cross: the macros with a
# halo, and the notch
proc trunk_blocked {} {
  set boxes {}
  foreach inst [dict values [sram_macros]] {
    lassign [macro_box $inst] x1 y1 x2 y2
    set h $::trunk_halo
    lappend boxes [format {[%.1f, %.1f, %.1f, %.1f]} [expr {$x1 - $h}] [expr {$y1 - $h}] [expr {$x2 + $h}] [expr {$y2 + $h}]]
  }
  lappend boxes [format {[%.1f, %.1f, %.1f, %.1f]} [expr {$::notch_x - $::trunk_halo}] \
    [expr {$::notch_y - $::trunk_halo}] $::die_width $::die_height]
  return $boxes
}

# Writes the plan and runs the geometry; fanouts is a dict name -> {tree x y}
proc trunk_geometry {domains fanouts} {
  set trees {}
  foreach domain $domains {
    set taps {}
    dict for {name tap} [trunk_taps $domain] {
      lassign $tap x y
      lappend taps "[json_string $name]: [json_point $x $y]"
    }
    set branches {}
    dict for {pin spec} [macro_pins $domain] {
      lassign $spec tap x y
      lappend branches "{\"pin\": [json_string $pin], \"tap\": [json_string $tap], \"at\": [json_point $x $y]}"
    }
    lassign [port_xy $domain] px py
    lappend trees "{\"name\": [json_string $domain], \"root\": [json_point $px $py], \"taps\": {[join $taps {, }]}, \"branches\": \[[join $branches {, }]\]}"
  }
  set items {}
  dict for {name item} $fanouts {
    lassign $item tree x y
    lappend items "{\"name\": [json_string $name], \"tree\": [json_string $tree], \"root\": [json_point $x $y]}"
  }
  set handle [open $::trunk_plan_file w]
  puts $handle "{\"width\": $::die_width, \"height\": $::die_height, \"grid\": $::trunk_grid, \"branch_spacing\": $::branch_spacing, \"max_wire\": $::trunk_max_wire, \"max_fanout\": $::trunk_max_fanout, \"reset_wire\": $::reset_max_wire,"
  puts $handle " \"blocked\": \[[join [trunk_blocked] {, }]\],"
  puts $handle " \"trees\": \[[join $trees {, }]\],"
  puts $handle " \"fanouts\": \[[join $items {, }]\]}"
  close $handle
  puts [exec python3 $::trunk_script $::trunk_plan_file $::trunk_stage_file]
}

proc trunk_stages {kind name} {
  source [file rootname $::trunk_stage_file].tcl
  return [dict get [dict get [dict get $trunk_data $kind] $name] stages]
}

# Sinks to taps: pins is a list of {name x y}; returns a dict tap -> names
proc assign_to_taps {kind tree pins} {
  set sink_file $::build_dir/trunk_sinks_$tree.txt
  set handle [open $sink_file w]
  foreach pin $pins {
    lassign $pin name x y
    puts $handle [format "%s %.1f %.1f" $name $x $y]
  }
  close $handle
  set out [exec python3 $::trunk_script \
    --assign $::trunk_plan_file $::trunk_stage_file $kind $tree $sink_file]
  set result [dict create]
  foreach line [split $out \n] {
    if {[llength $line] == 2} {
      dict lappend result [lindex $line 1] [lindex $line 0]
    }
  }
  return $result
}

# Builds the stages top-down: entries is a dict tap -> pin names that the
# tap's stage drives. Returns a dict stage id -> instance name.
proc build_stages {stages entries cell prefix} {
  set made [dict create]
  foreach stage $stages {
    set pins {}
    foreach tap [dict get $stage taps] {
      if {[dict exists $entries $tap]} {
        lappend pins {*}[dict get $entries $tap]
      }
    }
    if {![llength $pins]} {
      continue
    }
    set id [dict get $stage id]
    set name ${prefix}_[dict get $stage kind]${id}_
    if {[dict get $stage kind] eq "tap"} {
      set name ${prefix}_tap_[dict get $stage tap]_
    }
    set inst [insert_buffer -load_pins $pins -buffer_cell $cell -buffer_name $name -net_name $name \
      -location [list [dict get $stage x] [dict get $stage y]]]
    dict set made $id [$inst getName]
  }
  return $made
}

# The two flops of a reset synchronizer and the bypass mux behind them, as
# {cells fan-out-net}
proc reset_synchronizer {name} {
  set block [ord::get_db_block]
  set cells {}
  foreach stage {meta synced} {
    set inst [$block findInst "$name.$stage\$_DFF_PN0_"]
    if {$inst eq "NULL"} {
      error "no $name.$stage flop"
    }
    lappend cells $inst
  }
  set fanout NULL
  foreach iterm [[[[lindex $cells 1] findITerm Q] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match *__mux2_* [[$inst getMaster] getName]]} {
      lappend cells $inst
      set fanout [[$inst findITerm X] getNet]
    }
  }
  if {$fanout eq "NULL"} {
    error "$name drives no bypass mux"
  }
  return [list $cells $fanout]
}

# Removes the buffers that repair put between each datapath reset
# synchronizer and its bypass mux
proc clear_synchronizer_buffers {} {
  foreach {fanout spec} $::reset_synchronizers {
    set synced [[ord::get_db_block] findInst "[lindex $spec 0].synced\$_DFF_PN0_"]
    while 1 {
      set between {}
      foreach iterm [[[$synced findITerm Q] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {__(clk)?buf(buf)?_[0-9]+$} [[$inst getMaster] getName]]} {
          lappend between [plain [$inst getName]]
        }
      }
      if {![llength $between]} {
        break
      }
      remove_buffers $between
      puts "$fanout: buffers [join $between] removed between synchronizer and mux"
    }
  }
}

proc reset_synchronizer_point {spec} {
  lassign $spec name domain kind x y
  if {$kind eq "pin"} {
    lassign [port_xy $domain] px py
    return [list [expr {$px + $x}] [expr {$py + $y}]]
  }
  return [list $x $y]
}

# Holds the designed trees and fan-outs against later repair, which would
# otherwise buffer their long nets as it does long signal wires and size
# their stages down. Every net of the fast clock trees is marked as clock,
# and every one above the leaves is left untouched; the leaves stay open to
# the slew fixes of the ECO stage. The reset fan-outs keep their stages and
# the nets between them, down to each tap, below which repair builds. A DEF
# keeps none of this, so a stage that reads one calls this again.
proc hold_tree {net} {
  $net setSigType CLOCK
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clkbuf|buf)_[0-9]+$} $master]} {
      set leaf 0
      hold_tree [[$inst findITerm X] getNet]
    } elseif {[string match *dlclkp* $master]} {
      set leaf 0
      hold_tree [[$inst findITerm GCLK] getNet]
    }
  }
  if {!$leaf} {
    $net setDoNotTouch 1
    incr ::held_nets
  }
}

proc hold_designed_nets {{what {clocks resets}}} {
  set block [ord::get_db_block]
  set ::held_nets 0
  if {"clocks" in $what} {
    foreach domain {clk_dac clk_core} {
      hold_tree [$block findNet $domain]
    }
  }
  set stages 0
  foreach {fanout spec} $::reset_synchronizers {
    lassign [reset_synchronizer [lindex $spec 0]] cells net
    $net setDoNotTouch 1
    foreach inst [$block getInsts] {
      if {![regexp "^${fanout}_(root|trunk|branch|tap|fan)" [$inst getName]]} {
        continue
      }
      $inst setDoNotTouch 1
      incr stages
      # a net that feeds further stages is held; one that reaches the
      # reset pins is a region, left to repair
      set output [[$inst findITerm X] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [regexp "^${fanout}_" [[$iterm getInst] getName]]} {
          $output setDoNotTouch 1
          break
        }
      }
    }
  }
  puts "held: $::held_nets nets of the fast clock trees, $stages reset fan-out stages"
}

# Fan-out by halves
# A net of more than size loads is split by halves along its longer side,
# up to per_level times at one level, and every part gets a buffer at the centre
# of its loads, down to parts of at most size loads. Returns the nets that
# drive the loads.
proc register_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [concat [pin_name $iterm] [iterm_xy $iterm]]
    }
  }
  return $loads
}

# With row_split, a part whose loads lie on both sides of the SB row's
# middle is split there first. The reset fan-outs and the clock trees' leaf
# clusters ask for it where PNR_FANOUT_ROW_SPLIT is set: in the eight-lane
# derivative the halving put reset loads in the channel between SB0 and SB1
# and above the row behind one buf_16 beside SB1's read face; its net took
# both channels, routed in 2,602 um, and read 1.0 ns of slew at sign-off
# (limit 0.75). On the clock trees the split took the DAC tree's routed
# skew from 0.682 to 0.614 ns between two runs that differed in it alone.
proc split_half {sinks {row_split 0}} {
  if {$row_split} {
    set macros [sram_macros]
    lassign [macro_box [dict get $macros u_sb0]] - row_bottom - row_top
    set middle [expr {($row_bottom + $row_top) / 2}]
    set below {}
    set above {}
    foreach sink $sinks {
      if {[lindex $sink 2] > $middle} {
        lappend above $sink
      } else {
        lappend below $sink
      }
    }
    if {[llength $below] && [llength $above]} {
      return [list $below $above]
    }
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc centre {sinks} {
  set sx 0.0
  set sy 0.0
  foreach sink $sinks {
    set sx [expr {$sx + [lindex $sink 1]}]
    set sy [expr {$sy + [lindex $sink 2]}]
  }
  return [list [expr {$sx / [llength $sinks]}] [expr {$sy / [llength $sinks]}]]
}

proc designed_fanout {net name cell size {per_level 3} {row_split 0}} {
  set sinks [register_loads $net]
  if {[llength $sinks] <= $size} {
    return [list $net]
  }
  # as few levels as eight per buffer allow, the halvings shared evenly
  set parts [list $sinks]
  set halvings [expr {int(ceil(log(double([llength $sinks]) / $size) / log(2)))}]
  set cuts [expr {int(ceil(double($halvings) / int(ceil($halvings / double($per_level)))))}]
  for {set cut 0} {$cut < $cuts} {incr cut} {
    set next {}
    foreach part $parts {
      if {[llength $part] > 1} {
        lappend next {*}[split_half $part $row_split]
      } else {
        lappend next $part
      }
    }
    set parts $next
  }
  set regions {}
  set index 0
  foreach part $parts {
    set buffer [insert_buffer -load_pins [lmap sink $part {lindex $sink 0}] -buffer_cell $cell \
      -buffer_name ${name}_$index -net_name ${name}_$index -location [centre $part]]
    lappend regions {*}[designed_fanout [[$buffer findITerm X] getNet] ${name}_$index $cell $size $per_level \
      $row_split]
    incr index
  }
  return $regions
}
