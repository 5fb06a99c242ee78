// Host-lane stimulus: 32 PCS lane streams interleaved into eight 200-bit host words.
package ifm_stimulus_pkg;
  import ifm_model_pkg::*;

  class ifm_stimulus;
    ifm_model  model;
    ifm_random random;

    // HOST LANE STREAMS
    // Slot s of word w carries host symbol u = 20w + s + boundary, which is
    // symbol u / 4 - delay[g] of the PCS lane at interleave position g = u mod 4.
    longint word     [LANES];
    int     boundary [LANES];
    int     lane     [LANES][SLICES];
    int     delay    [LANES][SLICES];

    // VALID PATTERN
    int  quiet        [LANES];   // valid low, the stream moves on (retrain)
    bit  dead         [LANES];   // valid low, the stream moves on, until revived
    int  hold         [LANES];   // valid low, the stream held (valid gap)
    int  gap_permille [LANES];   // random valid gaps
    bit  junk;                   // random data in words with valid low

    // VALID GAPS BY WINDOW
    // Valid low in window_gaps of every 16 cycles on every host lane, at
    // places drawn afresh for each lane and window. The stream holds.
    int window_gaps;
    int window_phase;
    bit window_gap [LANES][16];

    // VALID GAPS AT AM WORDS
    // One-cycle gaps, the stream held, next to each word that holds an AM
    // symbol of an AM that starts in [am_gap_from, am_gap_to)
    longint am_gap_from   [LANES];
    longint am_gap_to     [LANES];
    bit     am_gap_before [LANES];
    bit     am_gap_after  [LANES];
    bit     am_gap_due    [LANES];   // gap after the AM word just sent
    bit     sent_last     [LANES];   // valid in the last cycle
    longint am_gap_last   [LANES];   // AM start of the last AM word sent in range
    int     am_gapped     [LANES];   // AMs whose words took gaps

    // AM ERRORS
    // Symbol 0 of an AM, keyed by PCS lane and stream index: another lane
    // number, or a pattern that matches no lane
    int am_error [longint];

    // LOSS OF SIGNAL AFTER AN AM WORD
    // Once host lane h has sent the word in which an AM of PCS lane
    // cut_lane[h] starts, and cut_words[h] valid words after it, valid goes
    // low for cut_cycles[h] cycles while the stream moves on, or is held
    int     cut_lane   [LANES];   // -1 for none
    bit     cut_held   [LANES];   // a valid gap: the stream waits
    int     cut_words  [LANES];
    int     cut_cycles [LANES];
    int     cut_left   [LANES];
    longint cut_cycle  [LANES];   // cycle of that AM word, -1 before it

    // COUNTS
    longint gaps [LANES];
    longint sent [LANES];

    function new(ifm_model m, int unsigned seed);
      model  = m;
      random = new(seed ^ 32'h51a7_e5ed);
      junk   = 1;
      window_gaps  = 0;
      window_phase = 0;
      for (int h = 0; h < LANES; h++) begin
        word[h]         = 0;
        boundary[h]     = 0;
        quiet[h]        = 0;
        dead[h]         = 0;
        hold[h]         = 0;
        gap_permille[h] = 0;
        am_gap_from[h]  = 0;
        am_gap_to[h]    = 0;
        am_gap_before[h] = 0;
        am_gap_after[h] = 0;
        am_gap_due[h]   = 0;
        sent_last[h]    = 0;
        am_gap_last[h]  = -1;
        am_gapped[h]    = 0;
        cut_lane[h]     = -1;
        cut_held[h]     = 0;
        cut_words[h]    = 0;
        cut_cycles[h]   = 0;
        cut_left[h]     = 0;
        cut_cycle[h]    = -1;
        gaps[h]         = 0;
        sent[h]         = 0;
        for (int g = 0; g < SLICES; g++) begin
          lane[h][g]  = 4 * h + g;
          delay[h][g] = 0;
        end
        for (int c = 0; c < 16; c++) window_gap[h][c] = 0;
      end
    endfunction

    // Host words for the rising edge numbered cycle
    function void next(longint cycle, output logic [1599:0] data, output logic [7:0] valid);
      bit     v;
      bit     cut_am;
      longint u;
      int     g;
      longint j;
      longint am;
      data  = '0;
      valid = '0;
      if (window_gaps > 0 && window_phase == 0) draw_window();
      for (int h = 0; h < LANES; h++) begin
        am = am_gap_start(h);
        if (dead[h]) begin
          v = 0;
          word[h]++;
        end else if (quiet[h] > 0) begin
          v = 0;
          quiet[h]--;
          word[h]++;
        end else if (hold[h] > 0) begin
          v = 0;
          hold[h]--;
        end else if (window_gaps > 0 && window_gap[h][window_phase]) begin
          v = 0;
        end else if (am_gap_due[h]) begin
          v = 0;
        end else if (am_gap_before[h] && sent_last[h] && am >= 0) begin
          v = 0;
        end else if (gap_permille[h] > 0 && random.below(1000) < gap_permille[h]) begin
          v = 0;
        end else begin
          v = 1;
        end

        if (v) begin
          cut_am = 0;
          for (int s = 0; s < SLOTS; s++) begin
            u = 20 * word[h] + s + boundary[h];
            g = int'(u % 4);
            j = u / 4 - delay[h][g];
            data[200 * h + 10 * s +: 10] = model.source_symbol(lane[h][g], j);
            if (am_error.size() != 0 && am_error.exists(error_key(lane[h][g], j)))
              data[200 * h + 10 * s +: 10] = broken_am(lane[h][g], am_error[error_key(lane[h][g], j)]);
            model.note_capture(lane[h][g], j, cycle, gaps[h], h);
            if (lane[h][g] == cut_lane[h] && model.am_symbol(j) == 0) cut_am = 1;
          end
          if (cut_lane[h] >= 0) begin
            if (cut_cycle[h] < 0) begin
              if (cut_am) begin
                cut_cycle[h] = cycle;
                cut_left[h]  = cut_words[h];
              end
            end else begin
              cut_left[h]--;
            end
            if (cut_cycle[h] >= 0 && cut_left[h] == 0) begin
              if (cut_held[h]) hold[h] = cut_cycles[h];
              else quiet[h] = cut_cycles[h];
              cut_lane[h] = -1;
            end
          end
          am_gap_due[h] = am_gap_after[h] && am >= 0;
          if (am >= 0 && am != am_gap_last[h]) begin
            am_gap_last[h] = am;
            am_gapped[h]++;
          end
          word[h]++;
          sent[h]++;
        end else begin
          am_gap_due[h] = 0;
          gaps[h]++;
          if (junk) begin
            for (int k = 0; k < 6; k++) data[200 * h + 32 * k +: 32] = random.next();
            data[200 * h + 192 +: 8] = 8'(random.next());
          end
        end
        valid[h] = v;
        sent_last[h] = v;
      end
      if (window_gaps > 0) window_phase = (window_phase + 1) % 16;
    endfunction

    // Newest stream index that host lane h has sent of any of its PCS lanes
    function longint newest(int h);
      longint best;
      best = -1;
      for (int g = 0; g < SLICES; g++)
        if (model.newest_index[lane[h][g]] > best) best = model.newest_index[lane[h][g]];
      return best;
    endfunction

    // AM ERRORS

    function longint error_key(int n, longint j);
      return (longint'(n) << 48) | j;
    endfunction

    // Kind 1 carries the number of another PCS lane, kind 2 breaks {~n, n}
    function logic [9:0] broken_am(int n, int kind);
      if (kind == 1) return am_number_symbol(n ^ 1);
      return am_number_symbol(n) ^ 10'h200;
    endfunction

    function void add_am_error(int n, longint j, int kind);
      am_error[error_key(n, j)] = kind;
    endfunction

    // VALID GAPS BY WINDOW

    function void gaps_by_window(int count);
      window_gaps  = count;
      window_phase = 0;
    endfunction

    function void draw_window();
      int k;
      bit t;
      for (int h = 0; h < LANES; h++) begin
        for (int c = 0; c < 16; c++) window_gap[h][c] = (c < window_gaps);
        for (int c = 15; c > 0; c--) begin
          k = random.below(c + 1);
          t = window_gap[h][c];
          window_gap[h][c] = window_gap[h][k];
          window_gap[h][k] = t;
        end
      end
    endfunction

    // VALID GAPS AT AM WORDS

    // Gaps at the words of the next count AMs of host lane h, from the first
    // AM that none of its PCS lanes has begun
    function void gaps_at_ams(int h, int count, bit gap_before, bit gap_after);
      am_gap_from[h] = model.next_am(newest(h));
      am_gap_to[h]   = am_gap_from[h];
      for (int k = 0; k < count; k++) am_gap_to[h] = model.next_am(am_gap_to[h]);
      am_gap_before[h] = gap_before;
      am_gap_after[h]  = gap_after;
      am_gapped[h]     = 0;
    endfunction

    // AM start of the AM in range that the coming word of host lane h holds
    // a symbol of, or -1
    function longint am_gap_start(int h);
      longint u;
      int     g;
      longint j;
      longint start;
      if (am_gap_to[h] <= am_gap_from[h]) return -1;
      // The PCS lanes of one host lane lie fewer than 24 symbols apart
      if (newest(h) > am_gap_to[h] + 24) return -1;
      for (int s = 0; s < SLOTS; s++) begin
        u = 20 * word[h] + s + boundary[h];
        g = int'(u % 4);
        j = u / 4 - delay[h][g];
        if (model.am_symbol(j) >= 0) begin
          start = model.last_am(j);
          if (start >= am_gap_from[h] && start < am_gap_to[h]) return start;
        end
      end
      return -1;
    endfunction

    // RETRAINS

    // Quiet period with the stream moving on, then a new boundary and word shift
    function void retrain(int h, int cycles, int new_boundary, int word_shift);
      quiet[h]    = cycles;
      boundary[h] = new_boundary;
      word[h]     = word[h] + word_shift;
    endfunction

    // Loss of signal, or with held a valid gap, for cycles, words valid words
    // after the next word in which an AM of PCS lane n starts
    function void cut_after_am(int h, int n, int words, int cycles, bit held = 0);
      cut_lane[h]   = n;
      cut_held[h]   = held;
      cut_words[h]  = words;
      cut_cycles[h] = cycles;
      cut_left[h]   = 0;
      cut_cycle[h]  = -1;
    endfunction

    // Skew step in mid-traffic, valid staying high
    function void step(int h, int word_shift);
      word[h] = word[h] + word_shift;
    endfunction

  endclass

endpackage
