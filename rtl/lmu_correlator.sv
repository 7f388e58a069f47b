module lmu_correlator
  import lmu_pkg::*;
(
  input  logic                  clock,
  input  logic                  reset,
  input  logic                  scan_en,

  // job
  input  logic                  start,
  input  logic                  slot,
  input  logic                  buffer,
  input  logic [SITES-1:0]      skip,
  output logic                  busy,
  output logic                  done,
  output logic [SITES-1:0][4:0] shift,

  // capture read port
  output logic                  capture_read,
  output logic                  capture_read_slot,
  output logic [1:0]            capture_read_site,
  output logic [9:0]            capture_read_index,
  input  logic [31:0]           capture_read_data,

  // replica read port
  output logic                  replica_read,
  output logic                  replica_read_slot,
  output logic [7:0]            replica_read_word,
  input  logic [31:0]           replica_read_data,

  // bin write port
  output logic                  bin_write,
  output logic                  bin_write_buffer,
  output logic [1:0]            bin_write_site,
  output logic [7:0]            bin_write_address,
  output logic [63:0]           bin_write_data
);

  localparam int CLUSTER_LANES = 4;
  localparam int CLUSTERS = (LANES + CLUSTER_LANES - 1) / CLUSTER_LANES;
  localparam int FULL_GROUP_END = REPLICA_SAMPLES - 2 + LANES;
  localparam int LAST_GROUP_END = REPLICA_SAMPLES - 2 + LAST_GROUP_LAGS;
  localparam int LAST_WORD = REPLICA_WORDS - 1;
  localparam int LAST_BIN = LAGS - 1;

  // job registers
  logic                             job_slot;
  logic [SITES-1:0]                 read_sites;
  logic [SITES-1:0]                 write_sites;
  logic                             started;
  logic                             lane_clock_enable;
  logic                             lane_clock;

  // sequencer
  logic [1:0]                       read_site;
  logic [3:0]                       group;
  logic [9:0]                       step;
  logic [9:0]                       group_base;
  logic [9:0]                       index;
  logic                             running;
  logic                             last_group;
  logic                             group_end;

  // replica feeder
  logic [REPLICA_READ_LATENCY-1:0]  replica_pending;
  logic [REPLICA_READ_LATENCY-1:0]  replica_first;
  logic [REPLICA_READ_LATENCY-1:0]  replica_last;
  logic [23:0]                      hold;
  logic [1:0]                       hold_count;
  logic                             hold_last;
  logic [7:0]                       head;
  logic                             head_first;
  logic                             head_last;

  // lanes
  logic                             cut;
  logic [CLUSTERS-1:0][31:0]        broadcast;
  logic [LANES:0][3:0]              line_i;
  logic [LANES:0][3:0]              line_q;
  logic [LANES:0]                   line_first;
  logic [LANES:0]                   line_last;
  logic [LANES-1:0][29:0]           sum_i;
  logic [LANES-1:0][29:0]           sum_q;
  logic [LANES-1:0]                 lane_done;

  // results
  logic [CLUSTERS-1:0][59:0]        cluster_sum;
  logic [CLUSTERS-1:0]              cluster_any;
  logic [CLUSTERS-1:0][59:0]        cluster_result;
  logic [CLUSTERS-1:0]              cluster_valid;
  logic [59:0]                      result;
  logic [1:0]                       write_site;
  logic [11:0]                      magnitude_i;
  logic [11:0]                      magnitude_q;
  logic [11:0]                      magnitude;
  logic [SITES-1:0]                 site_end;
  logic [4:0]                       site_shift;

  // job start and end
  always_ff @(posedge clock) begin
    if (start) begin
      job_slot         <= slot;
      bin_write_buffer <= buffer;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      busy    <= 1'b0;
      started <= 1'b0;
      done    <= 1'b0;
    end else begin
      busy    <= start | (busy & ~done);
      started <= start;
      done    <= (started | (|site_end)) & ~(|write_sites);
    end
  end

  // the lanes run only while a job is in flight, and during reset so that their flags clear
  always_ff @(posedge clock) begin
    if (reset) begin
      lane_clock_enable <= 1'b1;
    end else begin
      lane_clock_enable <= start | (busy & ~done);
    end
  end

  lmu_clock_gate u_lane_clock_gate (
    .clock      (clock),
    .enable     (lane_clock_enable),
    .test_enable(scan_en),
    .clock_out  (lane_clock)
  );

  // site order
  always_comb begin
    read_site = 2'd0;
    for (int site = SITES - 1; site >= 0; site--) begin
      if (read_sites[site]) begin
        read_site = 2'(site);
      end
    end
  end

  always_comb begin
    write_site = 2'd0;
    for (int site = SITES - 1; site >= 0; site--) begin
      if (write_sites[site]) begin
        write_site = 2'(site);
      end
    end
  end

  // lag groups
  assign running = |read_sites;
  assign last_group = group == 4'(GROUPS - 1);
  assign group_end = running & (step == (last_group ? 10'(LAST_GROUP_END) : 10'(FULL_GROUP_END)));

  always_ff @(posedge clock) begin
    if (reset) begin
      read_sites <= '0;
    end else if (start) begin
      read_sites <= ~skip;
    end else if (group_end & last_group) begin
      read_sites[read_site] <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (start | (group_end & last_group)) begin
      group      <= 4'd0;
      step       <= 10'd0;
      group_base <= 10'd0;
      index      <= 10'd0;
    end else if (group_end) begin
      group      <= group + 4'd1;
      step       <= 10'd0;
      group_base <= group_base + 10'(LANES);
      index      <= group_base + 10'(LANES);
    end else if (running) begin
      step  <= step + 10'd1;
      index <= index + 10'd1;
    end
  end

  // Both ports are read in the same cycle. A capture sample takes its 3 cycles and the broadcast
  // register, a replica word its 2 cycles, the head and lane 0's delay register, so they meet in lane 0.
  always_ff @(posedge clock) begin
    if (reset) begin
      capture_read <= 1'b0;
      replica_read <= 1'b0;
    end else begin
      capture_read <= running;
      replica_read <= running & (step[1:0] == 2'd0) & (step < 10'(REPLICA_SAMPLES));
    end
  end

  always_ff @(posedge clock) begin
    capture_read_slot  <= job_slot;
    capture_read_site  <= read_site;
    capture_read_index <= index;
    replica_read_slot  <= job_slot;
    replica_read_word  <= step[9:2];
  end

  // replica feeder
  always_ff @(posedge clock) begin
    if (reset) begin
      replica_pending <= '0;
    end else begin
      replica_pending <= REPLICA_READ_LATENCY'({replica_pending, replica_read});
    end
  end

  always_ff @(posedge clock) begin
    replica_first <= REPLICA_READ_LATENCY'({replica_first, replica_read_word == 8'd0});
    replica_last  <= REPLICA_READ_LATENCY'({replica_last, replica_read_word == 8'(LAST_WORD)});
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      hold_count <= 2'd0;
    end else if (replica_pending[REPLICA_READ_LATENCY-1]) begin
      hold_count <= 2'd3;
    end else if (hold_count != 2'd0) begin
      hold_count <= hold_count - 2'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (replica_pending[REPLICA_READ_LATENCY-1]) begin
      hold      <= replica_read_data[31:8];
      hold_last <= replica_last[REPLICA_READ_LATENCY-1];
    end else begin
      hold <= {8'd0, hold[23:8]};
    end
  end

  always_ff @(posedge clock) begin
    if (replica_pending[REPLICA_READ_LATENCY-1]) begin
      head       <= replica_read_data[7:0];
      head_first <= replica_first[REPLICA_READ_LATENCY-1];
      head_last  <= 1'b0;
    end else if (hold_count != 2'd0) begin
      head       <= hold[7:0];
      head_first <= 1'b0;
      head_last  <= hold_last & (hold_count == 2'd1);
    end else begin
      head       <= 8'd0;
      head_first <= 1'b0;
      head_last  <= 1'b0;
    end
  end

  assign line_i[0]     = head[7:4];
  assign line_q[0]     = head[3:0];
  assign line_first[0] = head_first;
  assign line_last[0]  = head_last;

  // last group cut
  if (LAST_GROUP_LAGS < LANES) begin : g_final
    logic [REPLICA_READ_LATENCY:0] replica_final;
    logic                          hold_final;
    logic                          head_final;
    logic [LAST_GROUP_LAGS-1:0]    final_line;

    always_ff @(posedge clock) begin
      replica_final <= (REPLICA_READ_LATENCY + 1)'({replica_final, last_group});
    end

    always_ff @(posedge clock) begin
      if (replica_pending[REPLICA_READ_LATENCY-1]) begin
        hold_final <= replica_final[REPLICA_READ_LATENCY];
        head_final <= replica_final[REPLICA_READ_LATENCY];
      end else begin
        head_final <= hold_final & (hold_count != 2'd0);
      end
    end

    always_ff @(posedge lane_clock) begin
      final_line <= LAST_GROUP_LAGS'({final_line, head_final});
    end

    assign cut = final_line[LAST_GROUP_LAGS-1];
  end else begin : g_whole
    assign cut = 1'b0;
  end

  // broadcast tree, one register for each cluster of lanes
  always_ff @(posedge lane_clock) begin
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      broadcast[cluster] <= capture_read_data;
    end
  end

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [3:0] replica_in_i;
    logic [3:0] replica_in_q;
    logic       first_in;
    logic       last_in;

    if (lane == LAST_GROUP_LAGS) begin : g_cut
      // the last group's samples stop here, so the lanes beyond its real lags stay idle
      assign replica_in_i = cut ? 4'd0 : line_i[lane];
      assign replica_in_q = cut ? 4'd0 : line_q[lane];
      assign first_in     = line_first[lane] & ~cut;
      assign last_in      = line_last[lane] & ~cut;
    end else begin : g_pass
      assign replica_in_i = line_i[lane];
      assign replica_in_q = line_q[lane];
      assign first_in     = line_first[lane];
      assign last_in      = line_last[lane];
    end

    lmu_lane u_lane (
      .clock       (lane_clock),
      .reset       (reset),
      .sample_i    (broadcast[lane / CLUSTER_LANES][31:16]),
      .sample_q    (broadcast[lane / CLUSTER_LANES][15:0]),
      .replica_in_i(replica_in_i),
      .replica_in_q(replica_in_q),
      .first_in    (first_in),
      .last_in     (last_in),
      .replica_i   (line_i[lane + 1]),
      .replica_q   (line_q[lane + 1]),
      .first       (line_first[lane + 1]),
      .last        (line_last[lane + 1]),
      .sum_i       (sum_i[lane]),
      .sum_q       (sum_q[lane]),
      .done        (lane_done[lane])
    );
  end

  // Lanes finish one per cycle and hold their sums until their next group starts, so the
  // cluster registers take each sum straight from its accumulator and serve as result registers.
  always_comb begin
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      cluster_sum[cluster] = '0;
      cluster_any[cluster] = 1'b0;
      for (int member = 0; member < CLUSTER_LANES; member++) begin
        if (cluster * CLUSTER_LANES + member < LANES) begin
          if (lane_done[cluster * CLUSTER_LANES + member]) begin
            cluster_sum[cluster] = cluster_sum[cluster] | {sum_i[cluster * CLUSTER_LANES + member], sum_q[cluster * CLUSTER_LANES + member]};
          end
          cluster_any[cluster] = cluster_any[cluster] | lane_done[cluster * CLUSTER_LANES + member];
        end
      end
    end
  end

  always_ff @(posedge lane_clock) begin
    cluster_result <= cluster_sum;
  end

  always_ff @(posedge lane_clock) begin
    if (reset) begin
      cluster_valid <= '0;
    end else begin
      cluster_valid <= cluster_any;
    end
  end

  always_comb begin
    result = '0;
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      result = result | cluster_result[cluster];
    end
  end

  // bin write port
  always_ff @(posedge clock) begin
    if (reset) begin
      bin_write <= 1'b0;
    end else begin
      bin_write <= |cluster_valid;
    end
  end

  always_ff @(posedge clock) begin
    bin_write_data <= {{2{result[59]}}, result[59:30], {2{result[29]}}, result[29:0]};
  end

  always_ff @(posedge clock) begin
    if (start) begin
      bin_write_address <= 8'd0;
    end else if (bin_write) begin
      bin_write_address <= (bin_write_address == 8'(LAST_BIN)) ? 8'd0 : bin_write_address + 8'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      write_sites <= '0;
    end else if (start) begin
      write_sites <= ~skip;
    end else if (bin_write & (bin_write_address == 8'(LAST_BIN))) begin
      write_sites[write_site] <= 1'b0;
    end
  end

  assign bin_write_site = write_site;

  // shifts from the largest component of each site
  assign magnitude_i = bin_write_data[60:49] ^ {12{bin_write_data[61]}};
  assign magnitude_q = bin_write_data[28:17] ^ {12{bin_write_data[29]}};

  always_ff @(posedge clock) begin
    if (bin_write) begin
      magnitude <= (bin_write_address == 8'd0 ? 12'd0 : magnitude) | magnitude_i | magnitude_q;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      site_end <= '0;
    end else begin
      site_end <= (bin_write & (bin_write_address == 8'(LAST_BIN))) ? SITES'(1 << write_site) : '0;
    end
  end

  always_comb begin
    site_shift = 5'd0;
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      if (magnitude[bit_index]) begin
        site_shift = 5'(bit_index + 1);
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int site = 0; site < SITES; site++) begin
      if (start) begin
        shift[site] <= 5'd0;
      end else if (site_end[site]) begin
        shift[site] <= site_shift;
      end
    end
  end

endmodule
