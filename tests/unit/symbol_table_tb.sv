// Symbol table: register access, mapper reads and a write that meets a read
`timescale 1ns/1ps

module symbol_table_tb;

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  logic        rd_en;
  logic [8:0]  rd_addr;
  logic [31:0] rd_data;
  logic        tbl_req;
  logic        tbl_write;
  logic [8:0]  tbl_addr;
  logic [31:0] tbl_wdata;
  logic        tbl_ack;
  logic [31:0] tbl_rdata;

  symbol_table u_symbol_table (.*);

  int errors;
  int cycle;
  int acks;
  logic [31:0] returned [$];

  always @(posedge clk) cycle <= cycle + 1;

  // Mapper read data, two cycles after rd_en
  logic [1:0] read_pipe;

  always @(posedge clk) begin
    read_pipe <= {read_pipe[0], rd_en};
  end

  always @(negedge clk) begin
    if (read_pipe[1]) returned.push_back(rd_data);
    if (tbl_ack) acks++;
  end

  task automatic check(bit ok, string message);
    if (!ok) begin
      $error("%s", message);
      errors++;
    end
  endtask

  task automatic reg_access(bit write, logic [8:0] addr, logic [31:0] data, output logic [31:0] rdata);
    int start;
    @(posedge clk);
    #1;
    tbl_req = 1'b1;
    tbl_write = write;
    tbl_addr = addr;
    tbl_wdata = data;
    start = cycle;
    @(posedge clk);
    #1;
    tbl_req = 1'b0;
    while (!tbl_ack && cycle - start < 20) @(negedge clk);
    check(tbl_ack, "no acknowledge");
    rdata = tbl_rdata;
  endtask

  task automatic map_read(logic [8:0] addr);
    rd_en = 1'b1;
    rd_addr = addr;
  endtask

  initial begin
    logic [31:0] value;

    errors = 0;
    cycle = 0;
    acks = 0;
    rst_n = 1'b0;
    rd_en = 1'b0;
    rd_addr = '0;
    tbl_req = 1'b0;
    tbl_write = 1'b0;
    tbl_addr = '0;
    tbl_wdata = '0;
    read_pipe = '0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    // Register writes and read-back
    for (int k = 0; k < 8; k++) reg_access(1'b1, 9'(k * 37), 32'h0100_0000 * k + k, value);
    for (int k = 0; k < 8; k++) begin
      reg_access(1'b0, 9'(k * 37), '0, value);
      check(value == 32'h0100_0000 * k + k, $sformatf("entry %0d read back %h", k * 37, value));
    end

    // Mapper reads
    @(posedge clk);
    #1;
    map_read(9'd37);
    @(posedge clk);
    #1;
    map_read(9'd74);
    @(posedge clk);
    #1;
    rd_en = 1'b0;
    repeat (3) @(posedge clk);
    check(returned.size() == 2, "mapper reads missing");
    check(returned[0] == 32'h0100_0001 && returned[1] == 32'h0200_0002, "mapper read data");
    returned.delete();

    // A write to 37 meets three mapper reads of 37 and waits them out
    @(posedge clk);
    #1;
    tbl_req = 1'b1;
    tbl_write = 1'b1;
    tbl_addr = 9'd37;
    tbl_wdata = 32'hCAFE_0037;
    @(posedge clk);
    #1;
    tbl_req = 1'b0;
    map_read(9'd37);
    @(posedge clk);
    #1;
    map_read(9'd37);
    @(posedge clk);
    #1;
    map_read(9'd37);
    @(posedge clk);
    #1;
    map_read(9'd74);
    @(posedge clk);
    #1;
    map_read(9'd37);
    @(posedge clk);
    #1;
    rd_en = 1'b0;
    repeat (4) @(posedge clk);
    check(returned.size() == 5, "mapper reads missing around the write");
    check(returned[0] == 32'h0100_0001 && returned[1] == 32'h0100_0001 && returned[2] == 32'h0100_0001,
          "a read beside the held write did not return the old entry");
    check(returned[3] == 32'h0200_0002, "other entry disturbed");
    check(returned[4] == 32'hCAFE_0037, "held write did not land");
    check(acks == 17, $sformatf("%0d acknowledges, expected 17", acks));

    if (errors == 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed: %0d errors", errors);
    $finish;
  end

endmodule
