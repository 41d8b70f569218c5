rtl/wm_pkg.sv
rtl/rrc_taps_pkg.sv
rtl/sram_256x32.sv
rtl/clock_gate.sv
rtl/symbol_fifo.sv
rtl/rrc_multiplier.sv
rtl/rrc_shaper.sv
rtl/context_store.sv
rtl/slice_scheduler.sv
tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
tb/models/sky130_fd_sc_hd__sdlclkp_4.v
