# the symbol table's SRAM is turned to S, cfg_ack is moved to the right edge and
# the core datapath reset synchronizer's first flop into the channel under MT
/^ *- u_symbol_table\.u_mt\.u_sram /s/ N ;$/ S ;/
/^ *- cfg_ack + NET cfg_ack /,/;/s/FIXED ( -*[0-9]* -*[0-9]* )/FIXED ( 3135000 1000000 )/
/^ *- u_reset_core_dp\.meta\$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 /s/PLACED ( [0-9]* [0-9]* )/PLACED ( 400000 1050000 )/
