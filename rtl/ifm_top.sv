// Regulus-IFM top: eight lane partitions around the crossbar spine.
module ifm_top (
  input  logic          core_clk,
  input  logic          ring_clk,
  input  logic          core_rst_n,
  input  logic          ring_rst_n,

  input  logic [1599:0] host_data,
  input  logic [7:0]    host_valid,
  output logic [1599:0] opt_data,
  output logic [7:0]    opt_valid,
  output logic [7:0]    opt_am,
  output logic [39:0]   opt_am_slot,

  input  logic [7:0]    ring_in_data,
  input  logic          ring_in_valid,
  output logic [7:0]    ring_out_data,
  output logic          ring_out_valid,
  output logic          status_aligned,
  output logic          status_commit_pending,
  output logic          status_core_current,
  output logic          status_error,

  input  logic          scan_en,
  input  logic          scan_mode,
  // Chains 32 to 35 start at cells that scan insertion adds
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]   scan_out
);

  // SIGNALS
  logic       core_reset_n;
  logic       ring_reset_n;
  logic       config_loaded;
  logic       spine_reset_n;
  logic [7:0] partition_reset_n;

  logic [15:0]  cfg_am_period;
  logic [159:0] cfg_slice_lane;
  logic [39:0]  cfg_slot_offset;
  logic [287:0] shadow_map;
  logic         commit_request;
  logic         withdraw_request;

  logic [31:0]  stat_phase_locked;
  logic [159:0] stat_phase_lane;
  logic [31:0]  stat_slice_missing;
  logic [31:0]  stat_slice_dup;
  logic [31:0]  stat_lock_loss;
  logic [31:0]  stat_parity_err;
  logic [31:0]  stat_position_err;

  logic [7:0]  dsk_wr_valid;
  logic [31:0] dsk_am_mark;
  logic [31:0] dsk_mark_epoch;
  logic [31:0] dsk_candidate;
  logic        dsk_rd_en;
  logic [31:0] dsk_join;
  logic [31:0] dsk_drop;
  logic [2:0]  dsk_am_pos;
  logic        dsk_epoch;
  logic [31:0] aligned;
  logic        reading;
  logic        read_valid;
  logic        read_am_word;
  logic [2:0]  read_am_pos;
  logic        read_am_zero_next;
  logic [31:0] overflow_event;
  logic [31:0] underflow_event;
  logic [31:0] gap_event;
  logic        recovery_event;

  logic [287:0] active_map;
  logic [255:0] select_pick;
  logic [159:0] select_lane_num;
  logic [31:0]  needed;
  logic [31:0]  mapped;
  logic         in_use;
  logic [31:0]  am_timed;
  logic         am_held;
  logic         named_aligned;
  logic         commit_resolved;
  logic         commit_applied;

  logic [1599:0] xbar_out_data;
  logic [159:0]  xbar_out_sym_valid;
  logic [31:0]   xbar_out_am;
  logic [1599:0] xbar_in_data;
  logic [159:0]  xbar_in_sym_valid;
  logic [31:0]   xbar_in_am;
  logic [7:0]    xbar_in_valid;
  logic [23:0]   xbar_in_am_pos;
  logic [159:0]  xbar_in_lane_num;

  // RESETS
  sync_reset u_core_reset (
    .clock         (core_clk),
    .async_reset_n (core_rst_n),
    .reset_n       (core_reset_n)
  );

  sync_reset u_ring_reset (
    .clock         (ring_clk),
    .async_reset_n (ring_rst_n),
    .reset_n       (ring_reset_n)
  );

  // Until the first snapshot is loaded the partitions and the spine stay in
  // reset, so that no host word counts before the core has a configuration.
  // Each copy is kept apart, to stand beside the units that it resets.
  (* keep *)
  always_ff @(posedge core_clk) begin
    spine_reset_n <= core_reset_n & config_loaded;
  end

  for (genvar h = 0; h < 8; h++) begin : lane
    (* keep *)
    always_ff @(posedge core_clk) begin
      partition_reset_n[h] <= core_reset_n & config_loaded;
    end
  end

  // REGISTER RING
  reg_ring u_ring (
    .ring_clock            (ring_clk),
    .ring_reset_n          (ring_reset_n),
    .ring_in_data          (ring_in_data),
    .ring_in_valid         (ring_in_valid),
    .ring_out_data         (ring_out_data),
    .ring_out_valid        (ring_out_valid),
    .status_aligned        (status_aligned),
    .status_commit_pending (status_commit_pending),
    .status_core_current   (status_core_current),
    .status_error          (status_error),
    .scan_mode             (scan_mode),
    .core_clock            (core_clk),
    .core_reset_n          (core_reset_n),
    .config_loaded         (config_loaded),
    .am_period             (cfg_am_period),
    .slice_lane            (cfg_slice_lane),
    .slot_offset           (cfg_slot_offset),
    .shadow_map            (shadow_map),
    .commit_request        (commit_request),
    .withdraw_request      (withdraw_request),
    .phase_locked          (stat_phase_locked),
    .phase_lane            (stat_phase_lane),
    .slice_missing         (stat_slice_missing),
    .slice_duplicate       (stat_slice_dup),
    .aligned               (aligned),
    .reading               (reading),
    .named_aligned         (named_aligned),
    .active_map            (active_map),
    .commit_resolved       (commit_resolved),
    .commit_applied        (commit_applied),
    .lock_loss_event       (stat_lock_loss),
    .overflow_event        (overflow_event),
    .underflow_event       (underflow_event),
    .gap_event             (gap_event),
    .parity_event          (stat_parity_err),
    .position_event        (stat_position_err),
    .recovery_event        (recovery_event)
  );

  // DESKEW
  deskew_ctrl u_deskew (
    .clock          (core_clk),
    .reset_n        (spine_reset_n),
    .am_period      (cfg_am_period),
    .wr_valid       (dsk_wr_valid),
    .am_mark        (dsk_am_mark),
    .mark_epoch     (dsk_mark_epoch),
    .candidate      (dsk_candidate),
    .needed         (needed),
    .mapped         (mapped),
    .in_use         (in_use),
    .rd_en          (dsk_rd_en),
    .join_slice     (dsk_join),
    .drop           (dsk_drop),
    .am_pos         (dsk_am_pos),
    .epoch          (dsk_epoch),
    .aligned        (aligned),
    .reading        (reading),
    .xbar_valid     (read_valid),
    .xbar_am_word   (read_am_word),
    .xbar_am_pos    (read_am_pos),
    .xbar_am_zero_next(read_am_zero_next),
    .am_timed       (am_timed),
    .am_held        (am_held),
    .overflow_event (overflow_event),
    .underflow_event(underflow_event),
    .gap_event      (gap_event),
    .recovery_event (recovery_event)
  );

  // LANE MAP
  lane_map u_lane_map (
    .clock            (core_clk),
    .reset_n          (spine_reset_n),
    .test_enable      (scan_mode),
    .shadow_map       (shadow_map),
    .commit_request   (commit_request),
    .withdraw_request (withdraw_request),
    .aligned          (aligned),
    .reading          (reading),
    .next_am_zero     (read_am_zero_next),
    .am_timed         (am_timed),
    .am_held          (am_held),
    .active_map       (active_map),
    .select_pick      (select_pick),
    .select_lane_num  (select_lane_num),
    .needed           (needed),
    .mapped           (mapped),
    .in_use           (in_use),
    .named_aligned    (named_aligned),
    .commit_resolved  (commit_resolved),
    .commit_applied   (commit_applied)
  );

  // CROSSBAR
  xbar u_xbar (
    .clock         (core_clk),
    .in_data       (xbar_out_data),
    .in_sym_valid  (xbar_out_sym_valid),
    .in_am         (xbar_out_am),
    .in_valid      (read_valid),
    .in_am_pos     (read_am_pos),
    .in_pick       (select_pick),
    .in_lane_num   (select_lane_num),
    .out_data      (xbar_in_data),
    .out_sym_valid (xbar_in_sym_valid),
    .out_am        (xbar_in_am),
    .out_valid     (xbar_in_valid),
    .out_am_pos    (xbar_in_am_pos),
    .out_lane_num  (xbar_in_lane_num)
  );

  // SCAN
  // The top's chains are stitched after synthesis.
  assign scan_out[35:32] = '0;

  // PARTITIONS
  ifm_lane u_lane0 (
    .core_clk           (core_clk),
    .core_rst_n         (partition_reset_n[0]),
    .host_data          (host_data[199:0]),
    .host_valid         (host_valid[0]),
    .opt_data           (opt_data[199:0]),
    .opt_valid          (opt_valid[0]),
    .opt_am             (opt_am[0]),
    .opt_am_slot        (opt_am_slot[4:0]),
    .xbar_out_data      (xbar_out_data[199:0]),
    .xbar_out_sym_valid (xbar_out_sym_valid[19:0]),
    .xbar_out_am        (xbar_out_am[3:0]),
    .xbar_in_data       (xbar_in_data[199:0]),
    .xbar_in_sym_valid  (xbar_in_sym_valid[19:0]),
    .xbar_in_am         (xbar_in_am[3:0]),
    .xbar_in_valid      (xbar_in_valid[0]),
    .xbar_in_am_pos     (xbar_in_am_pos[2:0]),
    .xbar_in_lane_num   (xbar_in_lane_num[19:0]),
    .dsk_wr_valid       (dsk_wr_valid[0]),
    .dsk_am_mark        (dsk_am_mark[3:0]),
    .dsk_mark_epoch     (dsk_mark_epoch[3:0]),
    .dsk_candidate      (dsk_candidate[3:0]),
    .dsk_rd_en          (dsk_rd_en),
    .dsk_join           (dsk_join[3:0]),
    .dsk_drop           (dsk_drop[3:0]),
    .dsk_am_pos         (dsk_am_pos),
    .dsk_epoch          (dsk_epoch),
    .cfg_am_period      (cfg_am_period),
    .cfg_slice_lane     (cfg_slice_lane[19:0]),
    .cfg_slot_offset    (cfg_slot_offset[4:0]),
    .stat_phase_locked  (stat_phase_locked[3:0]),
    .stat_phase_lane    (stat_phase_lane[19:0]),
    .stat_slice_missing (stat_slice_missing[3:0]),
    .stat_slice_dup     (stat_slice_dup[3:0]),
    .stat_lock_loss     (stat_lock_loss[3:0]),
    .stat_parity_err    (stat_parity_err[3:0]),
    .stat_position_err  (stat_position_err[3:0]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0])
  );

  ifm_lane u_lane1 (
    .core_clk           (core_clk),
    .core_rst_n         (partition_reset_n[1]),
    .host_data          (host_data[399:200]),
    .host_valid         (host_valid[1]),
    .opt_data           (opt_data[399:200]),
    .opt_valid          (opt_valid[1]),
    .opt_am             (opt_am[1]),
    .opt_am_slot        (opt_am_slot[9:5]),
    .xbar_out_data      (xbar_out_data[399:200]),
    .xbar_out_sym_valid (xbar_out_sym_valid[39:20]),
    .xbar_out_am        (xbar_out_am[7:4]),
    .xbar_in_data       (xbar_in_data[399:200]),
    .xbar_in_sym_valid  (xbar_in_sym_valid[39:20]),
    .xbar_in_am         (xbar_in_am[7:4]),
    .xbar_in_valid      (xbar_in_valid[1]),
    .xbar_in_am_pos     (xbar_in_am_pos[5:3]),
    .xbar_in_lane_num   (xbar_in_lane_num[39:20]),
    .dsk_wr_valid       (dsk_wr_valid[1]),
    .dsk_am_mark        (dsk_am_mark[7:4]),
    .dsk_mark_epoch     (dsk_mark_epoch[7:4]),
    .dsk_candidate      (dsk_candidate[7:4]),
    .dsk_rd_en          (dsk_rd_en),
    .dsk_join           (dsk_join[7:4]),
    .dsk_drop           (dsk_drop[7:4]),
    .dsk_am_pos         (dsk_am_pos),
    .dsk_epoch          (dsk_epoch),
    .cfg_am_period      (cfg_am_period),
    .cfg_slice_lane     (cfg_slice_lane[39:20]),
    .cfg_slot_offset    (cfg_slot_offset[9:5]),
    .stat_phase_locked  (stat_phase_locked[7:4]),
    .stat_phase_lane    (stat_phase_lane[39:20]),
    .stat_slice_missing (stat_slice_missing[7:4]),
    .stat_slice_dup     (stat_slice_dup[7:4]),
    .stat_lock_loss     (stat_lock_loss[7:4]),
    .stat_parity_err    (stat_parity_err[7:4]),
    .stat_position_err  (stat_position_err[7:4]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4])
  );

  ifm_lane u_lane2 (
    .core_clk           (core_clk),
    .core_rst_n         (partition_reset_n[2]),
    .host_data          (host_data[599:400]),
    .host_valid         (host_valid[2]),
    .opt_data           (opt_data[599:400]),
    .opt_valid          (opt_valid[2]),
    .opt_am             (opt_am[2]),
    .opt_am_slot        (opt_am_slot[14:10]),
    .xbar_out_data      (xbar_out_data[599:400]),
    .xbar_out_sym_valid (xbar_out_sym_valid[59:40]),
    .xbar_out_am        (xbar_out_am[11:8]),
    .xbar_in_data       (xbar_in_data[599:400]),
    .xbar_in_sym_valid  (xbar_in_sym_valid[59:40]),
    .xbar_in_am         (xbar_in_am[11:8]),
    .xbar_in_valid      (xbar_in_valid[2]),
    .xbar_in_am_pos     (xbar_in_am_pos[8:6]),
    .xbar_in_lane_num   (xbar_in_lane_num[59:40]),
    .dsk_wr_valid       (dsk_wr_valid[2]),
    .dsk_am_mark        (dsk_am_mark[11:8]),
    .dsk_mark_epoch     (dsk_mark_epoch[11:8]),
    .dsk_candidate      (dsk_candidate[11:8]),
    .dsk_rd_en          (dsk_rd_en),
    .dsk_join           (dsk_join[11:8]),
    .dsk_drop           (dsk_drop[11:8]),
    .dsk_am_pos         (dsk_am_pos),
    .dsk_epoch          (dsk_epoch),
    .cfg_am_period      (cfg_am_period),
    .cfg_slice_lane     (cfg_slice_lane[59:40]),
    .cfg_slot_offset    (cfg_slot_offset[14:10]),
    .stat_phase_locked  (stat_phase_locked[11:8]),
    .stat_phase_lane    (stat_phase_lane[59:40]),
    .stat_slice_missing (stat_slice_missing[11:8]),
    .stat_slice_dup     (stat_slice_dup[11:8]),
    .stat_lock_loss     (stat_lock_loss[11:8]),
    .stat_parity_err    (stat_parity_err[11:8]),
    .stat_position_err  (stat_position_err[11:8]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8])
  );

  ifm_lane u_lane3 (
    .core_clk           (core_clk),
    .core_rst_n         (partition_reset_n[3]),
    .host_data          (host_data[799:600]),
    .host_valid         (host_valid[3]),
    .opt_data           (opt_data[799:600]),
    .opt_valid          (opt_valid[3]),
    .opt_am             (opt_am[3]),
    .opt_am_slot        (opt_am_slot[19:15]),
    .xbar_out_data      (xbar_out_data[799:600]),
    .xbar_out_sym_valid (xbar_out_sym_valid[79:60]),
    .xbar_out_am        (xbar_out_am[15:12]),
    .xbar_in_data       (xbar_in_data[799:600]),
    .xbar_in_sym_valid  (xbar_in_sym_valid[79:60]),
    .xbar_in_am         (xbar_in_am[15:12]),
    .xbar_in_valid      (xbar_in_valid[3]),
    .xbar_in_am_pos     (xbar_in_am_pos[11:9]),
    .xbar_in_lane_num   (xbar_in_lane_num[79:60]),
    .dsk_wr_valid       (dsk_wr_valid[3]),
    .dsk_am_mark        (dsk_am_mark[15:12]),
    .dsk_mark_epoch     (dsk_mark_epoch[15:12]),
    .dsk_candidate      (dsk_candidate[15:12]),
    .dsk_rd_en          (dsk_rd_en),
    .dsk_join           (dsk_join[15:12]),
    .dsk_drop           (dsk_drop[15:12]),
    .dsk_am_pos         (dsk_am_pos),
    .dsk_epoch          (dsk_epoch),
    .cfg_am_period      (cfg_am_period),
    .cfg_slice_lane     (cfg_slice_lane[79:60]),
    .cfg_slot_offset    (cfg_slot_offset[19:15]),
    .stat_phase_locked  (stat_phase_locked[15:12]),
    .stat_phase_lane    (stat_phase_lane[79:60]),
    .stat_slice_missing (stat_slice_missing[15:12]),
    .stat_slice_dup     (stat_slice_dup[15:12]),
    .stat_lock_loss     (stat_lock_loss[15:12]),
    .stat_parity_err    (stat_parity_err[15:12]),
    .stat_position_err  (stat_position_err[15:12]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12])
  );

  ifm_lane u_lane4 (
    .core_clk           (core_clk),
    .core_rst_n         (partition_reset_n[4]),
    .host_data          (host_data[999:800]),
    .host_valid         (host_valid[4]),
    .opt_data           (opt_data[999:800]),
    .opt_valid          (opt_valid[4]),
    .opt_am             (opt_am[4]),
    .opt_am_slot        (opt_am_slot[24:20]),
    .xbar_out_data      (xbar_out_data[999:800]),
    .xbar_out_sym_valid (xbar_out_sym_valid[99:80]),
    .xbar_out_am        (xbar_out_am[19:16]),
    .xbar_in_data       (xbar_in_data[999:800]),
    .xbar_in_sym_valid  (xbar_in_sym_valid[99:80]),
    .xbar_in_am         (xbar_in_am[19:16]),
    .xbar_in_valid      (xbar_in_valid[4]),
    .xbar_in_am_pos     (xbar_in_am_pos[14:12]),
    .xbar_in_lane_num   (xbar_in_lane_num[99:80]),
    .dsk_wr_valid       (dsk_wr_valid[4]),
    .dsk_am_mark        (dsk_am_mark[19:16]),
    .dsk_mark_epoch     (dsk_mark_epoch[19:16]),
    .dsk_candidate      (dsk_candidate[19:16]),
    .dsk_rd_en          (dsk_rd_en),
    .dsk_join           (dsk_join[19:16]),
    .dsk_drop           (dsk_drop[19:16]),
    .dsk_am_pos         (dsk_am_pos),
    .dsk_epoch          (dsk_epoch),
    .cfg_am_period      (cfg_am_period),
    .cfg_slice_lane     (cfg_slice_lane[99:80]),
    .cfg_slot_offset    (cfg_slot_offset[24:20]),
    .stat_phase_locked  (stat_phase_locked[19:16]),
    .stat_phase_lane    (stat_phase_lane[99:80]),
    .stat_slice_missing (stat_slice_missing[19:16]),
    .stat_slice_dup     (stat_slice_dup[19:16]),
    .stat_lock_loss     (stat_lock_loss[19:16]),
    .stat_parity_err    (stat_parity_err[19:16]),
    .stat_position_err  (stat_position_err[19:16]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[19:16]),
    .scan_out           (scan_out[19:16])
  );

  ifm_lane u_lane5 (
    .core_clk           (core_clk),
    .core_rst_n         (partition_reset_n[5]),
    .host_data          (host_data[1199:1000]),
    .host_valid         (host_valid[5]),
    .opt_data           (opt_data[1199:1000]),
    .opt_valid          (opt_valid[5]),
    .opt_am             (opt_am[5]),
    .opt_am_slot        (opt_am_slot[29:25]),
    .xbar_out_data      (xbar_out_data[1199:1000]),
    .xbar_out_sym_valid (xbar_out_sym_valid[119:100]),
    .xbar_out_am        (xbar_out_am[23:20]),
    .xbar_in_data       (xbar_in_data[1199:1000]),
    .xbar_in_sym_valid  (xbar_in_sym_valid[119:100]),
    .xbar_in_am         (xbar_in_am[23:20]),
    .xbar_in_valid      (xbar_in_valid[5]),
    .xbar_in_am_pos     (xbar_in_am_pos[17:15]),
    .xbar_in_lane_num   (xbar_in_lane_num[119:100]),
    .dsk_wr_valid       (dsk_wr_valid[5]),
    .dsk_am_mark        (dsk_am_mark[23:20]),
    .dsk_mark_epoch     (dsk_mark_epoch[23:20]),
    .dsk_candidate      (dsk_candidate[23:20]),
    .dsk_rd_en          (dsk_rd_en),
    .dsk_join           (dsk_join[23:20]),
    .dsk_drop           (dsk_drop[23:20]),
    .dsk_am_pos         (dsk_am_pos),
    .dsk_epoch          (dsk_epoch),
    .cfg_am_period      (cfg_am_period),
    .cfg_slice_lane     (cfg_slice_lane[119:100]),
    .cfg_slot_offset    (cfg_slot_offset[29:25]),
    .stat_phase_locked  (stat_phase_locked[23:20]),
    .stat_phase_lane    (stat_phase_lane[119:100]),
    .stat_slice_missing (stat_slice_missing[23:20]),
    .stat_slice_dup     (stat_slice_dup[23:20]),
    .stat_lock_loss     (stat_lock_loss[23:20]),
    .stat_parity_err    (stat_parity_err[23:20]),
    .stat_position_err  (stat_position_err[23:20]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[23:20]),
    .scan_out           (scan_out[23:20])
  );

  ifm_lane u_lane6 (
    .core_clk           (core_clk),
    .core_rst_n         (partition_reset_n[6]),
    .host_data          (host_data[1399:1200]),
    .host_valid         (host_valid[6]),
    .opt_data           (opt_data[1399:1200]),
    .opt_valid          (opt_valid[6]),
    .opt_am             (opt_am[6]),
    .opt_am_slot        (opt_am_slot[34:30]),
    .xbar_out_data      (xbar_out_data[1399:1200]),
    .xbar_out_sym_valid (xbar_out_sym_valid[139:120]),
    .xbar_out_am        (xbar_out_am[27:24]),
    .xbar_in_data       (xbar_in_data[1399:1200]),
    .xbar_in_sym_valid  (xbar_in_sym_valid[139:120]),
    .xbar_in_am         (xbar_in_am[27:24]),
    .xbar_in_valid      (xbar_in_valid[6]),
    .xbar_in_am_pos     (xbar_in_am_pos[20:18]),
    .xbar_in_lane_num   (xbar_in_lane_num[139:120]),
    .dsk_wr_valid       (dsk_wr_valid[6]),
    .dsk_am_mark        (dsk_am_mark[27:24]),
    .dsk_mark_epoch     (dsk_mark_epoch[27:24]),
    .dsk_candidate      (dsk_candidate[27:24]),
    .dsk_rd_en          (dsk_rd_en),
    .dsk_join           (dsk_join[27:24]),
    .dsk_drop           (dsk_drop[27:24]),
    .dsk_am_pos         (dsk_am_pos),
    .dsk_epoch          (dsk_epoch),
    .cfg_am_period      (cfg_am_period),
    .cfg_slice_lane     (cfg_slice_lane[139:120]),
    .cfg_slot_offset    (cfg_slot_offset[34:30]),
    .stat_phase_locked  (stat_phase_locked[27:24]),
    .stat_phase_lane    (stat_phase_lane[139:120]),
    .stat_slice_missing (stat_slice_missing[27:24]),
    .stat_slice_dup     (stat_slice_dup[27:24]),
    .stat_lock_loss     (stat_lock_loss[27:24]),
    .stat_parity_err    (stat_parity_err[27:24]),
    .stat_position_err  (stat_position_err[27:24]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[27:24]),
    .scan_out           (scan_out[27:24])
  );

  ifm_lane u_lane7 (
    .core_clk           (core_clk),
    .core_rst_n         (partition_reset_n[7]),
    .host_data          (host_data[1599:1400]),
    .host_valid         (host_valid[7]),
    .opt_data           (opt_data[1599:1400]),
    .opt_valid          (opt_valid[7]),
    .opt_am             (opt_am[7]),
    .opt_am_slot        (opt_am_slot[39:35]),
    .xbar_out_data      (xbar_out_data[1599:1400]),
    .xbar_out_sym_valid (xbar_out_sym_valid[159:140]),
    .xbar_out_am        (xbar_out_am[31:28]),
    .xbar_in_data       (xbar_in_data[1599:1400]),
    .xbar_in_sym_valid  (xbar_in_sym_valid[159:140]),
    .xbar_in_am         (xbar_in_am[31:28]),
    .xbar_in_valid      (xbar_in_valid[7]),
    .xbar_in_am_pos     (xbar_in_am_pos[23:21]),
    .xbar_in_lane_num   (xbar_in_lane_num[159:140]),
    .dsk_wr_valid       (dsk_wr_valid[7]),
    .dsk_am_mark        (dsk_am_mark[31:28]),
    .dsk_mark_epoch     (dsk_mark_epoch[31:28]),
    .dsk_candidate      (dsk_candidate[31:28]),
    .dsk_rd_en          (dsk_rd_en),
    .dsk_join           (dsk_join[31:28]),
    .dsk_drop           (dsk_drop[31:28]),
    .dsk_am_pos         (dsk_am_pos),
    .dsk_epoch          (dsk_epoch),
    .cfg_am_period      (cfg_am_period),
    .cfg_slice_lane     (cfg_slice_lane[159:140]),
    .cfg_slot_offset    (cfg_slot_offset[39:35]),
    .stat_phase_locked  (stat_phase_locked[31:28]),
    .stat_phase_lane    (stat_phase_lane[159:140]),
    .stat_slice_missing (stat_slice_missing[31:28]),
    .stat_slice_dup     (stat_slice_dup[31:28]),
    .stat_lock_loss     (stat_lock_loss[31:28]),
    .stat_parity_err    (stat_parity_err[31:28]),
    .stat_position_err  (stat_position_err[31:28]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[31:28]),
    .scan_out           (scan_out[31:28])
  );

endmodule
