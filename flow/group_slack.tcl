# Worst slack into each skew-plan group, one corner and mode to a session
#
# Environment: GROUP_SLACK_DB (routed .odb), GROUP_SLACK_SPEF, GROUP_SLACK_SDC,
# GROUP_SLACK_CORNER (ss_100C_1v60 or ff_n40C_1v95), GROUP_SLACK_CHECK
# (setup or hold), GROUP_SLACK_PLAN, GROUP_SLACK_SRAM_VIEWS
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set corner $::env(GROUP_SLACK_CORNER)
set check $::env(GROUP_SLACK_CHECK)
foreach name {GROUP_SLACK_DB GROUP_SLACK_SPEF GROUP_SLACK_SDC GROUP_SLACK_PLAN} {
  if {![file exists $::env($name)]} {
    puts "FAIL cannot check: $name $::env($name) is missing"
    exit 2
  }
}

read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $kit/sky130_sram_macros/lef/sky130_sram_*kbyte_1rw1r_32x*_8.lef] {
  read_lef $lef
}
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib [glob $::env(GROUP_SLACK_SRAM_VIEWS)/sky130_sram_*.lib] {
  read_liberty $lib
}
read_db $::env(GROUP_SLACK_DB)

# Parasitics come first, so that the port budgets count from the clock
# arrivals of the extracted tree
read_spef $::env(GROUP_SLACK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(GROUP_SLACK_SDC)
set_propagated_clock [all_clocks]

# Endpoints of a group: the data pins of its registers, and every timed
# input of its SRAMs beside the named clock pin. In func mode the scan
# data pins are left out, since scan_en holds their multiplexers off.
proc group_endpoints {patterns data_pins} {
  set endpoints {}
  foreach pattern $patterns {
    if {[string match */* $pattern]} {
      set clock_pin [file tail $pattern]
      set port [string index $clock_pin end]
      foreach pin [get_pins -quiet $pattern] {
        set instance [get_name [get_property $pin instance]]
        foreach input [get_pins -quiet $instance/*] {
          set name [get_property $input lib_pin_name]
          if {[get_property $input direction] eq "input" && [regexp "^(din|addr|csb|web|wmask)$port" $name]} {
            lappend endpoints $input
          }
        }
      }
    } else {
      foreach cell [get_cells -quiet $pattern] {
        foreach pin [get_pins -quiet [get_name $cell]/*] {
          if {[lsearch -exact $data_pins [get_property $pin lib_pin_name]] >= 0} {
            lappend endpoints $pin
          }
        }
      }
    }
  }
  return $endpoints
}

set property [expr {$check eq "setup" ? "slack_max" : "slack_min"}]
set data_pins [expr {[string match *shift* $::env(GROUP_SLACK_SDC)] ? {D DE SCD} : {D DE}}]
set handle [open $::env(GROUP_SLACK_PLAN)]
gets $handle header
set failures 0
while {[gets $handle line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [split $line ,] group domain patterns
  set endpoints [group_endpoints $patterns $data_pins]
  if {[llength $endpoints] == 0} {
    puts "FAIL cannot check: group $group has no endpoints"
    incr failures
    continue
  }
  set worst 1e30
  set worst_pin ""
  foreach pin $endpoints {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  if {$worst == 1e30} {
    puts "FAIL cannot check: group $group has no timed endpoint"
    incr failures
    continue
  }
  puts [format "group %-15s %-8s %s %s %d endpoints worst %.3f at %s" $group $domain $corner $check [llength $endpoints] $worst $worst_pin]
}
close $handle
exit [expr {$failures ? 2 : 0}]
