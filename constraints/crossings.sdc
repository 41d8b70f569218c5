# Clock-domain crossings and asynchronous inputs in functional mode
#
# The three clocks are unrelated and no clock group is set. Every crossing
# is bounded instead, from the launching clock pin with the tree latency
# ignored, and has no hold check. A synchronizer's first stage gets 5 ns,
# under the shortest period of the two fast clocks (7.5 ns for clk_core in
# the 133 MHz grade, 9.77 ns for clk_dac), so the bits of a Gray pointer
# reach their first stages within one period of either clock and a sample
# sees at most one bit in motion. Data that a synchronized level qualifies
# is captured two edges of its clock after the synchronizer's first stage
# sees that level, and its bound lies inside those two periods.
set sync_bound 5.0

# Reset ports
# The resets are asynchronous and reach only the reset synchronizers while
# scan_mode is 0, which retime their release.
set_max_delay $sync_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_dac_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_dac_n rst_cfg_n}]

# Register port to core bridge
# The request level enters the core side through a two-flop synchronizer.
set_max_delay $sync_bound -ignore_clock_latency -to [get_pins {u_core_regs.u_bridge.u_req_sync.meta*/D}]
set_false_path -hold -to [get_pins {u_core_regs.u_bridge.u_req_sync.meta*/D}]

# The acknowledge level returns through a two-flop synchronizer.
set_max_delay $sync_bound -ignore_clock_latency -to [get_pins {u_cfg_port.u_core_ack_sync.meta*/D}]
set_false_path -hold -to [get_pins {u_cfg_port.u_core_ack_sync.meta*/D}]

# Held address, write data and direction load on the edge that raises the
# request and stay until the acknowledge falls. The core captures them two
# of its own edges after its synchronizer first sees the request, 20 ns at
# 100 MHz and 15 ns at 133 MHz, so one bound of 10 ns serves both grades.
set_max_delay 10.0 -ignore_clock_latency -from [get_cells {u_cfg_port.held_*}] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells {u_cfg_port.held_*}] -to [get_clocks clk_core]

# Read data is held by the core side from before its acknowledge rises, and
# the register port samples it only behind the synchronized acknowledge,
# two of its edges (80 ns) after that synchronizer sees it.
set_max_delay 40.0 -ignore_clock_latency -from [get_cells {u_core_regs.u_bridge.rdata*}] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_cells {u_core_regs.u_bridge.rdata*}] -to [get_clocks clk_cfg]

# Register port to DAC bridge
# The request level enters the DAC side through a two-flop synchronizer.
set_max_delay $sync_bound -ignore_clock_latency -to [get_pins {u_dac_regs.u_bridge.u_req_sync.meta*/D}]
set_false_path -hold -to [get_pins {u_dac_regs.u_bridge.u_req_sync.meta*/D}]

# The acknowledge level returns through a two-flop synchronizer.
set_max_delay $sync_bound -ignore_clock_latency -to [get_pins {u_cfg_port.u_dac_ack_sync.meta*/D}]
set_false_path -hold -to [get_pins {u_cfg_port.u_dac_ack_sync.meta*/D}]

# Held request fields, captured by the DAC side two of its edges (19.5 ns)
# after its synchronizer first sees the request.
set_max_delay 9.765625 -ignore_clock_latency -from [get_cells {u_cfg_port.held_*}] -to [get_clocks clk_dac]
set_false_path -hold -from [get_cells {u_cfg_port.held_*}] -to [get_clocks clk_dac]

# DAC read data, sampled by the register port behind the synchronized
# acknowledge, two of its edges (80 ns) after that synchronizer sees it.
set_max_delay 40.0 -ignore_clock_latency -from [get_cells {u_dac_regs.u_bridge.rdata*}] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_cells {u_dac_regs.u_bridge.rdata*}] -to [get_clocks clk_cfg]

# Sample buffer
# Ring write pointers enter the DAC side in Gray code through two-flop
# synchronizers, so at most one bit moves at a time.
set_max_delay $sync_bound -ignore_clock_latency -to [get_pins {u_sample_buffer.g_dac_lane*.u_wr_sync.meta*/D}]
set_false_path -hold -to [get_pins {u_sample_buffer.g_dac_lane*.u_wr_sync.meta*/D}]

# Ring read pointers return to the core in Gray code the same way.
set_max_delay $sync_bound -ignore_clock_latency -to [get_pins {u_sample_buffer.g_core_lane*.u_rd_sync.meta*/D}]
set_false_path -hold -to [get_pins {u_sample_buffer.g_core_lane*.u_rd_sync.meta*/D}]

# The flush request is a level that the core holds until the DAC side has
# answered.
set_max_delay $sync_bound -ignore_clock_latency -to [get_pins {u_sample_buffer.u_flush_sync.meta*/D}]
set_false_path -hold -to [get_pins {u_sample_buffer.u_flush_sync.meta*/D}]

# The flush acknowledge is a level that the DAC side holds until the core
# has dropped its request.
set_max_delay $sync_bound -ignore_clock_latency -to [get_pins {u_sample_buffer.u_ack_sync.meta*/D}]
set_false_path -hold -to [get_pins {u_sample_buffer.u_ack_sync.meta*/D}]

# Each lane's running status is a level that the scheduler only ranks by.
set_max_delay $sync_bound -ignore_clock_latency -to [get_pins {u_sample_buffer.u_running_sync.meta*/D}]
set_false_path -hold -to [get_pins {u_sample_buffer.u_running_sync.meta*/D}]
