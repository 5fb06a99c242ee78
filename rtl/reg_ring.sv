// Register ring of Regulus-IFM with its configuration and status snapshots.
module reg_ring (
  input  logic         ring_clock,
  input  logic         ring_reset_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  output logic         status_aligned,
  output logic         status_commit_pending,
  output logic         status_core_current,
  output logic         status_error,
  input  logic         scan_mode,

  input  logic         core_clock,
  input  logic         core_reset_n,

  // configuration snapshot
  output logic         config_loaded,
  output logic [15:0]  am_period,
  output logic [159:0] slice_lane,
  output logic [39:0]  slot_offset,
  output logic [287:0] shadow_map,
  output logic         commit_request,
  output logic         withdraw_request,

  // status
  input  logic [31:0]  phase_locked,
  input  logic [159:0] phase_lane,
  input  logic [31:0]  slice_missing,
  input  logic [31:0]  slice_duplicate,
  input  logic [31:0]  aligned,
  input  logic         reading,
  input  logic         named_aligned,
  input  logic [287:0] active_map,
  input  logic         commit_resolved,
  input  logic         commit_applied,
  input  logic [31:0]  lock_loss_event,
  input  logic [31:0]  overflow_event,
  input  logic [31:0]  underflow_event,
  input  logic [31:0]  gap_event,
  input  logic [31:0]  parity_event,
  input  logic [31:0]  position_event,
  input  logic         recovery_event
);

  localparam int CONFIG_WIDTH = 506;
  localparam int STATUS_WIDTH = 1604;
  localparam int EVENTS       = 7;
  localparam int NODES        = 10;

  // Lane h slice p expects PCS lane 4h + p after reset
  function automatic logic [159:0] slice_lane_reset();
    for (int index = 0; index < 32; index++) begin
      slice_lane_reset[5*index +: 5] = 5'(index);
    end
  endfunction

  localparam logic [CONFIG_WIDTH-1:0] CONFIG_RESET = {16'd16384, slice_lane_reset(), 40'd0, 288'd0, 2'b00};

  logic                    access;
  logic                    access_write;
  logic [3:0]              access_node;
  logic [7:0]              access_address;
  // Data bits that no register defines are ignored on writes
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]             access_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                    served;
  logic [1:0]              response;
  logic [31:0]             read_data;
  logic [NODES-1:0]        node_select;
  logic [NODES-1:0][1:0]   node_response;
  logic [NODES-1:0][31:0]  node_read_data;
  logic [NODES-1:0]        node_changed;

  logic [15:0]             ring_am_period;
  logic [159:0]            ring_slice_lane;
  logic [39:0]             ring_slot_offset;
  logic [287:0]            ring_shadow_map;
  logic                    ring_commit_request;
  logic                    ring_withdraw_request;
  logic                    pending;
  logic                    shadow_refused;
  logic                    core_current;
  logic                    core_configured;
  logic                    status_current;

  logic [255:0]            lock_loss_count;
  logic [255:0]            overflow_count;
  logic [255:0]            drop_count;
  logic [127:0]            parity_count;
  logic [127:0]            position_count;
  logic [31:0]             lock_loss_increment;
  logic [31:0]             overflow_increment;
  logic [31:0]             drop_increment;
  logic [31:0]             parity_increment;
  logic [31:0]             position_increment;
  logic [EVENTS-1:0]       event_pulse;
  logic [31:0]             lock_loss_seen;
  logic [31:0]             parity_seen;
  logic [31:0]             position_seen;

  logic [STATUS_WIDTH-1:0] status;
  logic [EVENTS-1:0]       events_seen;
  logic                    core_reset_seen;
  logic                    status_updated;
  logic [31:0]             ring_phase_locked;
  logic [159:0]            ring_phase_lane;
  logic [31:0]             ring_slice_missing;
  logic [31:0]             ring_slice_duplicate;
  logic [31:0]             ring_aligned;
  logic                    ring_reading;
  logic                    ring_named_aligned;
  logic [287:0]            ring_active_map;
  logic                    ring_commit_resolved;
  logic                    ring_commit_applied;
  logic [255:0]            ring_lock_loss_count;
  logic [255:0]            ring_overflow_count;
  logic [255:0]            ring_drop_count;
  logic [127:0]            ring_parity_count;
  logic [127:0]            ring_position_count;

  // RING
  ring_pipeline u_pipeline (
    .clock         (ring_clock),
    .reset_n       (ring_reset_n),
    .in_data       (ring_in_data),
    .in_valid      (ring_in_valid),
    .out_data      (ring_out_data),
    .out_valid     (ring_out_valid),
    .access        (access),
    .access_write  (access_write),
    .access_node   (access_node),
    .access_address(access_address),
    .access_data   (access_data),
    .served        (served),
    .response      (response),
    .read_data     (read_data)
  );

  // node of the frame
  assign served = access_node < 4'(NODES);

  always_comb begin
    response  = '0;
    read_data = '0;
    for (int node = 0; node < NODES; node++) begin
      node_select[node] = access & (access_node == 4'(node));
      if (access_node == 4'(node)) begin
        response  = node_response[node];
        read_data = node_read_data[node];
      end
    end
  end

  // NODES
  global_node u_global (
    .clock           (ring_clock),
    .reset_n         (ring_reset_n),
    .select          (node_select[0]),
    .write           (access_write),
    .address         (access_address),
    .write_data      (access_data[15:0]),
    .response        (node_response[0]),
    .read_data       (node_read_data[0]),
    .am_period       (ring_am_period),
    .commit_request  (ring_commit_request),
    .withdraw_request(ring_withdraw_request),
    .pending         (pending),
    .shadow_refused  (shadow_refused),
    .changed         (node_changed[0]),
    .core_current    (core_current),
    .core_configured (core_configured),
    .status_updated  (status_updated),
    .reading         (ring_reading),
    .named_aligned   (ring_named_aligned),
    .commit_resolved (ring_commit_resolved),
    .commit_applied  (ring_commit_applied),
    .aligned         (ring_aligned),
    .events_seen     (events_seen),
    .core_reset_seen (core_reset_seen),
    .status_current  (status_current),
    .status_aligned  (status_aligned),
    .status_error    (status_error)
  );

  assign status_commit_pending = pending;
  assign status_core_current   = core_current;

  lane_map_node u_lane_map (
    .clock         (ring_clock),
    .reset_n       (ring_reset_n),
    .select        (node_select[1]),
    .write         (access_write),
    .address       (access_address),
    .write_data    (access_data[8:0]),
    .response      (node_response[1]),
    .read_data     (node_read_data[1]),
    .pending       (pending),
    .refused       (shadow_refused),
    .changed       (node_changed[1]),
    .shadow_map    (ring_shadow_map),
    .status_current(status_current),
    .active_map    (ring_active_map)
  );

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    lane_node #(
      .LANE(lane)
    ) u_lane (
      .clock          (ring_clock),
      .reset_n        (ring_reset_n),
      .select         (node_select[2+lane]),
      .write          (access_write),
      .address        (access_address),
      .write_fields   ({access_data[28:24], access_data[20:16], access_data[12:8], access_data[4:0]}),
      .response       (node_response[2+lane]),
      .read_data      (node_read_data[2+lane]),
      .changed        (node_changed[2+lane]),
      .slice_lane     (ring_slice_lane[20*lane +: 20]),
      .slot_offset    (ring_slot_offset[5*lane +: 5]),
      .status_current (status_current),
      .phase_locked   (ring_phase_locked[4*lane +: 4]),
      .phase_lane     (ring_phase_lane[20*lane +: 20]),
      .slice_missing  (ring_slice_missing[4*lane +: 4]),
      .slice_duplicate(ring_slice_duplicate[4*lane +: 4]),
      .aligned        (ring_aligned[4*lane +: 4]),
      .lock_loss_count(ring_lock_loss_count[32*lane +: 32]),
      .overflow_count (ring_overflow_count[32*lane +: 32]),
      .drop_count     (ring_drop_count[32*lane +: 32]),
      .parity_count   (ring_parity_count[16*lane +: 16]),
      .position_count (ring_position_count[16*lane +: 16])
    );
  end

  // CONFIGURATION SNAPSHOT
  config_snapshot #(
    .WIDTH      (CONFIG_WIDTH),
    .RESET_VALUE(CONFIG_RESET)
  ) u_config_snapshot (
    .scan_mode      (scan_mode),
    .ring_clock     (ring_clock),
    .ring_reset_n   (ring_reset_n),
    .change         (|node_changed),
    .configuration  ({ring_am_period, ring_slice_lane, ring_slot_offset, ring_shadow_map,
                      ring_commit_request, ring_withdraw_request}),
    .core_current   (core_current),
    .core_configured(core_configured),
    .core_clock     (core_clock),
    .core_reset_n   (core_reset_n),
    .loaded         (config_loaded),
    .snapshot       ({am_period, slice_lane, slot_offset, shadow_map, commit_request, withdraw_request})
  );

  // EVENT COUNTERS
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      lock_loss_seen <= '0;
      parity_seen    <= '0;
      position_seen  <= '0;
    end else begin
      lock_loss_seen <= lock_loss_event;
      parity_seen    <= parity_event;
      position_seen  <= position_event;
    end
  end

  for (genvar index = 0; index < 32; index++) begin : g_counter
    event_counter #(
      .WIDTH(8)
    ) u_lock_loss (
      .clock    (core_clock),
      .reset_n  (core_reset_n),
      .pulse    (lock_loss_seen[index]),
      .count    (lock_loss_count[8*index +: 8]),
      .increment(lock_loss_increment[index])
    );

    event_counter #(
      .WIDTH(8)
    ) u_overflow (
      .clock    (core_clock),
      .reset_n  (core_reset_n),
      .pulse    (overflow_event[index]),
      .count    (overflow_count[8*index +: 8]),
      .increment(overflow_increment[index])
    );

    event_counter #(
      .WIDTH(8)
    ) u_drop (
      .clock    (core_clock),
      .reset_n  (core_reset_n),
      .pulse    (underflow_event[index] | gap_event[index]),
      .count    (drop_count[8*index +: 8]),
      .increment(drop_increment[index])
    );

    event_counter #(
      .WIDTH(4)
    ) u_parity (
      .clock    (core_clock),
      .reset_n  (core_reset_n),
      .pulse    (parity_seen[index]),
      .count    (parity_count[4*index +: 4]),
      .increment(parity_increment[index])
    );

    event_counter #(
      .WIDTH(4)
    ) u_position (
      .clock    (core_clock),
      .reset_n  (core_reset_n),
      .pulse    (position_seen[index]),
      .count    (position_count[4*index +: 4]),
      .increment(position_increment[index])
    );
  end

  // A class of events is seen when one of its counts changes. Underflows and
  // gap drops share a count, so the kind of the pulse tells them apart.
  assign event_pulse = {recovery_event, |lock_loss_increment, |position_increment, |parity_increment,
                        |(gap_event & drop_increment), |(underflow_event & drop_increment), |overflow_increment};

  // STATUS SNAPSHOT
  status_snapshot #(
    .WIDTH (STATUS_WIDTH),
    .EVENTS(EVENTS)
  ) u_status_snapshot (
    .scan_mode      (scan_mode),
    .core_clock     (core_clock),
    .core_reset_n   (core_reset_n),
    .data           ({position_count, parity_count, drop_count, overflow_count, lock_loss_count,
                      commit_applied, commit_resolved, active_map, named_aligned, reading, aligned,
                      slice_duplicate, slice_missing, phase_lane, phase_locked}),
    .event_pulse    (event_pulse),
    .ring_clock     (ring_clock),
    .ring_reset_n   (ring_reset_n),
    .status         (status),
    .events_seen    (events_seen),
    .core_reset_seen(core_reset_seen),
    .updated        (status_updated)
  );

  assign {ring_position_count, ring_parity_count, ring_drop_count, ring_overflow_count, ring_lock_loss_count,
          ring_commit_applied, ring_commit_resolved, ring_active_map, ring_named_aligned, ring_reading, ring_aligned,
          ring_slice_duplicate, ring_slice_missing, ring_phase_lane, ring_phase_locked} = status;

endmodule
