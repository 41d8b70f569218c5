# Bad input of the reset assertion check: u_dac_regs.seen_underflow[0]
# samples a cleared datapath flop, u_sample_buffer.lane_flush[0], through an
# XOR with its own output and without the mask, so that the reset reaches it
# with held at 0 and with its own output at either value.
set flush [get_pins -quiet {u_sample_buffer.lane_flush[0]$_DFF_PP0_/Q}]
set flop {u_dac_regs.seen_underflow[0]$_DFF_PP0_}
set own [get_pins -quiet "$flop/Q"]
set data [get_pins -quiet "$flop/D"]
if {[llength $flush] != 1 || [llength $own] != 1 || [llength $data] != 1} {
  error "case reset-leak: the netlist no longer has lane_flush\[0\] and seen_underflow\[0\] by these names"
}
make_net case_leak_x
make_instance case_leak_xor sky130_fd_sc_hd__xor2_1
connect_pin [get_full_name [get_nets -of_objects $flush]] case_leak_xor/A
connect_pin [get_full_name [get_nets -of_objects $own]] case_leak_xor/B
disconnect_pin [get_full_name [get_nets -of_objects $data]] $data
connect_pin case_leak_x case_leak_xor/X
connect_pin case_leak_x $data
puts "case reset-leak: seen_underflow\[0\]/D now reads lane_flush\[0\] xor its own output"
