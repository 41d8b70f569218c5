// A carrier enabled again after playing gets no slice and no dummy frame before its first descriptor
module reenable_idle_tb;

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

  // Carrier a plays throughout, carrier b is enabled and disabled around it
  localparam int CARRIER_A = 0;
  localparam int CARRIER_B = 1;
  localparam int RATIO_A = 4;
  localparam int RATIO_B = 4;
  localparam longint LEAD = 1000;
  localparam int SUPPLY_WORDS = 48;

  // Gaps from the enable to the disable of an idle b, and from the enable
  // of b to its first frame, in ns
  localparam real IDLE_GAPS [11] = '{0.0, 400.0, 800.0, 1200.0, 1600.0, 2000.0, 2400.0, 2800.0,
                                      3200.0, 3600.0, 4000.0};
  localparam real LATE_FRAMES [3] = '{1500.0, 3000.0, 5000.0};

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

  prng rng;
  symbol_table tbl;
  symbol_table layout;
  carrier_stream streams [8];
  lane_play plays_now [8];
  epoch_record epoch;
  int lanes;
  int shift_a;
  int shift_b;
  int gain_a;
  int gain_b;
  logic [17:0] scramble_a = 18'h00001;
  logic [17:0] scramble_b = 18'h2b6e5;
  logic [31:0] freq_a = 32'h0521_7c3b;
  logic [31:0] freq_b = 32'hf6a3_0e51;

  bit capture_on = 1'b1;
  longint dac_count = -1;
  int dac_high_edges = 0;

  frame_word_t feed_q [8][$];
  bit supply [8];
  int plan_mod [8][$];
  int plan_slots [8][$];
  bit plan_pilots [8][$];
  int plan_pos [8];
  bit offered = 1'b0;
  int offer_carrier = 0;
  frame_word_t offer_word;
  int round_robin = 0;

  int cfg_ticket_next = 0;
  int cfg_ticket_serving = 0;
  longint cfg_ack_count = -1;
  realtime cfg_ack_time = 0;
  bit watch_underflow = 1'b0;

  task automatic fail(string message);
    $error("%s", message);
    $display("TEST FAIL %s (at %.1f ns)", message, $realtime / 1ns);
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

  // Frame feeder, a word for carrier c only where frm_space[c] was 1 the cycle before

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

  function automatic void queue_plan_frame(int c);
    int position;
    position = plan_pos[c] % plan_mod[c].size();
    queue_frame(c, plan_mod[c][position], plan_pilots[c][position], plan_slots[c][position]);
    plan_pos[c]++;
  endfunction

  always @(posedge clk_core) begin
    logic [7:0] space_seen;
    space_seen = frm_space;

    if (offered && !(frm_valid === 1'b1 && frm_ready === 1'b1)) feed_q[offer_carrier].push_front(offer_word);
    offered = 1'b0;

    for (int c = 0; c < 8; c++) begin
      if (supply[c] && plan_mod[c].size() > 0 && feed_q[c].size() < SUPPLY_WORDS) queue_plan_frame(c);
    end
    for (int step = 1; step <= 8; step++) begin
      int c;
      c = (round_robin + step) % 8;
      if (feed_q[c].size() > 0 && space_seen[c] === 1'b1) begin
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

  // Register access, four-phase. Processes take turns in the order they
  // asked, so the underflow watch is never starved by a polling loop.

  task automatic cfg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int guard;
    int ticket;
    ticket = cfg_ticket_next;
    cfg_ticket_next++;
    while (cfg_ticket_serving != ticket) @(posedge clk_cfg);
    @(posedge clk_cfg);
    #(1.0 * 1ns);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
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
    cfg_ticket_serving++;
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
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data & mask, wanted & mask));
    end
  endtask

  task automatic poll_reg(logic [11:0] address, logic [31:0] mask, logic [31:0] wanted, int tries, string what);
    logic [31:0] data;
    for (int n = 0; n < tries; n++) begin
      cfg_read_reg(address, data);
      if ((data & mask) == (wanted & mask)) return;
    end
    fail($sformatf("timed out waiting for %s: register 0x%03h reads 0x%08h, expected 0x%08h",
                   what, address, data & mask, wanted & mask));
  endtask

  task automatic wait_count(longint target);
    while (dac_count < target) @(posedge clk_dac);
  endtask

  // Underflow watch

  // UNDERFLOW is read every 2 us between the other accesses, so a lane
  // that runs dry fails the run close to the time it happened.
  task automatic check_underflow(string when);
    logic [31:0] flags;
    cfg_read_reg(REG_UNDERFLOW, flags);
    if (flags[CARRIER_A]) begin
      fail($sformatf("UNDERFLOW reads 0x%02h %s, read at count %0d: lane %0d (carrier a, R = %0d) ran dry, its bit is due to stay 0",
                     flags[7:0], when, cfg_ack_count, CARRIER_A, RATIO_A));
    end
    if (flags[CARRIER_B]) begin
      fail($sformatf("UNDERFLOW reads 0x%02h %s, read at count %0d: lane %0d (carrier b) ran dry, its bit is due to stay 0",
                     flags[7:0], when, cfg_ack_count, CARRIER_B));
    end
  endtask

  initial begin
    wait (watch_underflow);
    while (watch_underflow) begin
      #(2.0 * 1us);
      if (watch_underflow) check_underflow("during the run");
    end
  end

  // Slices granted to b before its first descriptor. These are counted and
  // reported at the end, so that the port checks fail first where they can.

  bit b_waiting = 1'b0;
  bit b_enable_seen = 1'b0;
  int early_grants = 0;

  always @(posedge clk_core) begin
    if (dut.carrier_enable[CARRIER_B] && !b_enable_seen) b_waiting = 1'b1;
    b_enable_seen = dut.carrier_enable[CARRIER_B];
    if (frm_valid === 1'b1 && frm_ready === 1'b1 && frm_start === 1'b1 && frm_carrier == 4'(CARRIER_B)) begin
      b_waiting = 1'b0;
    end
    if (dut.u_slice_scheduler.grant && dut.u_slice_scheduler.win_carrier == 4'(CARRIER_B) && b_waiting) begin
      early_grants++;
      if (early_grants <= 4) begin
        $display("NOTE slice granted to carrier %0d before its first descriptor, region level %0d (at %.1f ns)",
                 CARRIER_B, dut.ib_level[CARRIER_B], $realtime / 1ns);
      end
    end
  end

  // Carriers and lanes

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

  task automatic set_output_shift(int value);
    longint low;
    low = dac_count;
    cfg_write_reg(REG_OUTPUT, value);
    epoch.skip(low, cfg_ack_count + 48);
    epoch.set_shift(cfg_ack_count + 48, value);
  endtask

  task automatic program_lane(int c, int ratio, int gain, int shift, logic [31:0] freq);
    cfg_write_reg(reg_lane(c, LANE_RATIO), ratio);
    cfg_write_reg(reg_lane(c, LANE_GAIN), gain);
    cfg_write_reg(reg_lane(c, LANE_SHIFT), shift);
    cfg_write_reg(reg_lane(c, LANE_FREQ), freq);
  endtask

  task automatic arm_lane(int c, int ratio, int gain, int shift, logic [31:0] freq);
    logic [31:0] value;
    longint start;
    lane_play play;
    carrier_stream stream;
    cfg_read_reg(REG_COUNT, value);
    start = longint'(value) + LEAD;
    cfg_write_reg(reg_lane(c, LANE_START), 32'(start));
    cfg_write_reg(reg_lane(c, LANE_CTRL), 1);
    if (dac_count + 20 >= start) fail($sformatf("lane %0d armed at count %0d, too late for START %0d", c, dac_count, start));
    stream = streams[c];
    play = new(c, stream, start, ratio, gain, shift, freq, PLAY_STRICT);
    epoch.plays.push_back(play);
    plays_now[c] = play;
  endtask

  function automatic void stop_play(int c, longint low, longint high);
    if (plays_now[c] != null) begin
      plays_now[c].stop_low = low;
      plays_now[c].stop_high = high;
      epoch.skip(low, high);
    end
    plays_now[c] = null;
  endfunction

  // b stopped by a disable; its lane is flushed with samples in the ring
  task automatic stop_b();
    longint low;
    low = dac_count;
    cfg_write_reg(reg_carrier(CARRIER_B, CARRIER_ENABLE), 0);
    poll_reg(reg_lane(CARRIER_B, LANE_CTRL), 3, 0, 400, "lane b stopped by the flush");
    stop_play(CARRIER_B, low, cfg_ack_count + 48);
    poll_reg(REG_ACTIVE, 32'(1) << CARRIER_B, 0, 400, "carrier b stopped");
  endtask

  // b enabled, its two frames sent after a wait, played on its lane into
  // the dummy frames that follow them, and stopped
  task automatic play_b(real wait_ns, string when);
    logic [31:0] frames_before;
    logic [31:0] dummies_before;
    logic [31:0] value;
    carrier_stream stream;
    cfg_read_reg(reg_carrier(CARRIER_B, CARRIER_FRAMES), frames_before);
    cfg_read_reg(reg_carrier(CARRIER_B, CARRIER_DUMMIES), dummies_before);
    stream = new(scramble_b);
    streams[CARRIER_B] = stream;
    cfg_write_reg(reg_carrier(CARRIER_B, CARRIER_ENABLE), 1);
    poll_reg(REG_ACTIVE, 32'(1) << CARRIER_B, 32'(1) << CARRIER_B, 400, $sformatf("carrier b active %s", when));
    if (wait_ns > 0.0) #(wait_ns * 1ns);

    // No dummy frame while b waits for its first descriptor
    cfg_read_reg(reg_carrier(CARRIER_B, CARRIER_DUMMIES), value);
    if (value != dummies_before) begin
      fail($sformatf("DUMMIES of carrier b reads %0d %.1f us after its enable %s, before any descriptor; due %0d",
                     value, wait_ns / 1000.0, when, dummies_before));
    end

    queue_frame(CARRIER_B, 0, 1'b0, 1);
    queue_frame(CARRIER_B, 1, 1'b0, 1);
    arm_lane(CARRIER_B, RATIO_B, gain_b, shift_b, freq_b);

    // Both frames started, then a dummy frame once the input ran out
    poll_reg(reg_carrier(CARRIER_B, CARRIER_DUMMIES), 32'hffffffff, dummies_before + 1, 400,
             $sformatf("the dummy frame after b's two frames %s", when));
    expect_reg(reg_carrier(CARRIER_B, CARRIER_FRAMES), 32'hffffffff, frames_before + 2,
               $sformatf("FRAMES of carrier b after its two frames %s", when));
    stop_b();
  endtask

  // b enabled again while idle and disabled before any descriptor
  task automatic idle_b(real gap_ns);
    logic [31:0] dummies_before;
    realtime on_time;
    cfg_read_reg(reg_carrier(CARRIER_B, CARRIER_DUMMIES), dummies_before);
    cfg_write_reg(reg_carrier(CARRIER_B, CARRIER_ENABLE), 1);
    on_time = cfg_ack_time;
    if (gap_ns > 0.0) #(gap_ns * 1ns);
    cfg_write_reg(reg_carrier(CARRIER_B, CARRIER_ENABLE), 0);
    $display("BENCH b enabled at %.1f ns and disabled %.0f ns later", on_time / 1ns, (cfg_ack_time - on_time) / 1ns);
    poll_reg(REG_ACTIVE, 32'(1) << CARRIER_B, 0, 400, "idle carrier b stopped");
    poll_reg(reg_lane(CARRIER_B, LANE_CTRL), 3, 0, 400, "idle lane b stopped");
    expect_reg(reg_carrier(CARRIER_B, CARRIER_DUMMIES), 32'hffffffff, dummies_before,
               $sformatf("DUMMIES of carrier b, enabled for %.1f us without a descriptor", gap_ns / 1000.0));
  endtask

  // Main

  initial begin
    logic [31:0] id;
    string summary;
    int mismatches;

    rng = new(32'h5243_4e31);
    tbl = new();
    layout = new();
    fill_apsk(layout, 1.0);

    #(100.0 * 1ns);
    @(negedge clk_dac);
    #(1.0 * 1ns);
    rst_cfg_n = 1'b1;
    rst_core_n = 1'b1;
    rst_dac_n = 1'b1;
    wait (dac_count >= 0);

    cfg_read_reg(REG_ID, id);
    if (id[31:16] !== 16'h574D) fail($sformatf("ID reads 0x%08h, due 0x574D in bits 31:16", id));
    lanes = int'(id[3:0]);
    $display("BENCH re-enable of an idle carrier, LANES %0d, clk_core %.3f ns", lanes, core_period);

    // QPSK and 8PSK entries
    for (int a = 0; a < 12; a++) begin
      cfg_write_reg(12'(REG_TABLE + a), layout.entry[a]);
      tbl.entry[a] = layout.entry[a];
    end
    set_output_shift(1);

    // Lane settings, kept by the DAC register file over every flush
    shift_a = unity_shift(RATIO_A);
    gain_a = int'($floor(real'(unity_gain(RATIO_A)) * 0.8 + 0.5));
    shift_b = unity_shift(RATIO_B);
    gain_b = int'($floor(real'(unity_gain(RATIO_B)) * 0.7 + 0.5));
    program_lane(CARRIER_A, RATIO_A, gain_a, shift_a, freq_a);
    program_lane(CARRIER_B, RATIO_B, gain_b, shift_b, freq_b);
    cfg_write_reg(reg_carrier(CARRIER_B, CARRIER_SCRAMBLE), 32'(scramble_b));
    cfg_write_reg(reg_carrier(CARRIER_B, CARRIER_RATE), RATIO_B);

    // Carrier a alone at R = 4, fed without a break
    streams[CARRIER_A] = new(scramble_a);
    set_plan(CARRIER_A, '{0, 1, 0}, '{2, 1, 1}, '{1'b0, 1'b0, 1'b0});
    cfg_write_reg(reg_carrier(CARRIER_A, CARRIER_SCRAMBLE), 32'(scramble_a));
    cfg_write_reg(reg_carrier(CARRIER_A, CARRIER_RATE), RATIO_A);
    cfg_write_reg(reg_carrier(CARRIER_A, CARRIER_ENABLE), 1);
    supply[CARRIER_A] = 1'b1;
    poll_reg(REG_ACTIVE, 32'(1) << CARRIER_A, 32'(1) << CARRIER_A, 400, "carrier a active");
    arm_lane(CARRIER_A, RATIO_A, gain_a, shift_a, freq_a);
    wait_count(plays_now[CARRIER_A].start + LATENCY + 600);
    watch_underflow = 1'b1;

    // Idle re-enables over a sweep of gaps, each after a play of b
    foreach (IDLE_GAPS[n]) begin
      play_b(0.0, $sformatf("ahead of gap %0d", n));
      idle_b(IDLE_GAPS[n]);
    end

    // Frames sent some time after the re-enable
    play_b(0.0, "ahead of the late frames");
    foreach (LATE_FRAMES[n]) play_b(LATE_FRAMES[n], $sformatf("with frames %.1f us late", LATE_FRAMES[n] / 1000.0));

    #(4.0 * 1us);
    watch_underflow = 1'b0;
    check_underflow("at the end");
    expect_reg(REG_ACTIVE, 32'hff, 32'(1) << CARRIER_A, "ACTIVE at the end");
    expect_reg(reg_lane(CARRIER_A, LANE_CTRL), 3, 3, "lane a running at the end");
    expect_reg(reg_carrier(CARRIER_A, CARRIER_DUMMIES), 32'hffffffff, 0, "DUMMIES of carrier a");
    expect_reg(REG_DROP_COUNT, 32'hffffffff, 0, "DROP_COUNT");

    // Composite against the model: a throughout, b's frames from its first sample on
    capture_on = 1'b0;
    mismatches = epoch.check(summary);
    $display("CHECK %s", summary);
    if (mismatches > 0) fail($sformatf("%0d composite cycles differ from the model (first ones above), due 0", mismatches));
    if (early_grants > 0) begin
      fail($sformatf("%0d slices granted to carrier b before its first descriptor, due none", early_grants));
    end
    $display("TEST PASS reenable_idle: %0d idle gaps and %0d late starts, lane a never ran dry",
             $size(IDLE_GAPS), $size(LATE_FRAMES));
    $finish;
  end

  // Watchdog

  initial begin
    #(3000.0 * 1us);
    fail("watchdog at 3000 us");
  end

endmodule
