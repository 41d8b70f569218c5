# the symbol table's SRAM is turned to S, and cfg_ack is moved to the right edge
/^ *- u_symbol_table\.u_mt\.u_sram /s/ N ;$/ S ;/
/^ *- cfg_ack + NET cfg_ack /,/;/s/FIXED ( -*[0-9]* -*[0-9]* )/FIXED ( 3135000 1000000 )/
