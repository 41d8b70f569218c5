// A carrier acknowledged as enabled takes a descriptor at once, also after rst_dac_n
module enable_ack_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import wittenoom_model_pkg::*;
  import bench_pkg::*;

  typedef struct packed {
    logic [3:0] tag;
    logic start;
    logic [7:0] pause;
    logic [7:0] pls;
    logic [31:0] data;
  } frame_word_t;

  localparam longint LEAD = 1000;
  localparam int SUPPLY_WORDS = 48;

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
  prng rng;
  symbol_table tbl;
  symbol_table layout;
  carrier_stream streams [8];
  lane_play plays_now [8];

  epoch_record epoch_now;
  longint dac_count = -1;
  int dac_high_edges = 0;

  frame_word_t feed_q [8][$];
  bit supply [8];
  bit hold [8];
  bit ack_gate [8];
  bit first [8];
  int ready_gate [8];
  int ready_run = 0;
  int desc_ready_cycle [8];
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
    $display("TEST FAIL %s: %s (at %.1f ns)", case_name, message, $realtime / 1ns);
    $finish;
  endtask

  // Sample counter and composite capture, one epoch per datapath reset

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

  // Frame feeder. A word for carrier c is offered only where frm_space[c]
  // was 1 in the cycle before. A carrier under ack_gate is released in the
  // core cycle after cfg_ack is first seen high, one under ready_gate = n
  // once frm_ready has been seen high n times in a row, so that n = 0 offers
  // its word through the reset and it transfers at the first frm_ready.
  // Carriers marked first go ahead of the round robin, and the pause of
  // their next word keeps it back that many cycles.

  function automatic void queue_frame(int c, int modulation, bit pilots, int slots);
    logic [31:0] desc_port;
    logic [31:0] desc_stored;
    logic [7:0] pls;
    word_queue_t payload;
    frame_word_t word;
    pls = 8'(rng.next());
    desc_port = make_descriptor(modulation, pilots, slots, 8'(rng.next()));
    desc_stored = {desc_port[31:8], pls};
    for (int n = 0; n < payload_words(desc_stored); n++) payload.push_back(rng.next());
    streams[c].add_frame(desc_stored, payload, tbl);
    word.tag = 4'(c);
    word.start = 1'b1;
    word.pause = 8'd0;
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
    ready_run = frm_ready === 1'b1 ? ready_run + 1 : 0;

    if (offered) begin
      if (accepted && offer_word.start) desc_ready_cycle[offer_carrier] = ready_run;
      if (!accepted) feed_q[offer_carrier].push_front(offer_word);
      offered = 1'b0;
    end

    for (int c = 0; c < 8; c++) begin
      if (ack_gate[c] && cfg_ack === 1'b1) begin
        ack_gate[c] = 1'b0;
        hold[c] = 1'b0;
      end
      if (ready_gate[c] >= 0 && ready_run >= ready_gate[c]) begin
        ready_gate[c] = -1;
        hold[c] = 1'b0;
      end
      if (supply[c] && feed_q[c].size() < SUPPLY_WORDS) queue_frame(c, 0, 1'b0, 1 + rng.below(3));
    end

    for (int c = 0; c < lanes && !offered; c++) begin
      if (first[c] && !hold[c] && feed_q[c].size() > 0 && space_seen[c]) begin
        if (feed_q[c][0].pause != 0) begin
          feed_q[c][0].pause = feed_q[c][0].pause - 8'd1;
        end else begin
          offer_word = feed_q[c].pop_front();
          offered = 1'b1;
          offer_carrier = c;
        end
      end
    end
    for (int step = 1; step <= 8 && !offered; step++) begin
      int c;
      c = (round_robin + step) % 8;
      if (c < lanes && !first[c] && !hold[c] && feed_q[c].size() > 0 && space_seen[c]) begin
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

  task automatic enable_carrier(int c, logic [17:0] scramble, int rate);
    carrier_stream stream;
    cfg_write_reg(reg_carrier(c, CARRIER_SCRAMBLE), 32'(scramble));
    cfg_write_reg(reg_carrier(c, CARRIER_RATE), rate);
    cfg_write_reg(reg_carrier(c, CARRIER_ENABLE), 1);
    stream = new(scramble);
    streams[c] = stream;
    poll_reg(REG_ACTIVE, 32'(1) << c, 32'(1) << c, 200, $sformatf("carrier %0d active", c));
  endtask

  task automatic program_lane(int c, int ratio, real scale, logic [31:0] freq);
    cfg_write_reg(reg_lane(c, LANE_RATIO), ratio);
    cfg_write_reg(reg_lane(c, LANE_GAIN), int'($floor(real'(unity_gain(ratio)) * scale + 0.5)));
    cfg_write_reg(reg_lane(c, LANE_SHIFT), unity_shift(ratio));
    cfg_write_reg(reg_lane(c, LANE_FREQ), freq);
  endtask

  // Arms a lane at START = COUNT + LEAD and registers its play with the model
  task automatic start_lane(int c, int ratio, real scale, logic [31:0] freq, output longint start);
    longint count;
    lane_play play;
    read_count(count);
    start = count + LEAD;
    cfg_write_reg(reg_lane(c, LANE_START), 32'(start));
    cfg_write_reg(reg_lane(c, LANE_CTRL), 1);
    if (dac_count + 20 >= start) fail("lane armed too late for its START");
    play = new(c, streams[c], start, ratio, int'($floor(real'(unity_gain(ratio)) * scale + 0.5)),
               unity_shift(ratio), freq, PLAY_STRICT);
    epoch_now.plays.push_back(play);
    plays_now[c] = play;
  endtask

  function automatic void stop_play(int c, longint low, longint high);
    if (plays_now[c] != null) begin
      plays_now[c].stop_low = low;
      plays_now[c].stop_high = high;
      epoch_now.skip(low, high);
    end
    plays_now[c] = null;
  endfunction

  // Nonzero composite cycles over a window of counts
  task automatic count_active(longint low, longint high, output int active);
    active = 0;
    wait_count(low);
    while (dac_count < high) begin
      @(posedge clk_dac);
      if (dac_i !== 16'd0 || dac_q !== 16'd0) active++;
    end
  endtask

  task automatic check_epoch();
    string summary;
    int mismatches;
    mismatches = epoch_now.check(summary);
    $display("CHECK %s %s", case_name, summary);
    if (mismatches > 0) miss($sformatf("%0d composite cycles differ from the model, none due", mismatches));
  endtask

  // Both datapaths and the core registers from reset, lanes disarmed
  task automatic restart();
    quiet_point();
    rst_core_n = 1'b0;
    rst_dac_n = 1'b0;
    for (int c = 0; c < 8; c++) begin
      supply[c] = 1'b0;
      hold[c] = 1'b0;
      ack_gate[c] = 1'b0;
      ready_gate[c] = -1;
      first[c] = 1'b0;
      plays_now[c] = null;
    end
    wait_core(3);
    for (int c = 0; c < 8; c++) feed_q[c].delete();
    wait_core(20);
    quiet_point();
    rst_core_n = 1'b1;
    rst_dac_n = 1'b1;
    wait (dac_count >= 0);
    wait_core(4);
    cfg_write_reg(REG_OUTPUT, 1);
    epoch_now.set_shift(0, 1);
  endtask

  function automatic logic [17:0] scramble_for(int c);
    return c == 0 ? 18'h00001 : 18'((32'h2f1d3 * (c + 3)) ^ 32'h1a5a5);
  endfunction

  function automatic logic [31:0] freq_for(int c);
    logic [31:0] freq;
    freq = 32'h0347_ae14 * (c + 1) + 32'h0001_2345 * c;
    return c % 2 == 1 ? -freq : freq;
  endfunction

  function automatic frame_word_t junk_word(int c);
    frame_word_t word;
    word.tag = 4'(c);
    word.start = 1'b0;
    word.pause = 8'd0;
    word.pls = 8'(rng.next());
    word.data = rng.next();
    return word;
  endfunction

  task automatic drain(int c);
    while (feed_q[c].size() > 0 || (offered && offer_carrier == c)) @(posedge clk_core);
    wait_core(8);
  endtask

  task automatic expect_drops(logic [31:0] start_value, int due, string what);
    logic [31:0] value;
    cfg_read_reg(REG_DROP_COUNT, value);
    if (value - start_value != 32'(due)) miss($sformatf("DROP_COUNT rose by %0d %s, %0d due", value - start_value, what, due));
  endtask

  // FRAMES of a carrier reaching a value, within a number of reads
  task automatic expect_frames(int c, logic [31:0] wanted, int tries, string what);
    logic [31:0] value;
    for (int n = 0; n < tries; n++) begin
      cfg_read_reg(reg_carrier(c, CARRIER_FRAMES), value);
      if (value == wanted) return;
      if (value > wanted) break;
    end
    miss($sformatf("FRAMES of carrier %0d reads %0d %s, %0d due", c, value, what, wanted));
  endtask

  task automatic play_carriers(int list [], output longint start);
    foreach (list[n]) begin
      enable_carrier(list[n], scramble_for(list[n]), 4);
      supply[list[n]] = 1'b1;
      program_lane(list[n], 4, 0.6, freq_for(list[n]));
    end
    foreach (list[n]) start_lane(list[n], 4, 0.6, freq_for(list[n]), start);
  endtask

  // Cases

  // (a) carrier 1 enabled beside three playing carriers: a word without
  // frm_start in the first core cycle after cfg_ack, the descriptor a few
  // cycles later
  task automatic run_after_ack();
    int three [];
    int pauses [6];
    longint start;
    int active;
    logic [31:0] drops_before;
    logic [31:0] frames_before;
    carrier_stream stream;
    case_name = "a";
    restart();
    three = '{0, 2, 3};
    pauses = '{1, 2, 3, 1, 2, 6};
    play_carriers(three, start);
    cfg_write_reg(reg_carrier(1, CARRIER_SCRAMBLE), 32'(scramble_for(1)));
    cfg_write_reg(reg_carrier(1, CARRIER_RATE), 4);
    count_active(start + LATENCY, start + LATENCY + 600, active);
    if (active < 300) miss($sformatf("%0d of 600 composite cycles nonzero with three lanes playing, most due", active));

    foreach (pauses[round]) begin
      cfg_read_reg(REG_DROP_COUNT, drops_before);
      cfg_read_reg(reg_carrier(1, CARRIER_FRAMES), frames_before);
      stream = new(scramble_for(1));
      streams[1] = stream;
      hold[1] = 1'b1;
      first[1] = 1'b1;
      feed_q[1].push_back(junk_word(1));
      queue_frame(1, 0, 1'b0, 2);
      feed_q[1][1].pause = 8'(pauses[round]);
      ack_gate[1] = 1'b1;
      cfg_write_reg(reg_carrier(1, CARRIER_ENABLE), 1);
      drain(1);
      expect_drops(drops_before, 1, $sformatf("for a word without frm_start and a frame %0d cycles behind it after cfg_ack",
                                              pauses[round]));
      expect_frames(1, frames_before + 1, 100, $sformatf("after a descriptor %0d cycles behind the first word",
                                                         pauses[round]));

      // Stopped again before the next round
      first[1] = 1'b0;
      cfg_write_reg(reg_carrier(1, CARRIER_ENABLE), 0);
      poll_reg(REG_ACTIVE, 2, 0, 200, "carrier 1 stopped");
      #((3.0 + 0.37 * round) * 1us);
    end
    check_epoch();
  endtask

  // (b) carrier 1 disabled and enabled at once while its lane plays; the
  // frame follows the second acknowledge
  task automatic run_quick();
    int others [];
    longint start;
    longint low;
    logic [31:0] drops_before;
    logic [31:0] frames_before;
    logic [31:0] dummies;
    carrier_stream stream;
    case_name = "b";
    restart();
    others = '{0, 2};
    play_carriers(others, start);

    // Carrier 1 runs out after two frames and plays dummy frames
    enable_carrier(1, scramble_for(1), 4);
    queue_frame(1, 0, 1'b0, 2);
    queue_frame(1, 1, 1'b0, 1);
    program_lane(1, 4, 0.6, freq_for(1));
    start_lane(1, 4, 0.6, freq_for(1), start);
    dummies = 0;

    // A round that misses leaves carrier 1 waiting for a descriptor, so the case ends there
    for (int round = 0; round < 4; round++) begin
      int missed;
      missed = misses;
      poll_reg(reg_carrier(1, CARRIER_DUMMIES), 32'hffffffff, dummies + 1, 400, "a dummy frame on carrier 1");
      wait_count(dac_count + 137 * round);
      cfg_read_reg(REG_DROP_COUNT, drops_before);
      cfg_read_reg(reg_carrier(1, CARRIER_FRAMES), frames_before);
      low = dac_count;
      cfg_write_reg(reg_carrier(1, CARRIER_ENABLE), 0);
      stream = new(scramble_for(1));
      streams[1] = stream;
      hold[1] = 1'b1;
      first[1] = 1'b1;
      queue_frame(1, 0, 1'b0, 2);
      ack_gate[1] = 1'b1;
      cfg_write_reg(reg_carrier(1, CARRIER_ENABLE), 1);
      stop_play(1, low, cfg_ack_count + 48);
      drain(1);
      expect_drops(drops_before, 0, $sformatf("in round %0d for a frame right after the enable that followed a disable", round));
      expect_frames(1, frames_before + 1, 100, $sformatf("in round %0d after a frame right after the quick disable and enable", round));
      if (misses > missed) return;
      cfg_read_reg(reg_carrier(1, CARRIER_DUMMIES), dummies);
      start_lane(1, 4, 0.6, freq_for(1), start);
    end
    wait_count(start + LATENCY + 3000);
    check_epoch();
  endtask

  // (c) rst_dac_n alone with one enabled carrier idle: a descriptor in the
  // first cycles of frm_ready
  task automatic run_dac_reset(int delay, real width_ns);
    longint start;
    longint frame_end;
    int active;
    logic [31:0] drops_before;
    logic [31:0] frames_before;
    carrier_stream stream;
    case_name = $sformatf("c%0d", delay);
    restart();
    enable_carrier(0, scramble_for(0), 4);
    cfg_read_reg(REG_DROP_COUNT, drops_before);
    cfg_read_reg(reg_carrier(0, CARRIER_FRAMES), frames_before);
    stream = new(scramble_for(0));
    streams[0] = stream;
    hold[0] = 1'b1;
    first[0] = 1'b1;
    queue_frame(0, 0, 1'b0, 2);

    quiet_point();
    rst_dac_n = 1'b0;
    wait_core(2);
    ready_gate[0] = delay;
    #(width_ns * 1ns);
    quiet_point();
    rst_dac_n = 1'b1;
    drain(0);
    if (desc_ready_cycle[0] != delay + 1) begin
      fail($sformatf("descriptor sent in cycle %0d of frm_ready, the case asks for %0d", desc_ready_cycle[0], delay + 1));
    end
    $display("BENCH %s: rst_dac_n low %.0f ns, descriptor in cycle %0d of frm_ready", case_name, width_ns,
             desc_ready_cycle[0]);
    expect_drops(drops_before, 0, $sformatf("for a frame from cycle %0d of frm_ready after rst_dac_n", delay + 1));

    // The DAC registers are back at their reset values
    cfg_write_reg(REG_OUTPUT, 1);
    epoch_now.set_shift(0, 1);
    program_lane(0, 4, 0.6, freq_for(0));
    start_lane(0, 4, 0.6, freq_for(0), start);
    frame_end = start + LATENCY + 4 * 2 * (HEADER_SYMBOLS + 2 * SLOT_SYMBOLS);
    count_active(start + LATENCY, frame_end, active);
    if (active < int'((frame_end - start - LATENCY) / 2)) begin
      miss($sformatf("%0d of %0d composite cycles nonzero where the frame sent at frm_ready is due, most due",
                     active, frame_end - start - LATENCY));
    end
    expect_frames(0, frames_before + 1, 1, "once the frame sent at frm_ready is due");
    check_epoch();
  endtask

  // Watchdog

  initial begin
    real limit_us;
    limit_us = 3000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    // verilator lint_off ZERODLY
    #(limit_us * 1us);
    // verilator lint_on ZERODLY
    fail("watchdog");
  end

  // Main

  initial begin
    logic [31:0] id;
    rng = new(32'h5701_e4ac);
    tbl = new();
    layout = new();
    fill_apsk(layout, 1.0);
    for (int c = 0; c < 8; c++) ready_gate[c] = -1;
    #(100.0 * 1ns);
    quiet_point();
    rst_cfg_n = 1'b1;
    rst_core_n = 1'b1;
    rst_dac_n = 1'b1;
    wait (dac_count >= 0);
    wait_core(4);
    cfg_read_reg(REG_ID, id);
    lanes = int'(id[3:0]);
    if (id[31:16] !== 16'h574D || lanes < 4 || lanes > 8) fail($sformatf("ID reads 0x%08h, four lanes or more due", id));
    for (int a = 0; a < 12; a++) begin
      cfg_write_reg(12'(REG_TABLE + a), layout.entry[a]);
      tbl.entry[a] = layout.entry[a];
    end

    run_after_ack();
    run_quick();
    run_dac_reset(0, 150.0);
    run_dac_reset(1, 270.0);
    run_dac_reset(2, 390.0);

    if (misses > 0) begin
      $display("TEST FAIL enable_ack: %0d checks missed, in %s", misses, missed_cases);
    end else begin
      $display("TEST PASS enable_ack: descriptors taken right after the enable's cfg_ack and at the first frm_ready after rst_dac_n");
    end
    $finish;
  end

endmodule
