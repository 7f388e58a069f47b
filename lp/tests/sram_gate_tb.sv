module sram_gate_tb;
  logic        clock = 1'b0;
  logic        reset;
  logic        scan_en;
  logic        test_mode;
  logic        enable;
  logic        write;
  logic [7:0]  address;
  logic [63:0] write_data;
  logic [31:0] narrow_data;
  logic [31:0] narrow_plain;
  logic [63:0] wide_data;
  logic [63:0] wide_plain;
  longint      cycles = 0;
  longint      open_cycles = 0;
  longint      narrow_edges = 0;
  longint      wide_edges = 0;
  longint      mismatches = 0;

  // wrappers under test, and each macro again with the ungated clock
  lmu_sram_256x32 u_narrow (
    .clock     (clock),
    .reset     (reset),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .enable    (enable),
    .write     (write),
    .address   (address),
    .write_data(write_data[31:0]),
    .read_data (narrow_data)
  );

  fakeram7_256x32 u_narrow_plain (
    .clk    (clock),
    .ce_in  (enable & ~test_mode),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data[31:0]),
    .rd_out (narrow_plain)
  );

  lmu_sram_256x64 u_wide (
    .clock     (clock),
    .reset     (reset),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .enable    (enable),
    .write     (write),
    .address   (address),
    .write_data(write_data),
    .read_data (wide_data)
  );

  fakeram_256x64 u_wide_plain (
    .clk    (clock),
    .ce_in  (enable & ~test_mode),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (wide_plain)
  );

  always #5 clock = ~clock;

  always @(posedge u_narrow.u_macro.clk) begin
    narrow_edges++;
  end

  always @(posedge u_wide.u_macro.clk) begin
    wide_edges++;
  end

  // random accesses, resets, shift cycles and test mode; the gate must open exactly in the cycles that need it
  initial begin
    reset = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    enable = 1'b0;
    write = 1'b0;
    address = '0;
    write_data = '0;
    open_cycles = 1;
    for (int word = 0; word < 256; word++) begin
      @(negedge clock);
      reset = 1'b0;
      enable = 1'b1;
      write = 1'b1;
      address = 8'(word);
      write_data = {$urandom, $urandom};
      open_cycles++;
    end
    for (int cycle = 0; cycle < 200000; cycle++) begin
      @(negedge clock);
      if (narrow_data !== narrow_plain || wide_data !== wide_plain) begin
        mismatches++;
        if (mismatches <= 4)
          $display("mismatch in cycle %0d: %h %h against %h %h", cycle, narrow_data, wide_data, narrow_plain, wide_plain);
      end
      reset = ($urandom % 50) == 0;
      scan_en = ($urandom % 40) == 0;
      test_mode = ((cycle / 5000) % 4) == 3;
      enable = ($urandom % 3) == 0;
      write = ($urandom % 2) == 0;
      address = 8'($urandom % 16);
      write_data = {$urandom, $urandom};
      cycles++;
      if (enable || reset || scan_en)
        open_cycles++;
    end
    @(negedge clock);
    $display("cycles %0d, gate open in %0d, macro clock edges %0d and %0d, mismatches %0d", cycles, open_cycles,
             narrow_edges, wide_edges, mismatches);
    if (mismatches == 0 && narrow_edges == open_cycles && wide_edges == open_cycles)
      $display("GATE PASS");
    else
      $display("GATE FAIL");
    $finish;
  end

endmodule
