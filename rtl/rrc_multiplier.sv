// Sample times one of two tap constants, two register stages
module rrc_multiplier #(
  parameter logic signed [15:0] TAP_EVEN = 16'sd0,
  parameter logic signed [15:0] TAP_ODD = 16'sd0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [11:0] sample,
  input  logic               phase,
  output logic signed [26:0] product
);

  logic signed [15:0] tap;
  logic signed [22:0] low_part;
  logic signed [21:0] high_part;

  assign tap = phase ? TAP_ODD : TAP_EVEN;

  // split the sample into an unsigned low half and a signed high half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_part <= '0;
      high_part <= '0;
    end else begin
      low_part <= $signed({1'b0, sample[5:0]}) * tap;
      high_part <= $signed(sample[11:6]) * tap;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= (27'(high_part) <<< 6) + 27'(low_part);
    end
  end

endmodule
