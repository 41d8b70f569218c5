rtl/wm_pkg.sv
rtl/rrc_taps_pkg.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/reset_sync_dual.sv
rtl/clock_gate.sv
rtl/sram_512x32.sv
rtl/sram_256x32.sv
rtl/prefix_adder.sv
rtl/frame_input.sv
rtl/input_buffer.sv
rtl/symbol_table.sv
rtl/pl_mapper.sv
rtl/slice_scheduler.sv
rtl/context_store.sv
rtl/symbol_fifo.sv
rtl/rrc_multiplier.sv
rtl/rrc_shaper.sv
rtl/sample_buffer.sv
rtl/cic_interpolator.sv
rtl/gain_stage.sv
rtl/phase_accumulator.sv
rtl/cordic_rotator.sv
rtl/carrier_lane.sv
rtl/lane_sum.sv
rtl/lane_adder.sv
rtl/register_bridge.sv
rtl/cfg_port.sv
rtl/core_regs.sv
rtl/dac_regs.sv
rtl/wittenoom_mod.sv
