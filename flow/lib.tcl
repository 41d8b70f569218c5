# Procedures shared by the layout stages

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc snap_up {value origin grid} {
  return [expr {$origin + ceil(($value - $origin) / $grid - 1e-9) * $grid}]
}

proc snap_down {value origin grid} {
  return [expr {$origin + floor(($value - $origin) / $grid + 1e-9) * $grid}]
}

# Outlines
# An outline lists the L's six corners anticlockwise from the origin. The
# core lies the margin inside every edge.
proc inset_outline {outline margin} {
  lassign $outline x0 y0 x1 - - y2 x3 - - y4
  return [list [expr {$x0 + $margin}] [expr {$y0 + $margin}] [expr {$x1 - $margin}] [expr {$y0 + $margin}] \
    [expr {$x1 - $margin}] [expr {$y2 - $margin}] [expr {$x3 - $margin}] [expr {$y2 - $margin}] \
    [expr {$x3 - $margin}] [expr {$y4 - $margin}] [expr {$x0 + $margin}] [expr {$y4 - $margin}]]
}

proc outline_area {outline} {
  set area 0.0
  set count [expr {[llength $outline] / 2}]
  for {set i 0} {$i < $count} {incr i} {
    set j [expr {($i + 1) % $count}]
    set area [expr {$area + [lindex $outline [expr {2 * $i}]] * [lindex $outline [expr {2 * $j + 1}]] \
      - [lindex $outline [expr {2 * $j}]] * [lindex $outline [expr {2 * $i + 1}]]}]
  }
  return [expr {abs($area) / 2}]
}

# Views and stages
proc read_lefs {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
}

proc read_views {} {
  read_lefs
  read_liberty $::slow_lib
  foreach lib $::macro_libs {
    read_liberty $lib
  }
}

proc load_stage {name} {
  set_thread_count [env_or PNR_THREADS 8]
  read_views
  read_db $::build_dir/$name.odb
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

proc read_timing {} {
  read_sdc $::env(PNR_SDC)
  source $::platform/setRC.tcl
  set_wire_rc -signal -layer met2
  set_wire_rc -clock -layer met3
}

# Macros
proc sram_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK" || ![string match sky130_sram_* [$master getName]]} {
      continue
    }
    if {![regexp {(u_[a-z]+[0-9]*)[./]u_sram$} [$inst getName] -> key]} {
      error "macro [$inst getName] does not sit in a known wrapper"
    }
    dict set found $key $inst
  }
  return $found
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc place_sram {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-40s %-5s %9.3f %9.3f %9.3f %9.3f" [$inst getName] $orient \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc macro_box {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Blockages
proc add_soft_blockage {x1 y1 x2 y2} {
  if {$x2 - $x1 < 0.5 || $y2 - $y1 < 0.5} {
    return
  }
  set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
  $blockage setSoft
}

proc add_hard_blockage {x1 y1 x2 y2 layers} {
  set block [ord::get_db_block]
  odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  foreach name $layers {
    set layer [[ord::get_db_tech] findLayer $name]
    odb::dbObstruction_create $block $layer [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  }
}

# Fences
proc is_cone_boundary {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    return 1
  }
  return [regexp {__(s?e?df|s?dl|conb|tap)} [$master getName]]
}

# Fences into the boxes of a new inclusive region the instances whose names
# give index through pattern, less those that match free, with the
# instances in seeds, and the combinational cone that drives them back to
# the registers. owners_name
# names a dict, shared between calls, that keeps each cell in the first
# fence that claims it.
proc fence_cone {name boxes pattern free index owners_name {seeds {}}} {
  upvar 1 $owners_name owners
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  }
  set queue {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName] -> found] && $found == $index && ![regexp $free [$inst getName]]} {
      lappend queue $inst
      dict set owners [$inst getName] $name
    }
  }
  # Instances named by the caller join the named ones
  foreach inst $seeds {
    if {![dict exists $owners [$inst getName]]} {
      lappend queue $inst
      dict set owners [$inst getName] $name
    }
  }
  set named [llength $queue]
  set area 0.0
  while {[llength $queue]} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    $region addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      if {[dict exists $owners [$source getName]] || [is_cone_boundary $source]} {
        continue
      }
      dict set owners [$source getName] $name
      lappend queue $source
    }
  }
  set room 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set room [expr {$room + ($x2 - $x1) * ($y2 - $y1)}]
  }
  puts [format "fence %-8s %6d named %6d cells %9.0f um2 in %9.0f um2 (%.0f%%)" $name $named \
    [llength [$region getRegionInsts]] $area $room [expr {100.0 * $area / $room}]]
}

