// Context store bench: fresh writes, fetch after write-back, bypass, port order
`timescale 1ns/1ps

module context_store_tb;

  localparam int LANES = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic             fetch_req = 1'b0;
  logic [3:0]       fetch_carrier = '0;
  logic             evict = 1'b0;
  logic [3:0]       evict_carrier = '0;
  logic             fetch_ready;
  logic             fresh_req = 1'b0;
  logic [3:0]       fresh_carrier = '0;
  logic             fresh_done;
  logic [LANES-1:0] writeback_busy;
  logic             slice_done = 1'b0;
  logic [191:0]     ctx_out = '0;
  logic [191:0]     ctx_in;
  logic             swap = 1'b0;
  logic [287:0]     line_out = '0;
  logic [287:0]     line_in;
  logic             line_ready;

  context_store #(.LANES(LANES)) u_store (.*);

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  function automatic logic [191:0] pattern_context(input int seed);
    logic [191:0] value;
    for (int w = 0; w < 6; w++) value[32*w +: 32] = 32'(seed * 32'h9e3779b1 + w * 32'h85ebca6b);
    return value;
  endfunction

  function automatic logic [287:0] pattern_line(input int seed);
    logic [287:0] value;
    for (int w = 0; w < 9; w++) value[32*w +: 32] = 32'(seed * 32'hc2b2ae35 + w * 32'h27d4eb2f);
    return value;
  endfunction

  // drive one cycle of a signal group from the negative edge
  task automatic fetch(input int carrier, input bit with_evict, input int evicted, output int ready_after);
    @(negedge clk);
    fetch_req = 1'b1;
    fetch_carrier = 4'(carrier);
    evict = with_evict;
    evict_carrier = 4'(evicted);
    @(negedge clk);
    fetch_req = 1'b0;
    evict = 1'b0;
    ready_after = 1;
    while (!fetch_ready && ready_after < 20) begin
      @(negedge clk);
      ready_after++;
    end
    repeat (6) @(negedge clk);
    if (!line_ready) fail("delay line not ready 11 cycles after fetch_req");
  endtask

  task automatic done_with(input logic [191:0] value);
    @(negedge clk);
    slice_done = 1'b1;
    ctx_out = value;
    @(negedge clk);
    slice_done = 1'b0;
  endtask

  task automatic swap_with(input logic [287:0] value);
    @(negedge clk);
    swap = 1'b1;
    line_out = value;
    @(negedge clk);
    swap = 1'b0;
  endtask

  task automatic fresh(input int carrier);
    @(negedge clk);
    fresh_req = 1'b1;
    fresh_carrier = 4'(carrier);
    @(negedge clk);
    fresh_req = 1'b0;
  endtask

  task automatic wait_fresh();
    int guard;
    guard = 0;
    while (!fresh_done && guard < 40) begin
      @(negedge clk);
      guard++;
    end
    if (guard == 40) fail("fresh write did not finish");
    @(negedge clk);
  endtask

  // port 0 trace
  int write_log [$];

  always @(posedge clk) begin
    if (u_store.write_enable) write_log.push_back({u_store.writing_fresh, u_store.write_address});
  end

  int read_during_bypass = 0;

  initial begin
    int latency;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // fresh contexts read back as zero, with the mapper part 5 cycles after fetch_req
    for (int c = 0; c < LANES; c++) begin
      fresh(c);
      wait_fresh();
    end
    fetch(5, 1'b0, 0, latency);
    if (ctx_in !== '0 || line_in !== '0) fail("fresh context not zero");
    $display("fetch_req to fetch_ready: %0d cycles", latency);
    if (latency != 5) fail("mapper words late");
    swap_with(pattern_line(1));

    // write-back of carrier 1, then a later fetch reads it from the macros
    done_with(pattern_context(11));
    fetch(2, 1'b1, 1, latency);
    swap_with(pattern_line(12));
    repeat (20) @(negedge clk);
    if (writeback_busy != '0) fail("write-back did not finish");
    fetch(1, 1'b0, 0, latency);
    if (ctx_in !== pattern_context(11)) fail("mapper context of carrier 1 lost");
    if (line_in !== pattern_line(12)) fail("delay line of carrier 1 lost");
    swap_with(pattern_line(2));

    // a fetch during the write-back of the same carrier takes the registers;
    // a fresh write holds port 0 so that the write-back has not started yet
    done_with(pattern_context(21));
    fetch(6, 1'b1, 3, latency);
    fresh(6);
    swap_with(pattern_line(22));
    if (!writeback_busy[3] || u_store.wb_state != 2'd2) fail("write-back of carrier 3 not waiting");
    fetch(3, 1'b0, 0, latency);
    $display("bypass fetch_req to fetch_ready: %0d cycles", latency);
    if (ctx_in !== pattern_context(21)) fail("bypass mapper context wrong");
    if (line_in !== pattern_line(22)) fail("bypass delay line wrong");
    swap_with(pattern_line(3));
    repeat (20) @(negedge clk);
    fetch(3, 1'b0, 0, latency);
    if (ctx_in !== pattern_context(21) || line_in !== pattern_line(22)) fail("carrier 3 store copy wrong");
    swap_with(pattern_line(4));

    // a fresh write that meets a write-back goes after it
    done_with(pattern_context(31));
    fetch(0, 1'b1, 4, latency);
    write_log.delete();
    @(negedge clk);
    swap = 1'b1;
    line_out = pattern_line(32);
    fresh_req = 1'b1;
    fresh_carrier = 4'd7;
    @(negedge clk);
    swap = 1'b0;
    fresh_req = 1'b0;
    wait_fresh();
    if (write_log.size() != 16) fail($sformatf("%0d port 0 writes, want 16", write_log.size()));
    for (int i = 0; i < 16 && i < write_log.size(); i++) begin
      int want;
      want = (i < 8) ? (4 * 16 + i) : (256 + 7 * 16 + i - 8);
      if (write_log[i] != want) fail($sformatf("write %0d went to %h, want %h", i, write_log[i], want));
    end
    fetch(4, 1'b0, 0, latency);
    if (ctx_in !== pattern_context(31) || line_in !== pattern_line(32)) fail("carrier 4 context wrong");
    swap_with(pattern_line(5));
    fetch(7, 1'b0, 0, latency);
    if (ctx_in !== '0 || line_in !== '0) fail("carrier 7 not fresh");

    if (errors == 0) $display("PASS context_store_tb");
    else $fatal(1, "FAIL context_store_tb: %0d errors", errors);
    $finish;
  end

endmodule
