// Core or DAC end of a register bridge
module register_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  output logic        ack,
  output logic        start,
  input  logic        done,
  input  logic [31:0] done_rdata,
  output logic [31:0] rdata
);

  logic req_sync;
  logic busy;
  logic abandoned;

  // Held in this domain's reset, so an access to a domain in reset waits
  sync_2ff #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  assign start = req_sync && !ack && !busy;

  // A request that falls while the access is busy comes from a register port
  // that was reset. We finish the access without acknowledging it, so a new
  // request that has risen meanwhile is served as a transfer of its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      abandoned <= 1'b0;
      ack <= 1'b0;
    end else begin
      if (done) begin
        busy <= 1'b0;
      end else if (start) begin
        busy <= 1'b1;
      end

      if (start) begin
        abandoned <= 1'b0;
      end else if (busy && !req_sync) begin
        abandoned <= 1'b1;
      end

      if (done) begin
        ack <= req_sync && (start || !abandoned);
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // Read data, held until the next access
  always_ff @(posedge clk) begin
    if (done) begin
      rdata <= done_rdata;
    end
  end

endmodule
