`timescale 1ns/1ps

module lane_tb;

  localparam real PERIOD = 0.6666;
  localparam int GROUPS = 3000;
  localparam int LONGEST_GAP = 40;
  localparam int LONGEST_GROUP = 64;
  // a full correlation group, used for every 50th group
  localparam int FULL_GROUP = 592;

  logic               clock = 0;
  logic               reset = 1;
  logic [15:0]        sample_i = 0;
  logic [15:0]        sample_q = 0;
  logic [3:0]         replica_in_i = 0;
  logic [3:0]         replica_in_q = 0;
  logic               first_in = 0;
  logic               last_in = 0;
  logic [3:0]         replica_i;
  logic [3:0]         replica_q;
  logic               first;
  logic               last;
  logic signed [29:0] sum_i;
  logic signed [29:0] sum_q;
  logic               done;

  lmu_lane dut (
    .clock       (clock),
    .reset       (reset),
    .sample_i    (sample_i),
    .sample_q    (sample_q),
    .replica_in_i(replica_in_i),
    .replica_in_q(replica_in_q),
    .first_in    (first_in),
    .last_in     (last_in),
    .replica_i   (replica_i),
    .replica_q   (replica_q),
    .first       (first),
    .last        (last),
    .sum_i       (sum_i),
    .sum_q       (sum_q),
    .done        (done)
  );

  always #(PERIOD / 2) clock = ~clock;

  // reference lane, a plain 30-bit accumulate
  logic signed [3:0]  model_replica_i;
  logic signed [3:0]  model_replica_q;
  logic               model_first;
  logic               model_last;
  logic signed [29:0] model_product_i;
  logic signed [29:0] model_product_q;
  logic               model_product_first;
  logic               model_product_last;
  logic signed [29:0] model_sum_i;
  logic signed [29:0] model_sum_q;
  logic               model_done;
  logic               checking = 0;
  int                 checks = 0;
  int                 errors = 0;
  int                 lower_wraps = 0;
  int                 middle_wraps = 0;

  always_ff @(posedge clock) begin
    model_replica_i <= replica_in_i;
    model_replica_q <= replica_in_q;
    model_first     <= reset ? 1'b0 : first_in;
    model_last      <= reset ? 1'b0 : last_in;

    model_product_i     <= 30'($signed(sample_i) * model_replica_i + $signed(sample_q) * model_replica_q);
    model_product_q     <= 30'($signed(sample_q) * model_replica_i - $signed(sample_i) * model_replica_q);
    model_product_first <= model_first;
    model_product_last  <= model_last;

    model_sum_i <= (model_product_first ? 30'sd0 : model_sum_i) + model_product_i;
    model_sum_q <= (model_product_first ? 30'sd0 : model_sum_q) + model_product_q;
    model_done  <= model_product_last;
  end

  // compare the delay line, and the sums while done
  always @(posedge clock) begin
    if (checking) begin
      if ({replica_i, replica_q, first, last} !== {model_replica_i, model_replica_q, model_first, model_last}) begin
        $display("error: delay line is %h %h %b %b", replica_i, replica_q, first, last);
        errors++;
      end
      if (done !== model_done) begin
        $display("error: done is %b, expected %b", done, model_done);
        errors++;
      end else if (done) begin
        checks++;
        if (sum_i !== model_sum_i || sum_q !== model_sum_q) begin
          $display("error: sum is (%0d, %0d), expected (%0d, %0d)", sum_i, sum_q, model_sum_i, model_sum_q);
          errors++;
        end
      end
    end
  end

  // The lower 10 and the lower 20 bits wrap in the cycle before a group's first product, so
  // each accumulator section has a carry to drop.
  always @(posedge clock) begin
    if (checking && model_first && !model_product_first) begin
      if (11'(model_sum_i[9:0]) + 11'(model_product_i[9:0]) >= 11'h400 &&
          11'(model_sum_q[9:0]) + 11'(model_product_q[9:0]) >= 11'h400)
        lower_wraps++;
      if (21'(model_sum_i[19:0]) + 21'(model_product_i[19:0]) >= 21'h100000 &&
          21'(model_sum_q[19:0]) + 21'(model_product_q[19:0]) >= 21'h100000)
        middle_wraps++;
    end
  end

  task automatic step(bit group_first, bit group_last, bit near_full);
    @(negedge clock);
    first_in = group_first;
    last_in  = group_last;
    if (near_full) begin
      sample_i     = 16'h7fff;
      sample_q     = 16'h7fff;
      replica_in_i = 4'd7;
      replica_in_q = 4'd1;
    end else begin
      sample_i     = 16'($urandom());
      sample_q     = 16'($urandom());
      replica_in_i = 4'($urandom());
      replica_in_q = 4'($urandom());
    end
  endtask

  // Idle cycles still accumulate. A large gap fills them with near-full products, so the
  // accumulator sections wrap just before the next group starts.
  task automatic group(int length, int gap, bit near_full_gap);
    for (int cycle = 0; cycle < length; cycle++)
      step(cycle == 0, cycle == length - 1, 1'b0);
    for (int cycle = 0; cycle < gap; cycle++)
      step(1'b0, 1'b0, near_full_gap);
  endtask

  initial begin
    repeat (4) @(negedge clock);
    reset = 0;
    repeat (4) @(negedge clock);
    checking = 1;

    // directed cases
    group(1, 0, 1'b0);
    group(1, 1, 1'b1);
    group(3, 0, 1'b0);
    group(FULL_GROUP, 5, 1'b1);
    group(2, 40, 1'b1);

    for (int count = 0; count < GROUPS; count++) begin
      int length;
      length = count % 50 == 0 ? FULL_GROUP : $urandom_range(1, LONGEST_GROUP);
      group(length, $urandom_range(0, LONGEST_GAP), $urandom_range(0, 3) == 0);
    end
    group(1, 10, 1'b0);

    $display("%0d sums checked, %0d lower and %0d middle wraps before a first product, %0d errors",
             checks, lower_wraps, middle_wraps, errors);
    if (errors != 0 || checks < GROUPS || lower_wraps == 0 || middle_wraps == 0) begin
      $display("LANE FAIL");
      $fatal(1, "lane test failed");
    end
    $display("LANE PASS");
    $finish;
  end

endmodule
