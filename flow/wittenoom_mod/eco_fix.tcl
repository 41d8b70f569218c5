# ECO on the routed layout, second round: drivers sized up in place

source [file join [file dirname [info script]] setup.tcl]

# The first round's new buffers can land on nets that the router then takes
# round the congestion under the SB row, and that round's closing
# extraction does not see them. A session of its own extracts them; every
# driver of a pin near its slew or load limit goes to the strongest cell of
# its function, and setup is repaired by sizing alone, so that only the
# wires of the resized cells are routed again.
load_stage 12_eco
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build_dir/reports $build_dir/spef

# Scenes, as in the first round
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

set names [list [file rootname [file tail $slow_lib]]]
set fast_names [list [file rootname [file tail $fast_lib]]]
foreach lib $macro_libs {
  lappend names [file rootname [file tail $lib]]_lib
  lappend fast_names [file rootname [file tail $lib]]_lib
}
read_modes
foreach corner {ss ff} {
  set spef $build_dir/spef/12_eco_fix.$corner.spef
  extract_parasitics -ext_model_file [dict get $rc_rules $corner]
  write_spef $spef
  read_spef -name $corner $spef
}
foreach mode {func shift} {
  define_scene ss_$mode -mode $mode -liberty $names -spef ss
  define_scene ff_$mode -mode $mode -liberty $fast_names -spef ff
}
read_modes
global_route -start_incremental

# Pins near their limits
# Sign-off's extraction read up to 13% more slew than this one on long
# nets, so pins over 87% of their slew limit or 90% of their load limit
# count.
set report $build_dir/reports/eco_fix_limits.rpt
report_check_types -scenes {ss_func ss_shift} -max_slew -max_capacitance -max_count 400 -digits 3 > $report
set near {}
set handle [open $report]
while {[gets $handle line] >= 0} {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+} $line -> pin limit value] && $limit > 0} {
    if {$value > 0.87 * $limit} {
      lappend near $pin
    }
  }
}
close $handle
puts "pins near their slew or load limit: [llength [lsort -unique $near]]"
report_worst_slack -max -digits 3
report_tns -digits 3

# Drivers
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set resized 0
set held {}
foreach pin [lsort -unique $near] {
  set net [get_nets -of_objects [get_pins $pin]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set inst [$block findInst [get_full_name [$driver instance]]]
  set master [[$inst getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master -> function drive]} {
    continue
  }
  # Clock and held nets keep their drivers: the trees are balanced as built
  if {[$inst isDoNotTouch] || [[$block findNet [get_full_name $net]] getSigType] eq "CLOCK"} {
    lappend held [$inst getName]
    continue
  }
  set strongest $drive
  foreach cell [get_lib_cells ${function}_*] {
    set cell_name [get_name $cell]
    set barred 0
    foreach pattern $dont_use_cells {
      if {[string match $pattern $cell_name]} {
        set barred 1
      }
    }
    if {[regexp {_([0-9]+)$} $cell_name -> size] && $size > $strongest && $size <= 16 && !$barred} {
      set strongest $size
    }
  }
  if {$strongest > $drive} {
    replace_cell [$inst getName] ${function}_$strongest
    incr resized
  }
}
puts "drivers sized up: $resized; clock and held drivers left as built: [lsort -unique $held]"

# Setup by sizing alone
repair_timing -setup -setup_margin 0.05 -sequence size -skip_pin_swap -skip_gate_cloning -skip_remap

# Loads of macro pins
# Setup repair can hang a large cell on an SRAM's read data: in the
# eight-lane derivative a clkinv_16 gave u_sb2's dout1[17] 49.5 fF against
# the 27.56 fF that the SDC allows the pin. A macro output pin near its
# load limit has each load stronger than drive 4 set to drive 4, which
# keeps the function and about a third of the input load.
set macro_loads 0
foreach pin [lsort -unique $near] {
  set pin_object [get_pins $pin]
  if {[get_property $pin_object direction] ne "output"} {
    continue
  }
  set owner [$block findInst [get_full_name [$pin_object instance]]]
  if {$owner eq "NULL" || ![[$owner getMaster] isBlock]} {
    continue
  }
  foreach load [get_pins -of_objects [get_nets -of_objects $pin_object] -filter "direction == input"] {
    set inst [$block findInst [get_full_name [$load instance]]]
    if {[regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} [[$inst getMaster] getName] -> function drive]
        && $drive > 4 && [llength [get_lib_cells ${function}_4]]} {
      replace_cell [$inst getName] ${function}_4
      incr macro_loads
    }
  }
}
puts "loads of macro pins sized down: $macro_loads"

