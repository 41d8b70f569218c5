// Slice engine bench: scheduler, context store and shaper against behavioural
// stand-ins for the mapper, the input buffer and the sample buffer
`timescale 1ns/1ps

module slice_scheduler_tb;

  import rrc_taps_pkg::*;

  parameter int LANES = 8;

  localparam int SLICE = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Engine

  logic [LANES-1:0] carrier_enable;
  logic [5:0]       rate [LANES];
  logic [11:0]      level [LANES];
  logic [8:0]       ring_rd_ptr [LANES];
  logic [LANES-1:0] lane_running;
  logic [LANES-1:0] flush_req;
  logic [LANES-1:0] flush_done;
  logic [LANES-1:0] carrier_active;
  logic [LANES-1:0] carrier_start;
  logic [LANES-1:0] region_clear;
  logic             slice_go;
  logic [3:0]       slice_carrier;
  logic             slice_self;
  logic             slice_done;
  logic [3:0]       done_carrier;
  logic [11:0]      need_words;
  logic             ev_slice;
  logic             fetch_req;
  logic [3:0]       fetch_carrier;
  logic             evict;
  logic [3:0]       evict_carrier;
  logic             fetch_ready;
  logic             fresh_req;
  logic [3:0]       fresh_carrier;
  logic             fresh_done;
  logic [LANES-1:0] writeback_busy;
  logic             slice_start;
  logic             slice_end;
  logic [191:0]     ctx_in;
  logic [191:0]     ctx_out;
  logic             swap;
  logic [287:0]     line_in;
  logic [287:0]     line_out;
  logic             line_ready;
  logic             sym_valid;
  logic [11:0]      sym_i;
  logic [11:0]      sym_q;
  logic             sym_ready;
  logic             ring_wr_valid;
  logic [3:0]       ring_wr_carrier;
  logic [31:0]      ring_wr_data;

  slice_scheduler #(.LANES(LANES)) u_scheduler (.*);

  context_store #(.LANES(LANES)) u_store (.*);

  rrc_shaper #(.LANES(LANES)) u_shaper (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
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

  // Reference data, written from the specification

  function automatic logic [31:0] mix(input logic [31:0] x);
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // symbol k of carrier c in enable period e; some at full scale
  function automatic logic [23:0] symbol(input int c, input int e, input int k);
    logic [31:0] h;
    logic [11:0] i_part;
    logic [11:0] q_part;
    h = mix(32'(k) * 32'd2654435761 ^ 32'(c * 40503 + e * 977 + 12345));
    i_part = h[11:0];
    q_part = h[23:12];
    if (h[31:28] == 4'd0) i_part = 12'h800;
    if (h[31:28] == 4'd1) i_part = 12'h7ff;
    if (h[27:24] == 4'd0) q_part = 12'h800;
    if (h[27:24] == 4'd1) q_part = 12'h7ff;
    return {i_part, q_part};
  endfunction

  function automatic logic [15:0] sat16(input longint v);
    if (v > 32767) return 16'h7fff;
    if (v < -32768) return 16'h8000;
    return 16'(v);
  endfunction

  // sample m of carrier c since its enable
  function automatic logic [31:0] expected_sample(input int c, input int e, input int m);
    int n;
    int p;
    longint acc_i;
    longint acc_q;
    logic [23:0] s;
    n = m / 2;
    p = m % 2;
    acc_i = 0;
    acc_q = 0;
    for (int j = 0; j < 12; j++) begin
      if (n - j >= 0) begin
        s = symbol(c, e, n - j);
        acc_i += longint'(TAP[2*j+p]) * longint'($signed(s[23:12]));
        acc_q += longint'(TAP[2*j+p]) * longint'($signed(s[11:0]));
      end
    end
    return {sat16((acc_i + 2048) >>> 12), sat16((acc_q + 2048) >>> 12)};
  endfunction

  // mapper context: symbol position and enable period, spread over all 192 bits
  function automatic logic [191:0] make_context(input int c, input int e, input int pos);
    logic [31:0] a;
    a = mix(32'(pos) ^ 32'(c << 24) ^ 32'(e << 16));
    if (pos == 0) return '0;
    return {a, ~a, mix(a), 32'(e), 32'(c), 32'(pos)};
  endfunction

  // Bench state

  int errors = 0;
  int cycle = 0;
  int ranked_decisions = 0;
  int samples_checked = 0;
  int epoch [LANES];
  int granted [LANES];
  int written [LANES];
  int read_count [LANES];
  int level_words [LANES];
  int need_last [LANES];
  int reader_period [LANES];
  int reader_tick [LANES];
  int producer_period [LANES];
  bit lane_enable [LANES];
  int need_max = 24;
  int latency_min = 4;
  int latency_max = 14;
  int front_depth = 0;
  bit freeze = 1'b0;
  int freeze_until = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  always_comb begin
    for (int c = 0; c < LANES; c++) begin
      ring_rd_ptr[c] = 9'(read_count[c]);
      level[c] = 12'(level_words[c]);
    end
  end

  // Mapper stand-in

  int   m_queue_carrier [$];
  bit   m_queue_self [$];
  int   m_queue_time [$];
  bit   m_busy = 0;
  int   m_carrier;
  int   m_start;
  int   m_count;
  int   m_live = -1;
  int   m_pos [LANES];
  logic [191:0] m_expect [LANES];
  int   m_next_need;
  int   last_done = -100;

  assign sym_valid = m_busy && cycle >= m_start && m_count < SLICE;
  assign {sym_i, sym_q} = m_busy ? symbol(m_carrier, epoch[m_carrier], m_pos[m_carrier] + m_count) : 24'd0;
  assign slice_done = sym_valid && sym_ready && m_count == SLICE - 1 - front_depth;
  assign done_carrier = 4'(m_carrier);
  assign need_words = 12'(m_next_need);
  assign ctx_out = make_context(m_carrier, epoch[m_carrier], m_pos[m_carrier] + SLICE);

  always @(posedge clk) begin
    if (rst_n) begin
      if (slice_go) begin
        if (cycle - last_done < 2) fail("slice_go less than 2 cycles after slice_done");
        m_queue_carrier.push_back(int'(slice_carrier));
        m_queue_self.push_back(slice_self);
        m_queue_time.push_back(cycle + latency_min + ($urandom % (latency_max - latency_min + 1)));
        if (!slice_self && ctx_in !== m_expect[slice_carrier])
          fail($sformatf("carrier %0d fetched a stale context", slice_carrier));
      end

      if (slice_done) begin
        last_done = cycle;
        m_expect[m_carrier] = ctx_out;
        m_next_need = $urandom % (need_max + 1);
      end

      if (sym_valid && sym_ready) m_count++;

      if (m_busy && m_count == SLICE) begin
        m_pos[m_carrier] += SLICE;
        m_busy = 0;
      end

      if (!m_busy && m_queue_carrier.size() != 0) begin
        int c;
        c = m_queue_carrier.pop_front();
        m_start = m_queue_time.pop_front();
        if (m_queue_self.pop_front()) begin
          if (c != m_live) fail($sformatf("self-follow for carrier %0d while %0d is live", c, m_live));
        end
        m_live = c;
        m_carrier = c;
        m_count = 0;
        m_busy = 1;
        // the mapper reads the words announced at the last slice_done
        level_words[c] -= need_last[c];
        if (level_words[c] < 0) fail($sformatf("carrier %0d input buffer went below zero", c));
      end

      if (slice_done) need_last[m_carrier] = m_next_need;
    end
  end

  // Input buffer and sample buffer stand-ins

  int flush_timer [LANES];

  always @(posedge clk) begin
    flush_done <= '0;
    if (rst_n) begin
      for (int c = 0; c < LANES; c++) begin
        if (!freeze && carrier_active[c] && cycle % producer_period[c] == 0 && level_words[c] < 2048 / LANES)
          level_words[c]++;

        // period 0 reads two samples a cycle, faster than the shaper writes
        reader_tick[c]++;
        if (reader_period[c] == 0 && !freeze && lane_running[c]) begin
          read_count[c] = (written[c] - read_count[c] > 2) ? read_count[c] + 2 : written[c];
        end else if (!freeze && lane_running[c] && reader_tick[c] >= reader_period[c] && read_count[c] < written[c]) begin
          read_count[c]++;
          reader_tick[c] = 0;
        end

        if (carrier_start[c]) begin
          epoch[c]++;
          m_expect[c] = '0;
          m_pos[c] = 0;
          need_last[c] = 1;
          if (flush_req[c]) fail("carrier_start during flush");
        end

        if (region_clear[c]) level_words[c] = 0;

        if (flush_req[c]) begin
          flush_timer[c]++;
          if (flush_timer[c] == 1 && granted[c] != written[c])
            fail($sformatf("carrier %0d flushed with %0d samples unwritten", c, granted[c] - written[c]));
          if (flush_timer[c] == 6) begin
            lane_running[c] <= 1'b0;
            read_count[c] = 0;
            written[c] = 0;
            granted[c] = 0;
          end
          if (flush_timer[c] == 10) flush_done[c] <= 1'b1;
          if (flush_timer[c] == 12) fail("flush_req held after flush_done");
        end else begin
          flush_timer[c] = 0;
          if (!freeze && lane_enable[c] && carrier_active[c] && written[c] != 0) lane_running[c] <= 1'b1;
          if (!freeze && !lane_enable[c]) lane_running[c] <= 1'b0;
        end
      end

      if (ring_wr_valid) begin
        int c;
        logic [31:0] want;
        c = ring_wr_carrier;
        want = expected_sample(c, epoch[c], written[c]);
        if (ring_wr_data !== want)
          fail($sformatf("carrier %0d sample %0d: got %h, want %h", c, written[c], ring_wr_data, want));
        if (flush_req[c]) fail($sformatf("carrier %0d ring write during flush", c));
        written[c]++;
        samples_checked++;
        if (written[c] - read_count[c] > 256) fail($sformatf("carrier %0d ring overwritten", c));
        if (written[c] > granted[c]) fail($sformatf("carrier %0d wrote beyond its grant", c));
      end
    end
  end

  // Grant checks: eligibility at every slice_go, ranking at every prompt decision

  int decision_at = -1;
  int rates_changed_at = 0;
  int inputs_changed_at = 0;
  logic [LANES-1:0] active_seen;

  always @(posedge clk) begin
    if (rst_n) begin
      active_seen <= carrier_active;
      if (active_seen != carrier_active) inputs_changed_at <= cycle;

      if (slice_go) begin
        int c;
        c = slice_carrier;
        if (granted[c] - read_count[c] > 128)
          fail($sformatf("carrier %0d granted without room (fill %0d)", c, granted[c] - read_count[c]));
        if (level_words[c] < need_last[c])
          fail($sformatf("carrier %0d granted with %0d words for %0d", c, level_words[c], need_last[c]));
        granted[c] += 128;
      end

      if (slice_done) begin
        decision_at = cycle + 5;
        freeze_until = cycle + 8;
      end

      if (cycle == decision_at && cycle - inputs_changed_at > 8 && cycle - rates_changed_at > 8) begin
        int best;
        int best_rank;
        best = -1;
        best_rank = 0;
        for (int c = 0; c < LANES; c++) begin
          int fill;
          int rank;
          bit eligible;
          fill = granted[c] - read_count[c];
          eligible = carrier_active[c] && fill <= 128 && level_words[c] >= need_last[c];
          rank = ((lane_running[c] && fill > 0) ? 0 : 65536) + fill * int'(rate[c]);
          if (eligible && (best < 0 || rank < best_rank)) begin
            best = c;
            best_rank = rank;
          end
        end
        if (best >= 0) begin
          if (!(fetch_req && int'(fetch_carrier) == best) && !(u_scheduler.grant && int'(u_scheduler.win_carrier) == best)) begin
            fail($sformatf("decision: expected carrier %0d, grant %0d to %0d", best, u_scheduler.grant, u_scheduler.win_carrier));
            for (int c = 0; c < LANES; c++)
              $display("  c%0d active %0d fill %0d level %0d need %0d running %0d rate %0d", c, carrier_active[c],
                       granted[c] - read_count[c], level_words[c], need_last[c], lane_running[c], rate[c]);
          end
          ranked_decisions++;
        end else if (u_scheduler.grant) begin
          fail("decision with no eligible carrier");
        end
      end
    end
  end


  // inputs hold still around a decision so that the ranking can be checked
  always @(posedge clk) begin
    freeze <= (m_busy && m_count >= SLICE - 10 - front_depth) || cycle < freeze_until;
  end

  // Slice timing

  int last_start = 0;
  int gap_max = 0;
  int gap_sum = 0;
  int gap_count = 0;
  bit measuring = 1'b0;
  int slices [LANES];
  int self_slices = 0;

  always @(posedge clk) begin
    if (rst_n && ev_slice) begin
      if (measuring && last_start != 0) begin
        gap_sum += cycle - last_start;
        gap_count++;
        if (cycle - last_start > gap_max) gap_max = cycle - last_start;
      end
      last_start = cycle;
    end
    if (rst_n && slice_go) begin
      slices[slice_carrier]++;
      if (slice_self) self_slices++;
    end
  end

  // Enable and disable sequence

  int flushes = 0;
  int enables_while_stopping = 0;
  logic [LANES-1:0] enable_seen;
  logic [LANES-1:0] flush_seen;

  always @(posedge clk) begin
    enable_seen <= carrier_enable;
    flush_seen <= flush_req;
    if (rst_n) begin
      for (int c = 0; c < LANES; c++) begin
        if (!enable_seen[c] && !carrier_enable[c] && carrier_active[c]) fail($sformatf("carrier %0d active while disabled", c));
        if (flush_req[c] && !flush_seen[c]) begin
          flushes++;
          if (!region_clear[c]) fail($sformatf("carrier %0d flushed without region_clear", c));
          if (carrier_enable[c]) enables_while_stopping++;
        end
      end
    end
  end

  // Latencies: symbol accepted to its first sample, slice_go to first sample

  int symbol_times [$];
  int go_times [$];
  int symbol_latency_min = 1000;
  int go_latency_min = 1000;
  int go_latency_max = 0;

  int writes_seen = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      symbol_times.delete();
      go_times.delete();
      writes_seen = 0;
    end else begin
      if (sym_valid && sym_ready) symbol_times.push_back(cycle);
      if (slice_go) go_times.push_back(cycle);
      if (ring_wr_valid) begin
        int t;
        if (writes_seen % 2 == 0) begin
          t = symbol_times.pop_front();
          if (cycle - t < symbol_latency_min) symbol_latency_min = cycle - t;
        end
        if (writes_seen % 128 == 0) begin
          t = go_times.pop_front();
          if (cycle - t < go_latency_min) go_latency_min = cycle - t;
          if (cycle - t > go_latency_max) go_latency_max = cycle - t;
        end
        writes_seen++;
      end
    end
  end

  // Phases

  task automatic run(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_active(input logic [LANES-1:0] mask);
    int guard;
    guard = 0;
    while ((carrier_active & mask) != mask && guard < 2000) begin
      @(posedge clk);
      guard++;
    end
    if (guard == 2000) fail("carriers did not become active");
  endtask

  task automatic report_gap(input string name);
    $display("%s: %0d slices, mean %0.2f, max %0d cycles per slice", name, gap_count,
             gap_count ? real'(gap_sum) / gap_count : 0.0, gap_max);
    if (gap_count == 0) fail({name, ": no slices measured"});
    if (gap_max > 132) fail({name, ": more than 132 cycles per slice"});
  endtask

  task automatic start_measure();
    gap_max = 0;
    gap_sum = 0;
    gap_count = 0;
    last_start = 0;
    measuring = 1'b1;
  endtask

  initial begin
    int seed;
    int dummy;
    seed = 1;
    dummy = $value$plusargs("seed=%d", seed);
    dummy = $urandom(seed);
    carrier_enable = '0;
    lane_running = '0;
    for (int c = 0; c < LANES; c++) begin
      rate[c] = 6'(4 + c);
      epoch[c] = 0;
      granted[c] = 0;
      written[c] = 0;
      read_count[c] = 0;
      level_words[c] = 0;
      need_last[c] = 1;
      reader_period[c] = 2;
      reader_tick[c] = 0;
      producer_period[c] = 1;
      lane_enable[c] = 1'b1;
      m_pos[c] = 0;
      m_expect[c] = '0;
      slices[c] = 0;
      flush_timer[c] = 0;
    end
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // overload with the slowest mapper: every carrier always eligible
    latency_min = 14;
    latency_max = 14;
    carrier_enable = '1;
    wait_active('1);
    run(2000);
    start_measure();
    run(20000);
    report_gap("overload, all carriers, 14-cycle mapper");

    // a mapper that hands over slice_done a few symbols early
    latency_min = 3;
    latency_max = 14;
    front_depth = 3;
    start_measure();
    run(10000);
    report_gap("overload, random mapper latency");
    front_depth = 0;

    // two carriers alternate, then one follows itself, with rings read
    // faster than they fill so that room never limits
    for (int c = 0; c < LANES; c++) reader_period[c] = 0;
    carrier_enable = 'b11;
    run(3000);
    start_measure();
    run(6000);
    report_gap("two carriers");
    carrier_enable = 'b1;
    run(2000);
    start_measure();
    run(6000);
    report_gap("one carrier");
    measuring = 1'b0;

    // one carrier alone at R = 4 and at R = 32: room limits the grants
    reader_period[0] = 4;
    for (int c = 1; c < LANES; c++) reader_period[c] = 2;
    run(8000);
    reader_period[0] = 32;
    run(20000);

    // rates and reader speeds that make the ranking work
    for (int c = 0; c < LANES; c++) begin
      rate[c] = 6'(4 + 3 * c);
      rates_changed_at = cycle;
      reader_period[c] = 4 + 3 * c;
      lane_enable[c] = (c % 3) != 2;
    end
    latency_min = 3;
    latency_max = 14;
    carrier_enable = '1;
    run(30000);

    // input starvation: words arrive slowly and slices need many
    need_max = 60;
    for (int c = 0; c < LANES; c++) producer_period[c] = 3 + c;
    run(30000);
    need_max = 24;
    for (int c = 0; c < LANES; c++) producer_period[c] = 1;

    // quick disable and enable, mid-slice, of several carriers in turn
    for (int round = 0; round < 12; round++) begin
      int c;
      c = $urandom % LANES;
      run($urandom % 400);
      carrier_enable[c] = 1'b0;
      run(1 + $urandom % 60);
      carrier_enable[c] = 1'b1;
    end
    run(5000);

    // disable the carrier in the mapper and enable it again before its slice ends
    for (int round = 0; round < 6; round++) begin
      int c;
      run(200 + $urandom % 200);
      while (!m_busy || m_count > 20) @(posedge clk);
      c = m_carrier;
      carrier_enable[c] = 1'b0;
      run(5);
      carrier_enable[c] = 1'b1;
    end
    run(5000);

    // disable everything, then bring all back
    carrier_enable = '0;
    run(2000);
    if (carrier_active != '0 || flush_req != '0) fail("carriers did not stop");
    carrier_enable = '1;
    run(10000);

    // datapath reset in mid-traffic with the enables kept
    rst_n = 1'b0;
    for (int c = 0; c < LANES; c++) begin
      granted[c] = 0;
      written[c] = 0;
      read_count[c] = 0;
      level_words[c] = 0;
    end
    m_queue_carrier.delete();
    m_queue_self.delete();
    m_queue_time.delete();
    m_busy = 0;
    m_live = -1;
    lane_running = '0;
    run(3);
    rst_n = 1'b1;
    run(10000);

    $display("symbol accepted to its first ring write: at least %0d cycles", symbol_latency_min);
    $display("slice_go to first ring write: %0d to %0d cycles", go_latency_min, go_latency_max);
    $display("slices per carrier:");
    for (int c = 0; c < LANES; c++) $display("  carrier %0d: %0d", c, slices[c]);
    $display("self-follow slices %0d, ranked decisions checked %0d, samples checked %0d",
             self_slices, ranked_decisions, samples_checked);
    $display("flushes %0d, of which re-enabled while stopping %0d", flushes, enables_while_stopping);
    if (ranked_decisions < 100) fail("too few ranked decisions checked");
    if (enables_while_stopping == 0) fail("no enable while stopping");
    if (self_slices < 50) fail("too few self-follow slices");
    if (errors == 0) $display("PASS slice_scheduler_tb");
    else $fatal(1, "FAIL slice_scheduler_tb: %0d errors", errors);
    $finish;
  end

endmodule
