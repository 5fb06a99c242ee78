// Cycle checker of the optical outputs against the reference model.
package ifm_checker_pkg;
  import ifm_model_pkg::*;

  localparam int LATENCY_LIMIT = 14;
  localparam int SKIP_RANGE    = 260;    // words searched ahead for a recovery skip
  localparam int RESYNC_RANGE  = 3000;   // symbols searched back for a new read point
  localparam int SHOWN         = 40;     // error lines printed

  class ifm_checker;
    ifm_model model;

    // READ SIDE
    // A read word is named by the stream index at its position 0; all
    // optical lanes show the same read word in one cycle.
    bit     known;
    longint last_read;
    longint current;
    longint previous;

    // PERMISSIONS
    bit free;            // a global disruption: the read point may move anywhere
    bit quiet;           // core in reset: no valid word at all
    bit skip_allowed;    // latency recovery may skip to an AM word
    bit latency_check;
    int latency_extra;   // words of delay that a retained slice holds over the latest slice shown
    int switch_extra;    // latency_extra from the next switch to a new map on, or -1
    bit may_drop   [LANES];
    bit fault_lane [PCS_LANES];
    bit host_out   [LANES];      // every slice of the host lane is out of alignment

    // LANE MAP
    lane_map_t map_active;
    lane_map_t map_pending;
    lane_map_t map_current;
    lane_map_t map_previous;
    bit        commit_pending;
    bit        commit_due;
    bit        switched;
    longint    switch_index;
    longint    switch_cycle;    // cycle of the first read shown on the new map
    longint    old_confirmed;
    int        switches;

    // SERVICE
    bit     in_service [LANES];
    longint entry_read [LANES];    // read word in which the lane last entered service

    // HOST LANE GAPS UP TO THE LAST EDGE
    longint host_gaps [LANES];

    // MEASUREMENT
    bit     measuring;
    longint measure_cycles;
    longint measure_words;
    int     latest_host;
    int     latency_figure;
    int     latency_worst;
    int     latency_now;

    // COUNTS
    longint cycles_checked;
    longint reads;
    longint blanks;
    longint first_blanks;    // blank cycles before the first valid word
    longint skips;
    longint skipped;     // words that the skips passed over
    longint skip_cycle;  // cycle of the last skip
    longint stalls;      // stretches of blank cycles once words flow
    longint stall_now;   // blank cycles of the stall in progress
    longint longest;     // longest stall since the bench last cleared it
    int     long_stall;  // blank cycles from which a stall counts as long, 0 for none
    longint long_stalls;
    bit     was_blank;
    longint resyncs;
    longint entries;
    longint losses;
    longint fault_symbols;
    longint uncaptured;
    longint dark [LANES];      // cycles with opt_valid low, per optical lane
    logic [7:0] watched;       // optical lanes whose dark cycles count together
    longint watch_dark;        // cycles in which some watched lane is dark
    int     errors;
    int     shown;
    longint now_cycle;

    // SCRATCH, left by the last comparison
    int     faults;
    int     lane_bad   [LANES];
    int     slot_lane  [LANES][SLOTS];
    longint slot_index [LANES][SLOTS];
    int     slot_host  [SLOTS];

    function new(ifm_model m);
      model = m;
      faults = 0;
      known = 0;
      last_read = 0;
      current = 0;
      previous = 0;
      free = 0;
      quiet = 0;
      skip_allowed = 1;
      latency_check = 0;
      latency_extra = 0;
      switch_extra = -1;
      map_active = '0;
      map_pending = '0;
      map_current = '0;
      map_previous = '0;
      commit_pending = 0;
      commit_due = 0;
      switched = 0;
      switch_index = 0;
      switch_cycle = -1;
      old_confirmed = 0;
      switches = 0;
      measuring = 0;
      measure_cycles = 0;
      measure_words = 0;
      latest_host = -1;
      latency_figure = 0;
      latency_worst = 0;
      latency_now = 0;
      cycles_checked = 0;
      reads = 0;
      blanks = 0;
      first_blanks = -1;
      skips = 0;
      skipped = 0;
      skip_cycle = -1;
      stalls = 0;
      stall_now = 0;
      longest = 0;
      long_stall = 0;
      long_stalls = 0;
      was_blank = 0;
      resyncs = 0;
      entries = 0;
      losses = 0;
      fault_symbols = 0;
      uncaptured = 0;
      watched = '0;
      watch_dark = 0;
      errors = 0;
      shown = 0;
      now_cycle = 0;
      for (int o = 0; o < LANES; o++) begin
        may_drop[o] = 0;
        host_out[o] = 0;
        in_service[o] = 0;
        entry_read[o] = -1;
        host_gaps[o] = 0;
        dark[o] = 0;
        for (int s = 0; s < SLOTS; s++) begin
          slot_lane[o][s] = 0;
          slot_index[o][s] = 0;
        end
      end
      for (int n = 0; n < PCS_LANES; n++) fault_lane[n] = 0;
    endfunction

    function void fail(string text);
      errors++;
      if (shown < SHOWN) begin
        shown++;
        $display("ERROR cycle %0d: %s", now_cycle, text);
      end
    endfunction

    // COMMIT BOOKKEEPING

    function void commit_issued(lane_map_t shadow);
      old_confirmed  = last_read;
      map_pending    = shadow;
      commit_pending = 1;
      commit_due     = 0;
      switched       = 0;
    endfunction

    // STATUS has shown the commit applied: no later word may follow the old map
    function void commit_applied();
      if (commit_pending) commit_due = 1;
    endfunction

    // Active map as the core holds it, once STATUS has shown a commit applied
    function lane_map_t map_in_force();
      return (commit_pending && commit_due) ? map_pending : map_active;
    endfunction

    function void commit_withdrawn();
      if (switched) fail("STATUS shows the commit withdrawn, but the output switched to the new map");
      commit_pending = 0;
      commit_due     = 0;
      switch_extra   = -1;
    endfunction

    function void apply_commit(longint at);
      map_active     = map_pending;
      commit_pending = 0;
      commit_due     = 0;
      switched       = 1;
      switch_index   = at;
      switch_cycle   = now_cycle;
      switches++;
      if (switch_extra >= 0) latency_extra = switch_extra;
      switch_extra = -1;
    endfunction

    // A map change that retains the latest aligned slice keeps its delay on
    // the read side, so the slices shown run that many words behind the limit
    function int latency_limit();
      return LATENCY_LIMIT + latency_extra;
    endfunction

    // A core reset clears the active map; a commit still requested when it
    // ends applies at once, one resolved before it leaves the map empty
    function void core_reset(bit still_requested);
      known = 0;
      latency_extra = 0;
      switch_extra = -1;
      for (int o = 0; o < LANES; o++) in_service[o] = 0;
      if (commit_pending && still_requested) begin
        apply_commit(0);
      end else begin
        commit_pending = 0;
        commit_due     = 0;
        map_active     = '0;
      end
    endfunction

    // A ring reset clears the commit request without changing the active map
    function void ring_reset();
      commit_pending = 0;
      commit_due     = 0;
    endfunction

    // COMPARISON

    // Hard mismatches of every valid lane against one read-word pair; anchor
    // counts the matching symbols outside fault lanes
    function int compare(logic [1599:0] data, logic [7:0] valid, logic [7:0] am, logic [39:0] am_slot,
                         longint cur, longint prev, lane_map_t map_c, lane_map_t map_p,
                         output int anchor);
      int  bad;
      int  n;
      bit  am_fault;
      bad    = 0;
      anchor = 0;
      faults = 0;
      for (int o = 0; o < LANES; o++) begin
        lane_bad[o] = 0;
        if (!valid[o]) continue;
        model.predict(o, cur, prev, map_c, map_p);
        if (!model.word_used) lane_bad[o]++;
        for (int s = 0; s < SLOTS; s++) begin
          n = model.word_lane[s];
          slot_lane[o][s]  = n;
          slot_index[o][s] = model.word_index[s];
          if (data[200 * o + 10 * s +: 10] != model.word_data[10 * s +: 10]) begin
            if (!fault_lane[n]) lane_bad[o]++;
            else faults++;
          end else if (!fault_lane[n]) begin
            anchor++;
          end
        end
        am_fault = fault_lane[model.lane_of(map_c, o, 0)] || fault_lane[model.lane_of(map_p, o, 0)];
        if (!am_fault) begin
          if (am[o] != model.word_am) lane_bad[o]++;
          else if (am[o] && int'(am_slot[5 * o +: 5]) != model.word_am_slot) lane_bad[o]++;
        end
        bad += lane_bad[o];
      end
      return bad;
    endfunction

    // Choose the lane map of each read word; a commit switches at an AM word
    // at position 0 after the last read, or at once while nothing is read
    function bit try_pair(logic [1599:0] data, logic [7:0] valid, logic [7:0] am, logic [39:0] am_slot,
                          longint cur, longint prev, bit need_anchor);
      int        anchor;
      longint    low;
      longint    a;
      lane_map_t map_c;
      lane_map_t map_p;
      if (!commit_due) begin
        if (compare(data, valid, am, am_slot, cur, prev, map_active, map_active, anchor) == 0 &&
            (!need_anchor || anchor > 0)) begin
          current = cur;
          previous = prev;
          map_current = map_active;
          map_previous = map_active;
          return 1;
        end
      end
      if (commit_pending) begin
        // The switch lies after the last read that showed a changed lane on the old map
        low = known ? old_confirmed : cur - 5 * SKIP_RANGE;
        if (low < cur - 5 * 4 * SKIP_RANGE) low = cur - 5 * 4 * SKIP_RANGE;
        for (a = model.last_am(cur); a > low; a = model.last_am(a - 1)) begin
          if (positive_mod(a - cur, 5) != 0) continue;
          map_c = (cur >= a) ? map_pending : map_active;
          map_p = (prev >= a) ? map_pending : map_active;
          if (compare(data, valid, am, am_slot, cur, prev, map_c, map_p, anchor) == 0 &&
              (!need_anchor || anchor > 0)) begin
            current = cur;
            previous = prev;
            map_current = map_c;
            map_previous = map_p;
            apply_commit(a);
            return 1;
          end
        end
        if (free || !known || commit_due) begin
          if (compare(data, valid, am, am_slot, cur, prev, map_pending, map_pending, anchor) == 0 &&
              (!need_anchor || anchor > 0)) begin
            current = cur;
            previous = prev;
            map_current = map_pending;
            map_previous = map_pending;
            apply_commit(cur);
            return 1;
          end
        end
      end
      return 0;
    endfunction

    // Latest read word of this cycle's pair that optical lane o, valid on the
    // old map, shows with other symbols than the new map would: in an AM word
    // at position 0 the slots that show only AM symbols are the same on both
    function longint old_shown(int o, logic [1599:0] data);
      longint shown;
      shown = -1;
      model.predict(o, current, previous, map_pending, map_pending);
      if (!model.word_used) return current;
      for (int s = 0; s < SLOTS; s++)
        if (data[200 * o + 10 * s +: 10] != model.word_data[10 * s +: 10]) begin
          if (s >= model.slot_offset[o]) return current;
          shown = previous;
        end
      return shown;
    endfunction

    // Latency recovery: the next read is an AM word further on
    function bit try_skip(logic [1599:0] data, logic [7:0] valid, logic [7:0] am, logic [39:0] am_slot);
      longint a;
      longint word;
      for (a = model.next_am(last_read + 5); a <= last_read + 5 * SKIP_RANGE; a = model.next_am(a)) begin
        word = a - positive_mod(a - last_read, 5);
        if (word <= last_read + 5) continue;
        if (try_pair(data, valid, am, am_slot, word, last_read, 1)) return 1;
      end
      return 0;
    endfunction

    // Find the read word anywhere in the recent streams
    function bit try_resync(logic [1599:0] data, logic [7:0] valid, logic [7:0] am, logic [39:0] am_slot);
      int          r;
      int          n;
      longint      newest;
      logic [9:0]  seen;
      lane_map_t   map;
      for (int o = 0; o < LANES; o++) begin
        if (!valid[o]) continue;
        for (int option = 0; option < 2; option++) begin
          if (option == 1 && !commit_pending) continue;
          map = option ? map_pending : map_active;
          if (!map[o][0].used) continue;
          n = model.lane_of(map, o, 0);
          if (fault_lane[n]) continue;
          newest = model.newest_index[n];
          if (newest < 0) continue;
          r    = model.slot_offset[o];
          seen = data[200 * o + 10 * r +: 10];
          for (longint j = newest; j > newest - RESYNC_RANGE && j >= 0; j--) begin
            if (model.slice_symbol(map, o, 0, j) != seen) continue;
            if (try_pair(data, valid, am, am_slot, j, j - 5, 1)) return 1;
            if (known && try_pair(data, valid, am, am_slot, j, last_read, 1)) return 1;
          end
        end
      end
      return 0;
    endfunction

    // Words between the last AM word and read word cur
    function int words_after_am(longint cur);
      longint a;
      longint word;
      a    = model.last_am(cur + 4);
      word = a - positive_mod(a - cur, 5);
      return int'((cur - word) / 5);
    endfunction

    // Position of the AM in the last AM word up to read word cur
    function int am_position(longint cur);
      longint a;
      a = model.last_am(cur + 4);
      return int'(positive_mod(a - cur, 5));
    endfunction

    // Words from the AM word to the first valid word of optical lane o when
    // slices join or the map switches there, whichever slices they are. The
    // AM word's positions before the AM are not valid, and neither is the word
    // before it, from which slots below the slot offset r take indices 20 - r
    // and up. The lowest position among those indices is ceil((17 - r) / 4).
    function int entry_earliest(int q, int o);
      int r;
      r = model.slot_offset[o];
      return (q == 0 && r < SLICES) ? 0 : 1;
    endfunction

    function int entry_latest(int q, int o);
      int r;
      r = model.slot_offset[o];
      if (q == 0 && r == 0) return 0;
      if (r > 0 && q > (17 - r + 3) / 4) return 2;
      return 1;
    endfunction

    // Which PCS lane and index three symbols of one slice actually carry
    function string identify(logic [1599:0] data, int o, int s);
      longint center;
      int     first;
      first = s;
      while (first + 8 >= SLOTS && first >= 4) first -= 4;
      if (first + 8 >= SLOTS) return "";
      center = model.word_index[first];
      for (int n = 0; n < PCS_LANES; n++)
        for (longint j = center - RESYNC_RANGE; j < center + 200; j++)
          if (model.source_symbol(n, j) == data[200 * o + 10 * first +: 10] &&
              model.source_symbol(n, j + 1) == data[200 * o + 10 * (first + 4) +: 10] &&
              model.source_symbol(n, j + 2) == data[200 * o + 10 * (first + 8) +: 10])
            return $sformatf("; slot %0d carries PCS lane %0d index %0d", first, n, j);
      return "; slots not found in any PCS lane";
    endfunction

    // First difference of lane o at the read point of this cycle
    function string describe_lane(logic [1599:0] data, logic [7:0] am, logic [39:0] am_slot, int o);
      model.predict(o, current, previous, map_current, map_previous);
      if (!model.word_used) return $sformatf("optical lane %0d valid where the active map leaves a slice unused", o);
      for (int s = 0; s < SLOTS; s++)
        if (data[200 * o + 10 * s +: 10] != model.word_data[10 * s +: 10] && !fault_lane[model.word_lane[s]])
          return $sformatf("optical lane %0d slot %0d: %03h, model %03h (PCS lane %0d index %0d)%s",
                           o, s, data[200 * o + 10 * s +: 10], model.word_data[10 * s +: 10],
                           model.word_lane[s], model.word_index[s], identify(data, o, s));
      return $sformatf("optical lane %0d opt_am %0d slot %0d, model %0d slot %0d", o, am[o],
                       am_slot[5 * o +: 5], model.word_am, model.word_am_slot);
    endfunction

    function string describe(logic [1599:0] data, logic [7:0] valid, logic [7:0] am, logic [39:0] am_slot);
      string text;
      text = "";
      for (int o = 0; o < LANES; o++) begin
        if (!valid[o]) continue;
        model.predict(o, last_read + 5, last_read, map_active, map_active);
        if (!model.word_used) return $sformatf("optical lane %0d valid where the active map leaves a slice unused", o);
        for (int s = 0; s < SLOTS; s++) begin
          if (data[200 * o + 10 * s +: 10] != model.word_data[10 * s +: 10] &&
              !fault_lane[model.word_lane[s]])
            return $sformatf("optical lane %0d slot %0d: %03h, model %03h (PCS lane %0d index %0d)%s",
                             o, s, data[200 * o + 10 * s +: 10], model.word_data[10 * s +: 10],
                             model.word_lane[s], model.word_index[s], identify(data, o, s));
        end
        if (am[o] != model.word_am || (am[o] && int'(am_slot[5 * o +: 5]) != model.word_am_slot))
          return $sformatf("optical lane %0d opt_am %0d slot %0d, model %0d slot %0d", o, am[o],
                           am_slot[5 * o +: 5], model.word_am, model.word_am_slot);
      end
      return "no single read word matches all valid lanes";
    endfunction

    // LATENCY
    // A symbol sampled at edge n and launched from edge m has latency
    // m - n + 1, less the valid-low cycles of its host lane in between.
    function void measure_latency(longint cycle, logic [7:0] valid);
      int     worst [PCS_LANES];
      int     host_worst;
      int     latest;
      int     value;
      longint in_cycle;
      longint in_gaps;
      int     host;
      int     n;
      bit     shown;
      for (int k = 0; k < PCS_LANES; k++) worst[k] = -1;
      host_worst = -1;
      for (int o = 0; o < LANES; o++) begin
        shown = valid[o];
        // A lane dark only because it carries a slice of a host lane that is
        // out still reads its other slices with the shown lanes, and the
        // latest aligned slice may be among them
        if (!shown && !dark_slices(o)) continue;
        for (int s = 0; s < SLOTS; s++) begin
          if (!shown && host_out[slot_host[s]]) continue;
          n = shown ? slot_lane[o][s] : model.word_lane[s];
          if (fault_lane[n]) continue;
          if (!model.capture_of(n, shown ? slot_index[o][s] : model.word_index[s], in_cycle, in_gaps, host)) begin
            uncaptured++;
            continue;
          end
          value = int'(cycle - in_cycle + 1 - (host_gaps[host] - in_gaps));
          if (value > worst[n]) worst[n] = value;
          if (shown && host == latest_host && value > host_worst) host_worst = value;
        end
      end
      latest = -1;
      for (int n = 0; n < PCS_LANES; n++)
        if (worst[n] >= 0 && (latest < 0 || worst[n] < latest)) latest = worst[n];
      latency_now = latest;
      if (latency_check && latest >= 0) begin
        if (latest > latency_worst) latency_worst = latest;
        if (latest > latency_limit())
          fail($sformatf("latency of the latest slice is %0d cycles, limit %0d", latest, latency_limit()));
      end
      if (measuring && host_worst > latency_figure) latency_figure = host_worst;
    endfunction

    // Predicts dark lane o for this read and the source host lane of each
    // slot; true when the lane uses all its slices and some are out
    function bit dark_slices(int o);
      int        r;
      int        index;
      bit        any_out;
      lane_map_t map;
      model.predict(o, current, previous, map_current, map_previous);
      if (!model.word_used) return 0;
      r       = model.slot_offset[o];
      any_out = 0;
      for (int s = 0; s < SLOTS; s++) begin
        index = (s >= r) ? s - r : SLOTS + s - r;
        map   = (s >= r) ? map_current : map_previous;
        slot_host[s] = int'(map[o][index % SLICES].source);
        if (host_out[slot_host[s]]) any_out = 1;
      end
      return any_out;
    endfunction

    // CYCLE CHECK
    // Outputs launched from rising edge number cycle
    function void check(longint cycle, logic [1599:0] data, logic [7:0] valid, logic [7:0] am,
                        logic [39:0] am_slot);
      int  kind;
      int  anchor;
      int  distance;
      int  position;
      now_cycle = cycle;
      cycles_checked++;

      // Words with opt_valid low are zero
      for (int o = 0; o < LANES; o++) begin
        if (!valid[o]) begin
          if (data[200 * o +: 200] != '0)
            fail($sformatf("optical lane %0d: opt_valid low but opt_data is not zero", o));
          if (am[o] || am_slot[5 * o +: 5] != '0)
            fail($sformatf("optical lane %0d: opt_valid low but opt_am %0d opt_am_slot %0d", o, am[o],
                           am_slot[5 * o +: 5]));
        end else if (!am[o] && am_slot[5 * o +: 5] != '0) begin
          fail($sformatf("optical lane %0d: opt_am low but opt_am_slot %0d", o, am_slot[5 * o +: 5]));
        end
      end
      if (measuring) begin
        measure_cycles++;
        measure_words += $countones(valid);
      end
      for (int o = 0; o < LANES; o++) if (!valid[o]) dark[o]++;
      if ((~valid & watched) != '0) watch_dark++;
      if (valid == '0) begin
        if (!was_blank && reads > 0) begin
          stalls++;
          stall_now = 0;
        end
        if (reads > 0) begin
          stall_now++;
          if (stall_now > longest) longest = stall_now;
          if (long_stall > 0 && stall_now == long_stall) long_stalls++;
        end
        was_blank = 1;
        blanks++;
        return;
      end
      was_blank = 0;
      if (quiet) fail("an optical word is valid while the core is in reset");

      // Read word of this cycle
      kind = 0;
      if (known) begin
        if (try_pair(data, valid, am, am_slot, last_read + 5, last_read, 0)) kind = 1;
        else if (try_skip(data, valid, am, am_slot)) kind = 2;
      end
      if (kind == 0 && (free || !known) && try_resync(data, valid, am, am_slot)) kind = 3;
      if (kind == 0 && known) begin
        // Some lanes wrong: keep the read point that the other lanes confirm
        if (compare(data, valid, am, am_slot, last_read + 5, last_read, map_active, map_active, anchor) > 0) begin
          for (int o = 0; o < LANES; o++)
            if (valid[o] && lane_bad[o] == 0 && anchor > 0) kind = 1;
          if (kind == 1) begin
            current = last_read + 5;
            previous = last_read;
            map_current = map_active;
            map_previous = map_active;
            for (int o = 0; o < LANES; o++)
              if (valid[o] && lane_bad[o] > 0) fail(shown < SHOWN ? describe_lane(data, am, am_slot, o) : "");
            void'(compare(data, valid, am, am_slot, current, previous, map_current, map_previous, anchor));
          end
        end
      end
      if (kind == 0) begin
        fail(shown < SHOWN ? describe(data, valid, am, am_slot) : "");
        if (try_resync(data, valid, am, am_slot)) begin
          kind = 3;
        end else begin
          known = 0;
          for (int o = 0; o < LANES; o++) in_service[o] = valid[o];
          return;
        end
      end
      if (kind == 2) begin
        skips++;
        skipped += (current - last_read) / 5 - 1;
        skip_cycle = cycle;
        if (!skip_allowed && !free)
          fail($sformatf("read side skipped %0d words to an AM word outside a recovery",
                         (current - last_read) / 5 - 1));
      end
      if (kind == 3) resyncs++;
      if (reads == 0) first_blanks = blanks;
      reads++;
      fault_symbols += faults;

      // Lanes enter service only at joins and commits, near an AM word
      for (int o = 0; o < LANES; o++) begin
        if (valid[o]) begin
          if (!in_service[o]) begin
            entries++;
            entry_read[o] = current;
            distance = words_after_am(current);
            position = am_position(current);
            if (distance < entry_earliest(position, o) || distance > entry_latest(position, o))
              fail($sformatf("optical lane %0d entered service %0d words after an AM word at position %0d, not %0d to %0d",
                             o, distance, position, entry_earliest(position, o), entry_latest(position, o)));
          end
          in_service[o] = 1;
        end else begin
          if (in_service[o]) begin
            losses++;
            if (!may_drop[o] && !free)
              fail($sformatf("optical lane %0d is not valid in a read where other lanes are", o));
          end
          in_service[o] = 0;
        end
      end

      if (commit_pending)
        for (int o = 0; o < LANES; o++)
          if (valid[o] && map_current[o] != map_pending[o] && old_shown(o, data) > old_confirmed)
            old_confirmed = old_shown(o, data);
      measure_latency(cycle, valid);
      last_read = current;
      known = 1;
    endfunction

    // Throughput of the measured window in Gb/s
    function real throughput(real period_ns);
      if (measure_cycles == 0) return 0.0;
      return real'(measure_words) * 200.0 / (real'(measure_cycles) * period_ns);
    endfunction

  endclass

endpackage