# Pins
proc port_order {a b} {
  set pattern {^(.*?)(?:\[([0-9]+)\])?$}
  regexp $pattern $a -> name_a index_a
  regexp $pattern $b -> name_b index_b
  if {$name_a ne $name_b} {
    return [string compare $name_a $name_b]
  }
  return [expr {($index_a eq "" ? -1 : $index_a) - ($index_b eq "" ? -1 : $index_b)}]
}

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $names $name] < 0} {
        lappend group $name
      }
    }
    lappend names {*}[lsort -command port_order $group]
  }
  return $names
}

# Places ports in a row along one edge, centred on centre, on the layer's
# tracks. edge names the side that the pins face (left, right, bottom or
# top), and at gives that edge's coordinate.
proc place_port_row {ports layer edge at centre pitch} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [microns [$tech_layer getWidth]]
  set track_pitch [microns [$tech_layer getPitch]]
  set track_offset [microns [$tech_layer getOffset]]
  set length $::pin_length
  set count [llength $ports]
  set start [expr {$centre - ($count - 1) * $pitch / 2.0}]
  set index 0
  foreach port $ports {
    set along [snap_down [expr {$start + $index * $pitch}] $track_offset $track_pitch]
    switch $edge {
      left   {set location [list [expr {$at + $length / 2}] $along]; set size [list $length $width]}
      right  {set location [list [expr {$at - $length / 2}] $along]; set size [list $length $width]}
      bottom {set location [list $along [expr {$at + $length / 2}]]; set size [list $width $length]}
      top    {set location [list $along [expr {$at - $length / 2}]]; set size [list $width $length]}
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    incr index
  }
  puts [format "pins %-6s %4d on %s from %.2f to %.2f" $edge $count $layer \
    [snap_down $start $track_offset $track_pitch] [snap_down [expr {$start + ($count - 1) * $pitch}] $track_offset $track_pitch]]
}

# Reports
proc report_clock_slack {} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group $name -sort_by_slack -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 0.0] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      set total [expr {$total + $slack}]
      incr failing
    }
    if {$worst eq ""} {
      set paths [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1]
      set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    }
    puts [format "clock %-10s worst slack %8s tns %10.3f failing endpoints %d" $name $worst $total $failing]
  }
}

proc std_cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double($area) / $unit / $unit}]
}

# Pictures
# Heat maps are filled only in the GUI's event loop, so the caller runs the
# GUI off screen and waits a moment before saving.
proc save_heat_map {name control file {settings {}}} {
  set box [[ord::get_db_block] getDieArea]
  set margin [expr {[[ord::get_db_tech] getDbUnitsPerMicron] * 50}]
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Heat Maps/$control" visible true
  gui::set_heatmap $name GridX 40
  gui::set_heatmap $name GridY 40
  foreach {key value} $settings {
    gui::set_heatmap $name $key $value
  }
  gui::set_heatmap $name rebuild
  gui::pause 200
  save_image -area [list [microns [expr {[$box xMin] - $margin}]] [microns [expr {[$box yMin] - $margin}]] \
    [microns [expr {[$box xMax] + $margin}]] [microns [expr {[$box yMax] + $margin}]]] \
    -width [env_or PNR_PICTURE_WIDTH 640] $file
}


