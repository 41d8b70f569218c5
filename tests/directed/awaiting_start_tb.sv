// Payload words are dropped until a re-enabled or reset carrier has its descriptor
module awaiting_start_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import wittenoom_model_pkg::*;
  import bench_pkg::*;

  typedef struct packed {
    logic [3:0] tag;
    logic start;
    logic drop;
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
  bit first [8];
  bit junk [8];
  int starts_sent [8];
  int ready_of_first [8];
  int plan_mod [8][$];
  int plan_slots [8][$];
  bit plan_pilots [8][$];
  int plan_pos [8];
  int ready_gate [8];
  int ready_run = 0;
  int drops_due = 0;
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
  // was 1 in the cycle before. A carrier under ready_gate = n is released
  // once frm_ready has been seen high n times in a row, so that n = 0 offers
  // its word through the reset and it transfers at the first frm_ready.
  // Carriers marked first go ahead of the round robin, and the pause of
  // their next word keeps it back that many cycles. A first carrier with
  // junk set and nothing queued gets a payload word without frm_start in
  // every cycle. Supplied carriers follow their plan of frames.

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
    word.drop = 1'b0;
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

  function automatic frame_word_t junk_word(int c);
    frame_word_t word;
    word.tag = 4'(c);
    word.start = 1'b0;
    word.drop = 1'b1;
    word.pause = 8'd0;
    word.pls = 8'(rng.next());
    word.data = rng.next();
    return word;
  endfunction

  function automatic void set_plan(int c, int mods [], int slots [], bit pilots []);
    plan_mod[c].delete();
    plan_slots[c].delete();
    plan_pilots[c].delete();
    foreach (mods[n]) begin
      plan_mod[c].push_back(mods[n]);
      plan_slots[c].push_back(slots[n]);
      plan_pilots[c].push_back(pilots[n]);
    end
    plan_pos[c] = 0;
  endfunction

  always @(posedge clk_core) begin
    bit accepted;
    logic [7:0] space_seen;
    accepted = frm_valid === 1'b1 && frm_ready === 1'b1;
    space_seen = frm_space;
    ready_run = frm_ready === 1'b1 ? ready_run + 1 : 0;

    if (offered) begin
      if (accepted) begin
        if (offer_word.drop) drops_due++;
        if (offer_word.start) starts_sent[offer_carrier]++;
        if (offer_word.drop && ready_of_first[offer_carrier] < 0) ready_of_first[offer_carrier] = ready_run;
      end else begin
        feed_q[offer_carrier].push_front(offer_word);
      end
      offered = 1'b0;
    end

    for (int c = 0; c < 8; c++) begin
      if (ready_gate[c] >= 0 && ready_run >= ready_gate[c]) begin
        ready_gate[c] = -1;
        hold[c] = 1'b0;
      end
      if (supply[c] && feed_q[c].size() < SUPPLY_WORDS && plan_mod[c].size() > 0) begin
        int position;
        position = plan_pos[c] % plan_mod[c].size();
        queue_frame(c, plan_mod[c][position], plan_pilots[c][position], plan_slots[c][position]);
        plan_pos[c]++;
      end
    end

    for (int c = 0; c < lanes && !offered; c++) begin
      if (first[c] && !hold[c] && junk[c] && feed_q[c].size() == 0 && space_seen[c]) begin
        offer_word = junk_word(c);
        offered = 1'b1;
        offer_carrier = c;
      end else if (first[c] && !hold[c] && feed_q[c].size() > 0 && space_seen[c]) begin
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

  task automatic check_epoch(epoch_record epoch);
    string summary;
    int mismatches;
    mismatches = epoch.check(summary);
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
      ready_gate[c] = -1;
      first[c] = 1'b0;
      junk[c] = 1'b0;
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


  // Frames queued since the case began, as the lane will play them
  function automatic int stream_samples(int c, int frames);
    int samples;
    samples = 0;
    for (int n = 0; n < frames; n++) samples += 2 * streams[c].frame_symbols_q[n].size();
    return samples;
  endfunction

  // Payload words at the head of the queue, up to the next descriptor
  function automatic int rest_of_frame(int c);
    int words;
    words = 0;
    while (words < feed_q[c].size() && !feed_q[c][words].start) words++;
    return words;
  endfunction

  // Cases

  // (a) carrier re-enabled under a payload word in every cycle, then its frames
  task automatic run_reenable();
    localparam int C = 2;
    longint start;
    longint due;
    int drops_at;
    int junk_words;
    int last_start;
    int last_end;
    logic [31:0] drops_before;
    logic [31:0] frames_before;
    logic [31:0] dummies_before;
    logic [31:0] value;
    carrier_stream stream;
    case_name = "a";
    restart();

    // One frame, so that the carrier has had a descriptor, then stopped
    enable_carrier(C, scramble_for(C), 4);
    first[C] = 1'b1;
    queue_frame(C, 0, 1'b0, 1);
    drain(C);
    expect_frames(C, 1, 50, "after the first enable's frame");
    cfg_write_reg(reg_carrier(C, CARRIER_ENABLE), 0);
    poll_reg(REG_ACTIVE, 32'(1) << C, 0, 200, "carrier stopped");
    #(5.0 * 1us);

    cfg_read_reg(REG_DROP_COUNT, drops_before);
    cfg_read_reg(reg_carrier(C, CARRIER_FRAMES), frames_before);
    cfg_read_reg(reg_carrier(C, CARRIER_DUMMIES), dummies_before);
    drops_at = drops_due;

    // Words before, during and after the enable
    junk[C] = 1'b1;
    wait_core(100);
    cfg_write_reg(reg_carrier(C, CARRIER_ENABLE), 1);
    wait_core(60);
    stream = new(scramble_for(C));
    streams[C] = stream;
    queue_frame(C, 0, 1'b0, 3);
    queue_frame(C, 1, 1'b1, 2);
    queue_frame(C, 0, 1'b0, 3);
    junk[C] = 1'b0;
    drain(C);
    junk_words = drops_due - drops_at;
    $display("BENCH %s: %0d words without frm_start offered around the enable", case_name, junk_words);
    expect_drops(drops_before, junk_words, "for the words ahead of the first descriptor after the enable");

    // The sent frames from START + 40, their last one in play
    program_lane(C, 4, 0.7, freq_for(C));
    start_lane(C, 4, 0.7, freq_for(C), start);
    last_start = stream_samples(C, 2);
    last_end = stream_samples(C, 3);
    wait_count(start + LATENCY + 4 * (last_start + (last_end - last_start) / 4));
    cfg_read_reg(reg_carrier(C, CARRIER_DUMMIES), value);
    if (value != dummies_before) miss($sformatf("DUMMIES rose by %0d while the sent frames play, 0 due", value - dummies_before));
    cfg_read_reg(reg_carrier(C, CARRIER_FRAMES), value);
    if (value - frames_before != 3) miss($sformatf("FRAMES rose by %0d by the third frame's play, 3 due", value - frames_before));

    // Dummy frames after the last one, due and modelled
    due = start + LATENCY + 4 * (last_end + 800);
    wait_count(due);
    cfg_read_reg(reg_carrier(C, CARRIER_FRAMES), value);
    if (value - frames_before != 3) miss($sformatf("FRAMES rose by %0d for three descriptors, 3 due", value - frames_before));
    check_epoch(epoch_now);
  endtask

  // (b) rst_dac_n in the middle of a frame, the rest of it offered from the
  // first frm_ready, then the next frames
  task automatic run_dac_reset(real width_ns);
    int carrier;
    longint start;
    int rest;
    int drops_at;
    int starts_at;
    logic [31:0] drops_before;
    logic [31:0] frames_before;
    logic [31:0] dummies_before;
    logic [31:0] value;
    carrier_stream stream;
    epoch_record before_reset;
    frame_word_t kept [$];
    case_name = "b";
    carrier = lanes > 3 ? 3 : 1;
    restart();
    set_plan(carrier, '{0, 2, 0, 2}, '{20, 40, 6, 12}, '{1'b0, 1'b1, 1'b1, 1'b0});
    enable_carrier(carrier, scramble_for(carrier), 8);
    supply[carrier] = 1'b1;
    first[carrier] = 1'b1;
    program_lane(carrier, 8, 0.7, freq_for(carrier));
    start_lane(carrier, 8, 0.7, freq_for(carrier), start);
    wait_count(start + LATENCY + 3000);

    // The encoder is in the 16APSK frame, held back by frm_space
    begin
      int guard;
      guard = 0;
      while (rest_of_frame(carrier) < 60 || feed_q[carrier][0].start) begin
        @(posedge clk_core);
        guard++;
        if (guard > 200000) fail("the encoder is never in the middle of a frame");
      end
    end
    cfg_read_reg(reg_carrier(carrier, CARRIER_FRAMES), frames_before);
    cfg_read_reg(reg_carrier(carrier, CARRIER_DUMMIES), dummies_before);
    cfg_read_reg(REG_DROP_COUNT, drops_before);
    hold[carrier] = 1'b1;
    wait_core(4);

    // The rest is dropped by the rules; the frames after it go to a fresh stream
    rest = rest_of_frame(carrier);
    for (int n = 0; n < rest; n++) begin
      frame_word_t word;
      word = feed_q[carrier][n];
      word.drop = 1'b1;
      kept.push_back(word);
    end
    feed_q[carrier] = kept;
    stream = new(scramble_for(carrier));
    streams[carrier] = stream;
    drops_at = drops_due;
    starts_at = starts_sent[carrier];
    ready_of_first[carrier] = -1;
    plays_now[carrier] = null;
    before_reset = epoch_now;

    quiet_point();
    rst_dac_n = 1'b0;
    wait_core(2);
    ready_gate[carrier] = 0;
    #(width_ns * 1ns);
    quiet_point();
    rst_dac_n = 1'b1;
    while (starts_sent[carrier] == starts_at) @(posedge clk_core);
    wait_core(8);
    $display("BENCH %s: rst_dac_n low %.0f ns with %0d words of the frame left, offered from cycle %0d of frm_ready",
             case_name, width_ns, rest, ready_of_first[carrier]);
    if (ready_of_first[carrier] != 1) fail($sformatf("rest offered from cycle %0d of frm_ready, 1 due", ready_of_first[carrier]));
    expect_drops(drops_before, drops_due - drops_at, "for the rest of the frame cut by rst_dac_n");
    if (drops_due - drops_at != rest) fail($sformatf("%0d words of the rest sent, %0d held", drops_due - drops_at, rest));

    // DAC registers from their reset values, lane set up again
    cfg_write_reg(REG_OUTPUT, 1);
    epoch_now.set_shift(0, 1);
    program_lane(carrier, 8, 0.7, freq_for(carrier));
    start_lane(carrier, 8, 0.7, freq_for(carrier), start);
    wait_count(start + LATENCY + 8 * stream_samples(carrier, 2));
    cfg_read_reg(reg_carrier(carrier, CARRIER_DUMMIES), value);
    if (value != dummies_before) miss($sformatf("DUMMIES rose by %0d over the reset with frames supplied, 0 due",
                                                value - dummies_before));
    cfg_read_reg(reg_carrier(carrier, CARRIER_FRAMES), value);
    if (value - frames_before < 2 || value - frames_before > starts_sent[carrier] - starts_at) begin
      miss($sformatf("FRAMES rose by %0d over the reset, two frames played and %0d descriptors sent after it",
                     value - frames_before, starts_sent[carrier] - starts_at));
    end
    check_epoch(before_reset);
    check_epoch(epoch_now);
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
    rng = new(32'h5701_a3a1);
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
    if (id[31:16] !== 16'h574D || lanes < 3 || lanes > 8) fail($sformatf("ID reads 0x%08h", id));
    for (int a = 0; a < 28; a++) begin
      cfg_write_reg(12'(REG_TABLE + a), layout.entry[a]);
      tbl.entry[a] = layout.entry[a];
    end

    run_reenable();
    run_dac_reset(350.0);

    if (misses > 0) begin
      $display("TEST FAIL awaiting_start: %0d checks missed, in %s", misses, missed_cases);
    end else begin
      $display("TEST PASS awaiting_start: every word ahead of a descriptor dropped and counted, the sent frames played");
    end
    $finish;
  end

endmodule
