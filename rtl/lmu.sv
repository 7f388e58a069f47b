module lmu
  import lmu_pkg::*;
(
  // clocks and resets
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        pps,

  // west sample bus
  input  logic [31:0] sin_data,
  input  logic [1:0]  sin_site,
  input  logic [6:0]  sin_chan,
  input  logic        sin_valid,

  // east sample bus
  output logic [31:0] sout_data,
  output logic [1:0]  sout_site,
  output logic [6:0]  sout_chan,
  output logic        sout_valid,

  // report stream
  output logic [63:0] rpt_data,
  output logic        rpt_last,
  output logic        rpt_valid,
  input  logic        rpt_ready,

  // ahb-lite slave
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // test
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // clock roots
  logic core_clock;
  logic host_clock;

  lmu_clock_mux u_core_clock_mux (
    .clock_func(core_clk),
    .clock_test(scan_clk),
    .test_mode (test_mode),
    .clock_out (core_clock)
  );

  lmu_clock_mux u_host_clock_mux (
    .clock_func(hclk),
    .clock_test(scan_clk),
    .test_mode (test_mode),
    .clock_out (host_clock)
  );

  // core reset
  logic core_reset_n_sync;
  logic core_reset;

  lmu_sync #(.STAGES(3)) u_core_reset_sync (
    .clock(core_clock),
    .d    (core_rst_n),
    .q    (core_reset_n_sync)
  );

  assign core_reset = ~core_reset_n_sync;

  // host to core
  logic                   desc_valid;
  logic                   desc_take;
  logic [6:0]             desc_channel;
  logic [7:0]             desc_job_id;
  logic [63:0]            desc_start;
  logic [63:0]            desc_deadline;
  logic [31:0]            desc_period;
  logic [15:0]            desc_threshold;
  logic [31:0]            desc_min_peak;
  logic [BURST_BITS-1:0]  desc_burst;
  logic                   load_valid;
  logic [63:0]            load_value;

  // core status
  logic [63:0]            count;
  logic [63:0]            pps_stamp;
  logic                   pps_seen;
  logic                   load_armed;
  logic                   load_event;
  logic [SLOTS-1:0]       slot_busy;
  logic                   engine_busy;
  logic [7:0]             report_count;

  lmu_host u_host (
    .host_clock     (host_clock),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .core_clock     (core_clock),
    .core_reset     (core_reset),
    .desc_valid     (desc_valid),
    .desc_take      (desc_take),
    .desc_channel   (desc_channel),
    .desc_job_id    (desc_job_id),
    .desc_start     (desc_start),
    .desc_deadline  (desc_deadline),
    .desc_period    (desc_period),
    .desc_threshold (desc_threshold),
    .desc_min_peak  (desc_min_peak),
    .desc_burst     (desc_burst),
    .load_valid     (load_valid),
    .load_value     (load_value),
    .status_load_armed  (load_armed),
    .status_slot_busy   (slot_busy),
    .status_engine_busy (engine_busy),
    .status_pps_seen    (pps_seen),
    .status_report_count(report_count),
    .status_pps_stamp   (pps_stamp)
  );

  lmu_timebase u_timebase (
    .clock      (core_clock),
    .reset      (core_reset),
    .pps        (pps),
    .load_valid (load_valid),
    .load_value (load_value),
    .count      (count),
    .pps_stamp  (pps_stamp),
    .pps_seen   (pps_seen),
    .load_armed (load_armed),
    .load_event (load_event)
  );

  // sample bus
  logic [31:0] west_data;
  logic [1:0]  west_site;
  logic [6:0]  west_chan;
  logic        west_valid;
  logic [63:0] west_count;

  lmu_passthrough u_passthrough (
    .clock      (core_clock),
    .reset      (core_reset),
    .in_data    (sin_data),
    .in_site    (sin_site),
    .in_chan    (sin_chan),
    .in_valid   (sin_valid),
    .count      (count),
    .west_data  (west_data),
    .west_site  (west_site),
    .west_chan  (west_chan),
    .west_valid (west_valid),
    .west_count (west_count),
    .out_data   (sout_data),
    .out_site   (sout_site),
    .out_chan   (sout_chan),
    .out_valid  (sout_valid)
  );

  // job control
  logic [SLOTS-1:0]             capture_begin;
  logic [SLOTS-1:0][6:0]        slot_channel;
  logic [SLOTS-1:0][63:0]       slot_start;
  logic [SLOTS-1:0][63:0]       slot_deadline;
  logic [SLOTS-1:0][31:0]       slot_period;
  logic [SLOTS-1:0]             capture_end;
  logic [SLOTS-1:0]             capture_aborted;
  logic [SLOTS-1:0][SITES-1:0][63:0] site_stamp;
  logic [SLOTS-1:0][SITES-1:0]  site_late;
  logic [SLOTS-1:0][SITES-1:0]  site_missing;

  logic                         build_start;
  logic                         build_slot;
  logic [BURST_BITS-1:0]        build_burst;
  logic                         build_done;
  gains_t [SLOTS-1:0]           slot_gains;

  logic                         corr_start;
  logic                         corr_slot;
  logic                         corr_buffer;
  logic [SITES-1:0]             corr_skip;
  logic                         corr_busy;
  logic                         corr_done;
  logic [SITES-1:0][4:0]        corr_shift;

  logic                         engine_start;
  logic                         engine_buffer;
  logic [7:0]                   engine_job_id;
  logic [15:0]                  engine_threshold;
  logic [31:0]                  engine_min_peak;
  logic [31:0]                  engine_period;
  logic [SITES-1:0][63:0]       engine_stamp;
  logic [SITES-1:0]             engine_late;
  logic [SITES-1:0]             engine_missing;
  logic                         engine_aborted;
  logic [SITES-1:0][4:0]        engine_shift;
  gains_t                       engine_gains;
  logic                         engine_idle;
  logic                         engine_done;

  lmu_job_control u_job_control (
    .clock            (core_clock),
    .reset            (core_reset),
    .desc_valid       (desc_valid),
    .desc_take        (desc_take),
    .desc_channel     (desc_channel),
    .desc_job_id      (desc_job_id),
    .desc_start       (desc_start),
    .desc_deadline    (desc_deadline),
    .desc_period      (desc_period),
    .desc_threshold   (desc_threshold),
    .desc_min_peak    (desc_min_peak),
    .desc_burst       (desc_burst),
    .capture_begin    (capture_begin),
    .slot_channel     (slot_channel),
    .slot_start       (slot_start),
    .slot_deadline    (slot_deadline),
    .slot_period      (slot_period),
    .capture_end      (capture_end),
    .capture_aborted  (capture_aborted),
    .site_stamp       (site_stamp),
    .site_late        (site_late),
    .site_missing     (site_missing),
    .build_start      (build_start),
    .build_slot       (build_slot),
    .build_burst      (build_burst),
    .build_done       (build_done),
    .slot_gains       (slot_gains),
    .corr_start       (corr_start),
    .corr_slot        (corr_slot),
    .corr_buffer      (corr_buffer),
    .corr_skip        (corr_skip),
    .corr_busy        (corr_busy),
    .corr_done        (corr_done),
    .corr_shift       (corr_shift),
    .engine_start     (engine_start),
    .engine_buffer    (engine_buffer),
    .engine_job_id    (engine_job_id),
    .engine_threshold (engine_threshold),
    .engine_min_peak  (engine_min_peak),
    .engine_period    (engine_period),
    .engine_stamp     (engine_stamp),
    .engine_late      (engine_late),
    .engine_missing   (engine_missing),
    .engine_aborted   (engine_aborted),
    .engine_shift     (engine_shift),
    .engine_gains     (engine_gains),
    .engine_idle      (engine_idle),
    .engine_done      (engine_done),
    .slot_busy        (slot_busy),
    .engine_busy      (engine_busy)
  );

  // capture
  logic        capture_read;
  logic        capture_read_slot;
  logic [1:0]  capture_read_site;
  logic [9:0]  capture_read_index;
  logic [31:0] capture_read_data;

  lmu_capture u_capture (
    .clock          (core_clock),
    .reset          (core_reset),
    .test_mode      (test_mode),
    .west_data      (west_data),
    .west_site      (west_site),
    .west_chan      (west_chan),
    .west_valid     (west_valid),
    .west_count     (west_count),
    .count          (count),
    .load_event     (load_event),
    .capture_begin  (capture_begin),
    .slot_channel   (slot_channel),
    .slot_start     (slot_start),
    .slot_deadline  (slot_deadline),
    .slot_period    (slot_period),
    .capture_end    (capture_end),
    .capture_aborted(capture_aborted),
    .site_stamp     (site_stamp),
    .site_late      (site_late),
    .site_missing   (site_missing),
    .read           (capture_read),
    .read_slot      (capture_read_slot),
    .read_site      (capture_read_site),
    .read_index     (capture_read_index),
    .read_data      (capture_read_data)
  );

  // replica
  logic        replica_read;
  logic        replica_read_slot;
  logic [7:0]  replica_read_word;
  logic [31:0] replica_read_data;

  lmu_replica u_replica (
    .clock      (core_clock),
    .reset      (core_reset),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .build_start(build_start),
    .build_slot (build_slot),
    .build_burst(build_burst),
    .build_done (build_done),
    .slot_gains (slot_gains),
    .read       (replica_read),
    .read_slot  (replica_read_slot),
    .read_word  (replica_read_word),
    .read_data  (replica_read_data)
  );

  // correlator
  logic        bin_write;
  logic        bin_write_buffer;
  logic [1:0]  bin_write_site;
  logic [7:0]  bin_write_address;
  logic [63:0] bin_write_data;

  lmu_correlator u_correlator (
    .clock             (core_clock),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .start             (corr_start),
    .slot              (corr_slot),
    .buffer            (corr_buffer),
    .skip              (corr_skip),
    .busy              (corr_busy),
    .done              (corr_done),
    .shift             (corr_shift),
    .capture_read      (capture_read),
    .capture_read_slot (capture_read_slot),
    .capture_read_site (capture_read_site),
    .capture_read_index(capture_read_index),
    .capture_read_data (capture_read_data),
    .replica_read      (replica_read),
    .replica_read_slot (replica_read_slot),
    .replica_read_word (replica_read_word),
    .replica_read_data (replica_read_data),
    .bin_write         (bin_write),
    .bin_write_buffer  (bin_write_buffer),
    .bin_write_site    (bin_write_site),
    .bin_write_address (bin_write_address),
    .bin_write_data    (bin_write_data)
  );

  // bins
  logic        engine_bin_enable;
  logic        engine_bin_write;
  logic [1:0]  engine_bin_site;
  logic [7:0]  engine_bin_address;
  logic [63:0] engine_bin_write_data;
  logic [63:0] engine_bin_read_data;

  lmu_bins u_bins (
    .clock             (core_clock),
    .test_mode         (test_mode),
    .write             (bin_write),
    .write_buffer      (bin_write_buffer),
    .write_site        (bin_write_site),
    .write_address     (bin_write_address),
    .write_data        (bin_write_data),
    .engine_enable     (engine_bin_enable),
    .engine_write      (engine_bin_write),
    .engine_buffer     (engine_buffer),
    .engine_site       (engine_bin_site),
    .engine_address    (engine_bin_address),
    .engine_write_data (engine_bin_write_data),
    .engine_read_data  (engine_bin_read_data)
  );

  // leading edge
  logic    report_valid;
  logic    report_ready;
  report_t report_words;

  lmu_leading_edge u_leading_edge (
    .clock           (core_clock),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .start           (engine_start),
    .job_id          (engine_job_id),
    .threshold       (engine_threshold),
    .min_peak        (engine_min_peak),
    .period          (engine_period),
    .stamp           (engine_stamp),
    .late            (engine_late),
    .missing         (engine_missing),
    .aborted         (engine_aborted),
    .shift           (engine_shift),
    .gains           (engine_gains),
    .idle            (engine_idle),
    .done            (engine_done),
    .bin_enable      (engine_bin_enable),
    .bin_write       (engine_bin_write),
    .bin_site        (engine_bin_site),
    .bin_address     (engine_bin_address),
    .bin_write_data  (engine_bin_write_data),
    .bin_read_data   (engine_bin_read_data),
    .report_valid    (report_valid),
    .report_ready    (report_ready),
    .report_words    (report_words)
  );

  // reports
  lmu_formatter u_formatter (
    .clock        (core_clock),
    .reset        (core_reset),
    .report_valid (report_valid),
    .report_ready (report_ready),
    .report_words (report_words),
    .rpt_data     (rpt_data),
    .rpt_last     (rpt_last),
    .rpt_valid    (rpt_valid),
    .rpt_ready    (rpt_ready),
    .report_count (report_count)
  );

endmodule
