# Drivers, loads, derates and macro pin limits shared by both modes

# Drivers
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {clk_core clk_dac clk_cfg}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {rst_core_n rst_dac_n rst_cfg_n}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {frm_valid frm_data[*] frm_carrier[*] frm_pls[*] frm_start}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {scan_en scan_mode scan_in[*]}]

# Loads in pF
set_load 0.010 [get_ports {frm_ready frm_space[*]}]
set_load 0.010 [get_ports {cfg_ack cfg_rdata[*]}]
set_load 0.030 [get_ports {dac_i[*] dac_q[*]}]
set_load 0.010 [get_ports {scan_out[*]}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they carry twice the cell derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]

# The SRAM views ask for 0.04 ns on address and mask pins, the last point
# of their own tables, which no cell gives. We hold every net, these pins
# included, to 0.75 ns instead.
set_max_transition 0.75 [current_design]
