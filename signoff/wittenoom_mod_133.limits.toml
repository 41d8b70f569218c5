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

# Throughput. The workload run plays five carriers at R = 4, which ask the
# shaper for one 64-symbol slice every 133.3 core cycles at 7.5 ns. The shaper
# outruns them and waits for ring room, so the run's window measures whether
# it keeps up with the five lanes: whole cycles over about 99 slices read 134
# at most, and more once the shaper falls behind. The window no longer holds
# the shaper at its own limit, so the project's slice-rate and swap-gap checks
# measure the 128 samples in at most 132 cycles and the swap gap of at most
# 4 cycles at this period, and the rate that the window reads (64 Msym/s) is
# the lanes' demand, not a figure of the grade.
[[goal]]
figure = "bench_slice_cycles"
max = 134

# Outline of the 100 MHz grade: the L-shaped core in a bounding box of
# 3,136 x 2,833 um
[[goal]]
figure = "die_area_um2"
max = 8884288
