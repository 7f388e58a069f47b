module lmu_capture
  import lmu_pkg::*;
(
  input  logic                              clock,
  input  logic                              reset,
  input  logic                              test_mode,

  // west stage of the sample bus
  input  logic [31:0]                       west_data,
  input  logic [1:0]                        west_site,
  input  logic [6:0]                        west_chan,
  input  logic                              west_valid,
  input  logic [63:0]                       west_count,
  input  logic [63:0]                       count,
  input  logic                              load_event,

  // job slots
  input  logic [SLOTS-1:0]                  capture_begin,
  input  logic [SLOTS-1:0][6:0]             slot_channel,
  input  logic [SLOTS-1:0][63:0]            slot_start,
  input  logic [SLOTS-1:0][63:0]            slot_deadline,
  input  logic [SLOTS-1:0][31:0]            slot_period,
  output logic [SLOTS-1:0]                  capture_end,
  output logic [SLOTS-1:0]                  capture_aborted,
  output logic [SLOTS-1:0][SITES-1:0][63:0] site_stamp,
  output logic [SLOTS-1:0][SITES-1:0]       site_late,
  output logic [SLOTS-1:0][SITES-1:0]       site_missing,

  // correlator read port
  input  logic                              read,
  input  logic                              read_slot,
  input  logic [1:0]                        read_site,
  input  logic [9:0]                        read_index,
  output logic [31:0]                       read_data
);

  localparam int GROUPS_READ = SLOTS * SITES;
  localparam int BANKS = GROUPS_READ * BANKS_PER_SITE;

  // time compares, taken one cycle ahead on count, which west_count copies
  logic [SLOTS-1:0][33:0]            late_difference;
  logic [SLOTS-1:0]                  start_above_high;
  logic [SLOTS-1:0]                  start_equal_high;
  logic [SLOTS-1:0]                  start_next_high;
  logic [SLOTS-1:0]                  start_above_low;
  logic [SLOTS-1:0]                  late_low;
  logic [SLOTS-1:0]                  deadline_above_high;
  logic [SLOTS-1:0]                  deadline_equal_high;
  logic [SLOTS-1:0]                  deadline_above_low;
  logic                              load_west;

  // slot state
  logic [SLOTS-1:0]                  capturing;
  logic [SLOTS-1:0]                  stamped;
  logic [SLOTS-1:0][SITES-1:0][10:0] sample_count;
  logic [SLOTS-1:0][SITES-1:0][63:0] stamp;
  logic [SLOTS-1:0][SITES-1:0]       late;

  // west stage decisions
  logic [SLOTS-1:0]                  after_start;
  logic [SLOTS-1:0]                  after_deadline;
  logic [SLOTS-1:0]                  late_now;
  logic [SLOTS-1:0][10:0]            site_count;
  logic [SLOTS-1:0]                  take;
  logic [SLOTS-1:0][SITES-1:0]       complete;
  logic [SLOTS-1:0]                  finish;
  logic [SLOTS-1:0]                  abort;

  // bank writes
  logic [31:0]                       write_data;
  logic [SLOTS-1:0]                  write_valid;
  logic [SLOTS-1:0][1:0]             write_site;
  logic [SLOTS-1:0][9:0]             write_index;

  // bank reads
  logic [BANKS-1:0][31:0]            bank_data;
  logic [BANKS-1:0]                  bank_read;
  logic [GROUPS_READ-1:0][31:0]      group_data;
  logic [31:0]                       root_data;

  // time compares
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      late_difference[slot] = {2'b00, count[31:0]} - {2'b00, slot_start[slot][31:0]} - {18'd0, slot_period[slot][31:16]} - 34'd1;
    end
  end

  // The low word of count - start exceeds Ts / 65,536 when count - start - Ts / 65,536 - 1 is
  // not negative, or is at least -2^32 where the low words borrow.
  always_ff @(posedge clock) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      start_above_high[slot]    <= count[63:32] > slot_start[slot][63:32];
      start_equal_high[slot]    <= count[63:32] == slot_start[slot][63:32];
      start_next_high[slot]     <= count[63:32] == slot_start[slot][63:32] + 32'd1;
      start_above_low[slot]     <= count[31:0] >= slot_start[slot][31:0];
      late_low[slot]            <= (count[31:0] >= slot_start[slot][31:0]) ? ~late_difference[slot][33] : late_difference[slot][32];
      deadline_above_high[slot] <= count[63:32] > slot_deadline[slot][63:32];
      deadline_equal_high[slot] <= count[63:32] == slot_deadline[slot][63:32];
      deadline_above_low[slot]  <= count[31:0] >= slot_deadline[slot][31:0];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      load_west <= 1'b0;
    end else begin
      load_west <= load_event;
    end
  end

  // A window is late when it starts more than Ts / 65,536 cycles after the start time. With the
  // start passed, the high words of the difference are zero exactly when the high words are
  // equal without a borrow or one apart with a borrow, and then the low word alone decides.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      after_start[slot]    = start_above_high[slot] | (start_equal_high[slot] & start_above_low[slot]);
      after_deadline[slot] = deadline_above_high[slot] | (deadline_equal_high[slot] & deadline_above_low[slot]);
      late_now[slot]       = late_low[slot] | ~((start_equal_high[slot] & start_above_low[slot]) | (start_next_high[slot] & ~start_above_low[slot]));
    end
  end

  // west stage
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      site_count[slot] = sample_count[slot][west_site];
      take[slot]       = capturing[slot] & west_valid & (west_chan == slot_channel[slot]) & after_start[slot] & ~after_deadline[slot] & ~site_count[slot][10];
      for (int site = 0; site < SITES; site++) begin
        complete[slot][site] = sample_count[slot][site][10] | (take[slot] & (west_site == 2'(site)) & (&sample_count[slot][site][9:0]));
      end
      // a deadline met in the cycle of a load ends the capture normally, since the window closed on the old count
      finish[slot] = (&complete[slot]) | after_deadline[slot];
      abort[slot]  = load_west & (stamped[slot] | take[slot]) & ~finish[slot];
    end
  end

  // slot state
  always_ff @(posedge clock) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (reset) begin
        capturing[slot]       <= 1'b0;
        capture_end[slot]     <= 1'b0;
        capture_aborted[slot] <= 1'b0;
      end else if (capture_begin[slot]) begin
        capturing[slot]       <= 1'b1;
        capture_end[slot]     <= 1'b0;
        capture_aborted[slot] <= 1'b0;
      end else if (capturing[slot] & (finish[slot] | abort[slot])) begin
        capturing[slot]       <= 1'b0;
        capture_end[slot]     <= 1'b1;
        capture_aborted[slot] <= abort[slot];
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (capture_begin[slot]) begin
        stamped[slot] <= 1'b0;
      end else if (take[slot]) begin
        stamped[slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int site = 0; site < SITES; site++) begin
        if (capture_begin[slot]) begin
          sample_count[slot][site] <= 11'd0;
          stamp[slot][site]        <= 64'd0;
          late[slot][site]         <= 1'b0;
        end else if (take[slot] & (west_site == 2'(site))) begin
          sample_count[slot][site] <= sample_count[slot][site] + 11'd1;
          if (sample_count[slot][site] == 11'd0) begin
            stamp[slot][site] <= west_count;
            late[slot][site]  <= late_now[slot];
          end
        end
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int site = 0; site < SITES; site++) begin
        site_stamp[slot][site]   = stamp[slot][site];
        site_late[slot][site]    = late[slot][site] & ~capture_aborted[slot];
        site_missing[slot][site] = capture_end[slot] & (capture_aborted[slot] | ~sample_count[slot][site][10]);
      end
    end
  end

  // bank writes
  always_ff @(posedge clock) begin
    write_data <= west_data;
    for (int slot = 0; slot < SLOTS; slot++) begin
      write_site[slot]  <= west_site;
      write_index[slot] <= site_count[slot][9:0];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      write_valid <= '0;
    end else begin
      write_valid <= take;
    end
  end

  // banks, each used by one slot's writes or by the correlator, never both
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    localparam int SLOT = bank / (SITES * BANKS_PER_SITE);
    localparam int SITE = (bank / BANKS_PER_SITE) % SITES;
    localparam int PART = bank % BANKS_PER_SITE;

    logic write_hit;
    logic read_hit;
    logic read_slot_hit;

    assign write_hit = write_valid[SLOT] & (write_site[SLOT] == 2'(SITE)) & (write_index[SLOT][9:8] == 2'(PART));
    assign read_slot_hit = read & (read_slot == 1'(SLOT));
    assign read_hit = read_slot_hit & (read_site == 2'(SITE)) & (read_index[9:8] == 2'(PART));

    lmu_sram_256x32 u_sram (
      .clock     (clock),
      .test_mode (test_mode),
      .enable    (write_hit | read_hit),
      .write     (write_valid[SLOT]),
      .address   (read_slot_hit ? read_index[7:0] : write_index[SLOT][7:0]),
      .write_data(write_data),
      .read_data (bank_data[bank])
    );

    always_ff @(posedge clock) begin
      if (reset) begin
        bank_read[bank] <= 1'b0;
      end else begin
        bank_read[bank] <= read_hit;
      end
    end
  end

  // The read mux is 4:1 beside each site's banks and 8:1 at the broadcast root. Its selects are
  // the registered bank enables, so every group but the one read holds zero and the root is an OR.
  always_ff @(posedge clock) begin
    for (int group = 0; group < GROUPS_READ; group++) begin
      group_data[group] <= '0;
      for (int part = 0; part < BANKS_PER_SITE; part++) begin
        if (bank_read[group * BANKS_PER_SITE + part]) begin
          group_data[group] <= bank_data[group * BANKS_PER_SITE + part];
        end
      end
    end
  end

  always_comb begin
    root_data = '0;
    for (int group = 0; group < GROUPS_READ; group++) begin
      root_data = root_data | group_data[group];
    end
  end

  always_ff @(posedge clock) begin
    read_data <= root_data;
  end

endmodule
