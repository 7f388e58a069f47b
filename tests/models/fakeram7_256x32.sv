module fakeram7_256x32 (
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in,
  output logic [31:0] rd_out
);

  logic [31:0] memory [256];

  // An unknown enable, write or address spoils every word, as the kit's model does, so that the
  // four-state run shows it. The output holds while the macro is idle.
  always_ff @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && $isunknown({we_in, addr_in}))) begin
      rd_out <= 'x;
      for (int word = 0; word < 256; word++)
        memory[word] <= 'x;
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end
  end

endmodule
