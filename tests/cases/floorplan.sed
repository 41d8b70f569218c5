# the symbol table's SRAM is turned to S, cfg_ack is moved to the right edge, the
# core datapath reset synchronizer's first flop into the channel under MT (at its
# height in the grades, which make case-floorplan moves with the outline) and
# the notch 2 um wider than the encoder
/^ *- u_symbol_table\.u_mt\.u_sram /s/ N ;$/ S ;/
/^ *- cfg_ack + NET cfg_ack /,/;/s/FIXED ( -*[0-9]* -*[0-9]* )/FIXED ( 3135000 1000000 )/
/^ *- u_reset_core_dp\.meta\$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 /s/PLACED ( [0-9]* [0-9]* )/PLACED ( 400000 1050000 )/
/^DIEAREA /s/ 1882000 / 1880000 /g
