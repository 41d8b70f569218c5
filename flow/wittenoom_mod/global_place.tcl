# Timing-driven global placement

source [file join [file dirname [info script]] setup.tcl]

load_stage 5_pdn
read_timing
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Lane fences
# Each lane is fenced into a column of the lane band with the logic cone
# behind its registers, since the flat netlist names only the registers
# after their module. The columns split the band evenly and follow the
# banks' order, lane c reading bank c mod 4, so that a bank that holds two
# rings gets two columns beside it rather than two lanes in one. The lanes'
# output registers stay free to move towards the lane adder, which gets a
# band along the bottom edge below the fences. The fences also stop short
# of the banks' read faces, where the capture registers sit.
set macros [sram_macros]
set core [[ord::get_db_block] getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set lanes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane] && $lane ni $lanes} {
    lappend lanes $lane
  }
}
set order [lsort -command {apply {{a b} {
  expr {($a % 4 - $b % 4) * 8 + ($a / 4 - $b / 4)}
}}} $lanes]
puts "lanes found: $lanes, columns in order $order"
lassign [macro_box [dict get $macros u_sb0]] bank_left bank_bottom
set top [expr {$bank_bottom - $macro_halo - $capture_depth}]
# Where the DAC register file gets a strip of its own along the lanes' top
# (PNR_DAC_REGS_IN_BAND, below), the lane fences end under it.
set lane_top [expr {[env_or PNR_DAC_REGS_IN_BAND 0] ? $top - $dac_regs_strip : $top}]
set column_width [expr {($core_right - $core_left) / [llength $order]}]
set owners [dict create]
set columns [dict create]
set free_outputs [expr {[env_or PNR_ADDER_AT_BOTTOM 0] ? {^$} : {\.out_[iq]\\?\[}}]
set column 0
foreach lane $order {
  set left [expr {$core_left + $column * $column_width}]
  set right [expr {$left + $column_width}]
  fence_cone lane_$lane [list [list $left $adder_band $right $lane_top]] \
    {^u_lane\\?\[([0-9]+)\\?\]} $free_outputs $lane owners
  dict set columns $lane [list $left $right]
  incr column
}

# Lane adder
# At LANES = 8 global placement took the lane adder and the lanes' output
# registers above the SB row, 700 um from the DAC pins, since cells of no
# fence stay out of the lane fences and the adder band could not hold them
# all. Their sums and the lanes' outputs then crossed the SB row twice
# through the middle channel. Where PNR_ADDER_AT_BOTTOM is set, the adder
# is fenced to the middle of the bottom edge, under the lane fences, and
# each lane's output registers stay in its own fence, beside the lane's
# clock gate that clocks them.
if {[env_or PNR_ADDER_AT_BOTTOM 0]} {
  set middle [expr {($core_left + $core_right) / 2}]
  fence_cone adder [list [list [expr {$middle - 600}] [microns [$core yMin]] [expr {$middle + 600}] $adder_band]] \
    {^(u_lane_adder)\.} {^$} u_lane_adder owners
}

# DAC register file
# At LANES = 8 the placer split the DAC register file across the SB row,
# the lane registers below it and the bridge above, and their read-back and
# write decode filled the channel between SB1 and SB2 (517 of the 674 nets
# on its overflowed edges). Where PNR_DAC_REGS_IN_BAND is set, the file and
# the cone behind it stay in the lane band, so that only the bridge's own
# request fields and read data cross the SB row. A fence over the whole band
# overlapped the lane fences, and the placer packed the file's 39,000 um2
# into about 1,000 x 60 um under SB1 and SB2, above lane cells, where the
# route then detoured (1.9% of the die over 100% of what detailed routing
# fills). The file therefore gets a strip of its own across the band's
# width, between the lane fences and the read faces' capture strips, where
# each lane's settings can sit above its column and the read-back runs along
# the strip. The fence keeps the bottom edge beside the adder's fence too,
# as the whole-band fence did: left open, it drew 1,300 cells of no fence
# and the sample buffer's into the bottom corners, 2,500 um from their taps,
# and both trees took 0.2 ns longer at the tree stage.
#
# The sample buffer's DAC side (its read scheduler, the synchronizers of
# the write pointers and the read capture) joins the strip. Left free, the
# placer drew about 370 of its registers above the SB row, towards the
# core-side write pointers and the few read-address pins on the banks' top
# faces. They then hung on the SB read taps through the channels between
# banks: the reset fan-out's net from SB1's read tap reached them over
# 1,784 to 2,602 um of wire (1.0 to 1.12 ns of slew at sign-off), and their
# clock leaves were the DAC tree's latest sinks (4.41 to 4.62 ns routed,
# skew 0.61 to 0.87 ns). Those registers are the ones that clk_dac clocks
# directly.
if {[env_or PNR_DAC_REGS_IN_BAND 0]} {
  set bottom [microns [$core yMin]]
  set middle [expr {($core_left + $core_right) / 2}]
  set dac_side {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {u_sample_buffer.*} [$inst getName]]} {
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [[$clock getNet] getName] eq "clk_dac"} {
        lappend dac_side $inst
      }
    }
  }
  puts "sample buffer registers on clk_dac: [llength $dac_side]"
  fence_cone dac_regs [list [list $core_left $lane_top $core_right $top] \
                         [list $core_left $bottom [expr {$middle - 600}] $adder_band] \
                         [list [expr {$middle + 600}] $bottom $core_right $adder_band]] \
    {^(u_dac_regs)\.} {^$} u_dac_regs owners $dac_side
}

# Port buffers
# Every port that switches gets its own buffer at the edge, so that no
# block logic hangs on a pin.
buffer_ports -inputs -outputs

set_placement_padding -masters $tie_cell -left 1 -right 1
global_placement -timing_driven -density $place_density

