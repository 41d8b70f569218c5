# Scan chains by location, after the first global placement

source [file join [file dirname [info script]] setup.tcl]

set input_stage [env_or SCAN_STITCH_INPUT 6_global_place]
set output_stage [env_or SCAN_STITCH_OUTPUT 6_scan_stitch]
set chain_report [env_or SCAN_REPORT [file join [file dirname $build_dir] scan chains.txt]]
set chain_count 16

load_stage $input_stage
read_timing
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc signal_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock of a net, as {domain branch}: the port at its root and the nearest
# clock gate on the way, or the port itself where no gate lies between.
set clock_of [dict create]
proc clock_of_net {net} {
  global clock_of
  set name [$net getName]
  if {[dict exists $clock_of $name]} {
    return [dict get $clock_of $name]
  }
  set bterms [$net getBTerms]
  set driver [signal_driver $net]
  if {[llength $bterms] > 0 && $driver eq "NULL"} {
    set port [plain_name [lindex $bterms 0]]
    set clock [list $port $port]
  } elseif {$driver eq "NULL"} {
    error "clock net $name has no driver"
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *__sdlclkp_* $master]} {
      set clock [list [lindex [clock_of_net [[$inst findITerm CLK] getNet]] 0] [plain_name $inst]]
    } elseif {[regexp {__(clk)?buf(buf)?_[0-9]+$} $master]} {
      set clock [clock_of_net [[signal_input $inst] getNet]]
    } else {
      # An inverted or mixed clock needs its own ordering rules, which no
      # register of this design has asked for yet.
      error "clock net $name is driven by $master ([plain_name $inst])"
    }
  }
  dict set clock_of $name $clock
  return $clock
}

# Scan flops by clock branch
set domains {clk_core clk_dac clk_cfg}
set branch_flops [dict create]
set domain_branches [dict create]
set domain_count [dict create]
foreach domain $domains {
  dict set domain_count $domain 0
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  lassign [clock_of_net [[$inst findITerm CLK] getNet]] domain branch
  if {$domain ni $domains} {
    error "[plain_name $inst] is clocked from $domain"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![dict exists $branch_flops $branch]} {
    dict lappend domain_branches $domain $branch
  }
  dict lappend branch_flops $branch [list $inst $x $y]
  dict incr domain_count $domain
}

# Nearest neighbour through a branch, from the flop closest to where the
# previous branch ended, with the flops in square buckets about twice their
# mean spacing wide.
proc nearest_order {flops from_x from_y} {
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y1 [tcl::mathfunc::max {*}$ys]
  set size [expr {max(1.0, 2.0 * sqrt(($x1 - $x0 + 1.0) * ($y1 - $y0 + 1.0) / [llength $flops]))}]
  set columns [expr {int(($x1 - $x0) / $size) + 1}]
  set rows [expr {int(($y1 - $y0) / $size) + 1}]
  set buckets [dict create]
  set start ""
  foreach flop $flops {
    lassign $flop inst x y
    dict lappend buckets "[expr {int(($x - $x0) / $size)}] [expr {int(($y - $y0) / $size)}]" $flop
    set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
    if {$start eq "" || $distance < $start_distance} {
      set start $flop
      set start_distance $distance
    }
  }
  set order {}
  set current $start
  set left [llength $flops]
  while {1} {
    lassign $current inst x y
    set key "[expr {int(($x - $x0) / $size)}] [expr {int(($y - $y0) / $size)}]"
    set members [dict get $buckets $key]
    set members [lreplace $members [lsearch -exact $members $current] [lsearch -exact $members $current]]
    dict set buckets $key $members
    lappend order $current
    incr left -1
    if {$left == 0} {
      break
    }
    lassign $key column row
    set best ""
    for {set ring 0} {$ring <= max($columns, $rows)} {incr ring} {
      if {$best ne "" && $best_distance < ($ring - 1) * $size} {
        break
      }
      for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
        for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
          if {max(abs($i - $column), abs($j - $row)) != $ring || ![dict exists $buckets "$i $j"]} {
            continue
          }
          foreach flop [dict get $buckets "$i $j"] {
            set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
            if {$best eq "" || $distance < $best_distance} {
              set best $flop
              set best_distance $distance
            }
          }
        }
      }
    }
    set current $best
  }
  return $order
}

