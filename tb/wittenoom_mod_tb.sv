// Self-checking top-level testbench of the modulator core
module wittenoom_mod_tb;

  // The DAC half-period (4.8828125 ns) needs a picosecond grid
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

  localparam longint LEAD = 2500;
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

  // frm_space is as wide as the design's LANES, which the bench reads from ID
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

  string test_name = "workload";
  int lanes = 8;
  prng rng;
  symbol_table tbl;
  symbol_table layout;
  carrier_stream streams [8];
  lane_play plays_now [8];
  bit enabled [8];
  logic [17:0] scramble_of [8];
  int lane_ratio [8];
  int lane_gain [8];
  int lane_shift [8];
  logic [31:0] lane_freq [8];

  epoch_record epoch_now;
  epoch_record epochs [$];
  bit capture_on = 1'b1;
  longint dac_count = -1;
  int dac_high_edges = 0;
  int dac_edges = 0;
  int core_high_edges = 0;
  longint core_cycles = 0;

  frame_word_t feed_q [8][$];
  frame_word_t inject_q [$];
  bit feeder_on = 1'b0;
  bit feeder_flush = 1'b0;
  bit supply [8];
  bit hold [8];
  int hold_at [8];
  int words_sent [8];
  int inject_sent = 0;
  bit space_low [8];
  int plan_mod [8][$];
  int plan_slots [8][$];
  bit plan_pilots [8][$];
  int plan_pos [8];
  int offer_kind = 0;
  int offer_carrier = 0;
  frame_word_t offer_word;
  int round_robin = 0;
  int drops_expected = 0;

  longint cfg_req_count = -1;
  longint cfg_ack_count = -1;
  realtime cfg_ack_time = 0;
  int ack_rises = 0;
  logic ack_prev = 1'b0;

  // A register read cut by a reset, answered from a process of its own
  bit cut_done = 1'b0;
  logic [31:0] slices_cut;

  // A fault that leaves the run worth finishing; the run still fails at the end
  int faults = 0;

  task automatic note_fault(string message);
    faults++;
    $display("BENCH FAULT %s (at %.1f ns)", message, $realtime / 1ns);
  endtask

  task automatic fail(string message);
    $display("BENCH FAIL %s (at %.1f ns)", message, $realtime / 1ns);
    $error("%s", message);
    $finish;
  endtask

  // Sample counter and composite capture. The counter reads 0 in the cycle
  // after the second DAC edge at which both datapath resets have been high.

  always @(posedge clk_dac) begin
    bit both;
    both = rst_dac_n && rst_core_n;
    dac_edges++;
    if (dac_count >= 0 && both && epoch_now != null && capture_on) epoch_now.capture(dac_i, dac_q);
    if (dac_count < 0 && dac_edges > 4 && (dac_i !== 16'd0 || dac_q !== 16'd0)) begin
      fail($sformatf("composite output (%0d, %0d) while the DAC datapath is in reset", $signed(dac_i), $signed(dac_q)));
    end
    if (both) dac_high_edges++;
    else dac_high_edges = 0;
    if (dac_high_edges == 2) begin
      epoch_record fresh;
      int index;
      real zero;
      index = epochs.size();
      zero = $realtime / 1ns;
      fresh = new(index, zero, dac_period);
      epochs.push_back(fresh);
      epoch_now = fresh;
      dac_count = 0;
    end else if (dac_high_edges > 2) begin
      dac_count++;
    end else begin
      dac_count = -1;
      epoch_now = null;
    end
  end

  // Register port monitor

  always @(posedge clk_cfg) begin
    if (cfg_ack === 1'b1 && ack_prev !== 1'b1) ack_rises++;
    ack_prev = cfg_ack;
  end

  // Frame feeder. A word for carrier c is offered only where frm_space[c]
  // was 1 in the cycle before, except for injected words.

  function automatic void queue_frame(int c, int modulation, bit pilots, int slots);
    logic [31:0] desc_port;
    logic [31:0] desc_stored;
    logic [7:0] pls;
    logic [7:0] junk;
    word_queue_t payload;
    frame_word_t word;
    int words;
    pls = 8'(rng.next());
    junk = 8'(rng.next());
    desc_port = make_descriptor(modulation, pilots, slots, junk);
    desc_stored = {desc_port[31:8], pls};
    words = payload_words(desc_stored);
    for (int n = 0; n < words; n++) payload.push_back(rng.next());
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

  function automatic void queue_plan_frame(int c);
    int position;
    position = plan_pos[c] % plan_mod[c].size();
    queue_frame(c, plan_mod[c][position], plan_pilots[c][position], plan_slots[c][position]);
    plan_pos[c]++;
  endfunction

  always @(posedge clk_core) begin
    bit accepted;
    logic [7:0] space_seen;
    accepted = frm_valid === 1'b1 && frm_ready === 1'b1;
    space_seen = frm_space;
    core_cycles++;

    // frm_ready: 0 in reset, 1 from the second cycle after the release. Test
    // mode takes the resets straight from the pins, so it has its own timing.
    if (!scan_mode && core_high_edges < 2 && core_cycles > 4 && frm_ready !== 1'b0) begin
      fail("frm_ready high while the core datapath is in reset");
    end
    if (!scan_mode && core_high_edges >= 3 && rst_core_n && rst_dac_n && frm_ready !== 1'b1) begin
      fail($sformatf("frm_ready low in cycle %0d after the core datapath left reset", core_high_edges - 1));
    end
    if (rst_core_n && rst_dac_n) core_high_edges++;
    else core_high_edges = 0;

    if (offer_kind != 0) begin
      if (accepted) begin
        if (offer_kind == 1) words_sent[offer_carrier]++;
        else inject_sent++;
      end else if (!feeder_flush) begin
        if (offer_kind == 1) feed_q[offer_carrier].push_front(offer_word);
        else inject_q.push_front(offer_word);
      end
      offer_kind = 0;
    end

    if (feeder_flush) begin
      for (int c = 0; c < 8; c++) begin
        feed_q[c].delete();
        supply[c] = 1'b0;
        hold[c] = 1'b0;
        hold_at[c] = -1;
      end
      feeder_flush = 1'b0;
    end

    for (int c = 0; c < 8; c++) begin
      if (c < lanes && enabled[c] && !space_seen[c]) space_low[c] = 1'b1;
      if (hold_at[c] >= 0 && words_sent[c] >= hold_at[c]) begin
        hold[c] = 1'b1;
        hold_at[c] = -1;
      end
    end

    if (feeder_on) begin
      for (int c = 0; c < 8; c++) begin
        if (supply[c] && plan_mod[c].size() > 0 && feed_q[c].size() < SUPPLY_WORDS) queue_plan_frame(c);
      end
      if (inject_q.size() > 0) begin
        offer_word = inject_q.pop_front();
        offer_kind = 2;
      end else begin
        for (int step = 1; step <= 8; step++) begin
          int c;
          c = (round_robin + step) % 8;
          if (c < lanes && !hold[c] && feed_q[c].size() > 0 && space_seen[c]) begin
            offer_word = feed_q[c].pop_front();
            offer_kind = 1;
            offer_carrier = c;
            round_robin = c;
            break;
          end
        end
      end
    end

    frm_valid <= offer_kind != 0;
    frm_data <= offer_kind != 0 ? offer_word.data : 32'h0;
    frm_carrier <= offer_word.tag;
    frm_pls <= offer_word.pls;
    frm_start <= offer_kind != 0 ? offer_word.start : 1'b0;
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
    cfg_ack_time = $realtime;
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

  task automatic expect_reg(logic [11:0] address, logic [31:0] mask, logic [31:0] wanted, string what);
    logic [31:0] data;
    cfg_read_reg(address, data);
    if ((data & mask) !== (wanted & mask)) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, data, wanted, mask));
    end
  endtask

  task automatic poll_reg(logic [11:0] address, logic [31:0] mask, logic [31:0] wanted, int tries, string what);
    logic [31:0] data;
    for (int n = 0; n < tries; n++) begin
      cfg_read_reg(address, data);
      if ((data & mask) == (wanted & mask)) return;
    end
    fail($sformatf("timed out waiting for %s (0x%03h reads 0x%08h)", what, address, data));
  endtask

  // COUNT against the bench's own counter over the access
  task automatic read_count(output longint value);
    logic [31:0] data;
    cfg_read_reg(REG_COUNT, data);
    value = longint'(data);
    if (cfg_req_count >= 0 && (value < cfg_req_count || value > cfg_ack_count)) begin
      fail($sformatf("COUNT reads %0d, the bench counted %0d to %0d over the access", value, cfg_req_count, cfg_ack_count));
    end
  endtask

  task automatic table_write(int address, logic [31:0] word);
    cfg_write_reg(12'(REG_TABLE + address), word);
    tbl.entry[address] = word;
  endtask

  task automatic table_load(int first, int count);
    for (int a = first; a < first + count; a++) table_write(a, layout.entry[a]);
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
    return c == 0 ? 18'h00001 : 18'((32'h2f1d3 * (c + 3)) ^ 32'h1a5a5);
  endfunction

  function automatic logic [31:0] freq_for(int c);
    logic [31:0] freq;
    freq = 32'h0347_ae14 * (c + 1) + 32'h0001_2345 * c;
    return c % 2 == 1 ? -freq : freq;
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

  task automatic enable_carrier(int c, logic [17:0] scramble, int rate);
    carrier_stream stream;
    cfg_write_reg(reg_carrier(c, CARRIER_SCRAMBLE), 32'(scramble));
    cfg_write_reg(reg_carrier(c, CARRIER_RATE), rate);
    cfg_write_reg(reg_carrier(c, CARRIER_ENABLE), 1);
    stream = new(scramble);
    streams[c] = stream;
    scramble_of[c] = scramble;
    poll_reg(REG_ACTIVE, 32'(1) << c, 32'(1) << c, 200, $sformatf("carrier %0d active", c));
    enabled[c] = 1'b1;
  endtask

  function automatic void stop_play(int c, longint low, longint high);
    // Nested so that a null handle is never read: the simulator does not cut && short
    if (plays_now[c] != null && epoch_now != null) begin
      if (plays_now[c].stop_low < 0) begin
        plays_now[c].stop_low = low;
        plays_now[c].stop_high = high;
        epoch_now.skip(low, high);
      end
    end
    plays_now[c] = null;
  endfunction

  task automatic disable_carrier(int c);
    longint low;
    hold[c] = 1'b1;
    supply[c] = 1'b0;
    wait_core(3);
    feed_q[c].delete();
    low = dac_count;
    cfg_write_reg(reg_carrier(c, CARRIER_ENABLE), 0);
    poll_reg(reg_lane(c, LANE_CTRL), 3, 0, 400, $sformatf("lane %0d stopped by the flush", c));
    if (plays_now[c] != null) begin
      // A lane stopped by the flush never runs dry: its ring still holds samples
      stop_play(c, low, cfg_ack_count + 48);
      expect_no_underflow(32'(1) << c, $sformatf("lane %0d flushed with samples in its ring", c));
      cfg_write_reg(REG_UNDERFLOW, 32'(1) << c);
    end
    poll_reg(REG_ACTIVE, 32'(1) << c, 0, 400, $sformatf("carrier %0d stopped", c));
    enabled[c] = 1'b0;
    hold[c] = 1'b0;
  endtask

  task automatic program_lane(int c, int ratio, int gain, int shift, logic [31:0] freq);
    cfg_write_reg(reg_lane(c, LANE_RATIO), ratio);
    cfg_write_reg(reg_lane(c, LANE_GAIN), gain);
    cfg_write_reg(reg_lane(c, LANE_SHIFT), shift);
    cfg_write_reg(reg_lane(c, LANE_FREQ), freq);
    lane_ratio[c] = ratio;
    lane_gain[c] = gain;
    lane_shift[c] = shift;
    lane_freq[c] = freq;
  endtask

  task automatic program_unity_lane(int c, int ratio, real scale);
    int gain;
    int shift;
    gain = int'($floor(real'(unity_gain(ratio)) * scale + 0.5));
    shift = unity_shift(ratio);
    program_lane(c, ratio, gain, shift, freq_for(c));
  endtask

  task automatic arm_lane(int c, longint start, int mode);
    lane_play play;
    carrier_stream stream;
    int ratio;
    int gain;
    int shift;
    logic [31:0] freq;
    cfg_write_reg(reg_lane(c, LANE_START), 32'(start));
    cfg_write_reg(reg_lane(c, LANE_CTRL), 1);
    stream = streams[c];
    ratio = lane_ratio[c];
    gain = lane_gain[c];
    shift = lane_shift[c];
    freq = lane_freq[c];
    play = new(c, stream, start, ratio, gain, shift, freq, mode);
    if (epoch_now == null) fail("lane armed in reset");
    epoch_now.plays.push_back(play);
    plays_now[c] = play;
  endtask

  task automatic start_lanes(int list [], int mode, output longint start);
    longint count;
    read_count(count);
    start = count + LEAD;
    foreach (list[n]) arm_lane(list[n], start, mode);
    if (dac_count + 20 >= start) fail("lanes armed too late for their START");
  endtask

  task automatic stop_lane(int c);
    longint low;
    low = dac_count;
    cfg_write_reg(reg_lane(c, LANE_CTRL), 0);
    stop_play(c, low, cfg_ack_count + 48);
  endtask

  task automatic set_output_shift(int value);
    longint low;
    low = dac_count;
    cfg_write_reg(REG_OUTPUT, value);
    epoch_now.skip(low, cfg_ack_count + 48);
    epoch_now.set_shift(cfg_ack_count + 48, value);
  endtask

  task automatic expect_no_underflow(int mask, string what);
    logic [31:0] data;
    cfg_read_reg(REG_UNDERFLOW, data);
    if ((data & mask) != 0) note_fault($sformatf("%s: UNDERFLOW reads 0x%02h", what, data));
  endtask

  // Pause a carrier at its frame end until a dummy frame starts, then resume
  task automatic dummy_pause(int c, output int position, output logic [31:0] dummies_before);
    supply[c] = 1'b0;
    cfg_read_reg(reg_carrier(c, CARRIER_DUMMIES), dummies_before);
    while (feed_q[c].size() > 0 || (offer_kind == 1 && offer_carrier == c)) @(posedge clk_core);
    position = streams[c].frames();
    poll_reg(reg_carrier(c, CARRIER_DUMMIES), 32'hffffffff, dummies_before + 1, 3000,
             $sformatf("dummy frame on carrier %0d", c));
  endtask

  task automatic settle_dummies(int c, int position, logic [31:0] dummies_before);
    logic [31:0] first;
    logic [31:0] second;
    cfg_read_reg(reg_carrier(c, CARRIER_DUMMIES), first);
    forever begin
      #(2.0 * 1us);
      cfg_read_reg(reg_carrier(c, CARRIER_DUMMIES), second);
      if (second == first) break;
      first = second;
    end
    streams[c].add_dummies(position, int'(second - dummies_before));
    $display("BENCH carrier %0d: %0d dummy frame(s) before frame %0d", c, second - dummies_before, position);
  endtask

  function automatic frame_word_t make_word(logic [3:0] tag, logic start, logic [31:0] data);
    frame_word_t word;
    word.tag = tag;
    word.start = start;
    word.pls = 8'(rng.next());
    word.data = data;
    return word;
  endfunction

  task automatic inject_word(frame_word_t word);
    int sent;
    sent = inject_sent;
    inject_q.push_back(word);
    while (inject_sent == sent) @(posedge clk_core);
  endtask

  task automatic inject(logic [3:0] tag, logic start, logic [31:0] data);
    inject_word(make_word(tag, start, data));
  endtask

  // Start-up and finish

  task automatic bench_setup();
    logic [31:0] id;
    cfg_read_reg(REG_ID, id);
    if (id[31:16] !== 16'h574D || id[15:8] !== 8'h01) fail($sformatf("ID reads 0x%08h", id));
    lanes = int'(id[3:0]);
    if (lanes < 3 || lanes > 8) fail($sformatf("ID gives %0d lanes", lanes));
    $display("BENCH test %s, LANES %0d, clk_core %.3f ns", test_name, lanes, core_period);
    cfg_write_reg(REG_SCRATCH, 32'h5c0f_fee1);
    expect_reg(REG_SCRATCH, 32'hffffffff, 32'h5c0f_fee1, "SCRATCH");
    expect_reg(REG_ACTIVE, 32'hffffffff, 0, "ACTIVE after reset");
    for (int c = 0; c < lanes; c++) begin
      expect_reg(reg_carrier(c, CARRIER_SCRAMBLE), 32'h3ffff, 1, "SCRAMBLE reset value");
      expect_reg(reg_lane(c, LANE_RATIO), 32'h3f, 4, "RATIO reset value");
    end
    expect_reg(REG_SCRATCH, 32'hffffffff, 32'h5c0f_fee1, "SCRATCH after core register reads");
    expect_reg(REG_ID, 32'hffff_ff00, 32'h574d_0100, "ID after core register reads");
    // scan_out carries the last flop of each chain once the layout has
    // stitched them, so only a known value is asked for
    if ($isunknown(scan_out)) fail("scan_out unknown after reset");
  endtask

  task automatic finish_bench();
    string summary;
    int total;
    logic [31:0] value;

    // No word dropped but those sent to be dropped, so frm_space kept every region from overflowing
    cfg_read_reg(REG_DROP_COUNT, value);
    if (value != 32'(drops_expected)) fail($sformatf("DROP_COUNT reads %0d, %0d words were sent to be dropped", value, drops_expected));
    expect_reg(REG_OVERFLOW, 32'hff, 0, "OVERFLOW at the end");
    expect_reg(REG_BAD_TAG, 32'h1, 0, "BAD_TAG at the end");
    cfg_read_reg(REG_SLICES, value);
    $display("BENCH %0d slices since the last core reset", value);
    capture_on = 1'b0;
    total = 0;
    foreach (epochs[e]) begin
      total += epochs[e].check(summary);
      $display("CHECK %s", summary);
      foreach (epochs[e].plays[p]) begin
        if (epochs[e].plays[p].expect_underflow && epochs[e].plays[p].underflows == 0) begin
          $display("CHECK epoch %0d lane %0d: no underflow found where one was forced", e, epochs[e].plays[p].lane);
          total++;
        end
      end
    end
    if (total > 0) fail($sformatf("%0d composite mismatches", total));
    if (faults > 0) fail($sformatf("%0d faults", faults));
    $display("BENCH PASS");
    $finish;
  endtask

  // Runs

  task automatic run_workload();
    longint start;
    longint phase_low;
    logic [31:0] slices_begin;
    logic [31:0] slices_end;
    realtime time_begin;
    realtime time_end;
    real cycles;
    int per_slice;
    int all [];
    int three [];
    realtime load_begin;
    realtime load_end;

    table_load(0, 28);
    set_output_shift(3);
    phase_low = dac_count;
    all = new[lanes];
    for (int c = 0; c < lanes; c++) begin
      all[c] = c;
      set_plan(c, '{0}, '{2}, '{1'b0});
      enable_carrier(c, scramble_for(c), 4);
      supply[c] = 1'b1;
      program_unity_lane(c, 4, 0.5);
    end
    start_lanes(all, PLAY_STRICT, start);
    foreach (all[c]) plays_now[c] = null;
    epoch_now.plays.delete();
    wait_count(start + 1500);
    cfg_read_reg(REG_SLICES, slices_begin);
    time_begin = cfg_ack_time;
    // verilator lint_off ZERODLY
    #(13200.0 * core_period * 1ns);
    // verilator lint_on ZERODLY
    cfg_read_reg(REG_SLICES, slices_end);
    time_end = cfg_ack_time;
    cycles = (time_end - time_begin) / (core_period * 1ns);
    if (slices_end == slices_begin) fail("no slices over the throughput window");
    per_slice = int'($floor(cycles / real'(slices_end - slices_begin) + 0.5));
    $display("BENCH %0d slices in %.0f core cycles", slices_end - slices_begin, cycles);
    $display("FIGURE slice_cycles %0d", per_slice);
    $display("FIGURE swap_gap_cycles %0d", per_slice - 128);

    for (int c = 0; c < lanes; c++) disable_carrier(c);
    epoch_now.skip(phase_low, dac_count + 48);
    expect_reg(REG_OVERFLOW, 32'hff, 0, "OVERFLOW under full load");
    cfg_write_reg(REG_UNDERFLOW, 32'hff);
    cfg_write_reg(REG_OVERFLOW, 32'hff);
    cfg_write_reg(REG_BAD_TAG, 32'h1);
    expect_reg(REG_UNDERFLOW, 32'hff, 0, "UNDERFLOW cleared");
    expect_reg(REG_OVERFLOW, 32'hff, 0, "OVERFLOW cleared");
    expect_reg(REG_BAD_TAG, 32'h1, 0, "BAD_TAG");

    // Admissible full load: three carriers at R = 4
    set_output_shift(2);
    set_plan(0, '{0, 0, 1}, '{1, 3, 2}, '{1'b0, 1'b1, 1'b0});
    set_plan(1, '{1, 2}, '{2, 1}, '{1'b0, 1'b0});
    set_plan(2, '{2, 0, 1}, '{1, 2, 1}, '{1'b1, 1'b0, 1'b0});
    three = '{0, 1, 2};
    foreach (three[n]) begin
      enable_carrier(three[n], scramble_for(three[n] + 5), 4);
      supply[three[n]] = 1'b1;
      program_unity_lane(three[n], 4, 1.0);
    end
    start_lanes(three, PLAY_STRICT, start);
    wait_count(start + LATENCY);
    load_begin = $realtime;
    wait_count(start + LATENCY + 12000);
    expect_no_underflow(32'hff, "full load");
    load_end = $realtime;
    $display("FIGURE workload_start_ns %0d", longint'(load_begin / 1ns));
    $display("FIGURE workload_end_ns %0d", longint'(load_end / 1ns));
  endtask

  task automatic run_alone();
    longint start;
    int one [];
    int solo;

    // The two highest lanes, which the other runs use least
    solo = lanes - 2;
    one = '{solo};
    table_load(0, 12);
    set_output_shift(1);
    set_plan(solo, '{0, 1, 0}, '{1, 2, 3}, '{1'b0, 1'b0, 1'b1});
    enable_carrier(solo, 18'h00001, 4);
    supply[solo] = 1'b1;
    // GAIN 0x7fff sets every partial-product row of the gain multiply
    program_unity_lane(solo, 4, 32767.0 / 32768.0);
    start_lanes(one, PLAY_STRICT, start);
    wait_count(start + LATENCY + 6000);
    expect_no_underflow(32'hff, "alone at R = 4");
    disable_carrier(solo);

    // With 0x7fff the fraction under the rounding point is minus the term,
    // which never comes near the rounding step, so an error in a low partial
    // product is rounded away. 0x7313 spreads the fractions, with row 4 on
    // and row 5 off.
    set_plan(solo, '{1, 0}, '{2, 1}, '{1'b0, 1'b0});
    enable_carrier(solo, scramble_for(solo), 4);
    supply[solo] = 1'b1;
    program_lane(solo, 4, 32'h7313, unity_shift(4), freq_for(solo));
    start_lanes(one, PLAY_STRICT, start);
    wait_count(start + LATENCY + 6000);
    expect_no_underflow(32'hff, "alone at R = 4, second gain");
    disable_carrier(solo);

    solo = lanes - 1;
    one = '{solo};
    cfg_write_reg(REG_UNDERFLOW, 32'hff);
    set_plan(solo, '{1, 0}, '{1, 2}, '{1'b0, 1'b0});
    enable_carrier(solo, 18'h15a3c, 32);
    supply[solo] = 1'b1;
    program_unity_lane(solo, 32, 0.93);
    start_lanes(one, PLAY_STRICT, start);
    wait_count(start + LATENCY + 32000);
    expect_no_underflow(32'hff, "alone at R = 32");
  endtask

  task automatic run_constellations();
    longint start;
    int three [];
    int position;
    logic [31:0] dummies_before;
    logic [31:0] frames;
    three = '{0, 1, 2};
    table_load(0, TABLE_WORDS);
    for (int a = 0; a < TABLE_WORDS; a += 37) expect_reg(12'(REG_TABLE + a), 32'h0fff0fff, tbl.entry[a], "TABLE read back");
    set_output_shift(1);
    set_plan(0, '{0, 1, 2, 3, 4, 5, 6, 7}, '{1, 2, 1, 1, 0, 1, 1, 2},
             '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1});
    enable_carrier(0, scramble_for(2), 4);
    supply[0] = 1'b1;
    enable_carrier(1, scramble_for(3), 4);
    queue_frame(1, 0, 1'b1, 17);
    set_plan(2, '{3, 4, 6}, '{17, 2, 33}, '{1'b1, 1'b0, 1'b1});
    enable_carrier(2, scramble_for(4), 8);
    supply[2] = 1'b1;
    program_unity_lane(0, 4, 0.6);
    program_unity_lane(1, 4, 0.6);
    program_unity_lane(2, 8, 0.6);
    start_lanes(three, PLAY_STRICT, start);

    // Carrier 1 runs out after its pilot frame and plays a dummy frame
    dummy_pause(1, position, dummies_before);
    set_plan(1, '{2, 6}, '{18, 1}, '{1'b1, 1'b0});
    supply[1] = 1'b1;
    settle_dummies(1, position, dummies_before);
    if (streams[1].dummies_before[position] < 1) fail("no dummy frame counted at the pause");

    // Through the dummy frame and the 16APSK frame after it
    wait_count(start + LATENCY + 4 * 2 * (1656 + 3330 + 1746) + 2000);
    cfg_read_reg(reg_carrier(0, CARRIER_FRAMES), frames);
    if (frames < 16) fail($sformatf("carrier 0 started only %0d frames", frames));
    expect_no_underflow(32'hff, "constellations");
  endtask

  task automatic run_frame_port();
    longint start;
    int two [];
    int slow;
    int fast;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    logic [31:0] flags;
    bit overflowed;
    two = '{0, 1};
    fast = 0;
    slow = 1;
    table_load(0, 12);
    set_output_shift(1);
    set_plan(fast, '{0, 1}, '{2, 1}, '{1'b0, 1'b0});
    set_plan(slow, '{0}, '{4}, '{1'b0});
    enable_carrier(fast, scramble_for(0), 4);
    enable_carrier(slow, scramble_for(1), 32);
    supply[fast] = 1'b1;
    supply[slow] = 1'b1;
    program_unity_lane(fast, 4, 1.0);
    program_unity_lane(slow, 32, 1.0);
    start_lanes(two, PLAY_STRICT, start);
    cfg_read_reg(REG_DROP_COUNT, drops_before);

    // The slow carrier's region fills and its frm_space falls
    space_low[slow] = 1'b0;
    space_low[fast] = 1'b0;
    begin
      int guard;
      guard = 0;
      while (!space_low[slow]) begin
        wait_core(10);
        guard++;
        if (guard > 5000) fail("frm_space of the slow carrier never fell");
      end
    end

    // Bad tags, a disabled carrier, a carrier awaiting its descriptor
    inject(4'(lanes), 1'b1, 32'h0001_0000);
    inject(4'hf, 1'b0, 32'hdead_beef);
    inject(4'd2, 1'b1, make_descriptor(0, 0, 1, 8'h00));
    enable_carrier(2, scramble_for(2), 4);
    inject(4'd2, 1'b0, 32'h1234_5678);

    // One word into the full region of the slow carrier
    hold[slow] = 1'b1;
    wait_core(4);
    overflowed = 1'b0;
    for (int attempt = 0; attempt < 16 && !overflowed; attempt++) begin
      frame_word_t word;
      while (feed_q[slow].size() == 0) @(posedge clk_core);
      word = feed_q[slow].pop_front();
      inject_word(word);
      cfg_read_reg(REG_OVERFLOW, flags);
      if (flags[slow]) begin
        overflowed = 1'b1;
        feed_q[slow].push_front(word);
        $display("BENCH overflow after %0d words past frm_space", attempt + 1);
      end else begin
        words_sent[slow]++;
      end
    end
    if (!overflowed) fail("the slow carrier's region never overflowed");
    if (flags != (32'(1) << slow)) fail($sformatf("OVERFLOW reads 0x%02h", flags));
    hold[slow] = 1'b0;

    cfg_read_reg(REG_DROP_COUNT, drops_after);
    drops_expected += 5;
    if (drops_after - drops_before != 5) fail($sformatf("DROP_COUNT rose by %0d, expected 5", drops_after - drops_before));
    expect_reg(REG_BAD_TAG, 32'h1, 1, "BAD_TAG");
    cfg_write_reg(REG_BAD_TAG, 1);
    cfg_write_reg(REG_OVERFLOW, 32'hff);
    expect_reg(REG_BAD_TAG, 32'h1, 0, "BAD_TAG cleared");
    expect_reg(REG_OVERFLOW, 32'hff, 0, "OVERFLOW cleared");
    if (space_low[fast]) $display("BENCH note: frm_space of the fast carrier fell too");

    wait_count(dac_count + 4000);
    expect_no_underflow(32'h3, "frame port");
  endtask

  task automatic run_table_writes();
    longint start;
    int two [];
    int lane_two [];
    logic [31:0] data;
    two = '{0, 1};
    lane_two = '{2};
    table_load(0, 12);
    set_output_shift(1);
    set_plan(0, '{0}, '{1}, '{1'b0});
    set_plan(1, '{0}, '{2}, '{1'b1});
    enable_carrier(0, scramble_for(0), 4);
    enable_carrier(1, scramble_for(1), 6);
    supply[0] = 1'b1;
    supply[1] = 1'b1;
    program_unity_lane(0, 4, 1.0);

    // Lane 1 overdriven by about 8, so that its gain stage clips the peaks
    program_lane(1, 6, 32'hffff, unity_shift(6) - 2, freq_for(1));
    start_lanes(two, PLAY_STRICT, start);
    wait_count(start + 500);

    // Entries that the playing QPSK frames never read
    for (int a = 4; a < 28; a++) table_write(a, layout.entry[a] ^ 32'h0010_0020);
    for (int a = 4; a < 28; a += 5) expect_reg(12'(REG_TABLE + a), 32'h0fff0fff, tbl.entry[a], "TABLE write under traffic");
    for (int a = 252; a < 300; a++) table_write(a, {4'h0, 12'(a * 3), 4'h0, 12'(-a)});

    // A running lane keeps the settings it started with
    cfg_write_reg(reg_lane(0, LANE_GAIN), 32'h1234);
    cfg_write_reg(reg_lane(0, LANE_FREQ), 32'h7654_3210);
    cfg_write_reg(reg_lane(0, LANE_SHIFT), 2);
    cfg_write_reg(reg_lane(0, LANE_RATIO), 9);
    cfg_write_reg(reg_carrier(1, CARRIER_RATE), 6);
    expect_reg(reg_lane(0, LANE_GAIN), 32'hffff, 32'h1234, "GAIN read back");
    expect_reg(reg_lane(0, LANE_CTRL), 32'h3, 32'h3, "LANE of a running lane");

    // Stopped lane 2: settings change before it starts; R = 2 plays as 4
    cfg_write_reg(reg_lane(2, LANE_FREQ), 32'h1111_1111);
    program_lane(2, 2, 32'h6000, 4, 32'hf123_4567);
    expect_reg(reg_lane(2, LANE_RATIO), 32'h3f, 2, "RATIO read back as written");
    expect_reg(reg_lane(2, LANE_FREQ), 32'hffffffff, 32'hf123_4567, "FREQ of a stopped lane");
    cfg_write_reg(reg_carrier(2, CARRIER_SCRAMBLE), 32'h2_0001);
    expect_reg(reg_carrier(2, CARRIER_SCRAMBLE), 32'h3ffff, 32'h2_0001, "SCRAMBLE of a stopped carrier");

    // Addresses that no register decodes
    begin
      logic [11:0] holes [8];
      holes = '{12'h002, 12'h0ff, 12'h105, 12'h205, 12'h7f0, 12'h803, 12'h906, 12'ha00};
      foreach (holes[n]) begin
        cfg_write_reg(holes[n], 32'hffff_ffff);
        expect_reg(holes[n], 32'hffffffff, 0, "undecoded address");
      end
    end

    // New entries in use from here on
    set_plan(1, '{1, 2}, '{1, 2}, '{1'b0, 1'b1});
    enable_carrier(2, 18'h2_0001, 4);
    set_plan(2, '{2, 1}, '{1, 1}, '{1'b0, 1'b0});
    supply[2] = 1'b1;
    start_lanes(lane_two, PLAY_STRICT, start);
    for (int a = 300; a < 340; a++) table_write(a, {4'h0, 12'(a), 4'h0, 12'(a * 5)});
    wait_count(start + LATENCY + 6000);
    expect_no_underflow(32'h7, "table writes");
  endtask

  task automatic run_alternate();
    longint start;
    longint stop_count;
    int two [];
    int lane_one [];
    int lane_two [];
    int estimate;
    two = '{0, 1};
    lane_one = '{1};
    lane_two = '{2};
    table_load(0, 12);
    set_output_shift(1);
    set_plan(0, '{0}, '{1}, '{1'b0});
    set_plan(1, '{1, 0}, '{1, 2}, '{1'b0, 1'b0});
    enable_carrier(0, scramble_for(0), 4);
    enable_carrier(1, scramble_for(1), 4);
    supply[0] = 1'b1;
    supply[1] = 1'b1;
    program_unity_lane(0, 4, 0.9);
    program_unity_lane(1, 4, 0.9);
    start_lanes(two, PLAY_STRICT, start);

    // Lane 2 armed on a disabled carrier: underflow, zero output
    program_unity_lane(2, 8, 1.0);
    cfg_write_reg(reg_lane(2, LANE_START), 32'(dac_count + 600));
    cfg_write_reg(reg_lane(2, LANE_CTRL), 1);
    wait_count(start + LATENCY + 3000);
    expect_reg(REG_UNDERFLOW, 32'h7, 32'h4, "UNDERFLOW of the empty lane only");
    cfg_write_reg(reg_lane(2, LANE_CTRL), 0);
    cfg_write_reg(REG_UNDERFLOW, 32'h4);
    expect_reg(REG_UNDERFLOW, 32'hff, 0, "UNDERFLOW cleared");

    // R change on lane 1
    stop_count = dac_count;
    stop_lane(1);
    estimate = int'((stop_count - start) / 4);
    cfg_write_reg(reg_carrier(1, CARRIER_RATE), 6);
    program_unity_lane(1, 6, 0.9);
    start_lanes(lane_one, PLAY_REALIGN, start);
    plays_now[1].search_low = estimate - 80;
    plays_now[1].search_high = estimate + 400;
    wait_count(start + LATENCY + 6000);
    expect_no_underflow(32'h7, "alternate");
  endtask

  // Carrier 0 disabled and enabled again at once, then fed a fresh stream
  task automatic reenable_zero();
    carrier_stream stream;
    longint low;
    realtime off_time;
    realtime on_time;
    hold[0] = 1'b1;
    supply[0] = 1'b0;
    wait_core(3);
    feed_q[0].delete();
    low = dac_count;
    cfg_write_reg(reg_carrier(0, CARRIER_ENABLE), 0);
    off_time = cfg_ack_time;
    cfg_write_reg(reg_carrier(0, CARRIER_ENABLE), 1);
    on_time = cfg_ack_time;
    $display("BENCH disable and enable %.0f core cycles apart", (on_time - off_time) / (core_period * 1ns));
    poll_reg(reg_lane(0, LANE_CTRL), 3, 0, 400, "lane 0 stopped by the flush");
    stop_play(0, low, cfg_ack_count + 48);
    expect_no_underflow(32'h1, "lane 0 flushed with samples in its ring");
    cfg_write_reg(REG_UNDERFLOW, 32'h1);
    poll_reg(REG_ACTIVE, 1, 1, 400, "carrier 0 active again");
    #(2.0 * 1us);
    stream = new(scramble_of[0]);
    streams[0] = stream;
    set_plan(0, '{1, 0}, '{1, 2}, '{1'b0, 1'b1});
    hold[0] = 1'b0;
    supply[0] = 1'b1;
  endtask

  task automatic run_reenable();
    longint start;
    longint start_one;
    int two [];
    int lane_zero [];
    two = '{0, 1};
    lane_zero = '{0};
    table_load(0, 12);
    set_output_shift(1);
    set_plan(0, '{0, 1}, '{3, 2}, '{1'b0, 1'b0});
    set_plan(1, '{1}, '{1}, '{1'b0});
    enable_carrier(0, scramble_for(0), 4);
    enable_carrier(1, scramble_for(1), 8);
    supply[0] = 1'b1;
    supply[1] = 1'b1;
    program_unity_lane(0, 4, 1.0);
    program_unity_lane(1, 8, 1.0);
    start_lanes(two, PLAY_STRICT, start);
    start_one = start;

    for (int round = 0; round < 4; round++) begin
      wait_count(dac_count + 2500 + 137 * round);
      reenable_zero();
      start_lanes(lane_zero, PLAY_STRICT, start);
      wait_count(start + LATENCY + 500);
    end

    // Disables that land after the decision for carrier 0's next slice, while
    // carrier 1's slice is still on its way to the ring: two slices in flight.
    // Lane 0 restarts 40 DAC cycles behind lane 1's phase, so that every 1024
    // cycles carrier 1 is decided first and carrier 0 right after it, and the
    // disables step across that decision in 12-cycle steps.
    for (int trial = 0; trial <= 9; trial++) begin
      if (trial > 0) wait_count(start + 1024 + 24 + 12 * trial);
      reenable_zero();
      start = start_one + 40 + 1024 * ((dac_count + 800 - start_one) / 1024 + 1);
      arm_lane(0, start, PLAY_STRICT);
      if (dac_count + 20 >= start) fail("lane 0 armed too late for its START");
    end
    wait_count(start + LATENCY + 4000);
    expect_no_underflow(32'h3, "re-enable");
  endtask

  task automatic run_enable_burst();
    longint start;
    int lane_zero [];
    int others [];
    realtime times [8];
    lane_zero = '{0};
    others = new[lanes - 1];
    table_load(0, 12);
    set_output_shift(2);
    set_plan(0, '{0, 1}, '{2, 1}, '{1'b0, 1'b0});
    enable_carrier(0, scramble_for(0), 4);
    supply[0] = 1'b1;
    program_unity_lane(0, 4, 1.0);
    start_lanes(lane_zero, PLAY_STRICT, start);
    for (int c = 1; c < lanes; c++) begin
      others[c - 1] = c;
      cfg_write_reg(reg_carrier(c, CARRIER_SCRAMBLE), 32'(scramble_for(c)));
      cfg_write_reg(reg_carrier(c, CARRIER_RATE), 32);
      program_unity_lane(c, 32, 0.8);
      set_plan(c, '{c % 2}, '{1}, '{1'b0});
    end
    wait_count(start + LATENCY + 2000);

    // Back-to-back enables
    for (int c = 1; c < lanes; c++) begin
      carrier_stream stream;
      cfg_write_reg(reg_carrier(c, CARRIER_ENABLE), 1);
      times[c] = cfg_ack_time;
      scramble_of[c] = scramble_for(c);
      stream = new(scramble_of[c]);
      streams[c] = stream;
    end
    for (int c = 2; c < lanes; c++) begin
      $display("BENCH enable %0d follows %0d after %.0f core cycles", c, c - 1,
               (times[c] - times[c - 1]) / (core_period * 1ns));
    end
    poll_reg(REG_ACTIVE, (32'(1) << lanes) - 1, (32'(1) << lanes) - 1, 200, "every carrier active");
    for (int c = 1; c < lanes; c++) begin
      enabled[c] = 1'b1;
      supply[c] = 1'b1;
    end
    wait_count(dac_count + 1500);
    expect_no_underflow(32'h1, "carrier 0 during the enable burst");
    start_lanes(others, PLAY_STRICT, start);
    wait_count(start + LATENCY + 5000);
    expect_no_underflow(32'hff, "enable burst");
  endtask

  task automatic run_starve_recover();
    longint start;
    int lane_zero [];
    logic [31:0] flags;
    lane_zero = '{0};
    table_load(0, 12);
    set_output_shift(0);

    // Carrier 1 fills its ring and, with its lane stopped, is never eligible
    enable_carrier(1, scramble_for(1), 4);
    set_plan(1, '{0}, '{1}, '{1'b0});
    supply[1] = 1'b1;

    enable_carrier(0, scramble_for(0), 4);
    queue_frame(0, 0, 1'b0, 2);
    queue_frame(0, 1, 1'b0, 30);
    hold_at[0] = (1 + payload_words(make_descriptor(0, 0, 2, 0))) + 1 + 24;
    set_plan(0, '{0}, '{2}, '{1'b0});
    program_unity_lane(0, 4, 0.5);
    start_lanes(lane_zero, PLAY_UNDERFLOW, start);
    plays_now[0].expect_underflow = 1'b1;

    poll_reg(REG_UNDERFLOW, 1, 1, 2000, "lane 0 to starve");
    #(4.0 * 1us);
    expect_reg(REG_ACTIVE, 3, 3, "ACTIVE while starving");
    hold[0] = 1'b0;
    supply[0] = 1'b1;
    cfg_write_reg(REG_UNDERFLOW, 1);
    wait_count(dac_count + 6000);
    cfg_read_reg(REG_UNDERFLOW, flags);
    $display("BENCH UNDERFLOW after recovery reads 0x%02h", flags);
  endtask

  // Two carriers playing, used around the resets
  task automatic start_traffic(output longint start);
    int two [];
    two = '{0, 1};
    set_output_shift(1);
    set_plan(0, '{0, 0}, '{1, 2}, '{1'b0, 1'b0});
    set_plan(1, '{1}, '{1}, '{1'b0});
    enable_carrier(0, scramble_for(0), 4);
    enable_carrier(1, scramble_for(1), 8);
    supply[0] = 1'b1;
    supply[1] = 1'b1;
    program_unity_lane(0, 4, 1.0);
    program_unity_lane(1, 8, 1.0);
    start_lanes(two, PLAY_STRICT, start);
  endtask

  task automatic enter_datapath_reset();
    feeder_flush = 1'b1;
    wait_core(2);
    for (int c = 0; c < 8; c++) plays_now[c] = null;
  endtask

  task automatic run_reset_core();
    longint start;
    int sent_before;
    logic [31:0] lane_start;
    table_load(0, 12);
    start_traffic(start);
    wait_count(start + LATENCY + 3000);
    cfg_read_reg(reg_lane(1, LANE_START), lane_start);

    quiet_point();
    rst_core_n = 1'b0;
    enter_datapath_reset();
    sent_before = inject_sent;
    inject_q.push_back(make_word(4'd0, 1'b0, 32'hc0de_0001));
    wait_core(20);
    if (inject_sent != sent_before) fail("a frame word transferred during the core reset");
    quiet_point();
    rst_core_n = 1'b1;
    for (int c = 0; c < 8; c++) enabled[c] = 1'b0;

    // A core register access from the first register cycle
    cfg_write_reg(reg_carrier(1, CARRIER_SCRAMBLE), 32'h2_5a5a);
    while (inject_sent == sent_before) @(posedge clk_core);

    expect_reg(reg_carrier(1, CARRIER_SCRAMBLE), 32'h3ffff, 32'h2_5a5a, "write issued at the reset release");
    expect_reg(REG_ACTIVE, 32'hff, 0, "ACTIVE after the core reset");
    expect_reg(reg_carrier(0, CARRIER_ENABLE), 1, 0, "CARRIER after the core reset");
    expect_reg(reg_carrier(0, CARRIER_SCRAMBLE), 32'h3ffff, 1, "SCRAMBLE after the core reset");
    expect_reg(reg_carrier(1, CARRIER_RATE), 32'h3f, 4, "RATE after the core reset");
    expect_reg(reg_carrier(0, CARRIER_FRAMES), 32'hffffffff, 0, "FRAMES after the core reset");
    expect_reg(reg_carrier(0, CARRIER_DUMMIES), 32'hffffffff, 0, "DUMMIES after the core reset");
    expect_reg(REG_SLICES, 32'hffffffff, 0, "SLICES after the core reset");
    expect_reg(REG_DROP_COUNT, 32'hffffffff, 1, "DROP_COUNT counts the word for a disabled carrier");
    drops_expected = 1;
    expect_reg(REG_SCRATCH, 32'hffffffff, 32'h5c0f_fee1, "SCRATCH kept");
    expect_reg(reg_lane(1, LANE_RATIO), 32'h3f, 8, "RATIO kept");
    expect_reg(reg_lane(1, LANE_START), 32'hffffffff, lane_start, "START kept");
    expect_reg(reg_lane(1, LANE_FREQ), 32'hffffffff, lane_freq[1], "FREQ kept");
    expect_reg(reg_lane(0, LANE_GAIN), 32'hffff, lane_gain[0], "GAIN kept");
    expect_reg(REG_OUTPUT, 32'h7, 1, "OUTPUT kept");
    expect_reg(reg_lane(0, LANE_CTRL), 32'h3, 32'h1, "armed lane waits for START");
    begin
      longint count;
      read_count(count);
    end

    // Armed lanes start again at their START, on empty rings
    wait_count(longint'(lane_start) + 200);
    expect_reg(reg_lane(1, LANE_CTRL), 32'h3, 32'h3, "lane running again after START");
    expect_reg(REG_UNDERFLOW, 32'h3, 32'h3, "UNDERFLOW of lanes on empty rings");
    cfg_write_reg(reg_lane(0, LANE_CTRL), 0);
    cfg_write_reg(reg_lane(1, LANE_CTRL), 0);
    cfg_write_reg(REG_UNDERFLOW, 32'hff);

    table_load(0, 12);
    start_traffic(start);
    wait_count(start + LATENCY + 4000);
    expect_no_underflow(32'h3, "after the core reset");

    // A SLICES read whose acknowledge is on its way to the register port
    // when the core reset falls. The reset falls a quarter core cycle ahead
    // of the first register edge that could take the acknowledge, so the
    // read waits for the reset and reads the value after it.
    begin
      logic [31:0] slices_before;
      cfg_read_reg(REG_SLICES, slices_before);
      if (slices_before == 0) fail("no slices before the second core reset");
      cut_done = 1'b0;
      fork
        begin
          logic [31:0] value;
          cfg_read_reg(REG_SLICES, value);
          slices_cut = value;
          cut_done = 1'b1;
        end
      join_none
      wait (cfg_req === 1'b1);
      @(posedge clk_cfg);
      #((cfg_period - core_period / 4.0) * 1ns);
      rst_core_n = 1'b0;
      enter_datapath_reset();
      wait_core(20);
      quiet_point();
      rst_core_n = 1'b1;
      for (int c = 0; c < 8; c++) enabled[c] = 1'b0;
      drops_expected = 0;
      wait (cut_done);
      if (slices_cut != 0) begin
        fail($sformatf("SLICES read across the core reset reads %0d, %0d before it", slices_cut, slices_before));
      end
    end
  endtask

  task automatic run_reset_dac();
    longint start;
    int sent_before;
    logic [31:0] drops_before;
    logic [31:0] slices_before;
    logic [31:0] slices_after;
    table_load(0, 12);
    start_traffic(start);
    wait_count(start + LATENCY + 3000);
    cfg_read_reg(REG_DROP_COUNT, drops_before);
    cfg_read_reg(REG_SLICES, slices_before);

    quiet_point();
    rst_dac_n = 1'b0;
    enter_datapath_reset();
    sent_before = inject_sent;
    inject_q.push_back(make_word(4'd0, 1'b0, 32'hda0c_0001));
    wait_core(20);
    if (inject_sent != sent_before) fail("a frame word transferred during the DAC reset");
    quiet_point();
    rst_dac_n = 1'b1;

    // A DAC register write from the first register cycle
    cfg_write_reg(reg_lane(0, LANE_FREQ), 32'h1357_9bdf);
    while (inject_sent == sent_before) @(posedge clk_core);

    expect_reg(reg_lane(0, LANE_FREQ), 32'hffffffff, 32'h1357_9bdf, "write issued at the reset release");
    expect_reg(reg_lane(0, LANE_CTRL), 32'h3, 0, "LANE after the DAC reset");
    expect_reg(reg_lane(1, LANE_RATIO), 32'h3f, 4, "RATIO after the DAC reset");
    expect_reg(reg_lane(1, LANE_GAIN), 32'hffff, 32'h8000, "GAIN after the DAC reset");
    expect_reg(reg_lane(1, LANE_SHIFT), 32'h1f, 4, "SHIFT after the DAC reset");
    expect_reg(reg_lane(1, LANE_FREQ), 32'hffffffff, 0, "FREQ after the DAC reset");
    expect_reg(reg_lane(1, LANE_START), 32'hffffffff, 0, "START after the DAC reset");
    expect_reg(REG_OUTPUT, 32'h7, 0, "OUTPUT after the DAC reset");
    expect_reg(REG_UNDERFLOW, 32'hff, 0, "UNDERFLOW after the DAC reset");
    expect_reg(REG_SCRATCH, 32'hffffffff, 32'h5c0f_fee1, "SCRATCH kept");
    expect_reg(reg_carrier(0, CARRIER_ENABLE), 1, 1, "CARRIER kept");
    expect_reg(reg_carrier(1, CARRIER_SCRAMBLE), 32'h3ffff, 32'(scramble_of[1]), "SCRAMBLE kept");
    expect_reg(reg_carrier(1, CARRIER_RATE), 32'h3f, 8, "RATE kept");
    expect_reg(REG_DROP_COUNT, 32'hffffffff, drops_before + 1, "DROP_COUNT counts the word awaiting a descriptor");
    drops_expected++;
    cfg_read_reg(REG_SLICES, slices_after);
    if (slices_after < slices_before) fail("SLICES went back over the DAC reset");
    poll_reg(REG_ACTIVE, 3, 3, 200, "carriers active again");
    begin
      longint count;
      read_count(count);
    end

    // Fresh contexts wait for a descriptor
    #(1.0 * 1us);
    for (int c = 0; c < 2; c++) begin
      carrier_stream stream;
      stream = new(scramble_of[c]);
      streams[c] = stream;
    end
    set_output_shift(1);
    set_plan(0, '{1, 0}, '{1, 1}, '{1'b0, 1'b0});
    set_plan(1, '{0}, '{2}, '{1'b0});
    supply[0] = 1'b1;
    supply[1] = 1'b1;
    program_unity_lane(0, 4, 1.0);
    program_unity_lane(1, 8, 1.0);
    begin
      int two [];
      two = '{0, 1};
      start_lanes(two, PLAY_STRICT, start);
    end
    wait_count(start + LATENCY + 4000);
    expect_no_underflow(32'h3, "after the DAC reset");

    // Test mode bypasses the reset synchronizers. A DAC reset pulse that
    // falls between two clock edges, while both lanes play, must still leave
    // the composite at zero, as every lane is disarmed by it.
    enter_datapath_reset();
    capture_on = 1'b0;
    scan_mode = 1'b1;
    do quiet_point(); while (dac_i === 16'd0 || dac_q === 16'd0);
    rst_dac_n = 1'b0;
    #(1.0 * 1ns);
    rst_dac_n = 1'b1;
    for (int edge_index = 0; edge_index < 8; edge_index++) begin
      @(posedge clk_dac);
      if (dac_i !== 16'd0 || dac_q !== 16'd0) begin
        fail($sformatf("composite (%0d, %0d) in DAC cycle %0d after a reset pulse in test mode",
                       $signed(dac_i), $signed(dac_q), edge_index));
      end
    end
    wait_core(8);
    scan_mode = 1'b0;
  endtask

  task automatic run_reset_cfg();
    longint start;
    logic [31:0] drops_before;
    logic [31:0] value;
    int guard;
    table_load(0, 12);
    start_traffic(start);
    wait_count(start + LATENCY + 2000);
    cfg_read_reg(REG_DROP_COUNT, drops_before);
    cfg_write_reg(reg_lane(2, LANE_FREQ), 32'h0bad_f00d);

    // A core register write cut by the register-port reset
    @(posedge clk_cfg);
    #(1.0 * 1ns);
    cfg_write = 1'b1;
    cfg_addr = reg_carrier(lanes - 1, CARRIER_RATE);
    cfg_wdata = 32'd17;
    cfg_req = 1'b1;
    repeat (2) @(posedge clk_cfg);
    quiet_point();
    rst_cfg_n = 1'b0;
    cfg_req = 1'b0;
    guard = 0;
    repeat (6) begin
      @(posedge clk_cfg);
      if (cfg_ack !== 1'b0 && guard > 0) fail("cfg_ack high while the register port is in reset");
      guard++;
    end
    quiet_point();
    rst_cfg_n = 1'b1;
    inject_q.push_back(make_word(4'(lanes - 1), 1'b1, 32'h0001_0000));

    // Access from the first register cycle after the release
    cfg_read_reg(reg_carrier(lanes - 1, CARRIER_RATE), value);
    if (value != 4 && value != 17) fail($sformatf("RATE cut by the reset reads %0d", value));
    $display("BENCH write cut by the register-port reset %s", value == 17 ? "took effect" : "was dropped");
    cfg_write_reg(reg_carrier(lanes - 1, CARRIER_RATE), 9);
    for (int n = 0; n < 6; n++) expect_reg(reg_carrier(lanes - 1, CARRIER_RATE), 32'h3f, 9, "RATE after the rewrite");

    expect_reg(REG_SCRATCH, 32'hffffffff, 0, "SCRATCH after the register-port reset");
    expect_reg(REG_ID, 32'hffff_ff0f, {16'h574D, 8'h01, 8'(lanes)}, "ID");
    expect_reg(reg_carrier(0, CARRIER_ENABLE), 1, 1, "CARRIER kept");
    expect_reg(reg_lane(2, LANE_FREQ), 32'hffffffff, 32'h0bad_f00d, "FREQ kept");
    expect_reg(reg_lane(0, LANE_CTRL), 32'h3, 32'h3, "lane 0 still running");
    expect_reg(REG_DROP_COUNT, 32'hffffffff, drops_before + 1, "DROP_COUNT counts the word for a disabled carrier");
    drops_expected++;
    begin
      longint count;
      read_count(count);
    end

    // Traffic goes on; a third carrier starts after the reset
    enable_carrier(2, scramble_for(2), 4);
    set_plan(2, '{0}, '{1}, '{1'b0});
    supply[2] = 1'b1;
    program_unity_lane(2, 16, 1.0);
    cfg_write_reg(reg_carrier(2, CARRIER_RATE), 16);
    begin
      int lane_two [];
      lane_two = '{2};
      start_lanes(lane_two, PLAY_STRICT, start);
    end
    wait_count(start + LATENCY + 4000);
    expect_no_underflow(32'h7, "after the register-port reset");
  endtask

  // Watchdog

  initial begin
    real limit_us;
    limit_us = 2000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    // verilator lint_off ZERODLY
    #(limit_us * 1us);
    // verilator lint_on ZERODLY
    fail("watchdog");
  end

  // Main

  initial begin
    logic [31:0] seed;
    void'($value$plusargs("test=%s", test_name));
    seed = 32'h57_4d01;
    foreach (test_name[n]) seed = seed * 33 + 32'(test_name[n]);
    rng = new(seed);
    tbl = new();
    layout = new();
    fill_apsk(layout, 1.0);
    for (int c = 0; c < 8; c++) begin
      hold_at[c] = -1;
      lane_ratio[c] = 4;
      lane_gain[c] = 32'h8000;
      lane_shift[c] = 4;
      lane_freq[c] = 0;
      scramble_of[c] = 18'h00001;
    end

    #(100.0 * 1ns);
    quiet_point();
    rst_cfg_n = 1'b1;
    rst_core_n = 1'b1;
    rst_dac_n = 1'b1;
    feeder_on = 1'b1;
    wait (epoch_now != null);
    wait_core(4);
    bench_setup();

    case (test_name)
      "workload": run_workload();
      "reset_core": run_reset_core();
      "reset_dac": run_reset_dac();
      "reset_cfg": run_reset_cfg();
      "constellations": run_constellations();
      "frame_port": run_frame_port();
      "table_writes": run_table_writes();
      "alone": run_alone();
      "alternate": run_alternate();
      "reenable": run_reenable();
      "enable_burst": run_enable_burst();
      "starve_recover": run_starve_recover();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
