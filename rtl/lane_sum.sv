// One component of the lane adder: two adder levels, the last add, then
// rounding, shift and clipping, each in its own cycle
module lane_sum #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_port_n,
  input  logic [17:0] lane [LANES],
  input  logic [2:0]  out_shift,
  output logic [15:0] dac
);

  // Missing lanes add zero
  logic [17:0] padded [8];

  for (genvar index = 0; index < 8; index++) begin : g_pad
    if (index < LANES) begin : g_lane
      assign padded[index] = lane[index];
    end else begin : g_zero
      assign padded[index] = '0;
    end
  end

  // First two levels
  logic [18:0] pair [4];
  logic [19:0] quad_next [2];
  logic [19:0] quad [2];

  for (genvar index = 0; index < 4; index++) begin : g_pair
    prefix_adder #(.WIDTH(19)) u_pair (
      .a   ({padded[2*index][17], padded[2*index]}),
      .b   ({padded[2*index+1][17], padded[2*index+1]}),
      .cin (1'b0),
      .sum (pair[index])
    );
  end

  for (genvar index = 0; index < 2; index++) begin : g_quad
    prefix_adder #(.WIDTH(20)) u_quad (
      .a   ({pair[2*index][18], pair[2*index]}),
      .b   ({pair[2*index+1][18], pair[2*index+1]}),
      .cin (1'b0),
      .sum (quad_next[index])
    );
  end

  // Last level
  logic [20:0] total_next;
  logic [20:0] total;

  prefix_adder #(.WIDTH(21)) u_total (
    .a   ({quad[0][19], quad[0]}),
    .b   ({quad[1][19], quad[1]}),
    .cin (1'b0),
    .sum (total_next)
  );

  // Round, shift and clip. The sum can reach 2^20 - 8, so the rounding add
  // takes 22 bits.
  logic [21:0] rounding;
  logic [21:0] rounded;
  logic signed [21:0] shifted;
  logic [15:0] clipped;

  assign rounding = (22'd1 << out_shift) >> 1;

  prefix_adder #(.WIDTH(22)) u_round (
    .a   ({total[20], total}),
    .b   (rounding),
    .cin (1'b0),
    .sum (rounded)
  );

  assign shifted = $signed(rounded) >>> out_shift;

  always_comb begin
    if (shifted[21:15] == {7{shifted[21]}}) begin
      clipped = shifted[15:0];
    end else begin
      clipped = {shifted[21], {15{~shifted[21]}}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quad[0] <= '0;
      quad[1] <= '0;
      total <= '0;
    end else begin
      quad[0] <= quad_next[0];
      quad[1] <= quad_next[1];
      total <= total_next;
    end
  end

  // The output clears as either datapath reset pin falls, ahead of the
  // datapath reset that a core reset brings in on this clock
  always_ff @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      dac <= '0;
    end else begin
      dac <= clipped;
    end
  end

endmodule
