// Symbol queue between the mapper and the shaper
module symbol_fifo #(
  parameter int DEPTH = 12,
  parameter int WIDTH = 24
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             ready,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             not_empty
);

  localparam int PTR_W = $clog2(DEPTH);
  localparam int CNT_W = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [CNT_W-1:0] count;
  logic [CNT_W-1:0] count_next;
  logic             take;

  // a push is taken only while ready was shown
  assign take = push && ready;

  always_comb begin
    count_next = count;
    if (take && !pop) count_next = count + 1'b1;
    if (!take && pop) count_next = count - 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      ready <= 1'b0;
      not_empty <= 1'b0;
    end else begin
      if (take) write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      if (pop) read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      count <= count_next;
      ready <= (count_next != CNT_W'(DEPTH));
      not_empty <= (count_next != '0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) entry[i] <= '0;
    end else if (take) begin
      entry[write_ptr] <= push_data;
    end
  end

  // a select over the entries, so that no pointer value reads past the end
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_ptr == PTR_W'(i)) head = entry[i];
    end
  end

  pop_when_empty: assert property (@(posedge clk) disable iff (!rst_n) pop |-> not_empty);

endmodule
