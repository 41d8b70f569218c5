// Size check: the block elaborates, leaves reset and answers its registers at this LANES
`timescale 1ns / 1ps

module lanes_tb #(
  parameter int LANES = 8
);

  logic clk_core = 1'b0;
  logic clk_dac = 1'b0;
  logic clk_cfg = 1'b0;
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

  int errors = 0;

  always #5.0 clk_core = ~clk_core;
  always #4.8828125 clk_dac = ~clk_dac;
  always #20.0 clk_cfg = ~clk_cfg;

  wittenoom_mod #(.LANES(LANES)) dut (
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
    .scan_in     (16'h0000),
    .scan_out    (scan_out)
  );

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    @(posedge clk_cfg);
    cfg_addr <= address;
    cfg_write <= 1'b0;
    cfg_req <= 1'b1;
    do @(posedge clk_cfg); while (!cfg_ack);
    value = cfg_rdata;
    cfg_req <= 1'b0;
    do @(posedge clk_cfg); while (cfg_ack);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      $display("LANES FAIL register 0x%03x reads 0x%08x, expected 0x%08x", address, value, expected);
      errors++;
    end
  endtask

  // Watchdog
  initial begin
    #200us;
    $display("LANES FAIL watchdog");
    $fatal(1);
  end

  initial begin
    repeat (4) @(posedge clk_cfg);
    rst_core_n = 1'b1;
    rst_dac_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (10) @(posedge clk_core);

    if (frm_ready !== 1'b1) begin
      $display("LANES FAIL frm_ready is %b after reset", frm_ready);
      errors++;
    end

    // ID, the last carrier's RATE and the last lane's RATIO
    expect_register(12'h000, {16'h574D, 8'h01, 4'h0, 4'(LANES)});
    expect_register(12'h202 + 12'(8 * (LANES - 1)), 32'd4);
    expect_register(12'h901 + 12'(8 * (LANES - 1)), 32'd4);

    if (dac_i !== 16'd0 || dac_q !== 16'd0) begin
      $display("LANES FAIL composite output is not 0 with every lane stopped");
      errors++;
    end

    if (errors == 0) begin
      $display("LANES PASS %0d", LANES);
    end
    $finish;
  end

endmodule
