# Read-back of the hand-off views at one corner

source [file join [file dirname [info script]] wittenoom_mod setup.tcl]

set corner $::env(VIEWS_CHECK_CORNER)
set model_lib $::env(VIEWS_CHECK_MODEL)
set abstract $::env(VIEWS_CHECK_LEF)
set netlist $::env(VIEWS_CHECK_NETLIST)
set spef $::env(VIEWS_CHECK_SPEF)
set sdc $::env(VIEWS_CHECK_SDC)
set work_dir $::env(VIEWS_CHECK_WORK)

# Both sides must agree on every worst slack to this many ns. The figures
# behind it are in runs/handoff-views.rst.
set tolerance [env_or VIEWS_CHECK_TOLERANCE 0.020]

set port_groups {
  frm_in  {input  frm_*}
  frm_out {output frm_*}
  dac_out {output dac_*}
  cfg_in  {input  cfg_*}
  cfg_out {output cfg_*}
}

foreach path [list $model_lib $abstract $netlist $spef $sdc {*}$macro_libs] {
  if {![file isfile $path]} {
    puts "FAIL $corner: missing $path"
    exit 1
  }
}
if {[llength $macro_libs] != 2} {
  puts "FAIL $corner: SRAM views missing from $build_dir/views"
  exit 1
}
file mkdir $work_dir

# Worst setup and hold slack of the paths from or to each port group
proc group_slacks {} {
  set slacks {}
  foreach {group spec} $::port_groups {
    lassign $spec direction pattern
    set ports [get_ports -quiet $pattern -filter "direction == $direction"]
    if {![llength $ports]} {
      error "no $direction port matches $pattern"
    }
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
      set worst ""
      foreach path [find_timing_paths $side $ports -path_delay $delay -sort_by_slack \
                      -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      dict set slacks $group $delay $worst
    }
  }
  return $slacks
}

set libraries [list $cell_lib_dir/sky130_fd_sc_hd__$corner.lib {*}$macro_libs]
read_lefs
read_lef $abstract
foreach lib $libraries {
  read_liberty $lib
}

# Abstract
# The outline is an L, every obstruction stays out of the notch and off
# the pins, every signal pin touches an edge of the L, and the supplies are
# met5 pins.
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "FAIL $corner lef: no macro $design in $abstract"
  exit 1
}
set width [$master getWidth]
set height [$master getHeight]
set cut_x [dbu $notch_x]
set cut_y [dbu $notch_y]
set lef_faults {}
if {$width != [dbu $die_width] || $height != [dbu $die_height]} {
  lappend lef_faults "size [microns $width] x [microns $height]"
}
set obstructions 0
set notch_layers {}
set obstruction_boxes {}
foreach box [$master getObstructions] {
  incr obstructions
  set layer [[$box getTechLayer] getName]
  if {[$box xMax] > $cut_x && [$box yMax] > $cut_y} {
    lappend notch_layers $layer
  }
  dict lappend obstruction_boxes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A pin under an obstruction of its own layer is out of the chip router's
# reach
proc covered {box} {
  set layer [[$box getTechLayer] getName]
  if {![dict exists $::obstruction_boxes $layer]} {
    return 0
  }
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  foreach other [dict get $::obstruction_boxes $layer] {
    lassign $other ox1 oy1 ox2 oy2
    if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
      return 1
    }
  }
  return 0
}
set covered_pins {}
if {!$obstructions} {
  lappend lef_faults "no obstructions"
}
if {[llength $notch_layers]} {
  lappend lef_faults "obstructions in the notch on [lsort -unique $notch_layers]"
}

proc on_edge {box} {
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  return [expr {
    ($x1 == 0 && $y2 <= $::height) || ($y1 == 0 && $x2 <= $::width) ||
    ($x2 == $::width && $y2 <= $::cut_y) || ($y2 == $::cut_y && $x1 >= $::cut_x) ||
    ($x2 == $::cut_x && $y1 >= $::cut_y) || ($y2 == $::height && $x2 <= $::cut_x)}]
}

set signal_pins 0
set off_edge {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {![llength $boxes]} {
    lappend lef_faults "$name has no shape"
    continue
  }
  foreach box $boxes {
    if {[covered $box]} {
      lappend covered_pins $name
      break
    }
  }
  if {$type eq "POWER" || $type eq "GROUND"} {
    foreach box $boxes {
      if {[[$box getTechLayer] getName] ne "met5"} {
        lappend lef_faults "$name has a shape on [[$box getTechLayer] getName]"
      }
    }
    dict set supplies $name "$type [llength $boxes]"
    continue
  }
  incr signal_pins
  foreach box $boxes {
    if {![on_edge $box]} {
      lappend off_edge $name
      break
    }
  }
}
if {[llength $covered_pins]} {
  lappend lef_faults "[llength $covered_pins] pins under obstructions of their layer ([lrange $covered_pins 0 4])"
}
if {[llength $off_edge]} {
  lappend lef_faults "[llength $off_edge] signal pins off the edges ([lrange $off_edge 0 4])"
}
foreach {name type} {VDD POWER VSS GROUND} {
  if {![dict exists $supplies $name] || [lindex [dict get $supplies $name] 0] ne $type} {
    lappend lef_faults "$name is not a $type pin"
  }
}
set lef_summary [format "%d obstructions outside the notch and clear of the pins, %d signal pins on the edges, VDD %d and VSS %d met5 shapes" \
  $obstructions $signal_pins [lindex [dict get [dict merge {VDD {- 0} VSS {- 0}} $supplies] VDD] 1] \
  [lindex [dict get [dict merge {VDD {- 0} VSS {- 0}} $supplies] VSS] 1]]
set failed 0
if {[llength $lef_faults]} {
  set failed 1
  puts "FAIL $corner lef: [join $lef_faults {; }]"
} else {
  puts "PASS $corner lef: $lef_summary"
}

# Block model
# A wrapper with the block's own ports holds one instance of the model.
set buses {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    if {[dict exists $buses $base]} {
      lassign [dict get $buses $base] - low high
      set low [expr {min($low, $index)}]
      set high [expr {max($high, $index)}]
    } else {
      set low $index
      set high $index
    }
    dict set buses $base [list $direction $low $high]
  } else {
    dict set buses $name [list $direction "" ""]
  }
}
set wrapper ${design}_chip
set declarations {}
set connections {}
dict for {name spec} $buses {
  lassign $spec direction low high
  set range [expr {$low eq "" ? "" : "\[$high:$low\] "}]
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}
set file [open $work_dir/$wrapper.v w]
puts $file "module $wrapper ([join [dict keys $buses] {, }]);"
puts $file [join $declarations \n]
puts $file "  $design u_block (\n[join $connections ,\n]\n  );"
puts $file "endmodule"
close $file

read_liberty $model_lib
if {![llength [get_lib_cells -quiet */$design]]} {
  puts "FAIL $corner: $model_lib holds no cell $design"
  exit 1
}
read_verilog $work_dir/$wrapper.v
link_design $wrapper
read_sdc $sdc
set model_slacks [group_slacks]

# Flat block
# The routed netlist is read only now, because its module of the block's
# name would otherwise stand in for the model in the wrapper.
read_verilog $netlist
link_design $design
if {[llength [get_cells -quiet u_block]]} {
  puts "FAIL $corner: $netlist did not replace the wrapper"
  exit 1
}
read_spef $spef
report_parasitic_annotation
read_sdc $sdc
set flat_slacks [group_slacks]

# Verdict
foreach {group spec} $port_groups {
  set figures {}
  set verdict PASS
  foreach delay {max min} label {setup hold} {
    set model [dict get $model_slacks $group $delay]
    set flat [dict get $flat_slacks $group $delay]
    if {$model eq "" || $flat eq ""} {
      set verdict FAIL
      lappend figures [format "%s no path (model %s, flat %s)" $label \
        [expr {$model eq "" ? "none" : $model}] [expr {$flat eq "" ? "none" : $flat}]]
      continue
    }
    set difference [expr {$model - $flat}]
    if {abs($difference) > $tolerance} {
      set verdict FAIL
    }
    lappend figures [format "%s model %7.3f flat %7.3f diff %+.3f" $label $model $flat $difference]
  }
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "%s %s %-7s %s (tolerance %.3f ns)" $verdict $corner $group [join $figures ", "] $tolerance]
}
exit $failed
