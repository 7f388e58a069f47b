`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_PERIOD = 0.7407;
  localparam real HOST_PERIOD = 2.5;
  localparam int CORE_RESET_CYCLES = 24;
  localparam int HOST_RESET_CYCLES = 2;
  localparam int REPORT_TIMEOUT = 60000;
  localparam logic [6:0] CHANNEL = 7'd17;
  localparam logic [7:0] JOB_ID = 8'h5A;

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
  initial forever #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #0.417;
    forever #(HOST_PERIOD / 2) hclk = ~hclk;
  end

  // control outputs
  bit core_checked = 0;
  bit host_checked = 0;
  int unknowns = 0;
  int words = 0;
  int reports = 0;
  longint unsigned core_cycle = 0;

  task automatic unknown(string name, logic [63:0] value, string clock_name);
    unknowns++;
    if (unknowns <= 20)
      $error("%0s is %0b at %0t, %0s edge", name, value, $realtime, clock_name);
  endtask

  always @(posedge core_clk) begin
    core_cycle++;
    if (core_checked) begin
      if ($isunknown(sout_valid))
        unknown("sout_valid", sout_valid, "core_clk");
      if ($isunknown(rpt_valid))
        unknown("rpt_valid", rpt_valid, "core_clk");
      if ($isunknown(rpt_last))
        unknown("rpt_last", rpt_last, "core_clk");
      if ($isunknown(scan_out))
        unknown("scan_out", scan_out, "core_clk");
      if (rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
        words++;
        if (rpt_last === 1'b1)
          reports++;
      end
    end
    rpt_ready <= $urandom_range(0, 3) != 0;
  end

  always @(posedge hclk) begin
    if (host_checked) begin
      if ($isunknown(hreadyout))
        unknown("hreadyout", hreadyout, "hclk");
      if ($isunknown(hresp))
        unknown("hresp", hresp, "hclk");
      if ($isunknown(scan_out))
        unknown("scan_out", scan_out, "hclk");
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

    // one job, with every site filled on its channel
    write(JOB, {16'd0, JOB_ID, 1'b0, CHANNEL});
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
    samples_on = 1;

    // an error response and a pps edge on the way
    transfer(0, 12'hFFC, 0, value, response);
    if (!response)
      $error("no ERROR response to an unmapped address");
    read(STATUS, value);
    pps = 1;
    repeat (8) @(negedge core_clk);
    pps = 0;

    waited = 0;
    while (reports == 0 && waited < REPORT_TIMEOUT) begin
      @(negedge core_clk);
      waited++;
    end
    if (reports == 0)
      $error("no report within %0d core_clk cycles", REPORT_TIMEOUT);
    read(STATUS, value);
    read(ERROR, value);

    // each reset again, in mid-traffic
    core_reset(CORE_RESET_CYCLES);
    repeat (50) @(negedge core_clk);
    host_reset(HOST_RESET_CYCLES);
    read(STATUS, value);
    repeat (200) @(negedge core_clk);

    $display("%0d core_clk cycles, %0d report words, %0d reports, %0d unknown control outputs",
             core_cycle, words, reports, unknowns);
    if (unknowns > 0)
      $error("%0d unknown control outputs after reset", unknowns);
    $finish;
  end

endmodule
