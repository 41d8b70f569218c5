// Shared root-raised-cosine interpolator. Symbols from the mapper wait in a
// short FIFO, and each one is shifted into the 12-symbol delay line and gives
// two samples (phase 0, then phase 1) through 24 multipliers and a registered
// adder tree. When the first symbol of a slice for another carrier enters, the
// prefetched delay line is loaded in the same cycle, so slices follow each
// other with no gap.
module rrc_shaper #(
  parameter int LANES = 8,
  parameter int FIFO_DEPTH = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         sym_valid,
  input  logic [11:0]  sym_i,
  input  logic [11:0]  sym_q,
  output logic         sym_ready,

  input  logic         slice_go,
  input  logic [3:0]   slice_carrier,
  input  logic         slice_self,
  output logic         slice_start,
  output logic         slice_end,

  input  logic         line_ready,
  input  logic [wm_pkg::DCTX_W-1:0] line_in,
  output logic [wm_pkg::DCTX_W-1:0] line_out,
  output logic         swap,

  output logic         ring_wr_valid,
  output logic [3:0]   ring_wr_carrier,
  output logic [31:0]  ring_wr_data
);

  import rrc_taps_pkg::*;

  localparam int TAPS_PER_PHASE = 12;
  localparam int SLICE_SYMBOLS = 64;

  // Symbol queue

  logic [23:0] head;
  logic        head_valid;
  logic        pop;

  symbol_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (24)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (sym_valid),
    .push_data ({sym_i, sym_q}),
    .ready     (sym_ready),
    .pop       (pop),
    .head      (head),
    .not_empty (head_valid)
  );

  // Slice sequencing

  logic       next_valid;
  logic [3:0] next_carrier;
  logic       next_swap;
  logic [3:0] current_carrier;
  logic [6:0] remaining;
  logic       second_phase;
  logic       second_last;
  logic       begin_slice;

  assign begin_slice = (remaining == '0) && next_valid && (!next_swap || line_ready);
  assign pop = head_valid && !second_phase && ((remaining != '0) || begin_slice);
  assign swap = pop && begin_slice && next_swap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_carrier <= '0;
      next_swap <= 1'b0;
      current_carrier <= '0;
      remaining <= '0;
      second_phase <= 1'b0;
      second_last <= 1'b0;
      slice_start <= 1'b0;
    end else begin
      slice_start <= pop && begin_slice;

      if (slice_go) begin
        next_valid <= 1'b1;
        next_carrier <= slice_carrier;
        next_swap <= !slice_self;
      end else if (pop && begin_slice) begin
        next_valid <= 1'b0;
      end

      if (pop && begin_slice) begin
        current_carrier <= next_carrier;
        remaining <= 7'(SLICE_SYMBOLS - 1);
      end else if (pop) begin
        remaining <= remaining - 1'b1;
      end

      if (pop) begin
        second_phase <= 1'b1;
        second_last <= (remaining == 7'd1);
      end else begin
        second_phase <= 1'b0;
      end
    end
  end

  // slice_go for a third slice while two are pending would lose one
  one_slice_ahead: assert property (@(posedge clk) disable iff (!rst_n)
    slice_go |-> !next_valid);

  carrier_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    slice_go |-> int'(slice_carrier) < LANES);

  // Issue tags, one per output sample

  logic       issue_valid;
  logic       issue_phase;
  logic [3:0] issue_carrier;
  logic       issue_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_phase <= 1'b0;
      issue_carrier <= '0;
      issue_last <= 1'b0;
    end else begin
      issue_valid <= pop || second_phase;
      issue_phase <= second_phase;
      issue_last <= second_phase && second_last;
      if (pop && begin_slice) issue_carrier <= next_carrier;
      else if (pop) issue_carrier <= current_carrier;
    end
  end

  logic [2:0] stage_valid;
  logic [3:0] stage_carrier [3];
  logic [2:0] stage_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_last <= '0;
      for (int s = 0; s < 3; s++) stage_carrier[s] <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], issue_valid};
      stage_last <= {stage_last[1:0], issue_last};
      stage_carrier[0] <= issue_carrier;
      for (int s = 1; s < 3; s++) stage_carrier[s] <= stage_carrier[s-1];
    end
  end

  // Gated filter clock

  logic gated_clk;
  logic filter_busy;

  assign filter_busy = (remaining != '0) || next_valid || second_phase || issue_valid || (|stage_valid);

  clock_gate u_gate (
    .clk     (clk),
    .enable  (filter_busy),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  // Delay line, entry 0 newest

  logic [23:0] line [TAPS_PER_PHASE];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < TAPS_PER_PHASE; j++) line[j] <= '0;
    end else if (pop) begin
      line[0] <= head;
      for (int j = 1; j < TAPS_PER_PHASE; j++) begin
        line[j] <= swap ? line_in[24*(j-1) +: 24] : line[j-1];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < TAPS_PER_PHASE; j++) line_out[24*j +: 24] = line[j];
  end

  // Multipliers

  logic signed [26:0] product_i [TAPS_PER_PHASE];
  logic signed [26:0] product_q [TAPS_PER_PHASE];

  for (genvar j = 0; j < TAPS_PER_PHASE; j++) begin : g_tap
    rrc_multiplier #(
      .TAP_EVEN (TAP[2*j]),
      .TAP_ODD  (TAP[2*j+1])
    ) u_mult_i (
      .clk     (gated_clk),
      .rst_n   (rst_n),
      .sample  (line[j][23:12]),
      .phase   (issue_phase),
      .product (product_i[j])
    );

    rrc_multiplier #(
      .TAP_EVEN (TAP[2*j]),
      .TAP_ODD  (TAP[2*j+1])
    ) u_mult_q (
      .clk     (gated_clk),
      .rst_n   (rst_n),
      .sample  (line[j][11:0]),
      .phase   (issue_phase),
      .product (product_q[j])
    );
  end

  // Adder tree, two levels per stage; the second takes the rounding constant
  // and the shift. The taps' absolute sum times 2048 is below 2^26, so sat16
  // can never clip here and the shifted sum is used as it is.

  logic signed [27:0] group_i [3];
  logic signed [27:0] group_q [3];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < 3; g++) begin
        group_i[g] <= '0;
        group_q[g] <= '0;
      end
      ring_wr_data <= '0;
    end else begin
      for (int g = 0; g < 3; g++) begin
        group_i[g] <= 28'(product_i[4*g]) + 28'(product_i[4*g+1]) + 28'(product_i[4*g+2]) + 28'(product_i[4*g+3]);
        group_q[g] <= 28'(product_q[4*g]) + 28'(product_q[4*g+1]) + 28'(product_q[4*g+2]) + 28'(product_q[4*g+3]);
      end
      ring_wr_data[31:16] <= 16'((group_i[0] + group_i[1] + group_i[2] + 28'sd2048) >>> 12);
      ring_wr_data[15:0] <= 16'((group_q[0] + group_q[1] + group_q[2] + 28'sd2048) >>> 12);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_wr_valid <= 1'b0;
      ring_wr_carrier <= '0;
      slice_end <= 1'b0;
    end else begin
      ring_wr_valid <= stage_valid[2];
      ring_wr_carrier <= stage_carrier[2];
      slice_end <= stage_valid[2] && stage_last[2];
    end
  end

endmodule
