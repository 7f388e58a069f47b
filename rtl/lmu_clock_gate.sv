module lmu_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic clock_out
);

  ICGx1_ASAP7_75t_L u_cell (
    .CLK (clock),
    .ENA (enable),
    .SE  (test_enable),
    .GCLK(clock_out)
  );

endmodule
