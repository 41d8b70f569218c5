rtl/wm_pkg.sv
rtl/rrc_taps_pkg.sv
rtl/clock_gate.sv
rtl/symbol_fifo.sv
rtl/rrc_multiplier.sv
rtl/rrc_shaper.sv
tb/models/sky130_fd_sc_hd__sdlclkp_4.v
