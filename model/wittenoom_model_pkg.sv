// Bit-exact reference model of the modulator datapath
package wittenoom_model_pkg;

  import rrc_taps_pkg::*;

  localparam int AMPLITUDE = 1448;
  localparam logic [25:0] SOF = 26'h18D2E82;
  localparam logic [63:0] PLS_SCRAMBLE = 64'h719D83C953422DFA;
  localparam logic [31:0] PLS_ROW [6] = '{
    32'h55555555, 32'h33333333, 32'h0F0F0F0F, 32'h00FF00FF, 32'h0000FFFF, 32'hFFFFFFFF
  };
  localparam int TABLE_BASE [7] = '{0, 4, 12, 28, 60, 124, 252};
  localparam int TABLE_WORDS = 508;
  localparam int HEADER_SYMBOLS = 90;
  localparam int SLOT_SYMBOLS = 90;
  localparam int PILOT_SYMBOLS = 36;
  localparam int DUMMY_SLOTS = 36;
  localparam int CIC_BITS = 28;
  localparam int CORDIC_STAGES = 14;
  localparam longint LATENCY = 40;

  typedef struct packed {
    int i;
    int q;
  } cplx_t;

  typedef cplx_t cplx_queue_t[$];
  typedef logic [31:0] word_queue_t[$];

  // Two's complement helpers

  function automatic longint wrap(longint value, int bits);
    longint span;
    longint result;
    span = longint'(1) << bits;
    result = value & (span - 1);
    if (result >= (span >> 1)) result = result - span;
    return result;
  endfunction

  function automatic longint clip(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) << (bits - 1)) - 1;
    low = -(longint'(1) << (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic int sext12(logic [11:0] value);
    return int'($signed(value));
  endfunction

  function automatic int sext16(logic [15:0] value);
    return int'($signed(value));
  endfunction

  function automatic logic [31:0] pack_sample(cplx_t sample);
    return {sample.i[15:0], sample.q[15:0]};
  endfunction

  function automatic cplx_t unpack_sample(logic [31:0] word);
    cplx_t sample;
    sample.i = sext16(word[31:16]);
    sample.q = sext16(word[15:0]);
    return sample;
  endfunction

  function automatic cplx_t rotate_quarter(cplx_t value, int turns);
    cplx_t result;
    case (turns & 3)
      0: result = value;
      1: begin result.i = -value.q; result.q = value.i; end
      2: begin result.i = -value.i; result.q = -value.q; end
      default: begin result.i = value.q; result.q = -value.i; end
    endcase
    return result;
  endfunction

  // Descriptor fields

  function automatic int desc_modulation(logic [31:0] desc);
    int modulation;
    modulation = int'(desc[10:8]);
    return modulation == 7 ? 6 : modulation;
  endfunction

  function automatic bit desc_pilots(logic [31:0] desc);
    return desc[12];
  endfunction

  function automatic int desc_slots(logic [31:0] desc);
    int slots;
    slots = int'(desc[24:16]);
    if (slots == 0) return 1;
    if (slots > 360) return 360;
    return slots;
  endfunction

  function automatic int bits_per_symbol(int modulation);
    return modulation + 2;
  endfunction

  function automatic int payload_words(logic [31:0] desc);
    return (desc_slots(desc) * SLOT_SYMBOLS * bits_per_symbol(desc_modulation(desc)) + 31) / 32;
  endfunction

  function automatic int pilot_blocks(logic [31:0] desc);
    return desc_pilots(desc) ? (desc_slots(desc) - 1) / 16 : 0;
  endfunction

  function automatic int frame_symbols(logic [31:0] desc);
    return HEADER_SYMBOLS + SLOT_SYMBOLS * desc_slots(desc) + PILOT_SYMBOLS * pilot_blocks(desc);
  endfunction

  function automatic logic [31:0] make_descriptor(int modulation, bit pilots, int slots, logic [7:0] pls);
    logic [31:0] desc;
    desc = '0;
    desc[7:0] = pls;
    desc[10:8] = 3'(modulation);
    desc[12] = pilots;
    desc[24:16] = 9'(slots);
    return desc;
  endfunction

  // PL header

  function automatic logic [31:0] pls_code(logic [7:0] pls);
    logic [31:0] code;
    code = '0;
    for (int row = 0; row < 6; row++) begin
      if (pls[6 - row]) code = code ^ PLS_ROW[row];
    end
    return code;
  endfunction

  function automatic bit header_bit(logic [7:0] pls, int index);
    logic [31:0] code;
    int j;
    bit y;
    if (index < 26) return SOF[25 - index];
    j = index - 26;
    code = pls_code(pls);
    y = code[31 - j / 2];
    if (j % 2 == 1) y = y ^ pls[0];
    return y ^ PLS_SCRAMBLE[63 - j];
  endfunction

  function automatic cplx_t header_symbol(logic [7:0] pls, int index);
    cplx_t symbol;
    int s;
    s = header_bit(pls, index) ? -AMPLITUDE : AMPLITUDE;
    symbol.i = (index % 2 == 0) ? s : -s;
    symbol.q = s;
    return symbol;
  endfunction

  // Gold-sequence scrambler

  class pl_scrambler;
    logic [17:0] x;
    logic [17:0] y;

    function new(logic [17:0] start);
      x = start;
      y = '1;
    endfunction

    // Rotation for the current symbol, then advance by one
    function int next();
      bit z;
      bit x_late;
      bit y_late;
      x_late = x[4] ^ x[6] ^ x[15];
      y_late = y[5] ^ y[6] ^ y[8] ^ y[9] ^ y[10] ^ y[11] ^ y[12] ^ y[13] ^ y[14] ^ y[15];
      z = x[0] ^ y[0];
      x = {x[7] ^ x[0], x[17:1]};
      y = {y[10] ^ y[7] ^ y[5] ^ y[0], y[17:1]};
      return 2 * int'(x_late != y_late) + int'(z);
    endfunction
  endclass

  // Symbol table as seen by the mapper

  class symbol_table;
    logic [31:0] entry [512];

    function new();
      foreach (entry[a]) entry[a] = '0;
    endfunction

    function cplx_t lookup(int modulation, int value);
      logic [31:0] word;
      cplx_t symbol;
      word = entry[TABLE_BASE[modulation] + value];
      symbol.i = sext12(word[27:16]);
      symbol.q = sext12(word[11:0]);
      return symbol;
    endfunction
  endclass

  // PL framing and mapping

  class pl_framer;

    static function cplx_queue_t frame(logic [31:0] desc, word_queue_t payload, symbol_table table_,
                                       logic [17:0] scramble_start);
      cplx_queue_t symbols;
      pl_scrambler scrambler;
      cplx_t pilot;
      int modulation;
      int width;
      int slots;
      longint bit_index;

      modulation = desc_modulation(desc);
      width = bits_per_symbol(modulation);
      slots = desc_slots(desc);
      pilot.i = AMPLITUDE;
      pilot.q = AMPLITUDE;

      for (int n = 0; n < HEADER_SYMBOLS; n++) symbols.push_back(header_symbol(desc[7:0], n));

      scrambler = new(scramble_start);
      bit_index = 0;
      for (int slot = 1; slot <= slots; slot++) begin
        for (int n = 0; n < SLOT_SYMBOLS; n++) begin
          int value;
          value = 0;
          for (int b = 0; b < width; b++) begin
            logic [31:0] word;
            int word_index;
            word_index = int'(bit_index / 32);
            word = '0;
            if (word_index < payload.size()) word = payload[word_index];
            value = (value << 1) | int'(word[31 - int'(bit_index % 32)]);
            bit_index++;
          end
          symbols.push_back(rotate_quarter(table_.lookup(modulation, value), scrambler.next()));
        end
        if (desc_pilots(desc) && slot % 16 == 0 && slot < slots) begin
          for (int n = 0; n < PILOT_SYMBOLS; n++) symbols.push_back(rotate_quarter(pilot, scrambler.next()));
        end
      end
      return symbols;
    endfunction

    static function cplx_queue_t dummy(logic [17:0] scramble_start);
      cplx_queue_t symbols;
      pl_scrambler scrambler;
      cplx_t pilot;
      pilot.i = AMPLITUDE;
      pilot.q = AMPLITUDE;
      for (int n = 0; n < HEADER_SYMBOLS; n++) symbols.push_back(header_symbol(8'h00, n));
      scrambler = new(scramble_start);
      for (int n = 0; n < DUMMY_SLOTS * SLOT_SYMBOLS; n++) symbols.push_back(rotate_quarter(pilot, scrambler.next()));
      return symbols;
    endfunction

  endclass

  // Root-raised-cosine interpolator, two samples per symbol

  class rrc_shaper;
    cplx_t line [12];

    function new();
      foreach (line[j]) line[j] = '0;
    endfunction

    function void push(cplx_t symbol, output logic [31:0] first, output logic [31:0] second);
      for (int j = 11; j > 0; j--) line[j] = line[j - 1];
      line[0] = symbol;
      for (int phase = 0; phase < 2; phase++) begin
        longint acc_i;
        longint acc_q;
        cplx_t sample;
        acc_i = 0;
        acc_q = 0;
        for (int j = 0; j < 12; j++) begin
          acc_i += longint'(TAP[2 * j + phase]) * longint'(line[j].i);
          acc_q += longint'(TAP[2 * j + phase]) * longint'(line[j].q);
        end
        sample.i = int'(clip((acc_i + 2048) >>> 12, 16));
        sample.q = int'(clip((acc_q + 2048) >>> 12, 16));
        if (phase == 0) first = pack_sample(sample);
        else second = pack_sample(sample);
      end
    endfunction
  endclass

  // One carrier from a fresh context: its frames in order, the dummy frames
  // that were counted at each pause, and dummy frames after the last frame.

  class carrier_stream;
    logic [17:0] scramble_start;
    cplx_queue_t frame_symbols_q [$];
    int dummies_before [int];
    logic [31:0] samples [$];
    int frames_built;
    rrc_shaper shaper;

    function new(logic [17:0] scramble);
      scramble_start = scramble;
      frames_built = 0;
      shaper = new();
    endfunction

    function void add_frame(logic [31:0] desc, word_queue_t payload, symbol_table table_);
      frame_symbols_q.push_back(pl_framer::frame(desc, payload, table_, scramble_start));
    endfunction

    // Dummy frames that start ahead of frame number position
    function void add_dummies(int position, int count);
      if (dummies_before.exists(position)) dummies_before[position] += count;
      else dummies_before[position] = count;
    endfunction

    function int frames();
      return frame_symbols_q.size();
    endfunction

    local function void shape(cplx_queue_t symbols);
      logic [31:0] first;
      logic [31:0] second;
      foreach (symbols[n]) begin
        shaper.push(symbols[n], first, second);
        samples.push_back(first);
        samples.push_back(second);
      end
    endfunction

    local function void extend();
      if (frames_built < frame_symbols_q.size()) begin
        if (dummies_before.exists(frames_built)) begin
          for (int d = 0; d < dummies_before[frames_built]; d++) shape(pl_framer::dummy(scramble_start));
        end
        shape(frame_symbols_q[frames_built]);
        frames_built++;
      end else begin
        shape(pl_framer::dummy(scramble_start));
      end
    endfunction

    function logic [31:0] sample(int index);
      while (samples.size() <= index) extend();
      return samples[index];
    endfunction
  endclass

  // CORDIC rotator

  // round(atan(2^-i) x 2^18 / (2 pi)), checked against $atan by the self-test
  localparam longint CORDIC_ANGLE [CORDIC_STAGES] = '{
    32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5
  };

  function automatic cplx_t cordic_rotate(cplx_t value, logic [15:0] theta);
    cplx_t turned;
    cplx_t result;
    longint x;
    longint y;
    longint z;
    turned = rotate_quarter(value, int'(theta[15:14]));
    x = wrap(longint'(turned.i) * 4, 20);
    y = wrap(longint'(turned.q) * 4, 20);
    z = longint'(theta[13:0]) * 4;
    for (int stage = 0; stage < CORDIC_STAGES; stage++) begin
      longint x_next;
      longint y_next;
      if (z >= 0) begin
        x_next = x - (y >>> stage);
        y_next = y + (x >>> stage);
        z = z - CORDIC_ANGLE[stage];
      end else begin
        x_next = x + (y >>> stage);
        y_next = y - (x >>> stage);
        z = z + CORDIC_ANGLE[stage];
      end
      x = wrap(x_next, 20);
      y = wrap(y_next, 20);
      z = wrap(z, 19);
    end
    result.i = int'(wrap((x + 2) >>> 2, 18));
    result.q = int'(wrap((y + 2) >>> 2, 18));
    return result;
  endfunction

  // Carrier lane: CIC interpolator, gain, phase accumulator and rotator

  class lane_model;
    int ratio;
    int gain;
    int shift;
    logic [31:0] freq;
    longint k;
    logic [31:0] phase;
    longint last [2][3];
    longint integ [2][3];
    longint v [2];
    int g [2];

    function new(int ratio_setting, int gain_setting, int shift_setting, logic [31:0] freq_setting);
      ratio = ratio_setting < 4 ? 4 : (ratio_setting > 32 ? 32 : ratio_setting);
      gain = gain_setting & 32'hffff;
      shift = shift_setting & 32'h1f;
      freq = freq_setting;
      k = 0;
      phase = '0;
      for (int part = 0; part < 2; part++) begin
        for (int n = 0; n < 3; n++) begin
          last[part][n] = 0;
          integ[part][n] = 0;
        end
        v[part] = 0;
        g[part] = 0;
      end
    endfunction

    function lane_model copy();
      lane_model other;
      other = new(ratio, gain, shift, freq);
      other.k = k;
      other.phase = phase;
      for (int part = 0; part < 2; part++) begin
        for (int n = 0; n < 3; n++) begin
          other.last[part][n] = last[part][n];
          other.integ[part][n] = integ[part][n];
        end
      end
      return other;
    endfunction

    function bit same_state(lane_model other);
      if (k != other.k) return 0;
      for (int part = 0; part < 2; part++) begin
        for (int n = 0; n < 3; n++) begin
          if (last[part][n] != other.last[part][n]) return 0;
          if (integ[part][n] != other.integ[part][n]) return 0;
        end
      end
      return 1;
    endfunction

    function bit needs_sample();
      return (k % longint'(ratio)) == 0;
    endfunction

    local function longint comb(int part, longint x);
      longint c1;
      longint c2;
      longint c3;
      c1 = wrap(x - last[part][0], CIC_BITS);
      c2 = wrap(c1 - last[part][1], CIC_BITS);
      c3 = wrap(c2 - last[part][2], CIC_BITS);
      last[part][0] = x;
      last[part][1] = c1;
      last[part][2] = c2;
      return c3;
    endfunction

    local function longint integrate(int part, longint u);
      integ[part][0] = wrap(integ[part][0] + u, CIC_BITS);
      integ[part][1] = wrap(integ[part][1] + integ[part][0], CIC_BITS);
      integ[part][2] = wrap(integ[part][2] + integ[part][1], CIC_BITS);
      return integ[part][2];
    endfunction

    local function int scale(longint value);
      longint t;
      t = clip(value >>> shift, 18);
      return int'(clip((t * longint'(gain) + 16384) >>> 15, 16));
    endfunction

    // One DAC cycle; x is taken only when the lane needs a sample
    function cplx_t step(cplx_t x);
      longint u [2];
      cplx_t scaled;
      if (needs_sample()) begin
        u[0] = comb(0, longint'(x.i));
        u[1] = comb(1, longint'(x.q));
      end else begin
        u[0] = 0;
        u[1] = 0;
      end
      for (int part = 0; part < 2; part++) begin
        v[part] = integrate(part, u[part]);
        g[part] = scale(v[part]);
      end
      scaled.i = g[0];
      scaled.q = g[1];
      scaled = cordic_rotate(scaled, phase[31:16]);
      phase = phase + freq;
      k++;
      return scaled;
    endfunction
  endclass

  // Lane adder and output rounding

  function automatic int adder_output(longint sum, int out_shift);
    longint rounding;
    rounding = out_shift > 0 ? (longint'(1) << (out_shift - 1)) : 0;
    return int'(clip((sum + rounding) >>> out_shift, 16));
  endfunction

  // Lane settings that software derives from R

  function automatic int unity_shift(int ratio);
    int shift;
    shift = 0;
    while ((1 << shift) < ratio * ratio) shift++;
    return shift;
  endfunction

  function automatic int unity_gain(int ratio);
    real value;
    value = (2.0 ** (15 + unity_shift(ratio))) / real'(ratio * ratio);
    return int'($floor(value + 0.5));
  endfunction

endpackage
