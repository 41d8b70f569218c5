# Power grid: met1 rails, met4 and met5 straps, SRAMs joined on met5

source [file join [file dirname [info script]] setup.tcl]

load_stage 4_taps

add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# The met5 straps run from edge to edge and are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
# Strap offsets count from the core's corner. The met4 straps keep clear of
# the macros' left edges, which sit on the same pitch.
set core [[ord::get_db_block] getCoreArea]
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $strap_pitch \
  -offset [expr {fmod($macro_x_origin + $strap_offset - [microns [$core xMin]], $strap_pitch)}]
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $strap_pitch \
  -offset [expr {fmod($strap_offset - [microns [$core yMin]] + $strap_pitch, $strap_pitch)}] \
  -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Each SRAM's supply rings carry met4 bars on both sides, which the met5
# straps cross.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {sky130_sram_.*} \
  -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# pdngen stops the straps short of the notch's inner edge and makes each
# strap a pin along its whole length. The straps are run out to that edge,
# and only their ends on the die's edges are kept as pins, which is where
# the chip feeds the block.
proc pin_strap_ends {net_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer met5]
  set bterm [$block findBTerm $net_name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set right_edges [list [dbu $::die_width] [dbu $::notch_x]]
  set length [dbu [expr {2 * $::strap_width}]]
  set count 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $layer || [$sbox getWireShapeType] ne "STRIPE"} {
        continue
      }
      set x1 [$sbox xMin]
      set x2 [$sbox xMax]
      set y1 [$sbox yMin]
      set y2 [$sbox yMax]
      if {$y1 > [dbu $::notch_y] && $x2 < [dbu $::notch_x] && $x2 > [dbu [expr {$::notch_x - 5}]]} {
        odb::dbSBox_create $swire $layer $x2 $y1 [dbu $::notch_x] $y2 STRIPE
        set x2 [dbu $::notch_x]
      }
      foreach {from to} [list $x1 [expr {$x1 + $length}] [expr {$x2 - $length}] $x2] {
        if {$from != 0 && [lsearch -exact $right_edges $to] < 0} {
          continue
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $from $y1 $to $y2
        $bpin setPlacementStatus FIRM
        incr count
      }
    }
  }
  puts "supply pins: $net_name $count"
}

pin_strap_ends $power_net
pin_strap_ends $ground_net
check_power_grid -net $power_net
check_power_grid -net $ground_net

save_stage 5_pdn
