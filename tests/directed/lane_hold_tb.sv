// Lanes that share a sample bank (0 with 4, and 2 with 6 where LANES reaches 7) each play only their own ring's samples
module lane_hold_tb;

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
  localparam int SUPPLY_WORDS = 48;
  localparam longint PLAY_CYCLES = 12000;

  // Lanes b and b + 4 read bank b on alternate cycles. R = 5 against R = 6
  // moves one lane's reads through every phase of its partner's, so each
  // partner read lands at some point between a lane's own read and the
  // CIC taking that sample.
  localparam int BANK_LANES [4] = '{0, 2, 4, 6};

  function automatic int ratio_for(int c);
    return c < 4 ? 5 : 6;
  endfunction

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
  int lanes = 8;
  int played [$];
  logic [31:0] played_mask = '0;
  prng rng;
  symbol_table tbl;
  symbol_table layout;
  carrier_stream streams [8];

  epoch_record epoch_now;
  longint dac_count = -1;
  int dac_high_edges = 0;

  frame_word_t feed_q [8][$];
  bit supply [8];
  bit offered = 1'b0;
  int offer_carrier = 0;
  frame_word_t offer_word;
  int round_robin = 0;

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

  // Sample counter and composite capture

  always @(posedge clk_dac) begin
    bit both;
    both = rst_dac_n && rst_core_n;
    if (dac_count >= 0 && both && epoch_now != null) epoch_now.capture(dac_i, dac_q);
    if (both) dac_high_edges++;
    else dac_high_edges = 0;
    if (dac_high_edges == 2) begin
      epoch_record fresh;
      fresh = new(0, $realtime / 1ns, dac_period);
      epoch_now = fresh;
      dac_count = 0;
    end else if (dac_high_edges > 2) begin
      dac_count++;
    end else begin
      dac_count = -1;
    end
  end

  always @(posedge clk_cfg) begin
    if (cfg_ack === 1'b1 && ack_prev !== 1'b1) ack_rises++;
    ack_prev = cfg_ack;
  end

  // Frame feeder, a word for carrier c only where frm_space[c] was 1 the
  // cycle before

  function automatic void queue_frame(int c, int modulation, int slots);
    logic [31:0] desc_port;
    logic [31:0] desc_stored;
    logic [7:0] pls;
    word_queue_t payload;
    frame_word_t word;
    pls = 8'(rng.next());
    desc_port = make_descriptor(modulation, 1'b0, slots, 8'(rng.next()));
    desc_stored = {desc_port[31:8], pls};
    for (int n = 0; n < payload_words(desc_stored); n++) payload.push_back(rng.next());
    streams[c].add_frame(desc_stored, payload, tbl);
    word.tag = 4'(c);
    word.start = 1'b1;
    word.pls = pls;
    word.data = desc_port;
    feed_q[c].push_back(word);
    foreach (payload[n]) begin
      word.start = 1'b0;
      word.pls = 8'(rng.next());
      word.data = payload[n];
      feed_q[c].push_back(word);
    end
  endfunction

  always @(posedge clk_core) begin
    bit accepted;
    logic [7:0] space_seen;
    accepted = frm_valid === 1'b1 && frm_ready === 1'b1;
    space_seen = frm_space;

    if (offered && !accepted) feed_q[offer_carrier].push_front(offer_word);
    offered = 1'b0;

    for (int c = 0; c < 8; c++) begin
      if (supply[c] && feed_q[c].size() < SUPPLY_WORDS) queue_frame(c, rng.below(2), 1 + rng.below(3));
    end

    for (int step = 1; step <= 8 && !offered; step++) begin
      int c;
      c = (round_robin + step) % 8;
      if (c < lanes && feed_q[c].size() > 0 && space_seen[c]) begin
        offer_word = feed_q[c].pop_front();
        offered = 1'b1;
        offer_carrier = c;
        round_robin = c;
      end
    end

    frm_valid <= offered;
    frm_data <= offered ? offer_word.data : 32'h0;
    frm_carrier <= offer_word.tag;
    frm_pls <= offer_word.pls;
    frm_start <= offered ? offer_word.start : 1'b0;
  end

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
    logic [31:0] freq;
    freq = 32'h0291_5c3b * (c + 2) + 32'h0003_1a07 * c;
    return c % 4 >= 2 ? -freq : freq;
  endfunction

  function automatic int gain_for(int ratio);
    return int'($floor(real'(unity_gain(ratio)) * 0.6 + 0.5));
  endfunction

  task automatic enable_carriers();
    foreach (played[n]) begin
      int c;
      carrier_stream stream;
      c = played[n];
      stream = new(scramble_for(c));
      streams[c] = stream;
      cfg_write_reg(reg_carrier(c, CARRIER_SCRAMBLE), 32'(scramble_for(c)));
      cfg_write_reg(reg_carrier(c, CARRIER_RATE), ratio_for(c));
      cfg_write_reg(reg_carrier(c, CARRIER_ENABLE), 1);
      supply[c] = 1'b1;
    end
    poll_reg(REG_ACTIVE, played_mask, played_mask, 200, "the played carriers active");
  endtask

  // Every played lane armed for one START = COUNT + LEAD
  task automatic start_lanes(output longint start);
    longint count;
    cfg_write_reg(REG_OUTPUT, 2);
    epoch_now.set_shift(0, 2);
    foreach (played[n]) begin
      int c;
      c = played[n];
      cfg_write_reg(reg_lane(c, LANE_RATIO), ratio_for(c));
      cfg_write_reg(reg_lane(c, LANE_GAIN), gain_for(ratio_for(c)));
      cfg_write_reg(reg_lane(c, LANE_SHIFT), unity_shift(ratio_for(c)));
      cfg_write_reg(reg_lane(c, LANE_FREQ), freq_for(c));
    end
    read_count(count);
    start = count + LEAD;
    foreach (played[n]) begin
      int c;
      lane_play play;
      c = played[n];
      cfg_write_reg(reg_lane(c, LANE_START), 32'(start));
      cfg_write_reg(reg_lane(c, LANE_CTRL), 1);
      play = new(c, streams[c], start, ratio_for(c), gain_for(ratio_for(c)), unity_shift(ratio_for(c)),
                 freq_for(c), PLAY_STRICT);
      epoch_now.plays.push_back(play);
    end
    if (dac_count + 20 >= start) fail("lanes armed too late for their START");
  endtask

  task automatic expect_running();
    foreach (played[n]) begin
      logic [31:0] value;
      cfg_read_reg(reg_lane(played[n], LANE_CTRL), value);
      if (value[1:0] !== 2'b11) miss($sformatf("LANE_CTRL of lane %0d reads 0x%0h after START, armed and running due",
                                               played[n], value));
    end
  endtask

  task automatic expect_no_underflow();
    logic [31:0] value;
    cfg_read_reg(REG_UNDERFLOW, value);
    if ((value & played_mask) !== 0) miss($sformatf("UNDERFLOW reads 0x%02h with the lanes playing, 0 due", value));
  endtask

  // Case

  task automatic run_shared_banks();
    longint start;
    string summary;
    int mismatches;
    case_name = "shared_banks";
    enable_carriers();
    start_lanes(start);
    wait_count(start + LATENCY + 200);
    expect_running();
    wait_count(start + LATENCY + PLAY_CYCLES);
    expect_no_underflow();
    mismatches = epoch_now.check(summary);
    $display("CHECK %s %s", case_name, summary);
    if (mismatches > 0) miss($sformatf("%0d composite cycles differ from the model, none due", mismatches));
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
    string listed;
    rng = new(32'h1a9e_0b26);
    tbl = new();
    layout = new();
    fill_apsk(layout, 1.0);
    #(100.0 * 1ns);
    quiet_point();
    rst_cfg_n = 1'b1;
    rst_core_n = 1'b1;
    rst_dac_n = 1'b1;
    wait (dac_count >= 0);
    wait_core(4);
    cfg_read_reg(REG_ID, id);
    lanes = int'(id[3:0]);
    if (id[31:16] !== 16'h574D || lanes < 3 || lanes > 8) fail($sformatf("ID reads 0x%08h", id));

    listed = "";
    foreach (BANK_LANES[n]) begin
      if (BANK_LANES[n] < lanes) begin
        played.push_back(BANK_LANES[n]);
        played_mask[BANK_LANES[n]] = 1'b1;
        listed = {listed, listed == "" ? "" : " ", $sformatf("%0d", BANK_LANES[n])};
      end
    end
    $display("BENCH shared sample banks, LANES %0d, clk_core %.3f ns, lanes %s", lanes, core_period, listed);
    for (int a = 0; a < 12; a++) begin
      cfg_write_reg(12'(REG_TABLE + a), layout.entry[a]);
      tbl.entry[a] = layout.entry[a];
    end

    run_shared_banks();

    if (misses > 0) begin
      $error("%0d checks missed", misses);
      $display("TEST FAIL lane_hold: %0d checks missed, in %s", misses, missed_cases);
    end else begin
      $display("TEST PASS lane_hold: lanes %s played the model's samples with their bank partners reading", listed);
    end
    $finish;
  end

endmodule
