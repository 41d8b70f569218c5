// Register path through the top level, with every unit in place
`timescale 1ns/1fs

module regs_top_tb;

  parameter int LANES = 8;
  localparam int TIMEOUT = 400;

  logic clk_core = 1'b0;
  logic clk_dac = 1'b0;
  logic clk_cfg = 1'b0;

  always #5.0 clk_core = ~clk_core;
  always #4.8828125 clk_dac = ~clk_dac;
  always #20.0 clk_cfg = ~clk_cfg;

  logic rst_core_n = 1'b0;
  logic rst_dac_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  logic frm_valid = 1'b0;
  logic frm_ready;
  logic [LANES-1:0] frm_space;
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
  logic [15:0] scan_out;

  wittenoom_mod #(.LANES(LANES)) u_dut (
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
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (16'h0),
    .scan_out    (scan_out)
  );

  int passes = 0;
  int failures = 0;

  task automatic check(input string name, input logic [31:0] seen, input logic [31:0] expected);
    if (seen === expected) begin
      passes++;
    end else begin
      failures++;
      $display("FAIL %s: %h, expected %h at %0t", name, seen, expected, $realtime);
    end
  endtask

  // Controller, driving and sampling on the falling edge of clk_cfg
  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int cycles;
    @(negedge clk_cfg);
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    cycles = 0;
    do begin
      @(negedge clk_cfg);
      cycles++;
    end while (!cfg_ack && cycles < TIMEOUT);
    if (!cfg_ack) begin
      failures++;
      $display("FAIL access %h: no acknowledge", addr);
    end
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    while (cfg_ack) @(negedge clk_cfg);
  endtask

  task automatic read_check(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    access(1'b0, addr, '0, rdata);
    check($sformatf("read %h", addr), rdata, expected);
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    access(1'b1, addr, wdata, rdata);
  endtask

  logic [31:0] value;
  int polls;

  initial begin
    #43.0;
    rst_cfg_n = 1'b1;
    #21.0;
    rst_dac_n = 1'b1;
    #37.0;
    rst_core_n = 1'b1;
    repeat (4) @(negedge clk_cfg);

    // Outputs known and quiet after reset
    check("frm_ready", {31'd0, frm_ready}, 32'h1);
    check("frm_space known", {31'd0, ^frm_space === 1'bx}, 32'h0);
    check("dac_i", {16'd0, dac_i}, 32'h0);
    check("dac_q", {16'd0, dac_q}, 32'h0);
    check("scan_out", {16'd0, scan_out}, 32'h0);
    check("cfg_rdata", cfg_rdata, 32'h0);

    read_check(12'h000, {16'h574D, 8'h01, 4'h0, 4'(LANES)});
    write_reg(12'h001, 32'h1234_ABCD);
    read_check(12'h001, 32'h1234_ABCD);

    read_check(12'h202, 32'h4);
    write_reg(12'h202 + 12'(8 * (LANES - 1)), 32'd9);
    read_check(12'h202 + 12'(8 * (LANES - 1)), 32'd9);
    read_check(12'h201, 32'h1);

    write_reg(12'h400, 32'h0000_05A8);
    write_reg(12'h5FF, 32'h0FA5_0F5A);
    read_check(12'h400, 32'h0000_05A8);
    read_check(12'h5FF, 32'h0FA5_0F5A);

    read_check(12'h902, 32'h8000);
    write_reg(12'h902 + 12'(8 * (LANES - 1)), 32'h1234);
    read_check(12'h902 + 12'(8 * (LANES - 1)), 32'h1234);
    access(1'b0, 12'h801, '0, value);
    if (value > 32'd100 && value < 32'd100000) begin
      passes++;
    end else begin
      failures++;
      $display("FAIL COUNT %h", value);
    end

    // A carrier becomes active after its enable
    write_reg(12'h200, 32'h1);
    polls = 0;
    do begin
      access(1'b0, 12'h100, '0, value);
      polls++;
    end while (value[0] !== 1'b1 && polls < 20);
    check("ACTIVE after enable", value, 32'h1);
    check("frm_space after enable", 32'(frm_space[0]), 32'h1);

    $display("regs_top_tb: %0d passed, %0d failed", passes, failures);
    if (failures != 0) begin
      $fatal(1, "regs_top_tb failed");
    end
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "regs_top_tb: timeout");
  end

endmodule
