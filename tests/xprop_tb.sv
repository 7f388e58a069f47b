`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_PERIOD = 0.7407;
  localparam real HOST_PERIOD = 2.5;
  localparam real SCAN_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 24;
  localparam int HOST_RESET_CYCLES = 2;
  localparam int REPORT_TIMEOUT = 60000;
  localparam int STATUS_POLLS = 100;
  // a run full of unknowns is slow, so it stops here
  localparam int UNKNOWN_LIMIT = 1000;
  // longer than the longest chain (1,002 flops), so that every scan flop is loaded from scan_in
  localparam int SCAN_CYCLES = 1024;
  localparam logic [6:0] CHANNEL = 7'd17;
  localparam logic [7:0] FIRST_JOB_ID = 8'h5A;
  localparam logic [7:0] SECOND_JOB_ID = 8'hA6;

  // registers
  localparam logic [11:0] JOB = 12'h000;
  localparam logic [11:0] START_LO = 12'h004;
  localparam logic [11:0] START_HI = 12'h008;
  localparam logic [11:0] DEADLINE_LO = 12'h00C;
  localparam logic [11:0] DEADLINE_HI = 12'h010;
  localparam logic [11:0] PERIOD = 12'h014;
  localparam logic [11:0] THRESHOLD = 12'h018;
  localparam logic [11:0] MIN_PEAK = 12'h01C;
  localparam logic [11:0] BURST0 = 12'h020;
  localparam logic [11:0] SUBMIT = 12'h040;
  localparam logic [11:0] STATUS = 12'h044;
  localparam logic [11:0] ERROR = 12'h048;

  // STATUS fields
  localparam logic [31:0] DESC_FULL = 32'h0000_0001;
  localparam logic [31:0] SLOT_BUSY = 32'h0000_0030;
  localparam logic [31:0] REPORTS = 32'h0000_FF00;

  logic        core_clk = 0;
  logic        core_rst_n = 0;
  logic        hclk = 0;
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
  logic        scan_clk = 0;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [15:0] scan_in = 0;
  logic [15:0] scan_out;

  assign hready = hreadyout;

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

  // clocks
  // The functional clocks stop low before test_mode rises, so that the clock muxes switch without a glitch.
  bit functional_clocks = 1;

  initial forever #(CORE_PERIOD / 2) core_clk = functional_clocks & ~core_clk;

  initial begin
    #0.417;
    forever #(HOST_PERIOD / 2) hclk = functional_clocks & ~hclk;
  end

  // output checks
  bit core_checked = 0;
  bit host_checked = 0;
  bit scan_checked = 0;
  int unknown_controls = 0;
  int unknown_data = 0;
  int scan_out_faults = 0;
  int words = 0;
  int reports = 0;
  int word_in_report = 0;
  int captures = 0;
  logic [7:0] report_job_ids [$];
  longint unsigned core_cycle = 0;
  longint unsigned scan_cycle = 0;

  function automatic void summary();
    $display("%0d core_clk cycles, %0d scan_clk cycles, %0d captures, %0d report words, %0d reports, %0d unknown control outputs, %0d unknown data outputs",
             core_cycle, scan_cycle, captures, words, reports, unknown_controls, unknown_data);
  endfunction

  task automatic unknown(string name, logic [63:0] value, string clock_name, bit control);
    if (control)
      unknown_controls++;
    else
      unknown_data++;
    if (unknown_controls + unknown_data <= 20)
      $error("%0s is %0h at %0t, %0s", name, value, $realtime, clock_name);
    if (unknown_controls + unknown_data >= UNKNOWN_LIMIT) begin
      summary();
      $fatal(1, "stopped at %0d unknown outputs", UNKNOWN_LIMIT);
    end
  endtask

  task automatic check_core_controls(string clock_name);
    if ($isunknown(sout_valid))
      unknown("sout_valid", sout_valid, clock_name, 1);
    if ($isunknown(rpt_valid))
      unknown("rpt_valid", rpt_valid, clock_name, 1);
    if ($isunknown(rpt_last))
      unknown("rpt_last", rpt_last, clock_name, 1);
  endtask

  task automatic check_host_controls(string clock_name);
    if ($isunknown(hreadyout))
      unknown("hreadyout", hreadyout, clock_name, 1);
    if ($isunknown(hresp))
      unknown("hresp", hresp, clock_name, 1);
  endtask

  task automatic check_scan_out(string clock_name);
    if ($isunknown(scan_out)) begin
      unknown("scan_out", scan_out, clock_name, 1);
    end else if (test_mode === 1'b0 && scan_out !== '0) begin
      scan_out_faults++;
      if (scan_out_faults <= 20)
        $error("scan_out is %0h in functional mode at %0t", scan_out, $realtime);
    end
  endtask

  // functional mode
  always @(posedge core_clk) begin
    core_cycle++;
    if (core_checked) begin
      check_core_controls("core_clk edge");
      check_scan_out("core_clk edge");
      if ($isunknown({sout_data, sout_site, sout_chan}))
        unknown("sout_data, sout_site, sout_chan", {sout_data, sout_site, sout_chan}, "core_clk edge", 0);
      if (rpt_valid === 1'b1 && $isunknown(rpt_data))
        unknown("rpt_data", rpt_data, "core_clk edge", 0);
      if (rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
        if (word_in_report == 0)
          report_job_ids.push_back(rpt_data[7:0]);
        words++;
        word_in_report++;
        if (rpt_last === 1'b1) begin
          reports++;
          word_in_report = 0;
        end
      end
    end
    rpt_ready <= $urandom_range(0, 3) != 0;
  end

  always @(posedge hclk) begin
    if (host_checked) begin
      check_host_controls("hclk edge");
      check_scan_out("hclk edge");
    end
  end

  // test mode, where both clock trees run on scan_clk
  always @(posedge scan_clk) begin
    scan_cycle++;
    if (scan_checked) begin
      check_core_controls("scan_clk edge");
      check_host_controls("scan_clk edge");
      check_scan_out("scan_clk edge");
    end
  end

  // west sample bus
  bit samples_on = 0;

  always @(negedge core_clk) begin
    sin_valid = samples_on;
    sin_site = sin_site + 1;
    sin_chan = $urandom_range(0, 7) == 0 ? 7'($urandom()) : CHANNEL;
    sin_data = $urandom();
  end

  // single AHB-Lite master, one transfer at a time
  task automatic transfer(logic write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
                          output logic response);
    @(negedge hclk);
    hsel = 1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = 3'd2;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    @(negedge hclk);
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    hwdata = data;
    response = 0;
    do begin
      @(posedge hclk);
      response |= hresp === 1'b1;
    end while (hreadyout !== 1'b1);
    read_data = hrdata;
    if (!write && !response && $isunknown(read_data))
      unknown($sformatf("hrdata of a read at %03h", address), read_data, "end of the data phase", 0);
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    logic response;
    transfer(1, address, data, ignored, response);
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data);
    logic response;
    transfer(0, address, 0, data, response);
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] value;
    int polls = 0;
    do begin
      read(STATUS, value);
      polls++;
    end while ((value & mask) !== expected && polls < STATUS_POLLS);
    if ((value & mask) !== expected)
      $error("STATUS is %08h after %0d reads, never showing %0s", value, polls, what);
  endtask

  // a job on CHANNEL whose start time has passed, so that it captures at once
  task automatic submit(logic [7:0] job_id);
    write(JOB, {16'd0, job_id, 1'b0, CHANNEL});
    write(START_LO, 0);
    write(START_HI, 0);
    write(DEADLINE_LO, 32'hFFFF_FFFF);
    write(DEADLINE_HI, 0);
    write(PERIOD, 32'd4 << 16);
    write(THRESHOLD, 32'h4000);
    write(MIN_PEAK, 32'd16);
    for (int word = 0; word < 5; word++)
      write(BURST0 + 12'(4 * word), $urandom());
    write(SUBMIT, 1);
  endtask

  task automatic core_reset(int cycles);
    @(negedge core_clk);
    core_rst_n = 0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1;
  endtask

  task automatic host_reset(int cycles);
    @(negedge hclk);
    hresetn = 0;
    repeat (cycles) @(negedge hclk);
    hresetn = 1;
  endtask

  // scan
  logic [15:0] pattern [SCAN_CYCLES];

  task automatic shift(bit invert);
    foreach (pattern[t]) begin
      scan_in = invert ? ~pattern[t] : pattern[t];
      #(SCAN_PERIOD / 2) scan_clk = 1;
      #(SCAN_PERIOD / 2) scan_clk = 0;
    end
  endtask

  task automatic capture();
    scan_en = 0;
    #(SCAN_PERIOD / 2) scan_clk = 1;
    #(SCAN_PERIOD / 2) scan_clk = 0;
    captures++;
    check_core_controls("capture");
    check_host_controls("capture");
    check_scan_out("capture");
    scan_en = 1;
  endtask

  initial begin
    logic [31:0] value;
    logic response;
    int waited;

    // both resets from power-up, at their minimum lengths
    // The design's assertions are held off until the core reset has passed its synchroniser, because
    // before that their disable condition is unknown.
    $assertoff(0, dut);
    fork
      begin
        repeat (HOST_RESET_CYCLES) @(negedge hclk);
        hresetn = 1;
        host_checked = 1;
      end
      begin
        repeat (CORE_RESET_CYCLES / 2) @(negedge core_clk);
        $asserton(0, dut);
        repeat (CORE_RESET_CYCLES - CORE_RESET_CYCLES / 2) @(negedge core_clk);
        core_rst_n = 1;
        core_checked = 1;
      end
    join

    // two jobs back to back, every site filled on their channel
    submit(FIRST_JOB_ID);
    samples_on = 1;
    wait_status(DESC_FULL, 0, "the first descriptor taken");
    submit(SECOND_JOB_ID);
    wait_status(DESC_FULL, 0, "the second descriptor taken");
    wait_status(SLOT_BUSY, SLOT_BUSY, "both job slots busy");

    // an error response and a pps edge on the way
    transfer(0, 12'hFFC, 0, value, response);
    if (!response)
      $error("no ERROR response to an unmapped address");
    pps = 1;
    repeat (8) @(negedge core_clk);
    pps = 0;

    waited = 0;
    while (reports < 2 && waited < REPORT_TIMEOUT) begin
      @(negedge core_clk);
      waited++;
    end
    if (reports < 2)
      $error("%0d of 2 reports within %0d core_clk cycles", reports, REPORT_TIMEOUT);
    if (report_job_ids.size() != 2 || report_job_ids[0] !== FIRST_JOB_ID || report_job_ids[1] !== SECOND_JOB_ID)
      $error("reports came for jobs %p, not %0h and %0h", report_job_ids, FIRST_JOB_ID, SECOND_JOB_ID);
    wait_status(REPORTS | SLOT_BUSY, 32'h0000_0200, "two reports and both slots free");
    read(ERROR, value);

    // each reset again, in mid-traffic
    core_reset(CORE_RESET_CYCLES);
    repeat (50) @(negedge core_clk);
    host_reset(HOST_RESET_CYCLES);
    read(STATUS, value);
    repeat (200) @(negedge core_clk);

    // test mode, from the functional state
    functional_clocks = 0;
    #(SCAN_PERIOD);
    test_mode = 1;
    #(SCAN_PERIOD);
    foreach (pattern[t])
      pattern[t] = 16'($urandom());

    // two capture cycles, the second pattern the complement of the first
    // Every scan flop then captures once from each value, so each reset synchroniser is released in one of the
    // two captures, wherever the flow placed it in the chains. The outputs are checked from the first capture on,
    // because the first load shifts registers that have no reset through the output flops.
    scan_en = 1;
    shift(0);
    capture();
    scan_checked = 1;
    shift(1);
    capture();
    shift(0);

    summary();
    if (unknown_controls > 0)
      $error("%0d unknown control outputs after reset", unknown_controls);
    if (unknown_data > 0)
      $error("%0d unknown data outputs where the interface defines them", unknown_data);
    $finish;
  end

endmodule

// A macro held off in test mode returns a value that the interface leaves open. The testbench makes it 0, so
// that an unknown value after a capture comes from the logic alone.
module xprop_macro_hold_256x32;
  always @(xprop_tb.test_mode)
    if (xprop_tb.test_mode === 1'b1)
      force fakeram7_256x32.rd_out = '0;
endmodule

module xprop_macro_hold_256x64;
  always @(xprop_tb.test_mode)
    if (xprop_tb.test_mode === 1'b1)
      force fakeram_256x64.rd_out = '0;
endmodule

bind fakeram7_256x32 xprop_macro_hold_256x32 u_xprop_hold ();
bind fakeram_256x64 xprop_macro_hold_256x64 u_xprop_hold ();
