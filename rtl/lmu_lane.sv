module lmu_lane (
  input  logic               clock,
  input  logic               reset,

  // broadcast capture sample
  input  logic [15:0]        sample_i,
  input  logic [15:0]        sample_q,

  // replica delay line
  input  logic [3:0]         replica_in_i,
  input  logic [3:0]         replica_in_q,
  input  logic               first_in,
  input  logic               last_in,
  output logic [3:0]         replica_i,
  output logic [3:0]         replica_q,
  output logic               first,
  output logic               last,

  // finished sum, valid while done is 1
  output logic signed [29:0] sum_i,
  output logic signed [29:0] sum_q,
  output logic               done
);

  // The product is kept in carry-save form between the two stages, so the first stage holds no
  // carry chain. Each of the eight partial products of a component is a 16-bit row with its sign
  // bit inverted, which makes every row non-negative, and the offsets that this and the negated
  // rows leave are gathered in one constant that the second stage adds.
  localparam logic [29:0] OFFSET_I = 30'(-983024);
  localparam logic [29:0] OFFSET_Q = 30'(-983025);

  // 592 products of at most 2^19 stay inside 30 bits, so the accumulators are 30 bits wide and
  // are sign-extended at the bin write
  logic [7:0][19:0] rows_i;
  logic [7:0][19:0] rows_q;
  logic [19:0]      partial_sum_i;
  logic [16:0]      partial_carry_i;
  logic [19:0]      partial_sum_q;
  logic [16:0]      partial_carry_q;
  logic [19:0]      product_sum_i;
  logic [16:0]      product_carry_i;
  logic [19:0]      product_sum_q;
  logic [16:0]      product_carry_q;
  logic             product_first;
  logic             product_last;

  function automatic logic [19:0] row(logic [15:0] sample, logic select, logic negate, int weight);
    logic [15:0] term;
    term = sample & {16{select}};
    term = term ^ (negate ? 16'h7fff : 16'h8000);
    return 20'(term) << weight;
  endfunction

  // a sum and its carries, which weigh bits 19 to 1
  function automatic logic [38:0] compress(logic [19:0] a, logic [19:0] b, logic [19:0] c);
    logic [18:0] carry;
    carry = (a[18:0] & b[18:0]) | (a[18:0] & c[18:0]) | (b[18:0] & c[18:0]);
    return {a ^ b ^ c, carry};
  endfunction

  // No carry leaves bit 19, and the final carries below bit 3 are zero, because the rows span
  // bits 0 to 18 and those bits have too few inputs.
  function automatic logic [36:0] reduce(logic [7:0][19:0] rows);
    logic [38:0] first_a;
    logic [38:0] first_b;
    logic [38:0] second_a;
    logic [38:0] second_b;
    logic [38:0] third;
    logic [38:0] fourth;
    first_a  = compress(rows[0], rows[1], rows[2]);
    first_b  = compress(rows[3], rows[4], rows[5]);
    second_a = compress(first_a[38:19], {first_a[18:0], 1'b0}, first_b[38:19]);
    second_b = compress({first_b[18:0], 1'b0}, rows[6], rows[7]);
    third    = compress(second_a[38:19], {second_a[18:0], 1'b0}, second_b[38:19]);
    fourth   = compress(third[38:19], {third[18:0], 1'b0}, {second_b[18:0], 1'b0});
    return {fourth[38:19], fourth[18:2]};
  endfunction

  // delay line
  always_ff @(posedge clock) begin
    replica_i <= replica_in_i;
    replica_q <= replica_in_q;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      first <= 1'b0;
      last  <= 1'b0;
    end else begin
      first <= first_in;
      last  <= last_in;
    end
  end

  // partial products, bit 3 of the replica weighs -8
  always_comb begin
    for (int weight = 0; weight < 4; weight++) begin
      rows_i[weight]     = row(sample_i, replica_i[weight], weight == 3, weight);
      rows_i[weight + 4] = row(sample_q, replica_q[weight], weight == 3, weight);
      rows_q[weight]     = row(sample_q, replica_i[weight], weight == 3, weight);
      rows_q[weight + 4] = row(sample_i, replica_q[weight], weight != 3, weight);
    end
  end

  assign {partial_sum_i, partial_carry_i} = reduce(rows_i);
  assign {partial_sum_q, partial_carry_q} = reduce(rows_q);

  always_ff @(posedge clock) begin
    product_sum_i   <= partial_sum_i;
    product_carry_i <= partial_carry_i;
    product_sum_q   <= partial_sum_q;
    product_carry_q <= partial_carry_q;
  end

  // no reset, because these copy the delay line flags and clear within three cycles of reset
  always_ff @(posedge clock) begin
    product_first <= first;
    product_last  <= last;
    done          <= product_last;
  end

  // accumulate
  always_ff @(posedge clock) begin
    sum_i <= (product_first ? 30'd0 : sum_i) + 30'(product_sum_i) + 30'({product_carry_i, 3'b000}) + OFFSET_I;
    sum_q <= (product_first ? 30'd0 : sum_q) + 30'(product_sum_q) + 30'({product_carry_q, 3'b000}) + OFFSET_Q;
  end

endmodule
