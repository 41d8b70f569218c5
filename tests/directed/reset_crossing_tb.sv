// Each datapath reset reaches the other domain's kept registers only on that domain's clock edges
`define CORE_INPUT(path) always @(dut.path) input_changed(`"path`", 0);
`define DAC_INPUT(path) always @(dut.path) input_changed(`"path`", 1);

module reset_crossing_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Watched inputs of the registers that keep their values over the other
  // domain's reset: those from the core datapath change only on clk_core
  // edges, those from the DAC datapath only on clk_dac edges.
  `CORE_INPUT(u_core_regs.carrier_active)
  `CORE_INPUT(u_core_regs.carrier_open)
  `CORE_INPUT(u_core_regs.datapath_up)
  `CORE_INPUT(u_core_regs.ev_slice)
  `CORE_INPUT(u_core_regs.ev_drop)
  `CORE_INPUT(u_core_regs.ev_overflow)
  `CORE_INPUT(u_core_regs.ev_bad_tag)
  `CORE_INPUT(u_core_regs.ev_frame)
  `CORE_INPUT(u_core_regs.ev_dummy)
  `CORE_INPUT(u_core_regs.ev_carrier)
  `CORE_INPUT(u_symbol_table.rd_en)
  `CORE_INPUT(u_symbol_table.rd_addr)
  `DAC_INPUT(u_dac_regs.count)
  `DAC_INPUT(u_dac_regs.lane_running)
  `DAC_INPUT(u_dac_regs.lane_flush)
  `DAC_INPUT(u_dac_regs.ev_underflow)

  import wittenoom_model_pkg::*;
  import bench_pkg::*;

  typedef struct packed {
    logic [3:0] tag;
    logic start;
    logic [7:0] pls;
    logic [31:0] data;
  } frame_word_t;

  localparam int CARRIERS = 3;
  localparam int RATIOS [CARRIERS] = '{4, 8, 16};
  localparam longint LEAD = 1000;
  localparam int SUPPLY_WORDS = 48;
  localparam int OUTPUT_SHIFT = 2;
  localparam logic [31:0] SCRATCH_VALUE = 32'h7e5e_7c0d;

  // Reset falls, as fractions of the receiving clock's period after its edge
  localparam real PHASES [3] = '{0.25, 0.75, 0.5};
  localparam int HOLD_CYCLES [3] = '{24, 9, 40};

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
  symbol_table layout;
  logic [17:0] scramble [CARRIERS];
  logic [31:0] freq [CARRIERS];
  int gain [CARRIERS];
  logic [31:0] lane_start [CARRIERS];
  longint dac_count = -1;
  int dac_high_edges = 0;

  frame_word_t feed_q [8][$];
  bit supply [8];
  bit feeder_flush = 1'b0;
  bit offered = 1'b0;
  int offer_carrier = 0;
  frame_word_t offer_word;
  int round_robin = 0;

  int cfg_ticket_next = 0;
  int cfg_ticket_serving = 0;
  bit reader_on = 1'b0;
  int reads_done = 0;

  task automatic fail(string message);
    $error("%s", message);
    $display("TEST FAIL %s (at %.1f ns)", message, $realtime / 1ns);
    $finish;
  endtask

  // Edge times and the crossing check

  realtime core_edge = -1.0;
  realtime dac_edge = -1.0;
  realtime core_fall = -1.0;
  realtime dac_fall = -1.0;
  bit watching = 1'b0;
  int core_changes = 0;
  int dac_changes = 0;
  int violations = 0;
  string first_violation = "";

  always @(posedge clk_core) core_edge = $realtime;
  always @(posedge clk_dac) dac_edge = $realtime;

  // A register input of one domain may change only in the time step of that
  // domain's clock edge. Under the domain's own reset it changes at once,
  // which is allowed, so each side is checked while its own pin is high.
  function automatic void input_changed(string name, int side);
    string clock_name;
    string reset_name;
    realtime edge_time;
    realtime fall_time;
    string note;
    if (side == 0) begin
      core_changes++;
      if (!watching || rst_core_n !== 1'b1 || $realtime == core_edge) return;
      clock_name = "clk_core";
      reset_name = "rst_dac_n";
      edge_time = core_edge;
      fall_time = dac_fall;
    end else begin
      dac_changes++;
      if (!watching || rst_dac_n !== 1'b1 || $realtime == dac_edge) return;
      clock_name = "clk_dac";
      reset_name = "rst_core_n";
      edge_time = dac_edge;
      fall_time = core_fall;
    end
    violations++;
    note = $sformatf("%s changed at %.3f ns, %.3f ns after the %s edge, %s fell at %.3f ns",
                     name, $realtime / 1ns, (($realtime - edge_time) / 1ns), clock_name, reset_name, fall_time / 1ns);
    if (violations == 1) first_violation = note;
    if (violations <= 16) $display("VIOLATION %s", note);
  endfunction

  // Sample counter from the DAC datapath's reset release

  always @(posedge clk_dac) begin
    if (rst_dac_n && rst_core_n) dac_high_edges++;
    else dac_high_edges = 0;
    if (dac_high_edges == 2) dac_count = 0;
    else if (dac_high_edges > 2) dac_count++;
    else dac_count = -1;
  end

  // Frame feeder, a word for carrier c only where frm_space[c] was 1 the cycle before

  function automatic void queue_frame(int c);
    frame_word_t word;
    logic [31:0] desc;
    int modulation;
    modulation = rng.below(2);
    desc = make_descriptor(modulation, 1'b0, 1 + rng.below(2), 8'(rng.next()));
    word.tag = 4'(c);
    word.start = 1'b1;
    word.pls = 8'(rng.next());
    word.data = desc;
    feed_q[c].push_back(word);
    for (int n = 0; n < payload_words(desc); n++) begin
      word.start = 1'b0;
      word.data = rng.next();
      feed_q[c].push_back(word);
    end
  endfunction

  always @(posedge clk_core) begin
    logic [7:0] space_seen;
    space_seen = frm_space;

    if (offered && !(frm_valid === 1'b1 && frm_ready === 1'b1) && !feeder_flush) begin
      feed_q[offer_carrier].push_front(offer_word);
    end
    offered = 1'b0;

    if (feeder_flush) begin
      for (int c = 0; c < 8; c++) begin
        feed_q[c].delete();
        supply[c] = 1'b0;
      end
      feeder_flush = 1'b0;
    end

    for (int c = 0; c < 8; c++) begin
      if (supply[c] && feed_q[c].size() < SUPPLY_WORDS) queue_frame(c);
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

  // Register access, four-phase. Processes take turns in the order they asked.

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

  // Reads in the background of every step, resets included
  initial begin
    logic [11:0] addresses [5];
    logic [31:0] value;
    addresses = '{REG_COUNT, REG_SLICES, reg_carrier(0, CARRIER_FRAMES), reg_lane(1, LANE_CTRL), REG_ACTIVE};
    wait (reader_on);
    forever begin
      foreach (addresses[n]) begin
        if (reader_on) begin
          cfg_read_reg(addresses[n], value);
          reads_done++;
        end
      end
      if (!reader_on) wait (reader_on);
    end
  end

  // Resets change away from every clock edge
  task automatic quiet_point();
    real phase;
    @(negedge clk_dac);
    #(1.0 * 1ns);
    phase = $realtime / 1ns;
    phase = phase - core_period / 2.0 * $floor(phase / (core_period / 2.0));
    if (phase < 0.4 || phase > core_period / 2.0 - 0.4) #(0.8 * 1ns);
  endtask

  // Traffic

  task automatic enable_carriers();
    for (int c = 0; c < CARRIERS; c++) begin
      cfg_write_reg(reg_carrier(c, CARRIER_SCRAMBLE), 32'(scramble[c]));
      cfg_write_reg(reg_carrier(c, CARRIER_RATE), RATIOS[c]);
      cfg_write_reg(reg_carrier(c, CARRIER_ENABLE), 1);
    end
    poll_reg(REG_ACTIVE, (1 << CARRIERS) - 1, (1 << CARRIERS) - 1, 200, "carriers active");
  endtask

  task automatic program_lanes();
    cfg_write_reg(REG_OUTPUT, OUTPUT_SHIFT);
    for (int c = 0; c < CARRIERS; c++) begin
      cfg_write_reg(reg_lane(c, LANE_RATIO), RATIOS[c]);
      cfg_write_reg(reg_lane(c, LANE_GAIN), gain[c]);
      cfg_write_reg(reg_lane(c, LANE_SHIFT), unity_shift(RATIOS[c]));
      cfg_write_reg(reg_lane(c, LANE_FREQ), freq[c]);
    end
  endtask

  // Frames flow, every lane armed from one START and running
  task automatic start_traffic();
    logic [31:0] value;
    for (int c = 0; c < CARRIERS; c++) supply[c] = 1'b1;
    cfg_read_reg(REG_COUNT, value);
    for (int c = 0; c < CARRIERS; c++) begin
      lane_start[c] = value + 32'(LEAD);
      cfg_write_reg(reg_lane(c, LANE_START), lane_start[c]);
      cfg_write_reg(reg_lane(c, LANE_CTRL), 1);
    end
    if (dac_count + 20 >= longint'(lane_start[0])) fail("lanes armed too late for their START");
    wait_count(longint'(lane_start[0]) + LATENCY + 600);
    for (int c = 0; c < CARRIERS; c++) expect_reg(reg_lane(c, LANE_CTRL), 3, 3, $sformatf("lane %0d running", c));
    expect_reg(REG_UNDERFLOW, 32'hff, 0, "UNDERFLOW with traffic running");
  endtask

  // frm_ready is 0 in the core datapath's reset and returns after it
  task automatic expect_ready_back(string what);
    int cycles;
    cycles = 0;
    while (frm_ready !== 1'b1) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > 8) fail($sformatf("frm_ready still 0 %0d clk_core cycles after %s, due 1 from the second cycle", cycles, what));
    end
  endtask

  // A reset pin falls a fraction of the receiving clock's period after its
  // edge. Some watched input of that clock must change within four of its
  // cycles, so the check is never run on idle signals.
  task automatic pulse_reset(bit core_pin, real phase, int hold);
    int changes_at_fall;
    if (core_pin) begin
      if (dut.u_dac_regs.lane_running == '0) fail("no lane running as rst_core_n falls");
      @(posedge clk_dac);
      #(phase * dac_period * 1ns);
      rst_core_n = 1'b0;
      core_fall = $realtime;
      changes_at_fall = dac_changes;
    end else begin
      if (dut.u_core_regs.carrier_active == '0) fail("no carrier active as rst_dac_n falls");
      @(posedge clk_core);
      #(phase * core_period * 1ns);
      rst_dac_n = 1'b0;
      dac_fall = $realtime;
      changes_at_fall = core_changes;
    end
    feeder_flush = 1'b1;
    $display("BENCH %s falls at %.3f ns, %.2f of a %s period after its edge, for %0d cycles",
             core_pin ? "rst_core_n" : "rst_dac_n", $realtime / 1ns, phase, core_pin ? "clk_dac" : "clk_core", hold);

    if (core_pin) begin
      repeat (4) @(posedge clk_dac);
      if (dac_changes == changes_at_fall) fail("no watched DAC register input changed within 4 clk_dac cycles of rst_core_n falling");
    end else begin
      repeat (4) @(posedge clk_core);
      if (core_changes == changes_at_fall) fail("no watched core register input changed within 4 clk_core cycles of rst_dac_n falling");
    end
    if (frm_ready !== 1'b0) fail("frm_ready still 1 four cycles into a datapath reset, due 0");

    repeat (hold) @(posedge clk_core);
    quiet_point();
    if (core_pin) rst_core_n = 1'b1;
    else rst_dac_n = 1'b1;
    expect_ready_back(core_pin ? "rst_core_n rose" : "rst_dac_n rose");
  endtask

  // Under rst_dac_n alone the DAC registers return to reset and the core
  // registers keep their values, so the carriers come back by themselves
  task automatic recover_dac_reset();
    for (int c = 0; c < CARRIERS; c++) expect_reg(reg_lane(c, LANE_CTRL), 3, 0, $sformatf("LANE %0d after rst_dac_n", c));
    expect_reg(reg_lane(1, LANE_RATIO), 32'h3f, 4, "RATIO after rst_dac_n");
    expect_reg(reg_lane(2, LANE_GAIN), 32'hffff, 32'h8000, "GAIN after rst_dac_n");
    expect_reg(REG_OUTPUT, 32'h7, 0, "OUTPUT after rst_dac_n");
    for (int c = 0; c < CARRIERS; c++) begin
      expect_reg(reg_carrier(c, CARRIER_ENABLE), 1, 1, $sformatf("CARRIER %0d kept over rst_dac_n", c));
    end
    expect_reg(reg_carrier(1, CARRIER_SCRAMBLE), 32'h3ffff, 32'(scramble[1]), "SCRAMBLE kept over rst_dac_n");
    expect_reg(reg_carrier(2, CARRIER_RATE), 32'h3f, RATIOS[2], "RATE kept over rst_dac_n");
    expect_reg(REG_SCRATCH, 32'hffffffff, SCRATCH_VALUE, "SCRATCH kept over rst_dac_n");
    poll_reg(REG_ACTIVE, (1 << CARRIERS) - 1, (1 << CARRIERS) - 1, 200, "carriers enabled again after rst_dac_n");
    program_lanes();
    start_traffic();
  endtask

  // Under rst_core_n alone the core registers return to reset, so every
  // carrier is disabled, and the DAC registers keep their values
  task automatic recover_core_reset();
    expect_reg(REG_ACTIVE, 32'hff, 0, "ACTIVE after rst_core_n");
    expect_reg(reg_carrier(0, CARRIER_ENABLE), 1, 0, "CARRIER after rst_core_n");
    expect_reg(reg_carrier(1, CARRIER_SCRAMBLE), 32'h3ffff, 1, "SCRAMBLE after rst_core_n");
    expect_reg(reg_carrier(2, CARRIER_RATE), 32'h3f, 4, "RATE after rst_core_n");
    expect_reg(REG_SLICES, 32'hffffffff, 0, "SLICES after rst_core_n");
    expect_reg(REG_OUTPUT, 32'h7, OUTPUT_SHIFT, "OUTPUT kept over rst_core_n");
    for (int c = 0; c < CARRIERS; c++) begin
      expect_reg(reg_lane(c, LANE_RATIO), 32'h3f, RATIOS[c], $sformatf("RATIO %0d kept over rst_core_n", c));
      expect_reg(reg_lane(c, LANE_START), 32'hffffffff, lane_start[c], $sformatf("START %0d kept over rst_core_n", c));
    end
    expect_reg(reg_lane(1, LANE_FREQ), 32'hffffffff, freq[1], "FREQ kept over rst_core_n");
    expect_reg(reg_lane(2, LANE_GAIN), 32'hffff, gain[2], "GAIN kept over rst_core_n");
    expect_reg(reg_lane(0, LANE_CTRL), 1, 1, "lane 0 still armed over rst_core_n");
    expect_reg(REG_SCRATCH, 32'hffffffff, SCRATCH_VALUE, "SCRATCH kept over rst_core_n");

    // Armed lanes would start on empty rings when COUNT meets START again
    for (int c = 0; c < CARRIERS; c++) cfg_write_reg(reg_lane(c, LANE_CTRL), 0);
    cfg_write_reg(REG_UNDERFLOW, 32'hff);
    enable_carriers();
    start_traffic();
  endtask

  // Main

  initial begin
    logic [31:0] id;

    rng = new(32'h5253_5843);
    layout = new();
    fill_apsk(layout, 1.0);
    for (int c = 0; c < CARRIERS; c++) begin
      scramble[c] = 18'((32'h2f1d3 * (c + 5)) ^ 32'h1a5a5);
      freq[c] = 32'h0439_1c2d * (c + 1) ^ (c % 2 == 1 ? 32'hffff_0000 : 32'h0);
      gain[c] = int'($floor(real'(unity_gain(RATIOS[c])) * 0.6 + 0.5));
    end

    #(100.0 * 1ns);
    quiet_point();
    rst_cfg_n = 1'b1;
    rst_core_n = 1'b1;
    rst_dac_n = 1'b1;
    wait (dac_count >= 0);
    repeat (4) @(posedge clk_core);
    watching = 1'b1;

    cfg_read_reg(REG_ID, id);
    if (id[31:16] !== 16'h574D) fail($sformatf("ID reads 0x%08h, due 0x574D in bits 31:16", id));
    $display("BENCH reset crossings, LANES %0d, clk_core %.3f ns", id[3:0], core_period);
    cfg_write_reg(REG_SCRATCH, SCRATCH_VALUE);
    for (int a = 0; a < 12; a++) cfg_write_reg(12'(REG_TABLE + a), layout.entry[a]);

    program_lanes();
    enable_carriers();
    start_traffic();
    reader_on = 1'b1;

    // The two pins in turn, each at three phases of the receiving clock
    foreach (PHASES[n]) begin
      pulse_reset(1'b0, PHASES[n], HOLD_CYCLES[n]);
      recover_dac_reset();
      pulse_reset(1'b1, PHASES[n], HOLD_CYCLES[n]);
      recover_core_reset();
    end

    reader_on = 1'b0;
    expect_reg(REG_UNDERFLOW, 32'hff, 0, "UNDERFLOW at the end");
    $display("BENCH %0d background reads, %0d core and %0d DAC input changes watched", reads_done, core_changes, dac_changes);
    if (violations > 0) begin
      fail($sformatf("%0d register input changes between edges of their clock, due none; first: %s",
                     violations, first_violation));
    end
    $display("TEST PASS reset_crossing: %0d resets of each pin, every watched input changed only on its clock edge",
             $size(PHASES));
    $finish;
  end

  // Watchdog

  initial begin
    #(2000.0 * 1us);
    fail("watchdog at 2000 us");
  end

endmodule
