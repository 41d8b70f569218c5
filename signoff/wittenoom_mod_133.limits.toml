# Wittenoom-MOD 133 MHz grade: limits from the specification
#
# The core clock runs at 133.33 MHz, so that the shared shaper (128 samples
# every 132 core cycles at most) carries five carriers at their top rate of
# 12.8 Msym/s together. The DAC clock, the register port clock, scan shift,
# the outline and every other limit stay those of the 100 MHz grade.

kind = "block"
kit = "sky130hd"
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
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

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

# Frame port from the encoder, which keeps its own 3.5 ns on each side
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

# Throughput: 128 samples every 132 core cycles, swap gap at most 4 cycles
[[goal]]
figure = "bench_slice_cycles"
max = 132

[[goal]]
figure = "bench_swap_gap_cycles"
max = 4

# Aggregate symbol rate in Msym/s: 64 symbols per slice at two samples per
# symbol. Recorded only, because the slice bound above already holds it at
# 64.6 or more; five carriers at 12.8 Msym/s are held by their own bench run.
[[goal]]
figure = "aggregate_msym_per_s"
value = "64000.0 / (bench_slice_cycles * period_clk_core_ns)"

# Outline of the 100 MHz grade: the L-shaped core in a bounding box of
# 3,136 x 2,833 um
[[goal]]
figure = "die_area_um2"
max = 8884288
