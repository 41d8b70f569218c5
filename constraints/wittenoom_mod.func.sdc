# Functional mode
set constraints [file dirname [info script]]

# Core clock of the grade: 10 ns with 3% (0.30 ns) of setup uncertainty
# unless the grade's own SDC sets both variables before it reads this file
# (the 133 MHz grade: 7.5 ns and 0.225 ns).
if {![info exists ::clk_core_period]} {
  set ::clk_core_period 10.0
  set ::clk_core_setup_uncertainty 0.30
}

# Clocks
create_clock -name clk_core -period $::clk_core_period [get_ports clk_core]
create_clock -name clk_dac -period 9.765625 [get_ports clk_dac]
create_clock -name clk_cfg -period 40.0 [get_ports clk_cfg]

set_clock_uncertainty -setup $::clk_core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup 0.293 [get_clocks clk_dac]
set_clock_uncertainty -setup 1.2 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_dac clk_cfg}]

# Scan is off in normal operation, so the reset synchronizers are in the
# path and the clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_mode]

# The layout flow reads this file with ::scan_enable_free set, so that its
# repair also sees the scan enable tree and the shift paths; sign-off holds
# scan_en at 0 here and times shift in its own mode.
if {![info exists ::scan_enable_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

source $constraints/electrical.sdc
source $constraints/ports.sdc
source $constraints/crossings.sdc
source $constraints/scan.sdc
