# Sign-off settings that both grades share

# Macros, simulated by their behavioral models
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$pnr/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$pnr/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# Port drivers and loads, in both modes
[[timing.port]]
name = "frm_*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "cfg_*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "dac_*"
load_ff = 30

[[timing.port]]
name = "rst_*"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "clk_*"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "scan_*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# Scan ports in normal operation, against their own chain's clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Tester budgets in scan shift, against the 40 ns test clock
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "frm_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "dac_*"
modes = ["shift"]
output_ns = [0.0, 20.0]

# The SRAMs limit address and mask slew to 0.04 ns, the edge of their own
# tables, which no kit cell meets. These pins are held to the SDC's limit.
[[timing.macro_pin]]
name = [
  "u_input_buffer.u_ib*.u_sram/addr0*",
  "u_input_buffer.u_ib*.u_sram/addr1*",
  "u_input_buffer.u_ib*.u_sram/wmask0*",
  "u_symbol_table.u_mt.u_sram/addr0*",
  "u_symbol_table.u_mt.u_sram/addr1*",
  "u_symbol_table.u_mt.u_sram/wmask0*",
  "u_context_store.u_cs*.u_sram/addr0*",
  "u_context_store.u_cs*.u_sram/addr1*",
  "u_context_store.u_cs*.u_sram/wmask0*",
  "u_sample_buffer.u_sb*.u_sram/addr0*",
  "u_sample_buffer.u_sb*.u_sram/addr1*",
  "u_sample_buffer.u_sb*.u_sram/wmask0*",
]
reason = "the SRAM Liberty sets 0.04 ns on address and mask inputs, the last point of its own slew index"

# Crossings
# The datapath synchronizers take the other domain's pin at meta, which
# feeds both held and the output stage. Where meta settles late on a
# release, held and the datapath reset may release an edge apart, while the
# datapath holds its reset values, and on an assertion the output stage
# reads held, still 1. make -f flow/flow.mk pnr-reset-assertion checks
# their resets and inputs.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_dac_n"]
to = ["u_reset_core_dp.*", "u_reset_dac_dp.*"]
modes = ["func"]
reason = "datapath reset synchronizers with a held stage: the other domain's pin enters meta, which feeds held and the output stage; the mask and the reset release together or an edge apart while the datapath holds its reset values"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_dac_n", "rst_cfg_n"]
modes = ["func"]
reason = "each domain's reset is released through a two-flop reset synchronizer of its own"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.core_req", "u_cfg_port.dac_req"]
reason = "bridge request levels, synchronized on the core and DAC sides"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.u_bridge.ack", "u_dac_regs.u_bridge.ack"]
reason = "bridge acknowledge levels, synchronized on the register port side"

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_buffer.wr_gray", "u_sample_buffer.rd_gray"]
reason = "ring pointers in Gray code, synchronized into the reading domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_buffer.flush_request", "u_sample_buffer.flush_ack"]
reason = "flush request and acknowledge levels of the four-phase flush handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane[*].u_carrier_lane.running"]
reason = "lane running status level, synchronized into the core for ranking"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.held_write", "u_cfg_port.held_addr", "u_cfg_port.held_wdata"]
reason = "held request fields, read only behind the synchronized bridge request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.u_bridge.rdata", "u_dac_regs.u_bridge.rdata"]
reason = "held read data, read only behind the synchronized bridge acknowledge"

# Lock-up latches that the scan stitch adds
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a chain that steps from one clock-gate branch to another passes through a lock-up latch, so that the later branch samples the bit of the earlier cycle"

# Scan ports and enables that the RTL leaves idle
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout, and functional comparisons hold the test inputs off"
