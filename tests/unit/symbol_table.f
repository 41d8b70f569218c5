rtl/sram_512x32.sv
tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
rtl/symbol_table.sv
tests/unit/symbol_table_tb.sv
