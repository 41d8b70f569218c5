// Frame port and input buffer together: drop rules, space flag, full region, clear
`timescale 1ns/1ps

module frame_input_tb;

  localparam int LANES = 3;
  localparam int REGION = 2048 / LANES;

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  logic              frm_valid;
  logic [31:0]       frm_data;
  logic [3:0]        frm_carrier;
  logic [7:0]        frm_pls;
  logic              frm_start;
  logic              frm_ready;
  logic [LANES-1:0]  frm_space;
  logic [LANES-1:0]  carrier_active;
  logic [LANES-1:0]  carrier_start;
  logic [LANES-1:0]  region_clear;
  logic [11:0]       rd_count [LANES];
  logic [11:0]       wr_count [LANES];
  logic [11:0]       level [LANES];
  logic              ib_we;
  logic [10:0]       ib_waddr;
  logic [31:0]       ib_wdata;
  logic              ev_drop;
  logic [LANES-1:0]  ev_overflow;
  logic              ev_bad_tag;
  logic              rd_req;
  logic [3:0]        rd_carrier;
  logic              rd_valid;
  logic [31:0]       rd_data;

  frame_input #(.LANES(LANES)) u_frame_input (.*);

  input_buffer #(.LANES(LANES)) u_input_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .ib_we        (ib_we),
    .ib_waddr     (ib_waddr),
    .ib_wdata     (ib_wdata),
    .wr_count     (wr_count),
    .region_clear (region_clear),
    .rd_req       (rd_req),
    .rd_carrier   (rd_carrier),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .rd_count     (rd_count),
    .level        (level)
  );

  int errors;
  int drops;
  int bad_tags;
  int overflows [LANES];
  logic [31:0] expected_0 [$];
  logic [31:0] expected_1 [$];
  logic [LANES-1:0] port_prev;
  logic [11:0] rd_count_prev [LANES];
  logic [LANES-1:0] region_clear_prev;
  int pending_carrier [$];
  logic [31:0] pending_word [$];
  int pending_age [$];
  int words_read;
  bit reader_on;
  int reader_carrier;
  int reader_pace;
  int cycle;

  task automatic fail(string message);
    $error("%s", message);
    errors++;
  endtask

  // Event counts
  always @(negedge clk) begin
    if (rst_n) begin
      if (ev_drop) drops++;
      if (ev_bad_tag) bad_tags++;
      for (int c = 0; c < LANES; c++) begin
        if (ev_overflow[c]) overflows[c]++;
      end
    end
  end

  // The space flag never promises room that is not there; the word taken
  // at the port in the cycle before is not in wr_count yet
  always @(negedge clk) begin
    if (rst_n) begin
      for (int c = 0; c < LANES; c++) begin
        int used;
        used = int'(12'(wr_count[c] - rd_count[c])) + int'(port_prev[c]);
        if (frm_space[c] && REGION - used < 4) begin
          fail($sformatf("frm_space[%0d] with %0d words in the region", c, used));
        end
        if (rd_count[c] == rd_count_prev[c] && !region_clear_prev[c]
            && frm_space[c] != (REGION - used >= 4)) begin
          fail($sformatf("frm_space[%0d] low with %0d words in the region", c, used));
        end
        rd_count_prev[c] = rd_count[c];
        region_clear_prev[c] = region_clear[c];
        port_prev[c] = frm_valid && frm_ready && frm_carrier == 4'(c) && carrier_active[c];
      end
    end
  end

  // Reader: level already counts every earlier read, so level > 0 is enough
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    #1;
    rd_req = 1'b0;
    if (reader_on && (cycle % reader_pace == 0) && level[reader_carrier] != 12'd0) begin
      rd_req = 1'b1;
      rd_carrier = 4'(reader_carrier);
    end
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if (rd_req) begin
        pending_carrier.push_back(int'(rd_carrier));
        pending_age.push_back(cycle);
      end
      if (rd_valid) begin
        int c;
        int age;
        logic [31:0] want;
        c = pending_carrier.pop_front();
        age = pending_age.pop_front();
        if (cycle - age != 2) fail($sformatf("read returned after %0d cycles", cycle - age));
        want = (c == 0) ? expected_0.pop_front() : expected_1.pop_front();
        if (rd_data !== want) fail($sformatf("carrier %0d read %h, expected %h", c, rd_data, want));
        words_read++;
      end
    end
  end

  // Port driver: one transfer, ready assumed
  task automatic send(int c, logic [31:0] data, logic [7:0] pls, bit start);
    @(posedge clk);
    #1;
    frm_valid = 1'b1;
    frm_carrier = 4'(c);
    frm_data = data;
    frm_pls = pls;
    frm_start = start;
    @(posedge clk);
    #1;
    frm_valid = 1'b0;
  endtask

  task automatic pulse_start(int c);
    @(posedge clk);
    #1;
    carrier_start[c] = 1'b1;
    @(posedge clk);
    #1;
    carrier_start[c] = 1'b0;
  endtask

  task automatic settle();
    repeat (4) @(posedge clk);
  endtask

  initial begin
    int drops_before;
    int sent;
    logic [31:0] word;
    bit allowed;

    errors = 0;
    drops = 0;
    bad_tags = 0;
    port_prev = '0;
    region_clear_prev = '0;
    for (int c = 0; c < LANES; c++) rd_count_prev[c] = '0;
    words_read = 0;
    cycle = 0;
    reader_on = 1'b0;
    reader_carrier = 0;
    reader_pace = 1;
    for (int c = 0; c < LANES; c++) overflows[c] = 0;
    rst_n = 1'b0;
    frm_valid = 1'b0;
    frm_data = '0;
    frm_carrier = '0;
    frm_pls = '0;
    frm_start = 1'b0;
    carrier_active = '0;
    carrier_start = '0;
    region_clear = '0;
    rd_req = 1'b0;
    rd_carrier = '0;

    // Ready two cycles after reset
    repeat (3) @(posedge clk);
    if (frm_ready !== 1'b0) fail("frm_ready during reset");
    #1 rst_n = 1'b1;
    @(negedge clk);
    if (frm_ready !== 1'b0) fail("frm_ready in the first cycle");
    @(negedge clk);
    if (frm_ready !== 1'b1) fail("frm_ready not up in the second cycle");
    if (frm_space !== '1) fail("frm_space not set for empty regions");

    // Drop rules
    @(posedge clk);
    #1;
    carrier_active = 3'b011;
    pulse_start(0);
    pulse_start(1);
    send(3, 32'h1, 8'h0, 1'b1);
    send(15, 32'h2, 8'h0, 1'b0);
    send(2, 32'h3, 8'h0, 1'b1);
    send(0, 32'h4, 8'h0, 1'b0);
    send(0, 32'hABCDEF12, 8'h5A, 1'b1);
    expected_0.push_back(32'hABCDEF5A);
    send(0, 32'h11111111, 8'hFF, 1'b0);
    expected_0.push_back(32'h11111111);
    send(0, 32'h22222222, 8'hFF, 1'b0);
    expected_0.push_back(32'h22222222);
    settle();
    if (drops != 4) fail($sformatf("%0d drops, expected 4", drops));
    if (bad_tags != 2) fail($sformatf("%0d bad tags, expected 2", bad_tags));
    if (wr_count[0] != 12'd3 || level[0] != 12'd3) fail("carrier 0 does not hold 3 words");
    if (wr_count[1] != 12'd0 || wr_count[2] != 12'd0) fail("words in the wrong region");

    // Read back, first read as soon as level shows a word
    reader_on = 1'b1;
    reader_carrier = 0;
    send(0, 32'h33333333, 8'h00, 1'b0);
    expected_0.push_back(32'h33333333);
    repeat (12) @(posedge clk);
    reader_on = 1'b0;
    settle();
    if (words_read != 4) fail($sformatf("%0d words read, expected 4", words_read));
    if (level[0] != 12'd0 || rd_count[0] != 12'd4) fail("carrier 0 not empty after reads");

    // Carrier 1 at full rate with a slow reader, obeying frm_space; wraps
    // its region twice and crosses a bank boundary
    send(1, 32'h0000_0100, 8'h77, 1'b1);
    expected_1.push_back(32'h0000_0177);
    reader_carrier = 1;
    reader_pace = 3;
    reader_on = 1'b1;
    sent = 0;
    allowed = 1'b1;
    while (sent < 2 * REGION) begin
      @(posedge clk);
      #1;
      if (allowed) begin
        word = $urandom;
        frm_valid = 1'b1;
        frm_carrier = 4'd1;
        frm_data = word;
        frm_start = 1'b0;
        expected_1.push_back(word);
        sent++;
      end else begin
        frm_valid = 1'b0;
      end
      @(negedge clk);
      allowed = frm_space[1];
    end
    @(posedge clk);
    #1;
    frm_valid = 1'b0;
    while (expected_1.size() != 0 && cycle < 20000) @(posedge clk);
    reader_on = 1'b0;
    settle();
    if (expected_1.size() != 0) fail("carrier 1 words left unread");
    if (overflows[1] != 0) fail("carrier 1 overflowed while obeying frm_space");

    // Carrier 0 filled past its region regardless of frm_space
    drops_before = drops;
    for (int k = 0; k < REGION + 3; k++) begin
      send(0, k, 8'h0, 1'b0);
    end
    settle();
    if (level[0] != 12'(REGION)) fail($sformatf("carrier 0 level %0d, expected %0d", level[0], REGION));
    if (overflows[0] != 3 || drops - drops_before != 3) fail("full region did not drop three words");
    if (frm_space[0] !== 1'b0) fail("frm_space set on a full region");

    // Clear and restart: pointers to zero, waits for a descriptor again
    @(posedge clk);
    #1;
    region_clear[0] = 1'b1;
    carrier_start[0] = 1'b1;
    @(posedge clk);
    #1;
    region_clear[0] = 1'b0;
    carrier_start[0] = 1'b0;
    settle();
    if (level[0] != 0 || wr_count[0] != 0 || rd_count[0] != 0) fail("clear left a pointer");
    if (frm_space[0] !== 1'b1) fail("frm_space not back after clear");
    expected_0.delete();
    drops_before = drops;
    send(0, 32'h5, 8'h0, 1'b0);
    send(0, 32'h6000_0000, 8'h12, 1'b1);
    expected_0.push_back(32'h6000_0012);
    settle();
    if (drops - drops_before != 1 || wr_count[0] != 1) fail("descriptor wait after clear");
    reader_carrier = 0;
    reader_pace = 1;
    reader_on = 1'b1;
    repeat (8) @(posedge clk);
    reader_on = 1'b0;
    settle();
    if (expected_0.size() != 0) fail("descriptor after clear not read back");

    $display("drops %0d, bad tags %0d, words read %0d", drops, bad_tags, words_read);
    if (errors == 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed: %0d errors", errors);
    $finish;
  end

endmodule
