`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real SCAN_PERIOD = 10.0;
  // bits compared after the longest chain has filled
  localparam int OVERLAP = 128;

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
  logic        hready = 1;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        scan_clk = 0;
  logic        scan_en = 1;
  logic        test_mode = 1;
  logic [15:0] scan_in = 0;
  logic [15:0] scan_out;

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

  int expected_length [CHAINS];
  logic [CHAINS-1:0] pattern [];
  logic [CHAINS-1:0] observed [];
  int errors = 0;

  // chain lengths as the flow reports them, one "index clock flops" line per chain
  task automatic read_chain_report(string file_name);
    int file;
    string line;
    string clock_name;
    int index;
    int length;
    foreach (expected_length[k])
      expected_length[k] = -1;
    file = $fopen(file_name, "r");
    if (file == 0)
      $fatal(1, "can't read the chain report %0s", file_name);
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%d %s %d", index, clock_name, length) == 3 && index >= 0 && index < CHAINS)
        expected_length[index] = length;
    end
    $fclose(file);
    foreach (expected_length[k])
      if (expected_length[k] < 1)
        $fatal(1, "chain %0d is missing from %0s", k, file_name);
  endtask

  // The offset at which scan_out repeats scan_in, and whether it comes inverted. The pattern is random,
  // so only the true offset matches over the whole overlap.
  task automatic find_offset(int chain, output int offset, output bit inverted);
    offset = -1;
    inverted = 0;
    for (int shift = 1; shift <= pattern.size() - OVERLAP && offset < 0; shift++) begin
      bit same = 1;
      bit opposite = 1;
      for (int t = shift; t < pattern.size(); t++) begin
        if (observed[t][chain] !== pattern[t - shift][chain])
          same = 0;
        if (observed[t][chain] !== ~pattern[t - shift][chain])
          opposite = 0;
      end
      if (same || opposite) begin
        offset = shift;
        inverted = opposite;
      end
    end
  endtask

  initial begin
    string chain_report;
    int longest;
    int offset;
    bit inverted;

    if (!$value$plusargs("chains=%s", chain_report))
      chain_report = "build/lmu/reports/scan_chains.txt";
    read_chain_report(chain_report);
    longest = 0;
    foreach (expected_length[k])
      longest = expected_length[k] > longest ? expected_length[k] : longest;

    pattern = new[longest + OVERLAP];
    observed = new[longest + OVERLAP];
    foreach (pattern[t])
      pattern[t] = CHAINS'($urandom());

    // shift mode, with the functional clocks held low
    #(SCAN_PERIOD);
    foreach (pattern[t]) begin
      observed[t] = scan_out;
      scan_in = pattern[t];
      #(SCAN_PERIOD / 2) scan_clk = 1;
      #(SCAN_PERIOD / 2) scan_clk = 0;
    end

    // every SDFH flop inverts, so a chain of odd length returns the complement
    $display("chain  reported  measured  inverted");
    for (int k = 0; k < CHAINS; k++) begin
      find_offset(k, offset, inverted);
      $display("%5d  %8d  %8d  %8d", k, expected_length[k], offset, inverted);
      if (offset < 0) begin
        $error("chain %0d: the pattern never reaches scan_out[%0d]", k, k);
        errors++;
      end else if (offset != expected_length[k]) begin
        $error("chain %0d: %0d flops shift, the flow reports %0d", k, offset, expected_length[k]);
        errors++;
      end else if (inverted != offset[0]) begin
        $error("chain %0d: scan_out is %0s, which %0d flops do not give", k,
               inverted ? "inverted" : "not inverted", offset);
        errors++;
      end
    end

    $display("%0d cycles shifted, %0d chains failed", pattern.size(), errors);
    if (errors == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
