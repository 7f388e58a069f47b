module lmu_timebase (
  input  logic        clock,
  input  logic        reset,
  input  logic        pps,
  input  logic        load_valid,
  input  logic [63:0] load_value,
  output logic [63:0] count,
  output logic [63:0] pps_stamp,
  output logic        pps_seen,
  output logic        load_armed,
  output logic        load_event
);

  // pps edge
  logic pps_sync;
  logic pps_last;
  logic pps_edge;

  lmu_sync #(.STAGES(3)) u_pps_sync (
    .clock(clock),
    .d    (pps),
    .q    (pps_sync)
  );

  always_ff @(posedge clock) begin
    pps_last <= pps_sync;
  end

  assign pps_edge = pps_sync & ~pps_last;
  assign load_event = pps_edge & load_armed;

  // armed load
  logic [63:0] armed_value;

  always_ff @(posedge clock) begin
    if (load_valid) begin
      armed_value <= load_value;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      load_armed <= 1'b0;
    end else begin
      load_armed <= load_valid | (load_armed & ~pps_edge);
    end
  end

  // count
  // the high half adds a carry registered one cycle ahead (low half all ones) to keep the carry chain at 32 bits
  logic low_full;

  always_ff @(posedge clock) begin
    if (reset) begin
      count <= '0;
      low_full <= 1'b0;
    end else if (load_event) begin
      count <= armed_value;
      low_full <= &armed_value[31:0];
    end else begin
      count[31:0] <= count[31:0] + 32'd1;
      low_full <= (count[31:0] == 32'hffff_fffe);
      if (low_full) begin
        count[63:32] <= count[63:32] + 32'd1;
      end
    end
  end

  // stamp
  always_ff @(posedge clock) begin
    if (reset) begin
      pps_stamp <= '0;
      pps_seen <= 1'b0;
    end else if (pps_edge) begin
      pps_stamp <= count;
      pps_seen <= 1'b1;
    end
  end

  // invariants
  carry_ahead: assert property (@(posedge clock) disable iff (reset)
    low_full == (&count[31:0]));

  count_steps: assert property (@(posedge clock) disable iff (reset)
    !reset && !load_event |=> count == $past(count) + 64'd1);

endmodule
