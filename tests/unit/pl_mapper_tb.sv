// Mapper unit bench: two carriers against a reference built from the frame rules
`timescale 1ns/1ps

module pl_mapper_tb;

  localparam int LANES = 4;
  localparam int A = 1448;
  localparam int MAX_WORDS = 4096;
  localparam int SEQ_LEN = 131072 + 4096;
  localparam int SLICES = 230;
  localparam int PHASE_B = 60;
  localparam int PHASE_C = 170;
  localparam int CA = 0;
  localparam int CB = 2;

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  // DUT
  logic         slice_go;
  logic [3:0]   slice_carrier;
  logic         slice_self;
  logic [191:0] ctx_in;
  logic [17:0]  scramble [LANES];
  logic [11:0]  level [LANES];
  logic         ib_rd_req;
  logic [3:0]   ib_rd_carrier;
  logic         ib_rd_valid;
  logic [31:0]  ib_rd_data;
  logic         mt_rd_en;
  logic [8:0]   mt_rd_addr;
  logic [31:0]  mt_rd_data;
  logic         sym_valid;
  logic [11:0]  sym_i;
  logic [11:0]  sym_q;
  logic         sym_ready;
  logic         slice_done;
  logic [3:0]   done_carrier;
  logic [191:0] ctx_out;
  logic [11:0]  need_words;
  logic         ev_frame;
  logic         ev_dummy;
  logic [3:0]   ev_carrier;

  pl_mapper #(.LANES(LANES)) dut (.*);

  // ------------------------------------------------------------------
  // Symbol table model, latency 2
  logic [31:0] table_mem [512];
  logic [31:0] table_d1;

  always @(posedge clk) begin
    if (mt_rd_en) begin
      table_d1 <= table_mem[mt_rd_addr];
    end
    mt_rd_data <= table_d1;
  end

  // ------------------------------------------------------------------
  // Input buffer model
  logic [31:0] stream [LANES][MAX_WORDS];
  bit          stream_desc [LANES][MAX_WORDS];
  int          stream_len [LANES];
  int          released [LANES];
  int          release_limit [LANES];
  int          gradual_end [LANES];
  int          rd_ptr [LANES];
  int          dummy_count [LANES];
  int          cycle;
  logic [31:0] read_d1;
  logic        read_v1;
  int          errors;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    read_v1 <= 1'b0;
    if (rst_n && ib_rd_req) begin
      if (rd_ptr[ib_rd_carrier] >= released[ib_rd_carrier]) begin
        $error("read of carrier %0d beyond its level", ib_rd_carrier);
        errors++;
      end
      read_d1 <= stream[ib_rd_carrier][rd_ptr[ib_rd_carrier]];
      read_v1 <= 1'b1;
      rd_ptr[ib_rd_carrier] = rd_ptr[ib_rd_carrier] + 1;
    end
    ib_rd_valid <= read_v1;
    ib_rd_data <= read_d1;

    // Carrier A's last frames go in once its first dummy frame has started
    for (int c = 0; c < LANES; c++) begin
      int limit;
      limit = (c == CA && dummy_count[CA] > 0) ? stream_len[CA] : release_limit[c];
      if (released[c] < gradual_end[c]) begin
        if (cycle % 7 == 0) released[c] = released[c] + 1;
      end else if (released[c] < limit) begin
        released[c] = limit;
      end
      level[c] <= 12'(released[c] - rd_ptr[c]);
    end
  end

  // ------------------------------------------------------------------
  // Reference
  bit xs [LANES][SEQ_LEN];
  bit ys [SEQ_LEN];
  // Sixteen entries, one for every carrier tag, so no index is out of range
  int exp_i [16][$];
  int exp_q [16][$];
  int exp_kind [16][$];
  int exp_mod [16][$];
  int frame_mod;
  bit new_word [LANES][20000];
  int ref_count [LANES];

  function automatic int wrap12(int v);
    int w;
    w = v & 12'hfff;
    return (w >= 2048) ? w - 4096 : w;
  endfunction

  function automatic void make_sequences();
    for (int c = 0; c < LANES; c++) begin
      for (int i = 0; i < 18; i++) xs[c][i] = scramble[c][i];
      for (int i = 0; i + 18 < SEQ_LEN; i++) xs[c][i + 18] = xs[c][i + 7] ^ xs[c][i];
    end
    for (int i = 0; i < 18; i++) ys[i] = 1'b1;
    for (int i = 0; i + 18 < SEQ_LEN; i++) ys[i + 18] = ys[i + 10] ^ ys[i + 7] ^ ys[i + 5] ^ ys[i];
  endfunction

  function automatic void push_symbol(int c, int i, int q);
    exp_i[c].push_back(wrap12(i));
    exp_q[c].push_back(wrap12(q));
    exp_mod[c].push_back(frame_mod);
    ref_count[c]++;
  endfunction

  // Expected symbols of one frame; start is the descriptor's place in the stream
  function automatic void expect_frame(int c, bit is_dummy, int start);
    logic [31:0] desc;
    logic [7:0]  pls;
    logic [25:0] sof;
    logic [63:0] mask;
    logic [31:0] rows [6];
    logic [31:0] cw;
    bit          h [90];
    bit          y [64];
    int          body_i [$];
    int          body_q [$];
    int          m;
    int          b;
    int          slots;
    bit          pilots;
    int          bitpos;
    int          word;
    int          body_start;
    int          body_new [$];
    int          last_word;

    sof = 26'h18D2E82;
    mask = 64'h719D83C953422DFA;
    rows = '{32'h55555555, 32'h33333333, 32'h0F0F0F0F, 32'h00FF00FF, 32'h0000FFFF, 32'hFFFFFFFF};
    desc = is_dummy ? 32'h0 : stream[c][start];
    pls = desc[7:0];
    frame_mod = is_dummy ? -1 : (desc[10:8] == 3'd7) ? 6 : int'(desc[10:8]);

    // Header
    cw = '0;
    for (int r = 0; r < 6; r++) begin
      if (pls[6 - r]) cw = cw ^ rows[r];
    end
    for (int k = 0; k < 32; k++) begin
      y[2 * k] = cw[31 - k];
      y[2 * k + 1] = cw[31 - k] ^ pls[0];
    end
    for (int i = 0; i < 26; i++) h[i] = sof[25 - i];
    for (int j = 0; j < 64; j++) h[26 + j] = y[j] ^ mask[63 - j];
    for (int i = 0; i < 90; i++) begin
      int s;
      s = h[i] ? -A : A;
      if (i % 2 == 0) push_symbol(c, s, s);
      else push_symbol(c, -s, s);
    end
    exp_kind[c].push_back(is_dummy ? 2 : 1);

    // Body
    if (is_dummy) begin
      for (int k = 0; k < 36 * 90; k++) begin
        body_i.push_back(A);
        body_q.push_back(A);
      end
    end else begin
      m = int'(desc[10:8]);
      if (m == 7) m = 6;
      b = m + 2;
      slots = int'(desc[24:16]);
      if (slots == 0) slots = 1;
      if (slots > 360) slots = 360;
      pilots = desc[12];
      bitpos = 0;
      last_word = -1;
      for (int s = 1; s <= slots; s++) begin
        for (int k = 0; k < 90; k++) begin
          int v;
          logic [31:0] entry;
          v = 0;
          for (int t = 0; t < b; t++) begin
            word = start + 1 + bitpos / 32;
            v = (v << 1) | int'(stream[c][word][31 - bitpos % 32]);
            bitpos++;
          end
          entry = table_mem[(1 << b) - 4 + v];
          body_new.push_back(((bitpos - 1) / 32 > last_word) ? 1 : 0);
          last_word = (bitpos - 1) / 32;
          body_i.push_back(int'($signed(entry[27:16])));
          body_q.push_back(int'($signed(entry[11:0])));
        end
        if (pilots && s % 16 == 0 && s < slots) begin
          for (int k = 0; k < 36; k++) begin
            body_new.push_back(0);
            body_i.push_back(A);
            body_q.push_back(A);
          end
        end
      end
    end

    // Words first touched by each symbol
    body_start = ref_count[c];
    for (int i = 0; i < body_new.size(); i++) new_word[c][body_start + i] = body_new[i][0];

    // Scrambling
    for (int i = 0; i < body_i.size(); i++) begin
      int r;
      r = 2 * int'(xs[c][i + 131072] ^ ys[i + 131072]) + int'(xs[c][i] ^ ys[i]);
      case (r)
        0: push_symbol(c, body_i[i], body_q[i]);
        1: push_symbol(c, -body_q[i], body_i[i]);
        2: push_symbol(c, -body_i[i], -body_q[i]);
        default: push_symbol(c, body_q[i], -body_i[i]);
      endcase
    end
  endfunction

  // Frame words: descriptor then W payload words
  function automatic int add_frame(int c, int m, int slots, bit pilots, logic [7:0] pls);
    int s;
    int words;
    int start;
    s = (slots == 0) ? 1 : slots;
    words = (s * 90 * (((m == 7) ? 6 : m) + 2) + 31) / 32;
    start = stream_len[c];
    stream[c][start] = {7'($urandom), 9'(slots), 3'($urandom), pilots, 1'($urandom), 3'(m), pls};
    stream_desc[c][start] = 1'b1;
    for (int k = 1; k <= words; k++) begin
      stream[c][start + k] = $urandom;
      stream_desc[c][start + k] = 1'b0;
    end
    stream_len[c] = start + 1 + words;
    return start;
  endfunction

  // ------------------------------------------------------------------
  // Scheduler side
  logic [191:0] ctx_store [LANES];
  int           need_seen [LANES];
  int           slice_carriers [$];
  int           slice_go_cycle [$];
  bit           slice_exempt [$];
  int           payload_reads;
  int           desc_reads;
  int           out_count;
  int           out_count_carrier [LANES];
  int           first_seen;
  int           max_latency;
  int           latency_checks;
  int           bubbles;
  int           half_rate_256;
  int           events_frame;
  int           events_dummy;
  bit           phase_toggle;
  bit           phase_random;
  int           checked_need;
  int           slices_of [LANES];

  // Output, reads and events
  always @(negedge clk) begin
    if (rst_n) begin
      if (ib_rd_req) begin
        if (slice_carriers.size() == 0 || int'(ib_rd_carrier) != slice_carriers[slice_carriers.size() - 1]) begin
          $error("read for carrier %0d outside its slice", ib_rd_carrier);
          errors++;
        end else if (stream_desc[ib_rd_carrier][rd_ptr[ib_rd_carrier]]) begin
          desc_reads++;
        end else begin
          payload_reads++;
        end
      end

      if (sym_valid && (out_count % 64 == 0) && (first_seen != out_count / 64)
          && (out_count / 64 < slice_go_cycle.size())) begin
        int latency;
        first_seen = out_count / 64;
        latency = cycle - slice_go_cycle[out_count / 64];
        if (!slice_exempt[out_count / 64]) begin
          latency_checks++;
          if (latency > max_latency) max_latency = latency;
          if (latency > 14) begin
            $error("slice %0d first symbol after %0d cycles", out_count / 64, latency);
            errors++;
          end
        end
      end

      if (phase_toggle && sym_ready && !sym_valid && (out_count % 64 != 0)) begin
        bubbles++;
        $display("bubble in cycle %0d, slice %0d, before its symbol %0d", cycle, out_count / 64,
                 out_count % 64);
      end

      if (sym_valid && sym_ready) begin
        int c;
        int ei;
        int eq;
        int em;
        c = slice_carriers[out_count / 64];
        if (exp_i[c].size() == 0) begin
          $error("carrier %0d ran past the reference", c);
          errors++;
        end else begin
          ei = exp_i[c].pop_front();
          eq = exp_q[c].pop_front();
          em = exp_mod[c].pop_front();
          if (phase_toggle && !phase_random && em == 6) half_rate_256++;
          if (sym_i !== 12'(ei) || sym_q !== 12'(eq)) begin
            if (errors < 10) begin
              $error("carrier %0d symbol %0d: got (%0d, %0d), expected (%0d, %0d)", c,
                     out_count_carrier[c], $signed(sym_i), $signed(sym_q), ei, eq);
            end
            errors++;
          end
        end
        out_count++;
        out_count_carrier[c]++;
      end

      if (ev_frame || ev_dummy) begin
        int kind;
        kind = ev_frame ? 1 : 2;
        if (ev_frame) events_frame++;
        if (ev_dummy) events_dummy++;
        if (exp_kind[ev_carrier].size() == 0 || exp_kind[ev_carrier].pop_front() != kind) begin
          $error("carrier %0d: unexpected %s", ev_carrier, ev_frame ? "frame" : "dummy frame");
          errors++;
        end
        if (ev_dummy) dummy_count[ev_carrier]++;
      end
    end
  end

  // Sink readiness
  always @(posedge clk) begin
    #1;
    if (phase_random) sym_ready = ($urandom_range(3, 0) != 0) && (cycle % 2 == 0);
    else if (phase_toggle) sym_ready = (cycle % 2 == 0);
    else sym_ready = 1'b1;
  end

  // ------------------------------------------------------------------
  int frame_a [6];
  int frame_b [6];

  initial begin
    int prev;
    int c;
    int end_a2;

    errors = 0;
    cycle = 0;
    rst_n = 1'b0;
    slice_go = 1'b0;
    slice_carrier = '0;
    slice_self = 1'b0;
    ctx_in = '0;
    sym_ready = 1'b1;
    phase_toggle = 1'b0;
    phase_random = 1'b0;
    payload_reads = 0;
    desc_reads = 0;
    out_count = 0;
    first_seen = -1;
    max_latency = 0;
    latency_checks = 0;
    bubbles = 0;
    half_rate_256 = 0;
    checked_need = 0;
    events_frame = 0;
    events_dummy = 0;
    read_v1 = 1'b0;
    ib_rd_valid = 1'b0;
    ib_rd_data = '0;
    table_d1 = '0;
    mt_rd_data = '0;
    for (int k = 0; k < LANES; k++) begin
      stream_len[k] = 0;
      released[k] = 0;
      release_limit[k] = 0;
      gradual_end[k] = 0;
      rd_ptr[k] = 0;
      ctx_store[k] = '0;
      need_seen[k] = -1;
      slices_of[k] = 0;
      ref_count[k] = 0;
      dummy_count[k] = 0;
      out_count_carrier[k] = 0;
      level[k] = '0;
    end
    scramble[0] = 18'h00001;
    scramble[1] = 18'h15555;
    scramble[2] = 18'h2A5C3;
    scramble[3] = 18'h3FFFF;

    // Table, avoiding -2048 whose negation wraps
    for (int k = 0; k < 512; k++) begin
      table_mem[k] = {4'($urandom), 12'($urandom_range(4094, 0) - 2047 + 4096),
                      4'($urandom), 12'($urandom_range(4094, 0) - 2047 + 4096)};
    end

    // Carrier A: QPSK, 256APSK with pilots, 8PSK, then a dummy frame, then
    // 32APSK, mod 7 with S = 0, and a header that starts at symbol 62 of a slice
    frame_a[0] = add_frame(CA, 0, 2, 1'b0, 8'h04);
    frame_a[1] = add_frame(CA, 6, 17, 1'b1, 8'h9F);
    frame_a[2] = add_frame(CA, 1, 1, 1'b0, 8'hC3);
    end_a2 = stream_len[CA];
    frame_a[3] = add_frame(CA, 3, 2, 1'b0, 8'h7F);
    frame_a[4] = add_frame(CA, 7, 0, 1'b1, 8'h2A);
    frame_a[5] = add_frame(CA, 6, 17, 1'b1, 8'h66);
    gradual_end[CA] = frame_a[1];
    release_limit[CA] = end_a2;

    // Carrier B: fresh until its first slice has waited. Its fifth frame ends
    // on a slice boundary, and its last falls in the half-rate phase.
    frame_b[0] = add_frame(CB, 6, 3, 1'b0, 8'h11);
    frame_b[1] = add_frame(CB, 0, 18, 1'b1, 8'hE6);
    frame_b[2] = add_frame(CB, 5, 2, 1'b0, 8'h5B);
    frame_b[3] = add_frame(CB, 4, 1, 1'b0, 8'h80);
    frame_b[4] = add_frame(CB, 2, 9, 1'b1, 8'h01);
    frame_b[5] = add_frame(CB, 6, 17, 1'b1, 8'h3C);

    make_sequences();
    for (int k = 0; k < 3; k++) expect_frame(CA, 1'b0, frame_a[k]);
    expect_frame(CA, 1'b1, 0);
    for (int k = 3; k < 6; k++) expect_frame(CA, 1'b0, frame_a[k]);
    for (int k = 0; k < 3; k++) expect_frame(CA, 1'b1, 0);
    for (int k = 0; k < 6; k++) expect_frame(CB, 1'b0, frame_b[k]);
    for (int k = 0; k < 3; k++) expect_frame(CB, 1'b1, 0);

    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (2) @(posedge clk);

    prev = -1;
    for (int k = 0; k < SLICES; k++) begin
      bit exempt;
      if (k == PHASE_B) phase_toggle = 1'b1;
      if (k == PHASE_C) phase_random = 1'b1;

      // Carrier order: runs of self-follow and plain alternation
      if (k < 4) c = (k == 2) ? CB : CA;
      else if (k % 7 < 3) c = CA;
      else if (k % 7 < 5) c = CB;
      else c = (k % 2 == 0) ? CA : CB;

      exempt = phase_toggle || (released[c] < gradual_end[c]) || (c == CB && release_limit[CB] == 0);

      @(posedge clk);
      #1;
      slice_go = 1'b1;
      slice_carrier = 4'(c);
      slice_self = (c == prev);
      ctx_in = (c == prev) ? 192'bx : ctx_store[c];
      slice_carriers.push_back(c);
      slice_go_cycle.push_back(cycle);
      slice_exempt.push_back(exempt);
      payload_reads = 0;
      desc_reads = 0;
      @(posedge clk);
      #1;
      slice_go = 1'b0;
      ctx_in = 'x;

      // Carrier B's first descriptor turns up only after 20 cycles
      if (c == CB && release_limit[CB] == 0) begin
        repeat (20) @(posedge clk);
        #1;
        release_limit[CB] = stream_len[CB];
      end

      do begin
        @(negedge clk);
      end while (!slice_done);
      if (int'(done_carrier) != c) begin
        $error("slice_done names carrier %0d, not %0d", done_carrier, c);
        errors++;
      end
      if (need_seen[c] >= 0) begin
        checked_need++;
        if (payload_reads != need_seen[c]) begin
          $error("slice %0d of carrier %0d read %0d payload words, need_words was %0d",
                 k, c, payload_reads, need_seen[c]);
          errors++;
        end
      end
      ctx_store[c] = ctx_out;
      need_seen[c] = int'(need_words);
      slices_of[c]++;
      begin
        int words;
        words = 0;
        for (int i = 0; i < 64; i++) words += int'(new_word[c][slices_of[c] * 64 + i]);
        if (words != need_seen[c]) begin
          $error("slice %0d of carrier %0d: need_words %0d, the frame needs %0d", k, c,
                 need_seen[c], words);
          errors++;
        end
      end
      prev = c;
      repeat (1 + $urandom_range(2, 0)) @(posedge clk);
    end

    // Drain
    phase_toggle = 1'b0;
    phase_random = 1'b0;
    repeat (40) @(posedge clk);

    if (out_count != SLICES * 64) begin
      $error("%0d symbols out, expected %0d", out_count, SLICES * 64);
      errors++;
    end
    $display("symbols %0d (A %0d, B %0d), frames %0d, dummies %0d, need checks %0d",
             out_count, out_count_carrier[CA], out_count_carrier[CB], events_frame, events_dummy,
             checked_need);
    $display("worst first-symbol latency %0d cycles over %0d slices", max_latency, latency_checks);
    $display("mid-slice bubbles at half rate %0d, with %0d 256APSK symbols", bubbles, half_rate_256);
    if (bubbles != 0) begin
      $error("mapper fell behind the half-rate sink");
      errors++;
    end
    if (errors == 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed: %0d errors", errors);
    $finish;
  end

endmodule
