# Scheduled clock offsets of the skew plan, built on the standing tree

source [file join [file dirname [info script]] setup.tcl]

load_stage 8_cts
read_timing
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

# Plan
set plan_file [env_or PNR_SKEW_PLAN [file join [file dirname [info script]] skew_plan.csv]]
# The reason, last, may hold commas.
set plan {}
set handle [open $plan_file]
gets $handle header
while {[gets $handle line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  set fields [split $line ,]
  lassign $fields group domain patterns offset
  lappend plan [dict create group $group domain $domain members $patterns offset_ns $offset \
    reason [join [lrange $fields 4 end] ,]]
}
close $handle

# Arrivals
# An arrival is the midpoint of the early and late latency at ss, as the
# port budgets count it.
proc arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

proc mean_of {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc clock_pins {clock} {
  return [all_registers -clock [get_clocks $clock] -clock_pins]
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name] || [string match $pattern [file dirname $name]]} {
      return 1
    }
  }
  return 0
}

# Members are instance patterns, for all their clock pins in the domain,
# or pin patterns (instance/pin).
set members [dict create]
set scheduled {}
foreach row $plan {
  set group [dict get $row group]
  set pins {}
  foreach pin [clock_pins [dict get $row domain]] {
    if {[matches [get_full_name $pin] [dict get $row members]]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "plan group $group matches no clock pin of [dict get $row domain]"
  }
  if {abs([dict get $row offset_ns]) > 2.0} {
    error "plan group $group asks for [dict get $row offset_ns] ns, beyond 2.0 ns of the mean"
  }
  dict set members $group $pins
  if {[dict get $row offset_ns] != 0.0} {
    lappend scheduled {*}[lmap pin $pins {get_full_name $pin}]
  }
}

# The mean of each domain counts its flip-flops that no offset moves,
# without macros, clock gates and lock-up latches.
set blocks {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend blocks [$master getName]
    }
  }
}

proc domain_mean {clock} {
  global scheduled blocks
  set pins {}
  foreach pin [clock_pins $clock] {
    set inst [$pin instance]
    set cell [get_property $inst ref_name]
    if {$cell in $blocks || [string match *sdlclkp* $cell] || [regexp {__dl[a-z]+_[0-9]+$} $cell]} {
      continue
    }
    if {[get_full_name $pin] ni $scheduled} {
      lappend pins $pin
    }
  }
  return [mean_of $pins]
}

proc pins_by_net {pins} {
  set nets [dict create]
  foreach pin $pins {
    dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
  }
  return $nets
}

# Late offsets
# Each leaf net's members get a clock buffer of their own, and delay cells
# go in front of it, so that no delay cell drives a register and the clock
# pins keep the tree's slew.
set group_driver sky130_fd_sc_hd__clkbuf_8
set group_driver_delay 0.3
set delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.93
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.55
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.40
  sky130_fd_sc_hd__clkbuf_2 0.20
}
set tolerance 0.10

proc delay_leaf {group pins target} {
  global group_driver delay_cells tolerance
  set driver [insert_buffer -load_pins $pins -buffer_cell $group_driver -buffer_name skew_$group]
  set input [get_pins [$driver getName]/A]
  estimate_parasitics -placement
  set count 1
  while {1} {
    set gap [expr {$target - [mean_of $pins]}]
    set chosen ""
    foreach {cell delay} $delay_cells {
      if {$delay <= $gap + $tolerance / 2} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq "" || $gap < $tolerance} {
      break
    }
    insert_buffer -load_pins [list $input] -buffer_cell $chosen -buffer_name skew_${group}_delay
    estimate_parasitics -placement
    incr count
  }
  return $count
}

# Early offsets
# The members take their clock from a net further up their own branch,
# through a buffer of their own, which with its wire takes about
# group_driver_delay. The walk stops at a clock gate or at the root, so a
# group never leaves the gate it sits behind. The buffer stands at the
# upper net's driver, so that its wire to the members loads only the group
# and not the trunk that others share.
proc advance_leaf {group pins target} {
  global group_driver group_driver_delay block
  set net [$block findNet [get_full_name [get_nets -of_objects [lindex $pins 0]]]]
  set chosen ""
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {__clk(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    set chosen $net
    set sink [lindex [$net getITerms] 0]
    set pin [get_pins [string map {\\ {}} [[$sink getInst] getName]]/[[$sink getMTerm] getName]]
    if {[arrival $pin] + $group_driver_delay <= $target} {
      break
    }
  }
  if {$chosen eq ""} {
    error "plan group $group: no earlier point of the tree above [get_full_name [lindex $pins 0]]"
  }
  set box [[[$chosen getFirstOutput] getInst] getBBox]
  set location [list [microns [$box xMax]] [microns [$box yMin]]]
  set buffer [insert_buffer -load_pins $pins -buffer_cell $group_driver -buffer_name skew_$group -location $location]
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $chosen
  estimate_parasitics -placement
  return 1
}

# Build
set reference [dict create]
foreach clock {clk_core clk_dac clk_cfg} {
  dict set reference $clock [domain_mean $clock]
}
foreach row $plan {
  set group [dict get $row group]
  set offset [dict get $row offset_ns]
  if {$offset == 0.0} {
    continue
  }
  set target [expr {[dict get $reference [dict get $row domain]] + $offset}]
  set cells 0
  dict for {net pins} [pins_by_net [dict get $members $group]] {
    if {$offset > 0} {
      incr cells [delay_leaf $group $pins $target]
    } else {
      incr cells [advance_leaf $group $pins $target]
    }
  }
  puts "skew group $group: $cells cells for [format %+.2f $offset] ns"
}

set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 9_skew

# Report
foreach row $plan {
  set group [dict get $row group]
  set clock [dict get $row domain]
  set mean [domain_mean $clock]
  set built [expr {[mean_of [dict get $members $group]] - $mean}]
  puts [format "skew group %-14s %-9s %5d pins  plan %+.2f ns  built %+.3f ns  (domain mean %.3f ns)" \
    $group $clock [llength [dict get $members $group]] [dict get $row offset_ns] $built $mean]
}
