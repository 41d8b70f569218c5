// Shaper slice rate, bound into rrc_shaper beside the bench runs
//
// A slice is 128 samples at one sample per core cycle, so once its first
// sample reaches the ring every following core cycle must write the next
// one for the same carrier. The sign-off bench may not reach inside the
// design, so this check runs from make slice-rate instead.
module slice_rate_check (
  input logic       clk,
  input logic       rst_n,
  input logic       ring_wr_valid,
  input logic [3:0] ring_wr_carrier
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLICE_SAMPLES = 128;

  int         written = 0;
  logic [3:0] carrier = '0;

  task automatic fail(string message);
    $display("BENCH FAIL %s (at %.1f ns)", message, $realtime / 1ns);
    $error("%s", message);
    $finish;
  endtask

  // A datapath reset cuts the slice short
  always @(negedge rst_n) written = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      written = 0;
    end else if (ring_wr_valid) begin
      if (written == 0) begin
        carrier = ring_wr_carrier;
      end else if (ring_wr_carrier !== carrier) begin
        fail($sformatf("slice of carrier %0d: sample %0d of 128 written for carrier %0d",
                       carrier, written + 1, ring_wr_carrier));
      end
      written = (written + 1 == SLICE_SAMPLES) ? 0 : written + 1;
    end else if (written != 0) begin
      fail($sformatf("slice of carrier %0d: no sample in its core cycle %0d, after %0d of 128",
                     carrier, written + 1, written));
    end
  end
endmodule

bind rrc_shaper slice_rate_check u_slice_rate_check (
  .clk             (clk),
  .rst_n           (rst_n),
  .ring_wr_valid   (ring_wr_valid),
  .ring_wr_carrier (ring_wr_carrier)
);
