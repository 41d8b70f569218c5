# Decap and fill, supply connections and the final layout

source [file join [file dirname [info script]] setup.tcl]

load_stage [env_or PNR_FINISH_INPUT 12_eco]
file mkdir $build_dir/reports

# Decap and fill
# Decap cells go first, largest first, and plain fill takes the gaps of one
# and two sites, since the smallest decap is three sites wide.
filler_placement -prefix FILLER_ {
  sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
  sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}

# A decap cell brings li1 and mcon shapes that the routes did not see, so
# any that a rule check marks gives way to plain fill of its width.
proc replace_with_fill {inst} {
  set block [ord::get_db_block]
  set sites [expr {[[$inst getMaster] getWidth] / [dbu 0.46]}]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set name [$inst getName]
  odb::dbInst_destroy $inst
  foreach master [concat [lrepeat [expr {$sites / 2}] fill_2] [lrepeat [expr {$sites % 2}] fill_1]] {
    set fill [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$master] ${name}_$x]
    $fill setOrient $orient
    $fill setLocation $x $y
    $fill setPlacementStatus PLACED
    incr x [[$fill getMaster] getWidth]
  }
}

drt::check_drc -output_file $build_dir/reports/drc_fill.rpt -marker_name fill_check
set block [ord::get_db_block]
set decaps [dict create]
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]] && [string match *decap* [[$inst getMaster] getName]]} {
    dict lappend decaps [[$inst getBBox] yMin] $inst
  }
}
set replaced {}
foreach marker [[$block findMarkerCategory fill_check] getAllMarkers] {
  set box [$marker getBBox]
  dict for {row insts} $decaps {
    if {$row > [$box yMax] || $row + [dbu 2.72] < [$box yMin]} {
      continue
    }
    foreach inst $insts {
      set cell [$inst getBBox]
      if {[$cell xMax] >= [$box xMin] && [$cell xMin] <= [$box xMax] && $inst ni $replaced} {
        lappend replaced $inst
      }
    }
  }
}
# The smallest drive strengths (and2_0, or2_0, o21ai_0 and the like) draw
# nitride poly cut close to their edges, and a decap beside one breaks
# npc.2, which the router's check does not see. Such decaps give way to
# fill too.
set edges [dict create]
foreach inst [$block getInsts] {
  if {[string match *_0 [[$inst getMaster] getName]]} {
    set cell [$inst getBBox]
    dict set edges [$cell yMin],[$cell xMin] 1
    dict set edges [$cell yMin],[$cell xMax] 1
  }
}
set beside_small 0
dict for {row insts} $decaps {
  foreach inst $insts {
    set cell [$inst getBBox]
    if {$inst ni $replaced && ([dict exists $edges $row,[$cell xMin]] || [dict exists $edges $row,[$cell xMax]])} {
      lappend replaced $inst
      incr beside_small
    }
  }
}
puts "decap cells beside the smallest drive strengths: $beside_small"

foreach inst $replaced {
  replace_with_fill $inst
}
puts "decap cells replaced by fill: [llength $replaced]"

# Supplies
# Global connections do not pass through a DEF, and the routing stages
# start from one, so they are made again for the diodes, repair buffers
# and fill.
add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
check_power_grid -net $power_net
check_power_grid -net $ground_net

# Checks
check_placement
check_antennas -report_file $build_dir/reports/antenna_finish.rpt
check_wiring
drt::check_drc -output_file $build_dir/reports/drc_finish.rpt

save_stage 13_finish
write_def $build_dir/final.def
set physical_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_*}
write_verilog -remove_cells $physical_cells $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_power.v

# Reports
set area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK" && ![string match FILLER_* [$inst getName]]} {
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cells
  }
}
puts [format "cell area %.0f um2 in %d cells, fill and decap left out" $area $cells]