# Chains per domain
# Each domain starts with one chain, and every further chain goes to the
# domain whose chains are then longest.
set domain_chains [dict create]
foreach domain $domains {
  dict set domain_chains $domain [expr {[dict get $domain_count $domain] > 0 ? 1 : 0}]
}
set spare [expr {$chain_count - [tcl::mathop::+ {*}[dict values $domain_chains]]}]
for {set i 0} {$i < $spare} {incr i} {
  set longest ""
  foreach domain $domains {
    set allotted [dict get $domain_chains $domain]
    if {$allotted == 0} {
      continue
    }
    set length [expr {double([dict get $domain_count $domain]) / $allotted}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr domain_chains $longest
}
foreach domain $domains {
  set sizes [lmap branch [dict get $domain_branches $domain] {llength [dict get $branch_flops $branch]}]
  puts "scan domain $domain: [dict get $domain_count $domain] flops in [llength $sizes] branches ([join $sizes { }]), [dict get $domain_chains $domain] chains"
}

# A synchronizer's first stage may sit inside a chain but never at its end,
# where it would drive scan_out and show as an unsynchronized output.
proc first_sync_stage {inst} {
  return [regexp {(^|\.)(u_reset_[a-z0-9_]+|u_[a-z0-9_]+_sync)\.meta(\[[0-9]+\])?(\$|$)} [plain_name $inst]]
}

# The second stage of a synchronizer is the flop that its first stage's
# output drives through D, perhaps behind buffers or inverter pairs that
# repair added.
proc second_sync_stage {inst} {
  set nets [list [[$inst findITerm Q] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other eq $inst || ![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "D" && [$other findITerm SCD] ne "NULL"} {
        return $other
      }
      set master [[$other getMaster] getName]
      if {[regexp {__(buf|clkbuf|dlygate)[a-z0-9]*_[0-9]+$} $master]} {
        lappend nets [[$other findITerm X] getNet]
      } elseif {[regexp {__(inv|clkinv)_[0-9]+$} $master]} {
        lappend nets [[$other findITerm Y] getNet]
      }
    }
  }
  return ""
}

# Each first stage is followed in its chain by its own second stage, so
# that its output still feeds one flop only and no lock-up latch.
proc pair_sync_stages {order} {
  set seconds [dict create]
  foreach inst $order {
    if {[first_sync_stage $inst]} {
      set second [second_sync_stage $inst]
      if {$second eq ""} {
        error "synchronizer stage [plain_name $inst] drives no second stage"
      }
      dict set seconds [$inst getName] $second
    }
  }
  set moved [lmap second [dict values $seconds] {$second getName}]
  set paired {}
  foreach inst $order {
    if {[$inst getName] in $moved} {
      continue
    }
    lappend paired $inst
    if {[dict exists $seconds [$inst getName]]} {
      lappend paired [dict get $seconds [$inst getName]]
    }
  }
  if {[llength $paired] != [llength $order]} {
    error "pairing the synchronizer stages lost flops: [llength $order] became [llength $paired]"
  }
  return $paired
}

# Order and cut
# Branches follow each other by the x of their centres, and the domain's
# list is cut into chains of equal length.
set chains {}
set chain_domain {}
foreach domain $domains {
  set count [dict get $domain_chains $domain]
  if {$count == 0} {
    continue
  }
  set centred {}
  foreach branch [dict get $domain_branches $domain] {
    set xs [lmap flop [dict get $branch_flops $branch] {lindex $flop 1}]
    lappend centred [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] $branch]
  }
  set order {}
  set from {0 0}
  foreach entry [lsort -index 0 -real $centred] {
    set branch_order [nearest_order [dict get $branch_flops [lindex $entry 1]] {*}$from]
    set from [lrange [lindex $branch_order end] 1 2]
    lappend order {*}[lmap flop $branch_order {lindex $flop 0}]
  }
  set order [pair_sync_stages $order]
  set total [llength $order]
  set start 0
  for {set i 0} {$i < $count} {incr i} {
    set end [expr {($i + 1) * $total / $count}]
    if {$end < $total && $end > $start && [first_sync_stage [lindex $order [expr {$end - 1}]]]} {
      incr end
    }
    set chain [lrange $order $start [expr {$end - 1}]]
    set start $end
    set last [expr {[llength $chain] - 1}]
    set swap $last
    while {$swap > 0 && [first_sync_stage [lindex $chain $swap]]} {
      incr swap -1
    }
    if {$swap != $last} {
      set moved [lindex $chain $swap]
      set chain [linsert [lreplace $chain $swap $swap] end $moved]
      puts "scan chain [llength $chains]: [plain_name $moved] moved to the end, after [plain_name [lindex $chain end-1]]"
    }
    lappend chains $chain
    lappend chain_domain $domain
  }
}

# Stitching
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[string map {. _ [ _ ] _ \$ _ \\ {}} [$inst getName]]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc connect_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc branch_of {inst} {
  return [lindex [clock_of_net [[$inst findITerm CLK] getNet]] 1]
}

# The lock-up latch holds the source flop's bit for the half period while
# its clock is high, so a later branch still samples the old bit.
proc add_lockup {chain index source target} {
  global block lockup_master lockups
  set name "scan_lockup_${chain}_$index"
  set latch [odb::dbInst_create $block $lockup_master $name]
  set box [$source getBBox]
  $latch setLocation [$box xMax] [$box yMin]
  $latch setPlacementStatus PLACED
  connect_input $latch D [output_net $source Q]
  connect_input $latch GATE_N [[$source findITerm CLK] getNet]
  set net [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $net
  lappend lockups [list $chain $name [plain_name $source] [branch_of $source] [branch_of $target]]
  return $net
}

# scan_out is tied low in the RTL, so the tie reaches it either directly or
# through an output buffer: that last connection is moved to the chain.
proc connect_scan_out {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set out_net [$bterm getNet]
  set driver [expr {$out_net eq "NULL" ? "NULL" : [signal_driver $out_net]}]
  if {$driver ne "NULL" && [regexp {__buf_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [signal_input [$driver getInst]]
    set upstream [signal_driver [$buffer_input getNet]]
    if {$upstream eq "NULL" || ![string match *__conb_* [[[$upstream getInst] getMaster] getName]]} {
      error "$port is driven by [plain_name [$driver getInst]] from a net that is not a tie"
    }
    $buffer_input disconnect
    $buffer_input connect $net
    return
  }
  if {$out_net ne "NULL"} {
    $bterm disconnect
  }
  $bterm connect $net
}

set lockups {}
set chain_wire {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $net
  }
  set previous ""
  set index 0
  set wire 0
  foreach inst $flops {
    if {$previous ne ""} {
      set source_box [$previous getBBox]
      set target_box [$inst getBBox]
      incr wire [expr {abs([$source_box xMin] - [$target_box xMin]) + abs([$source_box yMin] - [$target_box yMin])}]
      if {[branch_of $previous] ne [branch_of $inst]} {
        set net [add_lockup $chain $index $previous $inst]
      }
    }
    connect_input $inst SCD $net
    set net [output_net $inst Q]
    set previous $inst
    incr index
  }
  connect_scan_out "scan_out\[$chain\]" $net
  lappend chain_wire [microns $wire]
}

# Ties left without loads
foreach inst [$block getInsts] {
  if {![string match *__conb_* [[$inst getMaster] getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
}

# Shift enable
# Every scan flop and clock gate must reach scan_en through buffers and an
# even number of inverters, as timing repair may have left it.
proc from_scan_enable {net} {
  set inversions 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return [expr {$inversions % 2 == 0}]
      }
    }
    set driver [signal_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {__(clk)?inv_[0-9]+$} $master]} {
      incr inversions
    } elseif {![regexp {__(clk)?buf(buf)?_[0-9]+$} $master]} {
      return 0
    }
    set net [[signal_input [$driver getInst]] getNet]
  }
}

set scan_enable [[$block findBTerm scan_en] getNet]
set enable_checked [dict create]
set enable_fixed 0
set gate_count 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SCE]
  if {$iterm eq "NULL"} {
    continue
  }
  if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    incr gate_count
  }
  set net [$iterm getNet]
  if {$net ne "NULL" && [dict exists $enable_checked [$net getName]]} {
    continue
  }
  if {$net eq "NULL" || ![from_scan_enable $net]} {
    connect_input $inst SCE $scan_enable
    incr enable_fixed
    continue
  }
  dict set enable_checked [$net getName] 1
}
puts "scan_en: $enable_fixed SCE pins reconnected, $gate_count clock gates"

