// Bench records and the offline composite checker
package bench_pkg;

  import wittenoom_model_pkg::*;

  // Register map

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_SCRATCH = 12'h001;
  localparam logic [11:0] REG_ACTIVE = 12'h100;
  localparam logic [11:0] REG_SLICES = 12'h101;
  localparam logic [11:0] REG_DROP_COUNT = 12'h102;
  localparam logic [11:0] REG_OVERFLOW = 12'h103;
  localparam logic [11:0] REG_BAD_TAG = 12'h104;
  localparam logic [11:0] REG_TABLE = 12'h400;
  localparam logic [11:0] REG_OUTPUT = 12'h800;
  localparam logic [11:0] REG_COUNT = 12'h801;
  localparam logic [11:0] REG_UNDERFLOW = 12'h802;

  function automatic logic [11:0] reg_carrier(int c, int offset);
    return 12'(32'h200 + 8 * c + offset);
  endfunction

  function automatic logic [11:0] reg_lane(int c, int offset);
    return 12'(32'h900 + 8 * c + offset);
  endfunction

  localparam int CARRIER_ENABLE = 0;
  localparam int CARRIER_SCRAMBLE = 1;
  localparam int CARRIER_RATE = 2;
  localparam int CARRIER_FRAMES = 3;
  localparam int CARRIER_DUMMIES = 4;
  localparam int LANE_CTRL = 0;
  localparam int LANE_RATIO = 1;
  localparam int LANE_GAIN = 2;
  localparam int LANE_SHIFT = 3;
  localparam int LANE_FREQ = 4;
  localparam int LANE_START = 5;

  // Checking modes of a lane play
  localparam int PLAY_STRICT = 0;
  localparam int PLAY_REALIGN = 1;
  localparam int PLAY_UNDERFLOW = 2;

  // Repeatable stimulus
  class prng;
    logic [31:0] state;

    function new(logic [31:0] seed);
      state = seed == 0 ? 32'h1234_5679 : seed;
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % 32'(limit));
    endfunction
  endclass

  // Constellations on rings, 12-bit entries well inside full scale
  function automatic logic [31:0] table_word(real radius, real angle);
    int i;
    int q;
    i = int'($floor(radius * $cos(angle) + 0.5));
    q = int'($floor(radius * $sin(angle) + 0.5));
    return {4'h0, 12'(i), 4'h0, 12'(q)};
  endfunction

  function automatic void fill_rings(symbol_table table_, int base, int counts [], real radii []);
    int address;
    real pi;
    pi = 3.14159265358979;
    address = base;
    foreach (counts[r]) begin
      for (int n = 0; n < counts[r]; n++) begin
        table_.entry[address] = table_word(radii[r], 2.0 * pi * (real'(n) + 0.5) / real'(counts[r]) + 0.1 * r);
        address++;
      end
    end
  endfunction

  function automatic void fill_apsk(symbol_table table_, real scale);
    int counts [];
    real radii [];
    counts = '{4};
    radii = '{1448.0 * scale};
    fill_rings(table_, TABLE_BASE[0], counts, radii);
    counts = '{8};
    radii = '{1448.0 * scale};
    fill_rings(table_, TABLE_BASE[1], counts, radii);
    counts = '{4, 12};
    radii = '{560.0 * scale, 1500.0 * scale};
    fill_rings(table_, TABLE_BASE[2], counts, radii);
    counts = '{4, 12, 16};
    radii = '{420.0 * scale, 1000.0 * scale, 1700.0 * scale};
    fill_rings(table_, TABLE_BASE[3], counts, radii);
    counts = '{4, 12, 20, 28};
    radii = '{300.0 * scale, 700.0 * scale, 1150.0 * scale, 1650.0 * scale};
    fill_rings(table_, TABLE_BASE[4], counts, radii);
    counts = '{8, 16, 24, 32, 48};
    radii = '{280.0 * scale, 600.0 * scale, 950.0 * scale, 1320.0 * scale, 1750.0 * scale};
    fill_rings(table_, TABLE_BASE[5], counts, radii);
    counts = '{8, 16, 24, 32, 40, 56, 80};
    radii = '{200.0 * scale, 420.0 * scale, 660.0 * scale, 920.0 * scale, 1200.0 * scale,
              1490.0 * scale, 1800.0 * scale};
    fill_rings(table_, TABLE_BASE[6], counts, radii);
  endfunction

  // One lane playing one carrier stream from a START

  class lane_play;
    int lane;
    carrier_stream stream;
    longint start;
    int ratio;
    int gain;
    int shift;
    logic [31:0] freq;
    int mode;
    int first_sample;
    int search_low;
    int search_high;
    longint stop_low;
    longint stop_high;
    int underflows;
    bit expect_underflow;
    int tail_i [$];
    int tail_q [$];

    function new(int lane_index, carrier_stream source, longint start_count, int ratio_setting,
                 int gain_setting, int shift_setting, logic [31:0] freq_setting, int check_mode);
      lane = lane_index;
      stream = source;
      start = start_count;
      ratio = ratio_setting;
      gain = gain_setting;
      shift = shift_setting;
      freq = freq_setting;
      mode = check_mode;
      first_sample = 0;
      search_low = 0;
      search_high = 0;
      stop_low = -1;
      stop_high = -1;
      underflows = 0;
      expect_underflow = 0;
    endfunction

    function longint first_count();
      return start + LATENCY;
    endfunction

    function longint end_count(longint captured);
      if (stop_low >= 0 && stop_low < captured) return stop_low;
      return captured;
    endfunction

    function lane_model fresh_lane();
      lane_model model;
      model = new(ratio, gain, shift, freq);
      return model;
    endfunction
  endclass

  // A lane hypothesis while underflows are being located
  class lane_guess;
    lane_model model;
    int next_sample;
    int underflows;

    function lane_guess copy();
      lane_guess other;
      other = new();
      other.model = model.copy();
      other.next_sample = next_sample;
      other.underflows = underflows;
      return other;
    endfunction
  endclass

  // Everything seen between two datapath resets

  class epoch_record;
    int index;
    real time_zero;
    real dac_period_ns;
    int seen_i [$];
    int seen_q [$];
    lane_play plays [$];
    longint skip_low [$];
    longint skip_high [$];
    longint shift_from [$];
    int shift_value [$];
    longint sum_i [];
    longint sum_q [];
    bit known [];
    int mismatches;
    int reported;
    int cycles_compared;
    int cycles_active;
    int peak;

    function new(int epoch_index, real zero, real period_ns);
      index = epoch_index;
      time_zero = zero;
      dac_period_ns = period_ns;
      shift_from.push_back(0);
      shift_value.push_back(0);
      // The counters start here: the simulator dropped a reset written just
      // ahead of the compare loop.
      mismatches = 0;
      reported = 0;
      cycles_compared = 0;
      cycles_active = 0;
      peak = 0;
    endfunction

    function void capture(logic [15:0] dac_i, logic [15:0] dac_q);
      seen_i.push_back(sext16(dac_i));
      seen_q.push_back(sext16(dac_q));
    endfunction

    function void skip(longint low, longint high);
      skip_low.push_back(low);
      skip_high.push_back(high);
    endfunction

    // OUT_SHIFT from a count on; the cycles around the change are skipped
    function void set_shift(longint from, int value);
      shift_from.push_back(from);
      shift_value.push_back(value);
    endfunction

    function int shift_at(longint count);
      int value;
      value = shift_value[0];
      foreach (shift_from[n]) if (count >= shift_from[n]) value = shift_value[n];
      return value;
    endfunction

    function real ns_at(longint count);
      return time_zero + real'(count) * dac_period_ns;
    endfunction

    function bit fits(longint count, cplx_t lane_out);
      int shift_now;
      shift_now = shift_at(count);
      return adder_output(sum_i[count] + longint'(lane_out.i), shift_now) == seen_i[count]
          && adder_output(sum_q[count] + longint'(lane_out.q), shift_now) == seen_q[count];
    endfunction

    // Adds a play's output for a known first sample
    function void add_play(lane_play play, int first_sample);
      lane_model model;
      longint captured;
      longint last;
      int next_sample;
      cplx_t x;
      cplx_t out;
      captured = longint'(seen_i.size());
      last = play.end_count(captured);
      model = play.fresh_lane();
      next_sample = first_sample;
      for (longint count = play.first_count(); count < last; count++) begin
        x = '0;
        if (model.needs_sample()) begin
          x = unpack_sample(play.stream.sample(next_sample));
          next_sample++;
        end
        out = model.step(x);
        if (count >= 0) begin
          sum_i[count] += longint'(out.i);
          sum_q[count] += longint'(out.q);
        end
      end

      // Where the lane was told to stop, what it would have gone on to play
      play.tail_i.delete();
      play.tail_q.delete();
      if (play.stop_low >= 0) begin
        for (longint count = last; count < play.stop_high && count < captured; count++) begin
          x = '0;
          if (model.needs_sample()) begin
            x = unpack_sample(play.stream.sample(next_sample));
            next_sample++;
          end
          out = model.step(x);
          play.tail_i.push_back(out.i);
          play.tail_q.push_back(out.q);
        end
      end
    endfunction

    // Last count at which a stopping lane still played its model, first at which it gave zero
    function void describe_stop(lane_play play);
      longint playing_until;
      longint zero_from;
      int shift_now;
      playing_until = play.stop_low;
      zero_from = -1;
      foreach (play.tail_i[n]) begin
        longint count;
        bit still_playing;
        bit silent;
        count = play.stop_low + longint'(n);
        shift_now = shift_at(count);
        still_playing = adder_output(sum_i[count] + longint'(play.tail_i[n]), shift_now) == seen_i[count]
                     && adder_output(sum_q[count] + longint'(play.tail_q[n]), shift_now) == seen_q[count];
        silent = adder_output(sum_i[count], shift_now) == seen_i[count]
              && adder_output(sum_q[count], shift_now) == seen_q[count];
        if (still_playing && zero_from < 0) playing_until = count + 1;
        if (silent && !still_playing && zero_from < 0) zero_from = count;
      end
      $display("CHECK epoch %0d lane %0d stop, counts %0d to %0d: model output until %0d, zero from %0d",
               index, play.lane, play.stop_low, play.stop_high, playing_until, zero_from);
    endfunction

    // Number of mismatching cycles over the first cycles of a play
    function int try_play(lane_play play, int first_sample, int cycles);
      lane_model model;
      longint captured;
      longint last;
      int next_sample;
      int errors;
      cplx_t x;
      cplx_t out;
      captured = longint'(seen_i.size());
      last = play.end_count(captured);
      if (last > play.first_count() + longint'(cycles)) last = play.first_count() + longint'(cycles);
      model = play.fresh_lane();
      next_sample = first_sample;
      errors = 0;
      for (longint count = play.first_count(); count < last; count++) begin
        x = '0;
        if (model.needs_sample()) begin
          x = unpack_sample(play.stream.sample(next_sample));
          next_sample++;
        end
        out = model.step(x);
        if (count >= 0 && known[count] && !fits(count, out)) return errors + 1;
      end
      return errors;
    endfunction

    // Follows every reading of the ring that fits what was seen: each sample
    // the lane needs is either the next one of the stream or, on underflow,
    // zero without moving the pointer.
    function bit follow_underflows(lane_play play, output string note);
      lane_guess guesses [$];
      lane_guess next_guesses [$];
      lane_guess start;
      longint captured;
      longint last;
      cplx_t zero;
      captured = longint'(seen_i.size());
      last = play.end_count(captured);
      zero = '0;
      start = new();
      start.model = play.fresh_lane();
      start.next_sample = play.first_sample;
      start.underflows = 0;
      guesses.push_back(start);
      for (longint count = play.first_count(); count < last; count++) begin
        cplx_t outs [$];
        lane_guess candidates [$];
        next_guesses.delete();
        foreach (guesses[g]) begin
          if (guesses[g].model.needs_sample()) begin
            lane_guess taken;
            lane_guess starved;
            taken = guesses[g].copy();
            outs.push_back(taken.model.step(unpack_sample(play.stream.sample(taken.next_sample))));
            taken.next_sample++;
            candidates.push_back(taken);
            starved = guesses[g].copy();
            outs.push_back(starved.model.step(zero));
            starved.underflows++;
            candidates.push_back(starved);
          end else begin
            outs.push_back(guesses[g].model.step(zero));
            candidates.push_back(guesses[g]);
          end
        end
        foreach (candidates[n]) begin
          bit duplicate;
          duplicate = 0;
          if (count >= 0 && known[count] && !fits(count, outs[n])) duplicate = 1;
          foreach (next_guesses[m]) begin
            if (next_guesses[m].next_sample == candidates[n].next_sample
                && next_guesses[m].model.same_state(candidates[n].model)) duplicate = 1;
          end
          if (!duplicate && next_guesses.size() < 24) begin
            next_guesses.push_back(candidates[n]);
            if (count >= 0 && next_guesses.size() == 1) begin
              sum_i[count] += longint'(outs[n].i);
              sum_q[count] += longint'(outs[n].q);
            end
          end
        end
        if (next_guesses.size() == 0) begin
          lane_guess kept;
          note = $sformatf("no ring reading fits lane %0d from count %0d (%.1f ns), last sample index %0d",
                           play.lane, count, ns_at(count), guesses[0].next_sample);
          // Carry on with the first reading, for the report
          kept = candidates[0];
          if (count >= 0) begin
            sum_i[count] += longint'(outs[0].i);
            sum_q[count] += longint'(outs[0].q);
          end
          for (longint rest = count + 1; rest < last; rest++) begin
            cplx_t out;
            cplx_t x;
            x = '0;
            if (kept.model.needs_sample()) begin
              x = unpack_sample(play.stream.sample(kept.next_sample));
              kept.next_sample++;
            end
            out = kept.model.step(x);
            if (rest >= 0) begin
              sum_i[rest] += longint'(out.i);
              sum_q[rest] += longint'(out.q);
            end
          end
          play.underflows = kept.underflows;
          return 0;
        end
        guesses = next_guesses;
      end
      play.underflows = guesses[0].underflows;
      note = $sformatf("lane %0d: %0d readings fit, %0d underflows, %0d samples played",
                       play.lane, guesses.size(), guesses[0].underflows, guesses[0].next_sample - play.first_sample);
      return 1;
    endfunction

    function int check(output string summary);
      longint captured;
      int want_i;
      int want_q;
      string note;
      captured = longint'(seen_i.size());
      sum_i = new[int'(captured)];
      sum_q = new[int'(captured)];
      known = new[int'(captured)];
      for (longint count = 0; count < captured; count++) begin
        sum_i[count] = 0;
        sum_q[count] = 0;
        known[count] = 1;
      end
      foreach (skip_low[w]) begin
        for (longint count = skip_low[w]; count < skip_high[w] && count < captured; count++) begin
          if (count >= 0) known[count] = 0;
        end
      end

      foreach (plays[p]) if (plays[p].mode == PLAY_STRICT) add_play(plays[p], plays[p].first_sample);

      foreach (plays[p]) begin
        if (plays[p].mode == PLAY_REALIGN) begin
          int found [$];
          for (int first = plays[p].search_low; first <= plays[p].search_high; first++) begin
            if (first >= 0 && try_play(plays[p], first, 600) == 0) found.push_back(first);
          end
          if (found.size() == 0) begin
            $display("CHECK epoch %0d lane %0d: no first sample in %0d..%0d fits after the restart",
                     index, plays[p].lane, plays[p].search_low, plays[p].search_high);
            plays[p].first_sample = plays[p].search_low;
          end else begin
            plays[p].first_sample = found[0];
            $display("CHECK epoch %0d lane %0d: restart plays from sample %0d (%0d fits)",
                     index, plays[p].lane, found[0], found.size());
          end
          add_play(plays[p], plays[p].first_sample);
        end
      end

      foreach (plays[p]) begin
        if (plays[p].mode == PLAY_UNDERFLOW) begin
          void'(follow_underflows(plays[p], note));
          $display("CHECK epoch %0d %s", index, note);
        end
      end

      for (int count = 0; count < int'(captured); count++) begin
        if (known[count]) begin
          cycles_compared++;
          if (seen_i[count] != 0 || seen_q[count] != 0) cycles_active++;
          if (seen_i[count] > peak) peak = seen_i[count];
          if (-seen_i[count] > peak) peak = -seen_i[count];
          want_i = adder_output(sum_i[count], shift_at(longint'(count)));
          want_q = adder_output(sum_q[count], shift_at(longint'(count)));
          if (want_i != seen_i[count] || want_q != seen_q[count]) begin
            mismatches++;
            if (reported < 8) begin
              reported++;
              $display("MISMATCH epoch %0d count %0d (%.1f ns): expected (%0d, %0d), seen (%0d, %0d)",
                       index, count, ns_at(longint'(count)), want_i, want_q, seen_i[count], seen_q[count]);
            end
          end
        end
      end
      foreach (plays[p]) begin
        if (plays[p].mode == PLAY_STRICT && plays[p].stop_low >= 0) describe_stop(plays[p]);
      end
      summary = $sformatf("epoch %0d: %0d cycles captured, %0d compared (%0d not zero, peak %0d), %0d plays, %0d mismatches",
                          index, captured, cycles_compared, cycles_active, peak, plays.size(), mismatches);
      return mismatches;
    endfunction
  endclass

endpackage
