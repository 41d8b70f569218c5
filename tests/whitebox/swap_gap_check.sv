// Swap gap of the shaper where it had the next slice waiting, bound into
// wittenoom_mod beside a bench run
//
// The bench's throughput window divides cycles by slices, so it measures
// the shaper only when the lanes demand more than it gives. This check
// looks at each slice boundary instead. The scheduler may grant the next
// slice once the mapper has ended the last one and its ranking has
// settled. When it grants in that first cycle, a carrier was already
// waiting for room, and the idle core cycles between the last ring write
// of one slice and the first of the next are the swap alone. Those gaps
// must stay within MAX_GAP. Boundaries where the scheduler waited for a
// ring to make room are counted apart and not judged. A run with fewer
// than MIN_SWAPS judged boundaries fails, since it showed nothing.
module swap_gap_check #(
  parameter int MAX_GAP   = 4,
  parameter int MIN_SWAPS = 20
) (
  input logic       clk,
  input logic       rst_n,
  input logic       grant,
  input logic       grant_ready,
  input logic [3:0] grant_carrier,
  input logic       ring_wr_valid,
  input logic [3:0] ring_wr_carrier
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLICE_SAMPLES = 128;

  typedef struct {
    bit         at_once;
    logic [3:0] carrier;
  } grant_t;

  grant_t granted [$];
  bit     ready_before = 1'b1;
  longint cycle = 0;
  longint last_write = -1;
  int     written = 0;
  int     judged = 0;
  int     judged_max = -1;
  int     judged_hist [0:MAX_GAP];
  int     waited = 0;
  int     waited_max = -1;
  int     unmatched = 0;
  bit     failed = 1'b0;

  task automatic fail(string message);
    $display("BENCH FAIL %s (at %.1f ns)", message, $realtime / 1ns);
    $error("%s", message);
    failed = 1'b1;
    report();
    $finish;
  endtask

  function automatic void report();
    string hist;
    hist = "";
    for (int g = 0; g <= MAX_GAP; g++) hist = {hist, $sformatf(" %0d:%0d", g, judged_hist[g])};
    $display("SWAP granted at once: %0d boundaries, largest gap %0d core cycles (limit %0d), by gap%s",
             judged, judged_max, MAX_GAP, hist);
    $display("SWAP waited for ring room: %0d boundaries, largest gap %0d core cycles (not judged)",
             waited, waited_max);
    if (unmatched > 0) $display("SWAP slices with no grant of their carrier: %0d", unmatched);
  endfunction

  initial for (int g = 0; g <= MAX_GAP; g++) judged_hist[g] = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      granted.delete();
      ready_before = 1'b1;
      last_write = -1;
      written = 0;
    end else begin
      if (grant) granted.push_back('{at_once: !ready_before, carrier: grant_carrier});
      ready_before = grant_ready && !grant;

      if (ring_wr_valid) begin
        if (written == 0) begin
          grant_t first;
          bit found;
          found = 1'b0;
          // a granted slice that never reached the ring (a carrier
          // disabled on the way) is dropped
          while (granted.size() > 0 && !found) begin
            first = granted.pop_front();
            found = first.carrier == ring_wr_carrier;
          end
          if (!found) begin
            unmatched++;
          end else if (last_write >= 0) begin
            int gap;
            gap = int'(cycle - last_write - 1);
            if (first.at_once) begin
              judged++;
              if (gap > judged_max) judged_max = gap;
              if (gap > MAX_GAP) begin
                fail($sformatf("slice of carrier %0d granted at once starts %0d idle core cycles after the last one, limit %0d",
                               ring_wr_carrier, gap, MAX_GAP));
              end
              judged_hist[gap]++;
            end else begin
              waited++;
              if (gap > waited_max) waited_max = gap;
            end
          end
        end
        written = (written + 1 == SLICE_SAMPLES) ? 0 : written + 1;
        last_write = cycle;
      end
      cycle++;
    end
  end

  final begin
    if (!failed) begin
      report();
      if (unmatched > 0) begin
        $display("SWAP FAIL %0d slices matched no grant", unmatched);
      end else if (judged < MIN_SWAPS) begin
        $display("SWAP FAIL only %0d boundaries granted at once, at least %0d needed", judged, MIN_SWAPS);
      end else begin
        $display("SWAP PASS");
      end
    end
  end
endmodule

bind wittenoom_mod swap_gap_check u_swap_gap_check (
  .clk             (clk_core),
  .rst_n           (rst_core_dp_n),
  .grant           (u_slice_scheduler.grant),
  .grant_ready     (u_slice_scheduler.sequence_state == 2'd0 && u_slice_scheduler.settle == 3'd0),
  .grant_carrier   (u_slice_scheduler.win_carrier),
  .ring_wr_valid   (ring_wr_valid),
  .ring_wr_carrier (ring_wr_carrier)
);
