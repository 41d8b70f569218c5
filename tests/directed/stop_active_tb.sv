// A disabled carrier reads active until its flush has stopped the lane
module stop_active_tb;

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

  localparam int CARRIER = 2;
  localparam int RATIO = 6;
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
  logic [17:0] scramble_of [8];

  epoch_record epoch_now;
  longint dac_count = -1;
  int dac_high_edges = 0;

  frame_word_t feed_q [8][$];
  bit supply [8];
  bit hold [8];
  bit ack_gate [8];
  bit offered = 1'b0;
  int offer_carrier = 0;
  frame_word_t offer_word;
  int round_robin = 0;

  longint cfg_req_count = -1;
  longint cfg_ack_count = -1;
  int ack_rises = 0;
  logic ack_prev = 1'b0;

  // Composite watch: zero due from a count on
  bit zero_watch = 1'b0;
  longint zero_from = 0;
  bit zero_reported = 1'b0;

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
    if (zero_watch && dac_count >= zero_from && !zero_reported && (dac_i !== 16'd0 || dac_q !== 16'd0)) begin
      zero_reported = 1'b1;
      miss($sformatf("composite (%0d, %0d) at count %0d, zero due from count %0d on",
                     $signed(dac_i), $signed(dac_q), dac_count, zero_from));
    end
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
  // core cycle after cfg_ack is first seen high.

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
      if (ack_gate[c] && cfg_ack === 1'b1) begin
        ack_gate[c] = 1'b0;
        hold[c] = 1'b0;
      end
      if (supply[c] && feed_q[c].size() < SUPPLY_WORDS) queue_frame(c, 0, 1'b0, 1 + rng.below(3));
    end

    for (int step = 1; step <= 8; step++) begin
      int c;
      c = (round_robin + step) % 8;
      if (c < lanes && !hold[c] && feed_q[c].size() > 0 && space_seen[c]) begin
        offer_word = feed_q[c].pop_front();
        offered = 1'b1;
        offer_carrier = c;
        round_robin = c;
        break;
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
    scramble_of[c] = scramble;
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

  // Zero composite due from a count on: the cycles captured since then first,
  // then every new one
  function automatic void watch_zero(longint from);
    zero_from = from;
    zero_reported = 1'b0;
    for (longint count = from; count < longint'(epoch_now.seen_i.size()) && !zero_reported; count++) begin
      if (epoch_now.seen_i[count] != 0 || epoch_now.seen_q[count] != 0) begin
        zero_reported = 1'b1;
        miss($sformatf("composite (%0d, %0d) at count %0d, zero due from count %0d on",
                       epoch_now.seen_i[count], epoch_now.seen_q[count], count, from));
      end
    end
    zero_watch = 1'b1;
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
      plays_now[c] = null;
    end
    wait_core(3);
    for (int c = 0; c < 8; c++) feed_q[c].delete();
    zero_watch = 1'b0;
    wait_core(20);
    quiet_point();
    rst_core_n = 1'b1;
    rst_dac_n = 1'b1;
    wait (dac_count >= 0);
    wait_core(4);
    cfg_write_reg(REG_OUTPUT, 1);
    epoch_now.set_shift(0, 1);
  endtask

  // Carrier playing short QPSK frames on its lane
  task automatic start_play(output longint start);
    int active;
    enable_carrier(CARRIER, 18'h0_3a5c, RATIO);
    supply[CARRIER] = 1'b1;
    program_lane(CARRIER, RATIO, 0.9, 32'h0521_7c3b);
    start_lane(CARRIER, RATIO, 0.9, 32'h0521_7c3b, start);
    count_active(start + LATENCY, start + LATENCY + 600, active);
    if (active < 300) miss($sformatf("%0d of 600 composite cycles nonzero after the lane started, most due", active));
  endtask

  // CARRIER = 0, then ACTIVE polled until the carrier shows stopped; returns
  // the count at that read's acknowledge. The write is timed from the port:
  // with the region kept full, frm_space rising after a long low stretch is
  // the mapper's first word of a new slice, so the stop has to wait for
  // that whole slice and the lane plays on for longest.
  task automatic disable_and_poll(output longint low, output longint stopped_at, output int reads);
    logic [31:0] value;
    int low_run;
    int guard;
    low_run = 0;
    guard = 0;
    forever begin
      @(posedge clk_core);
      guard++;
      if (guard > 200000) fail("frm_space of the carrier never shows a slice's first read");
      if (frm_space[CARRIER] === 1'b0) low_run++;
      else if (low_run >= 200) break;
      else low_run = 0;
    end
    supply[CARRIER] = 1'b0;
    hold[CARRIER] = 1'b1;
    feed_q[CARRIER].delete();
    low = dac_count;
    cfg_write_reg(reg_carrier(CARRIER, CARRIER_ENABLE), 0);
    reads = 0;
    do begin
      cfg_read_reg(REG_ACTIVE, value);
      reads++;
      if (reads > 400) fail("ACTIVE never shows the carrier stopped");
    end while (value[CARRIER]);
    stopped_at = cfg_ack_count;
    hold[CARRIER] = 1'b0;
  endtask

  // Cases

  // LANE in the first transfer after ACTIVE = 0, and the composite from then on
  task automatic run_stop();
    longint start;
    longint low;
    longint stopped_at;
    int reads;
    logic [31:0] value;
    case_name = "stop";
    restart();
    start_play(start);
    wait_count(start + LATENCY + 3000);
    disable_and_poll(low, stopped_at, reads);
    cfg_read_reg(reg_lane(CARRIER, LANE_CTRL), value);
    watch_zero(stopped_at);
    $display("BENCH %s: ACTIVE showed carrier %0d stopped after %0d reads, counts %0d to %0d", case_name,
             CARRIER, reads, low, stopped_at);
    if (value[1:0] != 2'b00) begin
      miss($sformatf("LANE reads 0x%0h in the first transfer after ACTIVE showed the carrier stopped, 0 due",
                     value[1:0]));
    end
    stop_play(CARRIER, low, stopped_at);
    wait_count(dac_count + 600);
    zero_watch = 1'b0;
    check_epoch();
  endtask

  // (a) an arm written once ACTIVE = 0 stays armed
  task automatic run_arm();
    longint start;
    longint low;
    longint stopped_at;
    longint count;
    longint rearm;
    int reads;
    logic [31:0] value;
    case_name = "arm";
    restart();
    start_play(start);
    wait_count(start + LATENCY + 3000);

    // START ahead, so that the arm is the first write after ACTIVE = 0
    read_count(count);
    rearm = count + 2500;
    cfg_write_reg(reg_lane(CARRIER, LANE_START), 32'(rearm));
    disable_and_poll(low, stopped_at, reads);
    cfg_write_reg(reg_lane(CARRIER, LANE_CTRL), 1);
    watch_zero(stopped_at);
    stop_play(CARRIER, low, stopped_at);
    if (dac_count + 100 >= rearm) fail("lane armed too late for its START");

    // Armed and waiting until START, then running on an empty ring
    while (dac_count + 60 < rearm) begin
      cfg_read_reg(reg_lane(CARRIER, LANE_CTRL), value);
      if (value[1:0] != 2'b01) begin
        miss($sformatf("LANE reads 0x%0h %0d DAC cycles after the arm that followed ACTIVE = 0, 0x1 due until START %0d",
                       value[1:0], cfg_ack_count - stopped_at, rearm));
        break;
      end
      wait_count(dac_count + 100);
    end
    wait_count(rearm + 100);
    cfg_read_reg(reg_lane(CARRIER, LANE_CTRL), value);
    if (value[1:0] != 2'b11) miss($sformatf("LANE reads 0x%0h after START, 0x3 due", value[1:0]));
    wait_count(dac_count + 400);
    zero_watch = 1'b0;
    check_epoch();
  endtask

  // (b) enable again once ACTIVE = 0, the next frame right after the acknowledge
  task automatic run_enable();
    longint start;
    longint low;
    longint stopped_at;
    longint frame_end;
    int reads;
    int active;
    int frame_words;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    logic [31:0] frames_before;
    logic [31:0] frames_after;
    carrier_stream stream;
    case_name = "enable";
    restart();
    start_play(start);
    wait_count(start + LATENCY + 3000);
    disable_and_poll(low, stopped_at, reads);
    stop_play(CARRIER, low, stopped_at);
    cfg_read_reg(REG_DROP_COUNT, drops_before);
    cfg_read_reg(reg_carrier(CARRIER, CARRIER_FRAMES), frames_before);

    // The frame waits in the feeder for the enable's acknowledge
    stream = new(scramble_of[CARRIER]);
    streams[CARRIER] = stream;
    hold[CARRIER] = 1'b1;
    queue_frame(CARRIER, 0, 1'b0, 3);
    frame_words = feed_q[CARRIER].size();
    ack_gate[CARRIER] = 1'b1;
    cfg_write_reg(reg_carrier(CARRIER, CARRIER_ENABLE), 1);
    while (feed_q[CARRIER].size() > 0 || offered) @(posedge clk_core);
    wait_core(8);

    cfg_read_reg(REG_DROP_COUNT, drops_after);
    if (drops_after != drops_before) begin
      miss($sformatf("DROP_COUNT rose by %0d over the re-enable and the %0d-word frame, 0 due",
                     drops_after - drops_before, frame_words));
    end

    // Lane set up again; the frame is due from START + 40
    start_lane(CARRIER, RATIO, 0.9, 32'h0521_7c3b, start);
    frame_end = start + LATENCY + longint'(RATIO) * 2 * (HEADER_SYMBOLS + 3 * SLOT_SYMBOLS);
    count_active(start + LATENCY, frame_end, active);
    cfg_read_reg(reg_carrier(CARRIER, CARRIER_FRAMES), frames_after);
    if (frames_after - frames_before != 1) begin
      miss($sformatf("FRAMES rose by %0d from the stop to the frame's play, 1 due", frames_after - frames_before));
    end
    if (active < int'((frame_end - start - LATENCY) / 2)) begin
      miss($sformatf("%0d of %0d composite cycles nonzero where the frame sent after the re-enable is due, most due",
                     active, frame_end - start - LATENCY));
    end
    wait_count(dac_count + 400);
    check_epoch();
  endtask

  // Watchdog

  initial begin
    real limit_us;
    limit_us = 1500.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    // verilator lint_off ZERODLY
    #(limit_us * 1us);
    // verilator lint_on ZERODLY
    fail("watchdog");
  end

  // Main

  initial begin
    logic [31:0] id;
    rng = new(32'h5701_ac71);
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
    for (int a = 0; a < 12; a++) begin
      cfg_write_reg(12'(REG_TABLE + a), layout.entry[a]);
      tbl.entry[a] = layout.entry[a];
    end

    run_stop();
    run_arm();
    run_enable();

    if (misses > 0) begin
      $display("TEST FAIL stop_active: %0d checks missed, in %s", misses, missed_cases);
    end else begin
      $display("TEST PASS stop_active: LANE stopped and composite zero once ACTIVE = 0, arm kept, frame after the re-enable played");
    end
    $finish;
  end

endmodule
