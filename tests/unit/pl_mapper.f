rtl/wm_pkg.sv
rtl/pl_mapper.sv
tests/unit/pl_mapper_tb.sv
