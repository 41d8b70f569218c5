// Lane phase accumulator, angle is the top 16 bits
module phase_accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        advance,
  input  logic [31:0] step,
  output logic [15:0] angle
);

  logic [31:0] phase;
  logic [31:0] phase_next;

  prefix_adder #(.WIDTH(32)) u_adder (
    .a   (phase),
    .b   (step),
    .cin (1'b0),
    .sum (phase_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (clear) begin
      phase <= '0;
    end else if (advance) begin
      phase <= phase_next;
    end
  end

  assign angle = phase[31:16];

endmodule
