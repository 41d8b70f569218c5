// Rotates a sample by a 16-bit angle: quarter turns first, then 14
// pipelined CORDIC micro-rotations, one per cycle. The result keeps the
// CORDIC gain and the four extra fraction bits of the 20-bit datapath.
module cordic_rotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [15:0] angle,
  output logic [19:0] out_x,
  output logic [19:0] out_y
);

  localparam int STAGES = 14;

  // round(atan(2^-i) 2^18 / (2 pi))
  localparam logic [18:0] ARCTAN [STAGES] = '{
    19'd32768, 19'd19344, 19'd10221, 19'd5188, 19'd2604, 19'd1303, 19'd652,
    19'd326, 19'd163, 19'd81, 19'd41, 19'd20, 19'd10, 19'd5
  };

  logic [19:0] x [STAGES+1];
  logic [19:0] y [STAGES+1];
  logic [18:0] z [STAGES];

  // Quarter turns: 1 gives (-Q, I), 2 gives (-I, -Q), 3 gives (Q, -I)
  logic [1:0] quadrant;
  logic [19:0] x_source;
  logic [19:0] y_source;
  logic x_negate;
  logic y_negate;
  logic [19:0] x_start;
  logic [19:0] y_start;

  assign quadrant = angle[15:14];
  assign x_source = quadrant[0] ? {{2{in_q[15]}}, in_q, 2'b00} : {{2{in_i[15]}}, in_i, 2'b00};
  assign y_source = quadrant[0] ? {{2{in_i[15]}}, in_i, 2'b00} : {{2{in_q[15]}}, in_q, 2'b00};
  assign x_negate = quadrant[0] ^ quadrant[1];
  assign y_negate = quadrant[1];

  prefix_adder #(.WIDTH(20)) u_negate_x (
    .a   ('0),
    .b   (x_negate ? ~x_source : x_source),
    .cin (x_negate),
    .sum (x_start)
  );

  prefix_adder #(.WIDTH(20)) u_negate_y (
    .a   ('0),
    .b   (y_negate ? ~y_source : y_source),
    .cin (y_negate),
    .sum (y_start)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x[0] <= '0;
      y[0] <= '0;
      z[0] <= '0;
    end else begin
      x[0] <= x_start;
      y[0] <= y_start;
      z[0] <= {3'b000, angle[13:0], 2'b00};
    end
  end

  // Micro-rotations, d = +1 while z >= 0
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic positive;
    logic [19:0] x_shifted;
    logic [19:0] y_shifted;
    logic [19:0] x_next;
    logic [19:0] y_next;

    assign positive = ~z[stage][18];
    assign x_shifted = $signed(x[stage]) >>> stage;
    assign y_shifted = $signed(y[stage]) >>> stage;

    prefix_adder #(.WIDTH(20)) u_x (
      .a   (x[stage]),
      .b   (positive ? ~y_shifted : y_shifted),
      .cin (positive),
      .sum (x_next)
    );

    prefix_adder #(.WIDTH(20)) u_y (
      .a   (y[stage]),
      .b   (positive ? x_shifted : ~x_shifted),
      .cin (~positive),
      .sum (y_next)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        x[stage+1] <= '0;
        y[stage+1] <= '0;
      end else begin
        x[stage+1] <= x_next;
        y[stage+1] <= y_next;
      end
    end

    // The last stage needs no angle
    if (stage < STAGES - 1) begin : g_angle
      logic [18:0] z_next;

      prefix_adder #(.WIDTH(19)) u_z (
        .a   (z[stage]),
        .b   (positive ? ~ARCTAN[stage] : ARCTAN[stage]),
        .cin (positive),
        .sum (z_next)
      );

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          z[stage+1] <= '0;
        end else begin
          z[stage+1] <= z_next;
        end
      end
    end
  end

  assign out_x = x[STAGES];
  assign out_y = y[STAGES];

endmodule
