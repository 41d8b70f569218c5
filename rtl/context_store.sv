// Carrier contexts, eight 64-bit words per carrier at address 16c + w in two
// 256x32 macros side by side (CS0 low half, CS1 high half). Words 0 to 2 hold
// the mapper's context and words 3 to 7 the delay line. A fetch reads the
// mapper words first, so the mapper can start, and then the delay line into the
// prefetch registers. The outgoing context is gathered in the write-back
// registers and written on port 0 during the next slice, ahead of any fresh
// context waiting for the port.
module context_store #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fetch_req,
  input  logic [3:0]   fetch_carrier,
  input  logic         evict,
  input  logic [3:0]   evict_carrier,
  output logic         fetch_ready,
  input  logic         fresh_req,
  input  logic [3:0]   fresh_carrier,
  output logic         fresh_done,
  output logic [LANES-1:0] writeback_busy,

  input  logic         slice_done,
  input  logic [wm_pkg::MCTX_W-1:0] ctx_out,
  output logic [wm_pkg::MCTX_W-1:0] ctx_in,

  input  logic         swap,
  input  logic [wm_pkg::DCTX_W-1:0] line_out,
  output logic [wm_pkg::DCTX_W-1:0] line_in,
  output logic         line_ready
);

  localparam int WORDS = 8;
  localparam int MAPPER_WORDS = 3;

  typedef enum logic [1:0] {
    WB_IDLE,
    WB_ARMED,
    WB_READY,
    WB_WRITING
  } writeback_state_t;

  // Macros

  logic        write_enable;
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic        read_enable;
  logic [7:0]  read_address;
  logic [63:0] read_data;
  logic [63:0] read_capture;
  logic [31:0] unused_rdata0 [2];

  sram_256x32 u_cs0 (
    .clk0   (clk),
    .cs0    (write_enable),
    .we0    (write_enable),
    .addr0  (write_address),
    .wdata0 (write_data[31:0]),
    .rdata0 (unused_rdata0[0]),
    .clk1   (clk),
    .cs1    (read_enable),
    .addr1  (read_address),
    .rdata1 (read_data[31:0])
  );

  sram_256x32 u_cs1 (
    .clk0   (clk),
    .cs0    (write_enable),
    .we0    (write_enable),
    .addr0  (write_address),
    .wdata0 (write_data[63:32]),
    .rdata0 (unused_rdata0[1]),
    .clk1   (clk),
    .cs1    (read_enable),
    .addr1  (read_address),
    .rdata1 (read_data[63:32])
  );

  // capture straight at the read pins, no reset and no enable
  always_ff @(posedge clk) begin
    read_capture <= read_data;
  end

  // Fetch: issue, capture, load

  logic       reading;
  logic [2:0] read_word;
  logic [3:0] read_carrier;
  logic       issued_valid;
  logic [2:0] issued_word;
  logic       captured_valid;
  logic [2:0] captured_word;
  logic       bypass;
  logic       bypass_done;

  logic [wm_pkg::MCTX_W-1:0] prefetch_mapper;
  logic [wm_pkg::DCTX_W-1:0] prefetch_line;
  logic [wm_pkg::MCTX_W-1:0] writeback_mapper;
  logic [wm_pkg::DCTX_W-1:0] writeback_line;
  writeback_state_t wb_state;
  logic [3:0]   wb_carrier;

  assign read_enable = reading;
  assign read_address = {read_carrier, 1'b0, read_word};

  // a fetch of the carrier being written back takes the write-back registers
  assign bypass = fetch_req && (wb_state inside {WB_READY, WB_WRITING}) && (wb_carrier == fetch_carrier);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_word <= '0;
      read_carrier <= '0;
      issued_valid <= 1'b0;
      issued_word <= '0;
      captured_valid <= 1'b0;
      captured_word <= '0;
    end else begin
      if (fetch_req && !bypass) begin
        reading <= 1'b1;
        read_word <= '0;
        read_carrier <= fetch_carrier;
      end else if (reading) begin
        read_word <= read_word + 1'b1;
        if (read_word == 3'(WORDS - 1)) reading <= 1'b0;
      end
      issued_valid <= reading;
      issued_word <= read_word;
      captured_valid <= issued_valid;
      captured_word <= issued_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_mapper <= '0;
      prefetch_line <= '0;
      bypass_done <= 1'b0;
      line_ready <= 1'b0;
    end else begin
      bypass_done <= bypass;

      if (bypass) begin
        prefetch_mapper <= writeback_mapper;
        prefetch_line <= writeback_line;
      end else if (captured_valid) begin
        for (int w = 0; w < MAPPER_WORDS; w++) begin
          if (captured_word == 3'(w)) prefetch_mapper[64*w +: 64] <= read_capture;
        end
        for (int w = MAPPER_WORDS; w < WORDS - 1; w++) begin
          if (captured_word == 3'(w)) prefetch_line[64*(w-MAPPER_WORDS) +: 64] <= read_capture;
        end
        if (captured_word == 3'(WORDS - 1)) prefetch_line[287:256] <= read_capture[31:0];
      end

      if (bypass || (captured_valid && captured_word == 3'(WORDS - 1))) line_ready <= 1'b1;
      else if (swap) line_ready <= 1'b0;
    end
  end

  // the mapper words are complete at the end of this cycle
  assign fetch_ready = bypass_done || (captured_valid && captured_word == 3'(MAPPER_WORDS - 1));

  assign ctx_in = prefetch_mapper;
  assign line_in = prefetch_line;

  // Write-back and fresh contexts on port 0

  logic       writing;
  logic       writing_fresh;
  logic [2:0] write_word;
  logic [3:0] write_carrier;
  logic       fresh_pending;
  logic [3:0] fresh_target;
  logic       start_writeback;
  logic       start_fresh;

  assign start_writeback = !writing && wb_state == WB_READY;
  assign start_fresh = !writing && fresh_pending && wb_state != WB_READY;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_mapper <= '0;
      writeback_line <= '0;
      wb_state <= WB_IDLE;
      wb_carrier <= '0;
    end else begin
      if (slice_done) writeback_mapper <= ctx_out;
      if (swap && wb_state == WB_ARMED) writeback_line <= line_out;

      case (wb_state)
        WB_IDLE: begin
          if (fetch_req && evict) begin
            wb_state <= WB_ARMED;
            wb_carrier <= evict_carrier;
          end
        end
        WB_ARMED: begin
          if (swap) wb_state <= WB_READY;
        end
        WB_READY: begin
          if (start_writeback) wb_state <= WB_WRITING;
        end
        default: begin
          if (write_word == 3'(WORDS - 1)) wb_state <= WB_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
      writing_fresh <= 1'b0;
      write_word <= '0;
      write_carrier <= '0;
      fresh_pending <= 1'b0;
      fresh_target <= '0;
      fresh_done <= 1'b0;
    end else begin
      fresh_done <= writing && writing_fresh && write_word == 3'(WORDS - 1);

      if (fresh_req) begin
        fresh_pending <= 1'b1;
        fresh_target <= fresh_carrier;
      end else if (start_fresh) begin
        fresh_pending <= 1'b0;
      end

      if (start_writeback) begin
        writing <= 1'b1;
        writing_fresh <= 1'b0;
        write_word <= '0;
        write_carrier <= wb_carrier;
      end else if (start_fresh) begin
        writing <= 1'b1;
        writing_fresh <= 1'b1;
        write_word <= '0;
        write_carrier <= fresh_target;
      end else if (writing) begin
        write_word <= write_word + 1'b1;
        if (write_word == 3'(WORDS - 1)) writing <= 1'b0;
      end
    end
  end

  logic [63:0] outgoing_word;

  always_comb begin
    outgoing_word = '0;
    for (int w = 0; w < MAPPER_WORDS; w++) begin
      if (write_word == 3'(w)) outgoing_word = writeback_mapper[64*w +: 64];
    end
    for (int w = MAPPER_WORDS; w < WORDS - 1; w++) begin
      if (write_word == 3'(w)) outgoing_word = writeback_line[64*(w-MAPPER_WORDS) +: 64];
    end
    if (write_word == 3'(WORDS - 1)) outgoing_word = {32'd0, writeback_line[287:256]};
  end

  assign write_enable = writing;
  assign write_address = {write_carrier, 1'b0, write_word};
  assign write_data = writing_fresh ? '0 : outgoing_word;

  always_comb begin
    for (int c = 0; c < LANES; c++) begin
      writeback_busy[c] = (wb_state != WB_IDLE) && (wb_carrier == 4'(c));
    end
  end

  // Checks

  no_same_address: assert property (@(posedge clk) disable iff (!rst_n)
    !(write_enable && read_enable && write_address == read_address));

  writeback_free_at_done: assert property (@(posedge clk) disable iff (!rst_n)
    slice_done |-> wb_state == WB_IDLE);

  // the previous swap has happened before any new fetch
  no_fetch_while_armed: assert property (@(posedge clk) disable iff (!rst_n)
    fetch_req |-> wb_state != WB_ARMED);

  line_consumed_before_fetch: assert property (@(posedge clk) disable iff (!rst_n)
    fetch_req |-> !line_ready);

  evict_needs_free_registers: assert property (@(posedge clk) disable iff (!rst_n)
    fetch_req && evict |-> wb_state == WB_IDLE);

  one_fresh_at_a_time: assert property (@(posedge clk) disable iff (!rst_n)
    fresh_req |-> !fresh_pending && !(writing && writing_fresh));

endmodule
