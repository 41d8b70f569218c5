// Lane gain: shift and clip to 18 bits, then a Q1.15 multiply in two stages.
// The multiply reduces its partial products to two rows by carry-save
// adders in the first stage and adds them, rounds and clips in the second.
module gain_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [27:0] value,
  input  logic [4:0]  shift,
  input  logic [15:0] gain,
  output logic [15:0] scaled
);

  localparam int ROWS = 17;
  localparam int WIDTH = 34;

  function automatic int rows_after(input int levels);
    int remaining;
    remaining = ROWS;
    for (int level = 0; level < levels; level++) begin
      remaining = (remaining / 3) * 2 + remaining % 3;
    end
    return remaining;
  endfunction

  function automatic int tree_levels();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  // Shift and clip
  logic signed [27:0] shifted;
  logic [17:0] clipped;
  logic [17:0] term;

  assign shifted = $signed(value) >>> shift;

  always_comb begin
    if (shifted[27:17] == {11{shifted[27]}}) begin
      clipped = shifted[17:0];
    end else begin
      clipped = {shifted[27], {17{~shifted[27]}}};
    end
  end

  // Partial products of signed term x unsigned gain. The sign bit of each
  // row is inverted and the correction goes into the constant row, together
  // with the rounding bit 2^14, so no row needs sign extension.
  logic [WIDTH-1:0] partial [ROWS];

  for (genvar row = 0; row < ROWS - 1; row++) begin : g_partial
    logic [17:0] bits;
    assign bits = {~(term[17] & gain[row]), term[16:0] & {17{gain[row]}}};
    assign partial[row] = WIDTH'(bits) << row;
  end

  assign partial[ROWS-1] = (WIDTH'(1) << 33) + (WIDTH'(1) << 17) + (WIDTH'(1) << 14);

  // Carry-save reduction, three rows into two per group
  logic [WIDTH-1:0] reduced [2];

  always_comb begin
    logic [WIDTH-1:0] rows [ROWS];
    logic [WIDTH-1:0] next [ROWS];
    logic [WIDTH-1:0] majority;
    int groups;
    majority = '0;
    rows = partial;
    for (int level = 0; level < LEVELS; level++) begin
      groups = rows_after(level) / 3;
      next = '{default: '0};
      for (int group = 0; group < ROWS / 3; group++) begin
        if (group < groups) begin
          majority = (rows[3*group] & rows[3*group+1])
            | (rows[3*group] & rows[3*group+2])
            | (rows[3*group+1] & rows[3*group+2]);
          next[2*group] = rows[3*group] ^ rows[3*group+1] ^ rows[3*group+2];
          next[2*group+1] = {majority[WIDTH-2:0], 1'b0};
        end
      end
      for (int rest = 0; rest < 2; rest++) begin
        if (rest < rows_after(level) % 3) begin
          next[2*groups+rest] = rows[3*groups+rest];
        end
      end
      rows = next;
    end
    reduced[0] = rows[0];
    reduced[1] = rows[1];
  end

  // Final add, round and clip
  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] carry_row;
  logic [WIDTH-1:0] product;
  logic [15:0] rounded;

  prefix_adder #(.WIDTH(WIDTH)) u_final (
    .a   (sum_row),
    .b   (carry_row),
    .cin (1'b0),
    .sum (product)
  );

  always_comb begin
    if (product[33:30] == {4{product[33]}}) begin
      rounded = product[30:15];
    end else begin
      rounded = {product[33], {15{~product[33]}}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term <= '0;
      sum_row <= '0;
      carry_row <= '0;
      scaled <= '0;
    end else begin
      term <= clipped;
      sum_row <= reduced[0];
      carry_row <= reduced[1];
      scaled <= rounded;
    end
  end

endmodule
