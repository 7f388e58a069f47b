`timescale 1ns/1ps

module lmu_tb;

  import lmu_pkg::*;

  localparam int OPS_MAX = 8192;
  localparam int SAMPLES_MAX = 65536;
  localparam int JOBS_MAX = 256;
  localparam int HISTORY = 8;

  // operation codes
  localparam int OP_END = 'h00;
  localparam int OP_HEADER = 'h01;
  localparam int OP_WAIT_CYCLE = 'h02;
  localparam int OP_HCLK_WAIT = 'h03;
  localparam int OP_WRITE = 'h04;
  localparam int OP_READ = 'h05;
  localparam int OP_POLL = 'h06;
  localparam int OP_STAGE = 'h07;
  localparam int OP_SUBMIT = 'h08;
  localparam int OP_SUBMIT_STREAM = 'h09;
  localparam int OP_CORE_RESET = 'h0A;
  localparam int OP_HOST_RESET = 'h0B;
  localparam int OP_BOTH_RESET = 'h0C;
  localparam int OP_RPT_MODE = 'h0D;
  localparam int OP_WAIT_REPORTS = 'h0E;
  localparam int OP_EXPECT = 'h0F;
  localparam int OP_FIGURE = 'h10;
  localparam int OP_CHECK_REPORTS = 'h11;
  localparam int OP_RANDOM_TRAFFIC = 'h12;
  localparam int OP_SHADOW_CHECK = 'h13;
  localparam int OP_SUBMIT_RESET = 'h14;
  localparam int OP_WRITE_READ = 'h15;
  localparam int OP_WRITE_THEN_READ = 'h16;
  localparam int OP_WRITE_TWICE = 'h17;
  localparam int OP_WRITE_PAIR = 'h18;
  localparam int OP_TEST_MODE = 'h19;
  localparam int OP_WATCH = 'h1A;

  // expectation modes
  localparam int MUST = 1;
  localparam int MAYBE = 2;

  // registers
  localparam logic [11:0] A_JOB = 12'h000;
  localparam logic [11:0] A_THRESHOLD = 12'h018;
  localparam logic [11:0] A_SUBMIT = 12'h040;
  localparam logic [11:0] A_STATUS = 12'h044;
  localparam logic [11:0] A_ERROR = 12'h048;
  localparam logic [11:0] A_LOAD_LO = 12'h050;
  localparam logic [11:0] A_LOAD_HI = 12'h054;
  localparam logic [11:0] A_LOAD_ARM = 12'h058;
  localparam logic [11:0] A_PPS_LO = 12'h060;

  // STATUS refresh bound, in hclk cycles from the event to the read's address phase
  localparam int STATUS_BOUND = 16;

  // clocks
  real core_period = 0.7407;
  real hclk_period = 2.5;
  bit running = 1;
  real scan_period = 10.0;
  logic core_clk = 0;
  logic hclk = 0;
  logic scan_clk = 0;

  // each clock stops low after its falling edge while clocks_held is set
  bit clocks_held = 0;
  bit [2:0] parked = '0;
  bit scan_started = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.7407;
    fork
      while (running) begin
        #(core_period / 2.0) core_clk = 1;
        #(core_period / 2.0) core_clk = 0;
        if (clocks_held) begin
          parked[0] = 1;
          wait (!clocks_held);
          parked[0] = 0;
        end
      end
      begin
        // hclk starts at an odd phase so that the two clocks drift through every alignment
        #(0.417);
        while (running) begin
          #(hclk_period / 2.0) hclk = 1;
          #(hclk_period / 2.0) hclk = 0;
          if (clocks_held) begin
            parked[1] = 1;
            wait (!clocks_held);
            parked[1] = 0;
          end
        end
      end
    join_none
  end

  // design
  logic        core_rst_n = 0;
  logic        hresetn = 0;
  logic        pps = 0;
  logic [31:0] sin_data = 0;
  logic [1:0]  sin_site = 0;
  logic [6:0]  sin_chan = 0;
  logic        sin_valid = 0;
  logic [31:0] sout_data;
  logic [1:0]  sout_site;
  logic [6:0]  sout_chan;
  logic        sout_valid;
  logic [63:0] rpt_data;
  logic        rpt_last;
  logic        rpt_valid;
  logic        rpt_ready = 0;
  logic        hsel = 0;
  logic [11:0] haddr = 0;
  logic [1:0]  htrans = 0;
  logic        hwrite = 0;
  logic [2:0]  hsize = 0;
  logic [31:0] hwdata = 0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [15:0] scan_in = 0;
  logic [15:0] scan_out;

  // one slave on the bus
  assign hready = hreadyout;

  // both clock trees take scan_clk in test mode
  wire core_tree = test_mode ? scan_clk : core_clk;
  wire host_tree = test_mode ? scan_clk : hclk;

  initial begin
    wait (test_mode === 1'b1);
    scan_started = 1;
    while (running) begin
      #(scan_period / 2.0) scan_clk = 1;
      #(scan_period / 2.0) scan_clk = 0;
      if (clocks_held) begin
        parked[2] = 1;
        wait (!clocks_held);
        parked[2] = 0;
      end
    end
  end

  lmu dut (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .pps       (pps),
    .sin_data  (sin_data),
    .sin_site  (sin_site),
    .sin_chan  (sin_chan),
    .sin_valid (sin_valid),
    .sout_data (sout_data),
    .sout_site (sout_site),
    .sout_chan (sout_chan),
    .sout_valid(sout_valid),
    .rpt_data  (rpt_data),
    .rpt_last  (rpt_last),
    .rpt_valid (rpt_valid),
    .rpt_ready (rpt_ready),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // case data
  string test_name;
  logic [255:0] ops [0:OPS_MAX-1];
  logic [95:0]  samples [0:SAMPLES_MAX-1];
  logic [415:0] jobs [0:JOBS_MAX-1];
  logic [319:0] reports [0:JOBS_MAX-1];
  longint unsigned watchdog = 64'd1000000;
  int filler_chance = 128;

  // core domain state
  longint unsigned core_cycle = 0;
  int epoch = -1;
  longint unsigned epoch_cycle = 0;
  logic [2:0] reset_sync = 3'b000;
  logic [HISTORY-1:0] reset_history = '1;
  logic [HISTORY-1:0] valid_history = '0;
  logic [31:0] data_history [HISTORY];
  logic [1:0]  site_history [HISTORY];
  logic [6:0]  chan_history [HISTORY];
  int sample_index = 0;
  bit core_reset_start = 0;
  int core_reset_length = 0;
  int core_reset_left = 0;
  event core_released;
  event core_wake;
  longint unsigned wake_cycle = 0;
  int wake_epoch = -2;
  longint unsigned wake_epoch_cycle = 0;
  int rpt_mode = 0;
  int rpt_chance = 0;
  bit rpt_ready_previous = 0;
  bit rpt_valid_previous = 0;
  logic [63:0] rpt_data_previous;
  logic rpt_last_previous;

  // failures
  int errors = 0;
  bit trace = 0;
  int max_errors = 1;

  function automatic void fail(string message);
    errors++;
    $display("MISMATCH [%0s] core cycle %0d epoch %0d.%0d t=%0t: %0s",
             test_name, core_cycle, epoch, epoch_cycle, $time, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL");
      $error("%0s: %0d mismatches", test_name, errors);
    end
  endfunction

  // scoreboard
  int expect_job [$];
  int expect_mode [$];
  int current_job = -1;
  int word_index = 0;
  int completed = 0;
  int maybe_seen = 0;
  int maybe_missed = 0;
  longint unsigned appear [0:1023];
  bit appear_seen = 0;

  // core state that STATUS and PPS_LO copy, as the ports show it
  typedef struct {
    realtime     at;
    int          edges;
    logic [7:0]  reports;
    bit          pps_seen;
    logic [31:0] stamp;
  } status_state_t;

  status_state_t status_history [$];
  longint unsigned status_first = 0;
  logic [7:0] core_reports = 0;
  bit core_pps_seen = 0;
  logic [31:0] core_stamp = 0;
  bit report_event = 0;
  int pps_countdown = 0;
  logic [31:0] pps_stamp_next;
  int status_stale_longest = -1;

  function automatic void status_event(bit zero = 0);
    status_state_t state;
    state.at = $realtime;
    state.edges = 0;
    state.reports = zero ? 8'd0 : core_reports;
    state.pps_seen = zero ? 1'b0 : core_pps_seen;
    state.stamp = zero ? 32'd0 : core_stamp;
    status_history.push_back(state);
  endfunction

  function automatic void status_core_reset();
    core_reports = 0;
    core_pps_seen = 0;
    core_stamp = 0;
    status_event();
  endfunction

  function automatic logic [7:0] job_id(int job);
    return jobs[job][15:8];
  endfunction

  function automatic bit in_reset(int back);
    return reset_history[back];
  endfunction

  // scoreboard on a core reset
  function automatic void drop_expectations();
    while (expect_job.size() > 0) begin
      if (expect_mode[0] == MUST)
        fail($sformatf("job %0d was owed a report when the core reset acted", expect_job[0]));
      else
        maybe_missed++;
      void'(expect_job.pop_front());
      void'(expect_mode.pop_front());
    end
    current_job = -1;
    word_index = 0;
    completed = 0;
    appear_seen = 0;
  endfunction

  function automatic void take_word(logic [63:0] data, logic last);
    logic [63:0] want;
    if (word_index == 0) begin
      while (expect_job.size() > 0 && expect_mode[0] == MAYBE && job_id(expect_job[0]) != data[7:0]) begin
        void'(expect_job.pop_front());
        void'(expect_mode.pop_front());
        maybe_missed++;
      end
      if (expect_job.size() == 0) begin
        fail($sformatf("unexpected report, word 0 %016h", data));
        current_job = -1;
      end else if (job_id(expect_job[0]) != data[7:0]) begin
        fail($sformatf("report for job id %0d, expected job id %0d next (word 0 %016h)",
                       data[7:0], job_id(expect_job[0]), data));
        current_job = -1;
      end else begin
        current_job = expect_job.pop_front();
        if (expect_mode.pop_front() == MAYBE)
          maybe_seen++;
      end
    end
    if (current_job >= 0) begin
      want = reports[current_job][64*word_index +: 64];
      if (data !== want)
        fail($sformatf("job %0d report word %0d: got %016h expected %016h (xor %016h)",
                       current_job, word_index, data, want, data ^ want));
    end
    if (last !== (word_index == 4))
      fail($sformatf("rpt_last %0b on report word %0d", last, word_index));
    word_index++;
    if (last === 1'b1)
      report_event = 1;
    if (word_index == 5) begin
      word_index = 0;
      current_job = -1;
      completed++;
      appear_seen = 0;
      ->core_wake;
    end
  endfunction

  // core domain, checked and then driven at the falling edge
  always @(negedge core_tree) begin
    logic [95:0] entry;
    bit scheduled;
    bit expected_valid;

    core_cycle++;
    if (core_cycle > watchdog) begin
      fail($sformatf("watchdog: %0d core cycles", watchdog));
      running = 0;
    end

    // reset synchroniser as the specification counts it
    reset_sync = {reset_sync[1:0], core_rst_n};
    reset_history = {reset_history[HISTORY-2:0], ~reset_sync[2]};
    if (!in_reset(0)) begin
      if (in_reset(1)) begin
        epoch++;
        epoch_cycle = 0;
      end else begin
        epoch_cycle++;
      end
    end
    if (in_reset(1) && !in_reset(2))
      drop_expectations();
    if (in_reset(0) && !in_reset(1)) begin
      report_event = 0;
      pps_countdown = 0;
      status_core_reset();
    end
    if (core_cycle == wake_cycle)
      ->core_wake;
    if (wake_epoch > -2 && !in_reset(0) && (epoch > wake_epoch || (epoch == wake_epoch && epoch_cycle >= wake_epoch_cycle))) begin
      wake_epoch = -2;
      ->core_wake;
    end

    // east bus, exactly four cycles after the west bus
    if (core_cycle > HISTORY) begin
      if (sout_data !== data_history[3] || sout_site !== site_history[3] || sout_chan !== chan_history[3])
        fail($sformatf("east bus %08h/%0d/%0d, expected %08h/%0d/%0d from four cycles before",
                       sout_data, sout_site, sout_chan, data_history[3], site_history[3], chan_history[3]));
      expected_valid = valid_history[3] && !in_reset(4) && !in_reset(3) && !in_reset(2) && !in_reset(1);
      if (in_reset(0) && !in_reset(1)) begin
        if (sout_valid === 1'b1 && !expected_valid)
          fail("sout_valid without a sample as the core reset acts");
      end else if (sout_valid !== expected_valid) begin
        fail($sformatf("sout_valid %b, expected %b (sin_valid %b four cycles before, reset %b)",
                       sout_valid, expected_valid, valid_history[3], reset_history[4:0]));
      end
      if (!test_mode && scan_out !== 16'd0)
        fail($sformatf("scan_out %04h in functional mode", scan_out));
    end

    // report backpressure for this cycle
    case (rpt_mode)
      0: rpt_ready = 1;
      1: rpt_ready = ($urandom_range(255) < rpt_chance);
      2: rpt_ready = 0;
      default: rpt_ready = ~rpt_ready;
    endcase

    // report stream
    if (core_cycle > HISTORY) begin
      if (in_reset(1) && rpt_valid !== 1'b0)
        fail("rpt_valid during the core reset");
      if ($isunknown(rpt_valid))
        fail("rpt_valid unknown");
      if (rpt_valid_previous && !rpt_ready_previous && !in_reset(1) && !in_reset(0)) begin
        if (rpt_valid !== 1'b1)
          fail("rpt_valid fell before the word was taken");
        else if (rpt_data !== rpt_data_previous || rpt_last !== rpt_last_previous)
          fail($sformatf("report word changed before it was taken: %016h to %016h", rpt_data_previous, rpt_data));
      end
      if (rpt_valid === 1'b1 && !in_reset(1)) begin
        if (word_index == 0 && !appear_seen) begin
          appear[completed % 1024] = core_cycle;
          appear_seen = 1;
        end
        if (rpt_ready)
          take_word(rpt_data, rpt_last);
      end
      rpt_valid_previous = (rpt_valid === 1'b1);
      rpt_ready_previous = rpt_ready;
      rpt_data_previous = rpt_data;
      rpt_last_previous = rpt_last;
    end

    // core reset control
    if (core_reset_start) begin
      core_rst_n = 0;
      core_reset_left = core_reset_length;
      core_reset_start = 0;
    end else if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        core_rst_n = 1;
        ->core_released;
      end
    end

    // west bus from the schedule, random traffic between samples
    scheduled = 0;
    if (!in_reset(0)) begin
      forever begin
        entry = samples[sample_index];
        if (entry[95:88] == 8'hFF)
          break;
        if ({24'd0, entry[95:88]} < epoch || (entry[95:88] == epoch[7:0] && entry[87:48] < epoch_cycle[39:0])) begin
          fail($sformatf("sample %0d for epoch %0d cycle %0d was not driven in time",
                         sample_index, entry[95:88], entry[87:48]));
          sample_index++;
          continue;
        end
        if (entry[95:88] == epoch[7:0] && entry[87:48] == epoch_cycle[39:0]) begin
          if (entry[47:40] == 8'h10 || entry[47:40] == 8'h11) begin
            pps = (entry[47:40] == 8'h10);
            if (pps && entry[32]) begin
              pps_countdown = 3;
              pps_stamp_next = entry[31:0];
            end
            sample_index++;
            continue;
          end
          sin_valid = 1;
          sin_site = entry[41:40];
          sin_chan = entry[38:32];
          sin_data = entry[31:0];
          scheduled = 1;
          sample_index++;
        end
        break;
      end
    end
    if (!scheduled) begin
      sin_valid = ($urandom_range(255) < filler_chance);
      sin_site = 2'($urandom);
      sin_chan = sin_valid ? 7'd127 : 7'($urandom);
      sin_data = $urandom;
    end
    scan_in = {scan_in[14:0], sin_data[0]};
    valid_history = {valid_history[HISTORY-2:0], sin_valid};
    for (int i = HISTORY - 1; i > 0; i--) begin
      data_history[i] = data_history[i-1];
      site_history[i] = site_history[i-1];
      chan_history[i] = chan_history[i-1];
    end
    data_history[0] = sin_data;
    site_history[0] = sin_site;
    chan_history[0] = sin_chan;
  end

  // events that change the copied state
  always @(posedge core_tree) begin
    if (report_event) begin
      report_event = 0;
      core_reports++;
      status_event();
    end
    if (pps_countdown > 0) begin
      pps_countdown--;
      if (pps_countdown == 0) begin
        core_pps_seen = 1;
        core_stamp = pps_stamp_next;
        status_event();
      end
    end
  end

  // ahb-lite master
  typedef struct {
    logic [11:0] addr;
    bit          write;
    logic [2:0]  size;
    logic [31:0] wdata;
    bit          expect_error;
    logic [31:0] expect_data;
    logic [31:0] mask;
    bit          shadowed;
    longint      address_edge;
    longint unsigned oldest;
    bit          settled;
  } transfer_t;

  transfer_t queue [$];
  transfer_t address_item;
  transfer_t data_item;
  bit address_valid = 0;
  bit data_valid = 0;
  bit error_first = 0;
  int issued = 0;
  int finished = 0;
  logic [31:0] last_rdata;
  bit last_error;
  bit last_settled;
  longint last_address_edge;
  longint host_edges = 0;
  int host_out_of_reset = 0;

  // shadow of the readable and writable registers
  logic [31:0] shadow [0:31];

  function automatic logic [31:0] field_mask(logic [11:0] addr);
    case (addr)
      12'h000: return 32'h0000FF7F;
      12'h018: return 32'h0000FFFF;
      12'h030: return 32'h000FFFFF;
      default: return 32'hFFFFFFFF;
    endcase
  endfunction

  function automatic bit is_shadowed(logic [11:0] addr);
    return (addr <= 12'h030 && addr[1:0] == 0) || addr == A_LOAD_LO || addr == A_LOAD_HI;
  endfunction

  function automatic int shadow_slot(logic [11:0] addr);
    return (addr == A_LOAD_LO) ? 14 : (addr == A_LOAD_HI) ? 15 : int'(addr >> 2);
  endfunction

  function automatic void reset_shadow();
    for (int i = 0; i < 32; i++)
      shadow[i] = 0;
  endfunction

  function automatic bit is_watched(transfer_t item);
    return !item.write && item.size == 3'd2 && (item.addr == A_STATUS || item.addr == A_PPS_LO);
  endfunction

  // A read may show any state from the newest one reached STATUS_BOUND or more hclk cycles before
  // its address phase on. The copy is taken whole, so REPORTS and PPS_SEEN must come from one state.
  function automatic void status_check(transfer_t item, logic [31:0] data);
    int newest = status_history.size() - 1;
    int chosen = -1;
    for (int i = newest; i >= 0; i--) begin
      if (status_first + longint'(i) < item.oldest)
        break;
      if (item.addr == A_STATUS ? data[15:7] == {status_history[i].reports, status_history[i].pps_seen}
                                : data == status_history[i].stamp) begin
        chosen = i;
        break;
      end
    end
    if (chosen < 0) begin
      int floor = int'(item.oldest - status_first);
      if (item.addr == A_STATUS)
        fail($sformatf("STATUS %04h: REPORTS %0d and PPS_SEEN %0d are no state of the last %0d hclk cycles (REPORTS %0d, PPS_SEEN %0d from %0d hclk cycles before the address phase)",
                       data[15:0], data[15:8], data[7], STATUS_BOUND, status_history[floor].reports,
                       status_history[floor].pps_seen, status_history[floor].edges - 2));
      else
        fail($sformatf("PPS_LO %08h is no stamp of the last %0d hclk cycles (%08h from %0d hclk cycles before the address phase)",
                       data, STATUS_BOUND, status_history[floor].stamp, status_history[floor].edges - 2));
    end else if (chosen < newest) begin
      if (status_history[chosen + 1].edges - 2 > status_stale_longest)
        status_stale_longest = status_history[chosen + 1].edges - 2;
    end
  endfunction

  function automatic void complete(transfer_t item, bit error, logic [31:0] data);
    last_error = error;
    last_rdata = data;
    last_settled = item.settled;
    last_address_edge = item.address_edge;
    if (is_watched(item) && !error && !item.expect_error)
      status_check(item, data);
    if (error != item.expect_error)
      fail($sformatf("%s %03h size %0d: %s response, expected %s", item.write ? "write" : "read", item.addr,
                     item.size, error ? "ERROR" : "OKAY", item.expect_error ? "ERROR" : "OKAY"));
    if (!item.write && !error && !item.expect_error && item.mask != 0 && ((data ^ item.expect_data) & item.mask) != 0)
      fail($sformatf("read %03h: got %08h expected %08h under mask %08h", item.addr, data, item.expect_data, item.mask));
    if (item.write && !error && item.shadowed)
      shadow[shadow_slot(item.addr)] = item.wdata & field_mask(item.addr);
    finished++;
  endfunction

  // address and write data change at the falling edge
  always @(negedge host_tree) begin
    if (!address_valid && queue.size() > 0) begin
      address_item = queue.pop_front();
      address_valid = 1;
    end
    hsel = address_valid;
    htrans = address_valid ? 2'b10 : 2'b00;
    haddr = address_valid ? address_item.addr : 12'($urandom);
    hwrite = address_valid ? address_item.write : 1'($urandom);
    hsize = address_valid ? address_item.size : 3'd2;
    hwdata = (data_valid && data_item.write) ? data_item.wdata : $urandom;
  end

  // responses are taken at the rising edge that ends the cycle
  always @(posedge host_tree) begin
    bit ready;
    bit response;
    logic [31:0] data;
    host_edges++;
    foreach (status_history[i])
      if (status_history[i].at < $realtime)
        status_history[i].edges++;
    while (status_history.size() > 1 && status_history[1].edges >= STATUS_BOUND + 3) begin
      void'(status_history.pop_front());
      status_first++;
    end
    ready = hreadyout;
    response = hresp;
    data = hrdata;
    if (!hresetn) begin
      host_out_of_reset = 0;
    end else if (host_out_of_reset < 4) begin
      host_out_of_reset++;
    end
    if (data_valid) begin
      if (ready !== 1'b1) begin
        if (response === 1'b1 && !error_first) begin
          error_first = 1;
        end else begin
          fail($sformatf("wait state on %03h (hreadyout %b hresp %b)", data_item.addr, ready, response));
          error_first = 0;
        end
      end else begin
        if (response === 1'b1 && !error_first)
          fail($sformatf("ERROR response on %03h without its first cycle", data_item.addr));
        if (response !== 1'b1 && error_first)
          fail($sformatf("ERROR response on %03h not held for its second cycle", data_item.addr));
        complete(data_item, response === 1'b1, data);
        data_valid = 0;
        error_first = 0;
      end
    end else if (host_out_of_reset >= 2 && (ready !== 1'b1 || response !== 1'b0)) begin
      fail($sformatf("idle bus answered with hreadyout %b hresp %b", ready, response));
    end
    if (ready === 1'b1 && address_valid) begin
      data_item = address_item;
      data_item.address_edge = host_edges - 1;
      data_item.oldest = status_first;
      data_item.settled = 0;
      for (int i = status_history.size() - 1; i >= 0; i--)
        if (status_history[i].edges >= STATUS_BOUND + 1) begin
          data_item.oldest = status_first + longint'(i);
          data_item.settled = (i == status_history.size() - 1);
          break;
        end
      data_valid = 1;
      address_valid = 0;
    end
  end

  function automatic transfer_t make(logic [11:0] addr, bit write, logic [31:0] wdata,
                                     bit expect_error = 0, logic [31:0] expect_data = 0,
                                     logic [31:0] mask = 0, logic [2:0] size = 3'd2);
    transfer_t item;
    item.addr = addr;
    item.write = write;
    item.size = size;
    item.wdata = wdata;
    item.expect_error = expect_error;
    item.expect_data = expect_data;
    item.mask = mask;
    item.shadowed = write && is_shadowed(addr) && size == 3'd2 && addr[1:0] == 0;
    return item;
  endfunction

  task automatic push(transfer_t item);
    queue.push_back(item);
    issued++;
  endtask

  task automatic drain();
    while (finished != issued)
      @(negedge host_tree);
  endtask

  task automatic transfer(transfer_t item);
    push(item);
    drain();
  endtask

  task automatic write(logic [11:0] addr, logic [31:0] value, bit expect_error = 0, logic [2:0] size = 3'd2);
    transfer(make(addr, 1, value, expect_error, 0, 0, size));
  endtask

  task automatic read(logic [11:0] addr, output logic [31:0] value, input logic [31:0] want = 0,
                      input logic [31:0] mask = 0, input bit expect_error = 0, input logic [2:0] size = 3'd2);
    transfer(make(addr, 0, 0, expect_error, want, mask, size));
    value = last_rdata;
  endtask

  // A timeout of 0 polls STATUS or PPS_LO until the read is held to the newest state, the rest count
  // hclk cycles from the start of the poll to the read's address phase.
  task automatic poll(logic [11:0] addr, logic [31:0] want, logic [31:0] mask, int timeout);
    logic [31:0] value;
    longint begun = host_edges;
    forever begin
      read(addr, value);
      if (((value ^ want) & mask) == 0)
        break;
      if (timeout == 0 ? last_settled : last_address_edge - begun >= longint'(timeout)) begin
        if (timeout == 0)
          fail($sformatf("register %03h reads %08h %0d hclk cycles after the last change it copies, expected %08h under mask %08h",
                         addr, value, STATUS_BOUND, want, mask));
        else
          fail($sformatf("register %03h reads %08h, expected %08h under mask %08h within %0d hclk cycles",
                         addr, value, want, mask, timeout));
        break;
      end
    end
  endtask

  // The clocks stop low before test_mode changes, so that neither clock mux can glitch.
  task automatic set_test_mode(bit value);
    drain();
    clocks_held = 1;
    wait (parked[0] && parked[1] && (parked[2] || !scan_started));
    #1;
    test_mode = value;
    #1;
    clocks_held = 0;
  endtask

  function automatic logic [31:0] staging(int job, int index);
    return jobs[job][32*index +: 32];
  endfunction

  function automatic logic [11:0] staging_address(int index);
    return 12'(4 * index);
  endfunction

  task automatic stage(int job);
    for (int r = 0; r < 13; r++)
      push(make(staging_address(r), 1, staging(job, r)));
    drain();
  endtask

  task automatic expect_report(int job, int mode);
    if (mode != 0) begin
      expect_job.push_back(job);
      expect_mode.push_back(mode);
    end
  endtask

  task automatic wait_core_cycles(int count);
    repeat (count) @(negedge core_tree);
  endtask

  task automatic wait_new_epoch(int previous_epoch);
    while (epoch == previous_epoch || in_reset(0))
      @(negedge core_tree);
  endtask

  task automatic start_core_reset(int length);
    core_reset_length = length;
    core_reset_start = 1;
    @(negedge core_tree);
    #0.01;
  endtask

  task automatic host_reset(int length);
    @(negedge host_tree);
    hresetn = 0;
    reset_shadow();
    status_event(1);
    repeat (length) @(negedge host_tree);
    hresetn = 1;
    status_event();
  endtask

  // a random state of registers, errors and loads
  task automatic random_traffic(int count);
    for (int n = 0; n < count; n++) begin
      int choice = $urandom_range(99);
      logic [11:0] addr = 12'(4 * $urandom_range(12));
      if ($urandom_range(9) == 0)
        addr = $urandom_range(1) ? A_LOAD_LO : A_LOAD_HI;
      if (choice < 45) begin
        push(make(addr, 1, $urandom));
      end else if (choice < 75) begin
        drain();
        push(make(addr, 0, 0, 0, shadow[shadow_slot(addr)], field_mask(addr)));
      end else if (choice < 85) begin
        push(make(12'h034 + 12'(4 * $urandom_range(2)), $urandom_range(1), $urandom, 1));
        drain();
      end else if (choice < 90) begin
        push(make(addr, 1, $urandom, 1, 0, 0, 3'($urandom_range(1))));
        drain();
      end else if (choice < 95) begin
        push(make(A_ERROR, 1, 32'($urandom_range(15))));
      end else if (choice < 98) begin
        push(make(A_STATUS, 0, 0));
      end else begin
        push(make(A_LOAD_ARM, 1, 1));
        drain();
      end
      if ($urandom_range(3) == 0) begin
        drain();
        repeat ($urandom_range(3)) @(negedge host_tree);
      end
    end
    drain();
  endtask

  task automatic shadow_check();
    for (int r = 0; r < 13; r++)
      push(make(staging_address(r), 0, 0, 0, shadow[r], 32'hFFFFFFFF));
    push(make(A_LOAD_LO, 0, 0, 0, shadow[14], 32'hFFFFFFFF));
    push(make(A_LOAD_HI, 0, 0, 0, shadow[15], 32'hFFFFFFFF));
    drain();
  endtask

  task automatic wait_reports(longint unsigned timeout);
    longint unsigned begun = core_cycle;
    forever begin
      bit owed = 0;
      foreach (expect_mode[i])
        if (expect_mode[i] == MUST)
          owed = 1;
      if (!owed)
        break;
      if (core_cycle - begun >= timeout) begin
        fail($sformatf("%0d reports outstanding after %0d core cycles, next job %0d",
                       expect_job.size(), timeout, expect_job[0]));
        break;
      end
      wake_cycle = begun + timeout;
      @core_wake;
    end
  endtask

  task automatic figure(int first, int last, int sites);
    longint unsigned span = appear[last % 1024] - appear[first % 1024];
    int per_site = int'((span + longint'((last - first) * sites / 2)) / longint'((last - first) * sites));
    int formula = (GROUPS - 1) * (591 + LANES) + 591 + LAST_GROUP_LAGS;
    $display("FIGURE correlation_cycles %0d", per_site);
    $display("FIGURE lanes %0d", LANES);
    $display("report interval %0d core cycles over reports %0d to %0d; %0d groups, formula %0d cycles a site",
             span / longint'(last - first), first, last, GROUPS, formula);
    if (per_site < formula - 8)
      fail($sformatf("correlation takes %0d cycles a site, less than the %0d that %0d lanes need",
                     per_site, formula, LANES));
    if (per_site > formula + 100)
      fail($sformatf("correlation takes %0d cycles a site, more than %0d plus 100 of pipeline fill",
                     per_site, formula));
    if (per_site * LANES > 4000 * 24)
      fail($sformatf("correlation takes %0d cycles a site, above the limit of %0d at %0d lanes",
                     per_site, 4000 * 24 / LANES, LANES));
  endtask

  // operations
  task automatic run_ops();
    logic [31:0] value;
    for (int pc = 0; pc < OPS_MAX; pc++) begin
      int code = int'(ops[pc][255:192]);
      logic [63:0] a = ops[pc][191:128];
      logic [63:0] b = ops[pc][127:64];
      logic [63:0] c = ops[pc][63:0];
      logic [2:0] size = c[7] ? c[6:4] : 3'd2;

      if (trace)
        $display("op %0d code %02h a %0h b %0h c %0h at core cycle %0d epoch %0d.%0d",
                 pc, code, a, b, c, core_cycle, epoch, epoch_cycle);

      case (code)
        OP_END: return;

        OP_HEADER: begin
          if (int'(a) != LANES) begin
            fail($sformatf("cases were generated for %0d lanes, the design has %0d", a, LANES));
            return;
          end
          watchdog = b;
          filler_chance = int'(c[31:0]);
        end

        OP_WAIT_CYCLE:
          if (epoch < int'(a) || (epoch == int'(a) && epoch_cycle < b) || in_reset(0)) begin
            while (epoch < int'(a) || (epoch == int'(a) && epoch_cycle < b) || in_reset(0)) begin
              wake_epoch_cycle = b;
              wake_epoch = int'(a);
              @core_wake;
            end
            @(negedge host_tree);
          end

        OP_HCLK_WAIT: repeat (int'(a)) @(negedge host_tree);

        OP_WRITE: write(a[11:0], b[31:0], c[0], size);

        OP_READ: read(a[11:0], value, b[31:0], c[63:32], c[0], size);

        OP_POLL: poll(a[11:0], b[31:0], c[31:0], int'(c[63:32]));

        OP_STAGE: stage(int'(a));

        OP_SUBMIT: begin
          if (!c[0])
            expect_report(int'(a), int'(b));
          write(A_SUBMIT, 1, c[0]);
        end

        OP_SUBMIT_STREAM: begin
          // the submit, then the next job's staging registers in every hclk cycle
          expect_report(int'(a), MUST);
          push(make(A_SUBMIT, 1, 1));
          for (int r = 0; ; r = (r + 1) % 13) begin
            push(make(staging_address(r), 1, staging(int'(b), r)));
            @(negedge host_tree);
            if (epoch_cycle >= c)
              break;
          end
          drain();
        end

        OP_CORE_RESET: begin
          int previous_epoch = epoch;
          start_core_reset(int'(a));
          if (b[1]) begin
            poll(A_STATUS, 2, 2, 200);
            write(A_SUBMIT, 1, 1);
            read(A_STATUS, value, 0, 1);
          end
          if (b[0]) begin
            @core_released;
            @(posedge host_tree);
            write(A_SUBMIT, 1, 1);
          end
          wait_new_epoch(previous_epoch);
        end

        OP_HOST_RESET: begin
          drain();
          host_reset(int'(a));
          if (b[0] || b[1]) begin
            @(posedge host_tree);
            if (b[0]) begin
              write(A_SUBMIT, 1);
            end else begin
              write(A_JOB, staging(int'(c), 0));
              read(A_JOB, value, staging(int'(c), 0) & 32'hFF7F, 32'hFFFFFFFF);
            end
          end
        end

        OP_BOTH_RESET: begin
          int previous_epoch = epoch;
          drain();
          fork
            host_reset(int'(b));
            start_core_reset(int'(a));
          join
          wait_new_epoch(previous_epoch);
        end

        OP_RPT_MODE: begin
          rpt_mode = int'(a);
          rpt_chance = int'(b);
        end

        OP_WAIT_REPORTS: wait_reports(a);

        OP_EXPECT: expect_report(int'(a), int'(b));

        OP_FIGURE: figure(int'(a), int'(b), int'(c));

        OP_CHECK_REPORTS: poll(A_STATUS, 32'(completed % 256) << 8, 32'h0000FF00, 0);

        OP_RANDOM_TRAFFIC: begin
          void'($urandom(int'(b)));
          random_traffic(int'(a));
        end

        OP_SHADOW_CHECK: shadow_check();

        OP_SUBMIT_RESET: begin
          int previous_epoch = epoch;
          int kind = int'(b[7:0]);
          int offset = int'(b[31:8]);
          write(A_SUBMIT, 1);
          if (kind == 2) begin
            repeat (offset) @(negedge host_tree);
            host_reset(int'(c));
          end else begin
            wait_core_cycles(offset);
            if (kind == 1)
              start_core_reset(int'(c[15:0]));
            else
              fork
                host_reset(int'(c[31:16]));
                start_core_reset(int'(c[15:0]));
              join
            wait_new_epoch(previous_epoch);
          end
        end

        OP_WRITE_READ: begin
          push(make(a[11:0], 1, b[31:0]));
          push(make(a[11:0], 0, 0, 0, c[63:32] != 0 ? c[31:0] : b[31:0] & field_mask(a[11:0]),
                    c[63:32] != 0 ? c[63:32] : 32'hFFFFFFFF));
          drain();
        end

        OP_WRITE_THEN_READ: begin
          push(make(a[11:0], 1, b[31:0]));
          push(make(c[11:0], 0, 0, 0, shadow[shadow_slot(c[11:0])], 32'hFFFFFFFF));
          drain();
        end

        OP_WRITE_TWICE: begin
          push(make(a[11:0], 1, b[31:0]));
          push(make(a[11:0], 1, b[31:0]));
          drain();
        end

        OP_WRITE_PAIR: begin
          push(make(a[11:0], 1, b[31:0]));
          push(make(c[43:32], 1, c[31:0]));
          drain();
        end

        OP_TEST_MODE: set_test_mode(a[0]);

        OP_WATCH: begin
          for (int n = 0; n < int'(b); n++)
            push(make(a[11:0], 0, 0));
          drain();
        end

        default: begin
          fail($sformatf("unknown operation %0h at %0d", code, pc));
          return;
        end
      endcase
    end
  endtask

  initial begin
    string folder;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 1;
    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases";
    folder = {folder, "/", test_name, "/"};
    for (int i = 0; i < SAMPLES_MAX; i++)
      samples[i] = {8'hFF, 88'd0};
    for (int i = 0; i < OPS_MAX; i++)
      ops[i] = '0;
    $readmemh({folder, "ops.hex"}, ops);
    $readmemh({folder, "samples.hex"}, samples);
    $readmemh({folder, "jobs.hex"}, jobs);
    $readmemh({folder, "reports.hex"}, reports);
    if (ops[0][255:192] != OP_HEADER) begin
      fail($sformatf("no cases for test %0s", test_name));
    end

    // test mode is set before the resets
    test_mode = ops[0][32];
    status_event();
    reset_shadow();
    for (int i = 0; i < HISTORY; i++) begin
      data_history[i] = 0;
      site_history[i] = 0;
      chan_history[i] = 0;
    end

    // both resets from time zero, the host one released first
    repeat (4) @(negedge host_tree);
    hresetn = 1;
    start_core_reset(30);
    wait_new_epoch(-1);

    run_ops();

    foreach (expect_mode[i])
      if (expect_mode[i] == MUST)
        fail($sformatf("job %0d never reported", expect_job[i]));
    running = 0;
    if (errors == 0) begin
      $display("%0s: %0d core cycles, %0d reports in the last epoch", test_name, core_cycle, completed);
      if (maybe_seen + maybe_missed > 0)
        $display("optional reports: %0d seen, %0d not sent", maybe_seen, maybe_missed);
      if (status_stale_longest >= 0)
        $display("status copy: a change was still unread %0d hclk cycles after it", status_stale_longest);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0s: %0d mismatches", test_name, errors);
    end
  end

endmodule
