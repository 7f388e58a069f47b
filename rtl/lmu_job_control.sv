module lmu_job_control
  import lmu_pkg::*;
(
  input  logic                              clock,
  input  logic                              reset,

  // descriptors
  input  logic                              desc_valid,
  output logic                              desc_take,
  input  logic [6:0]                        desc_channel,
  input  logic [7:0]                        desc_job_id,
  input  logic [63:0]                       desc_start,
  input  logic [63:0]                       desc_deadline,
  input  logic [31:0]                       desc_period,
  input  logic [15:0]                       desc_threshold,
  input  logic [31:0]                       desc_min_peak,
  input  logic [BURST_BITS-1:0]             desc_burst,

  // capture
  output logic [SLOTS-1:0]                  capture_begin,
  output logic [SLOTS-1:0][6:0]             slot_channel,
  output logic [SLOTS-1:0][63:0]            slot_start,
  output logic [SLOTS-1:0][63:0]            slot_deadline,
  output logic [SLOTS-1:0][31:0]            slot_period,
  input  logic [SLOTS-1:0]                  capture_end,
  input  logic [SLOTS-1:0]                  capture_aborted,
  input  logic [SLOTS-1:0][SITES-1:0][63:0] site_stamp,
  input  logic [SLOTS-1:0][SITES-1:0]       site_late,
  input  logic [SLOTS-1:0][SITES-1:0]       site_missing,

  // replica
  output logic                              build_start,
  output logic                              build_slot,
  output logic [BURST_BITS-1:0]             build_burst,
  input  logic                              build_done,
  input  gains_t [SLOTS-1:0]                slot_gains,

  // correlator
  output logic                              corr_start,
  output logic                              corr_slot,
  output logic                              corr_buffer,
  output logic [SITES-1:0]                  corr_skip,
  input  logic                              corr_busy,
  input  logic                              corr_done,
  input  logic [SITES-1:0][4:0]             corr_shift,

  // leading-edge engine
  output logic                              engine_start,
  output logic                              engine_buffer,
  output logic [7:0]                        engine_job_id,
  output logic [15:0]                       engine_threshold,
  output logic [31:0]                       engine_min_peak,
  output logic [31:0]                       engine_period,
  output logic [SITES-1:0][63:0]            engine_stamp,
  output logic [SITES-1:0]                  engine_late,
  output logic [SITES-1:0]                  engine_missing,
  output logic                              engine_aborted,
  output logic [SITES-1:0][4:0]             engine_shift,
  output gains_t                            engine_gains,
  input  logic                              engine_idle,
  input  logic                              engine_done,

  // status
  output logic [SLOTS-1:0]                  slot_busy,
  output logic                              engine_busy
);

  // jobs leave the slots in acceptance order, and the oldest job in flight is the next to correlate and stays
  // in the correlator until its hand-over
  logic oldest;

  // acceptance
  logic             free_slot;
  logic [SLOTS-1:0] take_mask;
  logic [SLOTS-1:0] release_mask;
  logic [SLOTS-1:0] remaining;

  assign free_slot = slot_busy[0];
  assign desc_take = desc_valid & ~(&slot_busy);
  assign take_mask = {desc_take & free_slot, desc_take & ~free_slot};
  assign release_mask = {engine_start & oldest, engine_start & ~oldest};
  assign remaining = slot_busy & ~release_mask;

  always_ff @(posedge clock) begin
    if (reset) begin
      slot_busy <= '0;
      oldest <= 1'b0;
      capture_begin <= '0;
    end else begin
      slot_busy <= remaining | take_mask;
      capture_begin <= take_mask;
      if (desc_take) begin
        oldest <= free_slot ^ (|remaining);
      end else if (engine_start) begin
        oldest <= ~oldest;
      end
    end
  end

  // job records
  logic [SLOTS-1:0][7:0]            slot_job_id;
  logic [SLOTS-1:0][15:0]           slot_threshold;
  logic [SLOTS-1:0][31:0]           slot_min_peak;
  logic [SLOTS-1:0][BURST_BITS-1:0] slot_burst;

  always_ff @(posedge clock) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (take_mask[slot]) begin
        slot_channel[slot] <= desc_channel;
        slot_job_id[slot] <= desc_job_id;
        slot_start[slot] <= desc_start;
        slot_deadline[slot] <= desc_deadline;
        slot_period[slot] <= desc_period;
        slot_threshold[slot] <= desc_threshold;
        slot_min_peak[slot] <= desc_min_peak;
        slot_burst[slot] <= desc_burst;
      end
    end
  end

  // replica builds
  // a build starts in the cycle after its job is accepted unless one is running, and at most one job waits
  // for its replica, which keeps the builds in acceptance order
  logic             building;
  logic [SLOTS-1:0] built;
  logic [SLOTS-1:0] build_needed;

  assign build_needed = slot_busy & ~built;

  always_ff @(posedge clock) begin
    if (reset) begin
      building <= 1'b0;
      build_start <= 1'b0;
      build_slot <= 1'b0;
    end else begin
      build_start <= ~building & (|build_needed);
      if (!building) begin
        building <= |build_needed;
        build_slot <= ~build_needed[0];
      end else if (build_done) begin
        building <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (reset || take_mask[slot]) begin
        built[slot] <= 1'b0;
      end else if (build_done && build_slot == 1'(slot)) begin
        built[slot] <= 1'b1;
      end
    end
  end

  assign build_burst = slot_burst[build_slot];

  // correlation
  // the engine holds at most one bin buffer and the correlator always takes the other
  logic correlating;
  logic correlated;

  assign corr_slot = oldest;
  assign corr_buffer = ~engine_buffer;
  assign corr_skip = site_missing[oldest];
  assign corr_start = ~correlating & slot_busy[oldest] & built[oldest] & capture_end[oldest];

  always_ff @(posedge clock) begin
    if (reset) begin
      correlating <= 1'b0;
      correlated <= 1'b0;
    end else begin
      correlating <= corr_start | (correlating & ~engine_start);
      correlated <= corr_done | (correlated & ~engine_start);
    end
  end

  // hand-over to the engine, which releases the slot
  logic engine_owned;

  assign engine_start = correlated & engine_idle;

  always_ff @(posedge clock) begin
    if (reset) begin
      engine_owned <= 1'b0;
      engine_buffer <= 1'b0;
    end else begin
      engine_owned <= engine_start | (engine_owned & ~engine_done);
      if (engine_start) begin
        engine_buffer <= corr_buffer;
      end
    end
  end

  assign engine_job_id = slot_job_id[oldest];
  assign engine_threshold = slot_threshold[oldest];
  assign engine_min_peak = slot_min_peak[oldest];
  assign engine_period = slot_period[oldest];
  assign engine_stamp = site_stamp[oldest];
  assign engine_late = site_late[oldest];
  assign engine_missing = site_missing[oldest];
  assign engine_aborted = capture_aborted[oldest];
  assign engine_shift = corr_shift;
  assign engine_gains = slot_gains[oldest];

  assign engine_busy = correlating | engine_owned;

  // invariants
  correlator_idle_at_start: assert property (@(posedge clock) disable iff (reset)
    corr_start |-> !corr_busy);

  build_done_while_building: assert property (@(posedge clock) disable iff (reset)
    build_done |-> building && !build_start);

  corr_done_while_correlating: assert property (@(posedge clock) disable iff (reset)
    corr_done |-> correlating && !correlated);

  engine_done_while_owned: assert property (@(posedge clock) disable iff (reset)
    engine_done |-> engine_owned);

  one_replica_waits: assert property (@(posedge clock) disable iff (reset)
    &build_needed |-> building);

  fresh_capture_end: assert property (@(posedge clock) disable iff (reset)
    corr_start |-> !capture_begin[oldest]);

endmodule
