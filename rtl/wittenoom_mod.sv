// Wittenoom-MOD multi-carrier modulator
//
// Frames enter on clk_core, are mapped and shaped one 64-symbol slice at a
// time, and wait in the sample buffer until the lanes play them on clk_dac.
// The register port on clk_cfg reaches the core and DAC register files over
// two bridges. Each domain's reset is released through its own synchronizer.
// Either datapath reset also clears the other side, asserted there on the
// other clock's edge, so the registers that keep their values over it never
// see an input change between their own edges.
module wittenoom_mod #(
  parameter int LANES = `ifdef WITTENOOM_LANES `WITTENOOM_LANES `else 5 `endif
) (
  input  logic              clk_core,
  input  logic              clk_dac,
  input  logic              clk_cfg,
  input  logic              rst_core_n,
  input  logic              rst_dac_n,
  input  logic              rst_cfg_n,

  input  logic              frm_valid,
  output logic              frm_ready,
  output logic [LANES-1:0]  frm_space,
  input  logic [31:0]       frm_data,
  input  logic [3:0]        frm_carrier,
  input  logic [7:0]        frm_pls,
  input  logic              frm_start,

  output logic [15:0]       dac_i,
  output logic [15:0]       dac_q,

  input  logic              cfg_req,
  input  logic              cfg_write,
  input  logic [11:0]       cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic              cfg_ack,
  output logic [31:0]       cfg_rdata,

  input  logic              scan_en,
  input  logic              scan_mode,
  input  logic [15:0]       scan_in,
  output logic [15:0]       scan_out
);

  // Four sample banks give two slices of ring to at most eight carriers
  if (LANES < 3 || LANES > 8) begin : g_lanes_check
    $error("wittenoom_mod: LANES must be 3 to 8");
  end

  // Resets. The port resets clear frm_ready and the composite output as
  // either datapath reset pin falls.
  logic rst_datapath_n;
  logic rst_core_port_n;
  logic rst_dac_port_n;
  logic rst_cfg_sync_n;
  logic rst_core_reg_n;
  logic rst_core_dp_n;
  logic rst_dac_reg_n;
  logic rst_dac_dp_n;
  logic rst_core_hold_n;
  logic rst_dac_hold_n;

  assign rst_datapath_n = rst_core_n & rst_dac_n;

  reset_sync u_reset_core_port (
    .clk       (clk_core),
    .rst_in_n  (rst_datapath_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_core_port_n)
  );

  reset_sync u_reset_dac_port (
    .clk       (clk_dac),
    .rst_in_n  (rst_datapath_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_dac_port_n)
  );

  reset_sync u_reset_cfg (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_cfg_sync_n)
  );

  reset_sync u_reset_core_reg (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_core_reg_n)
  );

  reset_sync_dual u_reset_core_dp (
    .clk         (clk_core),
    .rst_in_n    (rst_core_n),
    .rst_other_n (rst_dac_n),
    .scan_mode   (scan_mode),
    .rst_out_n   (rst_core_dp_n),
    .hold_n      (rst_core_hold_n)
  );

  reset_sync u_reset_dac_reg (
    .clk       (clk_dac),
    .rst_in_n  (rst_dac_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_dac_reg_n)
  );

  reset_sync_dual u_reset_dac_dp (
    .clk         (clk_dac),
    .rst_in_n    (rst_dac_n),
    .rst_other_n (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_out_n   (rst_dac_dp_n),
    .hold_n      (rst_dac_hold_n)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Register bridges
  logic core_req;
  logic core_write;
  logic [11:0] core_addr;
  logic [31:0] core_wdata;
  logic core_ack;
  logic [31:0] core_rdata;
  logic dac_req;
  logic dac_write;
  logic [11:0] dac_addr;
  logic [31:0] dac_wdata;
  logic dac_ack;
  logic [31:0] dac_rdata;

  // Core register outputs and events
  logic [LANES-1:0] carrier_enable;
  logic [17:0] scramble [LANES];
  logic [5:0] rate [LANES];
  logic ev_slice;
  logic ev_drop;
  logic [LANES-1:0] ev_overflow;
  logic ev_bad_tag;
  logic ev_frame;
  logic ev_dummy;
  logic [3:0] ev_carrier;
  logic tbl_req;
  logic tbl_write;
  logic [8:0] tbl_addr;
  logic [31:0] tbl_wdata;
  logic tbl_ack;
  logic [31:0] tbl_rdata;

  // Carrier state
  logic [LANES-1:0] carrier_active;
  logic [LANES-1:0] carrier_open;
  logic datapath_up;
  logic [LANES-1:0] region_clear;

  // Input buffer
  logic ib_we;
  logic [10:0] ib_waddr;
  logic [31:0] ib_wdata;
  logic [11:0] ib_wr_count [LANES];
  logic [11:0] ib_rd_count [LANES];
  logic [11:0] ib_level [LANES];
  logic ib_rd_req;
  logic [3:0] ib_rd_carrier;
  logic ib_rd_valid;
  logic [31:0] ib_rd_data;

  // Symbol table reads
  logic mt_rd_en;
  logic [8:0] mt_rd_addr;
  logic [31:0] mt_rd_data;

  // Slices and contexts
  logic slice_go;
  logic [3:0] slice_carrier;
  logic slice_self;
  logic slice_done;
  logic [3:0] done_carrier;
  logic [11:0] need_words;
  logic [191:0] mapper_ctx_in;
  logic [191:0] mapper_ctx_out;
  logic fetch_req;
  logic [3:0] fetch_carrier;
  logic evict;
  logic [3:0] evict_carrier;
  logic fetch_ready;
  logic fresh_req;
  logic [3:0] fresh_carrier;
  logic fresh_done;
  logic [LANES-1:0] writeback_busy;
  logic slice_start;
  logic slice_end;
  logic swap;
  logic [287:0] line_out;
  logic [287:0] line_in;
  logic line_ready;

  // Symbols and samples
  logic sym_valid;
  logic [11:0] sym_i;
  logic [11:0] sym_q;
  logic sym_ready;
  logic ring_wr_valid;
  logic [3:0] ring_wr_carrier;
  logic [31:0] ring_wr_data;
  logic [8:0] ring_rd_ptr [LANES];
  logic [8:0] ring_wr_ptr [LANES];
  logic [LANES-1:0] flush_req;
  logic [LANES-1:0] flush_done;
  logic [LANES-1:0] lane_running;

  // DAC side
  logic [31:0] count;
  logic [2:0] out_shift;
  logic [LANES-1:0] lane_arm;
  logic [31:0] lane_start [LANES];
  logic [5:0] lane_ratio [LANES];
  logic [15:0] lane_gain [LANES];
  logic [4:0] lane_shift [LANES];
  logic [31:0] lane_freq [LANES];
  logic [LANES-1:0] lane_running_dac;
  logic [LANES-1:0] lane_flush;
  logic [LANES-1:0] lane_underflow;
  logic [LANES-1:0] lane_rd_req;
  logic [LANES-1:0] lane_rd_valid;
  logic [31:0] lane_rd_data [LANES];
  logic [LANES-1:0] lane_avail;
  logic [17:0] lane_i [LANES];
  logic [17:0] lane_q [LANES];

  // Frame input and input buffer
  frame_input #(.LANES(LANES)) u_frame_input (
    .clk            (clk_core),
    .rst_n          (rst_core_dp_n),
    .rst_port_n     (rst_core_port_n),
    .frm_valid      (frm_valid),
    .frm_data       (frm_data),
    .frm_carrier    (frm_carrier),
    .frm_pls        (frm_pls),
    .frm_start      (frm_start),
    .frm_ready      (frm_ready),
    .frm_space      (frm_space),
    .carrier_open   (carrier_open),
    .region_clear   (region_clear),
    .rd_count       (ib_rd_count),
    .wr_count       (ib_wr_count),
    .ib_we          (ib_we),
    .ib_waddr       (ib_waddr),
    .ib_wdata       (ib_wdata),
    .ev_drop        (ev_drop),
    .ev_overflow    (ev_overflow),
    .ev_bad_tag     (ev_bad_tag)
  );

  input_buffer #(.LANES(LANES)) u_input_buffer (
    .clk          (clk_core),
    .rst_n        (rst_core_dp_n),
    .ib_we        (ib_we),
    .ib_waddr     (ib_waddr),
    .ib_wdata     (ib_wdata),
    .wr_count     (ib_wr_count),
    .region_clear (region_clear),
    .rd_req       (ib_rd_req),
    .rd_carrier   (ib_rd_carrier),
    .rd_valid     (ib_rd_valid),
    .rd_data      (ib_rd_data),
    .rd_count     (ib_rd_count),
    .level        (ib_level)
  );

  // The table is written through the register port, so it keeps the core
  // register reset and stays reachable while the datapath is in reset.
  symbol_table u_symbol_table (
    .clk       (clk_core),
    .rst_n     (rst_core_reg_n),
    .hold_n    (rst_core_hold_n),
    .rd_en     (mt_rd_en),
    .rd_addr   (mt_rd_addr),
    .rd_data   (mt_rd_data),
    .tbl_req   (tbl_req),
    .tbl_write (tbl_write),
    .tbl_addr  (tbl_addr),
    .tbl_wdata (tbl_wdata),
    .tbl_ack   (tbl_ack),
    .tbl_rdata (tbl_rdata)
  );

  // Mapper
  pl_mapper #(.LANES(LANES)) u_pl_mapper (
    .clk           (clk_core),
    .rst_n         (rst_core_dp_n),
    .slice_go      (slice_go),
    .slice_carrier (slice_carrier),
    .slice_self    (slice_self),
    .ctx_in        (mapper_ctx_in),
    .scramble      (scramble),
    .level         (ib_level),
    .ib_rd_req     (ib_rd_req),
    .ib_rd_carrier (ib_rd_carrier),
    .ib_rd_valid   (ib_rd_valid),
    .ib_rd_data    (ib_rd_data),
    .mt_rd_en      (mt_rd_en),
    .mt_rd_addr    (mt_rd_addr),
    .mt_rd_data    (mt_rd_data),
    .sym_valid     (sym_valid),
    .sym_i         (sym_i),
    .sym_q         (sym_q),
    .sym_ready     (sym_ready),
    .slice_done    (slice_done),
    .done_carrier  (done_carrier),
    .ctx_out       (mapper_ctx_out),
    .need_words    (need_words),
    .ev_frame      (ev_frame),
    .ev_dummy      (ev_dummy),
    .ev_carrier    (ev_carrier)
  );

  // Scheduler, context store and shaper
  slice_scheduler #(.LANES(LANES)) u_slice_scheduler (
    .clk            (clk_core),
    .rst_n          (rst_core_dp_n),
    .carrier_enable (carrier_enable),
    .rate           (rate),
    .level          (ib_level),
    .ring_rd_ptr    (ring_rd_ptr),
    .lane_running   (lane_running),
    .flush_req      (flush_req),
    .flush_done     (flush_done),
    .carrier_active (carrier_active),
    .carrier_open   (carrier_open),
    .datapath_up    (datapath_up),
    .region_clear   (region_clear),
    .slice_go       (slice_go),
    .slice_carrier  (slice_carrier),
    .slice_self     (slice_self),
    .slice_done     (slice_done),
    .done_carrier   (done_carrier),
    .need_words     (need_words),
    .ev_slice       (ev_slice),
    .fetch_req      (fetch_req),
    .fetch_carrier  (fetch_carrier),
    .evict          (evict),
    .evict_carrier  (evict_carrier),
    .fetch_ready    (fetch_ready),
    .fresh_req      (fresh_req),
    .fresh_carrier  (fresh_carrier),
    .fresh_done     (fresh_done),
    .writeback_busy (writeback_busy),
    .slice_start    (slice_start),
    .slice_end      (slice_end)
  );

  context_store #(.LANES(LANES)) u_context_store (
    .clk            (clk_core),
    .rst_n          (rst_core_dp_n),
    .fetch_req      (fetch_req),
    .fetch_carrier  (fetch_carrier),
    .evict          (evict),
    .evict_carrier  (evict_carrier),
    .fetch_ready    (fetch_ready),
    .fresh_req      (fresh_req),
    .fresh_carrier  (fresh_carrier),
    .fresh_done     (fresh_done),
    .writeback_busy (writeback_busy),
    .slice_done     (slice_done),
    .ctx_out        (mapper_ctx_out),
    .ctx_in         (mapper_ctx_in),
    .swap           (swap),
    .line_out       (line_out),
    .line_in        (line_in),
    .line_ready     (line_ready)
  );

  rrc_shaper #(.LANES(LANES)) u_rrc_shaper (
    .clk             (clk_core),
    .rst_n           (rst_core_dp_n),
    .scan_en         (scan_en),
    .sym_valid       (sym_valid),
    .sym_i           (sym_i),
    .sym_q           (sym_q),
    .sym_ready       (sym_ready),
    .slice_go        (slice_go),
    .slice_carrier   (slice_carrier),
    .slice_self      (slice_self),
    .slice_start     (slice_start),
    .slice_end       (slice_end),
    .line_ready      (line_ready),
    .line_in         (line_in),
    .line_out        (line_out),
    .swap            (swap),
    .ring_wr_valid   (ring_wr_valid),
    .ring_wr_carrier (ring_wr_carrier),
    .ring_wr_data    (ring_wr_data)
  );

  // Sample buffer
  sample_buffer #(.LANES(LANES)) u_sample_buffer (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_dp_n),
    .ring_wr_valid    (ring_wr_valid),
    .ring_wr_carrier  (ring_wr_carrier),
    .ring_wr_data     (ring_wr_data),
    .ring_rd_ptr      (ring_rd_ptr),
    .ring_wr_ptr      (ring_wr_ptr),
    .flush_req        (flush_req),
    .flush_done       (flush_done),
    .lane_running_dac (lane_running_dac),
    .lane_running     (lane_running),
    .clk_dac          (clk_dac),
    .rst_dac_n        (rst_dac_dp_n),
    .lane_rd_req      (lane_rd_req),
    .lane_rd_valid    (lane_rd_valid),
    .lane_rd_data     (lane_rd_data),
    .lane_avail       (lane_avail),
    .lane_flush       (lane_flush)
  );

  // Lanes and adder
  for (genvar c = 0; c < LANES; c++) begin : u_lane
    carrier_lane u_carrier_lane (
      .clk          (clk_dac),
      .rst_n        (rst_dac_dp_n),
      .scan_en      (scan_en),
      .count        (count),
      .arm          (lane_arm[c]),
      .start        (lane_start[c]),
      .ratio        (lane_ratio[c]),
      .gain         (lane_gain[c]),
      .shift        (lane_shift[c]),
      .freq         (lane_freq[c]),
      .flush        (lane_flush[c]),
      .running      (lane_running_dac[c]),
      .rd_req       (lane_rd_req[c]),
      .rd_valid     (lane_rd_valid[c]),
      .rd_data      (lane_rd_data[c]),
      .avail        (lane_avail[c]),
      .out_i        (lane_i[c]),
      .out_q        (lane_q[c]),
      .ev_underflow (lane_underflow[c])
    );
  end

  lane_adder #(.LANES(LANES)) u_lane_adder (
    .clk        (clk_dac),
    .rst_n      (rst_dac_dp_n),
    .rst_port_n (rst_dac_port_n),
    .lane_i     (lane_i),
    .lane_q     (lane_q),
    .out_shift  (out_shift),
    .dac_i      (dac_i),
    .dac_q      (dac_q)
  );

  // Register port and register files
  cfg_port #(.LANES(LANES)) u_cfg_port (
    .clk        (clk_cfg),
    .rst_n      (rst_cfg_sync_n),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .core_req   (core_req),
    .core_write (core_write),
    .core_addr  (core_addr),
    .core_wdata (core_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata),
    .dac_req    (dac_req),
    .dac_write  (dac_write),
    .dac_addr   (dac_addr),
    .dac_wdata  (dac_wdata),
    .dac_ack    (dac_ack),
    .dac_rdata  (dac_rdata)
  );

  core_regs #(.LANES(LANES)) u_core_regs (
    .clk            (clk_core),
    .rst_n          (rst_core_reg_n),
    .hold_n         (rst_core_hold_n),
    .reg_req        (core_req),
    .reg_write      (core_write),
    .reg_addr       (core_addr),
    .reg_wdata      (core_wdata),
    .reg_ack        (core_ack),
    .reg_rdata      (core_rdata),
    .carrier_enable (carrier_enable),
    .scramble       (scramble),
    .rate           (rate),
    .carrier_active (carrier_active),
    .carrier_open   (carrier_open),
    .datapath_up    (datapath_up),
    .ev_slice       (ev_slice),
    .ev_drop        (ev_drop),
    .ev_overflow    (ev_overflow),
    .ev_bad_tag     (ev_bad_tag),
    .ev_frame       (ev_frame),
    .ev_dummy       (ev_dummy),
    .ev_carrier     (ev_carrier),
    .tbl_req        (tbl_req),
    .tbl_write      (tbl_write),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .tbl_ack        (tbl_ack),
    .tbl_rdata      (tbl_rdata)
  );

  dac_regs #(.LANES(LANES)) u_dac_regs (
    .clk          (clk_dac),
    .rst_n        (rst_dac_reg_n),
    .rst_dp_n     (rst_dac_dp_n),
    .hold_n       (rst_dac_hold_n),
    .reg_req      (dac_req),
    .reg_write    (dac_write),
    .reg_addr     (dac_addr),
    .reg_wdata    (dac_wdata),
    .reg_ack      (dac_ack),
    .reg_rdata    (dac_rdata),
    .count        (count),
    .out_shift    (out_shift),
    .lane_arm     (lane_arm),
    .lane_start   (lane_start),
    .lane_ratio   (lane_ratio),
    .lane_gain    (lane_gain),
    .lane_shift   (lane_shift),
    .lane_freq    (lane_freq),
    .lane_running (lane_running_dac),
    .lane_flush   (lane_flush),
    .ev_underflow (lane_underflow)
  );

endmodule
