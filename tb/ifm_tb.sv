// Self-checking top-level bench of the Regulus-IFM lane mux and skew crossbar.
module ifm_tb;
  import ifm_model_pkg::*;
  import ifm_stimulus_pkg::*;
  import ifm_checker_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // RING REGISTERS
  localparam int NODE_GLOBAL = 0;
  localparam int NODE_MAP    = 1;
  localparam int NODE_LANE   = 2;

  localparam int REG_ID        = 'h00;
  localparam int REG_CONTROL   = 'h04;
  localparam int REG_STATUS    = 'h08;
  localparam int REG_AM_PERIOD = 'h0c;
  localparam int REG_REFUSED   = 'h10;
  localparam int REG_ALIGNED   = 'h14;
  localparam int REG_EVENTS    = 'h18;

  localparam int REG_SLICE_LANES = 'h00;
  localparam int REG_SLOT_OFFSET = 'h04;
  localparam int REG_LOCK        = 'h08;
  localparam int REG_PHASE_LANES = 'h0c;
  localparam int REG_LOCK_LOSS   = 'h10;
  localparam int REG_OVERFLOW    = 'h14;
  localparam int REG_DROPS       = 'h18;
  localparam int REG_ERRORS      = 'h1c;

  localparam int OP_NONE  = 0;
  localparam int OP_READ  = 1;
  localparam int OP_WRITE = 2;
  localparam int OP_OTHER = 3;

  localparam logic [3:0] RESP_NONE    = 4'b0001;
  localparam logic [3:0] RESP_DONE    = 4'b0010;
  localparam logic [3:0] RESP_REFUSED = 4'b0100;
  localparam logic [3:0] RESP_BAD     = 4'b1000;

  localparam logic [31:0] BLOCK_ID         = 32'h1f4d_0001;
  localparam int          RESET_PERIOD     = 16384;
  localparam longint      BASE_WORD        = 1_000_000;
  localparam int          CORE_RESET_MIN   = 64;
  localparam int          RING_RESET_MIN   = 16;
  localparam int          CORE_RESET_REACH = 4;
  localparam real         RING_PHASE       = 3.3137;

  // Core cycles from the falling ring_clk edge at which the ring driver sets
  // byte 0 of a CONTROL write until the core takes it (83 or 84), less those
  // from the capture of an AM word by the latest slice that paces the read
  // side until the read of that AM word (5), at the default clock periods
  localparam int          CONTROL_REACH    = 79;

  // The core takes a CONTROL write in the 84th cycle after the last core_clk
  // edge at least TAKE_STEP cycles before the ring edge that sets byte 0. The
  // step lies between 0.23 and 0.28 cycles at the default clock periods, so
  // timed writes keep clear of 0.2 to 0.3.
  localparam int          CONTROL_TAKE     = 84;
  localparam real         TAKE_STEP        = 0.25;

  // Core cycles from the capture of an AM word by a slice until its mark
  // counts for recovery (3), less those from the take of a commit until it
  // changes the needed slices (1)
  localparam int          MARK_REACH       = 2;

  // Core cycles from the capture of an AM word by the latest slice that
  // paces the read side until the edge of rd_en for that word's read
  localparam int          READ_REACH       = CONTROL_TAKE - CONTROL_REACH;

  // AMs from the start of the host lanes to the AM word of a timed first
  // commit, enough for every slice to align and run a period at full rate
  localparam int          FIRST_TIMED_AMS  = 6;

  // AMs from a host lane's first AM to the one at which it can stall the
  // read side: its phases lock at the second, its slices first mark the
  // third, and a late slice stalls only once it has marked an AM
  localparam int          JOIN_AMS         = 3;

  // Core cycles from the capture of an AM word by the latest slice of the
  // aligned, needed lanes until a join stall at that AM word begins: their
  // marks move the schedule to the AM word as they count
  localparam int          STALL_REACH      = MARK_REACH + 1;

  // Core cycles from the capture of an AM word by a late slice until the
  // read that ends its join stall, at the edge after its mark counts
  localparam int          JOIN_REACH       = MARK_REACH + 2;

  // Core cycles from the edge of rd_en for a read word until the checker
  // sees the optical word that carries it
  localparam int          OUTPUT_REACH     = 7;

  // Core cycles from the core_clk edge before core_rst_n falls, in a core
  // reset of CORE_RESET_MIN cycles, until the read side reads its first AM
  // word, at position 0, and runs free from there while no slice is
  // aligned. The reset waits for a configuration snapshot from ring_clk, so
  // the figure holds to a few cycles only.
  localparam int          SCHEDULE_REACH   = 93;

  // PLUSARGS
  string test_name;
  int    seed;
  real   core_period;
  real   ring_period;
  real   watchdog_us;

  // DUT PORTS
  logic          core_clk = 1'b0;
  logic          ring_clk = 1'b0;
  logic          core_rst_n;
  logic          ring_rst_n;
  logic [1599:0] host_data;
  logic [7:0]    host_valid;
  logic [1599:0] opt_data;
  logic [7:0]    opt_valid;
  logic [7:0]    opt_am;
  logic [39:0]   opt_am_slot;
  logic [7:0]    ring_in_data;
  logic          ring_in_valid;
  logic [7:0]    ring_out_data;
  logic          ring_out_valid;
  logic          status_aligned;
  logic          status_commit_pending;
  logic          status_core_current;
  logic          status_error;
  logic          scan_en;
  logic          scan_mode;
  logic [35:0]   scan_in;
  logic [35:0]   scan_out;

  ifm_top dut (
    .core_clk              (core_clk),
    .ring_clk              (ring_clk),
    .core_rst_n            (core_rst_n),
    .ring_rst_n            (ring_rst_n),
    .host_data             (host_data),
    .host_valid            (host_valid),
    .opt_data              (opt_data),
    .opt_valid             (opt_valid),
    .opt_am                (opt_am),
    .opt_am_slot           (opt_am_slot),
    .ring_in_data          (ring_in_data),
    .ring_in_valid         (ring_in_valid),
    .ring_out_data         (ring_out_data),
    .ring_out_valid        (ring_out_valid),
    .status_aligned        (status_aligned),
    .status_commit_pending (status_commit_pending),
    .status_core_current   (status_core_current),
    .status_error          (status_error),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  // BENCH STATE
  ifm_model     model;
  ifm_stimulus  stimulus;
  ifm_checker   scoreboard;
  ifm_random    random;

  bit     bench_ready = 1'b0;
  longint core_cycle;
  longint trace_from;
  bit     no_check;
  bit     dump;
  bit     period_first;
  longint trace_to;
  longint ring_cycle;
  longint core_reset_cycle = -1;
  bit     check_on;
  bit     host_on;
  int     bench_errors;
  int     bench_shown;

  // Configuration that the ring holds
  int        period;
  int        slice_lanes [LANES][SLICES];
  int        slot_offset [LANES];
  lane_map_t shadow;
  int        lead        [LANES];

  // RING DRIVER STATE
  typedef struct packed {
    logic [47:0] frame;
    logic [3:0]  responses;
    logic        check_data;
    logic [31:0] expect_data;
    logic [31:0] expect_mask;
    logic [31:0] tag;
    logic [63:0] sent;
  } ring_frame_t;

  ring_frame_t ring_queue [$];
  logic [31:0] ring_result [int];
  logic [3:0]  ring_response [int];
  string       ring_name [int];
  int          ring_tag;
  int          ring_bytes;
  logic [47:0] ring_seen;
  longint      ring_seen_at;
  bit          ring_monitor_on;
  logic [2:0]  ring_pin = 3'b111;
  bit          ring_streaming;
  bit          ring_stream_busy;
  longint      ring_stream_origin;
  longint      ring_reset_at;
  longint      ring_cleared;
  bit          ring_junk;
  longint      ring_frames;

  function automatic void note(string text);
    $display("PHASE %s at cycle %0d", text, core_cycle);
  endfunction

  function automatic void bench_fail(string text);
    bench_errors++;
    if (bench_shown < 40) begin
      bench_shown++;
      $display("ERROR %0t: %s", $realtime, text);
    end
  endfunction

  // CLOCKS
  initial begin : core_clock
    real high;
    real low;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.941;
    high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    low  = core_period - high;
    core_clk = 0;
    forever begin
      #(low) core_clk = 1;
      #(high) core_clk = 0;
    end
  end

  // The ring clock starts at a phase that is no multiple of the core period
  initial begin : ring_clock
    if (!$value$plusargs("ring_period_ns=%f", ring_period)) ring_period = 8.0;
    ring_clk = 0;
    #(RING_PHASE);
    forever begin
      #(ring_period / 2.0) ring_clk = 1;
      #(ring_period / 2.0) ring_clk = 0;
    end
  end

  always @(posedge core_clk) if (bench_ready) core_cycle <= core_cycle + 1;
  always @(posedge ring_clk) if (bench_ready) ring_cycle <= ring_cycle + 1;

  // HOST DRIVER AND OUTPUT CHECK
  // Outputs are sampled and inputs driven at the falling edge.
  always @(negedge core_clk) begin : host_side
    logic [1599:0] data;
    logic [7:0]    valid;
    if (!bench_ready) disable host_side;
    if (scoreboard != null && check_on && !no_check) begin
      scoreboard.check(core_cycle, opt_data, opt_valid, opt_am, opt_am_slot);
    end
    if (core_cycle >= trace_from && core_cycle <= trace_to)
      $display("TRACE %0d valid %02h am %02h slots %010h read %0d host %02h lane0 %050h", core_cycle,
               opt_valid, opt_am, opt_am_slot, scoreboard.last_read, host_valid, opt_data[199:0]);
    if (stimulus != null && host_on) begin
      stimulus.next(core_cycle + 1, data, valid);
      host_data  <= data;
      host_valid <= valid;
      for (int h = 0; h < LANES; h++) scoreboard.host_gaps[h] = stimulus.gaps[h];
    end
  end

  // RING RESET AT THE PIN
  // The synchronizer output falls at the second ring_clk edge after the pin
  // and rises at the second edge after it, so the ring's registers see the
  // reset at every edge whose pin sample two edges earlier was low. Bit 0
  // holds the pin at the newest edge.
  always @(posedge ring_clk) ring_pin <= {ring_pin[1:0], ring_rst_n};

  function automatic bit ring_held();
    return !ring_pin[2];
  endfunction

  // Frames whose first byte came at or before an edge of the reset are cleared
  function automatic void ring_purge();
    ring_frame_t kept [$];
    foreach (ring_queue[k])
      if (ring_queue[k].sent >= 64'(ring_cycle)) kept.push_back(ring_queue[k]);
    ring_cleared += ring_queue.size() - kept.size();
    ring_queue = kept;
  endfunction

  // RING MONITOR
  always @(negedge ring_clk) begin : ring_side
    if (!bench_ready) disable ring_side;
    if (ring_held()) begin
      if (ring_out_valid) bench_fail("ring_out_valid is high while the ring reset is in effect");
      ring_purge();
      ring_bytes = 0;
    end else if (!ring_monitor_on) begin
      ring_bytes = 0;
    end else if (ring_out_valid) begin
      if (ring_bytes == 0) ring_seen_at = ring_cycle;
      ring_seen[8 * ring_bytes +: 8] = ring_out_data;
      ring_bytes++;
      if (ring_bytes == 6) begin
        ring_bytes = 0;
        ring_frame_out();
      end
    end else begin
      if (ring_bytes != 0) bench_fail($sformatf("a frame of %0d bytes left the ring", ring_bytes));
      ring_bytes = 0;
    end
  end

  function automatic void ring_frame_out();
    ring_frame_t expected;
    logic [1:0]  response;
    ring_frames++;
    if (ring_queue.size() == 0) begin
      bench_fail($sformatf("unexpected frame %012h left the ring", ring_seen));
      return;
    end
    expected = ring_queue.pop_front();
    response = ring_seen[5:4];
    if (ring_seen_at - longint'(expected.sent) != 10)
      bench_fail($sformatf("frame %012h left the ring %0d cycles after it entered, not 10",
                           expected.frame, ring_seen_at - longint'(expected.sent)));
    if (ring_seen[7:6] != expected.frame[7:6] || ring_seen[3:0] != expected.frame[3:0] ||
        ring_seen[15:8] != expected.frame[15:8])
      bench_fail($sformatf("frame %012h came back as %012h", expected.frame, ring_seen));
    if (!expected.responses[response])
      bench_fail($sformatf("frame %012h (op %0d node %0d address %02h) got response %0d",
                           expected.frame, expected.frame[7:6], expected.frame[3:0],
                           expected.frame[15:8], response));
    if (expected.frame[7:6] == 2'(OP_READ) && response == 2'd1) begin
      if (expected.check_data &&
          (ring_seen[47:16] & expected.expect_mask) != (expected.expect_data & expected.expect_mask))
        bench_fail($sformatf("%s reads %08h, expected %08h (mask %08h)",
                             ring_name.exists(int'(expected.tag)) ? ring_name[int'(expected.tag)] :
                             $sformatf("node %0d address %02h", expected.frame[3:0], expected.frame[15:8]),
                             ring_seen[47:16], expected.expect_data, expected.expect_mask));
    end else if ((expected.frame[7:6] != 2'(OP_READ) || response == 2'd0) &&
                 ring_seen[47:16] != expected.frame[47:16]) begin
      bench_fail($sformatf("frame %012h changed its data to %08h", expected.frame, ring_seen[47:16]));
    end
    ring_result[int'(expected.tag)]   = ring_seen[47:16];
    ring_response[int'(expected.tag)] = 4'b0001 << response;
  endfunction

  // RING DRIVER
  // A frame is six bytes in consecutive cycles followed by one idle cycle.
  task automatic ring_send(logic [47:0] frame, logic [3:0] responses, bit check_data,
                           logic [31:0] expect_data, int tag, bit expect_out,
                           logic [31:0] expect_mask = 32'hffff_ffff);
    ring_frame_t entry;
    @(negedge ring_clk);
    entry.frame       = frame;
    entry.responses   = responses;
    entry.check_data  = check_data;
    entry.expect_data = expect_data;
    entry.expect_mask = expect_mask;
    entry.tag         = tag;
    entry.sent        = ring_cycle;
    if (expect_out) ring_queue.push_back(entry);
    for (int k = 0; k < 6; k++) begin
      if (k > 0) @(negedge ring_clk);
      ring_in_valid = 1;
      ring_in_data  = frame[8 * k +: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data  = ring_junk ? 8'(random.next()) : 8'h00;
  endtask

  function automatic logic [47:0] frame_of(int op, int node, int address, logic [31:0] data);
    return {data, 8'(address), 2'(op), 2'b00, 4'(node)};
  endfunction

  task automatic ring_post(int op, int node, int address, logic [31:0] data, logic [3:0] responses,
                           output int tag, input bit check_data = 0, input logic [31:0] expect_data = 0,
                           input logic [31:0] expect_mask = 32'hffff_ffff, input string name = "");
    ring_tag++;
    tag = ring_tag;
    if (name != "") ring_name[tag] = name;
    ring_send(frame_of(op, node, address, data), responses, check_data, expect_data, tag, 1, expect_mask);
  endtask

  // Frames back to back until ring_streaming falls: reads of ID, and writes
  // to a node that no one serves
  task automatic ring_stream();
    int count;
    count = 0;
    ring_stream_busy = 1;
    @(negedge ring_clk);
    ring_stream_origin = ring_cycle;
    while (ring_streaming) begin
      if (count % 2 == 0)
        ring_send(frame_of(OP_READ, NODE_GLOBAL, REG_ID, 32'h0), RESP_DONE, 1, BLOCK_ID, 0, 1);
      else
        ring_send(frame_of(OP_WRITE, 13, 4 * random.below(64), random.next()), RESP_NONE, 0, 0, 0, 1);
      count++;
    end
    ring_stream_busy = 0;
  endtask

  task automatic ring_wait(int tag);
    int guard;
    guard = 0;
    while (!ring_result.exists(tag)) begin
      @(negedge ring_clk);
      guard++;
      if (guard > 64) begin
        bench_fail($sformatf("no answer to frame %0d", tag));
        return;
      end
    end
  endtask

  task automatic ring_drain();
    int guard;
    guard = 0;
    while (ring_queue.size() != 0) begin
      @(negedge ring_clk);
      guard++;
      if (guard > 64) begin
        bench_fail("frames did not come back");
        ring_queue.delete();
        return;
      end
    end
  endtask

  // Posted write or read; the ring monitor checks the response
  task automatic post_write(int node, int address, logic [31:0] data, logic [3:0] responses = RESP_DONE);
    int tag;
    ring_post(OP_WRITE, node, address, data, responses, tag);
  endtask

  task automatic post_read(int node, int address, logic [3:0] responses = RESP_DONE);
    int tag;
    ring_post(OP_READ, node, address, 32'h0, responses, tag);
  endtask

  task automatic ring_write(int node, int address, logic [31:0] data,
                            logic [3:0] responses = RESP_DONE);
    int tag;
    ring_post(OP_WRITE, node, address, data, responses, tag);
    ring_wait(tag);
  endtask

  task automatic ring_read(int node, int address, output logic [31:0] data,
                           input logic [3:0] responses = RESP_DONE);
    int tag;
    ring_post(OP_READ, node, address, 32'h0, responses, tag);
    ring_wait(tag);
    data = ring_result.exists(tag) ? ring_result[tag] : 32'hxxxx_xxxx;
  endtask

  // Posted read; the ring monitor compares the answer
  task automatic expect_register(int node, int address, logic [31:0] value, string name,
                                 logic [31:0] mask = 32'hffff_ffff);
    int tag;
    ring_post(OP_READ, node, address, 32'h0, RESP_DONE, tag, 1, value, mask, name);
  endtask

  // REGISTER HELPERS
  function automatic logic [31:0] slice_lanes_word(int h);
    logic [31:0] value;
    value = '0;
    for (int p = 0; p < SLICES; p++) value[8 * p +: 5] = 5'(slice_lanes[h][p]);
    return value;
  endfunction

  function automatic logic [31:0] entry_word(map_entry_t entry);
    return {23'h0, entry};
  endfunction

  task automatic read_status(output logic [31:0] status);
    ring_read(NODE_GLOBAL, REG_STATUS, status);
  endtask

  task automatic write_period(int value);
    period = value;
    ring_write(NODE_GLOBAL, REG_AM_PERIOD, 32'(value));
  endtask

  task automatic write_slice_lanes(int h);
    ring_write(NODE_LANE + h, REG_SLICE_LANES, slice_lanes_word(h));
  endtask

  task automatic write_slot_offset(int h, int value);
    slot_offset[h] = value;
    ring_write(NODE_LANE + h, REG_SLOT_OFFSET, 32'(value));
  endtask

  task automatic write_shadow_entry(int o, int p, logic [3:0] responses = RESP_DONE);
    ring_write(NODE_MAP, 4 * (4 * o + p), entry_word(shadow[o][p]), responses);
  endtask

  // All 32 entries, back to back
  task automatic write_shadow();
    int tag;
    for (int o = 0; o < LANES; o++)
      for (int p = 0; p < SLICES; p++)
        ring_post(OP_WRITE, NODE_MAP, 4 * (4 * o + p), entry_word(shadow[o][p]), RESP_DONE, tag);
    ring_drain();
  endtask

  // The global node takes the write some ten ring cycles before its response
  // is back, and the core may apply it at a position-0 AM in between, so the
  // scoreboard holds the commit pending from the write's first byte
  task automatic commit();
    int tag;
    scoreboard.commit_issued(shadow);
    ring_post(OP_WRITE, NODE_GLOBAL, REG_CONTROL, 32'h1, RESP_DONE, tag);
    ring_wait(tag);
  endtask

  task automatic withdraw();
    ring_write(NODE_GLOBAL, REG_CONTROL, 32'h2);
  endtask

  // Wait for the commit to end; applied or withdrawn is checked
  task automatic wait_resolved(bit expect_applied, int timeout_us = 60);
    bit ended;
    wait_commit_end(expect_applied, timeout_us, ended);
  endtask

  task automatic wait_commit_end(bit expect_applied, int timeout_us, output bit ended);
    logic [31:0] status;
    realtime     limit;
    limit = $realtime + timeout_us * 1000.0;
    ended = 0;
    forever begin
      read_status(status);
      if (!status[0]) break;
      if ($realtime > limit) begin
        bench_fail("commit still pending at the time-out");
        if (dump) dump_registers("pending");
        return;
      end
    end
    ended = 1;
    if (expect_applied) begin
      if (!status[1] || status[2]) bench_fail($sformatf("commit not applied: STATUS %08h", status));
      scoreboard.commit_applied();
    end else begin
      if (status[1] || !status[2]) bench_fail($sformatf("commit not withdrawn: STATUS %08h", status));
      scoreboard.commit_withdrawn();
    end
  endtask

  task automatic expect_active_map();
    lane_map_t in_force;
    in_force = scoreboard.map_in_force();
    for (int o = 0; o < LANES; o++)
      for (int p = 0; p < SLICES; p++)
        expect_register(NODE_MAP, 'h80 + 4 * (4 * o + p), entry_word(in_force[o][p]),
                        $sformatf("ACTIVE[%0d][%0d]", o, p));
  endtask

  // Poll ALIGNED until every slice in mask is aligned
  task automatic wait_aligned(logic [31:0] mask, int timeout_us = 60);
    logic [31:0] aligned;
    realtime     limit;
    limit = $realtime + timeout_us * 1000.0;
    forever begin
      ring_read(NODE_GLOBAL, REG_ALIGNED, aligned);
      if ((aligned & mask) == mask) break;
      if ($realtime > limit) begin
        bench_fail($sformatf("ALIGNED %08h does not reach %08h", aligned, mask));
        if (dump) dump_registers("unaligned");
        return;
      end
    end
  endtask

  // Poll ALIGNED until no slice in mask is aligned
  task automatic wait_unaligned(logic [31:0] mask, int timeout_us = 20);
    logic [31:0] aligned;
    realtime     limit;
    limit = $realtime + timeout_us * 1000.0;
    forever begin
      ring_read(NODE_GLOBAL, REG_ALIGNED, aligned);
      if ((aligned & mask) == 0) break;
      if ($realtime > limit) begin
        bench_fail($sformatf("ALIGNED %08h keeps slices of %08h", aligned, mask));
        return;
      end
    end
  endtask

  // Poll a counter register of lane h until each of its four counts reaches minimum
  task automatic wait_counts(int h, int address, int minimum, int timeout_us = 40);
    logic [31:0] data;
    realtime     limit;
    bit          reached;
    limit = $realtime + timeout_us * 1000.0;
    forever begin
      ring_read(NODE_LANE + h, address, data);
      reached = 1;
      for (int k = 0; k < 4; k++) if (int'(data[8 * k +: 8]) < minimum) reached = 0;
      if (reached) break;
      if ($realtime > limit) begin
        bench_fail($sformatf("lane %0d register %02h reads %08h, waiting for counts of %0d", h, address,
                             data, minimum));
        return;
      end
    end
  endtask

  task automatic core_cycles(longint count);
    repeat (count) @(posedge core_clk);
  endtask

  // Core cycles of one AM period
  function automatic int am_cycles();
    return (period + 4) / 5;
  endfunction

  // PLANNING

  // PCS lanes of each host lane, and what SLICE_LANES asks for
  function automatic void plan_lanes(bit shuffle);
    int order [PCS_LANES];
    int pick  [SLICES];
    int t;
    int k;
    for (int n = 0; n < PCS_LANES; n++) order[n] = n;
    if (shuffle) begin
      for (int n = PCS_LANES - 1; n > 0; n--) begin
        k = random.below(n + 1);
        t = order[n];
        order[n] = order[k];
        order[k] = t;
      end
    end
    for (int h = 0; h < LANES; h++) begin
      for (int g = 0; g < SLICES; g++) begin
        stimulus.lane[h][g] = order[4 * h + g];
        pick[g] = g;
      end
      if (shuffle) begin
        for (int g = SLICES - 1; g > 0; g--) begin
          k = random.below(g + 1);
          t = pick[g];
          pick[g] = pick[k];
          pick[k] = t;
        end
      end
      for (int p = 0; p < SLICES; p++) slice_lanes[h][p] = stimulus.lane[h][pick[p]];
    end
  endfunction

  // Host lane skew: latest lane at lead 0, the others leads words earlier.
  // The PCS lanes of one host lane are skewed against each other by up to
  // four symbols on the latest lane and up to 19 on the others, never so far
  // that another lane holds the latest slice.
  function automatic void plan_skew(int latest, int low, int high);
    int spread;
    spread = (5 * low - 4 < 20) ? 5 * low - 4 : 20;
    for (int h = 0; h < LANES; h++) begin
      lead[h] = (h == latest) ? 0 : random.between(low, high);
      stimulus.word[h]     = BASE_WORD + lead[h];
      stimulus.boundary[h] = random.below(20);
      for (int g = 0; g < SLICES; g++) stimulus.delay[h][g] = random.below(h == latest ? 5 : spread);
    end
  endfunction

  // Slot-aligned crossbar: slice p of optical lane o from host lane order_p[o]
  function automatic void plan_map(int fixed, int unused_host, int unused_optical);
    int order  [LANES];
    int number [PCS_LANES];
    int count;
    int t;
    int k;
    for (int n = 0; n < PCS_LANES; n++) number[n] = n;
    for (int n = PCS_LANES - 1; n > 0; n--) begin
      k = random.below(n + 1);
      t = number[n];
      number[n] = number[k];
      number[k] = t;
    end
    shadow = '0;
    for (int p = 0; p < SLICES; p++) begin
      count = 0;
      for (int h = 0; h < LANES; h++)
        if (h != fixed && h != unused_host) begin
          order[count] = h;
          count++;
        end
      for (int n = count - 1; n > 0; n--) begin
        k = random.below(n + 1);
        t = order[n];
        order[n] = order[k];
        order[k] = t;
      end
      k = 0;
      for (int o = 0; o < LANES; o++) begin
        if (o == unused_optical) continue;
        if (o == fixed) begin
          shadow[o][p].source = 3'(fixed);
        end else begin
          shadow[o][p].source = 3'(order[k]);
          k++;
        end
        shadow[o][p].used   = 1'b1;
        shadow[o][p].number = 5'(number[4 * o + p]);
      end
    end
  endfunction

  // Identity crossbar: every slice of optical lane o from host lane o, with
  // shuffled optical-side numbers
  function automatic void plan_identity();
    int number [PCS_LANES];
    int t;
    int k;
    for (int n = 0; n < PCS_LANES; n++) number[n] = n;
    for (int n = PCS_LANES - 1; n > 0; n--) begin
      k = random.below(n + 1);
      t = number[n];
      number[n] = number[k];
      number[k] = t;
    end
    shadow = '0;
    for (int o = 0; o < LANES; o++)
      for (int p = 0; p < SLICES; p++) begin
        shadow[o][p].source = 3'(o);
        shadow[o][p].used   = 1'b1;
        shadow[o][p].number = 5'(number[4 * o + p]);
      end
  endfunction

  // Stream index of the PCS lane at interleave position g of host lane h in
  // the coming word; valid for comparing lanes whose words move on together
  function automatic longint lane_index(int h, int g);
    longint u;
    for (int s = 0; s < SLICES; s++) begin
      u = 20 * stimulus.word[h] + s + stimulus.boundary[h];
      if (u % 4 == g) return u / 4 - stimulus.delay[h][g];
    end
    return 0;
  endfunction

  // Stream index of the latest (latest = 1) or the earliest PCS lane of the hosts
  function automatic longint hosts_index(logic [7:0] hosts, bit latest);
    longint best;
    bit     any;
    best = 0;
    any  = 0;
    for (int h = 0; h < LANES; h++)
      for (int g = 0; g < SLICES; g++)
        if (hosts[h] && (!any || (latest ? lane_index(h, g) < best : lane_index(h, g) > best))) begin
          best = lane_index(h, g);
          any  = 1;
        end
    return best;
  endfunction

  // Words from a stream index back to a later one, rounded up
  function automatic int words_apart(longint ahead, longint behind);
    return int'((ahead - behind + 4) / 5);
  endfunction

  // Words by which the latest slice of the retained host lanes trails the
  // latest of the used ones on the read side. A slice word leaves the ingress
  // rotator one host word after the word that holds its position 0, so each
  // PCS lane counts from the host word that carries the index at position 0
  // of a read word, by default the last one read. All these lanes run at
  // full rate.
  function automatic int retained_words(logic [7:0] retained, logic [7:0] used, longint read = -1);
    longint arrival;
    longint latest [2];
    bit     any    [2];
    any = '{0, 0};
    latest = '{0, 0};
    if (read < 0) read = scoreboard.last_read;
    for (int h = 0; h < LANES; h++)
      for (int g = 0; g < SLICES; g++) begin
        arrival = (4 * (read + stimulus.delay[h][g]) + g - stimulus.boundary[h]) / 20 -
                  stimulus.word[h];
        for (int k = 0; k < 2; k++)
          if ((k == 0 ? retained[h] : used[h]) && (!any[k] || arrival > latest[k])) begin
            latest[k] = arrival;
            any[k]    = 1;
          end
      end
    return int'(latest[0] - latest[1]);
  endfunction

  function automatic void plan_offsets(bit randomize);
    for (int o = 0; o < LANES; o++) slot_offset[o] = randomize ? random.below(20) : 0;
  endfunction

  // Optical lanes that carry a slice of host lane h
  function automatic logic [7:0] lanes_fed_by(int h, lane_map_t map);
    logic [7:0] lanes;
    lanes = '0;
    for (int o = 0; o < LANES; o++)
      for (int p = 0; p < SLICES; p++)
        if (map[o][p].used && map[o][p].source == 3'(h)) lanes[o] = 1'b1;
    return lanes;
  endfunction

  function automatic logic [31:0] slices_of(logic [7:0] hosts);
    logic [31:0] mask;
    mask = '0;
    for (int h = 0; h < LANES; h++) if (hosts[h]) mask[4 * h +: 4] = 4'hf;
    return mask;
  endfunction

  // A fault on host lane h: its optical lanes may drop and its PCS lanes may mismatch
  function automatic void allow_fault(int h, bit mismatch, bit on);
    logic [7:0] lanes;
    lanes = lanes_fed_by(h, scoreboard.map_active) | lanes_fed_by(h, scoreboard.map_pending);
    for (int o = 0; o < LANES; o++) if (lanes[o]) scoreboard.may_drop[o] = on;
    if (mismatch)
      for (int g = 0; g < SLICES; g++) scoreboard.fault_lane[stimulus.lane[h][g]] = on;
  endfunction

  function automatic void clear_faults();
    for (int o = 0; o < LANES; o++) scoreboard.may_drop[o] = 0;
    for (int n = 0; n < PCS_LANES; n++) scoreboard.fault_lane[n] = 0;
  endfunction

  // FLOWS

  // Both resets from time zero, longer than their minimum
  task automatic power_up();
    model.period_length[0] = period;
    for (int h = 0; h < LANES; h++)
      $display("PLAN host lane %0d: PCS lanes %0d %0d %0d %0d delayed %0d %0d %0d %0d symbols, slices %0d %0d %0d %0d, lead %0d words, boundary %0d, slot offset %0d",
               h, stimulus.lane[h][0], stimulus.lane[h][1], stimulus.lane[h][2], stimulus.lane[h][3],
               stimulus.delay[h][0], stimulus.delay[h][1], stimulus.delay[h][2], stimulus.delay[h][3],
               slice_lanes[h][0], slice_lanes[h][1], slice_lanes[h][2], slice_lanes[h][3],
               lead[h], stimulus.boundary[h], slot_offset[h]);
    for (int o = 0; o < LANES; o++)
      $display("PLAN optical lane %0d: slices from host lanes %0d %0d %0d %0d, used %b", o, shadow[o][0].source,
               shadow[o][1].source, shadow[o][2].source, shadow[o][3].source,
               {shadow[o][3].used, shadow[o][2].used, shadow[o][1].used, shadow[o][0].used});
    core_rst_n = 0;
    ring_rst_n = 0;
    ring_reset_at = 0;
    host_on = 1;
    fork
      begin
        core_cycles(32);
        check_on = 1;
        scoreboard.quiet = 1;
        core_cycles(150);
        scoreboard.quiet = 0;
      end
      begin
        repeat (20) @(posedge ring_clk);
        #(1.9);
        ring_rst_n = 1;
        ring_monitor_on = 1;
      end
      begin
        core_cycles(90);
        #(0.23);
        core_rst_n = 1;
      end
    join
    repeat (4) @(posedge ring_clk);
  endtask

  // Ring-side configuration: lanes, lane map and its commit while no slice
  // can be aligned, then the AM period. Without commit_too the shadow waits
  // for a later commit and the active map stays empty.
  task automatic configure(bit slice_lanes_too, bit commit_too = 1);
    int tag;
    if (period_first) post_write(NODE_GLOBAL, REG_AM_PERIOD, 32'(period));
    for (int h = 0; h < LANES; h++) begin
      if (slice_lanes_too && slice_lanes_word(h) != {3'b0, 5'(4 * h + 3), 3'b0, 5'(4 * h + 2),
                                                       3'b0, 5'(4 * h + 1), 3'b0, 5'(4 * h)})
        ring_post(OP_WRITE, NODE_LANE + h, REG_SLICE_LANES, slice_lanes_word(h), RESP_DONE, tag);
      if (slot_offset[h] != 0)
        ring_post(OP_WRITE, NODE_LANE + h, REG_SLOT_OFFSET, 32'(slot_offset[h]), RESP_DONE, tag);
      for (int p = 0; p < SLICES; p++) model.slice_lane[h][p] = slice_lanes[h][p];
      model.slot_offset[h] = slot_offset[h];
    end
    write_shadow();
    if (commit_too) begin
      commit();
      wait_resolved(1);
      note("commit applied");
    end
    if (!period_first) ring_write(NODE_GLOBAL, REG_AM_PERIOD, 32'(period));
  endtask

  // Bring-up to every slice of the running host lanes aligned
  task automatic bring_up(logic [7:0] running, bit slice_lanes_too);
    configure(slice_lanes_too);
    note("configured");
    wait_aligned(slices_of(running));
    $display("PHASE aligned at cycle %0d", core_cycle);
    if (dump) dump_registers("aligned");
    core_cycles(2 * am_cycles());
  endtask

  // Checked steady window: no skip, latency limit, every lane of serving in service
  task automatic steady(int cycles, logic [7:0] serving, string name, bit latency = 1, bit named_aligned = 1);
    longint      reads;
    longint      blanks;
    longint      gaps;
    logic [31:0] events;
    scoreboard.skip_allowed  = 0;
    scoreboard.latency_check = latency;
    reads  = scoreboard.reads;
    blanks = scoreboard.blanks;
    gaps   = live_gaps();
    fork
      ring_read(NODE_GLOBAL, REG_EVENTS, events);
      core_cycles(cycles);
    join
    for (int o = 0; o < LANES; o++)
      if (serving[o] && !scoreboard.in_service[o])
        bench_fail($sformatf("%s: optical lane %0d is not in service", name, o));
    if (scoreboard.reads == reads) bench_fail($sformatf("%s: no valid optical word", name));
    // Without valid gaps the read side reads in every cycle
    if (live_gaps() == gaps && scoreboard.blanks != blanks)
      bench_fail($sformatf("%s: %0d blank cycles without a valid gap", name, scoreboard.blanks - blanks));
    $display("STEADY %s: %0d cycles, %0d reads, %0d blank cycles, latest-slice latency %0d",
             name, cycles, scoreboard.reads - reads, scoreboard.blanks - blanks, scoreboard.latency_now);
    // No count moves, and every slice that the active map names stays aligned
    // (or, with named_aligned low, some stays out)
    expect_register(NODE_GLOBAL, REG_EVENTS, events, $sformatf("%s: EVENTS", name), 32'h3f);
    expect_register(NODE_GLOBAL, REG_STATUS, named_aligned ? 32'h30 : 32'h10, $sformatf("%s: STATUS", name), 32'h30);
    scoreboard.latency_check = 0;
    scoreboard.skip_allowed  = 1;
  endtask

  // Valid gaps so far on host lanes that are not dead
  function automatic longint live_gaps();
    longint total;
    total = 0;
    for (int h = 0; h < LANES; h++) if (!stimulus.dead[h]) total += stimulus.gaps[h];
    return total;
  endfunction

  // Source period change at an AM start that no lane has reached
  function automatic void source_period(int value);
    longint newest;
    longint start;
    newest = 0;
    for (int h = 0; h < LANES; h++) if (stimulus.newest(h) > newest) newest = stimulus.newest(h);
    start = model.next_am(newest + 5);
    model.add_period(start, value);
  endfunction

  // AM period change in mid-traffic; the core first, then the source
  task automatic change_period(int value, bit twice, logic [7:0] running, logic [7:0] serving);
    int tag;
    scoreboard.free = 1;
    if (twice) begin
      // Two writes to one node inside one round trip
      ring_post(OP_WRITE, NODE_GLOBAL, REG_AM_PERIOD, 32'(value - 1), RESP_DONE, tag);
      ring_post(OP_WRITE, NODE_GLOBAL, REG_AM_PERIOD, 32'(value), RESP_DONE, tag);
      ring_drain();
    end else begin
      ring_write(NODE_GLOBAL, REG_AM_PERIOD, 32'(value));
    end
    period = value;
    expect_register(NODE_GLOBAL, REG_AM_PERIOD, 32'(value), "AM_PERIOD");
    wait_unaligned(slices_of(running));
    source_period(value);
    wait_aligned(slices_of(running));
    core_cycles(2 * am_cycles());
    scoreboard.free = 0;
    steady(5 * am_cycles(), serving, $sformatf("period %0d", value));
  endtask

  // Core reset of the given length with both edges off the clock edges
  task automatic core_reset(int cycles, real phase, int quiet_after = 100);
    scoreboard.free = 1;
    @(posedge core_clk);
    #(phase);
    core_rst_n = 0;
    core_reset_cycle = core_cycle;
    note("core reset asserted");
    // Two synchronizer edges, the partition reset register and the optical
    // output register: no valid word from the fourth edge on
    core_cycles(CORE_RESET_REACH);
    scoreboard.quiet = 1;
    core_cycles(cycles - CORE_RESET_REACH);
    #(core_period - phase - 0.05);
    core_rst_n = 1;
    scoreboard.core_reset(status_commit_pending);
    core_cycles(quiet_after);
    scoreboard.quiet = 0;
  endtask

  // Ring reset of the given length; the ring monitor decides from the pin
  // which frames in flight come back
  task automatic ring_reset(int cycles, bit disrupt);
    @(posedge ring_clk);
    #(1.7);
    ring_rst_n    = 0;
    ring_reset_at = ring_cycle;
    scoreboard.ring_reset();
    while (ring_cycle - ring_reset_at < cycles) @(posedge ring_clk);
    #(2.3);
    ring_rst_n = 1;
    // The snapshot of the reset values follows within a few cycles
    if (disrupt) scoreboard.free = 1;
    // Ring-side registers are back at their reset values
    period = RESET_PERIOD;
    for (int h = 0; h < LANES; h++) begin
      for (int p = 0; p < SLICES; p++) slice_lanes[h][p] = 4 * h + p;
      slot_offset[h] = 0;
    end
    shadow = '0;
    repeat (12) @(posedge ring_clk);
  endtask

  // Every register at its reset value; the active map as the core holds it
  task automatic expect_reset_values(bit core_too);
    logic [31:0] status;
    expect_register(NODE_GLOBAL, REG_ID, BLOCK_ID, "ID");
    expect_register(NODE_GLOBAL, REG_CONTROL, 32'h0, "CONTROL");
    expect_register(NODE_GLOBAL, REG_AM_PERIOD, 32'(RESET_PERIOD), "AM_PERIOD");
    expect_register(NODE_GLOBAL, REG_REFUSED, 32'h0, "REFUSED");
    read_status(status);
    if (status[2:0] != 3'b000) bench_fail($sformatf("STATUS %08h after reset", status));
    for (int o = 0; o < LANES; o++) begin
      for (int p = 0; p < SLICES; p++)
        expect_register(NODE_MAP, 4 * (4 * o + p), 32'h0, $sformatf("SHADOW[%0d][%0d]", o, p));
      expect_register(NODE_LANE + o, REG_SLICE_LANES,
                      {3'b0, 5'(4 * o + 3), 3'b0, 5'(4 * o + 2), 3'b0, 5'(4 * o + 1), 3'b0, 5'(4 * o)},
                      $sformatf("LANE[%0d].SLICE_LANES", o));
      expect_register(NODE_LANE + o, REG_SLOT_OFFSET, 32'h0, $sformatf("LANE[%0d].SLOT_OFFSET", o));
    end
    if (core_too) begin
      expect_active_map();
      for (int h = 0; h < LANES; h++) begin
        expect_register(NODE_LANE + h, REG_LOCK_LOSS, 32'h0, $sformatf("LANE[%0d].LOCK_LOSS", h));
        expect_register(NODE_LANE + h, REG_OVERFLOW, 32'h0, $sformatf("LANE[%0d].OVERFLOW", h));
        expect_register(NODE_LANE + h, REG_DROPS, 32'h0, $sformatf("LANE[%0d].DROPS", h));
        expect_register(NODE_LANE + h, REG_ERRORS, 32'h0, $sformatf("LANE[%0d].ERRORS", h));
      end
    end
  endtask

  // Lock state of every running lane: all phases locked and all slices aligned
  task automatic expect_locked(logic [7:0] running);
    logic [31:0] phases;
    for (int h = 0; h < LANES; h++) begin
      if (!running[h]) continue;
      expect_register(NODE_LANE + h, REG_LOCK, 32'h0000_f00f, $sformatf("LANE[%0d].LOCK", h));
      phases = '0;
      for (int f = 0; f < SLICES; f++)
        phases[8 * f +: 5] = 5'(stimulus.lane[h][(f + stimulus.boundary[h]) % 4]);
      expect_register(NODE_LANE + h, REG_PHASE_LANES, phases, $sformatf("LANE[%0d].PHASE_LANES", h));
    end
  endtask

  // STATUS pins against the registers they mirror, at a quiet moment
  task automatic expect_status_pins();
    logic [31:0] status;
    logic [31:0] events;
    logic        aligned;
    logic        pending;
    logic        current;
    logic        error;
    aligned = status_aligned;
    pending = status_commit_pending;
    current = status_core_current;
    error   = status_error;
    read_status(status);
    ring_read(NODE_GLOBAL, REG_EVENTS, events);
    if (aligned == status_aligned && aligned != status[5])
      bench_fail($sformatf("status_aligned %0d, STATUS[5] %0d", aligned, status[5]));
    if (pending == status_commit_pending && pending != status[0])
      bench_fail($sformatf("status_commit_pending %0d, STATUS[0] %0d", pending, status[0]));
    if (current == status_core_current && current != status[3])
      bench_fail($sformatf("status_core_current %0d, STATUS[3] %0d", current, status[3]));
    if (error == status_error && error != (|events[5:0]))
      bench_fail($sformatf("status_error %0d, EVENTS %02h", error, events[7:0]));
  endtask

  // Counters and state, printed for diagnosis
  task automatic dump_registers(string name);
    logic [31:0] data [6];
    logic [31:0] global [3];
    ring_read(NODE_GLOBAL, REG_STATUS, global[0]);
    ring_read(NODE_GLOBAL, REG_ALIGNED, global[1]);
    ring_read(NODE_GLOBAL, REG_EVENTS, global[2]);
    $display("DUMP %s cycle %0d: STATUS %08h ALIGNED %08h EVENTS %02h", name, core_cycle, global[0],
             global[1], global[2]);
    for (int h = 0; h < LANES; h++) begin
      for (int k = 0; k < 6; k++) ring_read(NODE_LANE + h, REG_LOCK + 4 * k, data[k]);
      $display("DUMP %s lane %0d: LOCK %04h PHASE_LANES %08h LOCK_LOSS %08h OVERFLOW %08h DROPS %08h ERRORS %08h",
               name, h, data[0][15:0], data[1], data[2], data[3], data[4], data[5]);
    end
  endtask

  task automatic clear_events();
    ring_write(NODE_GLOBAL, REG_EVENTS, 32'hff);
  endtask

  // Wait until host lane h has sent the given number of words past its AM
  task automatic wait_lane_after_am(int h, int words);
    longint newest;
    forever begin
      @(posedge core_clk);
      newest = stimulus.newest(h);
      if (newest - model.last_am(newest) >= 5 * words &&
          newest - model.last_am(newest) < 5 * words + 10) break;
    end
  endtask

  // Wait until every host lane has taken valid gaps at count AMs
  task automatic wait_am_gaps(int count);
    longint limit;
    bit     done;
    limit = core_cycle + (count + 2) * am_cycles();
    do begin
      @(posedge core_clk);
      done = 1;
      for (int h = 0; h < LANES; h++) if (stimulus.am_gapped[h] < count) done = 0;
    end while (!done && core_cycle < limit);
    for (int h = 0; h < LANES; h++)
      if (stimulus.am_gapped[h] < count)
        bench_fail($sformatf("host lane %0d took gaps at %0d AMs of %0d", h, stimulus.am_gapped[h], count));
    // The last AM's words of the PCS lanes that lag
    core_cycles(20);
  endtask

  // Position of the coming read-side AM, from the scoreboard's read point
  function automatic int coming_position(output longint distance);
    longint a;
    a = model.next_am(scoreboard.last_read + 4);
    distance = (a - scoreboard.last_read) / 5;
    return int'(positive_mod(a - scoreboard.last_read, 5));
  endfunction

  // TIMED CONTROL WRITES
  // A CONTROL write is timed from the host side: the read side reads an AM
  // word a fixed number of cycles after the latest slice that paces it has
  // captured that AM's word (CONTROL_REACH).

  // Rising core_clk edge at which core_cycle took a known value
  real    edge_time;
  longint edge_cycle;

  task automatic mark_edge();
    @(posedge core_clk);
    #(0.2);
    edge_time  = $realtime - 0.2;
    edge_cycle = core_cycle;
  endtask

  // Core cycle at which the latest PCS lane of hosts captures the word that
  // holds stream index a, every lane of hosts at full rate. Valid in the
  // cycle of mark_edge, when the coming host word is the one for the next edge.
  function automatic longint capture_cycle(logic [7:0] hosts, longint a);
    return edge_cycle + 1 + (a - hosts_index(hosts, 1)) / 5;
  endfunction

  // Falling ring_clk edge nearest to the rising core_clk edge of cycle at,
  // and how far from it in core cycles
  function automatic real ring_edge_near(longint at, output real error);
    real when;
    real fall;
    when  = edge_time + real'(at - edge_cycle) * core_period;
    fall  = RING_PHASE + ring_period * $floor((when - RING_PHASE) / ring_period + 0.5);
    error = (fall - when) / core_period;
    return fall;
  endfunction

  // Core cycle in which the core takes a CONTROL write with byte 0 set at the
  // falling ring_clk edge at time fall
  function automatic longint take_cycle(real fall);
    return edge_cycle + CONTROL_TAKE + longint'($floor((fall - edge_time) / core_period - TAKE_STEP));
  endfunction

  // CONTROL write with byte 0 set at the falling ring_clk edge at time fall
  task automatic control_at(logic [31:0] value, real fall, output int tag);
    if ($realtime > fall - 0.01) bench_fail($sformatf("CONTROL %0d due at %.3f ns, sent late", value, fall));
    while ($realtime < fall - ring_period - 0.01) @(negedge ring_clk);
    ring_post(OP_WRITE, NODE_GLOBAL, REG_CONTROL, value, RESP_DONE, tag);
  endtask

  // TESTS

  // Sustained traffic on all eight lanes; the figures
  task automatic test_workload();
    real         gbps;
    logic [31:0] events_before;
    logic [31:0] events_after;
    period = 1504;
    plan_lanes(1);
    plan_skew(5, 8, 60);
    // The latest lane: all four PCS lanes aligned to each other
    stimulus.boundary[5] = 0;
    for (int g = 0; g < SLICES; g++) stimulus.delay[5][g] = 0;
    plan_map(5, -1, -1);
    plan_offsets(1);
    slot_offset[5] = 18;
    scoreboard.latest_host = 5;
    power_up();
    bring_up(8'hff, 1);
    expect_status_pins();
    ring_read(NODE_GLOBAL, REG_EVENTS, events_before);

    scoreboard.measuring = 1;
    steady(2400, 8'hff, "workload");
    scoreboard.measuring = 0;

    gbps = scoreboard.throughput(core_period);
    $display("FIGURE throughput_gbps %0.2f", gbps);
    $display("FIGURE latency_cycles %0d", scoreboard.latency_figure);
    if (gbps < 1700.0) bench_fail($sformatf("throughput %0.2f Gb/s is below 1700", gbps));
    if (scoreboard.latency_figure > LATENCY_LIMIT || scoreboard.latency_figure <= 0)
      bench_fail($sformatf("latency of the latest lane is %0d cycles", scoreboard.latency_figure));

    ring_read(NODE_GLOBAL, REG_EVENTS, events_after);
    if (events_after[6:0] != events_before[6:0])
      bench_fail($sformatf("EVENTS changed from %02h to %02h in steady traffic", events_before, events_after));
    expect_register(NODE_GLOBAL, REG_ALIGNED, 32'hffff_ffff, "ALIGNED");
    expect_register(NODE_GLOBAL, REG_STATUS, 32'h0000_007a, "STATUS", 32'h0000_007f);
    expect_locked(8'hff);
    expect_active_map();
    expect_status_pins();
  endtask

  // Hold every lane until all have lost as many words as the one that lost most
  task automatic rebalance(longint start_gaps [LANES]);
    longint most;
    most = 0;
    for (int h = 0; h < LANES; h++) if (stimulus.gaps[h] - start_gaps[h] > most) most = stimulus.gaps[h] - start_gaps[h];
    for (int h = 0; h < LANES; h++) stimulus.hold[h] = int'(most - (stimulus.gaps[h] - start_gaps[h]));
    core_cycles(most + 20);
  endtask

  // Valid gaps on an early lane, on the latest lane and on two latest lanes
  task automatic test_gaps();
    longint start_gaps [LANES];
    longint blanks;
    period = 1500;
    plan_lanes(0);
    plan_skew(2, 30, 50);
    // Lane 6 ties with lane 2 as latest; lane 4 leads by 12 words
    lead[6] = 0;
    stimulus.word[6] = BASE_WORD;
    stimulus.boundary[6] = stimulus.boundary[2];
    for (int g = 0; g < SLICES; g++) stimulus.delay[6][g] = stimulus.delay[2][g];
    lead[4] = 12;
    stimulus.word[4] = BASE_WORD + 12;
    plan_map(-1, -1, -1);
    plan_offsets(1);
    power_up();
    bring_up(8'hff, 0);
    steady(600, 8'hff, "before gaps");
    clear_events();

    // Early lane: random gaps, then one gap that outlasts its lead
    scoreboard.latency_check = 1;
    scoreboard.skip_allowed  = 0;
    for (int h = 0; h < LANES; h++) start_gaps[h] = stimulus.gaps[h];
    stimulus.gap_permille[4] = 40;
    core_cycles(200);
    stimulus.gap_permille[4] = 0;
    stimulus.hold[4] = 16;
    core_cycles(60);
    rebalance(start_gaps);
    steady(300, 8'hff, "after gaps on an early lane");

    // One of the two latest lanes
    scoreboard.latency_check = 1;
    scoreboard.skip_allowed  = 0;
    for (int h = 0; h < LANES; h++) start_gaps[h] = stimulus.gaps[h];
    blanks = scoreboard.blanks;
    stimulus.gap_permille[2] = 50;
    core_cycles(500);
    stimulus.gap_permille[2] = 0;
    // Each gap of the latest lane stops the read side
    if (scoreboard.blanks - blanks < (stimulus.gaps[2] - start_gaps[2]) / 2)
      bench_fail($sformatf("%0d gaps on the latest lane gave only %0d blank cycles",
                           stimulus.gaps[2] - start_gaps[2], scoreboard.blanks - blanks));
    $display("GAPS latest lane: %0d gaps, %0d blank cycles", stimulus.gaps[2] - start_gaps[2],
             scoreboard.blanks - blanks);
    rebalance(start_gaps);
    steady(300, 8'hff, "after gaps on the latest lane");

    // Both latest lanes, gaps independent of each other
    scoreboard.latency_check = 1;
    scoreboard.skip_allowed  = 0;
    for (int h = 0; h < LANES; h++) start_gaps[h] = stimulus.gaps[h];
    stimulus.gap_permille[2] = 40;
    stimulus.gap_permille[6] = 40;
    core_cycles(600);
    stimulus.gap_permille[2] = 0;
    stimulus.gap_permille[6] = 0;
    rebalance(start_gaps);
    steady(600, 8'hff, "after gaps on both latest lanes");

    // Every host lane: a gap before and after each AM word, six AMs in a row.
    // A lane that took the gap's data into its lock would miss every AM and
    // lose lock at the third.
    scoreboard.latency_check = 1;
    scoreboard.skip_allowed  = 0;
    for (int h = 0; h < LANES; h++) begin
      start_gaps[h] = stimulus.gaps[h];
      stimulus.gaps_at_ams(h, 6, 1, 1);
    end
    wait_am_gaps(6);
    for (int h = 0; h < LANES; h++)
      $display("GAPS at AM words, host lane %0d: %0d gaps at %0d AMs", h, stimulus.gaps[h] - start_gaps[h],
               stimulus.am_gapped[h]);
    rebalance(start_gaps);
    steady(600, 8'hff, "after gaps at AM words");
    for (int h = 0; h < LANES; h++)
      expect_register(NODE_LANE + h, REG_LOCK_LOSS, 32'h0, $sformatf("LANE[%0d].LOCK_LOSS after gaps at AM words", h));
    expect_locked(8'hff);
    for (int h = 0; h < LANES; h++) begin
      expect_register(NODE_LANE + h, REG_DROPS, 32'h0, $sformatf("LANE[%0d].DROPS", h));
      expect_register(NODE_LANE + h, REG_OVERFLOW, 32'h0, $sformatf("LANE[%0d].OVERFLOW", h));
    end
    expect_register(NODE_GLOBAL, REG_EVENTS, 32'h0, "EVENTS after valid gaps", 32'h3f);

    // Half the host lanes quiet at a time: each of their slices holds the
    // reads up once it runs empty and leaves by one gap drop, and returns
    for (int half = 0; half < 2; half++) begin
      scoreboard.free = 1;
      for (int h = 4 * half; h < 4 * half + 4; h++) begin
        allow_fault(h, 0, 1);
        stimulus.retrain(h, random.between(200, 320), stimulus.boundary[h], 0);
      end
      core_cycles(320);
      for (int h = 4 * half; h < 4 * half + 4; h++) wait_counts(h, REG_DROPS, 1);
      wait_aligned(32'hffff_ffff);
      core_cycles(2 * am_cycles());
      clear_faults();
      scoreboard.free = 0;
      steady(600, 8'hff, $sformatf("after gap drops on host lanes %0d to %0d", 4 * half, 4 * half + 3));
    end
    for (int h = 0; h < LANES; h++)
      expect_register(NODE_LANE + h, REG_DROPS, 32'h0101_0101, $sformatf("LANE[%0d].DROPS after gap drops", h));
    expect_register(NODE_GLOBAL, REG_EVENTS, 32'h04, "EVENTS after gap drops", 32'h1f);
    expect_status_pins();
  endtask

  // AM periods of every residue mod 5
  task automatic test_period();
    period = 1500;
    plan_lanes(1);
    plan_skew(3, 4, 50);
    plan_map(-1, -1, -1);
    plan_offsets(1);
    power_up();
    bring_up(8'hff, 1);
    steady(3 * am_cycles(), 8'hff, "period 1500");
    // Below the minimum is refused
    ring_write(NODE_GLOBAL, REG_AM_PERIOD, 32'd1499, RESP_REFUSED);
    ring_write(NODE_GLOBAL, REG_AM_PERIOD, 32'd0, RESP_REFUSED);
    expect_register(NODE_GLOBAL, REG_AM_PERIOD, 32'd1500, "AM_PERIOD");
    steady(200, 8'hff, "after refused period writes");
    change_period(1501, 0, 8'hff, 8'hff);
    change_period(1503, 1, 8'hff, 8'hff);
    change_period(1509, 0, 8'hff, 8'hff);
    change_period(1512, 0, 8'hff, 8'hff);
  endtask

  // Lanes locking one AM period apart, a commit that adds a lane, skew steps
  task automatic test_skew();
    int order [LANES];
    int step;
    int stall;
    longint stalls;
    longint blanks;
    period = 1500;
    plan_lanes(0);
    plan_skew(6, 10, 40);
    plan_map(-1, 6, 6);
    plan_offsets(1);
    for (int h = 0; h < LANES; h++) begin
      stimulus.dead[h] = 1;
      order[h] = (h * 5 + 3) % LANES;
    end
    power_up();
    configure(0);
    for (int k = 0; k < LANES; k++) begin
      for (int h = 0; h < LANES; h++) if (order[h] == k) stimulus.dead[h] = 0;
      core_cycles(am_cycles());
    end
    wait_aligned(32'hf0ff_ffff);
    core_cycles(2 * am_cycles());
    // Once words flow, the read side stalls only for late slices, each time
    // until they mark their AM. In all that comes to the lead of the first
    // lane to join over the latest, and two cycles a join.
    stall = 0;
    for (int h = 0; h < LANES; h++) if (lead[h] > stall) stall = lead[h];
    stall += 2 * LANES;
    $display("STALLS after the first valid word: %0d cycles, at most %0d", scoreboard.blanks - scoreboard.first_blanks,
             stall);
    if (scoreboard.blanks - scoreboard.first_blanks > stall)
      bench_fail($sformatf("the read side stalled %0d cycles while lanes joined, more than %0d",
                           scoreboard.blanks - scoreboard.first_blanks, stall));
    // The latest host lane is unused, so it never stalls the read side: it
    // stays unaligned, and the used lanes keep the latency limit
    expect_register(NODE_GLOBAL, REG_ALIGNED, 32'hf0ff_ffff, "ALIGNED with host lane 6 unused");
    steady(600, 8'hbf, "host lane 6 unaligned and unused");

    // A valid gap on the unused latest lane changes nothing
    clear_events();
    stimulus.hold[6] = 8;
    core_cycles(am_cycles());
    expect_register(NODE_GLOBAL, REG_ALIGNED, 32'hf0ff_ffff, "ALIGNED after a valid gap on host lane 6");
    expect_register(NODE_LANE + 6, REG_DROPS, 32'h0, "LANE[6].DROPS after a valid gap");
    expect_register(NODE_LANE + 6, REG_OVERFLOW, 32'h0, "LANE[6].OVERFLOW after a valid gap");
    expect_register(NODE_GLOBAL, REG_EVENTS, 32'h00, "EVENTS after a valid gap on host lane 6", 32'h7f);
    steady(300, 8'hbf, "after a valid gap on host lane 6");

    // A commit that names host lane 6: it joins before the commit applies,
    // which stalls the read side once, for its lateness behind the latest
    // used lane and two cycles
    for (int p = 0; p < SLICES; p++) begin
      shadow[6][p].source = 3'd6;
      shadow[6][p].used   = 1'b1;
      shadow[6][p].number = 5'(24 + p);
    end
    write_shadow_entry(6, 0);
    write_shadow_entry(6, 1);
    write_shadow_entry(6, 2);
    write_shadow_entry(6, 3);
    stall  = words_apart(hosts_index(8'hbf, 1), hosts_index(8'h40, 1)) + 2;
    stalls = scoreboard.stalls;
    blanks = scoreboard.blanks;
    commit();
    wait_resolved(1);
    $display("STALLS while host lane 6 joined: %0d stalls of %0d cycles in all, at most one of %0d",
             scoreboard.stalls - stalls, scoreboard.blanks - blanks, stall);
    if (scoreboard.stalls - stalls != 1)
      bench_fail($sformatf("the read side stalled %0d times while host lane 6 joined, not once", scoreboard.stalls - stalls));
    if (scoreboard.blanks - blanks > stall)
      bench_fail($sformatf("the read side stalled %0d cycles while host lane 6 joined, more than %0d",
                           scoreboard.blanks - blanks, stall));
    core_cycles(am_cycles());
    steady(600, 8'hff, "host lane 6 in use");
    expect_active_map();

    // Step forward on lane 2 in mid-traffic
    allow_fault(2, 1, 1);
    stimulus.step(2, 3);
    wait_counts(2, REG_LOCK_LOSS, 1);
    wait_aligned(32'hffff_ffff);
    core_cycles(am_cycles());
    clear_faults();
    steady(600, 8'hff, "after a step forward");

    // Step back to ten words later than the latest lane
    step = lead[2] + 3 + 10;
    allow_fault(2, 1, 1);
    stimulus.step(2, -step);
    core_cycles(4 * am_cycles());
    wait_counts(2, REG_LOCK_LOSS, 2);
    wait_aligned(32'hffff_ffff);
    core_cycles(am_cycles());
    clear_faults();
    steady(600, 8'hff, "after a step back");
    expect_locked(8'hff);
  endtask

  // Ring behaviour: addresses, reset values, two writes in one round trip,
  // refusals while a commit is pending, a withdraw
  task automatic test_ring();
    logic [31:0] data;
    int          tag;
    bit          ended;
    period = 1500;
    plan_lanes(0);
    plan_skew(1, 4, 40);
    plan_map(-1, 7, 7);
    plan_offsets(1);
    stimulus.dead[7] = 1;
    power_up();

    // Reset values, read-only and unused addresses, frames no node serves
    expect_reset_values(0);
    post_write(NODE_GLOBAL, REG_ID, 32'h0, RESP_REFUSED | RESP_BAD);
    post_write(NODE_GLOBAL, REG_STATUS, 32'hff, RESP_REFUSED | RESP_BAD);
    post_write(NODE_GLOBAL, REG_REFUSED, 32'hff, RESP_REFUSED | RESP_BAD);
    post_write(NODE_GLOBAL, REG_ALIGNED, 32'hff, RESP_REFUSED | RESP_BAD);
    post_write(NODE_MAP, 'h80, 32'h1ff, RESP_REFUSED | RESP_BAD);
    post_write(NODE_LANE + 3, REG_LOCK, 32'hffff, RESP_REFUSED | RESP_BAD);
    post_write(NODE_LANE + 3, REG_DROPS, 32'hffff, RESP_REFUSED | RESP_BAD);
    expect_register(NODE_GLOBAL, REG_ID, BLOCK_ID, "ID after a write");
    expect_register(NODE_GLOBAL, REG_REFUSED, 32'h0, "REFUSED after a write");
    expect_register(NODE_MAP, 'h80, 32'h0, "ACTIVE[0][0] after a write");
    expect_register(NODE_LANE + 3, REG_DROPS, 32'h0, "LANE[3].DROPS after a write");
    post_read(NODE_GLOBAL, 'h1c, RESP_BAD);
    post_read(NODE_GLOBAL, 'hfc, RESP_BAD);
    post_read(NODE_GLOBAL, 'h02, RESP_BAD);
    post_write(NODE_GLOBAL, 'h20, 32'h1, RESP_BAD);
    post_read(NODE_LANE + 7, 'h20, RESP_BAD);
    post_write(NODE_LANE + 0, 'h44, 32'h1, RESP_BAD);
    ring_post(OP_READ, 10, REG_ID, 32'h1234_5678, RESP_NONE, tag);
    ring_post(OP_WRITE, 15, REG_ID, 32'h8765_4321, RESP_NONE, tag);
    ring_post(OP_NONE, NODE_GLOBAL, REG_ID, 32'h5555_aaaa, RESP_NONE, tag);
    ring_post(OP_OTHER, NODE_MAP, 'h00, 32'haaaa_5555, RESP_NONE, tag);
    ring_drain();
    // Undefined bits read as zero
    post_write(NODE_MAP, 4 * 9, 32'hffff_ffff);
    expect_register(NODE_MAP, 4 * 9, 32'h0000_01ff, "SHADOW[2][1] undefined bits");
    post_write(NODE_LANE + 5, REG_SLICE_LANES, 32'hffff_ffff);
    expect_register(NODE_LANE + 5, REG_SLICE_LANES, 32'h1f1f_1f1f, "SLICE_LANES undefined bits");
    write_slice_lanes(5);
    expect_register(NODE_LANE + 5, REG_SLICE_LANES, slice_lanes_word(5), "LANE[5].SLICE_LANES");
    // A withdraw with no commit pending
    withdraw();
    expect_register(NODE_GLOBAL, REG_STATUS, 32'h0, "STATUS after a lone withdraw", 32'h7);

    // Software order: the period first, the map and its commit once slices
    // have aligned unused; the commit must still apply
    for (int h = 0; h < LANES; h++) begin
      for (int p = 0; p < SLICES; p++) model.slice_lane[h][p] = slice_lanes[h][p];
      model.slot_offset[h] = slot_offset[h];
      if (slot_offset[h] != 0) post_write(NODE_LANE + h, REG_SLOT_OFFSET, 32'(slot_offset[h]));
    end
    write_period(period);
    forever begin
      ring_read(NODE_GLOBAL, REG_ALIGNED, data);
      if (data != 0) break;
    end
    note("first slices aligned before any commit");
    write_shadow();
    commit();
    wait_commit_end(1, 10 * am_cycles() / 1000 + 4, ended);
    if (!ended) begin
      // Recover: a core reset applies the pending commit at once
      core_reset(CORE_RESET_MIN, 0.37);
      wait_resolved(1);
      scoreboard.free = 0;
    end
    note("commit applied");
    wait_aligned(32'h0fff_ffff);
    core_cycles(2 * am_cycles());
    steady(600, 8'h7f, "ring bring-up");

    // Two writes to one node inside one round trip
    shadow[2][1].number = 5'd17;
    ring_post(OP_WRITE, NODE_MAP, 4 * 9, entry_word(shadow[2][1]) ^ 32'h0000_0150, RESP_DONE, tag);
    ring_post(OP_WRITE, NODE_MAP, 4 * 9, entry_word(shadow[2][1]), RESP_DONE, tag);
    ring_post(OP_READ, NODE_MAP, 4 * 9, 32'h0, RESP_DONE, tag, 1, entry_word(shadow[2][1]));
    ring_drain();

    // Commit naming the dead host lane 7: it stays pending
    for (int p = 0; p < SLICES; p++) begin
      shadow[7][p].source = 3'd7;
      shadow[7][p].used   = 1'b1;
      shadow[7][p].number = 5'(31 - p);
    end
    for (int p = 0; p < SLICES; p++) write_shadow_entry(7, p);
    commit();
    core_cycles(am_cycles());
    expect_register(NODE_GLOBAL, REG_STATUS, 32'h1, "STATUS with a commit pending", 32'h1);
    if (!status_commit_pending) bench_fail("status_commit_pending low with a commit pending");
    // Shadow writes and a second commit are refused and counted
    ring_write(NODE_MAP, 4 * 9, 32'h0, RESP_REFUSED);
    ring_write(NODE_MAP, 4 * 30, 32'h0, RESP_REFUSED);
    ring_write(NODE_GLOBAL, REG_CONTROL, 32'h1, RESP_REFUSED);
    expect_register(NODE_GLOBAL, REG_REFUSED, 32'h3, "REFUSED");
    expect_register(NODE_MAP, 4 * 9, entry_word(shadow[2][1]), "SHADOW[2][1] after a refused write");
    expect_register(NODE_MAP, 4 * 30, entry_word(shadow[7][2]), "SHADOW[7][2] after a refused write");
    steady(300, 8'h7f, "commit pending");
    // The withdraw ends it
    withdraw();
    wait_resolved(0);
    expect_register(NODE_GLOBAL, REG_STATUS, 32'h4, "STATUS after a withdraw", 32'h7);
    if (status_commit_pending) bench_fail("status_commit_pending high after a withdraw");
    shadow[7][3].number = 5'd3;
    write_shadow_entry(7, 3);
    expect_register(NODE_MAP, 4 * 31, entry_word(shadow[7][3]), "SHADOW[7][3] after the withdraw");
    expect_active_map();
    steady(300, 8'h7f, "after the withdraw");

    // Host lane 7 comes up and the commit applies at an AM at position 0
    stimulus.dead[7] = 0;
    commit();
    wait_resolved(1);
    expect_active_map();
    wait_aligned(32'hffff_ffff);
    core_cycles(am_cycles());
    steady(600, 8'hff, "host lane 7 committed");
    expect_register(NODE_GLOBAL, REG_REFUSED, 32'h3, "REFUSED at the end");
    expect_status_pins();
  endtask

  // Slot offsets 0, 16, 17 and 19 with a period of 3 mod 5
  task automatic test_offsets();
    int values [LANES];
    period = 1503;
    plan_lanes(1);
    plan_skew(0, 4, 60);
    plan_map(-1, -1, -1);
    values = '{0, 16, 17, 19, 1, 4, 11, 15};
    for (int o = 0; o < LANES; o++) slot_offset[o] = values[(o + 3) % LANES];
    power_up();
    ring_write(NODE_LANE + 2, REG_SLOT_OFFSET, 32'd20, RESP_REFUSED);
    ring_write(NODE_LANE + 2, REG_SLOT_OFFSET, 32'd31, RESP_REFUSED);
    expect_register(NODE_LANE + 2, REG_SLOT_OFFSET, 32'd0, "SLOT_OFFSET after refused writes");
    bring_up(8'hff, 1);
    for (int o = 0; o < LANES; o++)
      expect_register(NODE_LANE + o, REG_SLOT_OFFSET, 32'(slot_offset[o]), $sformatf("LANE[%0d].SLOT_OFFSET", o));
    steady(6 * am_cycles(), 8'hff, "slot offsets");
  endtask

  // Core reset alone in mid-traffic, with a commit pending and without
  task automatic test_reset_core();
    logic [31:0] data;
    logic [31:0] events;
    period = 1500;
    plan_lanes(0);
    plan_skew(4, 6, 50);
    plan_map(-1, 7, 7);
    plan_offsets(1);
    stimulus.dead[7] = 1;
    power_up();
    bring_up(8'h7f, 0);
    steady(600, 8'h7f, "before core reset");
    clear_events();

    // Counts to clear: the latest lane leaves by a gap drop
    allow_fault(4, 0, 1);
    stimulus.retrain(4, 160, stimulus.boundary[4], 0);
    core_cycles(400);
    wait_counts(4, REG_DROPS, 1);

    // Commit naming the dead lane stays pending into the reset
    for (int p = 0; p < SLICES; p++) begin
      shadow[7][p].source = 3'd7;
      shadow[7][p].used   = 1'b1;
      shadow[7][p].number = 5'(28 + p);
    end
    for (int p = 0; p < SLICES; p++) write_shadow_entry(7, p);
    commit();
    core_cycles(200);
    expect_register(NODE_GLOBAL, REG_STATUS, 32'h1, "STATUS with a commit pending", 32'h1);

    // Core reset at its minimum length
    fork
      core_reset(CORE_RESET_MIN, 0.31);
      begin
        core_cycles(40);
        read_status(data);
        if (data[3]) bench_fail($sformatf("STATUS[3] high during core reset: %08h", data));
        if (status_core_current) bench_fail("status_core_current high during core reset");
      end
    join
    // The pending commit applies at once
    wait_resolved(1);
    ring_read(NODE_GLOBAL, REG_EVENTS, events);
    if (!events[7]) bench_fail($sformatf("EVENTS[7] not set by the core reset: %02h", events));
    expect_active_map();
    for (int h = 0; h < LANES; h++) begin
      expect_register(NODE_LANE + h, REG_DROPS, 32'h0, $sformatf("LANE[%0d].DROPS after core reset", h));
      expect_register(NODE_LANE + h, REG_LOCK_LOSS, 32'h0, $sformatf("LANE[%0d].LOCK_LOSS after core reset", h));
    end
    clear_faults();
    stimulus.dead[7] = 0;
    wait_aligned(32'hffff_ffff);
    core_cycles(2 * am_cycles());
    scoreboard.free = 0;
    steady(600, 8'hff, "after core reset with a pending commit");
    expect_register(NODE_GLOBAL, REG_STATUS, 32'h8, "STATUS[3] after core reset", 32'h8);

    // Core reset without a pending commit clears the active map
    core_reset(CORE_RESET_MIN, 0.62);
    wait_aligned(32'hffff_ffff);
    core_cycles(2 * am_cycles());
    scoreboard.free = 0;
    scoreboard.quiet = 1;
    core_cycles(2 * am_cycles());
    scoreboard.quiet = 0;
    expect_active_map();
    commit();
    wait_resolved(1);
    core_cycles(am_cycles());
    steady(600, 8'hff, "after core reset and a new commit");
    expect_status_pins();
  endtask

  // Ring reset alone in mid-traffic; the core keeps running with its map
  task automatic test_reset_ring();
    lane_map_t kept;
    logic [31:0] data;
    period = 1500;
    plan_lanes(0);
    plan_skew(6, 4, 50);
    plan_map(-1, 7, 7);
    plan_offsets(0);
    stimulus.dead[7] = 1;
    power_up();
    bring_up(8'h7f, 0);
    steady(600, 8'h7f, "before ring reset");
    kept = scoreboard.map_active;

    // A commit pending on the dead lane, which the ring reset clears
    for (int p = 0; p < SLICES; p++) begin
      shadow[7][p].source = 3'd7;
      shadow[7][p].used   = 1'b1;
      shadow[7][p].number = 5'(16 + p);
    end
    for (int p = 0; p < SLICES; p++) write_shadow_entry(7, p);
    commit();
    core_cycles(200);

    // The core keeps every word through the ring reset. Frames go round back
    // to back, and the reset starts once at each cycle of the seven-cycle
    // frame stream, so that both of its ends meet every byte of a frame.
    scoreboard.skip_allowed = 0;
    ring_streaming = 1;
    fork
      ring_stream();
    join_none
    wait (ring_stream_origin >= 0);
    for (int phase = 0; phase < 7; phase++) begin
      while (positive_mod(ring_cycle - ring_stream_origin, 7) != phase) @(posedge ring_clk);
      ring_reset(RING_RESET_MIN, 1);
    end
    ring_streaming = 0;
    wait (!ring_stream_busy);
    ring_drain();
    $display("RING %0d frames cleared by the ring resets", ring_cleared);
    if (ring_cleared < 7) bench_fail($sformatf("only %0d frames met the ring resets", ring_cleared));
    // Registers back at reset values, the active map as the core holds it
    expect_reset_values(0);
    expect_active_map();
    if (scoreboard.map_active != kept) bench_fail("the active map changed in a ring reset");
    // The snapshot of the reset values brings the reset period, 16384, and
    // the lanes lock and align again at it
    wait_unaligned(32'hffff_ffff);
    source_period(RESET_PERIOD);
    stimulus.dead[7] = 0;
    wait_aligned(32'hffff_ffff);
    core_cycles(am_cycles() / 2);
    scoreboard.free = 0;
    steady(600, 8'h7f, "after ring reset, at the reset period");
    read_status(data);
    if (data[2:0] != 3'b000) bench_fail($sformatf("STATUS %08h: the commit request survived the ring reset", data));
    expect_active_map();
    expect_status_pins();
  endtask

  // Random start state, then both resets, twice
  task automatic test_reset_both();
    logic [31:0] events;
    // Random traffic and ring bytes before any reset
    core_rst_n = 1;
    ring_rst_n = 1;
    host_on = 1;
    stimulus.gap_permille = '{300, 300, 300, 300, 300, 300, 300, 300};
    for (int k = 0; k < 40; k++) begin
      @(negedge ring_clk);
      ring_in_valid = random.below(4) != 0;
      ring_in_data  = 8'(random.next());
    end
    @(negedge ring_clk);
    ring_in_valid = 0;
    stimulus.gap_permille = '{0, 0, 0, 0, 0, 0, 0, 0};
    period = 1500;
    plan_lanes(1);
    plan_skew(0, 4, 50);
    plan_map(-1, -1, -1);
    plan_offsets(1);

    // Core first, ring after; each at its minimum
    #(0.37);
    core_rst_n = 0;
    #(5.5);
    ring_rst_n = 0;
    ring_reset_at = ring_cycle;
    fork
      begin
        core_cycles(32);
        check_on = 1;
        scoreboard.quiet = 1;
        core_cycles(CORE_RESET_MIN - 32);
        #(0.29);
        core_rst_n = 1;
      end
      begin
        while (ring_cycle - ring_reset_at < RING_RESET_MIN) @(posedge ring_clk);
        #(2.3);
        ring_rst_n = 1;
        ring_monitor_on = 1;
        ring_send(frame_of(OP_READ, NODE_GLOBAL, REG_ID, 0), RESP_DONE, 1, BLOCK_ID, 0, 1);
      end
    join
    core_cycles(100);
    scoreboard.quiet = 0;
    scoreboard.free = 1;
    expect_reset_values(1);
    bring_up(8'hff, 1);
    scoreboard.free = 0;
    steady(600, 8'hff, "after reset from a random state");

    // Both in mid-traffic, ring first, overlapping
    @(posedge ring_clk);
    #(0.9);
    ring_drain();
    ring_rst_n = 0;
    ring_reset_at = ring_cycle;
    scoreboard.ring_reset();
    #(31.3);
    fork
      core_reset(CORE_RESET_MIN, 0.44);
      begin
        while (ring_cycle - ring_reset_at < RING_RESET_MIN) @(posedge ring_clk);
        #(2.3);
        ring_rst_n = 1;
        ring_send(frame_of(OP_READ, NODE_GLOBAL, REG_ID, 0), RESP_DONE, 1, BLOCK_ID, 0, 1);
      end
    join
    for (int h = 0; h < LANES; h++) begin
      for (int p = 0; p < SLICES; p++) begin
        model.slice_lane[h][p] = 4 * h + p;
      end
      model.slot_offset[h] = 0;
    end
    scoreboard.map_active = '0;
    repeat (12) @(posedge ring_clk);
    expect_reset_values(1);
    ring_read(NODE_GLOBAL, REG_EVENTS, events);
    plan_offsets(1);
    plan_map(-1, -1, -1);
    for (int h = 0; h < LANES; h++) for (int p = 0; p < SLICES; p++) slice_lanes[h][p] = stimulus.lane[h][p];
    bring_up(8'hff, 1);
    scoreboard.free = 0;
    steady(600, 8'hff, "after both resets");
  endtask

  // Core reset swept over the ring-to-core snapshot of a commit
  task automatic test_reset_sweep();
    int          first;
    int          last;
    int          window;
    longint      mark;
    lane_map_t   in_force;
    logic [31:0] data;
    period = 1500;
    plan_lanes(0);
    plan_skew(2, 4, 40);
    plan_map(-1, -1, -1);
    plan_offsets(1);
    power_up();
    configure(0);

    // Handshake window: from byte 4 of a write until STATUS[3] is high again
    fork
      ring_send(frame_of(OP_WRITE, NODE_LANE + 1, REG_SLOT_OFFSET, 32'(slot_offset[1])), RESP_DONE, 0, 0, 0, 1);
    join_none
    repeat (5) @(negedge ring_clk);
    @(posedge ring_clk);
    mark = core_cycle;
    while (status_core_current) @(posedge core_clk);
    while (!status_core_current) @(posedge core_clk);
    window = int'(core_cycle - mark);
    $display("HANDSHAKE window of %0d core cycles after byte 4", window);
    if (window < 16 || window > 400) bench_fail($sformatf("snapshot handshake of %0d cycles", window));
    if (!$value$plusargs("sweep_first=%d", first)) first = 0;
    if (!$value$plusargs("sweep_last=%d", last)) last = window + 8;
    for (int k = first; k <= last; k++) begin
      shadow[0][0].number = shadow[0][0].number ^ 5'h15;
      post_write(NODE_MAP, 0, entry_word(shadow[0][0]));
      // Reference: the edge that takes byte 4 of the commit frame, one ring
      // cycle before the global node holds the whole write
      fork
        ring_send(frame_of(OP_WRITE, NODE_GLOBAL, REG_CONTROL, 32'h1), RESP_DONE, 0, 0, 0, 1);
      join_none
      repeat (5) @(negedge ring_clk);
      @(posedge ring_clk);
      mark = core_cycle;
      scoreboard.commit_issued(shadow);
      while (core_cycle < mark + k) @(posedge core_clk);
      core_reset(CORE_RESET_MIN, 0.2 + 0.05 * (k & 7), 30);
      while (status_commit_pending) @(posedge ring_clk);
      read_status(data);
      if (data[2:0] != 3'b010) bench_fail($sformatf("STATUS %08h after a reset at %0d", data, k));
      scoreboard.commit_applied();
      in_force = scoreboard.map_in_force();
      expect_register(NODE_MAP, 'h80, entry_word(in_force[0][0]),
                      $sformatf("ACTIVE[0][0] after a reset at %0d", k));
      while (!status_core_current) @(posedge ring_clk);
    end
    // A reset after the last commit resolved leaves the map empty
    if (scoreboard.map_active != shadow) begin
      commit();
      wait_resolved(1);
    end
    expect_active_map();
    wait_aligned(32'hffff_ffff);
    core_cycles(2 * am_cycles());
    scoreboard.free = 0;
    steady(600, 8'hff, "after the reset sweep");
  endtask

  // Newest stream index that any host lane has sent
  function automatic longint newest_sent();
    longint newest;
    newest = 0;
    for (int h = 0; h < LANES; h++) if (stimulus.newest(h) > newest) newest = stimulus.newest(h);
    return newest;
  endfunction

  // Each round, the PCS lane of slice p on host lanes 1 to 7 misses the AMs
  // at start and the next two, and loses lock at the third. Its phase hunts at
  // the fourth AM, verifies at the fifth and sets the slice's offset at the
  // sixth, which the slice joins at. Rounds start at least five AMs apart, at
  // the first AM that gives the join AM the round's position on the read side.
  task automatic relock_slices();
    longint start    [8];
    int     slice    [8];
    int     position [8];
    longint next;
    longint join_am;
    longint limit;
    int     tries;
    for (int h = 1; h < LANES; h++) allow_fault(h, 0, 1);
    next = model.next_am(newest_sent() + 200);
    for (int round = 0; round < 8; round++) begin
      slice[round]    = round % SLICES;
      position[round] = (round < SLICES) ? 4 : 1;
      tries = 0;
      while (positive_mod(next + 5 * period - scoreboard.last_read, 5) != position[round] && tries < 5) begin
        next = next + period;
        tries++;
      end
      if (tries == 5) bench_fail($sformatf("period %0d never puts an AM at position %0d", period, position[round]));
      start[round] = next;
      for (int h = 1; h < LANES; h++)
        for (int k = 0; k < 3; k++)
          stimulus.add_am_error(slice_lanes[h][slice[round]], next + k * period, (k == 2) ? 2 : 1 + (h + k) % 2);
      next = next + 5 * period;
    end

    for (int round = 0; round < 8; round++) begin
      join_am = start[round] + 5 * period;
      limit   = core_cycle + (join_am - scoreboard.last_read) / 5 + 2 * am_cycles();
      while (scoreboard.last_read < join_am + 100 && core_cycle < limit) @(posedge core_clk);
      for (int o = 0; o < LANES; o++) begin
        if (scoreboard.map_active[o][slice[round]].source == 3'd0) continue;
        if (!scoreboard.in_service[o] || model.last_am(scoreboard.entry_read[o] + 4) != join_am)
          bench_fail($sformatf("optical lane %0d: slice %0d of host lane %0d did not join at the AM at position %0d, stream index %0d (%s, last entered at read word %0d)",
                               o, slice[round], scoreboard.map_active[o][slice[round]].source, position[round],
                               join_am, scoreboard.in_service[o] ? "in service" : "not in service",
                               scoreboard.entry_read[o]));
      end
      $display("RELOCK slice %0d of host lanes 1 to 7 joined at the AM at position %0d, cycle %0d", slice[round],
               position[round], core_cycle);
    end
    wait_aligned(32'hffff_ffff);
    core_cycles(2 * am_cycles());
    clear_faults();
    steady(600, 8'hff, "after the slices of host lanes 1 to 7 joined again");
  endtask

  // Quiet lane, late relock with P mod 5 = 1, commit at position 3, recovery
  task automatic test_faults();
    longint   distance;
    longint   skips;
    longint   limit;
    longint   first;
    longint   other;
    longint   blanks;
    int       stall;
    logic [31:0] missing;
    lane_map_t next;
    logic [31:0] data;
    logic [31:0] saved;
    period = 1501;
    plan_lanes(1);
    plan_skew(0, 8, 40);
    lead[3] = 30;
    stimulus.word[3] = BASE_WORD + 30;
    plan_map(-1, -1, -1);
    plan_offsets(1);
    power_up();
    bring_up(8'hff, 1);
    steady(600, 8'hff, "before faults");
    clear_events();

    // AM errors on the PCS lanes of host lane 0: one or two misses in a row
    // keep lock and alignment, and the remap hides the wrong symbol 0. Every
    // PCS lane of the other host lanes misses two AMs in a row, one of them
    // with another lane's number, which must not become the phase's number.
    first = model.next_am(stimulus.newest(0) + 200);
    stimulus.add_am_error(stimulus.lane[0][0], first, 1);
    stimulus.add_am_error(stimulus.lane[0][1], first, 2);
    stimulus.add_am_error(stimulus.lane[0][1], first + period, 1);
    stimulus.add_am_error(stimulus.lane[0][2], first, 1);
    stimulus.add_am_error(stimulus.lane[0][2], first + 2 * period, 2);
    stimulus.add_am_error(stimulus.lane[0][3], first + period, 2);
    other = model.next_am(newest_sent() + 200);
    for (int h = 1; h < LANES; h++) begin
      for (int g = 0; g < SLICES; g++) begin
        stimulus.add_am_error(stimulus.lane[h][g], other, 1 + (h + g) % 2);
        stimulus.add_am_error(stimulus.lane[h][g], other + period, 2 - (h + g) % 2);
      end
    end
    steady(4 * am_cycles(), 8'hff, "AM errors on every host lane");
    for (int h = 0; h < LANES; h++)
      expect_register(NODE_LANE + h, REG_LOCK_LOSS, 32'h0,
                      $sformatf("LANE[%0d].LOCK_LOSS after one and two misses", h));
    expect_locked(8'hff);

    // Three misses in a row lose lock, one PCS lane an AM after the other, so
    // that each slice leaves and joins again on its own at another position
    allow_fault(0, 0, 1);
    first = model.next_am(stimulus.newest(0) + 200);
    for (int g = 0; g < SLICES; g++)
      for (int k = 0; k < 3; k++)
        stimulus.add_am_error(stimulus.lane[0][g], first + (g + k) * period, 1 + (g + k) % 2);
    wait_counts(0, REG_LOCK_LOSS, 1);
    wait_aligned(32'hffff_ffff);
    core_cycles(2 * am_cycles());
    clear_faults();
    steady(600, 8'hff, "after three missed AMs on host lane 0");
    expect_register(NODE_LANE + 0, REG_LOCK_LOSS, 32'h0101_0101, "LANE[0].LOCK_LOSS after three misses");
    expect_register(NODE_LANE + 0, REG_DROPS, 32'h0, "LANE[0].DROPS after three misses");

    // Host lane 0 leaves by missing slices and comes back while its next two
    // AMs miss. A slice whose offset was set at a missed AM is no candidate,
    // so the read side stalls once, for the lateness of lane 0 behind the
    // next latest lane, and two cycles.
    allow_fault(0, 0, 1);
    saved = slice_lanes_word(0);
    ring_write(NODE_LANE + 0, REG_SLICE_LANES, slice_lanes_word(1));
    wait_unaligned(32'h0000_000f);
    core_cycles(am_cycles());
    wait_lane_after_am(0, 10);
    blanks = scoreboard.blanks;
    ring_write(NODE_LANE + 0, REG_SLICE_LANES, saved);
    first = model.next_am(stimulus.newest(0));
    for (int g = 0; g < SLICES; g++)
      for (int k = 0; k < 2; k++) stimulus.add_am_error(stimulus.lane[0][g], first + k * period, 1 + (g + k) % 2);
    wait_aligned(32'hffff_ffff);
    stall = 1000;
    for (int h = 1; h < LANES; h++) if (lead[h] < stall) stall = lead[h];
    stall += 2;
    $display("STALLS while host lane 0 joined again: %0d cycles, at most %0d", scoreboard.blanks - blanks, stall);
    if (scoreboard.blanks - blanks > stall)
      bench_fail($sformatf("the read side stalled %0d cycles while host lane 0 joined again, more than %0d",
                           scoreboard.blanks - blanks, stall));
    core_cycles(2 * am_cycles());
    clear_faults();
    steady(600, 8'hff, "after host lane 0 joined again");

    // Each slice of host lane 0 leaves alone and joins again alone, at an AM
    // word at position 1 to 4, where only the positions before the AM are
    // not valid
    for (int p = 0; p < SLICES; p++) begin
      allow_fault(0, 0, 1);
      missing = saved;
      missing[8 * p +: 5] = 5'(slice_lanes[1][0]);
      ring_write(NODE_LANE + 0, REG_SLICE_LANES, missing);
      wait_unaligned(32'h1 << p);
      forever begin
        wait_lane_after_am(0, 10);
        if (positive_mod(model.next_am(stimulus.newest(0)) - scoreboard.last_read, 5) == p + 1) break;
      end
      ring_write(NODE_LANE + 0, REG_SLICE_LANES, saved);
      wait_aligned(32'h0000_000f);
      core_cycles(am_cycles() / 2);
      clear_faults();
    end
    steady(600, 8'hff, "after the slices of host lane 0 joined alone");

    // Slice p of host lanes 1 to 7 loses lock and joins again, with the AM of
    // its join at position 4 and then at position 1. Host lane 0 keeps its
    // slices, so one optical lane stays in service and each other optical
    // lane has one slice out.
    relock_slices();
    expect_locked(8'hff);
    for (int h = 1; h < LANES; h++) begin
      expect_register(NODE_LANE + h, REG_LOCK_LOSS, 32'h0202_0202,
                      $sformatf("LANE[%0d].LOCK_LOSS after two relocks of each slice", h));
      expect_register(NODE_LANE + h, REG_DROPS, 32'h0, $sformatf("LANE[%0d].DROPS after the relocks", h));
      expect_register(NODE_LANE + h, REG_OVERFLOW, 32'h0, $sformatf("LANE[%0d].OVERFLOW after the relocks", h));
    end
    clear_events();

    // One quiet host lane; the other seven keep running
    allow_fault(3, 0, 1);
    wait_lane_after_am(3, 40);
    stimulus.retrain(3, 1000, stimulus.boundary[3], 0);
    note("host lane 3 quiet for 1000 cycles, 40 words after its AM");
    core_cycles(1000);
    wait_counts(3, REG_LOCK_LOSS, 1);
    wait_aligned(32'hffff_ffff);
    core_cycles(2 * am_cycles());
    clear_faults();
    steady(600, 8'hff, "after a quiet lane");
    for (int h = 0; h < LANES; h++) begin
      ring_read(NODE_LANE + h, REG_DROPS, data);
      if (h == 3 && (data[7:0] == 0 || data[15:8] == 0 || data[23:16] == 0 || data[31:24] == 0))
        bench_fail($sformatf("LANE[3].DROPS %08h: the quiet lane did not leave by gap drop", data));
      if (h != 3 && data != 0) bench_fail($sformatf("LANE[%0d].DROPS %08h: a running lane left", h, data));
      if (h != 3) expect_register(NODE_LANE + h, REG_OVERFLOW, 32'h0, $sformatf("LANE[%0d].OVERFLOW", h));
    end
    ring_read(NODE_GLOBAL, REG_EVENTS, data);
    if (!data[2]) bench_fail($sformatf("EVENTS %02h: no gap drop recorded", data));
    if (data[1] || data[0]) bench_fail($sformatf("EVENTS %02h: an underflow or overflow recorded", data));
    if (!status_error) bench_fail("status_error low with EVENTS set");
    clear_events();
    core_cycles(40);
    expect_status_pins();

    // A late slice relocks 20 words later than the read side
    allow_fault(6, 0, 1);
    stimulus.retrain(6, 600, stimulus.boundary[6], -(lead[6] + 20));
    lead[6] = -20;
    core_cycles(600);
    wait_counts(6, REG_LOCK_LOSS, 1);
    wait_aligned(32'hffff_ffff);
    core_cycles(2 * am_cycles());
    clear_faults();
    steady(900, 8'hff, "after a late relock");

    // A commit while the coming AM is at position 3
    next = shadow;
    for (int p = 0; p < SLICES; p++) begin
      next[1][p] = shadow[4][p];
      next[4][p] = shadow[1][p];
      next[1][p].number = shadow[1][p].number;
      next[4][p].number = 5'(shadow[4][p].number ^ 5'h1f);
    end
    shadow = next;
    for (int p = 0; p < SLICES; p++) begin
      write_shadow_entry(1, p);
      write_shadow_entry(4, p);
    end
    forever begin
      @(posedge core_clk);
      if (scoreboard.known && coming_position(distance) == 3 && distance > 200) break;
    end
    commit();
    forever begin
      @(posedge core_clk);
      if (coming_position(distance) == 4) break;
    end
    read_status(data);
    if (!data[0]) bench_fail($sformatf("the commit applied at an AM at position 3: STATUS %08h", data));
    wait_resolved(1);
    if (positive_mod(scoreboard.switch_index - scoreboard.last_read, 5) != 0)
      bench_fail("the commit did not switch at a read word");
    $display("COMMIT switched at stream index %0d", scoreboard.switch_index);
    steady(600, 8'hff, "after a commit at position 3");

    // The latest lane leaves: latency recovery gives the delay back
    skips = scoreboard.skips;
    allow_fault(6, 0, 1);
    // Its slices ask for PCS lanes that host lane 6 does not carry
    saved = slice_lanes_word(6);
    ring_write(NODE_LANE + 6, REG_SLICE_LANES, slice_lanes_word(7));
    wait_unaligned(32'h0f00_0000);
    scoreboard.host_out[6] = 1;
    // The slices still aligned lead the read side by 20 words or more and mark
    // every AM in time, so the first AM after the lane has left gives the skip
    limit = core_cycle + am_cycles() + 40;
    while (scoreboard.skips == skips && core_cycle < limit) @(posedge core_clk);
    if (scoreboard.skips == skips)
      bench_fail("no latency recovery within an AM period of the latest lane leaving");
    scoreboard.latency_check = 1;
    core_cycles(am_cycles());
    $display("STEADY latest lane gone: latest-slice latency %0d", scoreboard.latency_now);
    scoreboard.latency_check = 0;
    ring_read(NODE_GLOBAL, REG_EVENTS, data);
    if (!data[6]) bench_fail($sformatf("EVENTS %02h: no latency recovery recorded", data));
    scoreboard.host_out[6] = 0;
    ring_write(NODE_LANE + 6, REG_SLICE_LANES, saved);
    wait_aligned(32'hffff_ffff);
    core_cycles(2 * am_cycles());
    clear_faults();
    steady(600, 8'hff, "after the latest lane returned");
  endtask

  // Phase change after a retrain; a commit naming a dead lane, withdrawn
  task automatic test_retrain();
    logic [31:0] data;
    period = 1503;
    plan_lanes(0);
    plan_skew(5, 6, 50);
    stimulus.boundary[2] = 0;
    plan_map(-1, 7, 7);
    plan_offsets(1);
    stimulus.dead[7] = 1;
    power_up();
    bring_up(8'h7f, 0);
    steady(600, 8'h7f, "before the retrain");
    expect_locked(8'h7f);

    // PCS lanes of host lane 2 arrive as 11, 8, 9, 10
    allow_fault(2, 0, 1);
    stimulus.retrain(2, 300, 3, 2);
    note("retrain of host lane 2 to phases 11, 8, 9, 10");
    core_cycles(300);
    wait_counts(2, REG_LOCK_LOSS, 1);
    note("host lane 2 lost lock");
    wait_aligned(32'h0fff_ffff);
    note("host lane 2 aligned again");
    core_cycles(2 * am_cycles());
    clear_faults();
    steady(900, 8'h7f, "after a phase change");
    expect_register(NODE_LANE + 2, REG_PHASE_LANES, 32'h0a09_080b, "LANE[2].PHASE_LANES");
    expect_locked(8'h7f);

    // A commit naming the dead host lane 7 stays pending; the withdraw ends it
    for (int p = 0; p < SLICES; p++) begin
      shadow[7][p].source = 3'd7;
      shadow[7][p].used   = 1'b1;
      shadow[7][p].number = 5'(20 + p);
    end
    for (int p = 0; p < SLICES; p++) write_shadow_entry(7, p);
    commit();
    core_cycles(3 * am_cycles());
    read_status(data);
    if (!data[0]) bench_fail($sformatf("the commit naming a dead lane ended: STATUS %08h", data));
    if (!status_commit_pending) bench_fail("status_commit_pending low with a commit pending");
    shadow[7][0].number = 5'd9;
    write_shadow_entry(7, 0, RESP_REFUSED);
    shadow[7][0].number = 5'd20;
    withdraw();
    wait_resolved(0);
    shadow[7][0].number = 5'd9;
    write_shadow_entry(7, 0);
    expect_register(NODE_MAP, 4 * 28, entry_word(shadow[7][0]), "SHADOW[7][0] after the withdraw");
    expect_register(NODE_GLOBAL, REG_REFUSED, 32'h1, "REFUSED");
    expect_active_map();
    steady(600, 8'h7f, "after the withdraw");
    expect_status_pins();
  endtask

  // Skew inside the stated range: the eight host lanes start together at full
  // rate, four of them 100 to 110 words behind the other four. Each trial
  // after the first follows a core reset, with a new skew and a new group of
  // late lanes. Every slice must align within six AM periods, whichever lanes
  // lock first, with no skip; then a word every cycle.
  task automatic test_skew_range();
    int          trials;
    int          skew;
    int          words;
    int          stall;
    int          took;
    logic [7:0]  late;
    longint      base;
    longint      start;
    longint      reads;
    longint      blanks;
    longint      skips;
    longint      skipped;
    logic [31:0] aligned;
    bit          all;
    if (!$value$plusargs("trials=%d", trials)) trials = 8;
    period = 1751;
    plan_lanes(0);
    plan_identity();
    plan_offsets(1);
    for (int h = 0; h < LANES; h++) stimulus.dead[h] = 1;
    power_up();
    configure(0);
    for (int trial = 0; trial < trials; trial++) begin
      if (trial > 0) begin
        for (int h = 0; h < LANES; h++) stimulus.dead[h] = 1;
        core_reset(CORE_RESET_MIN, 0.2 + 0.07 * trial);
        commit();
        wait_resolved(1);
      end
      // The first trial is the reported case: host lanes 0, 2, 4 and 5 106
      // words behind lanes 1, 3, 6 and 7
      if (trial == 0) begin
        skew = 106;
        late = 8'b0011_0101;
      end else begin
        skew = random.between(100, 110);
        late = '0;
        while ($countones(late) < 4) late[random.below(LANES)] = 1'b1;
      end
      base = 0;
      for (int h = 0; h < LANES; h++) if (stimulus.word[h] > base) base = stimulus.word[h];
      base += random.below(am_cycles());
      for (int h = 0; h < LANES; h++) begin
        lead[h] = late[h] ? 0 : skew;
        stimulus.word[h]     = base + lead[h];
        stimulus.boundary[h] = random.below(20);
        for (int g = 0; g < SLICES; g++) stimulus.delay[h][g] = random.below(5);
      end
      words = words_apart(hosts_index(8'hff, 0), hosts_index(8'hff, 1));
      if (words > 117) bench_fail($sformatf("trial %0d: the plan puts %0d words between the PCS lanes", trial, words));
      scoreboard.free = 0;
      clear_events();
      skips   = scoreboard.skips;
      skipped = scoreboard.skipped;
      scoreboard.skip_allowed = 0;

      // All eight start in the same cycle
      reads  = scoreboard.reads;
      blanks = -1;
      for (int h = 0; h < LANES; h++) stimulus.dead[h] = 0;
      start = core_cycle;
      note($sformatf("trial %0d: host lanes %08b start %0d words behind the others", trial, late, skew));
      all = 0;
      while (!all && core_cycle - start < 6 * am_cycles()) begin
        @(posedge core_clk);
        if (blanks < 0 && scoreboard.reads != reads) blanks = scoreboard.blanks;
        all = 1;
        for (int o = 0; o < LANES; o++) if (!scoreboard.in_service[o]) all = 0;
      end
      took = int'(core_cycle - start);
      if (all) begin
        // Once words flow, the read side stalls only for late slices, for no
        // more than the skew and two cycles a join
        stall = words + 2 * LANES;
        $display("TRIAL %0d: host lanes %08b %0d words behind the others, %0d words from the latest PCS lane to the earliest; every lane in service after %0d cycles (%0d.%0d AM periods), %0d stall cycles, at most %0d",
                 trial, late, skew, words, took, took / am_cycles(), 10 * (took % am_cycles()) / am_cycles(),
                 scoreboard.blanks - blanks, stall);
        if (scoreboard.blanks - blanks > stall)
          bench_fail($sformatf("trial %0d: the read side stalled %0d cycles while lanes joined, more than %0d",
                               trial, scoreboard.blanks - blanks, stall));
        steady(2 * am_cycles(), 8'hff, $sformatf("trial %0d", trial));
        expect_register(NODE_GLOBAL, REG_ALIGNED, 32'hffff_ffff, $sformatf("trial %0d: ALIGNED", trial));
      end else begin
        ring_read(NODE_GLOBAL, REG_ALIGNED, aligned);
        bench_fail($sformatf("trial %0d: ALIGNED %08h six AM periods after the host lanes started, host lanes %08b %0d words behind the others (%0d words from the latest PCS lane to the earliest); %0d skips passed over %0d words",
                             trial, aligned, late, skew, words, scoreboard.skips - skips,
                             scoreboard.skipped - skipped));
      end
      $display("TRIAL %0d: %0d skips over %0d words", trial, scoreboard.skips - skips, scoreboard.skipped - skipped);
      // Nothing overflowed, underflowed, dropped, lost lock or recovered
      expect_register(NODE_GLOBAL, REG_EVENTS, 32'h0, $sformatf("trial %0d: EVENTS", trial), 32'h7f);
      ring_drain();
      scoreboard.skip_allowed = 1;
    end
  endtask

  // Host lane q quiet: once its slices have left by one gap drop, the delay
  // of that stall goes back by latency recovery. Until then the lanes that
  // do not use host lane q are dark only in that one stall, which ends when a
  // slice reaches 116 words. The recovery waits for the gap drop, so the
  // cycles of the stall after the last mark of the coming AM go back at the
  // AM after it: one skip, or two one AM apart, pass over as many words as
  // the stall lasted. Returns one AM period after the first skip.
  task automatic gap_drop_recovery(string name, longint dark, longint stalls, longint skips, longint skipped);
    longint limit;
    longint stall;
    limit = core_cycle + 3 * am_cycles();
    while (scoreboard.skips == skips && core_cycle < limit) @(posedge core_clk);
    stall = scoreboard.watch_dark - dark;
    if (scoreboard.skips == skips) begin
      bench_fail($sformatf("%s: no latency recovery within three AM periods", name));
    end else begin
      limit = scoreboard.skip_cycle + am_cycles() + 20;
      while (core_cycle < limit) @(posedge core_clk);
    end
    $display("QUIET %s: the other lanes dark in %0d cycles in %0d stalls, then %0d skips over %0d words", name,
             stall, scoreboard.stalls - stalls, scoreboard.skips - skips, scoreboard.skipped - skipped);
    if (scoreboard.stalls - stalls != 1)
      bench_fail($sformatf("%s: %0d stalls before the recovery, not the one of the gap drop", name,
                           scoreboard.stalls - stalls));
    if (stall > 116)
      bench_fail($sformatf("%s: the other lanes dark in %0d cycles before the recovery, more than 116", name, stall));
    if (scoreboard.watch_dark - dark != stall)
      bench_fail($sformatf("%s: the other lanes dark in %0d cycles after the recovery", name,
                           scoreboard.watch_dark - dark - stall));
    if (scoreboard.skips - skips > 2 || scoreboard.skipped - skipped != stall)
      bench_fail($sformatf("%s: %0d skips over %0d words gave back a stall of %0d cycles", name,
                           scoreboard.skips - skips, scoreboard.skipped - skipped, stall));
  endtask

  // A quiet host lane, a retrained one and an unused one beyond the skew range
  // never stall the read side after the gap drop: the other lanes deliver a
  // word every cycle and lose none
  task automatic test_quiet_lane();
    int          q;
    logic [7:0]  others;
    longint      start;
    longint      dark;
    longint      stalls;
    longint      skips;
    longint      skipped;
    period = 1633;
    q = 2;
    plan_lanes(0);
    plan_skew(5, 8, 40);
    lead[q] = 24;
    stimulus.word[q] = BASE_WORD + 24;
    plan_identity();
    plan_offsets(1);
    power_up();
    bring_up(8'hff, 0);
    steady(600, 8'hff, "before the quiet lane");
    others = ~(8'h1 << q);
    scoreboard.watched = others;

    // Retrain: quiet for 1,000 cycles while the line moves on, back at its
    // place with its word boundary moved. Its phases miss three AMs, lock
    // again, and its slices join on time.
    clear_events();
    allow_fault(q, 0, 1);
    dark    = scoreboard.watch_dark;
    stalls  = scoreboard.stalls;
    skips   = scoreboard.skips;
    skipped = scoreboard.skipped;
    start   = core_cycle;
    stimulus.retrain(q, 1000, (stimulus.boundary[q] + random.between(1, 19)) % 20, 0);
    note($sformatf("host lane %0d quiet for 1000 cycles, then at word boundary %0d", q, stimulus.boundary[q]));
    gap_drop_recovery("retrain", dark, stalls, skips, skipped);
    dark    = scoreboard.watch_dark;
    skips   = scoreboard.skips;
    core_cycles(200);
    expect_register(NODE_GLOBAL, REG_EVENTS, 32'h44, "retrain: EVENTS after the gap drop and recovery", 32'h7f);
    clear_events();
    while (core_cycle < start + 1000) @(posedge core_clk);
    wait_counts(q, REG_LOCK_LOSS, 1);
    wait_aligned(32'hffff_ffff);
    core_cycles(2 * am_cycles());
    $display("QUIET retrain: the other lanes dark in %0d cycles, %0d skips, from the recovery until host lane %0d joined again",
             scoreboard.watch_dark - dark, scoreboard.skips - skips, q);
    if (scoreboard.watch_dark - dark != 0 || scoreboard.skips != skips)
      bench_fail($sformatf("retrain: the other lanes dark in %0d cycles and %0d skips after the recovery",
                           scoreboard.watch_dark - dark, scoreboard.skips - skips));
    expect_register(NODE_GLOBAL, REG_EVENTS, 32'h20, "retrain: EVENTS after the lane joined again", 32'h7f);
    expect_register(NODE_LANE + q, REG_LOCK_LOSS, 32'h0101_0101, $sformatf("LANE[%0d].LOCK_LOSS after the retrain", q));
    for (int h = 0; h < LANES; h++) begin
      expect_register(NODE_LANE + h, REG_DROPS, (h == q) ? 32'h0101_0101 : 32'h0,
                      $sformatf("LANE[%0d].DROPS after the retrain", h));
      expect_register(NODE_LANE + h, REG_OVERFLOW, 32'h0, $sformatf("LANE[%0d].OVERFLOW after the retrain", h));
    end
    clear_faults();
    steady(600, 8'hff, "after the retrained lane joined again");
    expect_locked(8'hff);

    // Quiet for good, its phases still locked: ten AM periods from the start
    clear_events();
    allow_fault(q, 0, 1);
    dark    = scoreboard.watch_dark;
    stalls  = scoreboard.stalls;
    skips   = scoreboard.skips;
    skipped = scoreboard.skipped;
    start   = core_cycle;
    stimulus.dead[q] = 1;
    note($sformatf("host lane %0d quiet for good", q));
    gap_drop_recovery("quiet", dark, stalls, skips, skipped);
    dark    = scoreboard.watch_dark;
    skips   = scoreboard.skips;
    core_cycles(200);
    expect_register(NODE_GLOBAL, REG_EVENTS, 32'h44, "quiet: EVENTS after the gap drop and recovery", 32'h7f);
    clear_events();
    steady(int'(start + 10 * am_cycles() - core_cycle), others, $sformatf("host lane %0d quiet", q), 1, 0);
    $display("QUIET quiet: the other lanes dark in %0d cycles, %0d skips, from the recovery to ten AM periods",
             scoreboard.watch_dark - dark, scoreboard.skips - skips);
    if (scoreboard.watch_dark - dark != 0 || scoreboard.skips != skips)
      bench_fail($sformatf("quiet: the other lanes dark in %0d cycles and %0d skips after the recovery",
                           scoreboard.watch_dark - dark, scoreboard.skips - skips));
    expect_register(NODE_GLOBAL, REG_EVENTS, 32'h00, "quiet: EVENTS after the recovery", 32'h7f);
    expect_register(NODE_GLOBAL, REG_ALIGNED, ~(32'hf << (4 * q)), "quiet: ALIGNED");
    expect_register(NODE_LANE + q, REG_LOCK, 32'h0000_000f, $sformatf("LANE[%0d].LOCK while quiet", q));
    expect_register(NODE_LANE + q, REG_DROPS, 32'h0202_0202, $sformatf("LANE[%0d].DROPS while quiet", q));

    // The map names host lane q no more; then it starts 150 words behind
    // the others, beyond the skew range, and never joins
    for (int p = 0; p < SLICES; p++) begin
      shadow[q][p] = '0;
      write_shadow_entry(q, p);
    end
    commit();
    wait_resolved(1);
    clear_faults();
    clear_events();
    dark   = scoreboard.watch_dark;
    stalls = scoreboard.stalls;
    skips  = scoreboard.skips;
    stimulus.step(q, -(lead[q] + 150));
    stimulus.dead[q] = 0;
    note($sformatf("host lane %0d unused, 150 words behind host lane 5", q));
    // Its phases miss their AMs and lock again within seven AM periods
    core_cycles(7 * am_cycles());
    expect_register(NODE_LANE + q, REG_LOCK, 32'h0000_000f, $sformatf("LANE[%0d].LOCK, locked again", q));
    clear_events();
    steady(8 * am_cycles(), others, $sformatf("host lane %0d unused and beyond the skew range", q));
    $display("QUIET unused: the other lanes dark in %0d cycles, %0d stalls, %0d skips over 15 AM periods",
             scoreboard.watch_dark - dark, scoreboard.stalls - stalls, scoreboard.skips - skips);
    if (scoreboard.watch_dark - dark != 0 || scoreboard.stalls != stalls || scoreboard.skips != skips)
      bench_fail($sformatf("unused: the other lanes dark in %0d cycles, %0d stalls and %0d skips",
                           scoreboard.watch_dark - dark, scoreboard.stalls - stalls, scoreboard.skips - skips));
    expect_register(NODE_GLOBAL, REG_EVENTS, 32'h00, "unused: EVENTS", 32'h7f);
    expect_register(NODE_GLOBAL, REG_ALIGNED, ~(32'hf << (4 * q)), "unused: ALIGNED");
    expect_register(NODE_LANE + q, REG_OVERFLOW, 32'h0, $sformatf("LANE[%0d].OVERFLOW, unused", q));
    expect_register(NODE_LANE + q, REG_DROPS, 32'h0202_0202, $sformatf("LANE[%0d].DROPS, unused", q));
    expect_status_pins();
  endtask

  // Loss of signal on host lane 1 one word after the word in which the AM of
  // its slice-0 PCS lane starts, for two AM periods less 25 words. The mark
  // of that AM spans the loss, and the lane must not join on it: it stays out
  // until its phases have missed three AMs, and joins again once locked.
  task automatic test_stale_mark();
    int          loss;
    longint      back;
    longint      shown;
    logic [31:0] lost;
    period = 1750;
    plan_lanes(0);
    plan_skew(4, 8, 40);
    // The four AMs of each host lane start in one word
    for (int h = 0; h < LANES; h++) begin
      stimulus.boundary[h] = 0;
      for (int g = 0; g < SLICES; g++) stimulus.delay[h][g] = 0;
    end
    plan_identity();
    plan_offsets(1);
    power_up();
    bring_up(8'hff, 0);
    steady(600, 8'hff, "before the loss of signal");
    loss = 2 * am_cycles() - 25;

    // Each host lane in turn, since each has its own quiet count
    lost = '0;
    for (int h = 1; h <= LANES; h++) begin
      automatic int q = h % LANES;
      clear_events();
      allow_fault(q, 0, 1);
      stimulus.cut_after_am(q, slice_lanes[q][0], 1, loss);
      while (stimulus.cut_cycle[q] < 0) @(posedge core_clk);
      back = stimulus.cut_cycle[q] + 2 + loss;
      note($sformatf("host lane %0d sent its AM word at cycle %0d and is quiet from %0d to %0d", q,
                     stimulus.cut_cycle[q], stimulus.cut_cycle[q] + 2, back - 1));
      while (core_cycle < back) @(posedge core_clk);
      shown = scoreboard.cycles_checked - scoreboard.dark[q];
      wait_counts(q, REG_LOCK_LOSS, 1);
      shown = scoreboard.cycles_checked - scoreboard.dark[q] - shown;
      $display("STALE optical lane %0d valid in %0d cycles from the return of host lane %0d until its phases lost lock",
               q, shown, q);
      if (shown != 0)
        bench_fail($sformatf("optical lane %0d valid in %0d cycles after host lane %0d returned, before its phases lost lock",
                             q, shown, q));
      expect_register(NODE_GLOBAL, REG_ALIGNED, 32'h0, $sformatf("ALIGNED, host lane %0d at its lock loss", q),
                      32'hf << (4 * q));
      wait_aligned(32'hffff_ffff);
      core_cycles(2 * am_cycles());
      clear_faults();
      steady(600, 8'hff, $sformatf("after host lane %0d joined again", q));
      lost[q] = 1'b1;
      expect_register(NODE_LANE + q, REG_LOCK_LOSS, 32'h0101_0101,
                      $sformatf("LANE[%0d].LOCK_LOSS after the loss of signal", q));
      for (int l = 0; l < LANES; l++) begin
        expect_register(NODE_LANE + l, REG_DROPS, lost[l] ? 32'h0101_0101 : 32'h0,
                        $sformatf("LANE[%0d].DROPS after the loss of signal on host lane %0d", l, q));
        expect_register(NODE_LANE + l, REG_OVERFLOW, 32'h0,
                        $sformatf("LANE[%0d].OVERFLOW after the loss of signal on host lane %0d", l, q));
      end
      expect_register(NODE_GLOBAL, REG_EVENTS, 32'h24, $sformatf("EVENTS after the loss of signal on host lane %0d", q),
                      32'h3f);
    end
    expect_locked(8'hff);
  endtask

  // A map change that takes the aligned slices of host lane h, the latest by
  // words, out of the needed set: a commit of the shadow, or a withdraw of the
  // pending commit. The slices stay aligned as retained slices and the read
  // side keeps their delay, so it neither stalls nor skips and every lane
  // keeps every word. For three AM periods after the change the latency
  // limit of the lanes shown is raised by those words.
  task automatic retain_change(string name, int h, int words, bit applied, logic [31:0] aligned);
    longint      stalls;
    longint      blanks;
    longint      skips;
    longint      skipped;
    longint      switches;
    longint      dark [LANES];
    logic [31:0] drops;
    ring_read(NODE_LANE + h, REG_DROPS, drops);
    clear_events();
    stalls   = scoreboard.stalls;
    blanks   = scoreboard.blanks;
    skips    = scoreboard.skips;
    skipped  = scoreboard.skipped;
    switches = scoreboard.switches;
    for (int o = 0; o < LANES; o++) dark[o] = scoreboard.dark[o];
    scoreboard.skip_allowed  = 0;
    scoreboard.latency_check = 1;
    scoreboard.latency_worst = 0;
    if (applied) begin
      scoreboard.switch_extra = words;
      commit();
      wait_resolved(1);
    end else begin
      scoreboard.latency_extra = words;
      withdraw();
      wait_resolved(0);
    end
    note($sformatf("%s: the change is resolved", name));
    steady(3 * am_cycles(), 8'hff, name);

    $display("RETAIN %s: %0d stalls, %0d skips over %0d words, latest-slice latency at most %0d, limit %0d",
             name, scoreboard.stalls - stalls, scoreboard.skips - skips, scoreboard.skipped - skipped,
             scoreboard.latency_worst, scoreboard.latency_limit());
    if (applied && scoreboard.switches != switches + 1)
      bench_fail($sformatf("%s: the output switched %0d times, not once", name, scoreboard.switches - switches));
    if (scoreboard.skips != skips)
      bench_fail($sformatf("%s: %0d skips over %0d words after the change", name, scoreboard.skips - skips,
                           scoreboard.skipped - skipped));
    if (scoreboard.stalls != stalls || scoreboard.blanks != blanks)
      bench_fail($sformatf("%s: %0d stalls of %0d cycles after the change", name, scoreboard.stalls - stalls,
                           scoreboard.blanks - blanks));
    for (int o = 0; o < LANES; o++)
      if (scoreboard.dark[o] != dark[o])
        bench_fail($sformatf("%s: optical lane %0d dark in %0d cycles after the change", name, o,
                             scoreboard.dark[o] - dark[o]));
    // The latest slice shown sits at 13 or 14 cycles by its rotators alone,
    // so a window that keeps the retained delay reaches the limit or one less
    if (scoreboard.latency_worst < scoreboard.latency_limit() - 1)
      bench_fail($sformatf("%s: latest-slice latency at most %0d cycles with host lane %0d retained, not %0d or %0d",
                           name, scoreboard.latency_worst, h, scoreboard.latency_limit() - 1,
                           scoreboard.latency_limit()));
    expect_register(NODE_GLOBAL, REG_EVENTS, 32'h00, $sformatf("%s: EVENTS", name), 32'h7f);
    expect_register(NODE_GLOBAL, REG_ALIGNED, aligned, $sformatf("%s: ALIGNED", name));
    expect_register(NODE_LANE + h, REG_DROPS, drops, $sformatf("%s: LANE[%0d].DROPS", name, h));
    expect_register(NODE_LANE + h, REG_OVERFLOW, 32'h0, $sformatf("%s: LANE[%0d].OVERFLOW", name, h));
    expect_active_map();
  endtask

  // Host lane h, retained, stops: its slices leave by underflow, and the
  // next AM gives their delay back in one skip over as many words. The lanes
  // shown are back at the latency limit.
  task automatic retained_leave(string name, int h, int words, logic [31:0] aligned);
    longint      distance;
    longint      skips;
    longint      skipped;
    longint      limit;
    logic [31:0] drops;
    ring_read(NODE_LANE + h, REG_DROPS, drops);
    clear_events();
    skips   = scoreboard.skips;
    skipped = scoreboard.skipped;

    // Stop well before the lanes in use mark the coming AM. A slice that
    // leaves after their marks would split the delay over two skips.
    do begin
      @(posedge core_clk);
      void'(coming_position(distance));
    end while (distance < words + 40);
    stimulus.dead[h] = 1;
    note($sformatf("%s: host lane %0d stops %0d words before the read side's AM word", name, h, distance));
    limit = core_cycle + 2 * am_cycles();
    while (scoreboard.skips == skips && core_cycle < limit) @(posedge core_clk);
    core_cycles(200);
    scoreboard.latency_extra = 0;
    $display("RETAIN %s: %0d skips over %0d words", name, scoreboard.skips - skips, scoreboard.skipped - skipped);
    if (scoreboard.skips - skips != 1 || scoreboard.skipped - skipped != words)
      bench_fail($sformatf("%s: %0d skips over %0d words after host lane %0d left, not one over %0d", name,
                           scoreboard.skips - skips, scoreboard.skipped - skipped, h, words));
    expect_register(NODE_GLOBAL, REG_EVENTS, 32'h42, $sformatf("%s: EVENTS", name), 32'h7f);
    expect_register(NODE_LANE + h, REG_DROPS, drops + 32'h0101_0101, $sformatf("%s: LANE[%0d].DROPS", name, h));
    expect_register(NODE_LANE + h, REG_OVERFLOW, 32'h0, $sformatf("%s: LANE[%0d].OVERFLOW", name, h));
    expect_register(NODE_GLOBAL, REG_ALIGNED, aligned, $sformatf("%s: ALIGNED", name));
    scoreboard.latency_worst = 0;
    steady(3 * am_cycles(), 8'hff, name);
  endtask

  // Host lane q, 20 to 50 words behind the others, unused: optical lane q
  // takes host lane q + 1. The used lanes keep the latency limit. A commit
  // that names host lane q applies only once it has joined, and a commit
  // that leaves it unused again retains its slices until the lane stops.
  task automatic test_unused_late();
    int          q;
    int          behind;
    int          stall;
    int          words;
    logic [31:0] aligned;
    longint      stalls;
    longint      blanks;
    q = 3;
    period = 1507;
    plan_lanes(0);
    plan_skew(6, 4, 40);
    behind = random.between(20, 50);
    lead[q] = -behind;
    stimulus.word[q] = BASE_WORD - behind;
    for (int g = 0; g < SLICES; g++) stimulus.delay[q][g] = random.below(5);
    plan_identity();
    for (int p = 0; p < SLICES; p++) shadow[q][p].source = 3'(q + 1);
    plan_offsets(1);
    stall = words_apart(hosts_index(~(8'h1 << q), 1), hosts_index(8'h1 << q, 1)) + 2;
    power_up();
    bring_up(~(8'h1 << q), 0);
    ring_read(NODE_GLOBAL, REG_ALIGNED, aligned);
    $display("UNUSED host lane %0d, %0d words behind host lane 6: ALIGNED %08h", q, behind, aligned);
    scoreboard.latency_worst = 0;
    steady(3 * am_cycles(), 8'hff, $sformatf("host lane %0d unused and late", q));
    $display("UNUSED latest-slice latency at most %0d cycles with host lane %0d unused", scoreboard.latency_worst, q);

    // The commit that names host lane q: optical lane q stays in service
    // across the switch, which needs host lane q aligned first
    ring_read(NODE_GLOBAL, REG_ALIGNED, aligned);
    for (int p = 0; p < SLICES; p++) begin
      shadow[q][p].source = 3'(q);
      write_shadow_entry(q, p);
    end
    stalls = scoreboard.stalls;
    blanks = scoreboard.blanks;
    commit();
    wait_resolved(1);
    expect_register(NODE_GLOBAL, REG_ALIGNED, 32'hffff_ffff, $sformatf("ALIGNED with host lane %0d in use", q));
    if (!scoreboard.in_service[q] || scoreboard.entry_read[q] >= scoreboard.switch_index)
      bench_fail($sformatf("optical lane %0d left service at the commit that named host lane %0d", q, q));
    // Unaligned, the lane joins in one stall of at most its lateness and two cycles
    $display("STALLS while host lane %0d joined: %0d stalls of %0d cycles in all, at most %0d of %0d",
             q, scoreboard.stalls - stalls, scoreboard.blanks - blanks, aligned[4 * q +: 4] == 4'hf ? 0 : 1, stall);
    if (scoreboard.stalls - stalls != (aligned[4 * q +: 4] == 4'hf ? 0 : 1))
      bench_fail($sformatf("the read side stalled %0d times while host lane %0d joined", scoreboard.stalls - stalls, q));
    if (scoreboard.blanks - blanks > stall)
      bench_fail($sformatf("the read side stalled %0d cycles while host lane %0d joined, more than %0d",
                           scoreboard.blanks - blanks, q, stall));
    core_cycles(am_cycles());
    steady(600, 8'hff, $sformatf("host lane %0d in use", q));

    // Unused again while it is the latest: its slices stay aligned as retained
    // slices, so no lane loses a word. Once host lane q stops, they leave by
    // underflow and the next AM gives their delay back in one recovery.
    for (int p = 0; p < SLICES; p++) begin
      shadow[q][p].source = 3'(q + 1);
      write_shadow_entry(q, p);
    end
    words = retained_words(8'h1 << q, ~(8'h1 << q));
    retain_change($sformatf("host lane %0d unused again", q), q, words, 1, 32'hffff_ffff);
    retained_leave($sformatf("host lane %0d retained and stopped", q), q, words, ~(32'hf << (4 * q)));
    expect_active_map();
  endtask

  // Slices that leave and join again with another offset. Host lane 3 moves
  // its PCS lanes round its slices: each slice then selects another locked
  // phase, is no candidate until an AM of that phase has set its offset, and
  // joins again at that AM. Slices 1 and 3 of host lane 0, the only ones of
  // that lane that the map names, lie behind the read side: they leave, mark
  // an AM too late to join at it, and then take their offsets at two AMs that
  // miss, so that neither AM makes them candidates.
  task automatic test_rejoin();
    int          moved [SLICES];
    int          behind;
    longint      am;
    longint      first;
    longint      limit;
    longint      blanks;
    longint      stalls;
    longint      skips;
    logic [31:0] saved;
    logic [31:0] missing;
    period = 1504;
    plan_lanes(0);
    plan_skew(5, 8, 40);
    // Host lane 3 early, its PCS lanes skewed apart
    lead[3] = 30;
    stimulus.word[3] = BASE_WORD + 30;
    stimulus.delay[3] = '{2, 9, 15, 5};
    // Host lane 0 behind host lane 5, its four AMs in one word
    lead[0] = -4;
    stimulus.word[0] = BASE_WORD - 4;
    stimulus.boundary[0] = 0;
    for (int g = 0; g < SLICES; g++) stimulus.delay[0][g] = 0;
    plan_identity();
    shadow[0][0].source = 3'd1;
    shadow[0][2].source = 3'd1;
    plan_offsets(1);
    power_up();
    configure(0);
    wait_aligned(32'hffff_fffa);
    core_cycles(2 * am_cycles());
    steady(600, 8'hff, "before the moves");

    // PCS LANES MOVED ROUND
    // The words already in the FIFO keep their PCS lanes, so the model
    // follows the move once optical lane 3 has gone dark. The move lands
    // some 100 words after an AM of host lane 3.
    for (int turn = 0; turn < SLICES; turn++) begin
      for (int p = 0; p < SLICES; p++) moved[p] = slice_lanes[3][(p + 1) % SLICES];
      allow_fault(3, 0, 1);
      wait_lane_after_am(3, 5);
      blanks = scoreboard.blanks;
      skips  = scoreboard.skips;
      for (int p = 0; p < SLICES; p++) slice_lanes[3][p] = moved[p];
      fork
        write_slice_lanes(3);
      join_none
      limit = core_cycle + am_cycles();
      while (scoreboard.in_service[3] && core_cycle < limit) @(posedge core_clk);
      if (scoreboard.in_service[3]) bench_fail($sformatf("turn %0d: optical lane 3 stayed in service", turn));
      for (int p = 0; p < SLICES; p++) model.slice_lane[3][p] = moved[p];
      am = model.next_am(stimulus.newest(3));
      while (scoreboard.last_read < am + 100) @(posedge core_clk);
      $display("MOVE %0d: slices of host lane 3 hold PCS lanes %0d %0d %0d %0d, optical lane 3 back at read word %0d",
               turn, moved[0], moved[1], moved[2], moved[3], scoreboard.entry_read[3]);
      if (!scoreboard.in_service[3] || model.last_am(scoreboard.entry_read[3] + 4) != am)
        bench_fail($sformatf("turn %0d: optical lane 3 did not join again at the first AM after the move, stream index %0d",
                             turn, am));
      if (scoreboard.blanks != blanks || scoreboard.skips != skips)
        bench_fail($sformatf("turn %0d: %0d blank cycles and %0d skips while host lane 3 joined again", turn,
                             scoreboard.blanks - blanks, scoreboard.skips - skips));
      clear_faults();
      steady(300, 8'hff, $sformatf("after move %0d", turn));
    end
    expect_register(NODE_LANE + 3, REG_SLICE_LANES, slice_lanes_word(3), "LANE[3].SLICE_LANES after the moves");
    expect_register(NODE_LANE + 3, REG_ERRORS, 32'h0, "LANE[3].ERRORS after the moves");
    expect_register(NODE_LANE + 3, REG_DROPS, 32'h0, "LANE[3].DROPS after the moves");
    expect_register(NODE_LANE + 3, REG_LOCK_LOSS, 32'h0, "LANE[3].LOCK_LOSS after the moves");

    // LATE SLICES AT MISSED AMS
    saved   = slice_lanes_word(0);
    missing = saved;
    missing[8 * 1 +: 5] = 5'(slice_lanes[1][0]);
    missing[8 * 3 +: 5] = 5'(slice_lanes[1][1]);
    for (int trial = 0; trial < 2; trial++) begin
      behind = words_apart(hosts_index(8'h20, 1), lane_index(0, 1));
      note($sformatf("trial %0d: slices 1 and 3 of host lane 0 %0d words behind host lane 5", trial, behind));
      allow_fault(0, 0, 1);

      // They leave, and the read side gives back their lateness at the next AM
      skips = scoreboard.skips;
      ring_write(NODE_LANE + 0, REG_SLICE_LANES, missing);
      wait_unaligned(32'h0000_000a);
      limit = core_cycle + 2 * am_cycles();
      while (scoreboard.skips == skips && core_cycle < limit) @(posedge core_clk);
      if (scoreboard.skips == skips) bench_fail($sformatf("trial %0d: no recovery after the late slices left", trial));

      // Back once the read side has passed AM 0; AM 1 marks too late, AM 2
      // (at position 0) and AM 3 miss
      first = model.next_am(scoreboard.last_read + 5);
      while (positive_mod(first + 2 * period - scoreboard.last_read, 5) != 0) first = first + period;
      while (scoreboard.last_read < first) @(posedge core_clk);
      for (int p = 1; p < SLICES; p += 2) begin
        stimulus.add_am_error(slice_lanes[0][p], first + 2 * period, 1);
        stimulus.add_am_error(slice_lanes[0][p], first + 3 * period, 2);
      end
      stalls = scoreboard.stalls;
      scoreboard.longest = 0;
      ring_write(NODE_LANE + 0, REG_SLICE_LANES, saved);

      // AM 2: the stall waits for the late candidates until their AM misses
      while (scoreboard.last_read < first + 2 * period + 50) @(posedge core_clk);
      $display("LATE %0d: AM 2 missed, %0d stalls, the longest of %0d cycles, at most one of %0d", trial,
               scoreboard.stalls - stalls, scoreboard.longest, behind + 2);
      if (scoreboard.stalls - stalls > 1 || scoreboard.longest > behind + 2)
        bench_fail($sformatf("trial %0d: %0d stalls, the longest of %0d cycles, at the missed AM 2; at most one of %0d",
                             trial, scoreboard.stalls - stalls, scoreboard.longest, behind + 2));

      // A valid gap of 20 cycles on host lane 5 puts the read side behind
      // host lane 0. At AM 3 host lane 0 holds 30 cycles just after the AM's
      // compare begins, which the read side reaches in that time.
      stimulus.hold[5] = 20;
      core_cycles(40);
      stimulus.cut_after_am(0, slice_lanes[0][1], 1, 30, 1);
      blanks = scoreboard.blanks;
      skips  = scoreboard.skips;
      while (scoreboard.last_read < first + 4 * period + 50) @(posedge core_clk);
      $display("LATE %0d: AM 3 missed with host lane 0 held from cycle %0d, %0d blank cycles and %0d skips up to AM 4",
               trial, stimulus.cut_cycle[0], scoreboard.blanks - blanks, scoreboard.skips - skips);
      if (scoreboard.blanks != blanks || scoreboard.skips != skips)
        bench_fail($sformatf("trial %0d: %0d blank cycles and %0d skips from the missed AM 3 to AM 4", trial,
                             scoreboard.blanks - blanks, scoreboard.skips - skips));

      // They join at AM 4 or 5, in one stall of at most their lateness and two cycles
      behind = words_apart(hosts_index(8'h20, 1), lane_index(0, 1));
      stalls = scoreboard.stalls;
      scoreboard.longest = 0;
      wait_aligned(32'h0000_000a);
      $display("LATE %0d: joined again %0d words behind host lane 5, %0d stalls, the longest of %0d cycles", trial,
               behind, scoreboard.stalls - stalls, scoreboard.longest);
      if (scoreboard.stalls - stalls > 1 || scoreboard.longest > behind + 2)
        bench_fail($sformatf("trial %0d: %0d stalls, the longest of %0d cycles, as the late slices joined; at most one of %0d",
                             trial, scoreboard.stalls - stalls, scoreboard.longest, behind + 2));
      core_cycles(2 * am_cycles());
      clear_faults();
      steady(600, 8'hff, $sformatf("after the late slices joined again, trial %0d", trial));
    end
    expect_register(NODE_LANE + 0, REG_LOCK_LOSS, 32'h0, "LANE[0].LOCK_LOSS after two missed AMs");
    expect_register(NODE_LANE + 0, REG_ERRORS, 32'h0, "LANE[0].ERRORS after the late slices");
    // Slices 0 and 2 are named by no entry: once ahead of the read side they
    // join on time, and the hold makes them leave by underflow
    expect_register(NODE_LANE + 0, REG_DROPS, 32'h0, "LANE[0].DROPS of slices 1 and 3 after the late slices",
                    32'hff00_ff00);
    expect_register(NODE_LANE + 0, REG_OVERFLOW, 32'h0, "LANE[0].OVERFLOW after the late slices");
    expect_locked(8'hfe);
  endtask

  // Host lane 3 starts late while every host lane has valid gaps in half of
  // its cycles. Its lateness in cycles is then twice its lateness in words,
  // past the time-out, so its first two join stalls end without it and it
  // stalls no more while the gaps last. At full rate it is within reach of a
  // stall again and must join.
  task automatic test_gap_join();
    int          q;
    int          behind;
    int          words;
    int          timeout;
    int          stall;
    int          took;
    logic [7:0]  others;
    longint      start;
    longint      back;
    longint      limit;
    longint      locked;
    longint      stalls;
    longint      blanks;
    logic [31:0] lock;
    logic [31:0] aligned;
    q = 3;
    others = ~(8'h1 << q);
    period = 1543;
    timeout = period / 10;
    plan_lanes(0);
    behind = random.between(100, 107);
    for (int h = 0; h < LANES; h++) begin
      lead[h] = (h == q) ? -behind : 0;
      stimulus.word[h]     = BASE_WORD + lead[h];
      stimulus.boundary[h] = random.below(20);
      for (int g = 0; g < SLICES; g++) stimulus.delay[h][g] = random.below(5);
    end
    stimulus.dead[q] = 1;
    plan_identity();
    plan_offsets(1);
    power_up();
    bring_up(others, 0);
    steady(600, others, $sformatf("host lane %0d not started", q), 1, 0);

    // The gaps move the lanes up to eight words against each other
    words = words_apart(hosts_index(8'hff, 0), hosts_index(8'hff, 1));
    if (words + 8 > 117)
      bench_fail($sformatf("the plan puts %0d words between the PCS lanes, and the gaps eight more", words));

    // HALF RATE
    // The gaps alone blank the optical lanes for a few cycles at a time, so
    // a stretch of 40 blank cycles is a join stall
    clear_events();
    scoreboard.long_stall = 40;
    scoreboard.longest    = 0;
    stalls = scoreboard.long_stalls;
    stimulus.dead[q] = 0;
    stimulus.gaps_by_window(8);
    start = core_cycle;
    note($sformatf("host lane %0d starts %0d words behind the others, every lane valid in 8 of 16 cycles", q, behind));
    limit  = start + 12 * am_cycles();
    locked = -1;
    while (locked < 0 && core_cycle < limit) begin
      ring_read(NODE_LANE + q, REG_LOCK, lock);
      if (lock[3:0] == 4'hf) locked = core_cycle;
    end
    if (locked < 0) bench_fail($sformatf("LANE[%0d].LOCK %04h six AM periods after the lane started", q, lock[15:0]));
    while (core_cycle < start + 28 * am_cycles()) @(posedge core_clk);
    $display("HALF RATE: host lane %0d locked after %0d cycles, %0d stalls of more than %0d cycles, the longest of %0d, at most two of %0d",
             q, locked - start, scoreboard.long_stalls - stalls, scoreboard.long_stall, scoreboard.longest,
             timeout + 16);
    if (scoreboard.long_stalls - stalls != 2)
      bench_fail($sformatf("%0d join stalls for host lane %0d in 14 AM periods at half rate, not two",
                           scoreboard.long_stalls - stalls, q));
    // A stall ends by the time-out, and the gaps can add blank cycles on either side
    if (scoreboard.longest > timeout + 16)
      bench_fail($sformatf("a stall at half rate lasted %0d cycles, more than %0d", scoreboard.longest, timeout + 16));
    expect_register(NODE_GLOBAL, REG_ALIGNED, ~(32'hf << (4 * q)), "ALIGNED at half rate");
    expect_register(NODE_LANE + q, REG_LOCK, 32'h0000_000f, $sformatf("LANE[%0d].LOCK at half rate", q));
    expect_register(NODE_GLOBAL, REG_EVENTS, 32'h0, "EVENTS at half rate", 32'h3f);

    // FULL RATE
    // The gaps end at a window boundary, where every lane has sent as many
    // words. Their last blank cycles reach the optical side a latency later.
    while (stimulus.window_phase != 0) @(posedge core_clk);
    stimulus.gaps_by_window(0);
    back = core_cycle;
    stall = words_apart(hosts_index(others, 1), hosts_index(8'h1 << q, 1)) + 2;
    note($sformatf("full rate, host lane %0d %0d words behind", q, stall - 2));
    core_cycles(30);
    stalls = scoreboard.stalls;
    blanks = scoreboard.blanks;
    scoreboard.longest = 0;
    limit = back + 3 * am_cycles();
    while (!scoreboard.in_service[q] && core_cycle < limit) @(posedge core_clk);
    took = int'(core_cycle - back);
    if (!scoreboard.in_service[q]) begin
      ring_read(NODE_GLOBAL, REG_ALIGNED, aligned);
      bench_fail($sformatf("optical lane %0d not in service three AM periods after full rate returned: ALIGNED %08h",
                           q, aligned));
    end else begin
      $display("FULL RATE: optical lane %0d in service after %0d cycles (%0d.%0d AM periods), %0d stalls of %0d cycles in all, at most one of %0d",
               q, took, took / am_cycles(), 10 * (took % am_cycles()) / am_cycles(), scoreboard.stalls - stalls,
               scoreboard.blanks - blanks, stall);
      if (scoreboard.stalls - stalls != 1)
        bench_fail($sformatf("the read side stalled %0d times while host lane %0d joined, not once",
                             scoreboard.stalls - stalls, q));
      if (scoreboard.blanks - blanks > stall)
        bench_fail($sformatf("the read side stalled %0d cycles while host lane %0d joined, more than %0d",
                             scoreboard.blanks - blanks, q, stall));
      expect_register(NODE_GLOBAL, REG_ALIGNED, 32'hffff_ffff, $sformatf("ALIGNED after host lane %0d joined", q));
      core_cycles(2 * am_cycles());
      steady(2 * am_cycles(), 8'hff, $sformatf("host lane %0d joined", q));
    end
    for (int h = 0; h < LANES; h++) begin
      expect_register(NODE_LANE + h, REG_LOCK_LOSS, 32'h0, $sformatf("LANE[%0d].LOCK_LOSS", h));
      expect_register(NODE_LANE + h, REG_OVERFLOW, 32'h0, $sformatf("LANE[%0d].OVERFLOW", h));
      expect_register(NODE_LANE + h, REG_DROPS, 32'h0, $sformatf("LANE[%0d].DROPS", h));
    end
    expect_locked(8'hff);
  endtask

  // Host lane q runs unused behind the others, and the PCS lane of its slice p
  // is 15 to 19 symbols later than the other three, which mark their AMs two
  // words or more before it. A commit that names host lane q therefore needs a
  // stall that waits for slice p itself. A second commit leaves host lane q
  // unused again with slice p the latest aligned slice, which is retained
  // with the lane until it stops. Lane and slice come from +late_lane and
  // +late_slice, or from the seed.
  task automatic test_late_slice();
    int          q;
    int          p;
    int          g;
    int          behind;
    int          stall;
    int          words;
    bit          ended;
    logic [31:0] aligned;
    logic [31:0] drops;
    longint      stalls;
    longint      blanks;
    if (!$value$plusargs("late_lane=%d", q)) q = random.below(LANES);
    if (!$value$plusargs("late_slice=%d", p)) p = random.below(SLICES);
    period = 1507;
    plan_lanes(0);
    plan_skew((q + 1) % LANES, 4, 40);
    behind = random.between(20, 50);
    lead[q] = -behind;
    stimulus.word[q] = BASE_WORD - behind;
    g = 0;
    for (int k = 0; k < SLICES; k++) if (stimulus.lane[q][k] == slice_lanes[q][p]) g = k;
    for (int k = 0; k < SLICES; k++) stimulus.delay[q][k] = (k == g) ? random.between(15, 19) : random.below(5);
    plan_identity();
    for (int s = 0; s < SLICES; s++) shadow[q][s].source = 3'((q + 1) % LANES);
    plan_offsets(1);
    stall = words_apart(hosts_index(~(8'h1 << q), 1), lane_index(q, g)) + 2;
    power_up();
    bring_up(~(8'h1 << q), 0);
    steady(2 * am_cycles(), 8'hff, $sformatf("host lane %0d unused and late", q));
    expect_register(NODE_GLOBAL, REG_ALIGNED, ~(32'hf << (4 * q)), $sformatf("ALIGNED with host lane %0d unused", q));

    // COMMIT NAMING HOST LANE Q
    note($sformatf("host lane %0d %0d words behind, slice %0d (PCS lane %0d, %0d symbols late) the latest of it",
                   q, stall - 2, p, slice_lanes[q][p], stimulus.delay[q][g]));
    for (int s = 0; s < SLICES; s++) begin
      shadow[q][s].source = 3'(q);
      write_shadow_entry(q, s);
    end
    ring_read(NODE_LANE + q, REG_DROPS, drops);
    stalls = scoreboard.stalls;
    blanks = scoreboard.blanks;
    commit();
    wait_commit_end(1, 5, ended);
    if (!ended) begin
      ring_read(NODE_GLOBAL, REG_ALIGNED, aligned);
      bench_fail($sformatf("host lane %0d did not join: ALIGNED %08h, %0d stalls of %0d cycles in all", q, aligned,
                           scoreboard.stalls - stalls, scoreboard.blanks - blanks));
      return;
    end
    expect_register(NODE_GLOBAL, REG_ALIGNED, 32'hffff_ffff, $sformatf("ALIGNED with host lane %0d in use", q));
    if (!scoreboard.in_service[q] || scoreboard.entry_read[q] >= scoreboard.switch_index)
      bench_fail($sformatf("optical lane %0d left service at the commit that named host lane %0d", q, q));
    $display("LATE SLICE %0d of host lane %0d: %0d stalls of %0d cycles in all, at most one of %0d", p, q,
             scoreboard.stalls - stalls, scoreboard.blanks - blanks, stall);
    if (scoreboard.stalls - stalls != 1)
      bench_fail($sformatf("the read side stalled %0d times while host lane %0d joined, not once",
                           scoreboard.stalls - stalls, q));
    if (scoreboard.blanks - blanks > stall)
      bench_fail($sformatf("the read side stalled %0d cycles while host lane %0d joined, more than %0d",
                           scoreboard.blanks - blanks, q, stall));
    core_cycles(am_cycles());
    steady(600, 8'hff, $sformatf("host lane %0d in use", q));
    expect_register(NODE_LANE + q, REG_DROPS, drops, $sformatf("LANE[%0d].DROPS after the join", q));
    expect_register(NODE_LANE + q, REG_OVERFLOW, 32'h0, $sformatf("LANE[%0d].OVERFLOW after the join", q));

    // UNUSED AGAIN, SLICE P THE LATEST
    // The other three slices of host lane q mark each AM before slice p, so
    // a recovery that did not wait for slice p would skip over the words
    // between their marks and its own
    for (int s = 0; s < SLICES; s++) begin
      shadow[q][s].source = 3'((q + 1) % LANES);
      write_shadow_entry(q, s);
    end
    words = retained_words(8'h1 << q, ~(8'h1 << q));
    retain_change($sformatf("host lane %0d unused again, slice %0d the latest", q, p), q, words, 1, 32'hffff_ffff);
    retained_leave($sformatf("host lane %0d retained and stopped", q), q, words, ~(32'hf << (4 * q)));
  endtask

  // Map changes that retain the latest aligned slices. First a commit that
  // moves optical lane 6 from host lane 6, 40 words behind the seven level
  // lanes, to host lane 7; host lane 6 then stops. After a core reset, host
  // lanes q and d are unused from bring-up, q late and d dead. A commit that
  // names both has q join and stays pending for d, and its withdraw then
  // leaves q retained.
  task automatic test_map_retain();
    int          q;
    int          d;
    int          behind;
    int          words;
    int          stall;
    logic [7:0]  others;
    longint      base;
    longint      stalls;
    longint      blanks;
    logic [31:0] status;
    period = 1745;
    plan_lanes(0);
    for (int h = 0; h < LANES; h++) begin
      lead[h] = (h == 6) ? 0 : 40;
      stimulus.word[h]     = BASE_WORD + lead[h];
      stimulus.boundary[h] = random.below(20);
      for (int g = 0; g < SLICES; g++) stimulus.delay[h][g] = random.below(5);
    end
    plan_identity();
    plan_offsets(1);
    power_up();
    bring_up(8'hff, 0);
    steady(3 * am_cycles(), 8'hff, "host lane 6 40 words behind");

    // COMMIT RETAINING HOST LANE 6
    for (int p = 0; p < SLICES; p++) begin
      shadow[6][p].source = 3'd7;
      write_shadow_entry(6, p);
    end
    words = retained_words(8'h40, 8'hbf);
    note($sformatf("commit of optical lane 6 from host lane 7, host lane 6 %0d words behind", words));
    retain_change("host lane 6 retained by a commit", 6, words, 1, 32'hffff_ffff);
    retained_leave("host lane 6 stopped", 6, words, 32'hf0ff_ffff);

    // WITHDRAW RETAINING HOST LANE Q
    q = random.below(LANES - 1);
    d = (q + 2 + random.below(LANES - 2)) % LANES;
    others = ~((8'h1 << q) | (8'h1 << d));
    for (int h = 0; h < LANES; h++) stimulus.dead[h] = 1;
    core_reset(CORE_RESET_MIN, 0.27);
    for (int o = 0; o < LANES; o++)
      for (int p = 0; p < SLICES; p++) shadow[o][p].source = 3'((o == q || o == d) ? q + 1 : o);
    write_shadow();
    commit();
    wait_resolved(1);
    behind = random.between(20, 60);
    base = 0;
    for (int h = 0; h < LANES; h++) if (stimulus.word[h] > base) base = stimulus.word[h];
    base += random.below(am_cycles());
    for (int h = 0; h < LANES; h++) begin
      lead[h] = (h == q) ? 0 : behind;
      stimulus.word[h]     = base + lead[h];
      stimulus.boundary[h] = random.below(20);
      for (int g = 0; g < SLICES; g++) stimulus.delay[h][g] = random.below(5);
    end
    scoreboard.free = 0;
    for (int h = 0; h < LANES; h++) stimulus.dead[h] = (h == d);
    note($sformatf("optical lanes %0d and %0d from host lane %0d; host lane %0d %0d words behind, host lane %0d dead",
                   q, d, q + 1, q, behind, d));
    wait_aligned(slices_of(others));
    core_cycles(2 * am_cycles());
    steady(3 * am_cycles(), 8'hff, $sformatf("host lane %0d late and unused from bring-up", q));
    expect_register(NODE_GLOBAL, REG_ALIGNED, slices_of(others), $sformatf("ALIGNED with host lane %0d unused", q));
    expect_register(NODE_LANE + q, REG_LOCK, 32'h0000_000f, $sformatf("LANE[%0d].LOCK, unused", q));

    // The identity map names host lane q, which joins in one stall, and
    // host lane d, which keeps the commit pending
    for (int p = 0; p < SLICES; p++) begin
      shadow[q][p].source = 3'(q);
      shadow[d][p].source = 3'(d);
      write_shadow_entry(q, p);
      write_shadow_entry(d, p);
    end
    stall  = words_apart(hosts_index(others, 1), hosts_index(8'h1 << q, 1)) + 2;
    stalls = scoreboard.stalls;
    blanks = scoreboard.blanks;
    commit();
    wait_aligned(slices_of(8'h1 << q), 10);
    $display("STALLS while host lane %0d joined: %0d stalls of %0d cycles in all, at most one of %0d",
             q, scoreboard.stalls - stalls, scoreboard.blanks - blanks, stall);
    if (scoreboard.stalls - stalls != 1)
      bench_fail($sformatf("the read side stalled %0d times while host lane %0d joined, not once",
                           scoreboard.stalls - stalls, q));
    if (scoreboard.blanks - blanks > stall)
      bench_fail($sformatf("the read side stalled %0d cycles while host lane %0d joined, more than %0d",
                           scoreboard.blanks - blanks, q, stall));
    words = retained_words(8'h1 << q, others);
    core_cycles(am_cycles());
    read_status(status);
    if (!status[0]) bench_fail($sformatf("the commit naming dead host lane %0d ended: STATUS %08h", d, status));
    retain_change($sformatf("host lane %0d retained by a withdraw", q), q, words, 0, ~slices_of(8'h1 << d));
  endtask

  // Host lane q, 42 words behind the others, is unused and host lane d dead
  // from bring-up: optical lanes q and d take host lane q + 1. A commit of
  // the identity map waits for host lane d, and the read side stalls at the
  // next AM word for host lane q. The withdraw that follows in the next ring
  // access reaches the core during that stall, which must run on until host
  // lane q marks its AM and joins. The joined lane is retained, so every
  // lane carries every word after the stall. The withdraw's place in the
  // stall and the commit's place in the AM period come from the seed, or
  // +withdraw_at (cycles into the stall). With +start_lane, host lane d is
  // that lane and starts, unused, before host lane q stops.
  task automatic test_withdraw_stall();
    int          q;
    int          d;
    int          behind;
    int          stall;
    int          words;
    int          into;
    int          ahead;
    int          tag;
    real         commit_edge;
    real         withdraw_edge;
    real         error;
    longint      a;
    longint      read_at;
    longint      stalls;
    longint      blanks;
    longint      skips;
    longint      skipped;
    longint      dark [LANES];
    logic [7:0]  others;
    logic [31:0] drops;
    logic [31:0] started;
    string       name;
    q = 4;
    if (!$value$plusargs("start_lane=%d", d)) d = 1;
    if (d == q || d == q + 1 || d < 0 || d >= LANES) begin
      bench_fail($sformatf("host lane %0d cannot be the dead lane", d));
      return;
    end
    others = ~((8'h1 << q) | (8'h1 << d));
    period = 1950;
    behind = 42;
    plan_lanes(0);
    for (int h = 0; h < LANES; h++) begin
      lead[h] = (h == q) ? 0 : behind;
      stimulus.word[h]     = BASE_WORD + lead[h];
      stimulus.boundary[h] = random.below(20);
      for (int g = 0; g < SLICES; g++) stimulus.delay[h][g] = random.below(5);
    end
    stimulus.dead[d] = 1;
    plan_identity();
    for (int p = 0; p < SLICES; p++) begin
      shadow[q][p].source = 3'(q + 1);
      shadow[d][p].source = 3'(q + 1);
    end
    plan_offsets(1);
    power_up();
    bring_up(others, 0);
    steady(600, 8'hff, $sformatf("host lane %0d late and unused, host lane %0d dead", q, d));
    expect_register(NODE_GLOBAL, REG_ALIGNED, slices_of(others), $sformatf("ALIGNED with host lane %0d unused", q));
    expect_register(NODE_LANE + q, REG_LOCK, 32'h0000_000f, $sformatf("LANE[%0d].LOCK, unused", q));

    // Identity map in the shadow
    for (int p = 0; p < SLICES; p++) begin
      shadow[q][p].source = 3'(q);
      shadow[d][p].source = 3'(d);
      post_write(NODE_MAP, 4 * (4 * q + p), entry_word(shadow[q][p]));
      post_write(NODE_MAP, 4 * (4 * d + p), entry_word(shadow[d][p]));
    end
    ring_drain();
    ring_read(NODE_LANE + q, REG_DROPS, drops);
    clear_events();

    // Commit and withdraw, timed from the AM word of the coming stall. The
    // commit's snapshot ends before the withdraw is sent, so the withdraw's
    // own snapshot follows without waiting.
    stall = words_apart(hosts_index(others, 1), hosts_index(8'h1 << q, 1)) + 2;
    if (!$value$plusargs("withdraw_at=%d", into)) into = random.between(8, stall - 16);
    ahead = random.between(150, am_cycles() - 60);
    mark_edge();
    a = model.next_am(hosts_index(others, 1) + 5 * (ahead + CONTROL_REACH + 40));
    read_at       = capture_cycle(others, a);
    words         = retained_words(8'h1 << q, others, a);
    withdraw_edge = ring_edge_near(read_at + into - CONTROL_REACH, error);
    commit_edge   = ring_edge_near(read_at + into - CONTROL_REACH - ahead, error);
    name = $sformatf("withdraw %0d cycles into the stall for host lane %0d", into, q);
    note($sformatf("%s: AM of index %0d captured by the used lanes at cycle %0d, commit and withdraw due at cycles %0d and %0d",
                   name, a, read_at, read_at + into - CONTROL_REACH - ahead, read_at + into - CONTROL_REACH));
    stalls   = scoreboard.stalls;
    blanks   = scoreboard.blanks;
    skips    = scoreboard.skips;
    skipped  = scoreboard.skipped;
    for (int o = 0; o < LANES; o++) dark[o] = scoreboard.dark[o];
    scoreboard.skip_allowed  = 0;
    scoreboard.latency_check = 1;
    scoreboard.latency_extra = words;
    scoreboard.latency_worst = 0;
    scoreboard.commit_issued(shadow);
    control_at(32'h1, commit_edge, tag);
    control_at(32'h2, withdraw_edge, tag);
    wait_resolved(0);
    steady(3 * am_cycles(), 8'hff, name);

    // One stall, as long as host lane q's lateness, and no lane dark outside it
    $display("WITHDRAW %s: %0d stalls of %0d cycles in all, %0d to %0d allowed, %0d skips, latest-slice latency at most %0d, limit %0d",
             name, scoreboard.stalls - stalls, scoreboard.blanks - blanks, stall - 4, stall,
             scoreboard.skips - skips, scoreboard.latency_worst, scoreboard.latency_limit());
    if (scoreboard.stalls - stalls != 1)
      bench_fail($sformatf("%s: the read side stalled %0d times, not once", name, scoreboard.stalls - stalls));
    if (scoreboard.blanks - blanks > stall)
      bench_fail($sformatf("%s: the read side stalled %0d cycles, more than %0d", name, scoreboard.blanks - blanks,
                           stall));
    if (scoreboard.blanks - blanks < stall - 4)
      bench_fail($sformatf("%s: the stall ended after %0d cycles, before host lane %0d could mark its AM (%0d)",
                           name, scoreboard.blanks - blanks, q, stall - 4));
    if (scoreboard.skips != skips)
      bench_fail($sformatf("%s: %0d skips over %0d words after the stall", name, scoreboard.skips - skips,
                           scoreboard.skipped - skipped));
    for (int o = 0; o < LANES; o++)
      if (scoreboard.dark[o] - dark[o] != scoreboard.blanks - blanks)
        bench_fail($sformatf("%s: optical lane %0d dark in %0d cycles outside the stall", name, o,
                             scoreboard.dark[o] - dark[o] - (scoreboard.blanks - blanks)));
    if (scoreboard.latency_worst < scoreboard.latency_limit() - 1)
      bench_fail($sformatf("%s: latest-slice latency at most %0d cycles with host lane %0d retained, not %0d or %0d",
                           name, scoreboard.latency_worst, q, scoreboard.latency_limit() - 1,
                           scoreboard.latency_limit()));
    expect_register(NODE_GLOBAL, REG_EVENTS, 32'h00, $sformatf("%s: EVENTS", name), 32'h7f);
    expect_register(NODE_GLOBAL, REG_ALIGNED, ~slices_of(8'h1 << d), $sformatf("%s: ALIGNED", name));
    expect_register(NODE_LANE + q, REG_DROPS, drops, $sformatf("%s: LANE[%0d].DROPS", name, q));
    expect_register(NODE_LANE + q, REG_OVERFLOW, 32'h0, $sformatf("%s: LANE[%0d].OVERFLOW", name, q));
    expect_active_map();

    // HOST LANE D STARTS, UNUSED
    // Halfway between the used lanes and host lane q: its slices join on
    // time while not needed, outside a join stall, and are not retained
    // (Read enable). The skip after host lane q stops passes them before
    // they mark that AM, and gives back host lane q's whole lead.
    if ($test$plusargs("start_lane")) begin
      stimulus.step(d, -(behind / 2));
      lead[d] -= behind / 2;
      ring_read(NODE_LANE + d, REG_DROPS, started);
      stalls = scoreboard.stalls;
      skips  = scoreboard.skips;
      stimulus.dead[d] = 0;
      note($sformatf("host lane %0d starts unused, %0d words behind the used lanes", d, behind / 2));
      wait_aligned(slices_of(8'h1 << d), 20);
      core_cycles(am_cycles());
      if (scoreboard.stalls != stalls || scoreboard.skips != skips)
        bench_fail($sformatf("%0d stalls and %0d skips while unused host lane %0d joined", scoreboard.stalls - stalls,
                             scoreboard.skips - skips, d));
      expect_register(NODE_GLOBAL, REG_ALIGNED, 32'hffff_ffff, $sformatf("ALIGNED with host lane %0d started", d));
    end

    retained_leave($sformatf("host lane %0d retained at the stall and stopped", q), q, words, slices_of(others));
    if ($test$plusargs("start_lane"))
      expect_register(NODE_LANE + d, REG_DROPS, started + 32'h0101_0101, $sformatf("LANE[%0d].DROPS, unused", d));
  endtask

  // Leads for the first-commit trials: host lane q 21 to 47 words behind
  // the seven others, from base word on
  function automatic int plan_first(int q, longint base);
    int behind;
    behind = random.between(21, 47);
    plan_behind(q, base, behind);
    return behind;
  endfunction

  function automatic void plan_behind(int q, longint base, int behind);
    for (int h = 0; h < LANES; h++) begin
      lead[h] = (h == q) ? 0 : behind;
      stimulus.word[h]     = base + lead[h];
      stimulus.boundary[h] = random.below(20);
      for (int g = 0; g < SLICES; g++) stimulus.delay[h][g] = random.below(5);
    end
  endfunction

  // The first commit since the core reset, of a shadow that leaves host lane
  // q unused, reaches the core ahead cycles before the read side reads an AM
  // word at position 0 (P is a multiple of five). With every slice needed
  // until then, host lane q paces the read side. A commit that comes before
  // the used lanes have marked that AM lets a skip give back host lane q's
  // lead before the switch. One that comes after their marks must give it
  // back as well, at a later AM word if need be, since no optical lane is
  // valid before the first switch. The used lanes run at 14 cycles either
  // way. With timed, the AM is the one of the next six whose ring edge falls
  // nearest.
  task automatic first_commit(string name, int q, int ahead, bit timed);
    int          words;
    int          tag;
    real         fall;
    real         error;
    real         best;
    bit          after_marks;
    longint      a;
    longint      chosen;
    longint      read_at;
    longint      take;
    longint      marked;
    longint      stalls;
    longint      skips;
    longint      switches;
    logic [31:0] drops;
    ring_read(NODE_LANE + q, REG_DROPS, drops);
    clear_events();

    // Of the next six AMs, the one with a ring edge nearest to the time and
    // clear of the take step. An AM period of 350 cycles moves the ring
    // edges by 1.4 cycles.
    mark_edge();
    a = model.next_am(hosts_index(8'h1 << q, 1) + 5 * (ahead + CONTROL_REACH + 40));
    chosen = a;
    best   = 1.0e9;
    for (int k = 0; k < (timed ? 6 : 1); k++) begin
      void'(ring_edge_near(capture_cycle(8'h1 << q, a) - ahead - CONTROL_REACH, error));
      if ((error < 0.0 ? -error : error) < best &&
          !(timed && error > TAKE_STEP - 0.05 && error < TAKE_STEP + 0.05)) begin
        best   = error < 0.0 ? -error : error;
        chosen = a;
      end
      a = model.next_am(a);
    end
    read_at = capture_cycle(8'h1 << q, chosen);
    fall    = ring_edge_near(read_at - ahead - CONTROL_REACH, error);
    words   = retained_words(8'h1 << q, ~(8'h1 << q), chosen);
    take    = take_cycle(fall);
    marked  = capture_cycle(~(8'h1 << q), chosen) + MARK_REACH;
    after_marks = take >= marked;
    note($sformatf("%s: commit %0d cycles before the AM word of index %0d (ring edge %.2f cycles off), host lane %0d %0d words later",
                   name, ahead, chosen, error, q, words));
    if (after_marks) note($sformatf("%s: commit taken at cycle %0d, %0d cycles after the used lanes' last mark of that AM",
                                    name, take, take - marked));
    else note($sformatf("%s: commit taken at cycle %0d, %0d cycles before the used lanes' last mark of that AM",
                        name, take, marked - take));
    if (ahead < 1) bench_fail($sformatf("%s: the commit is due after its AM word", name));
    if (!timed && after_marks) bench_fail($sformatf("%s: the commit is due after the used lanes' marks", name));

    stalls   = scoreboard.stalls;
    skips    = scoreboard.skips;
    switches = scoreboard.switches;
    scoreboard.skip_allowed  = 0;
    scoreboard.latency_check = 1;
    scoreboard.latency_extra = 0;
    scoreboard.latency_worst = 0;
    scoreboard.commit_issued(shadow);
    control_at(32'h1, fall, tag);
    ring_wait(tag);
    wait_resolved(1);
    steady(3 * am_cycles(), 8'hff, name);

    $display("FIRST %s: %0d stalls, %0d skips after the switch, latest-slice latency at most %0d, limit %0d",
             name, scoreboard.stalls - stalls, scoreboard.skips - skips, scoreboard.latency_worst,
             scoreboard.latency_limit());
    if (scoreboard.switches != switches + 1)
      bench_fail($sformatf("%s: the output switched %0d times, not once", name, scoreboard.switches - switches));
    if (scoreboard.stalls != stalls || scoreboard.skips != skips)
      bench_fail($sformatf("%s: %0d stalls and %0d skips after the switch", name, scoreboard.stalls - stalls,
                           scoreboard.skips - skips));
    // The checker holds the limit of 14 in every cycle; the rotators alone
    // give the latest slice shown 13 or 14
    if (scoreboard.latency_worst < LATENCY_LIMIT - 1)
      bench_fail($sformatf("%s: latest-slice latency at most %0d cycles after the switch, not %0d or %0d", name,
                           scoreboard.latency_worst, LATENCY_LIMIT - 1, LATENCY_LIMIT));
    // The skip passes host lane q's slices before they mark the AM
    expect_register(NODE_GLOBAL, REG_EVENTS, 32'h42, $sformatf("%s: EVENTS", name), 32'h7f);
    expect_register(NODE_GLOBAL, REG_ALIGNED, ~(32'hf << (4 * q)), $sformatf("%s: ALIGNED", name));
    expect_register(NODE_LANE + q, REG_DROPS, drops + 32'h0101_0101, $sformatf("%s: LANE[%0d].DROPS", name, q));
    expect_register(NODE_LANE + q, REG_OVERFLOW, 32'h0, $sformatf("%s: LANE[%0d].OVERFLOW", name, q));
    expect_active_map();
  endtask

  // No commit until every slice has aligned; then the first commit, of the
  // identity map except optical lane q from host lane q + 1, leaves host
  // lane q unused. Once in the middle of an AM period, and after a core
  // reset once a few cycles before the AM word at which it switches
  // (+switch_ahead, cycles). Host lane q from +unused_lane, or the seed.
  task automatic test_first_unused();
    int     q;
    int     behind;
    int     ahead;
    longint base;
    if (!$value$plusargs("unused_lane=%d", q)) q = random.below(LANES - 1);
    period = 1750;
    plan_lanes(0);
    behind = plan_first(q, BASE_WORD);
    plan_identity();
    for (int p = 0; p < SLICES; p++) shadow[q][p].source = 3'(q + 1);
    plan_offsets(1);
    power_up();
    configure(0, 0);
    note("configured without a commit");
    wait_aligned(32'hffff_ffff);
    core_cycles(am_cycles());
    if (scoreboard.reads != 0) bench_fail($sformatf("%0d optical words valid before the first commit", scoreboard.reads));
    ahead = random.between(behind + 20, am_cycles() - 40);
    first_commit($sformatf("first commit, host lane %0d %0d words behind", q, behind), q, ahead, 0);

    // FIRST COMMIT AT ITS SWITCHING AM WORD
    for (int h = 0; h < LANES; h++) stimulus.dead[h] = 1;
    core_reset(CORE_RESET_MIN, 0.27);
    base = 0;
    for (int h = 0; h < LANES; h++) if (stimulus.word[h] > base) base = stimulus.word[h];
    behind = plan_first(q, base + random.below(am_cycles()));
    scoreboard.free = 0;
    for (int h = 0; h < LANES; h++) stimulus.dead[h] = 0;
    wait_aligned(32'hffff_ffff);
    core_cycles(am_cycles());
    if (!$value$plusargs("switch_ahead=%d", ahead)) ahead = 1;
    first_commit($sformatf("first commit after a core reset, %0d cycles before its AM word, host lane %0d %0d words behind",
                           ahead, q, behind), q, ahead, 1);
  endtask

  // FIRST COMMITS AGAINST THE READ SIDE
  // Every host lane stays dead until the period has reached the core, and
  // the run then places the stream against the read side, which runs free
  // while no slice is aligned. Before the first switch no optical word is
  // valid, so the commit is aimed from the host side alone: the capture
  // cycles of the AM words and the fixed reach figures above. What the
  // ports can tell is checked from the switch on.

  // Identity map except optical lane q from host lane q + 1; host lane q
  // behind words later than the others, every lane dead
  function automatic void plan_unused(int q, int behind);
    plan_lanes(0);
    plan_behind(q, BASE_WORD, behind);
    plan_identity();
    for (int p = 0; p < SLICES; p++) shadow[q][p].source = 3'(q + 1);
    plan_offsets(1);
    for (int h = 0; h < LANES; h++) stimulus.dead[h] = 1;
  endfunction

  // Moves every host lane on, leads kept, so that the latest PCS lane of
  // hosts captures the word that holds a stream AM in cycle at or the one
  // before; returns that AM's stream index. Valid in the cycle of mark_edge.
  function automatic longint place_stream(logic [7:0] hosts, longint at);
    longint index;
    longint target;
    longint shift;
    index  = hosts_index(hosts, 1) + 5 * (at - edge_cycle - 1);
    target = model.next_am(index - 1);
    shift  = (target - index + 4) / 5;
    for (int h = 0; h < LANES; h++) stimulus.word[h] += shift;
    return target;
  endfunction

  // Cycle in which the read side reads its AM word of the given index since
  // the last core reset, while it runs free
  function automatic longint schedule_read(longint index);
    return core_reset_cycle + SCHEDULE_REACH + index * period / 5;
  endfunction

  function automatic int schedule_position(longint index);
    return int'(index * period % 5);
  endfunction

  // Read words from the switch's AM word to the first optical word wholly
  // on the new map: none on a lane without a slot offset, one on the
  // others, whose first slots hold the read word before it
  function automatic int first_whole_word();
    for (int o = 0; o < LANES; o++) if (slot_offset[o] == 0) return 0;
    return 1;
  endfunction

  // From the first switch on: one switch, no stall or skip, every lane in
  // service, the limit of 14 in every cycle with the latest slice shown at
  // 13 or 14, and no overflow, gap drop or lock loss. The switch must come
  // at switch_am, the next AM word at position 0 after AM word k, with its
  // first word where the used lanes' latency puts it. Host lane q was
  // aligned when the commit became pending, and it is then neither needed
  // nor retained, so the skip that gives its lead back before the switch
  // finds it without a mark: each of its slices leaves once by underflow,
  // and the skip counts as a recovery.
  task automatic first_switched(string name, int q, longint switch_am, longint switch_due, logic [31:0] drops,
                                longint stalls, longint skips, longint skipped, longint switches, longint losses);
    logic [31:0] aligned;
    logic [31:0] drops_now;
    logic [7:0]  used;
    longint      switched_am;
    used = ~(8'h1 << q);
    wait_resolved(1);
    steady(3 * am_cycles(), 8'hff, name);

    switched_am = model.last_am(scoreboard.switch_index);
    ring_read(NODE_GLOBAL, REG_ALIGNED, aligned);
    ring_read(NODE_LANE + q, REG_DROPS, drops_now);
    $display("FIRST %s: switch at the AM of index %0d (due %0d), first word on the new map at cycle %0d (due %0d); after it %0d stalls, %0d skips over %0d words, %0d lanes out of service; latest-slice latency at most %0d, limit %0d; ALIGNED %08h, LANE[%0d].DROPS %08h",
             name, switched_am, switch_am, scoreboard.switch_cycle, switch_due, scoreboard.stalls - stalls,
             scoreboard.skips - skips, scoreboard.skipped - skipped, scoreboard.losses - losses,
             scoreboard.latency_worst, scoreboard.latency_limit(), aligned, q, drops_now);
    if (scoreboard.switches != switches + 1)
      bench_fail($sformatf("%s: the output switched %0d times, not once", name, scoreboard.switches - switches));
    if (scoreboard.stalls != stalls || scoreboard.skips != skips)
      bench_fail($sformatf("%s: %0d stalls and %0d skips over %0d words after the switch", name,
                           scoreboard.stalls - stalls, scoreboard.skips - skips, scoreboard.skipped - skipped));
    if (scoreboard.losses != losses)
      bench_fail($sformatf("%s: optical lanes left service %0d times after the switch", name,
                           scoreboard.losses - losses));
    if (scoreboard.latency_worst < LATENCY_LIMIT - 1)
      bench_fail($sformatf("%s: latest-slice latency at most %0d cycles after the switch, not %0d or %0d", name,
                           scoreboard.latency_worst, LATENCY_LIMIT - 1, LATENCY_LIMIT));

    // Where the switch came
    if (switched_am != switch_am)
      bench_fail($sformatf("%s: the map switched at the AM of index %0d, %0d AMs from the one due (%0d)", name,
                           switched_am, (switched_am - switch_am) / period, switch_am));
    if (scoreboard.switch_cycle < switch_due - 2 || scoreboard.switch_cycle > switch_due + 2)
      bench_fail($sformatf("%s: first word on the new map at cycle %0d, due at %0d", name,
                           scoreboard.switch_cycle, switch_due));

    expect_register(NODE_GLOBAL, REG_EVENTS, 32'h42, $sformatf("%s: EVENTS", name), 32'h7f);
    expect_register(NODE_GLOBAL, REG_ALIGNED, slices_of(used), $sformatf("%s: ALIGNED", name));
    expect_register(NODE_LANE + q, REG_DROPS, drops + 32'h0101_0101, $sformatf("%s: LANE[%0d].DROPS", name, q));
    expect_register(NODE_LANE + q, REG_OVERFLOW, 32'h0, $sformatf("%s: LANE[%0d].OVERFLOW", name, q));
    expect_active_map();
  endtask

  // Starts every host lane, the others' first AM at least 400 cycles on and
  // halfway between two read-side AM words, so that it serves the later one
  // whatever a few cycles' error in the schedule. The pair is chosen so that
  // the read-side AM JOIN_AMS on from there lies at position want. Returns
  // the others' first AM.
  task automatic start_lanes(string name, logic [7:0] others, int want, output longint first);
    longint index;
    longint middle;
    first = -1;
    if (core_reset_cycle < 0) begin
      bench_fail($sformatf("%s: no core reset to time the read side from", name));
      return;
    end
    index = 0;
    while (schedule_read(index) < core_cycle + 400) index++;
    for (int k = 0; k < 5 && schedule_position(index + 1 + JOIN_AMS) != want; k++) index++;
    if (schedule_position(index + 1 + JOIN_AMS) != want) begin
      bench_fail($sformatf("%s: no read-side AM at position %0d with P = %0d", name, want, period));
      return;
    end

    middle = schedule_read(index) + period / 10;
    mark_edge();
    first = place_stream(others, middle);
    core_cycles(middle - 150 - core_cycle);
    for (int h = 0; h < LANES; h++) stimulus.dead[h] = 0;
    note($sformatf("%s: every host lane starts, the others' first AM due at cycle %0d between read-side AM words %0d and %0d, due at %0d and %0d",
                   name, middle, index, index + 1, schedule_read(index), schedule_read(index + 1)));
  endtask

  // Every host lane starts after a core reset, host lane q behind words
  // later than the others, with no commit. The phases lock at the others'
  // second AM, and their slices first mark the third, which moves the free
  // read side to that AM word; host lane q marks it too late to stall. At
  // the fourth, AM k, the others' marks move the schedule to AM word k and
  // the read side stalls there for host lane q until it marks AM k; the read
  // that ends the stall joins it. The core reset restarts the read-side
  // schedule, so AM k is placed at position want, and the first commit,
  // which leaves host lane q unused, reaches the core in the middle of the
  // stall. No optical lane is valid before the first switch, so the used
  // lanes must switch at 14 cycles and keep every word from the switch on.
  task automatic first_stall(string name, int q, int behind, int want);
    logic [7:0]  others;
    logic [31:0] drops;
    int          tag;
    real         fall;
    real         error;
    longint      first;
    longint      am_k;
    longint      am_next;
    longint      stall_from;
    longint      read_due;
    longint      switch_due;
    longint      aim;
    longint      take;
    longint      stalls;
    longint      skips;
    longint      skipped;
    longint      switches;
    longint      losses;
    others = ~(8'h1 << q);
    power_up();
    configure(0, 0);
    note($sformatf("%s: configured without a commit, every host lane dead", name));

    // CORE RESET
    core_reset(CORE_RESET_MIN, 0.27);
    scoreboard.free = 0;
    clear_events();
    ring_read(NODE_LANE + q, REG_DROPS, drops);

    // BRING-UP WITH THE COMMIT
    start_lanes(name, others, want, first);
    if (first < 0) return;
    am_k = first;
    for (int k = 0; k < JOIN_AMS; k++) am_k = model.next_am(am_k);
    am_next = model.next_am(am_k);
    mark_edge();
    stall_from = capture_cycle(others, am_k) + STALL_REACH;
    read_due   = capture_cycle(8'h1 << q, am_k) + JOIN_REACH;
    switch_due = capture_cycle(others, am_next) + READ_REACH + OUTPUT_REACH + first_whole_word();
    aim        = stall_from + (read_due - 2 - stall_from) / 2;
    fall       = ring_edge_near(aim - CONTROL_TAKE, error);
    take       = take_cycle(fall);
    $display("FIRST %s: AM k of index %0d at read-side position %0d; stall due from cycle %0d to %0d, AM word k read at %0d; commit due at cycle %0d (ring edge %.2f cycles off); switch due at the AM of index %0d, first word at cycle %0d",
             name, am_k, want, stall_from, read_due - 1, read_due, take, error, am_next, switch_due);
    // The commit changes the needed slices an edge after the take, which the
    // stall's end must still see
    if (take < stall_from || take > read_due - 2)
      bench_fail($sformatf("%s: the commit is due at cycle %0d, outside the stall from cycle %0d to %0d", name,
                           take, stall_from, read_due - 1));
    if (scoreboard.reads != 0) bench_fail($sformatf("%s: %0d optical words valid before the first commit", name,
                                                      scoreboard.reads));
    stalls   = scoreboard.stalls;
    skips    = scoreboard.skips;
    skipped  = scoreboard.skipped;
    switches = scoreboard.switches;
    losses   = scoreboard.losses;
    scoreboard.skip_allowed  = 0;
    scoreboard.latency_check = 1;
    scoreboard.latency_extra = 0;
    scoreboard.switch_extra  = -1;
    scoreboard.latency_worst = 0;
    scoreboard.commit_issued(shadow);
    control_at(32'h1, fall, tag);
    ring_wait(tag);
    while (core_cycle < read_due + 20) @(posedge core_clk);

    // The stall itself shows at no port. A commit taken before it began
    // would leave host lane q out of the needed set, so that it never joins
    // and its DROPS stay put (and, at position 0, the map would switch at AM
    // word k). One taken after the read of AM word k looks the same at the
    // ports as one in the stall.
    first_switched(name, q, am_next, switch_due, drops, stalls, skips, skipped, switches, losses);
  endtask

  // Every slice aligned with no commit, host lane q behind words later than
  // the others, so it paces the read side; every read-side AM at position 0.
  // The first commit, which leaves host lane q unused, reaches the core
  // commit_at cycles from the read of AM word k: with commit_at below 0
  // after the used lanes have marked AM k and before its read, with 0 or 1
  // in the read's cycle or the next, before the word reaches the crossbar.
  // Either way host lane q timed that read, and a switch there would keep
  // its lead. The used lanes must switch at 14 cycles at the next AM word,
  // and keep every word from the switch on.
  task automatic first_marked(string name, int q, int behind, int commit_at);
    logic [7:0]  others;
    logic [31:0] drops;
    int          tag;
    int          shift;
    real         fall;
    real         error;
    real         best;
    longint      first;
    longint      chosen;
    longint      am_next;
    longint      read_at;
    longint      marks_used;
    longint      mark_q;
    longint      switch_due;
    longint      take;
    longint      stalls;
    longint      skips;
    longint      skipped;
    longint      switches;
    longint      losses;
    others = ~(8'h1 << q);
    power_up();
    configure(0, 0);
    note($sformatf("%s: configured without a commit, every host lane dead", name));

    // START, PLACED FOR THE TAKE
    // An AM period of 340 cycles moves the ring edges by only 0.06 cycles,
    // so no choice of AM brings a ring edge to the take. The stream is
    // placed instead: a word later moves the take a cycle against the ring
    // edges, and the next ring edge lies 8.5 cycles on. The run takes the
    // shift, up to 13 words, that puts a ring edge nearest 0.75 cycles after
    // the core edge CONTROL_TAKE before the take, the middle of the range
    // that gives that take and clear of the take step.
    mark_edge();
    first   = place_stream(8'h1 << q, core_cycle + 300);
    chosen  = first;
    for (int k = 0; k < FIRST_TIMED_AMS; k++) chosen = model.next_am(chosen);
    read_at = capture_cycle(8'h1 << q, chosen) + READ_REACH;
    best    = 1.0e9;
    shift   = 0;
    for (int d = -13; d <= 13; d++) begin
      void'(ring_edge_near(read_at + commit_at + d - CONTROL_TAKE, error));
      if ((error > 0.75 ? error - 0.75 : 0.75 - error) < best) begin
        best  = error > 0.75 ? error - 0.75 : 0.75 - error;
        shift = d;
      end
    end
    for (int h = 0; h < LANES; h++) stimulus.word[h] -= shift;
    am_next    = model.next_am(chosen);
    read_at    = capture_cycle(8'h1 << q, chosen) + READ_REACH;
    marks_used = capture_cycle(others, chosen) + MARK_REACH;
    mark_q     = capture_cycle(8'h1 << q, chosen) + MARK_REACH;
    switch_due = capture_cycle(others, am_next) + READ_REACH + OUTPUT_REACH + first_whole_word();
    fall       = ring_edge_near(read_at + commit_at - CONTROL_TAKE, error);
    take       = take_cycle(fall);
    core_cycles(capture_cycle(others, first) - 100 - core_cycle);
    for (int h = 0; h < LANES; h++) stimulus.dead[h] = 0;
    note($sformatf("%s: every host lane starts", name));
    $display("FIRST %s: AM k of index %0d; used lanes' marks of it count from cycle %0d, host lane %0d's from %0d; AM word k read at cycle %0d; commit due at cycle %0d (ring edge %.2f cycles off); switch due at the AM of index %0d, first word at cycle %0d",
             name, chosen, marks_used + 1, q, mark_q + 1, read_at, take, error, am_next, switch_due);
    if (take != read_at + commit_at)
      bench_fail($sformatf("%s: the commit is due at cycle %0d, not %0d", name, take, read_at + commit_at));
    if (take < marks_used)
      bench_fail($sformatf("%s: the commit is due at cycle %0d, before the used lanes' marks", name, take));

    wait_aligned(32'hffff_ffff);
    clear_events();
    ring_read(NODE_LANE + q, REG_DROPS, drops);
    if (scoreboard.reads != 0) bench_fail($sformatf("%s: %0d optical words valid before the first commit", name,
                                                      scoreboard.reads));

    stalls   = scoreboard.stalls;
    skips    = scoreboard.skips;
    skipped  = scoreboard.skipped;
    switches = scoreboard.switches;
    losses   = scoreboard.losses;
    scoreboard.skip_allowed  = 0;
    scoreboard.latency_check = 1;
    scoreboard.latency_extra = 0;
    scoreboard.switch_extra  = -1;
    scoreboard.latency_worst = 0;
    scoreboard.commit_issued(shadow);
    control_at(32'h1, fall, tag);
    ring_wait(tag);
    while (core_cycle < read_at + 10) @(posedge core_clk);

    // A commit taken before the used lanes' marks would let the skip give
    // the lead back before AM word k, and the map would switch there. Where
    // the take fell between those marks and the next AM's, whether before
    // the read of AM word k or at it, shows at no port.
    first_switched(name, q, am_next, switch_due, drops, stalls, skips, skipped, switches, losses);
  endtask

  // Case of a first commit in the bring-up join stall for the lane that it
  // leaves unused, at an AM word at position 4 with the switch due at the
  // next. P = 1961 steps the read-side AM through all five positions.
  // Host lane q from +unused_lane (3), its lateness from +behind or the seed.
  task automatic test_first_stall();
    int q;
    int behind;
    if (!$value$plusargs("unused_lane=%d", q)) q = 3;
    if (!$value$plusargs("behind=%d", behind)) behind = random.between(25, 49);
    if (q < 0 || q >= LANES - 1) begin
      bench_fail($sformatf("host lane %0d cannot be left unused", q));
      return;
    end
    period = 1961;
    plan_unused(q, behind);
    first_stall($sformatf("first commit in the stall for host lane %0d, %0d words behind", q, behind), q, behind, 4);
  endtask

  // As first_stall, with P = 1720: the stall's AM word lies at position 0,
  // where the commit could switch. Host lane q from +unused_lane (6), its
  // lateness from +behind (20).
  task automatic test_first_stall_zero();
    int q;
    int behind;
    if (!$value$plusargs("unused_lane=%d", q)) q = 6;
    if (!$value$plusargs("behind=%d", behind)) behind = 20;
    if (q < 0 || q >= LANES - 1) begin
      bench_fail($sformatf("host lane %0d cannot be left unused", q));
      return;
    end
    period = 1720;
    plan_unused(q, behind);
    first_stall($sformatf("first commit in the stall at position 0 for host lane %0d, %0d words behind", q, behind),
                q, behind, 0);
  endtask

  // P = 1700, host lane q (+unused_lane, 0) +behind (25) words later. The
  // commit reaches the core +commit_at cycles from the read of AM word k:
  // -20 by default, after the used lanes' marks; 0 or 1 in the read's cycle
  // or the next.
  task automatic test_first_marked();
    int q;
    int behind;
    int commit_at;
    if (!$value$plusargs("unused_lane=%d", q)) q = 0;
    if (!$value$plusargs("behind=%d", behind)) behind = 25;
    if (!$value$plusargs("commit_at=%d", commit_at)) commit_at = -20;
    if (q < 0 || q >= LANES - 1) begin
      bench_fail($sformatf("host lane %0d cannot be left unused", q));
      return;
    end
    period = 1700;
    plan_unused(q, behind);
    first_marked($sformatf("first commit %0d cycles from the read of AM word k, host lane %0d %0d words behind",
                           commit_at, q, behind), q, behind, commit_at);
  endtask

  // RUN
  initial begin : run
    realtime started;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = -1;
    no_check = $test$plusargs("no_check");
    dump     = $test$plusargs("dump");
    period_first = $test$plusargs("period_first");
    if (!$value$plusargs("trace_to=%d", trace_to)) trace_to = -1;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = 120.0;

    core_cycle      = 0;
    ring_cycle      = 0;
    check_on        = 0;
    host_on         = 0;
    bench_errors    = 0;
    bench_shown     = 0;
    ring_tag        = 0;
    ring_bytes      = 0;
    ring_seen       = '0;
    ring_seen_at    = 0;
    ring_monitor_on = 0;
    ring_reset_at   = 0;
    ring_cleared    = 0;
    ring_streaming  = 0;
    ring_stream_busy = 0;
    ring_stream_origin = -1;
    ring_junk       = 1;
    ring_frames     = 0;
    core_rst_n      = (test_name == "reset_both");
    ring_rst_n      = (test_name == "reset_both");
    host_data       = '0;
    host_valid      = '0;
    ring_in_data    = '0;
    ring_in_valid   = 0;
    scan_en         = 0;
    scan_mode       = 0;
    scan_in         = '0;
    period          = 1500;
    shadow          = '0;
    for (int h = 0; h < LANES; h++) begin
      lead[h] = 0;
      slot_offset[h] = 0;
      for (int p = 0; p < SLICES; p++) slice_lanes[h][p] = 4 * h + p;
    end

    random   = new(seed);
    model    = new(seed * 32'h9e37_79b9 + 1, 1500);
    stimulus = new(model, seed);
    scoreboard  = new(model);
    started  = $realtime;
    bench_ready = 1;

    fork
      begin
        #(watchdog_us * 1000.0);
        $display("ERROR watchdog: test %s still running at %0t", test_name, $realtime);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test_name)
      "workload":       test_workload();
      "gaps":           test_gaps();
      "period":         test_period();
      "skew":           test_skew();
      "ring":           test_ring();
      "offsets":        test_offsets();
      "reset_core":     test_reset_core();
      "reset_ring":     test_reset_ring();
      "reset_both":     test_reset_both();
      "reset_sweep":    test_reset_sweep();
      "faults":         test_faults();
      "retrain":        test_retrain();
      "skew_range":     test_skew_range();
      "quiet_lane":     test_quiet_lane();
      "stale_mark":     test_stale_mark();
      "unused_late":    test_unused_late();
      "rejoin":         test_rejoin();
      "gap_join":       test_gap_join();
      "late_slice":     test_late_slice();
      "map_retain":     test_map_retain();
      "withdraw_stall": test_withdraw_stall();
      "first_unused":   test_first_unused();
      "first_stall":    test_first_stall();
      "first_stall_zero": test_first_stall_zero();
      "first_marked":   test_first_marked();
      default:          bench_fail($sformatf("unknown test %s", test_name));
    endcase
    ring_drain();
    if (dump) dump_registers("end");

    $display("SUMMARY test %s seed %0d: %0d cycles, %0d reads, %0d blank, %0d skips, %0d resyncs, %0d entries, %0d losses, %0d fault symbols, %0d commits switched, %0d frames, %0d errors",
             test_name, seed, core_cycle, scoreboard.reads, scoreboard.blanks, scoreboard.skips, scoreboard.resyncs,
             scoreboard.entries, scoreboard.losses, scoreboard.fault_symbols, scoreboard.switches, ring_frames,
             scoreboard.errors + bench_errors);
    if (scoreboard.errors + bench_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
