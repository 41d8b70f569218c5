// Sample rings between the shaper (core clock) and the lanes (DAC clock).
// Ring c holds 256 words in bank c mod 4, in the lower half for c < 4 and
// the upper half above, so every bank holds a ring from LANES = 4 up.
// Port 0 of each bank is written from the core, port 1 is read on the DAC
// clock with lanes b and b+4 taking turns on bank b. Each side publishes
// its pointer as a Gray code only after the macro access it counts has
// finished, so a write never lands on a place that is still to be read and
// a read never reaches a place that is still being written.
module sample_buffer #(
  parameter int LANES = 8
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        ring_wr_valid,
  input  logic [3:0]  ring_wr_carrier,
  input  logic [31:0] ring_wr_data,
  output logic [8:0]  ring_rd_ptr [LANES],
  output logic [8:0]  ring_wr_ptr [LANES],
  input  logic [LANES-1:0] flush_req,
  output logic [LANES-1:0] flush_done,
  input  logic [LANES-1:0] lane_running_dac,
  output logic [LANES-1:0] lane_running,
  input  logic        clk_dac,
  input  logic        rst_dac_n,
  input  logic [LANES-1:0] lane_rd_req,
  output logic [LANES-1:0] lane_rd_valid,
  output logic [31:0] lane_rd_data [LANES],
  output logic [LANES-1:0] lane_avail,
  output logic [LANES-1:0] lane_flush
);

  localparam int BANKS = 4;
  localparam int LANE_BITS = $clog2(LANES);

  if (LANES < 3 || LANES > 8) begin : g_lanes_check
    $error("sample_buffer: LANES must be 3 to 8");
  end

  function automatic logic [8:0] to_gray(input logic [8:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [8:0] from_gray(input logic [8:0] gray);
    logic [8:0] binary;
    binary[8] = gray[8];
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  typedef enum logic [2:0] {
    FLUSH_IDLE,
    FLUSH_REQUEST,
    FLUSH_RELEASE,
    FLUSH_WAIT,
    FLUSH_HOLD
  } flush_state_t;

  flush_state_t flush_state [LANES];
  logic [LANES-1:0] flush_request;
  logic [LANES-1:0] flush_ack_core;
  logic [8:0] wr_done [LANES];
  logic [8:0] wr_gray [LANES];
  logic [8:0] rd_gray_core [LANES];
  logic [LANES-1:0] flush_seen;
  logic [LANES-1:0] flush_ack;
  logic [LANES-1:0] flushing;
  logic [8:0] wr_gray_dac [LANES];
  logic [8:0] wr_seen [LANES];
  logic [8:0] rd_next [LANES];
  logic [8:0] rd_done [LANES];
  logic [8:0] rd_gray [LANES];
  logic [LANES-1:0] pending;
  logic [7:0] pending_addr [LANES];
  logic turn;

  // Per bank read port
  logic [BANKS-1:0] read_cs;
  logic [8:0] read_addr [BANKS];
  logic [BANKS-1:0] read_lane;
  logic [BANKS-1:0] read_landed;
  logic [BANKS-1:0] read_landed_lane;
  logic [31:0] read_port [BANKS];
  logic [31:0] read_data [BANKS];

  // Core side

  // Write stage at the macro pins
  logic write_accept;
  logic [2:0] write_lane;
  logic [LANE_BITS-1:0] write_index;
  logic [BANKS-1:0] write_cs;
  logic [8:0] write_addr;
  logic [31:0] write_data;
  logic write_issued;
  logic [2:0] write_issued_lane;
  logic write_landed;
  logic [2:0] write_landed_lane;

  assign write_lane = ring_wr_carrier[2:0];
  assign write_index = ring_wr_carrier[LANE_BITS-1:0];
  assign write_accept = ring_wr_valid && ring_wr_carrier < 4'(LANES)
    && flush_state[write_index] == FLUSH_IDLE;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_cs <= '0;
      write_addr <= '0;
      write_data <= '0;
      write_issued <= 1'b0;
      write_issued_lane <= '0;
      write_landed <= 1'b0;
      write_landed_lane <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        write_cs[bank] <= write_accept && write_lane[1:0] == 2'(bank);
      end
      if (write_accept) begin
        write_addr <= {write_lane[2], ring_wr_ptr[write_index][7:0]};
        write_data <= ring_wr_data;
      end
      write_issued <= write_accept;
      write_issued_lane <= write_lane;
      write_landed <= write_issued;
      write_landed_lane <= write_issued_lane;
    end
  end

  // Writes go only to free places, as ring_rd_ptr shows them
  assert property (@(posedge clk_core) disable iff (!rst_core_n)
    write_accept |-> 9'(ring_wr_ptr[write_index] - ring_rd_ptr[write_index]) < 9'd256);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_core_lane
    logic [8:0] wr_done_next;

    assign wr_done_next = wr_done[lane] + 9'd1;

    // The macro has written by the edge after it sampled the write
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        ring_wr_ptr[lane] <= '0;
        wr_done[lane] <= '0;
        wr_gray[lane] <= '0;
      end else if (flush_state[lane] == FLUSH_REQUEST && flush_ack_core[lane]) begin
        ring_wr_ptr[lane] <= '0;
        wr_done[lane] <= '0;
        wr_gray[lane] <= '0;
      end else begin
        if (write_accept && write_lane == 3'(lane)) begin
          ring_wr_ptr[lane] <= ring_wr_ptr[lane] + 9'd1;
        end
        if (write_landed && write_landed_lane == 3'(lane)) begin
          wr_done[lane] <= wr_done_next;
          wr_gray[lane] <= to_gray(wr_done_next);
        end
      end
    end

    // Flush handshake: request, clear on acknowledge, release a cycle later,
    // report when the acknowledge has dropped
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        flush_state[lane] <= FLUSH_IDLE;
        flush_request[lane] <= 1'b0;
        flush_done[lane] <= 1'b0;
      end else begin
        flush_done[lane] <= 1'b0;
        case (flush_state[lane])
          FLUSH_IDLE: begin
            if (flush_req[lane]) begin
              flush_state[lane] <= FLUSH_REQUEST;
              flush_request[lane] <= 1'b1;
            end
          end
          FLUSH_REQUEST: begin
            if (flush_ack_core[lane]) begin
              flush_state[lane] <= FLUSH_RELEASE;
            end
          end
          FLUSH_RELEASE: begin
            flush_state[lane] <= FLUSH_WAIT;
            flush_request[lane] <= 1'b0;
          end
          FLUSH_WAIT: begin
            if (!flush_ack_core[lane]) begin
              flush_state[lane] <= FLUSH_HOLD;
              flush_done[lane] <= 1'b1;
            end
          end
          default: begin
            if (!flush_req[lane]) begin
              flush_state[lane] <= FLUSH_IDLE;
            end
          end
        endcase
      end
    end

    // Read pointer into the core
    sync_2ff #(.WIDTH(9)) u_rd_sync (
      .clk   (clk_core),
      .rst_n (rst_core_n),
      .d     (rd_gray[lane]),
      .q     (rd_gray_core[lane])
    );

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        ring_rd_ptr[lane] <= '0;
      end else begin
        ring_rd_ptr[lane] <= from_gray(rd_gray_core[lane]);
      end
    end
  end

  sync_2ff #(.WIDTH(LANES)) u_ack_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (flush_ack),
    .q     (flush_ack_core)
  );

  sync_2ff #(.WIDTH(LANES)) u_running_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (lane_running_dac),
    .q     (lane_running)
  );

  // DAC side

  sync_2ff #(.WIDTH(LANES)) u_flush_sync (
    .clk   (clk_dac),
    .rst_n (rst_dac_n),
    .d     (flush_request),
    .q     (flush_seen)
  );

  assign flushing = flush_seen | flush_ack;

  // Lanes b and b+4 take bank b on alternate cycles
  always_ff @(posedge clk_dac or negedge rst_dac_n) begin
    if (!rst_dac_n) begin
      turn <= 1'b0;
      flush_ack <= '0;
      lane_flush <= '0;
    end else begin
      turn <= ~turn;
      flush_ack <= flush_seen;
      lane_flush <= flush_seen & ~flush_ack;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_dac_lane
    logic served;
    logic landed;
    logic [8:0] rd_done_next;

    assign served = pending[lane] && turn == lane[2];
    assign landed = read_landed[lane % 4] && read_landed_lane[lane % 4] == lane[2];
    assign rd_done_next = rd_done[lane] + 9'd1;
    assign lane_avail[lane] = !flush_ack[lane] && wr_seen[lane] != rd_next[lane];
    assign lane_rd_data[lane] = read_data[lane % 4];

    // Write pointer into the DAC domain
    sync_2ff #(.WIDTH(9)) u_wr_sync (
      .clk   (clk_dac),
      .rst_n (rst_dac_n),
      .d     (wr_gray[lane]),
      .q     (wr_gray_dac[lane])
    );

    always_ff @(posedge clk_dac or negedge rst_dac_n) begin
      if (!rst_dac_n) begin
        wr_seen[lane] <= '0;
        rd_next[lane] <= '0;
        rd_done[lane] <= '0;
        rd_gray[lane] <= '0;
        pending[lane] <= 1'b0;
        pending_addr[lane] <= '0;
        lane_rd_valid[lane] <= 1'b0;
      end else begin
        wr_seen[lane] <= from_gray(wr_gray_dac[lane]);
        lane_rd_valid[lane] <= landed;

        // A flush holds every read pointer at zero until the core has
        // cleared its write pointer and released the request
        if (flushing[lane]) begin
          rd_next[lane] <= '0;
          rd_done[lane] <= '0;
          rd_gray[lane] <= '0;
          pending[lane] <= 1'b0;
        end else begin
          if (served) begin
            pending[lane] <= 1'b0;
          end
          if (lane_rd_req[lane] && lane_avail[lane]) begin
            pending[lane] <= 1'b1;
            pending_addr[lane] <= rd_next[lane][7:0];
            rd_next[lane] <= rd_next[lane] + 9'd1;
          end

          // The macro has read by the edge that captures its output
          if (landed) begin
            rd_done[lane] <= rd_done_next;
            rd_gray[lane] <= to_gray(rd_done_next);
          end
        end
      end
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    localparam int LOWER = bank;
    localparam int UPPER = bank + 4;

    logic lower_pending;
    logic upper_pending;
    logic [7:0] lower_addr;
    logic [7:0] upper_addr;

    if (LOWER < LANES) begin : g_lower
      assign lower_pending = pending[LOWER];
      assign lower_addr = pending_addr[LOWER];
    end else begin : g_no_lower
      assign lower_pending = 1'b0;
      assign lower_addr = '0;
    end

    if (UPPER < LANES) begin : g_upper
      assign upper_pending = pending[UPPER];
      assign upper_addr = pending_addr[UPPER];
    end else begin : g_no_upper
      assign upper_pending = 1'b0;
      assign upper_addr = '0;
    end

    always_ff @(posedge clk_dac or negedge rst_dac_n) begin
      if (!rst_dac_n) begin
        read_cs[bank] <= 1'b0;
        read_addr[bank] <= '0;
        read_lane[bank] <= 1'b0;
        read_landed[bank] <= 1'b0;
        read_landed_lane[bank] <= 1'b0;
      end else begin
        read_cs[bank] <= turn ? upper_pending : lower_pending;
        read_addr[bank] <= turn ? {1'b1, upper_addr} : {1'b0, lower_addr};
        read_lane[bank] <= turn;
        read_landed[bank] <= read_cs[bank];
        read_landed_lane[bank] <= read_lane[bank];
      end
    end

    // Capture register straight at the macro output
    always_ff @(posedge clk_dac) begin
      read_data[bank] <= read_port[bank];
    end
  end

  // Macros

  sram_512x32 u_sb0 (
    .clk0   (clk_core),
    .cs0    (write_cs[0]),
    .we0    (1'b1),
    .addr0  (write_addr),
    .wdata0 (write_data),
    .rdata0 (),
    .clk1   (clk_dac),
    .cs1    (read_cs[0]),
    .addr1  (read_addr[0]),
    .rdata1 (read_port[0])
  );

  sram_512x32 u_sb1 (
    .clk0   (clk_core),
    .cs0    (write_cs[1]),
    .we0    (1'b1),
    .addr0  (write_addr),
    .wdata0 (write_data),
    .rdata0 (),
    .clk1   (clk_dac),
    .cs1    (read_cs[1]),
    .addr1  (read_addr[1]),
    .rdata1 (read_port[1])
  );

  sram_512x32 u_sb2 (
    .clk0   (clk_core),
    .cs0    (write_cs[2]),
    .we0    (1'b1),
    .addr0  (write_addr),
    .wdata0 (write_data),
    .rdata0 (),
    .clk1   (clk_dac),
    .cs1    (read_cs[2]),
    .addr1  (read_addr[2]),
    .rdata1 (read_port[2])
  );

  sram_512x32 u_sb3 (
    .clk0   (clk_core),
    .cs0    (write_cs[3]),
    .we0    (1'b1),
    .addr0  (write_addr),
    .wdata0 (write_data),
    .rdata0 (),
    .clk1   (clk_dac),
    .cs1    (read_cs[3]),
    .addr1  (read_addr[3]),
    .rdata1 (read_port[3])
  );

endmodule
