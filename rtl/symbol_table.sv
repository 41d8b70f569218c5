// Constellation table: mapper reads on port 1, register access on port 0
module symbol_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold_n,

  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,

  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic [8:0]  tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic        tbl_ack,
  output logic [31:0] tbl_rdata
);

  // Held request, address and data without reset
  logic        pend_valid;
  logic        pend_write;
  logic [8:0]  pend_addr;
  logic [31:0] pend_wdata;
  logic        go;
  logic        go_d1;
  logic [31:0] port0_rdata;
  logic [31:0] port1_rdata;

  // A write waits while the mapper reads the same entry, so the read gets
  // the old entry and the macro never sees a write and read of one word.
  // hold_n masks the mapper's read from the cycle before a reset from the
  // DAC domain lands on it, so that go never changes between edges.
  assign go = pend_valid && !(pend_write && rd_en && hold_n && (rd_addr == pend_addr));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
      pend_write <= 1'b0;
      go_d1 <= 1'b0;
      tbl_ack <= 1'b0;
    end else begin
      if (tbl_req) begin
        pend_valid <= 1'b1;
        pend_write <= tbl_write;
      end else if (go) begin
        pend_valid <= 1'b0;
      end
      go_d1 <= go;
      tbl_ack <= go_d1;
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_req) begin
      pend_addr <= tbl_addr;
      pend_wdata <= tbl_wdata;
    end
  end

  sram_512x32 u_mt (
    .clk0   (clk),
    .cs0    (go),
    .we0    (pend_write),
    .addr0  (pend_addr),
    .wdata0 (pend_wdata),
    .rdata0 (port0_rdata),
    .clk1   (clk),
    .cs1    (rd_en),
    .addr1  (rd_addr),
    .rdata1 (port1_rdata)
  );

  // Capture at the read pins
  always_ff @(posedge clk) begin
    tbl_rdata <= port0_rdata;
    rd_data <= port1_rdata;
  end

endmodule
