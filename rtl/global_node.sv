// Global node of the register ring: identifier, commit control, status and events.
module global_node (
  input  logic        clock,
  input  logic        reset_n,

  // access
  input  logic        select,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [15:0] write_data,
  output logic [1:0]  response,
  output logic [31:0] read_data,

  // configuration
  output logic [15:0] am_period,
  output logic        commit_request,
  output logic        withdraw_request,
  output logic        pending,
  input  logic        shadow_refused,
  output logic        changed,

  // status
  input  logic        core_current,
  input  logic        core_configured,
  input  logic        status_updated,
  input  logic        reading,
  input  logic        named_aligned,
  input  logic        commit_resolved,
  input  logic        commit_applied,
  input  logic [31:0] aligned,
  input  logic [6:0]  events_seen,
  input  logic        core_reset_seen,
  output logic        status_current,
  output logic        status_aligned,
  output logic        status_error
);

  localparam logic [7:0] ADDRESS_ID        = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL   = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS    = 8'h08;
  localparam logic [7:0] ADDRESS_AM_PERIOD = 8'h0c;
  localparam logic [7:0] ADDRESS_REFUSED   = 8'h10;
  localparam logic [7:0] ADDRESS_ALIGNED   = 8'h14;
  localparam logic [7:0] ADDRESS_EVENTS    = 8'h18;

  localparam logic [31:0] IDENTIFIER     = 32'h1f4d_0001;
  localparam logic [15:0] PERIOD_MINIMUM = 16'd1500;
  localparam logic [15:0] PERIOD_RESET   = 16'd16384;

  localparam logic [1:0] RESPONSE_DONE        = 2'd1;
  localparam logic [1:0] RESPONSE_REFUSED     = 2'd2;
  localparam logic [1:0] RESPONSE_BAD_ADDRESS = 2'd3;

  logic        commit_requested;
  logic        withdraw_requested;
  logic        commit_closing;
  logic        last_applied;
  logic        last_withdrawn;
  logic [15:0] refused_count;
  logic [7:0]  events;
  logic [7:0]  events_set;

  logic        bad_address;
  logic        period_refused;
  logic        commit_refused;
  logic        control_refused;
  logic        accepted;
  logic        control_write;
  logic        period_write;
  logic        events_write;
  logic        resolve;
  logic        close;

  // DECODE
  always_comb begin
    case (address)
      ADDRESS_ID, ADDRESS_STATUS, ADDRESS_REFUSED, ADDRESS_ALIGNED: bad_address = write;
      ADDRESS_CONTROL, ADDRESS_AM_PERIOD, ADDRESS_EVENTS:           bad_address = 1'b0;
      default:                                                      bad_address = 1'b1;
    endcase
  end

  assign period_refused = (address == ADDRESS_AM_PERIOD) & (write_data < PERIOD_MINIMUM);
  assign commit_refused = (address == ADDRESS_CONTROL) & write_data[0] & commit_requested;

  always_comb begin
    if (bad_address) begin
      response = RESPONSE_BAD_ADDRESS;
    end else if (write && (period_refused || commit_refused)) begin
      response = RESPONSE_REFUSED;
    end else begin
      response = RESPONSE_DONE;
    end
  end

  assign accepted        = select & write & (response == RESPONSE_DONE);
  assign control_refused = select & write & commit_refused;
  assign control_write   = accepted & (address == ADDRESS_CONTROL);
  assign period_write    = accepted & (address == ADDRESS_AM_PERIOD);
  assign events_write    = accepted & (address == ADDRESS_EVENTS);

  // COMMIT
  // The core reports a commit resolved until it has seen the request low. Until a
  // status snapshot shows that, the request to the core stays low and a new commit waits.
  assign resolve = status_updated & commit_resolved & commit_requested & ~commit_closing;
  assign close   = status_updated & ~commit_resolved & commit_closing;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      commit_requested   <= 1'b0;
      withdraw_requested <= 1'b0;
    end else if (resolve) begin
      commit_requested   <= 1'b0;
      withdraw_requested <= 1'b0;
    end else if (control_write) begin
      commit_requested   <= commit_requested | write_data[0];
      withdraw_requested <= withdraw_requested | (write_data[1] & commit_requested);
    end
  end

  // After a ring reset the core may still report an earlier commit resolved
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      commit_closing <= 1'b1;
    end else if (resolve) begin
      commit_closing <= 1'b1;
    end else if (close) begin
      commit_closing <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      last_applied   <= 1'b0;
      last_withdrawn <= 1'b0;
    end else if (resolve) begin
      last_applied   <= commit_applied;
      last_withdrawn <= ~commit_applied;
    end
  end

  assign commit_request   = commit_requested & ~commit_closing;
  assign withdraw_request = withdraw_requested & ~commit_closing;
  assign pending          = commit_requested;

  // AM PERIOD
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      am_period <= PERIOD_RESET;
    end else if (period_write) begin
      am_period <= write_data;
    end
  end

  assign changed = period_write | control_write | resolve | (close & commit_requested);

  // REFUSED
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      refused_count <= '0;
    end else if ((shadow_refused || control_refused) && refused_count != '1) begin
      refused_count <= refused_count + 1'b1;
    end
  end

  // EVENTS
  assign events_set = status_updated ? {core_reset_seen, events_seen} : '0;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      events <= '0;
    end else if (events_write) begin
      events <= (events & ~write_data[7:0]) | events_set;
    end else begin
      events <= events | events_set;
    end
  end

  // STATUS
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      status_current <= 1'b0;
    end else begin
      status_current <= (status_current | status_updated) & core_configured;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      status_aligned <= 1'b0;
      status_error   <= 1'b0;
    end else begin
      status_aligned <= named_aligned & status_current;
      status_error   <= |events[5:0];
    end
  end

  // READ
  always_comb begin
    read_data = '0;
    case (address)
      ADDRESS_ID:        read_data = IDENTIFIER;
      ADDRESS_STATUS:    read_data[6:0] = {status_current, named_aligned & status_current, reading & status_current,
                                           core_current, last_withdrawn, last_applied, commit_requested};
      ADDRESS_AM_PERIOD: read_data[15:0] = am_period;
      ADDRESS_REFUSED:   read_data[15:0] = refused_count;
      ADDRESS_ALIGNED:   read_data = aligned & {32{status_current}};
      ADDRESS_EVENTS:    read_data[7:0] = events;
      default:           read_data = '0;
    endcase
  end

endmodule
