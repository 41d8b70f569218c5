// One carrier lane: reads its ring, interpolates by R with a CIC, scales,
// and rotates by its phase accumulator. Lane time k counts from the start
// cycle (count == start while armed), and the output for k leaves out_i and
// out_q LATENCY cycles later. Settings are taken at the start.
module carrier_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] count,
  input  logic        arm,
  input  logic [31:0] start,
  input  logic [5:0]  ratio,
  input  logic [15:0] gain,
  input  logic [4:0]  shift,
  input  logic [31:0] freq,
  input  logic        flush,
  output logic        running,
  output logic        rd_req,
  input  logic        rd_valid,
  input  logic [31:0] rd_data,
  input  logic        avail,
  output logic [17:0] out_i,
  output logic [17:0] out_q,
  output logic        ev_underflow
);

  // Lane time k reaches out_i/out_q here, and the lane adder adds the rest of 40
  localparam int LATENCY = 37;

  // The ring is checked at k = jR, and the request moves the ring's pointer
  // at once, so R = 4 never underflows while the ring holds a sample. The
  // first comb takes x(j) 8 cycles later, at jR + 8. The sample buffer
  // answers in 4 or 5 cycles, and the next reply of R = 4 cannot replace the
  // held sample before the end of jR + 8, so any reply latency from 4 to 7
  // cycles works. Each comb register then holds its value for R >= 4 cycles,
  // which lets the three combs run three cycles apart and take up the
  // padding of the fixed latency without a delay line.
  localparam int COMB_FIRST = 8;
  localparam int COMB_SECOND = 11;
  localparam int COMB_THIRD = 14;

  // Stage positions after the combs, counted in lane time
  localparam int PHASE_START = COMB_THIRD + 6;
  localparam int OUTPUT_START = LATENCY - 1;

  // Gated clock
  logic stopping;
  logic lane_clk;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (arm | running | stopping),
    .scan_en (scan_en),
    .gclk    (lane_clk)
  );

  // Start and stop
  logic start_now;
  logic stop_now;

  assign start_now = arm & ~running & ~flush & (count == start);
  assign stop_now = running & (~arm | flush);

  // Settings taken at the start, R clamped to 4..32
  logic [4:0] ratio_last;
  logic [4:0] ratio_last_next;
  logic [15:0] gain_taken;
  logic [4:0] shift_taken;
  logic [31:0] freq_taken;

  always_comb begin
    if (ratio < 6'd4) begin
      ratio_last_next = 5'd3;
    end else if (ratio > 6'd32) begin
      ratio_last_next = 5'd31;
    end else begin
      ratio_last_next = 5'(ratio - 6'd1);
    end
  end

  // Sample slots at k = jR
  logic [4:0] rate_count;
  logic [5:0] age;
  logic slot_now;
  logic [COMB_THIRD-1:0] slot_pipe;
  logic [COMB_FIRST-1:0] taken_pipe;
  logic [31:0] held;

  assign slot_now = start_now | (running & ~stop_now & (rate_count == '0));
  assign rd_req = slot_now & avail;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      stopping <= 1'b0;
      ratio_last <= '0;
      gain_taken <= '0;
      shift_taken <= '0;
      freq_taken <= '0;
      rate_count <= '0;
      age <= '0;
      slot_pipe <= '0;
      taken_pipe <= '0;
      ev_underflow <= 1'b0;
    end else begin
      stopping <= stop_now;
      ev_underflow <= slot_now & ~avail;

      if (start_now) begin
        running <= 1'b1;
        ratio_last <= ratio_last_next;
        gain_taken <= gain;
        shift_taken <= shift;
        freq_taken <= freq;
        rate_count <= ratio_last_next;
        age <= 6'd1;
        slot_pipe <= {{(COMB_THIRD-1){1'b0}}, 1'b1};
        taken_pipe <= {{(COMB_FIRST-1){1'b0}}, avail};
      end else if (stop_now) begin
        running <= 1'b0;
        age <= '0;
        slot_pipe <= '0;
        taken_pipe <= '0;
      end else begin
        if (rate_count == '0) begin
          rate_count <= ratio_last;
        end else begin
          rate_count <= rate_count - 5'd1;
        end

        if (running && age != '1) begin
          age <= age + 6'd1;
        end

        slot_pipe <= {slot_pipe[COMB_THIRD-2:0], slot_now};
        taken_pipe <= {taken_pipe[COMB_FIRST-2:0], rd_req};
      end
    end
  end

  // Held sample
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else if (rd_valid) begin
      held <= rd_data;
    end
  end

  // CIC, I in bits 31:16 and Q in bits 15:0 of a ring word
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic [27:0] cic_i;
  logic [27:0] cic_q;

  assign sample_i = taken_pipe[COMB_FIRST-1] ? held[31:16] : '0;
  assign sample_q = taken_pipe[COMB_FIRST-1] ? held[15:0] : '0;

  cic_interpolator u_cic_i (
    .clk         (lane_clk),
    .rst_n       (rst_n),
    .clear       (start_now),
    .comb_first  (slot_pipe[COMB_FIRST-1]),
    .comb_second (slot_pipe[COMB_SECOND-1]),
    .comb_third  (slot_pipe[COMB_THIRD-1]),
    .sample      (sample_i),
    .value       (cic_i)
  );

  cic_interpolator u_cic_q (
    .clk         (lane_clk),
    .rst_n       (rst_n),
    .clear       (start_now),
    .comb_first  (slot_pipe[COMB_FIRST-1]),
    .comb_second (slot_pipe[COMB_SECOND-1]),
    .comb_third  (slot_pipe[COMB_THIRD-1]),
    .sample      (sample_q),
    .value       (cic_q)
  );

  // Gain
  logic [15:0] scaled_i;
  logic [15:0] scaled_q;

  gain_stage u_gain_i (
    .clk    (lane_clk),
    .rst_n  (rst_n),
    .value  (cic_i),
    .shift  (shift_taken),
    .gain   (gain_taken),
    .scaled (scaled_i)
  );

  gain_stage u_gain_q (
    .clk    (lane_clk),
    .rst_n  (rst_n),
    .value  (cic_q),
    .shift  (shift_taken),
    .gain   (gain_taken),
    .scaled (scaled_q)
  );

  // Phase, started late so that theta(k) meets the gain output for k, and
  // registered once more to keep the phase adder out of the quarter-turn
  // negation that follows
  logic [15:0] phase_angle;
  logic [15:0] angle;

  phase_accumulator u_phase (
    .clk     (lane_clk),
    .rst_n   (rst_n),
    .clear   (start_now),
    .advance (running && age >= 6'(PHASE_START)),
    .step    (freq_taken),
    .angle   (phase_angle)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      angle <= '0;
    end else begin
      angle <= phase_angle;
    end
  end

  // Rotation
  logic [19:0] rotated_x;
  logic [19:0] rotated_y;
  logic [19:0] rounded_x;
  logic [19:0] rounded_y;

  cordic_rotator u_cordic (
    .clk   (lane_clk),
    .rst_n (rst_n),
    .in_i  (scaled_i),
    .in_q  (scaled_q),
    .angle (angle),
    .out_x (rotated_x),
    .out_y (rotated_y)
  );

  prefix_adder #(.WIDTH(20)) u_round_x (
    .a   (rotated_x),
    .b   (20'd2),
    .cin (1'b0),
    .sum (rounded_x)
  );

  prefix_adder #(.WIDTH(20)) u_round_y (
    .a   (rotated_y),
    .b   (20'd2),
    .cin (1'b0),
    .sum (rounded_y)
  );

  // Output, zero until lane time 0 arrives and from the stop on
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
    end else if (running && !stop_now && age >= 6'(OUTPUT_START)) begin
      out_i <= rounded_x[19:2];
      out_q <= rounded_y[19:2];
    end else begin
      out_i <= '0;
      out_q <= '0;
    end
  end

endmodule
