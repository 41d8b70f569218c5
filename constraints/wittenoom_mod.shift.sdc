# Scan shift mode
set constraints [file dirname [info script]]

# Test clock, on all three clock ports
create_clock -name clk_scan -period 40.0 [get_ports {clk_core clk_dac clk_cfg}]

set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# The tester holds test mode and shift enable high and every reset
# released, so the reset synchronizers are bypassed and the clock gates
# are open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports {rst_core_n rst_dac_n rst_cfg_n}]

source $constraints/electrical.sdc

# Tester budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set tester_edge [at_mean_arrival clk_scan]

# Scan chains
set_input_delay {*}$tester_edge -max 20.0 [get_ports {scan_in[*]}]
set_input_delay {*}$tester_edge -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$tester_edge -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$tester_edge -min 0.0 [get_ports {scan_out[*]}]

# Functional ports, driven and sampled by the tester on the test clock
set functional_inputs [get_ports {frm_valid frm_data[*] frm_carrier[*] frm_pls[*] frm_start cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set functional_outputs [get_ports {frm_ready frm_space[*] dac_i[*] dac_q[*] cfg_ack cfg_rdata[*]}]
set_input_delay {*}$tester_edge -max 20.0 $functional_inputs
set_input_delay {*}$tester_edge -min 0.0 $functional_inputs
set_output_delay {*}$tester_edge -max 20.0 $functional_outputs
set_output_delay {*}$tester_edge -min 0.0 $functional_outputs
