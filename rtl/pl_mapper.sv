// PL framing, bit mapping and scrambling for the carrier in service.
//
// The mapper runs in two parts. The framer walks the frame structure one
// symbol per cycle, reads the words it needs, and queues one small
// instruction per symbol (kind, bit position, rotation). The symbol path
// takes each instruction once its words have landed, cuts the bits out,
// looks the point up in the symbol table, rotates it and queues it for the
// shaper. The framer's registers and the partly used word are the context.
//
// Prefetch rule: a payload word is read only for a data symbol of the
// current slice whose bits are not all in the words already read, at the
// latest with that symbol and at the earliest with the symbol before it.
// The descriptor is read with the first header symbol of a frame. The
// framer stops at the 64th symbol, so the only word carried between slices
// is the partly used one in the context, and need_words counts the words
// that the data symbols among the next 64 will start, up to the frame end.
module pl_mapper #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         slice_go,
  input  logic [3:0]   slice_carrier,
  input  logic         slice_self,
  input  logic [191:0] ctx_in,
  input  logic [17:0]  scramble [LANES],
  input  logic [11:0]  level [LANES],

  output logic         ib_rd_req,
  output logic [3:0]   ib_rd_carrier,
  input  logic         ib_rd_valid,
  input  logic [31:0]  ib_rd_data,

  output logic         mt_rd_en,
  output logic [8:0]   mt_rd_addr,
  input  logic [31:0]  mt_rd_data,

  output logic         sym_valid,
  output logic [11:0]  sym_i,
  output logic [11:0]  sym_q,
  input  logic         sym_ready,

  output logic         slice_done,
  output logic [3:0]   done_carrier,
  output logic [191:0] ctx_out,
  output logic [11:0]  need_words,

  output logic         ev_frame,
  output logic         ev_dummy,
  output logic [3:0]   ev_carrier
);

  localparam logic [1:0] PH_HEADER = 2'd0;
  localparam logic [1:0] PH_SLOT   = 2'd1;
  localparam logic [1:0] PH_PILOT  = 2'd2;

  localparam logic signed [11:0] AMPLITUDE = 12'sd1448;
  localparam logic [25:0] SOF = 26'h18D2E82;
  localparam logic [31:0] SOF_WORD = {SOF, 6'b0};
  localparam logic [63:0] PLS_MASK = 64'h719D83C953422DFA;

  localparam int INSTR_DEPTH = 4;
  localparam int WORD_DEPTH = 4;
  localparam int OUT_DEPTH = 4;

  typedef struct packed {
    logic       data;
    logic       sign_i;
    logic       sign_q;
    logic [1:0] rot;
    logic [2:0] modulation;
    logic [5:0] shift;
    logic       two;
    logic [1:0] pops;
    logic       last;
  } instr_t;

  // Header bit h(i): SOF, then the scrambled PLS code
  function automatic logic header_bit(input logic [6:0] index, input logic [6:0] code);
    logic [5:0] j;
    logic [4:0] k;
    logic       c;
    if (index < 7'd26) begin
      return SOF_WORD[5'd31 - index[4:0]];
    end
    j = 6'(index - 7'd26);
    k = j[5:1];
    c = (code[6] & k[0]) ^ (code[5] & k[1]) ^ (code[4] & k[2]) ^ (code[3] & k[3])
      ^ (code[2] & k[4]) ^ code[1];
    return c ^ (j[0] & code[0]) ^ PLS_MASK[6'd63 - j];
  endfunction

  // ------------------------------------------------------------------
  // Framer state (context)
  logic        run;
  logic        dummy;
  logic [1:0]  phase;
  logic [6:0]  position;
  logic [8:0]  slot;
  logic [8:0]  last_slot;
  logic [2:0]  modulation;
  logic        pilots;
  logic [7:0]  pls;
  logic [4:0]  bits_left;
  logic [17:0] x_state;
  logic [17:0] y_state;

  // Slice control
  logic [3:0]  carrier;
  logic        active;
  logic [6:0]  count;
  logic        desc_wait;
  logic        word_ahead;

  // Read tracking
  logic        read_desc_q;
  logic        read_d1;
  logic        read_d2;
  logic        desc_d1;
  logic        desc_d2;
  logic [2:0]  words_reserved;

  // Instruction queue
  instr_t      instr_mem [INSTR_DEPTH];
  logic [1:0]  instr_wr;
  logic [1:0]  instr_rd;
  logic [2:0]  instr_count;

  // Word queue, head in entry 0; the upper half of word_shift reads as zero
  logic [31:0] word_mem [WORD_DEPTH];
  logic [31:0] word_shift [2 * WORD_DEPTH];
  logic [2:0]  word_count;

  // Carrier selects
  logic [11:0] carrier_level;
  logic [17:0] carrier_scramble;

  always_comb begin
    carrier_level = '0;
    carrier_scramble = '0;
    for (int c = 0; c < LANES; c++) begin
      if (carrier == 4'(c)) begin
        carrier_level = level[c];
        carrier_scramble = scramble[c];
      end
    end
  end

  // ------------------------------------------------------------------
  // Framer step
  logic [3:0]  bits_per_symbol;
  logic        frame_start;
  logic        data_symbol;
  logic        need_word;
  logic        words_ready;
  logic        stall;
  logic        fire;
  logic        take_desc;
  logic        read_payload;
  logic        next_data;
  logic [4:0]  bits_next;
  logic        want_ahead;
  logic        read_ahead;
  logic        slot_end;
  logic        frame_end;
  logic        pilot_next;
  logic        hbit;
  logic        z;
  logic        z_shift;
  logic [5:0]  shift;
  logic        two;
  logic [1:0]  pops;
  logic [5:0]  left_after;
  instr_t      instr_new;

  assign bits_per_symbol = {1'b0, modulation} + 4'd2;
  assign frame_start = (phase == PH_HEADER) && (position == 7'd0);
  assign data_symbol = (phase == PH_SLOT) && !dummy;
  assign need_word = data_symbol && !word_ahead && ({1'b0, bits_left} < {2'b0, bits_per_symbol});

  // One read is in the register and not yet seen in level.
  assign words_ready = (carrier_level > {11'b0, ib_rd_req});

  assign stall = (instr_count == 3'(INSTR_DEPTH))
               || (frame_start && !run && !words_ready)
               || ((phase == PH_HEADER) && (position >= 7'd26) && desc_wait)
               || (need_word && !(words_ready && (words_reserved < 3'(WORD_DEPTH))));

  assign fire = active && (count != 7'd64) && !stall;
  assign take_desc = fire && frame_start && words_ready;
  assign read_payload = fire && need_word;

  // Early read for the next symbol, skipped rather than waited for
  assign next_data = data_symbol ? !(slot_end && (frame_end || pilot_next))
                   : (phase == PH_HEADER) ? (slot_end && !dummy)
                   : (phase == PH_PILOT) && (position == 7'd35);
  assign bits_next = !data_symbol ? bits_left : frame_end ? 5'd0 : left_after[4:0];
  assign want_ahead = next_data && !need_word && (count != 7'd63)
                   && ({1'b0, bits_next} < {2'b0, bits_per_symbol});
  assign read_ahead = fire && want_ahead && words_ready && (words_reserved < 3'(WORD_DEPTH));

  assign slot_end = (position == 7'd89);
  assign frame_end = (phase == PH_SLOT) && slot_end && (slot == last_slot);
  assign pilot_next = pilots && !dummy && (slot[3:0] == 4'hf);

  assign hbit = header_bit(position, pls[6:0]);
  assign z = x_state[0] ^ y_state[0];
  assign z_shift = x_state[4] ^ x_state[6] ^ x_state[15]
                 ^ y_state[5] ^ y_state[6] ^ (^y_state[15:8]);

  // Bit window
  always_comb begin
    if (bits_left == 5'd0) begin
      shift = 6'(7'd64 - {3'b0, bits_per_symbol});
      two = 1'b0;
      left_after = 6'd32 - {2'b0, bits_per_symbol};
      pops = 2'd0;
    end else if ({1'b0, bits_left} >= {2'b0, bits_per_symbol}) begin
      shift = 6'd32 + {1'b0, bits_left} - {2'b0, bits_per_symbol};
      two = 1'b0;
      left_after = {1'b0, bits_left} - {2'b0, bits_per_symbol};
      pops = (left_after == 6'd0) ? 2'd1 : 2'd0;
    end else begin
      shift = 6'd32 + {1'b0, bits_left} - {2'b0, bits_per_symbol};
      two = 1'b1;
      left_after = 6'd32 + {1'b0, bits_left} - {2'b0, bits_per_symbol};
      pops = 2'd1;
    end

    // The rest of the last word is discarded at the frame end.
    if (frame_end && (left_after != 6'd0)) begin
      pops = pops + 2'd1;
    end
  end

  always_comb begin
    instr_new = '0;
    instr_new.last = (count == 7'd63);
    instr_new.modulation = modulation;
    instr_new.shift = shift;
    instr_new.two = two;
    if (phase == PH_HEADER) begin
      instr_new.sign_q = hbit;
      instr_new.sign_i = hbit ^ position[0];
    end else begin
      instr_new.rot = {z_shift, z};
      if (data_symbol) begin
        instr_new.data = 1'b1;
        instr_new.pops = pops;
      end
    end
  end

  // Framer registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      dummy <= 1'b0;
      phase <= PH_HEADER;
      position <= '0;
      slot <= '0;
      last_slot <= '0;
      modulation <= '0;
      pilots <= 1'b0;
      pls <= '0;
      bits_left <= '0;
      x_state <= '0;
      y_state <= '0;
      carrier <= '0;
      active <= 1'b0;
      count <= '0;
      desc_wait <= 1'b0;
      word_ahead <= 1'b0;
    end else if (slice_go) begin
      carrier <= slice_carrier;
      active <= 1'b1;
      count <= '0;
      word_ahead <= 1'b0;
      if (!slice_self) begin
        run <= ctx_in[0];
        dummy <= ctx_in[1];
        phase <= ctx_in[3:2];
        position <= ctx_in[10:4];
        slot <= ctx_in[19:11];
        last_slot <= ctx_in[28:20];
        modulation <= ctx_in[31:29];
        pilots <= ctx_in[32];
        pls <= ctx_in[40:33];
        bits_left <= ctx_in[45:41];
        x_state <= ctx_in[63:46];
        y_state <= ctx_in[81:64];
      end
    end else begin
      // Descriptor landing
      if (ib_rd_valid && desc_d2) begin
        desc_wait <= 1'b0;
        pls <= ib_rd_data[7:0];
        modulation <= (ib_rd_data[10:8] == 3'd7) ? 3'd6 : ib_rd_data[10:8];
        pilots <= ib_rd_data[12];
        if (ib_rd_data[24:16] == 9'd0) begin
          last_slot <= 9'd0;
        end else if (ib_rd_data[24:16] > 9'd360) begin
          last_slot <= 9'd359;
        end else begin
          last_slot <= ib_rd_data[24:16] - 9'd1;
        end
      end

      if (fire) begin
        count <= count + 7'd1;
        word_ahead <= read_ahead;

        // Frame start: next descriptor or a dummy frame
        if (frame_start) begin
          run <= 1'b1;
          x_state <= carrier_scramble;
          y_state <= '1;
          if (take_desc) begin
            dummy <= 1'b0;
            desc_wait <= 1'b1;
          end else begin
            dummy <= 1'b1;
            pls <= 8'h00;
            pilots <= 1'b0;
            last_slot <= 9'd35;
          end
        end else if (phase != PH_HEADER) begin
          x_state <= {x_state[7] ^ x_state[0], x_state[17:1]};
          y_state <= {y_state[10] ^ y_state[7] ^ y_state[5] ^ y_state[0], y_state[17:1]};
        end

        if (data_symbol) begin
          bits_left <= frame_end ? 5'd0 : left_after[4:0];
        end

        // Position
        case (phase)
          PH_HEADER: begin
            if (slot_end) begin
              phase <= PH_SLOT;
              position <= '0;
              slot <= '0;
            end else begin
              position <= position + 7'd1;
            end
          end
          PH_PILOT: begin
            if (position == 7'd35) begin
              phase <= PH_SLOT;
              position <= '0;
            end else begin
              position <= position + 7'd1;
            end
          end
          default: begin
            if (!slot_end) begin
              position <= position + 7'd1;
            end else if (slot == last_slot) begin
              phase <= PH_HEADER;
              position <= '0;
            end else begin
              phase <= pilot_next ? PH_PILOT : PH_SLOT;
              position <= '0;
              slot <= slot + 9'd1;
            end
          end
        endcase
      end
    end
  end

  // Reads and events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ib_rd_req <= 1'b0;
      ib_rd_carrier <= '0;
      read_desc_q <= 1'b0;
      read_d1 <= 1'b0;
      read_d2 <= 1'b0;
      desc_d1 <= 1'b0;
      desc_d2 <= 1'b0;
      ev_frame <= 1'b0;
      ev_dummy <= 1'b0;
      ev_carrier <= '0;
    end else begin
      ib_rd_req <= take_desc || read_payload || read_ahead;
      ib_rd_carrier <= carrier;
      read_desc_q <= take_desc;
      read_d1 <= ib_rd_req;
      read_d2 <= read_d1;
      desc_d1 <= read_desc_q;
      desc_d2 <= desc_d1;
      ev_frame <= take_desc;
      ev_dummy <= fire && frame_start && !take_desc;
      ev_carrier <= carrier;
    end
  end

  // ------------------------------------------------------------------
  // Words needed by the next 64 symbols
  logic [6:0]  need_symbols;
  logic [6:0]  symbols_q;
  logic [9:0]  bits_q;
  logic        fresh_q1;
  logic        fresh_q2;
  logic        framer_done;
  logic        done_d1;
  logic        done_d2;
  logic        done_d3;
  logic [9:0]  term_a;
  logic [9:0]  term_b;

  assign framer_done = active && (count == 7'd64);

  always_comb begin
    need_symbols = 7'd0;
    if (run && !dummy) begin
      case (phase)
        PH_HEADER: begin
          if (position > 7'd26) begin
            need_symbols = position - 7'd26;
          end
        end
        PH_PILOT: begin
          need_symbols = position + 7'd28;
        end
        default: begin
          if (position <= 7'd26) begin
            need_symbols = 7'd64;
          end else if (slot == last_slot) begin
            need_symbols = 7'd90 - position;
          end else if (pilots && (slot[3:0] == 4'hf)) begin
            need_symbols = (position >= 7'd62) ? 7'd28 : 7'd90 - position;
          end else begin
            need_symbols = 7'd64;
          end
        end
      endcase
    end
  end

  // Product by case, one adder
  always_comb begin
    term_a = '0;
    term_b = '0;
    case (modulation)
      3'd0: term_a = {2'b0, symbols_q, 1'b0};
      3'd1: begin
        term_a = {2'b0, symbols_q, 1'b0};
        term_b = {3'b0, symbols_q};
      end
      3'd2: term_a = {1'b0, symbols_q, 2'b0};
      3'd3: begin
        term_a = {1'b0, symbols_q, 2'b0};
        term_b = {3'b0, symbols_q};
      end
      3'd4: begin
        term_a = {1'b0, symbols_q, 2'b0};
        term_b = {2'b0, symbols_q, 1'b0};
      end
      3'd5: begin
        term_a = {symbols_q, 3'b0};
        term_b = -{3'b0, symbols_q};
      end
      default: term_a = {symbols_q, 3'b0};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbols_q <= '0;
      bits_q <= '0;
      fresh_q1 <= 1'b0;
      fresh_q2 <= 1'b0;
      need_words <= '0;
      done_d1 <= 1'b0;
      done_d2 <= 1'b0;
      done_d3 <= 1'b0;
    end else begin
      symbols_q <= need_symbols;
      fresh_q1 <= !run;
      bits_q <= term_a + term_b;
      fresh_q2 <= fresh_q1;
      done_d1 <= framer_done && !slice_go;
      done_d2 <= done_d1 && framer_done && !slice_go;
      done_d3 <= done_d2 && framer_done && !slice_go;
      if (done_d2 && framer_done) begin
        if (fresh_q2) begin
          need_words <= 12'd1;
        end else begin
          need_words <= {7'b0, 5'((bits_q + {5'b0, ~bits_left}) >> 5)};
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Symbol path front: take an instruction once its words are in
  instr_t      head;
  logic        reads_in_flight;
  logic        head_ready;
  logic        issue;
  logic [2:0]  out_pending;
  logic [63:0] window;
  logic [7:0]  value;
  logic [7:0]  value_mask;
  logic [1:0]  pop_count;
  logic        push_word;
  logic [2:0]  words_present;
  logic [31:0] window_head;
  logic [31:0] window_next;

  assign head = instr_mem[instr_rd];
  assign reads_in_flight = ib_rd_req || read_d1 || read_d2;
  assign head_ready = (!head.data || (words_present > {2'b0, head.two}))
                   && (!head.last || (!reads_in_flight && done_d3));
  assign issue = (instr_count != 3'd0) && head_ready && (out_pending != 3'(OUT_DEPTH));

  // A word may be used in the cycle it returns, ahead of its queue entry.
  assign words_present = word_count + 3'(push_word);
  assign window_head = (word_count == 3'd0) ? ib_rd_data : word_mem[0];
  assign window_next = (word_count <= 3'd1) ? ib_rd_data : word_mem[1];
  assign window = {window_head, window_next};
  assign value_mask = 8'((9'd1 << ({1'b0, head.modulation} + 4'd2)) - 9'd1);
  assign value = 8'(window >> head.shift) & value_mask;

  assign pop_count = issue ? head.pops : 2'd0;
  assign push_word = ib_rd_valid && !desc_d2;

  always_comb begin
    word_shift = '{default: '0};
    for (int k = 0; k < WORD_DEPTH; k++) begin
      word_shift[k] = word_mem[k];
    end
  end

  // Instruction queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      instr_wr <= '0;
      instr_rd <= '0;
      instr_count <= '0;
      for (int k = 0; k < INSTR_DEPTH; k++) begin
        instr_mem[k] <= '0;
      end
    end else begin
      if (fire) begin
        instr_mem[instr_wr] <= instr_new;
        instr_wr <= instr_wr + 2'd1;
      end
      if (issue) begin
        instr_rd <= instr_rd + 2'd1;
      end
      instr_count <= instr_count + 3'(fire) - 3'(issue);
    end
  end

  // Word queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
      words_reserved <= '0;
      for (int k = 0; k < WORD_DEPTH; k++) begin
        word_mem[k] <= '0;
      end
    end else if (slice_go && !slice_self) begin
      word_mem[0] <= ctx_in[113:82];
      word_count <= (ctx_in[45:41] != 5'd0) ? 3'd1 : 3'd0;
      words_reserved <= (ctx_in[45:41] != 5'd0) ? 3'd1 : 3'd0;
    end else begin
      for (int k = 0; k < WORD_DEPTH; k++) begin
        if (push_word && (3'(k) == word_count - {1'b0, pop_count})) begin
          word_mem[k] <= ib_rd_data;
        end else begin
          word_mem[k] <= word_shift[k + int'(pop_count)];
        end
      end
      word_count <= word_count + 3'(push_word) - {1'b0, pop_count};
      words_reserved <= words_reserved + 3'(read_payload || read_ahead) - {1'b0, pop_count};
    end
  end

  // ------------------------------------------------------------------
  // Table address, lookup and rotation
  logic        s1_valid;
  logic        s1_data;
  logic [7:0]  s1_value;
  logic [2:0]  s1_modulation;
  logic        s1_sign_i;
  logic        s1_sign_q;
  logic [1:0]  s1_rot;
  logic        s2_valid;
  logic        s2_data;
  logic        s2_sign_i;
  logic        s2_sign_q;
  logic [1:0]  s2_rot;
  logic        s3_valid;
  logic        s3_data;
  logic        s3_sign_i;
  logic        s3_sign_q;
  logic [1:0]  s3_rot;
  logic [8:0]  table_base;

  always_comb begin
    case (s1_modulation)
      3'd0: table_base = 9'd0;
      3'd1: table_base = 9'd4;
      3'd2: table_base = 9'd12;
      3'd3: table_base = 9'd28;
      3'd4: table_base = 9'd60;
      3'd5: table_base = 9'd124;
      default: table_base = 9'd252;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_data <= 1'b0;
      s1_value <= '0;
      s1_modulation <= '0;
      s1_sign_i <= 1'b0;
      s1_sign_q <= 1'b0;
      s1_rot <= '0;
      mt_rd_en <= 1'b0;
      mt_rd_addr <= '0;
      s2_valid <= 1'b0;
      s2_data <= 1'b0;
      s2_sign_i <= 1'b0;
      s2_sign_q <= 1'b0;
      s2_rot <= '0;
      s3_valid <= 1'b0;
      s3_data <= 1'b0;
      s3_sign_i <= 1'b0;
      s3_sign_q <= 1'b0;
      s3_rot <= '0;
    end else begin
      s1_valid <= issue;
      s1_data <= head.data;
      s1_value <= value;
      s1_modulation <= head.modulation;
      s1_sign_i <= head.sign_i;
      s1_sign_q <= head.sign_q;
      s1_rot <= head.rot;

      mt_rd_en <= s1_valid && s1_data;
      mt_rd_addr <= table_base + {1'b0, s1_value};
      s2_valid <= s1_valid;
      s2_data <= s1_data;
      s2_sign_i <= s1_sign_i;
      s2_sign_q <= s1_sign_q;
      s2_rot <= s1_rot;

      s3_valid <= s2_valid;
      s3_data <= s2_data;
      s3_sign_i <= s2_sign_i;
      s3_sign_q <= s2_sign_q;
      s3_rot <= s2_rot;
    end
  end

  // The table entry arrives in the cycle after s3; rotate it there.
  logic        s4_valid;
  logic        s4_data;
  logic        s4_sign_i;
  logic        s4_sign_q;
  logic [1:0]  s4_rot;
  logic [11:0] point_i;
  logic [11:0] point_q;
  logic [11:0] rot_i;
  logic [11:0] rot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_data <= 1'b0;
      s4_sign_i <= 1'b0;
      s4_sign_q <= 1'b0;
      s4_rot <= '0;
    end else begin
      s4_valid <= s3_valid;
      s4_data <= s3_data;
      s4_sign_i <= s3_sign_i;
      s4_sign_q <= s3_sign_q;
      s4_rot <= s3_rot;
    end
  end

  always_comb begin
    if (s4_data) begin
      point_i = mt_rd_data[27:16];
      point_q = mt_rd_data[11:0];
    end else begin
      point_i = s4_sign_i ? -AMPLITUDE : AMPLITUDE;
      point_q = s4_sign_q ? -AMPLITUDE : AMPLITUDE;
    end
    case (s4_rot)
      2'd0: begin
        rot_i = point_i;
        rot_q = point_q;
      end
      2'd1: begin
        rot_i = -point_q;
        rot_q = point_i;
      end
      2'd2: begin
        rot_i = -point_i;
        rot_q = -point_q;
      end
      default: begin
        rot_i = point_q;
        rot_q = -point_i;
      end
    endcase
  end

  // ------------------------------------------------------------------
  // Output queue
  logic [23:0] out_mem [OUT_DEPTH];
  logic [1:0]  out_wr;
  logic [1:0]  out_rd;
  logic [2:0]  out_count;
  logic        out_take;

  assign sym_valid = (out_count != 3'd0);
  assign {sym_i, sym_q} = out_mem[out_rd];
  assign out_take = sym_valid && sym_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_wr <= '0;
      out_rd <= '0;
      out_count <= '0;
      out_pending <= '0;
      for (int k = 0; k < OUT_DEPTH; k++) begin
        out_mem[k] <= '0;
      end
    end else begin
      if (s4_valid) begin
        out_mem[out_wr] <= {rot_i, rot_q};
        out_wr <= out_wr + 2'd1;
      end
      if (out_take) begin
        out_rd <= out_rd + 2'd1;
      end
      out_count <= out_count + 3'(s4_valid) - 3'(out_take);
      out_pending <= out_pending + 3'(issue) - 3'(out_take);
    end
  end

  // ------------------------------------------------------------------
  // Slice end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_done <= 1'b0;
      done_carrier <= '0;
    end else begin
      slice_done <= issue && head.last;
      done_carrier <= carrier;
    end
  end

  assign ctx_out = {
    78'b0,
    (bits_left != 5'd0) ? word_mem[0] : 32'b0,
    y_state,
    x_state,
    bits_left,
    pls,
    pilots,
    modulation,
    last_slot,
    slot,
    position,
    phase,
    dummy,
    run
  };

endmodule
