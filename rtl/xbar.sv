// Slot-aligned crossbar from the host lanes' read words to the optical lanes.
module xbar (
  input  logic          clock,

  input  logic [1599:0] in_data,
  input  logic [159:0]  in_sym_valid,
  input  logic [31:0]   in_am,
  input  logic          in_valid,
  input  logic [2:0]    in_am_pos,
  input  logic [255:0]  in_pick,
  input  logic [159:0]  in_lane_num,

  output logic [1599:0] out_data,
  output logic [159:0]  out_sym_valid,
  output logic [31:0]   out_am,
  output logic [7:0]    out_valid,
  output logic [23:0]   out_am_pos,
  output logic [159:0]  out_lane_num
);

  // SOURCE SLICES
  // Slice p of host lane h as {am, symbol valid, data}
  logic [3:0][7:0][55:0] slice_word;

  for (genvar p = 0; p < 4; p++) begin : slice
    for (genvar h = 0; h < 8; h++) begin : host
      assign slice_word[p][h] = {in_am[4*h+p], in_sym_valid[20*h+5*p +: 5], in_data[200*h+50*p +: 50]};
    end
  end

  // DESTINATION REGISTERS
  // Each optical lane has its own registers, placed beside its partition. The
  // select is a one-hot AND-OR mux on the lane map's picks, so that the wire
  // across half the die can take the rest of the cycle. An unused entry picks
  // nothing and gives a zero slice.
  for (genvar o = 0; o < 8; o++) begin : lane
    logic [199:0] data;
    logic [19:0]  sym_valid;
    logic [3:0]   am;
    logic         valid;
    logic [2:0]   am_pos;
    logic [19:0]  lane_num;

    for (genvar p = 0; p < 4; p++) begin : entry
      logic [7:0]  pick;
      logic [55:0] word;

      assign pick = in_pick[8*(4*o+p) +: 8];

      always_comb begin
        word = '0;
        for (int h = 0; h < 8; h++) begin
          word = word | (slice_word[p][h] & {56{pick[h]}});
        end
      end

      always_ff @(posedge clock) begin
        data[50*p +: 50]    <= word[49:0];
        sym_valid[5*p +: 5] <= word[54:50];
        am[p]               <= word[55];
        lane_num[5*p +: 5]  <= in_lane_num[20*o+5*p +: 5];
      end
    end

    // Kept as a copy for each lane, beside its partition
    (* keep *)
    always_ff @(posedge clock) begin
      valid  <= in_valid;
      am_pos <= in_am_pos;
    end

    assign out_data[200*o +: 200]    = data;
    assign out_sym_valid[20*o +: 20] = sym_valid;
    assign out_am[4*o +: 4]          = am;
    assign out_valid[o]              = valid;
    assign out_am_pos[3*o +: 3]      = am_pos;
    assign out_lane_num[20*o +: 20]  = lane_num;
  end

endmodule
