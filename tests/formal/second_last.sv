// Slice sequencing of rrc_shaper (rtl/rrc_shaper.sv) with second_last as
// written and with its load condition inverted, on shared state. The FIFO
// and the scheduler are free inputs.
module seq_miter (
  input  logic clk,
  input  logic rst_n,
  input  logic head_valid,
  input  logic slice_go,
  input  logic slice_self,
  input  logic line_ready,
  output logic differ
);
  localparam int SLICE_SYMBOLS = 64;
  logic       next_valid;
  logic       next_swap;
  logic [6:0] remaining;
  logic       second_phase;
  logic       second_last;
  logic       second_last_mutant;
  logic       begin_slice;
  logic       pop;
  logic       issue_last;
  logic       issue_last_mutant;

  assign begin_slice = (remaining == '0) && next_valid && (!next_swap || line_ready);
  assign pop = head_valid && !second_phase && ((remaining != '0) || begin_slice);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_swap <= 1'b0;
      remaining <= '0;
      second_phase <= 1'b0;
      second_last <= 1'b0;
      second_last_mutant <= 1'b0;
      issue_last <= 1'b0;
      issue_last_mutant <= 1'b0;
    end else begin
      if (slice_go) begin
        next_valid <= 1'b1;
        next_swap <= !slice_self;
      end else if (pop && begin_slice) begin
        next_valid <= 1'b0;
      end
      if (pop && begin_slice) begin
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
      if (!pop) second_last_mutant <= (remaining == 7'd1);
      issue_last <= second_phase && second_last;
      issue_last_mutant <= second_phase && second_last_mutant;
    end
  end
  assign differ = issue_last != issue_last_mutant;
endmodule
