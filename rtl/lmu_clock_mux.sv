module lmu_clock_mux (
  input  logic clock_func,
  input  logic clock_test,
  input  logic test_mode,
  output logic clock_out
);

  logic test_mode_n;

  // cells, so that synthesis keeps the clock path as drawn
  INVx1_ASAP7_75t_L u_select_inv (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_L u_mux (
    .A1(clock_func),
    .A2(test_mode_n),
    .B1(clock_test),
    .B2(test_mode),
    .Y (clock_out)
  );

endmodule
