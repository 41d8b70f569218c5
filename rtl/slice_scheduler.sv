// Slice scheduler for the shared mapper and shaper. It runs every carrier's
// enable, fresh-context and flush sequence, keeps a ranking of the eligible
// carriers up to date in a short pipeline, and when the mapper reports the end
// of a slice it grants the best one: a self-follow goes straight to the
// mapper, any other carrier first has its context fetched from the store.
// Ring room counts every granted slice from the grant on. A carrier takes
// words from the cycle after its enable, while its fresh context is written,
// and counts as active until its flush has finished.
module slice_scheduler #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [LANES-1:0] carrier_enable,
  input  logic [5:0]       rate [LANES],
  input  logic [11:0]      level [LANES],
  input  logic [8:0]       ring_rd_ptr [LANES],
  input  logic [LANES-1:0] lane_running,
  output logic [LANES-1:0] flush_req,
  input  logic [LANES-1:0] flush_done,
  output logic [LANES-1:0] carrier_active,
  output logic [LANES-1:0] carrier_open,
  output logic             datapath_up,
  output logic [LANES-1:0] region_clear,

  output logic             slice_go,
  output logic [3:0]       slice_carrier,
  output logic             slice_self,
  input  logic             slice_done,
  input  logic [3:0]       done_carrier,
  input  logic [11:0]      need_words,
  output logic             ev_slice,

  output logic             fetch_req,
  output logic [3:0]       fetch_carrier,
  output logic             evict,
  output logic [3:0]       evict_carrier,
  input  logic             fetch_ready,
  output logic             fresh_req,
  output logic [3:0]       fresh_carrier,
  input  logic             fresh_done,
  input  logic [LANES-1:0] writeback_busy,

  input  logic             slice_start,
  input  logic             slice_end
);

  if (LANES < 3 || LANES > 8) begin : g_lanes_check
    $fatal(1, "slice_scheduler: LANES must be 3 to 8");
  end

  localparam int LEAVES = 8;
  localparam logic [8:0] SLICE_SAMPLES = 9'd128;
  // cycles from slice_done until the ranking has seen the new need_words
  localparam logic [2:0] SETTLE = 3'd4;

  typedef enum logic [2:0] {
    STOPPED,
    PENDING,
    WRITING,
    ACTIVE,
    STOPPING,
    FLUSHING
  } carrier_state_t;

  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_FETCH,
    SEQ_MAPPING
  } sequence_state_t;

  carrier_state_t  state [LANES];
  sequence_state_t sequence_state;

  logic [8:0]  allocated [LANES];
  logic [11:0] need [LANES];
  logic [LANES-1:0] in_flight;

  logic       win_valid;
  logic [3:0] win_carrier;
  logic [2:0] settle;
  logic       live_valid;
  logic [3:0] live_carrier;
  logic       grant;
  logic       grant_self;

  // Ranking inputs

  logic [8:0]  fill [LANES];
  logic [11:0] level_sample [LANES];
  logic [5:0]  rate_sample [LANES];
  logic [LANES-1:0] running_sample;
  logic [LANES-1:0] room_ok;
  logic [LANES-1:0] level_ok;
  logic [LANES-1:0] playing;
  logic [11:0] key_low [LANES];
  logic [11:0] key_high [LANES];
  logic [14:0] key [LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < LANES; c++) begin
        fill[c] <= '0;
        level_sample[c] <= '0;
        rate_sample[c] <= '0;
        key_low[c] <= '0;
        key_high[c] <= '0;
        key[c] <= '0;
      end
      running_sample <= '0;
      room_ok <= '0;
      level_ok <= '0;
      playing <= '0;
    end else begin
      for (int c = 0; c < LANES; c++) begin
        fill[c] <= allocated[c] - ring_rd_ptr[c];
        level_sample[c] <= level[c];
        rate_sample[c] <= rate[c];

        room_ok[c] <= (fill[c] <= SLICE_SAMPLES);
        playing[c] <= running_sample[c] && (fill[c] != '0);
        level_ok[c] <= (level_sample[c] >= need[c]);
        key_low[c] <= 12'(fill[c]) * 12'(rate_sample[c][2:0]);
        key_high[c] <= 12'(fill[c]) * 12'(rate_sample[c][5:3]);

        key[c] <= 15'(key_low[c]) + (15'(key_high[c]) << 3);
      end
      running_sample <= lane_running;
    end
  end

  // Ranking tree, one level a cycle; rank is {not playing, fill x rate}, lower wins

  logic        leaf_valid [LEAVES];
  logic [15:0] leaf_rank [LEAVES];

  always_comb begin
    for (int l = 0; l < LEAVES; l++) begin
      leaf_valid[l] = 1'b0;
      leaf_rank[l] = '1;
    end
    for (int c = 0; c < LANES; c++) begin
      leaf_valid[c] = state[c] == ACTIVE && room_ok[c] && level_ok[c];
      leaf_rank[c] = {!playing[c], key[c]};
    end
  end

  logic        node1_valid [4];
  logic [15:0] node1_rank [4];
  logic [2:0]  node1_index [4];
  logic        node2_valid [2];
  logic [15:0] node2_rank [2];
  logic [2:0]  node2_index [2];

  // on equal rank the left (lower index) entry stays
  function automatic logic take_right(input logic left_valid, input logic [15:0] left_rank,
                                      input logic right_valid, input logic [15:0] right_rank);
    return right_valid && (!left_valid || right_rank < left_rank);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 4; n++) begin
        node1_valid[n] <= 1'b0;
        node1_rank[n] <= '0;
        node1_index[n] <= '0;
      end
      for (int n = 0; n < 2; n++) begin
        node2_valid[n] <= 1'b0;
        node2_rank[n] <= '0;
        node2_index[n] <= '0;
      end
      win_valid <= 1'b0;
      win_carrier <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (take_right(leaf_valid[2*n], leaf_rank[2*n], leaf_valid[2*n+1], leaf_rank[2*n+1])) begin
          node1_valid[n] <= 1'b1;
          node1_rank[n] <= leaf_rank[2*n+1];
          node1_index[n] <= 3'(2*n+1);
        end else begin
          node1_valid[n] <= leaf_valid[2*n];
          node1_rank[n] <= leaf_rank[2*n];
          node1_index[n] <= 3'(2*n);
        end
      end
      for (int n = 0; n < 2; n++) begin
        if (take_right(node1_valid[2*n], node1_rank[2*n], node1_valid[2*n+1], node1_rank[2*n+1])) begin
          node2_valid[n] <= 1'b1;
          node2_rank[n] <= node1_rank[2*n+1];
          node2_index[n] <= node1_index[2*n+1];
        end else begin
          node2_valid[n] <= node1_valid[2*n];
          node2_rank[n] <= node1_rank[2*n];
          node2_index[n] <= node1_index[2*n];
        end
      end
      if (take_right(node2_valid[0], node2_rank[0], node2_valid[1], node2_rank[1])) begin
        win_valid <= 1'b1;
        win_carrier <= {1'b0, node2_index[1]};
      end else begin
        win_valid <= node2_valid[0];
        win_carrier <= {1'b0, node2_index[0]};
      end
    end
  end

  // Grant

  logic win_active;

  always_comb begin
    win_active = 1'b0;
    for (int c = 0; c < LANES; c++) begin
      if (win_carrier == 4'(c) && state[c] == ACTIVE) win_active = 1'b1;
    end
  end

  logic live_active;

  always_comb begin
    live_active = 1'b0;
    for (int c = 0; c < LANES; c++) begin
      if (live_carrier == 4'(c) && state[c] == ACTIVE) live_active = 1'b1;
    end
  end

  assign grant = sequence_state == SEQ_IDLE && settle == '0 && win_valid && win_active;
  assign grant_self = live_valid && live_carrier == win_carrier;

  assign fetch_req = grant && !grant_self;
  assign fetch_carrier = win_carrier;
  assign evict = live_valid && live_active;
  assign evict_carrier = live_carrier;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_state <= SEQ_IDLE;
      settle <= '0;
      slice_go <= 1'b0;
      slice_carrier <= '0;
      slice_self <= 1'b0;
      live_valid <= 1'b0;
      live_carrier <= '0;
      ev_slice <= 1'b0;
    end else begin
      slice_go <= 1'b0;
      ev_slice <= slice_start;
      if (settle != '0) settle <= settle - 1'b1;

      case (sequence_state)
        SEQ_IDLE: begin
          if (grant && grant_self) begin
            slice_go <= 1'b1;
            slice_carrier <= win_carrier;
            slice_self <= 1'b1;
            sequence_state <= SEQ_MAPPING;
          end else if (grant) begin
            slice_carrier <= win_carrier;
            slice_self <= 1'b0;
            sequence_state <= SEQ_FETCH;
          end
        end
        SEQ_FETCH: begin
          if (fetch_ready) begin
            slice_go <= 1'b1;
            sequence_state <= SEQ_MAPPING;
          end
        end
        default: begin
          if (slice_done) begin
            settle <= SETTLE;
            sequence_state <= SEQ_IDLE;
          end
        end
      endcase

      // a context that has left ACTIVE is never resumed or written back
      if (fetch_req) begin
        live_valid <= 1'b1;
        live_carrier <= win_carrier;
      end else if (live_valid && !live_active) begin
        live_valid <= 1'b0;
      end
    end
  end

  // Slices in flight, from grant to their last ring write

  logic [1:0] flight_count;
  logic [3:0] flight_carrier [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_count <= '0;
      flight_carrier[0] <= '0;
      flight_carrier[1] <= '0;
    end else begin
      case ({grant, slice_end})
        2'b10: begin
          flight_carrier[flight_count[0]] <= win_carrier;
          flight_count <= flight_count + 1'b1;
        end
        2'b01: begin
          flight_carrier[0] <= flight_carrier[1];
          flight_count <= flight_count - 1'b1;
        end
        2'b11: begin
          if (flight_count == 2'd1) begin
            flight_carrier[0] <= win_carrier;
          end else begin
            flight_carrier[0] <= flight_carrier[1];
            flight_carrier[1] <= win_carrier;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    for (int c = 0; c < LANES; c++) begin
      in_flight[c] = (flight_count != '0 && flight_carrier[0] == 4'(c))
                  || (flight_count == 2'd2 && flight_carrier[1] == 4'(c));
    end
  end

  flight_limit: assert property (@(posedge clk) disable iff (!rst_n)
    grant |-> flight_count != 2'd2 || slice_end);

  flight_underflow: assert property (@(posedge clk) disable iff (!rst_n)
    slice_end |-> flight_count != '0);

  // Carrier states

  logic       fresh_busy;
  logic       fresh_pick_valid;
  logic [3:0] fresh_pick;

  always_comb begin
    fresh_pick_valid = 1'b0;
    fresh_pick = '0;
    for (int c = LANES - 1; c >= 0; c--) begin
      if (state[c] == PENDING) begin
        fresh_pick_valid = 1'b1;
        fresh_pick = 4'(c);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < LANES; c++) begin
        state[c] <= STOPPED;
        allocated[c] <= '0;
        need[c] <= 12'd1;
      end
      fresh_busy <= 1'b0;
      fresh_req <= 1'b0;
      fresh_carrier <= '0;
      region_clear <= '0;
      datapath_up <= 1'b0;
    end else begin
      fresh_req <= 1'b0;
      region_clear <= '0;
      datapath_up <= 1'b1;

      if (!fresh_busy && fresh_pick_valid) begin
        fresh_busy <= 1'b1;
        fresh_req <= 1'b1;
        fresh_carrier <= fresh_pick;
      end else if (fresh_done) begin
        fresh_busy <= 1'b0;
      end

      for (int c = 0; c < LANES; c++) begin
        if (slice_done && done_carrier == 4'(c)) need[c] <= need_words;
        if (grant && win_carrier == 4'(c)) allocated[c] <= allocated[c] + SLICE_SAMPLES;

        case (state[c])
          // The need of the last slice before a stop is dropped here, so the
          // ranking has settled on an empty region before the carrier is
          // active again and it waits for its first descriptor.
          STOPPED: begin
            need[c] <= 12'd1;
            if (carrier_enable[c]) state[c] <= PENDING;
          end
          PENDING: begin
            if (!fresh_busy && fresh_pick == 4'(c)) state[c] <= WRITING;
          end
          WRITING: begin
            if (fresh_done) begin
              state[c] <= ACTIVE;
              need[c] <= 12'd1;
            end
          end
          ACTIVE: begin
            if (!carrier_enable[c]) state[c] <= STOPPING;
          end
          STOPPING: begin
            if (!in_flight[c] && !writeback_busy[c]) begin
              state[c] <= FLUSHING;
              region_clear[c] <= 1'b1;
            end
          end
          default: begin
            if (flush_done[c]) begin
              state[c] <= STOPPED;
              allocated[c] <= '0;
            end
          end
        endcase
      end
    end
  end

  always_comb begin
    for (int c = 0; c < LANES; c++) begin
      carrier_active[c] = state[c] != STOPPED;
      carrier_open[c] = state[c] inside {PENDING, WRITING, ACTIVE};
      flush_req[c] = state[c] == FLUSHING;
    end
  end

  done_matches_grant: assert property (@(posedge clk) disable iff (!rst_n)
    slice_done |-> sequence_state == SEQ_MAPPING && done_carrier == slice_carrier);

endmodule
