// Datapath reset synchronizer: asserted at once by the own domain's pin, and
// by the other domain's pin on this clock's edges. A reset from the other
// domain first raises hold (hold_n low) for one cycle, so that the register
// files can mask their datapath inputs before the reset lands; both are
// released together on the second edge.
module reset_sync_dual (
  input  logic clk,
  input  logic rst_in_n,
  input  logic rst_other_n,
  input  logic scan_mode,
  output logic rst_out_n,
  output logic hold_n
);

  logic meta;
  logic held;
  logic synced;

  // synced falls an edge after held and rises with it
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta <= 1'b0;
      held <= 1'b0;
      synced <= 1'b0;
    end else begin
      meta <= rst_other_n;
      held <= meta;
      synced <= meta | held;
    end
  end

  // Scan shift takes the reset straight from the pin, held inactive by the tester
  assign rst_out_n = scan_mode ? rst_in_n : synced;
  assign hold_n = scan_mode | held;

endmodule
