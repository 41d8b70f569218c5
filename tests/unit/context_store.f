rtl/wm_pkg.sv
rtl/sram_256x32.sv
rtl/context_store.sv
tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
