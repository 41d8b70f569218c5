// Sample buffer across the core and DAC clocks: ring order, read latency, flush
module sample_buffer_tb #(
  parameter int LANES = 5
);

  localparam int RING = 256;
  localparam int CORE_CYCLES = 24000;

  logic clk_core = 1'b0;
  logic clk_dac = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_dac_n = 1'b0;

  always #5 clk_core = ~clk_core;
  always #4.883 clk_dac = ~clk_dac;

  logic ring_wr_valid;
  logic [3:0] ring_wr_carrier;
  logic [31:0] ring_wr_data;
  logic [8:0] ring_rd_ptr [LANES];
  logic [8:0] ring_wr_ptr [LANES];
  logic [LANES-1:0] flush_req;
  logic [LANES-1:0] flush_done;
  logic [LANES-1:0] lane_running_dac;
  logic [LANES-1:0] lane_running;
  logic [LANES-1:0] lane_rd_req;
  logic [LANES-1:0] lane_rd_valid;
  logic [31:0] lane_rd_data [LANES];
  logic [LANES-1:0] lane_avail;
  logic [LANES-1:0] lane_flush;
  logic [LANES-1:0] want;

  sample_buffer #(.LANES(LANES)) u_dut (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .ring_wr_valid    (ring_wr_valid),
    .ring_wr_carrier  (ring_wr_carrier),
    .ring_wr_data     (ring_wr_data),
    .ring_rd_ptr      (ring_rd_ptr),
    .ring_wr_ptr      (ring_wr_ptr),
    .flush_req        (flush_req),
    .flush_done       (flush_done),
    .lane_running_dac (lane_running_dac),
    .lane_running     (lane_running),
    .clk_dac          (clk_dac),
    .rst_dac_n        (rst_dac_n),
    .lane_rd_req      (lane_rd_req),
    .lane_rd_valid    (lane_rd_valid),
    .lane_rd_data     (lane_rd_data),
    .lane_avail       (lane_avail),
    .lane_flush       (lane_flush)
  );

  // A lane asks only when the ring has a sample, as the carrier lane does
  assign lane_rd_req = want & lane_avail;

  int errors;
  int order_checks;
  int flush_checks;
  int sync_checks;

  task automatic fail(input string message);
    errors++;
    if (errors <= 12) begin
      $display("%0t: %s", $time, message);
    end
  endtask

  // Each ring carries {lane, generation, sequence}; a flush starts a new generation
  int generation [LANES];
  int written [LANES];
  bit writing [LANES];
  int expected [LANES];
  bit reading [LANES];
  int slow [LANES];

  // Core side: a writer that keeps every ring below 256 words by ring_rd_ptr
  longint core_cycle;

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      int candidate;
      int fill;
      core_cycle++;
      ring_wr_valid <= 1'b0;
      candidate = $urandom_range(LANES - 1);
      fill = (written[candidate] - int'(ring_rd_ptr[candidate])) & 511;
      if (writing[candidate] && fill > RING) begin
        fail($sformatf("ring %0d: fill %0d above the ring", candidate, fill));
      end
      if (writing[candidate] && fill < RING && $urandom_range(9) < 8) begin
        ring_wr_valid <= 1'b1;
        ring_wr_carrier <= 4'(candidate);
        ring_wr_data <= {4'(candidate), 8'(generation[candidate]), 20'(written[candidate])};
        written[candidate] = written[candidate] + 1;
      end else if ($urandom_range(15) == 0) begin
        // Tags past the lanes are ignored
        ring_wr_valid <= 1'b1;
        ring_wr_carrier <= 4'(LANES + $urandom_range(15 - LANES));
        ring_wr_data <= 32'hdead_beef;
      end
    end
  end

  // DAC side: lanes that read at random intervals of 4 or more cycles
  int wait_cycles [LANES];
  longint asked_at [LANES][4];
  int asked_head [LANES];
  int asked_count [LANES];
  longint dac_cycle;

  always @(posedge clk_dac) begin
    if (rst_dac_n) begin
      dac_cycle++;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_rd_req[lane]) begin
          asked_at[lane][(asked_head[lane] + asked_count[lane]) % 4] = dac_cycle;
          asked_count[lane]++;
          wait_cycles[lane] = slow[lane] != 0 ? $urandom_range(slow[lane], 4) : $urandom_range(8, 4);
        end else if (wait_cycles[lane] > 0) begin
          wait_cycles[lane]--;
        end

        if (lane_rd_valid[lane]) begin
          longint latency;
          if (asked_count[lane] == 0) begin
            fail($sformatf("lane %0d: data without a request", lane));
          end else begin
            latency = dac_cycle - asked_at[lane][asked_head[lane]];
            asked_head[lane] = (asked_head[lane] + 1) % 4;
            asked_count[lane]--;
            if (latency < 4 || latency > 5) begin
              fail($sformatf("lane %0d: read latency %0d", lane, latency));
            end
          end
          if (reading[lane]) begin
            order_checks++;
            if (lane_rd_data[lane] !== {4'(lane), 8'(generation[lane]), 20'(expected[lane])}) begin
              fail($sformatf("lane %0d: read %h, expected sequence %0d of generation %0d",
                             lane, lane_rd_data[lane], expected[lane], generation[lane]));
            end
            expected[lane]++;
          end
        end

        if (lane_flush[lane]) begin
          reading[lane] = 1'b0;
        end
      end

      for (int lane = 0; lane < LANES; lane++) begin
        want[lane] <= reading[lane] && wait_cycles[lane] <= 1;
      end
    end
  end

  // Flush of one ring while the others run, checked end to end. The
  // handshake is watched at falling edges, where every register is settled.
  task automatic flush_ring(input int lane);
    int flush_pulses;
    int done_pulses;
    writing[lane] = 1'b0;
    repeat (20) @(negedge clk_core);
    flush_req[lane] = 1'b1;
    flush_pulses = 0;
    done_pulses = 0;
    fork
      begin
        while (done_pulses == 0) begin
          @(negedge clk_dac);
          if (lane_flush[lane]) begin
            flush_pulses++;
          end
        end
      end
      begin
        while (done_pulses == 0) begin
          @(negedge clk_core);
          if (flush_done[lane]) begin
            done_pulses++;
          end
        end
      end
    join

    // The scheduler drops its request in the cycle after flush_done
    @(negedge clk_core);
    flush_req[lane] = 1'b0;
    repeat (8) begin
      @(negedge clk_core);
      if (flush_done[lane]) begin
        done_pulses++;
      end
    end
    flush_checks++;
    if (flush_pulses != 1 || done_pulses != 1) begin
      fail($sformatf("ring %0d: %0d lane_flush and %0d flush_done pulses", lane, flush_pulses, done_pulses));
    end
    if (ring_wr_ptr[lane] != 0 || ring_rd_ptr[lane] != 0) begin
      fail($sformatf("ring %0d: pointers %0d and %0d after the flush", lane, ring_wr_ptr[lane], ring_rd_ptr[lane]));
    end

    // Fresh generation from place 0
    generation[lane]++;
    written[lane] = 0;
    expected[lane] = 0;
    asked_count[lane] = 0;
    reading[lane] = 1'b1;
    writing[lane] = 1'b1;
  endtask

  // Running flags reach the core within three core cycles
  always @(posedge clk_dac) begin
    if (rst_dac_n && $urandom_range(63) == 0) begin
      lane_running_dac <= LANES'($urandom);
    end
  end

  logic [LANES-1:0] running_history [4];

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      running_history[3] <= running_history[2];
      running_history[2] <= running_history[1];
      running_history[1] <= running_history[0];
      running_history[0] <= lane_running_dac;
      if (running_history[3] == running_history[0] && running_history[2] == running_history[0]
          && running_history[1] == running_history[0]) begin
        sync_checks++;
        if (lane_running !== running_history[0]) begin
          fail("lane_running does not follow the lanes");
        end
      end
    end
  end

  initial begin
    int passed;
    int failed;
    errors = 0;
    order_checks = 0;
    flush_checks = 0;
    sync_checks = 0;
    core_cycle = 0;
    dac_cycle = 0;
    ring_wr_valid = 1'b0;
    ring_wr_carrier = '0;
    ring_wr_data = '0;
    flush_req = '0;
    lane_running_dac = '0;
    want = '0;
    for (int index = 0; index < 4; index++) begin
      running_history[index] = '0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      generation[lane] = 0;
      written[lane] = 0;
      expected[lane] = 0;
      writing[lane] = 1'b1;
      reading[lane] = 1'b1;
      wait_cycles[lane] = 0;
      slow[lane] = 0;
      asked_head[lane] = 0;
      asked_count[lane] = 0;
    end

    // Lane 1 reads slowly, so its ring runs full and the writer waits on ring_rd_ptr
    slow[1] = 40;

    #23 rst_core_n = 1'b1;
    #7 rst_dac_n = 1'b1;

    repeat (CORE_CYCLES / 3) @(posedge clk_core);
    flush_ring(0);
    repeat (CORE_CYCLES / 6) @(posedge clk_core);
    flush_ring(1);
    flush_ring(LANES - 1);
    repeat (CORE_CYCLES / 3) @(posedge clk_core);

    passed = 0;
    failed = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (expected[lane] < 100) begin
        fail($sformatf("lane %0d: only %0d words read", lane, expected[lane]));
      end
    end
    $display("%0d words checked in order, %0d flushes, %0d running checks",
             order_checks, flush_checks, sync_checks);
    if (errors == 0) begin
      passed = 1;
    end else begin
      failed = 1;
    end
    $display("sample_buffer_tb: %0d passed, %0d failed", passed, failed);
    if (errors != 0) begin
      $fatal(1, "sample_buffer_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
