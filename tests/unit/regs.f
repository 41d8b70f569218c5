tests/unit/regs_tb.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/prefix_adder.sv
rtl/register_bridge.sv
rtl/cfg_port.sv
rtl/core_regs.sv
rtl/dac_regs.sv
