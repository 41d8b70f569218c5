// Each lane's clock gate is shut while its lane is neither armed, running nor stopping: after reset and after a carrier stop
module lane_gate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import wittenoom_model_pkg::*;
  import bench_pkg::*;

  typedef struct packed {
    logic [3:0] tag;
    logic start;
    logic [7:0] pls;
    logic [31:0] data;
  } frame_word_t;

  localparam longint LEAD = 1000;
  localparam int RATIO = 32;
  localparam longint QUIET_CYCLES = 1000;
  localparam longint PLAY_CYCLES = 2000;

  // The design's lane count, from the same define as its own
  localparam int LANES = `ifdef WITTENOOM_LANES `WITTENOOM_LANES `else 5 `endif;

  // Clocks

  real core_period = 10.0;
  real dac_period = 9.765625;
  real cfg_period = 40.0;
  logic clk_core = 1'b0;
  logic clk_dac = 1'b0;
  logic clk_cfg = 1'b0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    // verilator lint_off ZERODLY
    forever #(core_period / 2.0 * 1ns) clk_core = ~clk_core;
    // verilator lint_on ZERODLY
  end

  initial forever #(dac_period / 2.0 * 1ns) clk_dac = ~clk_dac;
  initial forever #(cfg_period / 2.0 * 1ns) clk_cfg = ~clk_cfg;

  // Design

  logic rst_core_n = 1'b0;
  logic rst_dac_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic frm_valid = 1'b0;
  logic frm_ready;
  logic [7:0] frm_space;
  logic [31:0] frm_data = '0;
  logic [3:0] frm_carrier = '0;
  logic [7:0] frm_pls = '0;
  logic frm_start = 1'b0;
  logic [15:0] dac_i;
  logic [15:0] dac_q;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // frm_space is as wide as the design's LANES
  // verilator lint_off WIDTH
  wittenoom_mod dut (
    .clk_core    (clk_core),
    .clk_dac     (clk_dac),
    .clk_cfg     (clk_cfg),
    .rst_core_n  (rst_core_n),
    .rst_dac_n   (rst_dac_n),
    .rst_cfg_n   (rst_cfg_n),
    .frm_valid   (frm_valid),
    .frm_ready   (frm_ready),
    .frm_space   (frm_space),
    .frm_data    (frm_data),
    .frm_carrier (frm_carrier),
    .frm_pls     (frm_pls),
    .frm_start   (frm_start),
    .dac_i       (dac_i),
    .dac_q       (dac_q),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
  // verilator lint_on WIDTH

  // Bench state

  string case_name = "setup";
  int misses = 0;
  string missed_cases = "";
  string last_missed = "";
  longint dac_count = -1;
  int dac_high_edges = 0;
  longint cfg_req_count = -1;
  longint cfg_ack_count = -1;
  int ack_rises = 0;
  logic ack_prev = 1'b0;

  // Misses end the run at its close, so that every case is seen
  function automatic void miss(string message);
    misses++;
    $display("TEST FAIL %s: %s (at %.1f ns, count %0d)", case_name, message, $realtime / 1ns, dac_count);
    if (case_name != last_missed) missed_cases = {missed_cases, missed_cases == "" ? "" : " ", case_name};
    last_missed = case_name;
  endfunction

  task automatic fail(string message);
    $error("%s", message);
    $display("TEST FAIL %s: %s (at %.1f ns)", case_name, message, $realtime / 1ns);
    $finish;
  endtask

  // DAC sample counter, as the design counts it from the second edge with
  // both datapath resets high

  always @(posedge clk_dac) begin
    bit both;
    both = rst_dac_n && rst_core_n;
    if (both) dac_high_edges++;
    else dac_high_edges = 0;
    if (dac_high_edges == 2) dac_count = 0;
    else if (dac_high_edges > 2) dac_count++;
    else dac_count = -1;
  end

  always @(posedge clk_cfg) begin
    if (cfg_ack === 1'b1 && ack_prev !== 1'b1) ack_rises++;
    ack_prev = cfg_ack;
  end

  // Rising edges of each lane's gated clock, read inside the design

  longint gate_edges [8];

  for (genvar g = 0; g < LANES; g++) begin : g_gate
    always @(posedge dut.u_lane[g].u_carrier_lane.lane_clk) gate_edges[g]++;
  end

  function automatic longint edges_of(int c);
    return gate_edges[c];
  endfunction

  // Register access, four-phase

  task automatic cfg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int guard;
    int rises;
    rises = ack_rises;
    @(posedge clk_cfg);
    #(1.0 * 1ns);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    cfg_req_count = dac_count;
    guard = 0;
    do begin
      @(posedge clk_cfg);
      guard++;
      if (guard > 4000) fail($sformatf("no acknowledge from register 0x%03h", address));
    end while (cfg_ack !== 1'b1);
    read_data = cfg_rdata;
    cfg_ack_count = dac_count;
    #(1.0 * 1ns);
    cfg_req = 1'b0;
    guard = 0;
    do begin
      @(posedge clk_cfg);
      guard++;
      if (guard > 4000) fail($sformatf("acknowledge from register 0x%03h stays high", address));
    end while (cfg_ack !== 1'b0);
    if (ack_rises != rises + 1) fail($sformatf("%0d acknowledges for one access to 0x%03h", ack_rises - rises, address));
  endtask

  task automatic cfg_write_reg(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, address, data, unused);
  endtask

  task automatic cfg_read_reg(logic [11:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic poll_reg(logic [11:0] address, logic [31:0] mask, logic [31:0] wanted, int tries, string what);
    logic [31:0] data;
    for (int n = 0; n < tries; n++) begin
      cfg_read_reg(address, data);
      if ((data & mask) == (wanted & mask)) return;
    end
    fail($sformatf("timed out waiting for %s (0x%03h reads 0x%08h)", what, address, data));
  endtask

  task automatic read_count(output longint value);
    logic [31:0] data;
    cfg_read_reg(REG_COUNT, data);
    value = longint'(data);
    if (value < cfg_req_count || value > cfg_ack_count) begin
      fail($sformatf("COUNT reads %0d, the bench counted %0d to %0d over the access", value, cfg_req_count, cfg_ack_count));
    end
  endtask

  task automatic wait_count(longint target);
    while (dac_count < target) @(posedge clk_dac);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Resets change away from every clock edge
  task automatic quiet_point();
    real phase;
    @(negedge clk_dac);
    #(1.0 * 1ns);
    phase = $realtime / 1ns;
    phase = phase - core_period / 2.0 * $floor(phase / (core_period / 2.0));
    if (phase < 0.4 || phase > core_period / 2.0 - 0.4) #(0.8 * 1ns);
  endtask

  // Carriers and lanes

  function automatic logic [17:0] scramble_for(int c);
    return 18'((32'h2f1d3 * (c + 7)) ^ 32'h0c3a5);
  endfunction

  function automatic logic [31:0] freq_for(int c);
    return 32'h0291_5c3b * (c + 2);
  endfunction

  // Over QUIET_CYCLES DAC cycles no lane's gated clock may rise
  task automatic expect_quiet(string when);
    longint edges_seen [8];
    for (int c = 0; c < LANES; c++) edges_seen[c] = edges_of(c);
    wait_count(dac_count + QUIET_CYCLES);
    for (int c = 0; c < LANES; c++) begin
      if (edges_of(c) != edges_seen[c]) begin
        miss($sformatf("lane %0d's gated clock rose %0d times in %0d DAC cycles %s, none due",
                       c, edges_of(c) - edges_seen[c], QUIET_CYCLES, when));
      end
    end
  endtask

  // Case 1: nothing armed after reset

  task automatic run_idle();
    case_name = "idle";
    expect_quiet("after reset with no lane armed");
  endtask

  // Case 2: every lane plays (its ring empty, so it plays zeros and
  // underflows), and its clock runs; then every carrier stops, which stops
  // its lane, and the clocks stop with it

  task automatic run_play_stop();
    longint count;
    longint start;
    longint edges_seen [8];
    logic [31:0] lanes_mask;
    logic [31:0] value;
    case_name = "play_stop";
    lanes_mask = (32'd1 << LANES) - 1;
    for (int c = 0; c < LANES; c++) begin
      cfg_write_reg(reg_carrier(c, CARRIER_SCRAMBLE), 32'(scramble_for(c)));
      cfg_write_reg(reg_carrier(c, CARRIER_RATE), RATIO);
      cfg_write_reg(reg_carrier(c, CARRIER_ENABLE), 1);
    end
    poll_reg(REG_ACTIVE, lanes_mask, lanes_mask, 200, "every carrier active");
    for (int c = 0; c < LANES; c++) begin
      cfg_write_reg(reg_lane(c, LANE_RATIO), RATIO);
      cfg_write_reg(reg_lane(c, LANE_GAIN), unity_gain(RATIO));
      cfg_write_reg(reg_lane(c, LANE_SHIFT), unity_shift(RATIO));
      cfg_write_reg(reg_lane(c, LANE_FREQ), freq_for(c));
    end
    read_count(count);
    start = count + LEAD;
    for (int c = 0; c < LANES; c++) begin
      cfg_write_reg(reg_lane(c, LANE_START), 32'(start));
      cfg_write_reg(reg_lane(c, LANE_CTRL), 1);
    end
    if (dac_count + 20 >= start) fail("lanes armed too late for their START");
    wait_count(start + 10);
    for (int c = 0; c < LANES; c++) edges_seen[c] = edges_of(c);
    wait_count(start + 10 + PLAY_CYCLES);
    for (int c = 0; c < LANES; c++) begin
      cfg_read_reg(reg_lane(c, LANE_CTRL), value);
      if (value[1] !== 1'b1) miss($sformatf("LANE_CTRL of lane %0d reads 0x%0h after START, running due", c, value));
      if (edges_of(c) - edges_seen[c] < PLAY_CYCLES / 2) begin
        miss($sformatf("lane %0d's gated clock rose %0d times in %0d DAC cycles of play, about %0d due",
                       c, edges_of(c) - edges_seen[c], PLAY_CYCLES, PLAY_CYCLES));
      end
    end
    for (int c = 0; c < LANES; c++) cfg_write_reg(reg_carrier(c, CARRIER_ENABLE), 0);
    poll_reg(REG_ACTIVE, lanes_mask, 32'h0, 400, "every carrier stopped");
    for (int c = 0; c < LANES; c++) begin
      cfg_read_reg(reg_lane(c, LANE_CTRL), value);
      if (value[1:0] !== 2'b00) miss($sformatf("LANE_CTRL of lane %0d reads 0x%0h after the stop, 0 due", c, value));
    end
    expect_quiet("after every carrier stopped");
  endtask

  // Watchdog

  initial begin
    real limit_us;
    limit_us = 1000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    // verilator lint_off ZERODLY
    #(limit_us * 1us);
    // verilator lint_on ZERODLY
    fail("watchdog");
  end

  // Main

  initial begin
    logic [31:0] id;
    for (int c = 0; c < 8; c++) gate_edges[c] = 0;
    #(100.0 * 1ns);
    quiet_point();
    rst_cfg_n = 1'b1;
    rst_core_n = 1'b1;
    rst_dac_n = 1'b1;
    wait (dac_count >= 0);
    wait_core(4);
    cfg_read_reg(REG_ID, id);
    if (id[31:16] !== 16'h574D || int'(id[3:0]) != LANES) fail($sformatf("ID reads 0x%08h, %0d lanes due", id, LANES));
    $display("BENCH lane clock gates, LANES %0d, clk_core %.3f ns", LANES, core_period);

    run_idle();
    run_play_stop();

    if (misses > 0) begin
      $error("%0d checks missed", misses);
      $display("TEST FAIL lane_gate: %0d checks missed, in %s", misses, missed_cases);
    end else begin
      $display("TEST PASS lane_gate: every lane's clock ran while it played and stayed shut while it was idle");
    end
    $finish;
  end

endmodule
