// Sklansky parallel-prefix adder, sum modulo 2^WIDTH
module prefix_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             cin,
  output logic [WIDTH-1:0] sum
);

  // Position 0 of the prefix vectors carries cin, position i + 1 bit i
  localparam int POSITIONS = WIDTH + 1;
  localparam int LEVELS = $clog2(POSITIONS);

  logic [POSITIONS-1:0] group_generate;
  logic [POSITIONS-1:0] group_propagate;

  // Updating in place is safe: a level only writes positions whose level
  // bit is set and only reads positions whose level bit is clear.
  always_comb begin
    group_generate = {a & b, cin};
    group_propagate = {a ^ b, 1'b0};
    for (int level = 0; level < LEVELS; level++) begin
      for (int position = 0; position < POSITIONS; position++) begin
        if (((position >> level) & 1) == 1) begin
          group_generate[position] = group_generate[position]
            | (group_propagate[position] & group_generate[((position >> level) << level) - 1]);
          group_propagate[position] = group_propagate[position]
            & group_propagate[((position >> level) << level) - 1];
        end
      end
    end
    sum = a ^ b ^ group_generate[WIDTH-1:0];
  end

endmodule
