rtl/wm_pkg.sv
rtl/sram_512x32.sv
tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
rtl/frame_input.sv
rtl/input_buffer.sv
tests/unit/frame_input_tb.sv