# Buffering
# The functional SDC holds scan_en by case analysis, and such ports keep all
# their loads unless repair is told to buffer them too.
estimate_parasitics -placement
repair_design -case_ports

# Tree size, for the log
set level [list $scan_enable]
set depth 0
set tree_buffers 0
set widest 0
while {[llength $level] > 0} {
  set next {}
  foreach net $level {
    set widest [expr {max($widest, [llength [$net getITerms]])}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {__(clk)?(buf|inv)(buf)?_[0-9]+$} [[$inst getMaster] getName]]} {
        incr tree_buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set level $next
  incr depth
}
puts "scan_en: $tree_buffers buffers and inverters in $depth levels, widest net [expr {$widest - 1}] loads"

# Report
file mkdir [file dirname $chain_report]
set report [open $chain_report w]
puts $report "Scan chains of $design, stitched on $input_stage\n"
puts $report [format "%5s  %-8s  %6s  %7s  %9s  %s  %s" chain domain length lockups "wire (um)" first last]
set total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set count 0
  foreach lockup $lockups {
    if {[lindex $lockup 0] == $chain} {
      incr count
    }
  }
  puts $report [format "%5d  %-8s  %6d  %7d  %9.0f  %s  %s" $chain [lindex $chain_domain $chain] [llength $flops] $count \
    [lindex $chain_wire $chain] \
    [plain_name [lindex $flops 0]] [plain_name [lindex $flops end]]]
  incr total [llength $flops]
}
puts $report "\n$total scan flops, [llength $lockups] lock-up latches\n"
puts $report [format "%5s  %-22s  %s  %s  %s" chain latch after from to]
foreach lockup $lockups {
  lassign $lockup chain name source from to
  puts $report [format "%5d  %-22s  %s  %s  %s" $chain $name $source $from $to]
}
close $report
puts "scan chains: $total flops in $chain_count chains, [llength $lockups] lock-up latches, report $chain_report"

save_stage $output_stage
