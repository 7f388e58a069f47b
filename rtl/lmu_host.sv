module lmu_host
  import lmu_pkg::*;
(
  // ahb-lite slave
  input  logic                  host_clock,
  input  logic                  hresetn,
  input  logic                  hsel,
  input  logic [11:0]           haddr,
  input  logic [1:0]            htrans,
  input  logic                  hwrite,
  input  logic [2:0]            hsize,
  input  logic [31:0]           hwdata,
  input  logic                  hready,
  output logic [31:0]           hrdata,
  output logic                  hreadyout,
  output logic                  hresp,

  // core side
  input  logic                  core_clock,
  input  logic                  core_reset,
  output logic                  desc_valid,
  input  logic                  desc_take,
  output logic [6:0]            desc_channel,
  output logic [7:0]            desc_job_id,
  output logic [63:0]           desc_start,
  output logic [63:0]           desc_deadline,
  output logic [31:0]           desc_period,
  output logic [15:0]           desc_threshold,
  output logic [31:0]           desc_min_peak,
  output logic [BURST_BITS-1:0] desc_burst,
  output logic                  load_valid,
  output logic [63:0]           load_value,

  // core status
  input  logic                  status_load_armed,
  input  logic [SLOTS-1:0]      status_slot_busy,
  input  logic                  status_engine_busy,
  input  logic                  status_pps_seen,
  input  logic [7:0]            status_report_count,
  input  logic [63:0]           status_pps_stamp
);

  // register words, haddr[6:2]
  localparam logic [4:0] WORD_JOB         = 5'd0;
  localparam logic [4:0] WORD_START_LO    = 5'd1;
  localparam logic [4:0] WORD_START_HI    = 5'd2;
  localparam logic [4:0] WORD_DEADLINE_LO = 5'd3;
  localparam logic [4:0] WORD_DEADLINE_HI = 5'd4;
  localparam logic [4:0] WORD_PERIOD      = 5'd5;
  localparam logic [4:0] WORD_THRESHOLD   = 5'd6;
  localparam logic [4:0] WORD_MIN_PEAK    = 5'd7;
  localparam logic [4:0] WORD_BURST0      = 5'd8;
  localparam logic [4:0] WORD_BURST1      = 5'd9;
  localparam logic [4:0] WORD_BURST2      = 5'd10;
  localparam logic [4:0] WORD_BURST3      = 5'd11;
  localparam logic [4:0] WORD_BURST4      = 5'd12;
  localparam logic [4:0] WORD_SUBMIT      = 5'd16;
  localparam logic [4:0] WORD_STATUS      = 5'd17;
  localparam logic [4:0] WORD_ERROR       = 5'd18;
  localparam logic [4:0] WORD_LOAD_LO     = 5'd20;
  localparam logic [4:0] WORD_LOAD_HI     = 5'd21;
  localparam logic [4:0] WORD_LOAD_ARM    = 5'd22;
  localparam logic [4:0] WORD_PPS_LO      = 5'd24;
  localparam logic [4:0] WORD_PPS_HI      = 5'd25;

  // words 0 to 12, 16 to 18, 20 to 22, 24 and 25
  localparam logic [31:0] MAPPED_WORDS = 32'h0377_1fff;

  localparam int STATUS_BITS = 1 + SLOTS + 1 + 1 + 8 + 64;

  // crossings
  logic desc_request;
  logic desc_request_seen;
  logic desc_ack;
  logic desc_ack_seen;
  logic load_request;
  logic load_request_seen;
  logic load_ack;
  logic load_ack_seen;
  logic status_request;
  logic status_request_seen;
  logic status_ack;
  logic status_ack_seen;
  logic core_reset_seen;
  logic hresetn_seen;

  lmu_sync #(.STAGES(2)) u_desc_request_sync (
    .clock(core_clock),
    .d    (desc_request),
    .q    (desc_request_seen)
  );

  lmu_sync #(.STAGES(2)) u_desc_ack_sync (
    .clock(host_clock),
    .d    (desc_ack),
    .q    (desc_ack_seen)
  );

  lmu_sync #(.STAGES(2)) u_load_request_sync (
    .clock(core_clock),
    .d    (load_request),
    .q    (load_request_seen)
  );

  lmu_sync #(.STAGES(2)) u_load_ack_sync (
    .clock(host_clock),
    .d    (load_ack),
    .q    (load_ack_seen)
  );

  lmu_sync #(.STAGES(2)) u_status_request_sync (
    .clock(host_clock),
    .d    (status_request),
    .q    (status_request_seen)
  );

  lmu_sync #(.STAGES(2)) u_status_ack_sync (
    .clock(core_clock),
    .d    (status_ack),
    .q    (status_ack_seen)
  );

  lmu_sync #(.STAGES(2)) u_core_reset_sync (
    .clock(host_clock),
    .d    (core_reset),
    .q    (core_reset_seen)
  );

  lmu_sync #(.STAGES(2)) u_host_reset_sync (
    .clock(core_clock),
    .d    (hresetn),
    .q    (hresetn_seen)
  );

  // address phase
  logic       transfer;
  logic [4:0] address_word;
  logic       refused;

  assign transfer = hsel & htrans[1] & hready;
  assign address_word = haddr[6:2];
  assign refused = (hsize != 3'b010)
                 | (haddr[1:0] != 2'b00)
                 | (haddr[11:7] != 5'd0)
                 | ~MAPPED_WORDS[address_word]
                 | (hwrite & (address_word == WORD_SUBMIT) & core_reset_seen);

  // data phase
  logic       write_active;
  logic [4:0] write_word;
  logic       error_wait;
  logic       error_last;

  always_ff @(posedge host_clock) begin
    if (!hresetn) begin
      write_active <= 1'b0;
      error_wait <= 1'b0;
      error_last <= 1'b0;
    end else begin
      write_active <= transfer & hwrite & ~refused;
      error_wait <= transfer & refused;
      error_last <= error_wait;
    end
  end

  always_ff @(posedge host_clock) begin
    write_word <= address_word;
  end

  assign hreadyout = ~error_wait;
  assign hresp = error_wait | error_last;

  logic [31:0] write_select;

  assign write_select = {31'd0, write_active} << write_word;

  // staging registers
  logic [6:0]            job_channel;
  logic [7:0]            job_id;
  logic [63:0]           start_time;
  logic [63:0]           deadline;
  logic [31:0]           period;
  logic [15:0]           threshold;
  logic [31:0]           min_peak;
  logic [BURST_BITS-1:0] burst;
  logic [63:0]           load_staged;

  logic [6:0]            job_channel_next;
  logic [7:0]            job_id_next;
  logic [63:0]           start_time_next;
  logic [63:0]           deadline_next;
  logic [31:0]           period_next;
  logic [15:0]           threshold_next;
  logic [31:0]           min_peak_next;
  logic [BURST_BITS-1:0] burst_next;
  logic [63:0]           load_staged_next;

  always_comb begin
    job_channel_next = write_select[WORD_JOB] ? hwdata[6:0] : job_channel;
    job_id_next = write_select[WORD_JOB] ? hwdata[15:8] : job_id;
    start_time_next[31:0] = write_select[WORD_START_LO] ? hwdata : start_time[31:0];
    start_time_next[63:32] = write_select[WORD_START_HI] ? hwdata : start_time[63:32];
    deadline_next[31:0] = write_select[WORD_DEADLINE_LO] ? hwdata : deadline[31:0];
    deadline_next[63:32] = write_select[WORD_DEADLINE_HI] ? hwdata : deadline[63:32];
    period_next = write_select[WORD_PERIOD] ? hwdata : period;
    threshold_next = write_select[WORD_THRESHOLD] ? hwdata[15:0] : threshold;
    min_peak_next = write_select[WORD_MIN_PEAK] ? hwdata : min_peak;
    for (int bit_index = 0; bit_index < BURST_BITS; bit_index++) begin
      burst_next[bit_index] = write_select[int'(WORD_BURST0) + bit_index / 32] ? hwdata[bit_index % 32] : burst[bit_index];
    end
    load_staged_next[31:0] = write_select[WORD_LOAD_LO] ? hwdata : load_staged[31:0];
    load_staged_next[63:32] = write_select[WORD_LOAD_HI] ? hwdata : load_staged[63:32];
  end

  always_ff @(posedge host_clock) begin
    if (!hresetn) begin
      job_channel <= '0;
      job_id <= '0;
      start_time <= '0;
      deadline <= '0;
      period <= '0;
      threshold <= '0;
      min_peak <= '0;
      burst <= '0;
      load_staged <= '0;
    end else begin
      job_channel <= job_channel_next;
      job_id <= job_id_next;
      start_time <= start_time_next;
      deadline <= deadline_next;
      period <= period_next;
      threshold <= threshold_next;
      min_peak <= min_peak_next;
      burst <= burst_next;
      load_staged <= load_staged_next;
    end
  end

  // descriptor slot
  logic submit;
  logic descriptor_full;
  logic threshold_zero;
  logic submit_accept;
  logic desc_request_next;
  logic desc_drop;

  assign submit = write_select[WORD_SUBMIT] & hwdata[0];
  assign descriptor_full = desc_request | desc_ack_seen;
  assign threshold_zero = (threshold == 16'd0);
  assign submit_accept = submit & ~descriptor_full & ~threshold_zero;
  assign desc_drop = desc_request & ~desc_ack_seen & core_reset_seen;
  assign desc_request_next = descriptor_full ? (desc_request & ~desc_ack_seen & ~core_reset_seen) : submit_accept;

  always_ff @(posedge host_clock) begin
    if (!hresetn) begin
      desc_request <= 1'b0;
    end else begin
      desc_request <= desc_request_next;
    end
  end

  // no reset here, because a descriptor that the core takes as hresetn falls must stay intact
  always_ff @(posedge host_clock) begin
    if (submit_accept) begin
      desc_channel <= job_channel;
      desc_job_id <= job_id;
      desc_start <= start_time;
      desc_deadline <= deadline;
      desc_period <= period;
      desc_threshold <= threshold;
      desc_min_peak <= min_peak;
      desc_burst <= burst;
    end
  end

  // load slot
  logic load_arm;
  logic load_busy;
  logic load_accept;
  logic load_request_next;
  logic load_drop;

  assign load_arm = write_select[WORD_LOAD_ARM] & hwdata[0];
  assign load_busy = load_request | load_ack_seen;
  assign load_accept = load_arm & ~load_busy;
  assign load_drop = load_request & ~load_ack_seen & core_reset_seen;
  assign load_request_next = load_busy ? (load_request & ~load_ack_seen & ~core_reset_seen) : load_accept;

  always_ff @(posedge host_clock) begin
    if (!hresetn) begin
      load_request <= 1'b0;
    end else begin
      load_request <= load_request_next;
    end
  end

  always_ff @(posedge host_clock) begin
    if (load_accept) begin
      load_value <= load_staged;
    end
  end

  // error bits
  logic [3:0] error_bits;
  logic [3:0] error_set;
  logic [3:0] error_clear;
  logic [3:0] error_next;

  assign error_set = {desc_drop | load_drop, load_arm & load_busy, submit & threshold_zero, submit & descriptor_full};
  assign error_clear = write_select[WORD_ERROR] ? hwdata[3:0] : 4'd0;
  assign error_next = (error_bits & ~error_clear) | error_set;

  always_ff @(posedge host_clock) begin
    if (!hresetn) begin
      error_bits <= '0;
    end else begin
      error_bits <= error_next;
    end
  end

  // status copy
  logic [STATUS_BITS-1:0] status_holding;
  logic                   status_refresh;
  logic                   copy_load_armed;
  logic [SLOTS-1:0]       copy_slot_busy;
  logic                   copy_engine_busy;
  logic                   copy_pps_seen;
  logic [7:0]             copy_report_count;
  logic [63:0]            copy_pps_stamp;

  // the acknowledgement follows the request with no reset of its own, because a host reset must not cut a
  // refresh in half
  always_ff @(posedge host_clock) begin
    status_ack <= status_request_seen;
  end

  assign status_refresh = status_request_seen & ~status_ack;

  always_ff @(posedge host_clock) begin
    if (!hresetn || core_reset_seen) begin
      copy_load_armed <= 1'b0;
      copy_slot_busy <= '0;
      copy_engine_busy <= 1'b0;
      copy_pps_seen <= 1'b0;
      copy_report_count <= '0;
      copy_pps_stamp <= '0;
    end else if (status_refresh) begin
      {copy_load_armed, copy_slot_busy, copy_engine_busy, copy_pps_seen, copy_report_count, copy_pps_stamp} <= status_holding;
    end
  end

  // read data
  logic [31:0] read_value;
  logic [15:0] status_word;

  assign status_word = {copy_report_count, copy_pps_seen, copy_engine_busy, copy_slot_busy, copy_load_armed,
                        load_busy, core_reset_seen, descriptor_full};

  // the staging registers and ERROR are read as they are after this edge, which gives a read right behind a
  // write the written value
  always_comb begin
    case (address_word)
      WORD_JOB:         read_value = {16'd0, job_id_next, 1'b0, job_channel_next};
      WORD_START_LO:    read_value = start_time_next[31:0];
      WORD_START_HI:    read_value = start_time_next[63:32];
      WORD_DEADLINE_LO: read_value = deadline_next[31:0];
      WORD_DEADLINE_HI: read_value = deadline_next[63:32];
      WORD_PERIOD:      read_value = period_next;
      WORD_THRESHOLD:   read_value = {16'd0, threshold_next};
      WORD_MIN_PEAK:    read_value = min_peak_next;
      WORD_BURST0:      read_value = burst_next[31:0];
      WORD_BURST1:      read_value = burst_next[63:32];
      WORD_BURST2:      read_value = burst_next[95:64];
      WORD_BURST3:      read_value = burst_next[127:96];
      WORD_BURST4:      read_value = {12'd0, burst_next[147:128]};
      WORD_STATUS:      read_value = {16'd0, status_word};
      WORD_ERROR:       read_value = {28'd0, error_next};
      WORD_LOAD_LO:     read_value = load_staged_next[31:0];
      WORD_LOAD_HI:     read_value = load_staged_next[63:32];
      WORD_PPS_LO:      read_value = copy_pps_stamp[31:0];
      WORD_PPS_HI:      read_value = copy_pps_stamp[63:32];
      default:          read_value = '0;
    endcase
  end

  always_ff @(posedge host_clock) begin
    if (!hresetn || !transfer || hwrite || refused) begin
      hrdata <= '0;
    end else begin
      hrdata <= read_value;
    end
  end

  // core side of the descriptor and load handshakes
  assign desc_valid = desc_request_seen & ~desc_ack & hresetn_seen & ~core_reset;
  assign load_valid = load_request_seen & ~load_ack & hresetn_seen & ~core_reset;

  always_ff @(posedge core_clock) begin
    desc_ack <= ~core_reset & (desc_take | (desc_ack & desc_request_seen));
    load_ack <= ~core_reset & (load_valid | (load_ack & load_request_seen));
  end

  // core side of the status handshake
  logic status_raise;

  assign status_raise = ~status_request & ~status_ack_seen & ~core_reset;

  always_ff @(posedge core_clock) begin
    status_request <= ~core_reset & ~status_ack_seen;
  end

  always_ff @(posedge core_clock) begin
    if (status_raise) begin
      status_holding <= {status_load_armed, status_slot_busy, status_engine_busy, status_pps_seen,
                         status_report_count, status_pps_stamp};
    end
  end

  // invariants
  descriptor_frozen: assert property (@(posedge host_clock) disable iff (!hresetn)
    desc_request |=> $stable({desc_channel, desc_job_id, desc_start, desc_deadline, desc_period,
                              desc_threshold, desc_min_peak, desc_burst}));

  load_frozen: assert property (@(posedge host_clock) disable iff (!hresetn)
    load_request |=> $stable(load_value));

  take_when_offered: assert property (@(posedge core_clock)
    desc_take |-> desc_valid);

  load_single_cycle: assert property (@(posedge core_clock)
    load_valid |=> !load_valid);

endmodule
