// Eight carriers at one interpolation ratio from one START, checked against the model
module eight_carriers_tb;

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

  localparam int CARRIERS = 8;
  localparam longint LEAD = 1600;
  localparam int SUPPLY_WORDS = 48;
  localparam int OVERFLOW_WORDS = 16;

  // Clocks

  real core_period = 10.0;
  real dac_period = 9.765625;
  real cfg_period = 40.0;
  int ratio = 9;
  string test_name = "full_load";
  logic clk_core = 1'b0;
  logic clk_dac = 1'b0;
  logic clk_cfg = 1'b0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    void'($value$plusargs("ratio=%d", ratio));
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

  prng rng;
  symbol_table tbl;
  symbol_table layout;
  carrier_stream streams [CARRIERS];
  lane_play plays_now [CARRIERS];
  epoch_record epoch;
  logic [17:0] scramble [CARRIERS];
  logic [31:0] freq [CARRIERS];
  int gain [CARRIERS];
  int shift;
  bit capture_on = 1'b1;
  longint dac_count = -1;
  int dac_high_edges = 0;

  frame_word_t feed_q [CARRIERS][$];
  frame_word_t inject_q [$];
  bit supply [CARRIERS];
  bit hold [CARRIERS];
  bit space_low [CARRIERS];
  int plan_mod [CARRIERS][$];
  int plan_slots [CARRIERS][$];
  bit plan_pilots [CARRIERS][$];
  int plan_pos [CARRIERS];
  int frames_queued [CARRIERS];
  bit offered = 1'b0;
  bit offer_injected = 1'b0;
  int inject_sent = 0;
  int offer_carrier = 0;
  frame_word_t offer_word;
  int round_robin = 0;

  longint cfg_req_count = -1;
  longint cfg_ack_count = -1;
  realtime cfg_ack_time = 0;

  task automatic fail(string message);
    $display("BENCH FAIL %s (at %.1f ns)", message, $realtime / 1ns);
    $error("%s", message);
    $finish;
  endtask

  // Sample counter and composite capture, one epoch from the reset release

  always @(posedge clk_dac) begin
    if (dac_count >= 0 && capture_on) epoch.capture(dac_i, dac_q);
    if (rst_dac_n && rst_core_n) dac_high_edges++;
    else dac_high_edges = 0;
    if (dac_high_edges == 2) begin
      real zero;
      zero = $realtime / 1ns;
      epoch = new(0, zero, dac_period);
      dac_count = 0;
    end else if (dac_high_edges > 2) begin
      dac_count++;
    end
  end

  // Frame feeder. A word for carrier c is offered only where frm_space[c]
  // was 1 in the cycle before, except for injected words.

  function automatic void queue_frame(int c);
    int position;
    logic [31:0] desc_port;
    logic [31:0] desc_stored;
    logic [7:0] pls;
    word_queue_t payload;
    frame_word_t word;
    position = plan_pos[c] % plan_mod[c].size();
    plan_pos[c]++;
    pls = 8'(rng.next());
    desc_port = make_descriptor(plan_mod[c][position], plan_pilots[c][position], plan_slots[c][position],
                                8'(rng.next()));
    desc_stored = {desc_port[31:8], pls};
    for (int n = 0; n < payload_words(desc_stored); n++) payload.push_back(rng.next());
    streams[c].add_frame(desc_stored, payload, tbl);
    frames_queued[c]++;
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
    logic [7:0] space_seen;
    space_seen = frm_space;

    if (offered) begin
      if (frm_valid === 1'b1 && frm_ready === 1'b1) begin
        if (offer_injected) inject_sent++;
      end else if (offer_injected) begin
        inject_q.push_front(offer_word);
      end else begin
        feed_q[offer_carrier].push_front(offer_word);
      end
    end
    offered = 1'b0;
    offer_injected = 1'b0;

    for (int c = 0; c < CARRIERS; c++) begin
      if (space_seen[c] === 1'b0) space_low[c] = 1'b1;
      if (supply[c] && feed_q[c].size() < SUPPLY_WORDS) queue_frame(c);
    end
    if (inject_q.size() > 0) begin
      offer_word = inject_q.pop_front();
      offered = 1'b1;
      offer_injected = 1'b1;
    end else begin
      for (int step = 1; step <= CARRIERS; step++) begin
        int c;
        c = (round_robin + step) % CARRIERS;
        if (!hold[c] && feed_q[c].size() > 0 && space_seen[c]) begin
          offer_word = feed_q[c].pop_front();
          offered = 1'b1;
          offer_carrier = c;
          round_robin = c;
          break;
        end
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
    cfg_ack_time = $realtime;
    #(1.0 * 1ns);
    cfg_req = 1'b0;
    guard = 0;
    do begin
      @(posedge clk_cfg);
      guard++;
      if (guard > 4000) fail($sformatf("acknowledge from register 0x%03h stays high", address));
    end while (cfg_ack !== 1'b0);
  endtask

  task automatic cfg_write_reg(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, address, data, unused);
  endtask

  task automatic cfg_read_reg(logic [11:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic expect_reg(logic [11:0] address, logic [31:0] mask, logic [31:0] wanted, string what);
    logic [31:0] data;
    cfg_read_reg(address, data);
    if ((data & mask) !== (wanted & mask)) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, data, wanted, mask));
    end
  endtask

  task automatic wait_count(longint target);
    while (dac_count < target) @(posedge clk_dac);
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

  // UNDERFLOW, failing on any lane that has run dry
  task automatic check_underflow(string when);
    logic [31:0] flags;
    string names;
    cfg_read_reg(REG_UNDERFLOW, flags);
    if (flags[CARRIERS-1:0] == '0) return;
    names = "";
    for (int c = 0; c < CARRIERS; c++) begin
      if (flags[c]) names = {names, names == "" ? "" : ", ", $sformatf("%0d", c)};
    end
    fail($sformatf("underflow on lane %s %s, UNDERFLOW reads 0x%02h at count %0d",
                   names, when, flags[CARRIERS-1:0], cfg_ack_count));
  endtask

  task automatic poll_reg(logic [11:0] address, logic [31:0] mask, logic [31:0] wanted, int tries, string what);
    logic [31:0] data;
    for (int n = 0; n < tries; n++) begin
      cfg_read_reg(address, data);
      if ((data & mask) == (wanted & mask)) return;
    end
    fail($sformatf("timed out waiting for %s (0x%03h reads 0x%08h)", what, address, data));
  endtask

  task automatic inject_word(frame_word_t word);
    int sent;
    sent = inject_sent;
    inject_q.push_back(word);
    while (inject_sent == sent) @(posedge clk_core);
  endtask

  // Carriers and lanes

  function automatic logic [17:0] scramble_for(int c);
    return 18'((32'h2f1d3 * (c + 3)) ^ 32'h1a5a5);
  endfunction

  function automatic logic [31:0] freq_for(int c);
    logic [31:0] step;
    step = 32'h0523_9d47 * (c + 1) + 32'h0001_7a31 * c;
    return c % 2 == 1 ? -step : step;
  endfunction

  // From half to fifteen sixteenths of unity, reversed over the lanes at
  // the restart, so that each lane's multiplier sees two spreads of
  // partial-product rows
  function automatic int gain_for(int c, int round);
    real scale;
    scale = round == 0 ? 0.5 + real'(c) / 16.0 : 0.9375 - real'(c) / 16.0;
    return int'($floor(real'(unity_gain(ratio)) * scale + 0.5));
  endfunction

  function automatic void set_plan(int c, int mods [], int slots [], bit pilots []);
    foreach (mods[n]) begin
      plan_mod[c].push_back(mods[n]);
      plan_slots[c].push_back(slots[n]);
      plan_pilots[c].push_back(pilots[n]);
    end
  endfunction

  task automatic set_output_shift(int value);
    longint low;
    low = dac_count;
    cfg_write_reg(REG_OUTPUT, value);
    epoch.skip(low, cfg_ack_count + 48);
    epoch.set_shift(cfg_ack_count + 48, value);
  endtask

  task automatic program_lane(int c);
    cfg_write_reg(reg_lane(c, LANE_RATIO), ratio);
    cfg_write_reg(reg_lane(c, LANE_GAIN), gain[c]);
    cfg_write_reg(reg_lane(c, LANE_SHIFT), shift);
    cfg_write_reg(reg_lane(c, LANE_FREQ), freq[c]);
  endtask

  // One START for the lanes of a group
  task automatic start_lanes(int group [], output longint start);
    logic [31:0] value;
    longint count;
    cfg_read_reg(REG_COUNT, value);
    count = longint'(value);
    if (count < cfg_req_count || count > cfg_ack_count) begin
      fail($sformatf("COUNT reads %0d, the bench counted %0d to %0d", count, cfg_req_count, cfg_ack_count));
    end
    start = count + LEAD;
    foreach (group[n]) begin
      lane_play play;
      int c;
      c = group[n];
      cfg_write_reg(reg_lane(c, LANE_START), 32'(start));
      cfg_write_reg(reg_lane(c, LANE_CTRL), 1);
      play = new(c, streams[c], start, ratio, gain[c], shift, freq[c], PLAY_STRICT);
      epoch.plays.push_back(play);
      plays_now[c] = play;
    end
    if (dac_count + 20 >= start) fail("lanes armed too late for their START");
    $display("BENCH lanes start at count %0d, %.1f ns", start, epoch.ns_at(start));
  endtask

  // The lane's output is left unchecked from low to high, and zero after
  function automatic void stop_play(int c, longint low, longint high);
    if (plays_now[c] != null) begin
      plays_now[c].stop_low = low;
      plays_now[c].stop_high = high;
      epoch.skip(low, high);
    end
    plays_now[c] = null;
  endfunction

  // Rounds of slices after a START, failing on any underflow
  task automatic play_rounds(longint start, int rounds, string when);
    while (dac_count < start + LATENCY + longint'(rounds * 128 * ratio)) begin
      #(2.0 * 1us);
      check_underflow(when);
    end
  endtask

  // Words past frm_space into the carrier's full region, one at a time,
  // until OVERFLOW shows the one that found no room. The region holds
  // words from the fall of frm_space to its end, and a word that gets in
  // stays in the stream, so the composite checks where it was written.
  task automatic overflow_region(int c);
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    logic [31:0] flags;
    bit overflowed;
    int guard;
    space_low[c] = 1'b0;
    guard = 0;
    while (!space_low[c]) begin
      @(posedge clk_core);
      guard++;
      if (guard > 20000) fail($sformatf("frm_space of carrier %0d never fell", c));
    end
    cfg_read_reg(REG_DROP_COUNT, drops_before);
    hold[c] = 1'b1;
    repeat (4) @(posedge clk_core);
    overflowed = 1'b0;
    for (int attempt = 0; attempt < OVERFLOW_WORDS && !overflowed; attempt++) begin
      frame_word_t word;
      while (feed_q[c].size() == 0) @(posedge clk_core);
      word = feed_q[c].pop_front();
      inject_word(word);
      cfg_read_reg(REG_OVERFLOW, flags);
      if (flags[c]) begin
        overflowed = 1'b1;
        feed_q[c].push_front(word);
        $display("BENCH carrier %0d overflow after %0d words past frm_space", c, attempt + 1);
      end
    end
    if (!overflowed) fail($sformatf("region of carrier %0d took %0d words past frm_space", c, OVERFLOW_WORDS));
    if (flags[CARRIERS-1:0] != 8'(1 << c)) fail($sformatf("OVERFLOW reads 0x%02h", flags[CARRIERS-1:0]));
    hold[c] = 1'b0;
    cfg_read_reg(REG_DROP_COUNT, drops_after);
    if (drops_after - drops_before != 1) fail($sformatf("DROP_COUNT rose by %0d at the overflow", drops_after - drops_before));
    cfg_write_reg(REG_OVERFLOW, 32'hff);
    expect_reg(REG_OVERFLOW, 32'hff, 0, "OVERFLOW cleared");
  endtask

  // Lanes of a group stopped, their carriers flushed and fed a fresh stream
  task automatic flush_group(int group [], bit stop_first);
    longint low;
    logic [31:0] mask;
    mask = 0;
    foreach (group[n]) mask |= 32'(1) << group[n];

    // Stopped from LANE_CTRL with the ring still full
    if (stop_first) begin
      foreach (group[n]) begin
        low = dac_count;
        cfg_write_reg(reg_lane(group[n], LANE_CTRL), 0);
        stop_play(group[n], low, cfg_ack_count + 48);
      end
    end

    foreach (group[n]) begin
      hold[group[n]] = 1'b1;
      supply[group[n]] = 1'b0;
    end
    repeat (3) @(posedge clk_core);
    foreach (group[n]) feed_q[group[n]].delete();
    low = dac_count;
    foreach (group[n]) cfg_write_reg(reg_carrier(group[n], CARRIER_ENABLE), 0);
    foreach (group[n]) begin
      poll_reg(reg_lane(group[n], LANE_CTRL), 3, 0, 400, $sformatf("lane %0d stopped by the flush", group[n]));
      stop_play(group[n], low, cfg_ack_count + 48);
    end
    poll_reg(REG_ACTIVE, mask, 0, 400, "flushed carriers inactive");
    check_underflow("at the flush");

    foreach (group[n]) begin
      int c;
      c = group[n];
      streams[c] = new(scramble[c]);
      cfg_write_reg(reg_carrier(c, CARRIER_ENABLE), 1);
      hold[c] = 1'b0;
      supply[c] = 1'b1;
    end
    poll_reg(REG_ACTIVE, mask, mask, 400, "flushed carriers active again");
  endtask

  // Checks after the last play, ahead of the verdict
  task automatic finish_run(logic [31:0] drops);
    string summary;
    int mismatches;
    capture_on = 1'b0;
    mismatches = epoch.check(summary);
    $display("CHECK %s", summary);
    if (mismatches > 0) fail($sformatf("%0d composite mismatches", mismatches));

    // The input never ran dry: no dummy frame on any carrier
    for (int c = 0; c < CARRIERS; c++) begin
      logic [31:0] frames;
      cfg_read_reg(reg_carrier(c, CARRIER_FRAMES), frames);
      expect_reg(reg_carrier(c, CARRIER_DUMMIES), 32'hffffffff, 0, $sformatf("DUMMIES of carrier %0d", c));
      $display("BENCH carrier %0d started %0d of %0d frames queued", c, frames, frames_queued[c]);
    end
    expect_reg(REG_DROP_COUNT, 32'hffffffff, drops, "DROP_COUNT");
    expect_reg(REG_OVERFLOW, 32'hff, 0, "OVERFLOW");
    expect_reg(REG_BAD_TAG, 32'h1, 0, "BAD_TAG");

    // Lanes stopped last, so that a bound ring monitor reports ahead of the verdict
    for (int c = 0; c < CARRIERS; c++) cfg_write_reg(reg_lane(c, LANE_CTRL), 0);
    wait_count(dac_count + 16);
    $display("BENCH PASS");
    $finish;
  endtask

  // Full load: eight lanes at one gain from one START, and the slice rate
  // the shaper keeps up under them
  task automatic run_full_load();
    logic [31:0] slices_begin;
    logic [31:0] slices_end;
    realtime time_begin;
    realtime time_end;
    longint start;
    longint settle;
    longint window;
    real cycles;
    real rate;
    int all [];

    all = '{0, 1, 2, 3, 4, 5, 6, 7};
    shift = unity_shift(ratio);
    for (int c = 0; c < CARRIERS; c++) begin
      gain[c] = int'($floor(real'(unity_gain(ratio)) * 0.9 + 0.5));
      program_lane(c);
    end
    start_lanes(all, start);

    // The rings start full, all eight lanes ask for a slice together once
    // they have played one, and the fill settles within two rounds after.
    // The window then spans about 200 slices, so that carriers 3 and 6
    // reach their first pilot block 1,530 symbols into the frame.
    settle = 3 * 128 * ratio;
    window = longint'(200 * 128 * ratio) / longint'(CARRIERS);
    wait_count(start);
    play_rounds(start, 3, "in the first rounds");
    cfg_read_reg(REG_SLICES, slices_begin);
    time_begin = cfg_ack_time;
    while (dac_count < start + LATENCY + settle + window) begin
      #(2.0 * 1us);
      check_underflow("under full load");
    end
    cfg_read_reg(REG_SLICES, slices_end);
    time_end = cfg_ack_time;
    check_underflow("at the end");

    cycles = (time_end - time_begin) / (core_period * 1ns);
    rate = real'(slices_end - slices_begin) * 128.0 / ((time_end - time_begin) / 1us);
    $display("BENCH %0d slices in %.0f core cycles, %.1f Msample/s into the rings (eight lanes take %.1f)",
             slices_end - slices_begin, cycles, rate, CARRIERS * 1000.0 / (real'(ratio) * dac_period));
    $display("FIGURE eight_slice_cycles %0d", int'($floor(cycles / real'(slices_end - slices_begin) + 0.5)));
    // Full-load window, for power on this run's activity
    $display("FIGURE eight_start_ns %0d", longint'(time_begin / 1ns));
    $display("FIGURE eight_end_ns %0d", longint'(time_end / 1ns));
    finish_run(0);
  endtask

  // Restarts: every carrier's region filled to its end before the first
  // START, each full flag seen on its own carrier, then the
  // odd lanes and after them the even lanes flushed and started again with
  // new gains and frequencies while the other four play. A restarted lane
  // must clear its phase and take the new settings.
  task automatic run_restart();
    longint start;
    int all [];
    int odd [];
    int even [];

    all = '{0, 1, 2, 3, 4, 5, 6, 7};
    odd = '{1, 3, 5, 7};
    even = '{0, 2, 4, 6};
    shift = unity_shift(ratio);
    for (int c = 0; c < CARRIERS; c++) begin
      gain[c] = gain_for(c, 0);
      program_lane(c);
    end
    for (int c = 0; c < CARRIERS; c++) overflow_region(c);
    start_lanes(all, start);
    wait_count(start);
    play_rounds(start, 4, "before the restarts");

    // Odd lanes stopped ahead of the flush, even lanes by the flush itself
    for (int round = 0; round < 2; round++) begin
      int group [];
      if (round == 0) group = odd;
      else group = even;
      flush_group(group, round == 0);
      foreach (group[n]) begin
        int c;
        c = group[n];
        gain[c] = gain_for(c, 1);
        freq[c] = -freq[c];
        program_lane(c);
      end
      start_lanes(group, start);
      wait_count(start);
      play_rounds(start, 4, round == 0 ? "after the odd lanes' restart" : "after the even lanes' restart");
    end
    check_underflow("at the end");
    finish_run(CARRIERS);
  endtask

  // Main

  initial begin
    logic [31:0] id;

    rng = new(32'h5743_0808);
    tbl = new();
    layout = new();
    fill_apsk(layout, 1.0);
    void'($value$plusargs("test=%s", test_name));
    if (test_name != "full_load" && test_name != "restart") fail($sformatf("no test named %s", test_name));

    #(100.0 * 1ns);
    quiet_point();
    rst_cfg_n = 1'b1;
    rst_core_n = 1'b1;
    rst_dac_n = 1'b1;
    wait (dac_count >= 0);

    cfg_read_reg(REG_ID, id);
    if (id[31:16] !== 16'h574D) fail($sformatf("ID reads 0x%08h", id));
    if (int'(id[3:0]) != CARRIERS) fail($sformatf("ID gives %0d lanes, the bench needs %0d", id[3:0], CARRIERS));
    if (ratio < 4 || ratio > 32) fail($sformatf("ratio %0d is outside 4 to 32", ratio));
    $display("BENCH eight carriers at R = %0d, clk_core %.3f ns", ratio, core_period);
    if (test_name != "full_load") $display("BENCH test %s", test_name);

    // QPSK, 8PSK and 16APSK entries
    for (int a = 0; a < 28; a++) begin
      cfg_write_reg(12'(REG_TABLE + a), layout.entry[a]);
      tbl.entry[a] = layout.entry[a];
    end
    // The restart gains average under three quarters of unity, and one
    // step less shift lets more of a lane's low bits reach the DAC
    set_output_shift(test_name == "restart" ? 2 : 3);

    // Short frames, so that frame ends fall inside slices, and pilot
    // blocks on carriers 3 and 6
    set_plan(0, '{0, 1}, '{2, 1}, '{1'b0, 1'b0});
    set_plan(1, '{1, 0, 2}, '{1, 3, 1}, '{1'b0, 1'b0, 1'b0});
    set_plan(2, '{2, 0}, '{2, 1}, '{1'b0, 1'b0});
    set_plan(3, '{0}, '{18}, '{1'b1});
    set_plan(4, '{1, 2, 0}, '{2, 1, 1}, '{1'b0, 1'b0, 1'b0});
    set_plan(5, '{2, 1}, '{1, 2}, '{1'b0, 1'b0});
    set_plan(6, '{1}, '{17}, '{1'b1});
    set_plan(7, '{0, 2, 1}, '{1, 2, 1}, '{1'b0, 1'b0, 1'b0});

    // Settings that go to constructors are kept in variables: Verilator
    // passed the result of a function call there as zero.
    for (int c = 0; c < CARRIERS; c++) begin
      scramble[c] = scramble_for(c);
      freq[c] = freq_for(c);
    end

    // Carriers fed from their enable on, so the rings are full at START
    for (int c = 0; c < CARRIERS; c++) begin
      cfg_write_reg(reg_carrier(c, CARRIER_SCRAMBLE), 32'(scramble[c]));
      cfg_write_reg(reg_carrier(c, CARRIER_RATE), ratio);
      cfg_write_reg(reg_carrier(c, CARRIER_ENABLE), 1);
      streams[c] = new(scramble[c]);
      supply[c] = 1'b1;
    end
    expect_reg(REG_ACTIVE, 32'hff, (32'(1) << CARRIERS) - 1, "every carrier active");

    if (test_name == "restart") run_restart();
    else run_full_load();
  end

  // Watchdog

  initial begin
    real limit_us;
    limit_us = 600.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    // verilator lint_off ZERODLY
    #(limit_us * 1us);
    // verilator lint_on ZERODLY
    fail("watchdog");
  end

endmodule
