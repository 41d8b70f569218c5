// Checks the reference model against figures worked out from the specification
module model_selftest;

  import wittenoom_model_pkg::*;
  import rrc_taps_pkg::*;

  int failures = 0;

  task automatic expect_wide(string what, longint seen, longint wanted);
    if (seen !== wanted) begin
      failures++;
      $display("SELFTEST MISMATCH %s: seen %0d (0x%0h), wanted %0d (0x%0h)", what, seen, seen, wanted, wanted);
    end
  endtask

  task automatic expect_equal(string what, int seen, int wanted);
    if (seen !== wanted) begin
      failures++;
      $display("SELFTEST MISMATCH %s: seen %0d (0x%0h), wanted %0d (0x%0h)", what, seen, seen, wanted, wanted);
    end
  endtask

  task automatic expect_near(string what, real seen, real wanted, real tolerance);
    if (seen - wanted > tolerance || wanted - seen > tolerance) begin
      failures++;
      $display("SELFTEST MISMATCH %s: seen %f, wanted %f within %f", what, seen, wanted, tolerance);
    end
  endtask

  // Gold sequences by brute force, 2^17 steps ahead
  localparam int SEQUENCE_LENGTH = 131072 + 2048;
  bit x_bits [];
  bit y_bits [];

  function automatic void build_sequences(logic [17:0] start);
    x_bits = new[SEQUENCE_LENGTH];
    y_bits = new[SEQUENCE_LENGTH];
    for (int i = 0; i < 18; i++) begin
      x_bits[i] = start[i];
      y_bits[i] = 1'b1;
    end
    for (int i = 0; i + 18 < SEQUENCE_LENGTH; i++) begin
      x_bits[i + 18] = x_bits[i + 7] ^ x_bits[i];
      y_bits[i + 18] = y_bits[i + 10] ^ y_bits[i + 7] ^ y_bits[i + 5] ^ y_bits[i];
    end
  endfunction

  function automatic int brute_rotation(int i);
    int z;
    int z_late;
    z = int'(x_bits[i] != y_bits[i]);
    z_late = int'(x_bits[i + 131072] != y_bits[i + 131072]);
    return 2 * z_late + z;
  endfunction

  // Straightforward CORDIC with its own angle table
  function automatic cplx_t plain_cordic(int in_i, int in_q, int theta);
    int quarter;
    int x;
    int y;
    int z;
    int swap;
    cplx_t result;
    quarter = (theta >> 14) & 3;
    x = in_i;
    y = in_q;
    for (int turn = 0; turn < quarter; turn++) begin
      swap = x;
      x = -y;
      y = swap;
    end
    x = x * 4;
    y = y * 4;
    z = (theta & 32'h3fff) * 4;
    for (int i = 0; i < 14; i++) begin
      int angle;
      int dx;
      int dy;
      angle = int'($floor($atan(1.0 / (2.0 ** i)) * 262144.0 / (2.0 * 3.14159265358979323846) + 0.5));
      dx = y >>> i;
      dy = x >>> i;
      if (z >= 0) begin
        x = x - dx;
        y = y + dy;
        z = z - angle;
      end else begin
        x = x + dx;
        y = y - dy;
        z = z + angle;
      end
    end
    result.i = (x + 2) >>> 2;
    result.q = (y + 2) >>> 2;
    return result;
  endfunction

  initial begin
    string sof_text;
    logic [63:0] pls_bits;
    cplx_t symbol;
    cplx_t value;
    cplx_t seen;
    lane_model lane;
    symbol_table table_;
    cplx_queue_t frame;
    word_queue_t payload;
    logic [31:0] desc;
    pl_scrambler scrambler;
    carrier_stream stream;
    int steps [];
    real gain_cordic;

    // SOF, MSB first
    sof_text = "01100011010010111010000010";
    for (int i = 0; i < 26; i++) begin
      expect_equal($sformatf("SOF bit %0d", i), int'(header_bit(8'h00, i)), int'(sof_text[i] == "1"));
    end

    // PLS bits of three codes: 0x00 leaves the scrambling word, 0x41 gives
    // 0x6666... before it, and 0x04 (G5 alone) gives 0x00000000FFFFFFFF
    for (int n = 0; n < 3; n++) begin
      logic [7:0] codes [3];
      logic [63:0] wanted [3];
      codes = '{8'h00, 8'h41, 8'h04};
      wanted = '{64'h719D83C953422DFA, 64'h17FBE5AF35244B9C, 64'h719D83C9ACBDD205};
      for (int j = 0; j < 64; j++) pls_bits[63 - j] = header_bit(codes[n], 26 + j);
      expect_wide($sformatf("PLS bits of 0x%02h", codes[n]), pls_bits, wanted[n]);
    end

    // Header symbols: h(0) = 0 on an even index, h(1) = 1 on an odd index
    symbol = header_symbol(8'h00, 0);
    expect_equal("header symbol 0 I", symbol.i, 1448);
    expect_equal("header symbol 0 Q", symbol.q, 1448);
    symbol = header_symbol(8'h00, 1);
    expect_equal("header symbol 1 I", symbol.i, 1448);
    expect_equal("header symbol 1 Q", symbol.q, -1448);
    symbol = header_symbol(8'h00, 3);
    expect_equal("header symbol 3 I", symbol.i, -1448);
    expect_equal("header symbol 3 Q", symbol.q, 1448);
    symbol = header_symbol(8'h00, 2);
    expect_equal("header symbol 2 I", symbol.i, -1448);
    expect_equal("header symbol 2 Q", symbol.q, -1448);

    // Scrambler, Gold code 0: z(0) = 0 and z(1..17) = 1 by hand; the late
    // sequences against 2^17 brute-force steps
    build_sequences(18'h00001);
    expect_equal("z(0)", int'(x_bits[0] != y_bits[0]), 0);
    for (int i = 1; i < 18; i++) expect_equal($sformatf("z(%0d)", i), int'(x_bits[i] != y_bits[i]), 1);
    scrambler = new(18'h00001);
    for (int i = 0; i < 2000; i++) expect_equal($sformatf("rotation %0d of code 0", i), scrambler.next(), brute_rotation(i));
    build_sequences(18'h2b5c3);
    scrambler = new(18'h2b5c3);
    for (int i = 0; i < 2000; i++) expect_equal($sformatf("rotation %0d of 0x2b5c3", i), scrambler.next(), brute_rotation(i));

    // Quarter turns
    value.i = 100;
    value.q = 7;
    symbol = rotate_quarter(value, 1);
    expect_equal("quarter turn I", symbol.i, -7);
    expect_equal("quarter turn Q", symbol.q, 100);
    symbol = rotate_quarter(value, 3);
    expect_equal("three quarter turns I", symbol.i, 7);
    expect_equal("three quarter turns Q", symbol.q, -100);

    // Frame sizes: QPSK normal frame with pilots, 256APSK normal frame, dummy
    desc = make_descriptor(0, 1, 360, 8'h00);
    expect_equal("QPSK S=360 symbols", frame_symbols(desc), 33282);
    expect_equal("QPSK S=360 words", payload_words(desc), 2025);
    desc = make_descriptor(6, 0, 90, 8'h00);
    expect_equal("256APSK S=90 words", payload_words(desc), 2025);
    desc = make_descriptor(7, 0, 0, 8'h00);
    expect_equal("modulation 7", desc_modulation(desc), 6);
    expect_equal("slots 0", desc_slots(desc), 1);
    desc = make_descriptor(0, 0, 400, 8'h00);
    expect_equal("slots above 360", desc_slots(desc), 360);
    frame = pl_framer::dummy(18'h00001);
    expect_equal("dummy symbols", frame.size(), 3330);

    // 8PSK mapping: the first symbol reads 0b101, symbol 10 takes two bits
    // from the end of word 0 and one from word 1
    table_ = new();
    for (int a = 0; a < 512; a++) table_.entry[a] = {4'h0, 12'(a), 4'h0, 12'(-a)};
    payload.delete();
    payload.push_back(32'hA0000003);
    payload.push_back(32'h80000000);
    for (int w = 2; w < 9; w++) payload.push_back(32'h0);
    desc = make_descriptor(1, 0, 1, 8'h5a);
    expect_equal("8PSK S=1 words", payload_words(desc), 9);
    frame = pl_framer::frame(desc, payload, table_, 18'h00001);
    expect_equal("8PSK S=1 symbols", frame.size(), 180);
    build_sequences(18'h00001);
    for (int n = 0; n < 4; n++) begin
      int index [4];
      int wanted_value [4];
      index = '{0, 1, 10, 11};
      wanted_value = '{5, 0, 7, 0};
      value.i = 4 + wanted_value[n];
      value.q = -(4 + wanted_value[n]);
      symbol = rotate_quarter(value, brute_rotation(index[n]));
      expect_equal($sformatf("8PSK symbol %0d I", index[n]), frame[90 + index[n]].i, symbol.i);
      expect_equal($sformatf("8PSK symbol %0d Q", index[n]), frame[90 + index[n]].q, symbol.q);
    end

    // Pilot block after slot 16 of a 17-slot frame, scrambled in sequence
    payload.delete();
    for (int w = 0; w < 96; w++) payload.push_back(32'h0);
    desc = make_descriptor(0, 1, 17, 8'h00);
    frame = pl_framer::frame(desc, payload, table_, 18'h00001);
    expect_equal("QPSK S=17 pilots symbols", frame.size(), 1656);
    value.i = AMPLITUDE;
    value.q = AMPLITUDE;
    symbol = rotate_quarter(value, brute_rotation(1440));
    expect_equal("first pilot I", frame[90 + 1440].i, symbol.i);
    expect_equal("first pilot Q", frame[90 + 1440].q, symbol.q);
    value.i = 0;
    value.q = 0;
    symbol = rotate_quarter(value, brute_rotation(1476));
    expect_equal("data after pilots I", frame[90 + 1476].i, symbol.i);

    // Shaper impulse: h(2j + p) x 1448 rounded
    begin
      rrc_shaper shaper;
      logic [31:0] first;
      logic [31:0] second;
      shaper = new();
      value.i = 1448;
      value.q = -1448;
      for (int n = 0; n < 12; n++) begin
        shaper.push(value, first, second);
        value = '0;
        expect_equal($sformatf("impulse sample %0d I", 2 * n), sext16(first[31:16]),
                     int'($floor((real'(TAP[2 * n]) * 1448.0 + 2048.0) / 4096.0)));
        expect_equal($sformatf("impulse sample %0d Q", 2 * n + 1), sext16(second[15:0]),
                     int'($floor((real'(TAP[2 * n + 1]) * -1448.0 + 2048.0) / 4096.0)));
      end
      expect_equal("impulse tap 0 by hand", int'($floor((264.0 * 1448.0 + 2048.0) / 4096.0)), 93);
    end

    // CIC step response, R = 4: 1, 3, 6, 10, 13, 15, 16, 16 times the step
    steps = '{1, 3, 6, 10, 13, 15, 16, 16, 16, 16, 16, 16};
    lane = new(4, 32768, 4, 32'h0);
    value.i = 1600;
    value.q = -800;
    foreach (steps[k]) begin
      seen = lane.step(value);
      expect_wide($sformatf("CIC R=4 step v(%0d)", k), lane.v[0], 1600 * steps[k]);
      expect_equal($sformatf("CIC R=4 step g(%0d)", k), lane.g[0], 100 * steps[k]);
      expect_equal($sformatf("CIC R=4 step g_q(%0d)", k), lane.g[1], -50 * steps[k]);
    end

    // R = 5: 1, 3, 6, 10, 15, 19, 22, 24, 25; SHIFT 5, GAIN 41943
    steps = '{1, 3, 6, 10, 15, 19, 22, 24, 25, 25, 25};
    expect_equal("R=5 shift", unity_shift(5), 5);
    expect_equal("R=5 gain", unity_gain(5), 41943);
    expect_equal("R=6 gain", unity_gain(6), 58254);
    expect_equal("R=32 shift", unity_shift(32), 10);
    expect_equal("R=32 gain", unity_gain(32), 32768);
    begin
      // Settings go to new() through variables; function calls as its
      // arguments came through as zero in the simulator
      int gain_setting;
      int shift_setting;
      gain_setting = unity_gain(5);
      shift_setting = unity_shift(5);
      lane = new(5, gain_setting, shift_setting, 32'h0);
    end
    value.i = 1000;
    value.q = 0;
    foreach (steps[k]) begin
      seen = lane.step(value);
      expect_wide($sformatf("CIC R=5 step v(%0d)", k), lane.v[0], 1000 * steps[k]);
    end
    expect_equal("R=5 settled gain", lane.g[0], 1000);

    // CORDIC: angle table, gain and bit-exact against the plain version
    for (int i = 0; i < CORDIC_STAGES; i++) begin
      expect_wide($sformatf("CORDIC angle %0d", i), CORDIC_ANGLE[i],
                   longint'($floor($atan(1.0 / (2.0 ** i)) * 262144.0 / (2.0 * 3.14159265358979323846) + 0.5)));
    end
    expect_wide("CORDIC angle 1 by hand", CORDIC_ANGLE[1], 19344);
    gain_cordic = 1.0;
    for (int i = 0; i < CORDIC_STAGES; i++) gain_cordic = gain_cordic * $sqrt(1.0 + 1.0 / (4.0 ** i));
    value.i = 10000;
    value.q = 0;
    symbol = cordic_rotate(value, 16'h2000);
    expect_near("CORDIC 45 degrees I", real'(symbol.i), 10000.0 * gain_cordic * 0.70710678, 3.0);
    expect_near("CORDIC 45 degrees Q", real'(symbol.q), 10000.0 * gain_cordic * 0.70710678, 3.0);
    symbol = cordic_rotate(value, 16'h6000);
    expect_near("CORDIC 135 degrees I", real'(symbol.i), -10000.0 * gain_cordic * 0.70710678, 3.0);
    expect_near("CORDIC 135 degrees Q", real'(symbol.q), 10000.0 * gain_cordic * 0.70710678, 3.0);
    for (int n = 0; n < 4000; n++) begin
      int theta;
      theta = (n * 40503) & 32'hffff;
      value.i = ((n * 7919) % 65535) - 32767;
      value.q = ((n * 104729) % 65535) - 32767;
      symbol = cordic_rotate(value, 16'(theta));
      seen = plain_cordic(value.i, value.q, theta);
      expect_equal($sformatf("CORDIC case %0d I", n), symbol.i, seen.i);
      expect_equal($sformatf("CORDIC case %0d Q", n), symbol.q, seen.q);
      expect_near($sformatf("CORDIC case %0d angle I", n), real'(symbol.i),
                  gain_cordic * (value.i * $cos(theta * 2.0 * 3.14159265358979 / 65536.0)
                                 - value.q * $sin(theta * 2.0 * 3.14159265358979 / 65536.0)), 12.0);
    end

    // Phase accumulator: a quarter turn per cycle after the CIC settles
    lane = new(4, 32768, 4, 32'h4000_0000);
    value.i = 1600;
    value.q = 0;
    for (int k = 0; k < 12; k++) begin
      seen = lane.step(value);
      if (k >= 8) begin
        symbol.i = lane.g[0];
        symbol.q = lane.g[1];
        expect_near($sformatf("phase step %0d I", k), real'(seen.i),
                    gain_cordic * real'(rotate_quarter(symbol, k).i), 3.0);
        expect_near($sformatf("phase step %0d Q", k), real'(seen.q),
                    gain_cordic * real'(rotate_quarter(symbol, k).q), 3.0);
      end
    end

    // Lane adder rounding and clipping
    expect_equal("adder 100001 >> 2", adder_output(100001, 2), 25000);
    expect_equal("adder -5 >> 1", adder_output(-5, 1), -2);
    expect_equal("adder -6 >> 2", adder_output(-6, 2), -1);
    expect_equal("adder clip high", adder_output(40000, 0), 32767);
    expect_equal("adder clip low", adder_output(-300000, 3), -32768);

    // Stream: the first samples are the shaped header of the first frame
    table_ = new();
    payload.delete();
    for (int w = 0; w < 6; w++) payload.push_back(32'h0);
    desc = make_descriptor(0, 0, 1, 8'h00);
    stream = new(18'h00001);
    stream.add_frame(desc, payload, table_);
    begin
      real acc;
      for (int n = 0; n < 4; n++) begin
        acc = 0.0;
        for (int j = 0; j <= n; j++) acc += real'(TAP[2 * j]) * real'(header_symbol(8'h00, n - j).i);
        expect_equal($sformatf("stream sample %0d", 2 * n), sext16(stream.sample(2 * n)[31:16]),
                     int'($floor((acc + 2048.0) / 4096.0)));
      end
    end
    expect_equal("stream tail is dummy", int'(stream.sample(2 * 180 + 2 * 3330 + 5) !== 32'hx), 1);

    if (failures == 0) $display("MODEL SELFTEST PASS");
    else $display("MODEL SELFTEST FAIL (%0d mismatches)", failures);
    $finish;
  end

endmodule
