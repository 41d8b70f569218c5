// One carrier lane and the lane adder against a model of the specification
module carrier_lane_tb;

  localparam int LANES = 3;
  localparam longint ADDER_LATENCY = 3;
  localparam longint PLAY_LATENCY = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Lane and adder
  logic [31:0] count;
  logic arm;
  logic [31:0] start;
  logic [5:0] ratio;
  logic [15:0] gain;
  logic [4:0] shift;
  logic [31:0] freq;
  logic flush;
  logic running;
  logic rd_req;
  logic rd_valid;
  logic [31:0] rd_data;
  logic avail;
  logic ev_underflow;
  logic [17:0] lane_i [LANES];
  logic [17:0] lane_q [LANES];
  logic [17:0] played_i;
  logic [17:0] played_q;
  logic [17:0] driven_i [LANES];
  logic [17:0] driven_q [LANES];
  logic [2:0] out_shift;
  logic [15:0] dac_i;
  logic [15:0] dac_q;

  carrier_lane u_lane (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .count        (count),
    .arm          (arm),
    .start        (start),
    .ratio        (ratio),
    .gain         (gain),
    .shift        (shift),
    .freq         (freq),
    .flush        (flush),
    .running      (running),
    .rd_req       (rd_req),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .avail        (avail),
    .out_i        (played_i),
    .out_q        (played_q),
    .ev_underflow (ev_underflow)
  );

  // Lane 0 plays, the others carry random words
  always_comb begin
    lane_i = driven_i;
    lane_q = driven_q;
    lane_i[0] = played_i;
    lane_q[0] = played_q;
  end

  lane_adder #(.LANES(LANES)) u_adder (
    .clk       (clk),
    .rst_n     (rst_n),
    .lane_i    (lane_i),
    .lane_q    (lane_q),
    .out_shift (out_shift),
    .dac_i     (dac_i),
    .dac_q     (dac_q)
  );

  // Arithmetic helpers
  function automatic longint wrap(input longint value, input int bits);
    return (value <<< (64 - bits)) >>> (64 - bits);
  endfunction

  function automatic longint clip(input longint value, input int bits);
    longint high;
    high = (longint'(1) <<< (bits - 1)) - 1;
    if (value > high) begin
      return high;
    end
    if (value < -high - 1) begin
      return -high - 1;
    end
    return value;
  endfunction

  longint arctan [14];

  initial begin
    for (int i = 0; i < 14; i++) begin
      arctan[i] = longint'($floor($atan(2.0 ** (-i)) * 262144.0 / (2.0 * 3.14159265358979323846) + 0.5));
    end
  end

  // Quarter turns, then 14 micro-rotations on 20 bits
  task automatic rotate(input longint in_i, input longint in_q, input longint theta,
                        output longint result_i, output longint result_q);
    longint x;
    longint y;
    longint z;
    longint x_next;
    longint y_next;
    case ((theta >> 14) & 3)
      0: begin x = in_i; y = in_q; end
      1: begin x = -in_q; y = in_i; end
      2: begin x = -in_i; y = -in_q; end
      default: begin x = in_q; y = -in_i; end
    endcase
    x = wrap(x * 4, 20);
    y = wrap(y * 4, 20);
    z = (theta & 16383) * 4;
    for (int i = 0; i < 14; i++) begin
      if (z >= 0) begin
        x_next = wrap(x - (y >>> i), 20);
        y_next = wrap(y + (x >>> i), 20);
        z = wrap(z - arctan[i], 19);
      end else begin
        x_next = wrap(x + (y >>> i), 20);
        y_next = wrap(y - (x >>> i), 20);
        z = wrap(z + arctan[i], 19);
      end
      x = x_next;
      y = y_next;
    end
    result_i = wrap((x + 2) >>> 2, 18);
    result_q = wrap((y + 2) >>> 2, 18);
  endtask

  // Model state of the playing lane
  longint model_start;
  longint model_stop;
  longint model_ratio;
  longint model_gain;
  longint model_shift;
  longint model_freq;
  longint phase;
  longint comb [2][4];
  longint integrator [2][3];
  int expected_underflows;
  int seen_underflows;

  // Expected lane contribution by the cycle in which it reaches dac_i/dac_q
  longint expected_i [longint];
  longint expected_q [longint];
  longint stop_cutoff;

  // Ring: words not yet requested, and replies in flight
  logic [31:0] ring [$];
  logic [31:0] reply_word [$];
  longint reply_due [$];
  longint last_due;
  logic [31:0] supply [$];
  longint supply_from;
  longint supply_period;

  // Other lanes and the adder's shift as the adder saw them
  logic [17:0] other_i [longint][LANES];
  logic [17:0] other_q [longint][LANES];
  logic [2:0] shift_seen [longint];

  int errors;
  int checks;
  int runs_passed;
  int runs_failed;
  int run_errors;

  task automatic model_reset_state();
    phase = 0;
    for (int part = 0; part < 2; part++) begin
      for (int stage = 0; stage < 4; stage++) begin
        comb[part][stage] = 0;
      end
      for (int stage = 0; stage < 3; stage++) begin
        integrator[part][stage] = 0;
      end
    end
  endtask

  // One DAC cycle of the specification's lane
  task automatic model_step(input longint cycle, input bit ring_filled, input logic [31:0] word);
    longint k;
    longint sample [2];
    longint stuffed [2];
    longint value;
    longint term;
    longint scaled [2];
    longint result_i;
    longint result_q;
    k = cycle - model_start;
    if (k % model_ratio == 0) begin
      if (ring_filled) begin
        sample[0] = longint'($signed(word[31:16]));
        sample[1] = longint'($signed(word[15:0]));
      end else begin
        sample[0] = 0;
        sample[1] = 0;
        expected_underflows++;
      end
      for (int part = 0; part < 2; part++) begin
        longint c1;
        longint c2;
        longint c3;
        c1 = sample[part] - comb[part][0];
        c2 = c1 - comb[part][1];
        c3 = c2 - comb[part][2];
        comb[part][0] = sample[part];
        comb[part][1] = c1;
        comb[part][2] = c2;
        stuffed[part] = c3;
      end
    end else begin
      stuffed[0] = 0;
      stuffed[1] = 0;
    end
    for (int part = 0; part < 2; part++) begin
      integrator[part][0] = wrap(integrator[part][0] + stuffed[part], 28);
      integrator[part][1] = wrap(integrator[part][1] + integrator[part][0], 28);
      integrator[part][2] = wrap(integrator[part][2] + integrator[part][1], 28);
      value = integrator[part][2];
      term = clip(value >>> model_shift, 18);
      scaled[part] = clip((term * model_gain + 16384) >>> 15, 16);
    end
    if (k > 0) begin
      phase = (phase + model_freq) & 64'hffff_ffff;
    end
    rotate(scaled[0], scaled[1], (phase >> 16) & 64'hffff, result_i, result_q);
    expected_i[cycle + PLAY_LATENCY] = result_i;
    expected_q[cycle + PLAY_LATENCY] = result_q;
  endtask

  function automatic logic [17:0] random_lane();
    if ($urandom_range(15) == 0) begin
      return 18'($urandom);
    end
    return 18'($signed(17'($urandom)) >>> 1);
  endfunction

  function automatic logic [31:0] random_word();
    logic [15:0] part_i;
    logic [15:0] part_q;
    if ($urandom_range(9) == 0) begin
      part_i = 16'($urandom);
      part_q = 16'($urandom);
    end else begin
      part_i = 16'($signed(15'($urandom)) >>> 1);
      part_q = 16'($signed(15'($urandom)) >>> 1);
    end
    return {part_i, part_q};
  endfunction

  // Cycle by cycle: check what the DUT showed in the cycle that ends, step
  // the model, then drive the next cycle
  always @(posedge clk) begin
    if (rst_n) begin
      longint cycle;
      bit ring_filled;
      bit slot;
      longint sum_i;
      longint sum_q;
      longint rounding;
      longint want_i;
      longint want_q;
      cycle = longint'(count);

      for (int lane = 1; lane < LANES; lane++) begin
        other_i[cycle][lane] = lane_i[lane];
        other_q[cycle][lane] = lane_q[lane];
      end
      shift_seen[cycle] = out_shift;

      // Composite output
      if (cycle >= ADDER_LATENCY) begin
        sum_i = 0;
        sum_q = 0;
        for (int lane = 1; lane < LANES; lane++) begin
          sum_i += longint'($signed(other_i[cycle - ADDER_LATENCY][lane]));
          sum_q += longint'($signed(other_q[cycle - ADDER_LATENCY][lane]));
        end
        if (expected_i.exists(cycle) && cycle < stop_cutoff) begin
          sum_i += expected_i[cycle];
          sum_q += expected_q[cycle];
        end
        rounding = shift_seen[cycle - 1] == 0 ? 0 : longint'(1) << (shift_seen[cycle - 1] - 1);
        want_i = clip((sum_i + rounding) >>> shift_seen[cycle - 1], 16);
        want_q = clip((sum_q + rounding) >>> shift_seen[cycle - 1], 16);
        checks++;
        if (dac_i !== 16'(want_i) || dac_q !== 16'(want_q)) begin
          errors++;
          run_errors++;
          if (errors <= 10) begin
            $display("count %0d: dac (%0d, %0d), expected (%0d, %0d)", cycle,
                     $signed(dac_i), $signed(dac_q), want_i, want_q);
          end
        end
      end

      if (ev_underflow) begin
        seen_underflows++;
      end

      // Lane model and ring
      ring_filled = ring.size() != 0;
      slot = cycle >= model_start && cycle < model_stop && (cycle - model_start) % model_ratio == 0;
      if (rd_req !== (slot && ring_filled)) begin
        errors++;
        run_errors++;
        if (errors <= 10) begin
          $display("count %0d: rd_req %b, expected %b", cycle, rd_req, slot && ring_filled);
        end
      end
      if (cycle >= model_start && cycle < model_stop) begin
        model_step(cycle, ring_filled, ring_filled ? ring[0] : 32'd0);
      end
      if (rd_req && ring_filled) begin
        longint due;
        due = cycle + longint'($urandom_range(7, 4));
        if (due <= last_due) begin
          due = last_due + 1;
        end
        last_due = due;
        reply_word.push_back(ring.pop_front());
        reply_due.push_back(due);
      end

      if (supply.size() != 0 && cycle >= supply_from && (cycle - supply_from) % supply_period == 0) begin
        ring.push_back(supply.pop_front());
      end

      avail <= ring.size() != 0;
      if (reply_due.size() != 0 && reply_due[0] == cycle + 1) begin
        void'(reply_due.pop_front());
        rd_valid <= 1'b1;
        rd_data <= reply_word.pop_front();
      end else begin
        rd_valid <= 1'b0;
        rd_data <= 32'($urandom);
      end

      for (int lane = 1; lane < LANES; lane++) begin
        driven_i[lane] <= random_lane();
        driven_q[lane] <= random_lane();
      end
      count <= count + 32'd1;
    end
  end

  // Stimulus changes at the falling edge, so it holds for the whole cycle
  task automatic wait_until(input longint cycle);
    do begin
      @(negedge clk);
    end while (longint'(count) < cycle);
  endtask

  // One start of the lane: prefill the ring, arm, play, then stop it
  task automatic play(input string name, input longint ratio_setting, input longint ratio_played,
                      input longint gain_setting, input longint shift_setting, input longint freq_setting,
                      input longint prefill, input longint gap_words, input longint gap_cycles,
                      input longint length, input bit by_flush);
    longint start_at;
    longint stop_at;
    run_errors = 0;
    expected_underflows = 0;
    seen_underflows = 0;
    expected_i.delete();
    expected_q.delete();
    stop_cutoff = 64'h7fff_ffff_ffff_ffff;
    ring.delete();
    supply.delete();

    // Prefill, then words at the lane's input rate after a gap
    for (longint word = 0; word < prefill; word++) begin
      ring.push_back(random_word());
    end
    for (longint word = 0; word < gap_words; word++) begin
      supply.push_back(random_word());
    end

    @(negedge clk);
    start_at = longint'(count) + 25;
    supply_from = start_at + longint'(prefill * ratio_played) + gap_cycles;
    supply_period = ratio_played;
    ratio = 6'(ratio_setting);
    gain = 16'(gain_setting);
    shift = 5'(shift_setting);
    freq = 32'(freq_setting);
    start = 32'(start_at);
    arm = 1'b1;

    model_start = start_at;
    model_stop = 64'h7fff_ffff_ffff_ffff;
    model_ratio = ratio_played;
    model_gain = gain_setting;
    model_shift = shift_setting;
    model_freq = freq_setting;
    model_reset_state();

    // Settings change after the start must not matter
    wait_until(start_at + 1);
    ratio = 6'd7;
    gain = 16'h1234;
    shift = 5'd1;
    freq = 32'h5555_5555;

    stop_at = start_at + length;
    model_stop = stop_at;
    wait_until(stop_at);
    if (by_flush) begin
      flush = 1'b1;
    end else begin
      arm = 1'b0;
    end
    @(negedge clk);
    flush = 1'b0;
    arm = 1'b0;
    stop_cutoff = stop_at + ADDER_LATENCY + 1;
    wait_until(stop_at + PLAY_LATENCY + 10);

    if (running) begin
      run_errors++;
      errors++;
      $display("%s: lane still running after the stop", name);
    end
    if (seen_underflows != expected_underflows) begin
      run_errors++;
      errors++;
      $display("%s: %0d underflows, expected %0d", name, seen_underflows, expected_underflows);
    end
    if (run_errors == 0) begin
      runs_passed++;
      $display("%s: pass, %0d underflows", name, seen_underflows);
    end else begin
      runs_failed++;
      $display("%s: FAIL, %0d mismatches", name, run_errors);
    end
  endtask

  initial begin
    count = '0;
    arm = 1'b0;
    start = '0;
    ratio = 6'd4;
    gain = 16'h8000;
    shift = 5'd4;
    freq = '0;
    flush = 1'b0;
    rd_valid = 1'b0;
    rd_data = '0;
    avail = 1'b0;
    out_shift = 3'd1;
    last_due = 0;
    errors = 0;
    checks = 0;
    runs_passed = 0;
    runs_failed = 0;
    model_start = 0;
    model_stop = 0;
    stop_cutoff = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      driven_i[lane] = '0;
      driven_q[lane] = '0;
    end

    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    // R = 4 at unity gain, stopped by disarming
    play("ratio 4", 4, 4, 'h8000, 4, 64'h0123_4567, 120, 0, 0, 400, 1'b0);

    // R = 5 with a gap in the ring, stopped by a flush
    out_shift = 3'd2;
    play("ratio 5 underflow", 5, 5, 41943, 5, 64'hf000_1234, 30, 40, 60, 600, 1'b1);

    // R = 32
    out_shift = 3'd0;
    play("ratio 32", 32, 32, 'h8000, 10, 64'h0800_0000, 60, 0, 0, 1500, 1'b0);

    // Ratios outside 4 to 32 play as the nearest bound
    out_shift = 3'd3;
    play("ratio 2 clamped", 2, 4, 'hc000, 4, 64'hffff_0001, 80, 0, 0, 250, 1'b0);
    play("ratio 40 clamped", 40, 32, 'h9000, 10, 64'h3000_0000, 20, 0, 0, 500, 1'b0);

    // A short shift overdrives the 18-bit clip, and a high gain the 16-bit one
    out_shift = 3'd1;
    play("ratio 8 overdriven", 8, 8, 'h1000, 2, 64'h0000_8000, 40, 0, 0, 300, 1'b0);
    play("ratio 6 high gain", 6, 6, 'hffff, 6, 64'h8000_0001, 50, 0, 0, 300, 1'b0);

    $display("%0d composite samples checked", checks);
    $display("carrier_lane_tb: %0d passed, %0d failed", runs_passed, runs_failed);
    if (errors != 0) begin
      $fatal(1, "carrier_lane_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
