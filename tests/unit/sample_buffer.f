rtl/sync_2ff.sv
rtl/sram_512x32.sv
rtl/sample_buffer.sv
tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
tests/unit/sample_buffer_tb.sv
