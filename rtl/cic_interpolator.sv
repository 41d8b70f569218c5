// Third-order CIC interpolator with combs at the input rate
module cic_interpolator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        comb_first,
  input  logic        comb_second,
  input  logic        comb_third,
  input  logic [15:0] sample,
  output logic [27:0] value
);

  logic [15:0] sample_prev;
  logic [16:0] diff1;
  logic [16:0] diff1_prev;
  logic [17:0] diff2;
  logic [17:0] diff2_prev;
  logic [18:0] stuffed;
  logic [27:0] integrator1;
  logic [27:0] integrator2;
  logic [27:0] integrator3;

  logic [16:0] diff1_next;
  logic [17:0] diff2_next;
  logic [18:0] diff3_next;
  logic [27:0] integrator1_next;
  logic [27:0] integrator2_next;
  logic [27:0] integrator3_next;

  // Combs
  prefix_adder #(.WIDTH(17)) u_comb1 (
    .a   ({sample[15], sample}),
    .b   (~{sample_prev[15], sample_prev}),
    .cin (1'b1),
    .sum (diff1_next)
  );

  prefix_adder #(.WIDTH(18)) u_comb2 (
    .a   ({diff1[16], diff1}),
    .b   (~{diff1_prev[16], diff1_prev}),
    .cin (1'b1),
    .sum (diff2_next)
  );

  prefix_adder #(.WIDTH(19)) u_comb3 (
    .a   ({diff2[17], diff2}),
    .b   (~{diff2_prev[17], diff2_prev}),
    .cin (1'b1),
    .sum (diff3_next)
  );

  // Integrators, each register feeding the next one cycle later
  prefix_adder #(.WIDTH(28)) u_integrator1 (
    .a   (integrator1),
    .b   ({{9{stuffed[18]}}, stuffed}),
    .cin (1'b0),
    .sum (integrator1_next)
  );

  prefix_adder #(.WIDTH(28)) u_integrator2 (
    .a   (integrator2),
    .b   (integrator1),
    .cin (1'b0),
    .sum (integrator2_next)
  );

  prefix_adder #(.WIDTH(28)) u_integrator3 (
    .a   (integrator3),
    .b   (integrator2),
    .cin (1'b0),
    .sum (integrator3_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_prev <= '0;
      diff1 <= '0;
      diff1_prev <= '0;
      diff2 <= '0;
      diff2_prev <= '0;
      stuffed <= '0;
      integrator1 <= '0;
      integrator2 <= '0;
      integrator3 <= '0;
    end else if (clear) begin
      sample_prev <= '0;
      diff1 <= '0;
      diff1_prev <= '0;
      diff2 <= '0;
      diff2_prev <= '0;
      stuffed <= '0;
      integrator1 <= '0;
      integrator2 <= '0;
      integrator3 <= '0;
    end else begin
      if (comb_first) begin
        diff1 <= diff1_next;
        sample_prev <= sample;
      end

      if (comb_second) begin
        diff2 <= diff2_next;
        diff1_prev <= diff1;
      end

      // Zero stuffing
      if (comb_third) begin
        stuffed <= diff3_next;
        diff2_prev <= diff2;
      end else begin
        stuffed <= '0;
      end

      integrator1 <= integrator1_next;
      integrator2 <= integrator2_next;
      integrator3 <= integrator3_next;
    end
  end

  assign value = integrator3;

endmodule
