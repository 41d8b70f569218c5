# Functional port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Frame port
set core_edge [at_mean_arrival clk_core]
set frame_inputs [get_ports {frm_valid frm_data[*] frm_carrier[*] frm_pls[*] frm_start}]
set_input_delay {*}$core_edge -max 3.5 $frame_inputs
set_input_delay {*}$core_edge -min 0.0 $frame_inputs
set_output_delay {*}$core_edge -max 3.5 [get_ports {frm_ready frm_space[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {frm_ready frm_space[*]}]

# Composite output
set dac_edge [at_mean_arrival clk_dac]
set_output_delay {*}$dac_edge -max 4.9 [get_ports {dac_i[*] dac_q[*]}]
set_output_delay {*}$dac_edge -min 0.0 [get_ports {dac_i[*] dac_q[*]}]

# Register port
set cfg_edge [at_mean_arrival clk_cfg]
set register_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_edge -max 18.0 $register_inputs
set_input_delay {*}$cfg_edge -min 0.0 $register_inputs
set_output_delay {*}$cfg_edge -max 18.0 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_edge -min 0.0 [get_ports {cfg_ack cfg_rdata[*]}]
