// Ring fill seen by each lane while it runs, bound into sample_buffer
//
// The fill is what the lane could still read in that DAC cycle: the write
// pointer as it reached the DAC side, less the lane's next read. A lane
// that needs a sample while it reads 0 underflows. The fewest samples of
// each lane are printed when the last running lane stops, or at the end
// of a run that stops first. The sign-off bench may not reach inside the
// design, so make five-carriers and make eight-carriers bind this in.
module ring_fill_monitor #(
  parameter int LANES = 8
) (
  input logic             clk_dac,
  input logic             rst_dac_n,
  input logic [LANES-1:0] lane_running_dac,
  input logic [LANES-1:0] flushing,
  input logic [8:0]       wr_seen [LANES],
  input logic [8:0]       rd_next [LANES]
);
  timeunit 1ns;
  timeprecision 1ps;

  int fewest [LANES];
  realtime fewest_at [LANES];
  longint cycles [LANES];
  bit any_running = 1'b0;
  bit reported = 1'b0;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      fewest[lane] = 512;
      cycles[lane] = 0;
    end
  end

  task automatic report();
    int lowest;
    int lowest_lane;
    lowest = 512;
    lowest_lane = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (cycles[lane] > 0) begin
        $display("RING lane %0d: fewest %0d samples, at %.1f ns, over %0d running cycles",
                 lane, fewest[lane], fewest_at[lane] / 1ns, cycles[lane]);
        if (fewest[lane] < lowest) begin
          lowest = fewest[lane];
          lowest_lane = lane;
        end
      end
    end
    if (lowest_lane >= 0) begin
      $display("RING fewest samples over all lanes: %0d, lane %0d", lowest, lowest_lane);
      $display("FIGURE min_ring_fill %0d", lowest);
    end
    reported = 1'b1;
  endtask

  always @(posedge clk_dac) begin
    if (rst_dac_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_running_dac[lane] && !flushing[lane]) begin
          int fill;
          fill = int'(9'(wr_seen[lane] - rd_next[lane]));
          cycles[lane]++;
          if (fill < fewest[lane]) begin
            fewest[lane] = fill;
            fewest_at[lane] = $realtime;
          end
        end
      end
      if (any_running && lane_running_dac == '0 && !reported) report();
      any_running = lane_running_dac != '0;
    end
  end

  final if (!reported) report();
endmodule

bind sample_buffer ring_fill_monitor #(.LANES(LANES)) u_ring_fill_monitor (
  .clk_dac          (clk_dac),
  .rst_dac_n        (rst_dac_n),
  .lane_running_dac (lane_running_dac),
  .flushing         (flushing),
  .wr_seen          (wr_seen),
  .rd_next          (rd_next)
);