# Datapath reset synchronizers
# Each goes to its planned place ahead of scan stitching, with the bypass
# mux that drives its fan-out, and legalisation settles them later.
# Placement's repair can put a buffer between the synchronizer and its
# mux, which then move together, so such buffers go first.
source [file join [file dirname [info script]] trunks.tcl]
clear_synchronizer_buffers
foreach {fanout spec} $reset_synchronizers {
  lassign [reset_synchronizer [lindex $spec 0]] cells -
  lassign [reset_synchronizer_point $spec] x y
  set offset 0.0
  foreach inst $cells {
    $inst setLocation [dbu [expr {$x + $offset}]] [dbu $y]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + 12.0}]
  }
  puts [format "%s: synchronizer at %.0f %.0f" $fanout $x $y]
}

# Lane clock gates
# Each lane's clock gate is a tap of the clk_dac trunk. The placer drew the
# gates to the top of their fences, after their enables in the DAC register
# file, and where the file moved the farthest gate moved from 2,904 to
# 3,026 um of trunk from the pin, past SB3's read face (2,962 um); the trunk
# then took a fourth level and 0.7 ns more at the tree stage. Where
# PNR_LANE_GATES_PLACED is set, each gate goes to the middle of its column
# at the height of the clk_dac pin: the trunk no longer follows where the
# placer leaves the gates, the farthest gate lies 2,935 um from the pin, and
# each gate sits inside its registers' span rather than at its edge.
if {[env_or PNR_LANE_GATES_PLACED 0]} {
  lassign [port_xy clk_dac] - gate_y
  foreach lane [dict keys $columns] {
    lassign [dict get $columns $lane] left right
    set gate [[ord::get_db_block] findInst "u_lane\\\[$lane\\\].u_carrier_lane.u_clock_gate.u_icg"]
    if {$gate eq "NULL"} {
      error "lane $lane has no clock gate"
    }
    $gate setLocation [dbu [expr {($left + $right) / 2}]] [dbu $gate_y]
    $gate setPlacementStatus PLACED
    puts [format "lane %s: clock gate at %.0f %.0f" $lane [expr {($left + $right) / 2}] $gate_y]
  }
}

# Port reset gate
# Both port synchronizers (u_reset_core_port, u_reset_dac_port) take
# rst_core_n & rst_dac_n from one AND gate, and each reset pin has to reach
# the farther synchronizer through it within the crossing bound. In the
# derivative's layout of 26eb5e0 the placer put the gate beside the DAC port
# synchronizer at the bottom edge, so rst_dac_n ran 2.6 mm to the core port
# synchronizer and read 5.45 ns at placement against the 5 ns bound. Any
# point between the two pins and the two synchronizers gives the shortest
# run (1.8 mm from rst_dac_n, 2.1 mm from rst_core_n there). Where
# PNR_PORT_RESET_GATE_PLACED is set, the gate goes to the core's left edge
# halfway between the two pins, and each pin's own buffer beside its pin.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

if {[env_or PNR_PORT_RESET_GATE_PLACED 0]} {
  set block [ord::get_db_block]
  set sink [$block findInst {u_reset_core_port.meta$_DFF_PN0_}]
  if {$sink eq "NULL"} {
    error "no flop u_reset_core_port.meta"
  }
  set gate [net_driver [[$sink findITerm RESET_B] getNet]]
  while {$gate ne "" && [regexp {__(clk)?buf_[0-9]+$} [[$gate getMaster] getName]]} {
    set gate [net_driver [[$gate findITerm A] getNet]]
  }
  if {$gate eq ""} {
    error "nothing drives the port synchronizers' reset"
  }
  if {![string match *__and2_* [[$gate getMaster] getName]]} {
    error "the port synchronizers' reset comes from [$gate getName] ([[$gate getMaster] getName]), not an AND gate"
  }

  # Placement's buffers round the gate were sized for where it stood
  set between {}
  set nets [list [[$gate findITerm X] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]} {
        lappend between [$inst getName]
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  foreach input {A B} {
    set driver [net_driver [[$gate findITerm $input] getNet]]
    while {$driver ne "" && [regexp {__(clk)?buf_[0-9]+$} [[$driver getMaster] getName]]
           && [[[$driver findITerm A] getNet] getBTerms] eq ""} {
      lappend between [$driver getName]
      set driver [net_driver [[$driver findITerm A] getNet]]
    }
  }
  if {[llength $between]} {
    remove_buffers $between
    puts "port reset gate: buffers [join $between] removed around it"
  }

  set pin_ys {}
  foreach port {rst_core_n rst_dac_n} {
    lassign [port_xy $port] pin_x pin_y
    lappend pin_ys $pin_y
    set buffer ""
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || [llength [[[$block findBTerm $port] getNet] getITerms]] != 1} {
      error "$port reaches more than its port buffer"
    }
    $buffer setLocation [dbu [expr {$core_left + 10.0}]] [dbu $pin_y]
    $buffer setPlacementStatus PLACED
    puts [format "%s: port buffer %s at %.0f %.0f" $port [$buffer getName] [expr {$core_left + 10.0}] $pin_y]
  }
  set gate_y [expr {([lindex $pin_ys 0] + [lindex $pin_ys 1]) / 2}]
  $gate setLocation [dbu [expr {$core_left + 10.0}]] [dbu $gate_y]
  $gate setPlacementStatus PLACED
  puts [format "port reset gate %s at %.0f %.0f" [$gate getName] [expr {$core_left + 10.0}] $gate_y]
}

# The fences only steer global placement. Repair buffers join no fence, and
# legalisation would push every one of them out of the lane columns, so the
# fences go before the later stages.
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

save_stage 6_global_place
