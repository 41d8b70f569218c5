// Sums the lane outputs and rounds to the 16-bit DAC words
module lane_adder #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_port_n,
  input  logic [17:0] lane_i [LANES],
  input  logic [17:0] lane_q [LANES],
  input  logic [2:0]  out_shift,
  output logic [15:0] dac_i,
  output logic [15:0] dac_q
);

  // Cycles from the lane outputs to dac_i/dac_q
  localparam int LATENCY = 3;

  if (LANES < 3 || LANES > 8) begin : g_lanes_check
    $error("lane_adder: LANES must be 3 to 8");
  end

  lane_sum #(.LANES(LANES)) u_sum_i (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_port_n (rst_port_n),
    .lane       (lane_i),
    .out_shift  (out_shift),
    .dac        (dac_i)
  );

  lane_sum #(.LANES(LANES)) u_sum_q (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_port_n (rst_port_n),
    .lane       (lane_q),
    .out_shift  (out_shift),
    .dac        (dac_q)
  );

endmodule
