rtl/prefix_adder.sv
rtl/cic_interpolator.sv
rtl/gain_stage.sv
rtl/phase_accumulator.sv
rtl/cordic_rotator.sv
rtl/clock_gate.sv
rtl/carrier_lane.sv
rtl/lane_sum.sv
rtl/lane_adder.sv
tb/models/sky130_fd_sc_hd__sdlclkp_4.v
tests/unit/carrier_lane_tb.sv
