// Four-state check: no control output is unknown after reset
`timescale 1ns/1ps
module xprop_tb;

  logic clk_core = 1'b0;
  logic clk_dac = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_dac_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic frm_valid = 1'b0;
  logic [31:0] frm_data = '0;
  logic [3:0] frm_carrier = '0;
  logic [7:0] frm_pls = '0;
  logic frm_start = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;

  wire frm_ready;
  wire [15:0] frm_space_bits;
  wire [15:0] dac_i;
  wire [15:0] dac_q;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [15:0] scan_out;
  int errors = 0;

  always #5.0 clk_core = ~clk_core;
  always #4.8828125 clk_dac = ~clk_dac;
  always #20.0 clk_cfg = ~clk_cfg;

  wittenoom_mod dut (
    .clk_core    (clk_core),
    .clk_dac     (clk_dac),
    .clk_cfg     (clk_cfg),
    .rst_core_n  (rst_core_n),
    .rst_dac_n   (rst_dac_n),
    .rst_cfg_n   (rst_cfg_n),
    .frm_valid   (frm_valid),
    .frm_ready   (frm_ready),
    .frm_space   (frm_space_bits),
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

  task automatic check_known(input string phase);
    if ($isunknown(frm_ready)) begin
      $display("XPROP %s: frm_ready unknown at %0t", phase, $time);
      errors++;
    end
    if ($isunknown(dut.frm_space)) begin
      $display("XPROP %s: frm_space unknown at %0t", phase, $time);
      errors++;
    end
    if ($isunknown(cfg_ack)) begin
      $display("XPROP %s: cfg_ack unknown at %0t", phase, $time);
      errors++;
    end
    if ($isunknown({dac_i, dac_q})) begin
      $display("XPROP %s: dac_i or dac_q unknown at %0t", phase, $time);
      errors++;
    end
    if ($isunknown(scan_out)) begin
      $display("XPROP %s: scan_out unknown at %0t", phase, $time);
      errors++;
    end
  endtask

  initial begin
    // Resets held over several edges of the slowest clock
    #200;
    check_known("in reset");
    rst_cfg_n = 1'b1;
    rst_dac_n = 1'b1;
    rst_core_n = 1'b1;

    // Idle after reset, then one register read
    repeat (40) @(posedge clk_core) check_known("after reset");
    @(posedge clk_cfg);
    cfg_addr <= 12'h000;
    cfg_req <= 1'b1;
    wait (cfg_ack === 1'b1);
    if ($isunknown(cfg_rdata)) begin
      $display("XPROP read: cfg_rdata unknown");
      errors++;
    end
    @(posedge clk_cfg);
    cfg_req <= 1'b0;
    repeat (200) @(posedge clk_dac) check_known("idle");

    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL %0d", errors);
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule
