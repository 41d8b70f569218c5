// Shaper bench: interleaved and self-following slices fed at full rate,
// delay-line swaps, latency, slice spacing and the idle clock gate
`timescale 1ns/1ps

module rrc_shaper_tb;

  import rrc_taps_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic         sym_valid = 1'b0;
  logic [11:0]  sym_i;
  logic [11:0]  sym_q;
  logic         sym_ready;
  logic         slice_go = 1'b0;
  logic [3:0]   slice_carrier = '0;
  logic         slice_self = 1'b0;
  logic         slice_start;
  logic         slice_end;
  logic         line_ready = 1'b0;
  logic [287:0] line_in = '0;
  logic [287:0] line_out;
  logic         swap;
  logic         ring_wr_valid;
  logic [3:0]   ring_wr_carrier;
  logic [31:0]  ring_wr_data;

  rrc_shaper #(.LANES(8)) u_shaper (
    .clk   (clk),
    .rst_n (rst_n),
    .scan_en (1'b0),
    .*
  );

  function automatic logic [23:0] symbol(input int c, input int k);
    logic [31:0] h;
    h = 32'(k) * 32'd2654435761 ^ 32'(c * 40503 + 777);
    h = h ^ (h >> 15);
    h = h * 32'h2c1b3c6d;
    h = h ^ (h >> 12);
    if (h[31:29] == 3'd0) return 24'h800800;
    if (h[31:29] == 3'd1) return 24'h7ff7ff;
    return h[23:0];
  endfunction

  function automatic logic [31:0] expected_sample(input int c, input int m);
    longint acc_i;
    longint acc_q;
    logic [23:0] s;
    acc_i = 0;
    acc_q = 0;
    for (int j = 0; j < 12; j++) begin
      if (m / 2 - j >= 0) begin
        s = symbol(c, m / 2 - j);
        acc_i += longint'(TAP[2*j+m%2]) * longint'($signed(s[23:12]));
        acc_q += longint'(TAP[2*j+m%2]) * longint'($signed(s[11:0]));
      end
    end
    acc_i = (acc_i + 2048) >>> 12;
    acc_q = (acc_q + 2048) >>> 12;
    if (acc_i > 32767) acc_i = 32767;
    if (acc_i < -32768) acc_i = -32768;
    if (acc_q > 32767) acc_q = 32767;
    if (acc_q < -32768) acc_q = -32768;
    return {16'(acc_i), 16'(acc_q)};
  endfunction

  // delay line of carrier c after its first k symbols, entry 0 newest
  function automatic logic [287:0] line_after(input int c, input int k);
    logic [287:0] value;
    value = '0;
    for (int j = 0; j < 12; j++) begin
      if (k - 1 - j >= 0) value[24*j +: 24] = symbol(c, k - 1 - j);
    end
    return value;
  endfunction

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // slice plan: carrier of each slice
  localparam int SLICES = 12;
  int plan [SLICES] = '{0, 1, 0, 0, 2, 1, 1, 1, 3, 0, 2, 2};
  int fed [4] = '{0, 0, 0, 0};
  int shaped [4] = '{0, 0, 0, 0};
  int go_count = 0;

  // symbol feeder, one slice after another
  int feed_slice = 0;
  int feed_count = 0;

  always_comb begin
    sym_valid = feed_slice < SLICES && feed_slice < go_count;
    {sym_i, sym_q} = sym_valid ? symbol(plan[feed_slice], fed[plan[feed_slice]] + feed_count) : 24'd0;
  end

  always @(posedge clk) begin
    if (sym_valid && sym_ready) begin
      feed_count++;
      if (feed_count == 64) begin
        fed[plan[feed_slice]] += 64;
        feed_slice++;
        feed_count = 0;
      end
    end
  end

  // symbols of carrier c in the slices before slice n
  function automatic int shaped_before(input int n);
    int count;
    count = 0;
    for (int i = 0; i < n; i++) if (plan[i] == plan[n]) count += 64;
    return count;
  endfunction

  // slice_go for the next slice once the shaper has taken the previous one

  always @(posedge clk) begin
    slice_go <= 1'b0;
    if (rst_n && go_count < SLICES && (go_count == 0 ? cycle == 10 : slice_start)) begin
      slice_go <= 1'b1;
      slice_carrier <= 4'(plan[go_count]);
      slice_self <= go_count > 0 && plan[go_count] == plan[go_count - 1];
      if (!(go_count > 0 && plan[go_count] == plan[go_count - 1])) begin
        line_in <= line_after(plan[go_count], shaped_before(go_count));
        line_ready <= 1'b1;
      end
      go_count++;
    end
    if (swap) line_ready <= 1'b0;
  end

  // symbols of carrier c in slices 0 to n
  function automatic int symbols_through(input int c, input int n);
    int count;
    count = 0;
    for (int i = 0; i <= n; i++) if (plan[i] == c) count += 64;
    return count;
  endfunction

  // outgoing delay line at every swap
  int swaps = 0;
  int starts [$];

  always @(posedge clk) begin
    if (swap) begin
      int n;
      n = starts.size();
      swaps++;
      if (n > 0 && line_out !== line_after(plan[n-1], symbols_through(plan[n-1], n-1)))
        fail($sformatf("outgoing line of carrier %0d wrong", plan[n-1]));
    end
    if (slice_start) starts.push_back(cycle);
  end

  int current_slice = 0;
  int slice_writes = 0;
  int sym_time [$];
  int latency_min = 1000;
  int writes = 0;

  always @(posedge clk) begin
    if (sym_valid && sym_ready) sym_time.push_back(cycle);
    if (ring_wr_valid) begin
      int c;
      c = plan[current_slice];
      if (ring_wr_carrier != 4'(c)) fail($sformatf("sample for carrier %0d, want %0d", ring_wr_carrier, c));
      if (ring_wr_data !== expected_sample(c, shaped[c])) fail($sformatf("carrier %0d sample %0d wrong", c, shaped[c]));
      if (writes % 2 == 0) begin
        int t;
        t = sym_time.pop_front();
        if (cycle - t < latency_min) latency_min = cycle - t;
      end
      writes++;
      shaped[c]++;
      slice_writes++;
      if (slice_writes == 128) begin
        slice_writes = 0;
        current_slice++;
      end
    end
  end

  int gated_edges = 0;

  always @(posedge u_shaper.gated_clk) gated_edges++;

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    while (current_slice < SLICES && cycle < 5000) @(posedge clk);
    if (current_slice != SLICES) fail("slices did not finish");
    repeat (10) @(posedge clk);
    gated_edges = 0;
    repeat (50) @(posedge clk);
    if (gated_edges != 0) fail("filter clock runs while idle");

    for (int i = 1; i < starts.size(); i++) begin
      if (starts[i] - starts[i-1] != 128) fail($sformatf("slice %0d started %0d cycles after the one before", i, starts[i] - starts[i-1]));
    end
    $display("swaps %0d, symbol accepted to first sample %0d cycles, slices every %0d cycles",
             swaps, latency_min, starts.size() > 1 ? starts[1] - starts[0] : 0);
    if (swaps != 8) fail("swap count");
    if (errors == 0) $display("PASS rrc_shaper_tb");
    else $fatal(1, "FAIL rrc_shaper_tb: %0d errors", errors);
    $finish;
  end

endmodule
