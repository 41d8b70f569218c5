tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
tb/models/sky130_fd_sc_hd__sdlclkp_4.v
model/wittenoom_model_pkg.sv
tb/bench_pkg.sv
tb/wittenoom_mod_tb.sv
