# Wittenoom-MOD eight-lane derivative: limits from the specification
#
# LANES = 8 on a larger L around the same encoder, at 100 MHz. Clocks, scan
# shift, corners, port budgets, IR drop and routing layers are those of the
# 100 MHz grade; the planned size and the outline are the derivative's own.

kind = "block"
kit = "sky130hd"
# Planned size: about 88,000 cells for eight lanes, doubled into the ceiling
cells = 176000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# Corners
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

# Functional clocks; uncertainty is 50 ps for hold and 3% of the period for setup
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "clk_dac"
modes = ["func"]
period_ns = 9.765625
uncertainty_ns = [0.05, 0.293]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Scan shift: one 25 MHz test clock on all three clock ports
[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Frame port from the encoder
[[timing.port]]
name = "frm_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# Composite output to the DAC serializer
[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 4.9]

# Register port
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# Throughput: 128 samples every 132 core cycles, swap gap at most 4 cycles.
# The workload run plays all eight lanes at R = 4, twice the shaper's rate, so
# its window measures the shaper at its own limit, as in the 100 MHz grade.
[[goal]]
figure = "bench_slice_cycles"
max = 132

[[goal]]
figure = "bench_swap_gap_cycles"
max = 4

# Outline: the encoder's notch of 1,254 x 1,275 um and the 100 MHz grade's
# width are kept, and the L-shaped core holds cells and macros at 56%
# utilization at placement, in a bounding box of 3,136 x 3,089 um
[[goal]]
figure = "die_area_um2"
max = 9687104
