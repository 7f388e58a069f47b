// outside the cone of the read requests: the lanes and the lane clock gate
module lmu_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic clock_out
);
  assign clock_out = clock;
endmodule

module lmu_lane (
  input  logic               clock,
  input  logic               reset,
  input  logic [15:0]        sample_i,
  input  logic [15:0]        sample_q,
  input  logic [3:0]         replica_in_i,
  input  logic [3:0]         replica_in_q,
  input  logic               first_in,
  input  logic               last_in,
  output logic [3:0]         replica_i,
  output logic [3:0]         replica_q,
  output logic               first,
  output logic               last,
  output logic signed [29:0] sum_i,
  output logic signed [29:0] sum_q,
  output logic               done
);
  assign replica_i = '0;
  assign replica_q = '0;
  assign first = 1'b0;
  assign last = 1'b0;
  assign sum_i = '0;
  assign sum_q = '0;
  assign done = 1'b0;
endmodule