# Clock leaves
# Sign-off holds clock pins to 150 ps at tt. The first round gives a far
# group of a leaf's pins a twin buffer where a pin reads over 235 ps at ss,
# and in the eight-lane derivative compact leaves of 25 to 34 registers
# still read up to 151 ps at tt (32 pins over), 236 to 250 ps at ss on the
# flow's extraction. A leaf whose pins read over 232 ps at ss on this
# extraction is split in two along its longer side, and the half farther
# from its clkbuf_16 goes to a twin clkbuf_16 at the half's centre, fed
# from the leaf's own input so that both halves keep their depth in the
# tree; a clkbuf_1 to clkbuf_4 in front goes up to clkbuf_16, as in the
# first round. At 210 ps, 73 leaves were split, and the padding stages that
# then drove two clkbuf_16 took the latest clk_core sink from 4.496 to
# 4.639 ns.
set leaf_slew_limit 0.232
set leaf_buffer sky130_fd_sc_hd__clkbuf_16
set leaf_drivers [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $leaf_slew_limit} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1} {
      dict set leaf_drivers [get_full_name [$driver instance]] 1
    }
  }
}
set split_leaves {}
foreach name [dict keys $leaf_drivers] {
  set leaf [$block findInst $name]
  if {$leaf eq "NULL" || [[$leaf getMaster] getName] ne $leaf_buffer} {
    continue
  }
  set loads {}
  foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - x y
      lappend loads [list [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] \
        [microns $x] [microns $y]]
    }
  }
  if {[llength $loads] < 4} {
    continue
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  lassign [[$leaf findITerm X] getAvgXY] - leaf_x leaf_y
  set leaf_at [list [microns $leaf_x] [microns $leaf_y]]
  set far {}
  set far_distance -1.0
  set far_centre {}
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    set cx [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]] / [llength $part]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 2}]] / [llength $part]}]
    set distance [expr {abs($cx - [lindex $leaf_at 0]) + abs($cy - [lindex $leaf_at 1])}]
    if {$distance > $far_distance} {
      set far $part
      set far_distance $distance
      set far_centre [list $cx $cy]
    }
  }
  set twin [insert_buffer -load_pins [lmap load $far {lindex $load 0}] -buffer_cell $leaf_buffer \
    -buffer_name clkbuf_half -net_name clknet_half -location $far_centre]
  set input [$twin findITerm A]
  $input disconnect
  set feed [[$leaf findITerm A] getNet]
  set held [$feed isDoNotTouch]
  $feed setDoNotTouch 0
  $input connect $feed
  $feed setDoNotTouch $held
  lappend split_leaves $leaf
  set feeder [$feed getFirstOutput]
  if {$feeder ne "NULL" && [regexp {__clkbuf_[124]$} [[[$feeder getInst] getMaster] getName]]} {
    replace_cell [string map {\\ {}} [[$feeder getInst] getName]] $leaf_buffer
  }
}
puts "clock leaves over [expr {round(1000 * $leaf_slew_limit)}] ps at ss: [dict size $leaf_drivers], split in two: [llength $split_leaves]"

set changed $split_leaves
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$inst in $split_leaves} {
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend unchanged $inst
  }
}
puts "ECO cells resized, added or with loads moved: [llength $changed]"

# Placement of the resized cells alone
foreach inst $unchanged {
  $inst setPlacementStatus LOCKED
}
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement

# Routes of their nets
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO nets rerouted: [dict size $touched]"
# Notch edge
# Sign-off takes the notch as a wide shape on every layer, so metal keeps
# 0.28 um from its edges on met1 and met2, while the flow's obstructions
# there start 0.28 um inside the notch. In the eight-lane derivative a via
# pad of a net passing the notch's inner corner lay 0.205 um from the inner
# edge. For this round's routing, met1 and met2 obstructions start 0.15 um
# outside the notch's edges, so that detailed routing moves any shape
# nearer than 0.29 um, and they go again before the stage is saved.
set notch_guard {}
foreach name {met1 met2} {
  lappend notch_guard [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
    [dbu [expr {$notch_x - 0.15}]] [dbu [expr {$notch_y - 0.15}]] [dbu $die_width] [dbu $die_height]]
}
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco_fix.rpt
set_thread_count 8
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -or_seed 0 \
  -output_drc $build_dir/reports/detail_route_eco_fix_drc.rpt -verbose 1
# Antennas with a margin
# The router's check passes a net at the rule's ratio, and sign-off's reads
# it on the GDS: in the eight-lane derivative a write-pointer
# synchronizer's input, which crosses the SB row on met3, read 400.00
# against at most 400. Nets within 5% of a ratio get diodes first.
set diodes_before [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] *diode*]]
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 3 -ratio_margin 5
set diodes_after [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] *diode*]]
puts "antenna diodes within 5% of a ratio: [expr {$diodes_after - $diodes_before}] added"
if {$diodes_after > $diodes_before} {
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -or_seed 0 \
    -output_drc $build_dir/reports/detail_route_eco_fix_drc.rpt -verbose 1
}
for {set round 1} {$round <= 3} {incr round} {
  check_antennas
  set violations [ant::antenna_violation_count]
  puts "ECO antenna round $round: $violations nets over"
  if {$violations == 0} {
    break
  }
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -or_seed 0 \
    -output_drc $build_dir/reports/detail_route_eco_fix_drc.rpt -verbose 1
}

# Checks
check_antennas -report_file $build_dir/reports/antenna_eco_fix.rpt
check_wiring
drt::check_drc -output_file $build_dir/reports/drc_eco_fix.rpt

foreach obstruction $notch_guard {
  odb::dbObstruction_destroy $obstruction
}

save_stage 12_eco2
