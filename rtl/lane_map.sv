// Active lane map, the commit that copies the shadow map into it, and the crossbar select.
module lane_map (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         test_enable,

  input  logic [287:0] shadow_map,
  input  logic         commit_request,
  input  logic         withdraw_request,

  input  logic [31:0]  aligned,
  input  logic         reading,
  input  logic         next_am_zero,
  input  logic [31:0]  am_timed,
  input  logic         am_held,

  output logic [287:0] active_map,
  output logic [255:0] select_pick,
  output logic [159:0] select_lane_num,
  output logic [31:0]  needed,
  output logic [31:0]  mapped,
  output logic         in_use,
  output logic         named_aligned,
  output logic         commit_resolved,
  output logic         commit_applied
);

  function automatic logic [31:0] named_slices(input logic [287:0] map);
    named_slices = '0;
    for (int o = 0; o < 8; o++) begin
      for (int p = 0; p < 4; p++) begin
        if (map[9*(4*o+p)+3]) begin
          named_slices[4*map[9*(4*o+p) +: 3]+p] = 1'b1;
        end
      end
    end
  endfunction

  function automatic logic [255:0] picks(input logic [287:0] map);
    for (int entry = 0; entry < 32; entry++) begin
      picks[8*entry +: 8] = {7'd0, map[9*entry+3]} << map[9*entry +: 3];
    end
  endfunction

  logic [31:0]  named;
  logic [31:0]  used;
  logic [31:0]  named_q;
  logic [255:0] shadow_decoded;
  logic         request;
  logic         withdraw_requested;
  logic         pending;
  logic         switch_next;
  logic         first_blocked;
  logic         switch_word;
  logic [7:0]   lane_switch;
  logic         apply;
  logic         withdraw;
  logic         map_clock;

  assign named          = named_slices(shadow_map);
  assign shadow_decoded = picks(shadow_map);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      request            <= 1'b0;
      withdraw_requested <= 1'b0;
    end else begin
      request            <= commit_request;
      withdraw_requested <= withdraw_request;
    end
  end

  assign pending  = request & ~commit_resolved;
  assign apply    = switch_word | (pending & ~reading);
  assign withdraw = pending & withdraw_requested & ~apply;

  // The slices that the shadow names, one cycle behind it. The shadow holds
  // still while a commit is pending, and a commit request and its shadow come
  // in one snapshot, so the register keeps pace with request.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      named_q <= '0;
    end else begin
      named_q <= named;
    end
  end

  // First switch
  // Into an empty active map, a commit passes over an AM word whose read a
  // slice that it leaves unnamed has timed, or where recovery was held, and
  // switches at the next AM word at position 0, by when recovery has given
  // that slice's lead back. Registered from the shadow one cycle ahead, as
  // named_q is, to keep it off the switch's late select.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      first_blocked <= 1'b0;
    end else begin
      first_blocked <= used == '0 && (am_held || (am_timed & ~named) != '0);
    end
  end

  assign switch_next = pending & ~apply & ~withdraw & ~first_blocked & (&(aligned | ~named_q)) & commit_request & next_am_zero;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      switch_word     <= 1'b0;
      commit_resolved <= 1'b0;
      commit_applied  <= 1'b0;
    end else begin
      switch_word <= switch_next;
      if (!request) begin
        commit_resolved <= 1'b0;
        commit_applied  <= 1'b0;
      end else if (apply | withdraw) begin
        commit_resolved <= 1'b1;
        commit_applied  <= apply;
      end
    end
  end

  clock_gate u_map_gate (
    .clock       (clock),
    .enable      (apply),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .gated_clock (map_clock)
  );

  always_ff @(posedge map_clock) begin
    if (!reset_n) begin
      active_map <= '0;
      used       <= '0;
    end else begin
      active_map <= shadow_map;
      used       <= named;
    end
  end

  assign named_aligned = &(aligned | ~used);

  // Slices that pace the read side: the active map's and the pending commit's,
  // or every slice while neither names one. Only the slices that a map names
  // can be retained when they leave the needed set, and the active map is in
  // use, its lanes valid, from its first switch on.
  assign mapped = used | (named_q & {32{pending}});
  assign in_use = used != '0;
  assign needed = mapped | {32{used == '0 && !pending}};

  // The picks hold between switches instead of decoding the active map again,
  // since the active map changes only when they load. This keeps the decode
  // off the switch's late select.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      select_pick <= '0;
    end else if (switch_next | apply) begin
      select_pick <= shadow_decoded;
    end
  end

  for (genvar o = 0; o < 8; o++) begin : lane
    (* keep *)
    always_ff @(posedge clock) begin
      if (!reset_n) begin
        lane_switch[o] <= 1'b0;
      end else begin
        lane_switch[o] <= switch_next;
      end
    end

    for (genvar p = 0; p < 4; p++) begin : entry
      localparam int INDEX = 4*o + p;

      assign select_lane_num[5*INDEX +: 5] = lane_switch[o] ? shadow_map[9*INDEX+4 +: 5] : active_map[9*INDEX+4 +: 5];
    end
  end

endmodule
