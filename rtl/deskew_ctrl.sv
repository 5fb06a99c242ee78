// Read-side AM schedule, occupancy, joins and drops of the 32 slices.
module deskew_ctrl (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [15:0] am_period,
  input  logic [7:0]  wr_valid,
  input  logic [31:0] am_mark,
  input  logic [31:0] mark_epoch,
  input  logic [31:0] candidate,
  input  logic [31:0] needed,
  input  logic [31:0] mapped,        // needed because the active map or a pending commit names it
  input  logic        in_use,        // the active map names a slice, so optical lanes carry words
  output logic        rd_en,
  output logic [31:0] join_slice,
  output logic [31:0] drop,
  output logic [2:0]  am_pos,
  output logic        epoch,
  output logic [31:0] aligned,
  output logic        reading,
  output logic        xbar_valid,       // read word at the crossbar, three cycles after rd_en
  output logic        xbar_am_word,
  output logic [2:0]  xbar_am_pos,
  output logic        xbar_am_zero_next, // AM word at position 0 at the crossbar in the next cycle
  output logic [31:0] am_timed,      // slices that timed the last AM word's read
  output logic        am_held,       // recovery was held at that read
  output logic [31:0] overflow_event,
  output logic [31:0] underflow_event,
  output logic [31:0] gap_event,
  output logic        recovery_event
);

  localparam logic [6:0] LIMIT    = 7'd120;
  localparam logic [6:0] GAP_MARK = 7'd116;
  localparam logic [8:0] QUIET    = 9'd100;

  // Period modulo five, folding hex digits since 16 is 1 modulo 5
  function automatic logic [2:0] modulo_five(input logic [15:0] value);
    logic [5:0] digits;
    logic [4:0] folded;
    digits = {2'b00, value[3:0]} + {2'b00, value[7:4]} + {2'b00, value[11:8]} + {2'b00, value[15:12]};
    folded = {3'b000, digits[5:4]} + {1'b0, digits[3:0]};
    if (folded >= 5'd15) begin
      modulo_five = 3'(folded - 5'd15);
    end else if (folded >= 5'd10) begin
      modulo_five = 3'(folded - 5'd10);
    end else if (folded >= 5'd5) begin
      modulo_five = 3'(folded - 5'd5);
    end else begin
      modulo_five = folded[2:0];
    end
  endfunction

  // PERIOD
  logic [15:0] period;
  logic [15:0] period_less_five;
  logic [2:0]  period_step;
  logic        restart;

  always_ff @(posedge clock) begin
    period           <= am_period;
    period_less_five <= am_period - 16'd5;
    period_step      <= modulo_five(am_period);
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      restart <= 1'b0;
    end else begin
      restart <= am_period != period;
    end
  end

  // SLICE STATE
  logic [31:0] candidate_q;
  logic [31:0] needed_q;
  logic [31:0] mapped_q;
  logic        in_use_q;
  logic [31:0] available;       // occupancy of at least one
  logic [31:0] at_gap_mark;     // occupancy of at least 116
  logic [31:0] at_limit;        // occupancy of at least 120
  logic [31:0] marked;          // marked the coming AM
  logic [31:0] since_ok;        // at most 120 words since the mark
  logic [31:0] since_full;      // at least 120 words since the mark
  logic [31:0] live;            // marked since it last left alignment or missed a stall
  logic [31:0] retained;        // taken out of the needed set while its delay is carried
  logic [31:0] late;            // late candidate that may stall the read side
  logic [31:0] waited;          // late in the stall that the read side is in or ends
  logic [6:0]  occupancy [0:31];
  logic [6:0]  since [0:31];
  logic [1:0]  misses [0:31];   // stalls that ended without it

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      candidate_q <= 32'd0;
      needed_q    <= 32'd0;
      mapped_q    <= 32'd0;
      in_use_q    <= 1'b0;
    end else begin
      candidate_q <= candidate;
      needed_q    <= needed;
      mapped_q    <= mapped;
      in_use_q    <= in_use;
    end
  end

  // STALE MARKS
  // A mark's epoch is sampled up to three host words before the mark arrives.
  // It names the right read-side AM only while the read side moves fewer than
  // floor(P / 10) words, at least 150, in that time, so a mark is dropped when
  // its lane left 100 or more idle cycles before its last three words.
  logic [7:0] mark_good;

  for (genvar h = 0; h < 8; h++) begin : g_lane
    logic [6:0] idle;           // cycles since the lane's last word
    logic [6:0] idle_one;       // idle cycles before the last word
    logic [6:0] idle_two;       // idle cycles before the word before it
    logic [8:0] idle_span;

    assign idle_span    = {2'b00, idle} + {2'b00, idle_one} + {2'b00, idle_two};
    assign mark_good[h] = idle_span < QUIET;

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        idle     <= 7'h7f;
        idle_one <= 7'h7f;
        idle_two <= 7'h7f;
      end else if (wr_valid[h]) begin
        idle     <= 7'd0;
        idle_one <= idle;
        idle_two <= idle_one;
      end else if (idle != 7'h7f) begin
        idle     <= idle + 7'd1;
      end
    end
  end

  // SCHEDULE STATE
  logic [16:0] remaining;       // symbols from the next read word to the coming AM
  logic        am_now;          // the next read word is the coming AM's word
  logic [2:0]  next_pos;
  logic        next_epoch;
  logic [2:0]  last_pos;
  logic        last_epoch;
  logic [17:0] words_tenfold;   // ten times the read words since the last AM word
  logic        first_half;
  logic        skip_pending;    // moved to the AM word, aligned slices join at its read
  logic        stall;
  logic        stall_done;
  logic [17:0] stall_tenfold;   // ten times the stall cycles so far
  logic        stall_timeout;
  logic        late_any;        // a late candidate may stall the read side
  logic        all_marked;      // every aligned, needed or retained slice has marked the coming AM
  logic        all_marked_in;
  logic        left_marked;     // before the first switch, a slice left the needed set after the others marked
  logic        skip_held;
  logic        first_mark;      // a candidate has marked the coming AM
  logic [17:0] reach_tenfold;   // ten times the cycles since the read side reached its last AM word
  logic        reach_ok;        // a stall begun at that word would still wait
  logic        far;             // a needed aligned slice has written 120 words since its mark

  // READ DECISION
  logic        any_aligned;
  logic        any_needed;      // an aligned slice is needed
  logic        any_paced;       // an aligned slice is needed or retained
  logic [31:0] blocked;
  logic        any_blocked;
  logic        full;
  logic [31:0] moving;          // aligned slices read from their marked words after the stall
  logic        stall_full;
  logic        stall_start;
  logic        stall_end;
  logic        stall_finish;
  logic        hold;
  logic        release_gap;
  logic        read;
  logic        skip_ready;
  logic        skip;
  logic        skip_defer;
  logic        am_word;
  logic        am_read;
  logic [31:0] on_time;

  assign any_aligned = aligned != 32'd0;
  assign late_any    = late != 32'd0;
  assign any_needed  = (aligned & needed_q) != 32'd0;
  assign any_paced   = (aligned & (needed_q | retained)) != 32'd0;
  assign blocked     = aligned & needed_q & ~available;
  assign any_blocked = blocked != 32'd0;
  assign full        = (aligned & at_gap_mark) != 32'd0;

  // A join stall ends before a needed slice that is read at its end would
  // pass the limit, counted from the word that the slice reads then.
  assign moving      = aligned & {32{skip_pending}};
  assign stall_full  = (needed_q & (on_time | (moving & marked)) & since_full) != 32'd0
                    || (needed_q & aligned & ~moving & at_limit) != 32'd0;

  assign stall_start  = am_now && !stall && !stall_done && late_any;
  assign stall_end    = !late_any || stall_full || stall_timeout;
  assign stall_finish = (stall || stall_start) && stall_end;
  assign hold         = (stall || stall_start) && !stall_end;
  assign release_gap = any_blocked && full;
  assign read        = !restart && !hold && (!any_blocked || release_gap);

  // LATENCY RECOVERY
  // With every aligned, needed or retained slice marked before the read side
  // reaches the AM word, this read becomes the AM word's read and the words
  // before it are left unread, however few. A late candidate still needs its
  // stall before that read, so then the schedule only moves to the AM word.
  // With no such slice aligned, the first mark moves the schedule, so that the
  // first slices join with the least delay.
  assign skip_ready = !stall && !stall_done && !skip_pending && !am_now && !skip_held && (any_paced ? all_marked : first_mark);
  assign skip       = skip_ready && !late_any;
  assign skip_defer = skip_ready && late_any;
  assign am_word    = am_now || skip;
  assign am_read    = read && am_word;

  assign on_time = ~aligned & candidate_q & marked & since_ok;

  assign reach_ok = reach_tenfold <= {2'b00, period} + 18'd20;
  assign far      = (aligned & needed_q & since_full) != 32'd0;

  // SLICES
  // Each slice works out its next state both with and without a read, so that
  // the read decision only selects at the end of the cycle.
  logic [31:0] join_now;
  logic [31:0] drop_now;
  logic [31:0] over;
  logic [31:0] join_over;
  logic [31:0] under;
  logic [31:0] gap;
  logic [31:0] late_next;
  logic [31:0] marked_next;
  logic [31:0] aligned_next;
  logic [31:0] retained_next;

  for (genvar s = 0; s < 32; s++) begin : g_slice
    logic       write;
    logic       new_mark;
    logic       over_idle;
    logic       drop_idle;
    logic       under_read;
    logic       gap_read;
    logic       drop_read;
    logic       join_read;
    logic [6:0] occupancy_idle;
    logic [6:0] occupancy_read;
    logic [6:0] since_next;
    logic       mark_kept;
    logic       moved;
    logic       miss;
    logic       reach;
    logic       live_next;
    logic [1:0] misses_next;

    assign write    = wr_valid[s / 4];
    assign new_mark = write && am_mark[s] && mark_good[s / 4];

    // Without a read
    assign over_idle = aligned[s] && write && (moving[s] && marked[s] ? since_full[s] : at_limit[s]);
    assign drop_idle = aligned[s] && (restart || !candidate_q[s] || over_idle);

    always_comb begin
      if (aligned[s] && !drop_idle) begin
        occupancy_idle = occupancy[s] + {6'd0, write};
      end else begin
        occupancy_idle = 7'd0;
      end
    end

    // With a read
    // A slice that moves to its AM word without a mark of it is behind the
    // read side, which a needed slice can never be.
    assign moved      = aligned[s] && am_word && (skip || skip_pending);
    assign under_read = aligned[s] && ((!needed_q[s] && !available[s]) || (moved && !marked[s]));
    assign gap_read   = release_gap && blocked[s];
    assign drop_read  = aligned[s] && (!candidate_q[s] || under_read || gap_read);
    assign join_read  = am_word && (on_time[s] || moved) && !drop_read;

    always_comb begin
      if (join_read) begin
        occupancy_read = since[s] + {6'd0, write} - 7'd1;
      end else if (aligned[s] && !drop_read) begin
        occupancy_read = occupancy[s] + {6'd0, write} - 7'd1;
      end else begin
        occupancy_read = 7'd0;
      end
    end

    // Selected by the read decision
    assign over[s]      = over_idle && !read;
    assign under[s]     = under_read && read;
    assign gap[s]       = gap_read && read;
    assign drop_now[s]  = read ? drop_read : drop_idle;
    assign join_now[s]  = join_read && read;
    assign join_over[s] = am_read && any_aligned && !aligned[s] && candidate_q[s] && marked[s] && !since_ok[s];

    // Marks
    // A mark comes with the second host word after its AM word
    assign since_next  = new_mark ? 7'd3 : (write && since[s] != 7'h7f) ? since[s] + 7'd1 : since[s];
    assign marked_next[s] = new_mark ? mark_epoch[s] == next_epoch : marked[s];

    // A mark serves only the read-side AM that it was matched to. A mark of an
    // AM already read is not kept, and the read of the AM word clears it. With a
    // one-bit epoch, a mark two AMs old, left by a host lane that was quiet for a
    // period, would otherwise pass for the coming one.
    assign mark_kept = am_read ? new_mark && mark_epoch[s] != next_epoch : marked_next[s];

    // Stall eligibility
    // A candidate that misses a stall may stall again only after a new mark,
    // and not after two misses, so a quiet lane or one beyond the skew range
    // cannot stall the read side at every AM. A mark that a stall at the AM
    // word it serves would still have waited for clears the misses, since the
    // candidate can then be reached.
    assign miss        = stall_finish && late[s];
    assign reach       = new_mark && reach_ok && !far && mark_epoch[s] == (am_now ? next_epoch : last_epoch);
    assign live_next   = new_mark || (live[s] && !miss && !drop_now[s]);
    assign misses_next = (join_now[s] || !candidate_q[s] || reach) ? 2'd0 :
                         (miss && misses[s] != 2'd2) ? misses[s] + 2'd1 : misses[s];

    // Retained slices
    // A slice whose delay the read side holds for words that optical lanes
    // carry keeps it when it is not needed. Recovery then waits for the slice's
    // mark, since a skip past it would drop words on every lane that still
    // runs. That is an aligned slice that a map named, when a map change takes
    // it out of the needed set; an aligned slice that is not needed at the
    // first switch of a map, whose lanes then carry the read side's delay; and
    // a slice that joins, not needed, at the end of a stall that waited for it.
    // Before the first switch no optical lane is valid, so the slices that the
    // first commit leaves unnamed are not retained, also after a stall that
    // waited for them, and recovery gives their delay back.
    assign aligned_next[s]  = read ? !drop_read && (aligned[s] || join_read) : !drop_idle && aligned[s];
    assign retained_next[s] = aligned[s] && !needed[s] && (retained[s] || (needed_q[s] && mapped_q[s]) || (in_use && !in_use_q));

    // Late candidates for the stall, exact while reads are held. A late slice
    // stays late until the stall ends even when a withdraw takes it out of the
    // needed set, since the running lanes already carry the stall's delay.
    assign late_next[s] = !aligned[s] && candidate[s] && (needed[s] || (late[s] && (stall || stall_start)))
                       && live_next && misses_next != 2'd2 && !marked_next[s];

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        aligned[s]      <= 1'b0;
        occupancy[s]    <= 7'd0;
        available[s]    <= 1'b0;
        at_gap_mark[s]  <= 1'b0;
        at_limit[s]     <= 1'b0;
        since[s]        <= 7'd0;
        since_ok[s]     <= 1'b0;
        since_full[s]   <= 1'b0;
        marked[s]       <= 1'b0;
        live[s]         <= 1'b0;
        retained[s]     <= 1'b0;
        late[s]         <= 1'b0;
        waited[s]       <= 1'b0;
        misses[s]       <= 2'd0;
      end else begin
        aligned[s]      <= aligned_next[s];
        if (read) begin
          occupancy[s]   <= occupancy_read;
          available[s]   <= occupancy_read != 7'd0;
          at_gap_mark[s] <= occupancy_read >= GAP_MARK;
          at_limit[s]    <= occupancy_read >= LIMIT;
        end else begin
          occupancy[s]   <= occupancy_idle;
          available[s]   <= occupancy_idle != 7'd0;
          at_gap_mark[s] <= occupancy_idle >= GAP_MARK;
          at_limit[s]    <= occupancy_idle >= LIMIT;
        end
        since[s]        <= since_next;
        since_ok[s]     <= since_next <= LIMIT;
        since_full[s]   <= since_next >= LIMIT;
        marked[s]       <= !restart && mark_kept;
        live[s]         <= !restart && live_next;
        retained[s]     <= !restart && aligned_next[s] && (retained_next[s] || (in_use && join_now[s] && waited[s] && !needed[s]));
        late[s]         <= !restart && late_next[s];
        waited[s]       <= !restart && !am_read && (waited[s] || (late[s] && (stall || stall_start)));
        misses[s]       <= restart ? 2'd0 : misses_next;
      end
    end
  end

  // SCHEDULE
  logic [3:0] step_pos;

  assign step_pos = {1'b0, next_pos} + {1'b0, period_step};

  always_ff @(posedge clock) begin
    if (!reset_n || restart) begin
      remaining    <= 17'd0;
      am_now       <= 1'b1;
      next_pos     <= 3'd0;
      next_epoch   <= 1'b0;
      last_pos     <= 3'd0;
      last_epoch   <= 1'b1;
      skip_pending <= 1'b0;
    end else if (skip_defer) begin
      remaining    <= {14'd0, next_pos};
      am_now       <= 1'b1;
      skip_pending <= 1'b1;
    end else if (am_read) begin
      remaining    <= {14'd0, next_pos} + {1'b0, period_less_five};
      am_now       <= 1'b0;
      next_pos     <= 3'((step_pos >= 4'd5) ? step_pos - 4'd5 : step_pos);
      next_epoch   <= !next_epoch;
      last_pos     <= next_pos;
      last_epoch   <= next_epoch;
      skip_pending <= 1'b0;
    end else if (read) begin
      remaining    <= remaining - 17'd5;
      am_now       <= remaining < 17'd10;
    end
  end

  // Half period of the broadcast
  // The first half begins at the same edge as the schedule moves on to the
  // next AM, so that the broadcast never names that AM for a cycle too early.
  // While no slice is aligned the broadcast names the coming AM throughout, so
  // that the first marks serve it wherever the free-running schedule stands.
  always_ff @(posedge clock) begin
    if (!reset_n || restart) begin
      words_tenfold <= 18'h3ffff;
      first_half    <= 1'b0;
    end else begin
      if (am_read) begin
        words_tenfold <= 18'd0;
      end else if (read && words_tenfold < 18'h3fff5) begin
        words_tenfold <= words_tenfold + 18'd10;
      end
      first_half <= am_read || {1'b0, words_tenfold} + 19'd10 <= {3'b000, period};
    end
  end

  // Same count as the stall's timeout, from the cycle in which the read side
  // reaches an AM word, whether it stalls there or not
  always_ff @(posedge clock) begin
    if (!reset_n || restart) begin
      reach_tenfold <= 18'd0;
    end else if (skip_defer || (read && skip) || (read && !am_word && remaining < 17'd10)) begin
      reach_tenfold <= 18'd0;
    end else if (reach_tenfold < 18'h3fff5) begin
      reach_tenfold <= reach_tenfold + 18'd10;
    end
  end

  // STALL
  // The timeout adds the two cycles from a mark to the join decision and the
  // two host words from an AM word to its mark, so that a late slice that
  // writes its AM within floor(P / 10) cycles still joins.
  always_ff @(posedge clock) begin
    if (!reset_n || restart) begin
      stall         <= 1'b0;
      stall_done    <= 1'b0;
      stall_tenfold <= 18'd0;
      stall_timeout <= 1'b0;
    end else begin
      stall         <= hold;
      stall_done    <= !am_read && (stall_done || stall_start);
      stall_tenfold <= hold ? stall_tenfold + 18'd10 : 18'd0;
      stall_timeout <= hold && stall_tenfold > {2'b00, period} + 18'd20;
    end
  end

  // Recovery condition, taken one cycle ahead since marks and epochs move
  // only with an announcement or an AM word's read
  assign all_marked_in = (aligned & (needed | retained_next) & ~marked_next) == 32'd0;

  always_ff @(posedge clock) begin
    if (!reset_n || restart) begin
      all_marked <= 1'b0;
      first_mark <= 1'b0;
    end else begin
      all_marked <= !am_read && all_marked_in;
      first_mark <= !am_read && (~aligned & candidate & marked_next) != 32'd0;
    end
  end

  // Held recovery before the first switch
  // A first commit that takes the latest slice out of the needed set after
  // the others have marked would let the read side skip only the words left
  // before the AM word. If the map then switches in that word, its lanes carry
  // the rest, which the next AM would skip. Recovery therefore waits for the
  // AM word's read, where the slice is retained at a switch and otherwise
  // given back whole at the next AM.
  assign left_marked = !in_use && (aligned & needed_q & ~needed) != 32'd0 && all_marked_in;

  always_ff @(posedge clock) begin
    if (!reset_n || restart) begin
      skip_held <= 1'b0;
    end else begin
      skip_held <= !am_read && (skip_held || left_marked);
    end
  end

  // TIMING OF THE AM WORD
  // The slices whose marks or stall set the time of an AM word's read, and
  // whether recovery was held there. A first commit does not switch in a word
  // that a slice it leaves unnamed has timed, since its lanes would then carry
  // that slice's lead.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      am_timed <= 32'd0;
      am_held  <= 1'b0;
    end else if (am_read) begin
      am_timed <= (aligned | join_now) & (needed_q | retained | waited);
      am_held  <= skip_held;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      rd_en           <= 1'b0;
      join_slice      <= 32'd0;
      drop            <= 32'd0;
      am_pos          <= 3'd0;
      epoch           <= 1'b0;
      overflow_event  <= 32'd0;
      underflow_event <= 32'd0;
      gap_event       <= 32'd0;
      recovery_event  <= 1'b0;
    end else begin
      rd_en           <= read;
      join_slice      <= join_now;
      drop            <= drop_now;
      am_pos          <= first_half && any_aligned ? last_pos : next_pos;
      epoch           <= first_half && any_aligned ? last_epoch : next_epoch;
      overflow_event  <= over | join_over;
      underflow_event <= under;
      gap_event       <= gap;
      recovery_event  <= any_needed && ((read && skip) || skip_defer);
    end
  end

  assign reading = any_aligned;

  // CROSSBAR ALIGNMENT
  // A read word reaches the crossbar three cycles after rd_en: the partition's
  // read-enable register, the SRAM read edge and the partition output register.
  logic       read_am;
  logic [2:0] read_am_pos;
  logic [2:0] valid_delay;
  logic [2:0] am_word_delay;
  logic [8:0] am_pos_delay;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_am       <= 1'b0;
      read_am_pos   <= 3'd0;
      valid_delay   <= 3'd0;
      am_word_delay <= 3'd0;
      am_pos_delay  <= 9'd0;
    end else begin
      read_am       <= am_read;
      read_am_pos   <= next_pos;
      valid_delay   <= {valid_delay[1:0], rd_en};
      am_word_delay <= {am_word_delay[1:0], read_am};
      am_pos_delay  <= {am_pos_delay[5:0], read_am_pos};
    end
  end

  assign xbar_valid   = valid_delay[2];
  assign xbar_am_word = am_word_delay[2];
  assign xbar_am_pos  = am_pos_delay[8:6];

  assign xbar_am_zero_next = valid_delay[1] & am_word_delay[1] & (am_pos_delay[5:3] == 3'd0);

endmodule
