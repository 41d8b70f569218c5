# Netlist of a stitched layout for the shift simulation, without taps, fill and diodes

source [file join [file dirname [info script]] .. .. flow wittenoom_mod setup.tcl]

load_stage $::env(SCAN_STAGE)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach cell [$lib getMasters] {
    if {[regexp {__(tapvpwrvgnd|fill|decap|diode|fakediode)_[0-9]+$} [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
