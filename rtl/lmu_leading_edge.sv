module lmu_leading_edge
  import lmu_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   start,
  input  logic [7:0]             job_id,
  input  logic [15:0]            threshold,
  input  logic [31:0]            min_peak,
  input  logic [31:0]            period,
  input  logic [SITES-1:0][63:0] stamp,
  input  logic [SITES-1:0]       late,
  input  logic [SITES-1:0]       missing,
  input  logic                   aborted,
  input  logic [SITES-1:0][4:0]  shift,
  input  gains_t                 gains,
  output logic                   idle,
  output logic                   done,
  output logic                   bin_enable,
  output logic                   bin_write,
  output logic [1:0]             bin_site,
  output logic [7:0]             bin_address,
  output logic [63:0]            bin_write_data,
  input  logic [63:0]            bin_read_data,
  output logic                   report_valid,
  input  logic                   report_ready,
  output report_t                report_words
);

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_SITE,
    STATE_PEAK,
    STATE_THRESHOLD,
    STATE_EDGE,
    STATE_CANCEL,
    STATE_EARLY,
    STATE_DIVIDE,
    STATE_PAIRS,
    STATE_REPORT
  } state_t;

  typedef enum logic [2:0] {
    OP_NONE,
    OP_LOAD,
    OP_LOAD_HIGH,
    OP_PEAK_I,
    OP_PEAK_Q,
    OP_THRESHOLD,
    OP_PAIR
  } operation_t;

  localparam logic [31:0] GAIN_ZERO = {16'sd16384, 16'sd0};

  state_t state;
  logic [1:0] site;
  logic [4:0] step;

  // clock gate
  logic engine_clock;
  logic clock_enable;

  assign clock_enable = reset | start | ~idle;

  lmu_clock_gate u_clock_gate (
    .clock      (clock),
    .enable     (clock_enable),
    .test_enable(scan_en),
    .clock_out  (engine_clock)
  );

  // job record
  logic [7:0]             job_id_q;
  logic [15:0]            threshold_q;
  logic [31:0]            min_peak_q;
  logic [31:0]            period_q;
  logic [SITES-1:0][31:0] stamp_low;
  logic [SITES-1:0]       late_q;
  logic [SITES-1:0]       missing_q;
  logic                   aborted_q;
  logic [SITES-1:0][4:0]  shift_q;
  logic [GAIN_TAPS-1:1][31:0] gain_store;

  always_ff @(posedge engine_clock) begin
    if (start) begin
      job_id_q <= job_id;
      threshold_q <= threshold;
      min_peak_q <= min_peak;
      period_q <= period;
      late_q <= late;
      missing_q <= missing;
      aborted_q <= aborted;
      shift_q <= shift;
      for (int i = 0; i < SITES; i++) begin
        stamp_low[i] <= stamp[i][31:0];
      end
      gain_store <= gains[GAIN_TAPS-1:1];
    end
  end

  logic [4:0] site_shift;

  assign site_shift = shift_q[site];

  // bin requests
  logic       stream_active;
  logic [7:0] stream_address;
  logic [7:0] stream_last;
  logic       bin_stream;
  logic [6:1] stream_valid;
  logic       stream_idle;
  logic       stream_begin;
  logic [7:0] stream_first;
  logic [7:0] stream_end;

  always_ff @(posedge engine_clock) begin
    if (reset) begin
      stream_active <= 1'b0;
    end else if (stream_begin) begin
      stream_active <= 1'b1;
    end else if (stream_address == stream_last) begin
      stream_active <= 1'b0;
    end
  end

  always_ff @(posedge engine_clock) begin
    if (stream_begin) begin
      stream_address <= stream_first;
      stream_last <= stream_end;
    end else if (stream_active) begin
      stream_address <= stream_address + 8'd1;
    end
  end

  always_ff @(posedge engine_clock) begin
    if (reset) begin
      bin_stream <= 1'b0;
      stream_valid <= '0;
    end else begin
      bin_stream <= stream_active;
      stream_valid <= {stream_valid[5:1], bin_stream};
    end
  end

  assign stream_idle = ~stream_active & ~bin_stream & ~|stream_valid;

  // magnitude pipeline
  logic signed [31:0] scaled_i_full;
  logic signed [31:0] scaled_q_full;
  logic signed [17:0] scaled_i;
  logic signed [17:0] scaled_q;
  logic [16:0]        square_high_i;
  logic [16:0]        square_high_q;
  logic signed [17:0] square_middle_i;
  logic signed [17:0] square_middle_q;
  logic [17:0]        square_low_i;
  logic [17:0]        square_low_q;
  logic [34:0]        square_i;
  logic [34:0]        square_q;
  logic [35:0]        magnitude;
  logic               magnitude_valid;

  assign scaled_i_full = $signed(bin_read_data[63:32]) >>> site_shift;
  assign scaled_q_full = $signed(bin_read_data[31:0]) >>> site_shift;

  function automatic logic signed [17:0] saturate18(input logic signed [31:0] value);
    if (value > 32'sd131071) begin
      return 18'sd131071;
    end else if (value < -32'sd131072) begin
      return -18'sd131072;
    end else begin
      return value[17:0];
    end
  endfunction

  // square of {high, low}: high^2 << 18 + high*low << 10 + low^2
  function automatic logic [16:0] square_high(input logic signed [8:0] high);
    return 17'(high) * 17'(high);
  endfunction

  function automatic logic signed [17:0] square_middle(input logic signed [8:0] high, input logic [8:0] low);
    return 18'(high) * 18'({1'b0, low});
  endfunction

  function automatic logic [17:0] square_low(input logic [8:0] low);
    return 18'(low) * 18'(low);
  endfunction

  function automatic logic [34:0] square_sum(input logic [16:0] high, input logic signed [17:0] middle,
                                             input logic [17:0] low);
    return {high, 18'b0} + 35'(signed'({middle, 10'b0})) + 35'(low);
  endfunction

  always_ff @(posedge engine_clock) begin
    scaled_i <= saturate18(scaled_i_full);
    scaled_q <= saturate18(scaled_q_full);
    square_high_i <= square_high(scaled_i[17:9]);
    square_high_q <= square_high(scaled_q[17:9]);
    square_middle_i <= square_middle(scaled_i[17:9], scaled_i[8:0]);
    square_middle_q <= square_middle(scaled_q[17:9], scaled_q[8:0]);
    square_low_i <= square_low(scaled_i[8:0]);
    square_low_q <= square_low(scaled_q[8:0]);
    square_i <= square_sum(square_high_i, square_middle_i, square_low_i);
    square_q <= square_sum(square_high_q, square_middle_q, square_low_q);
    magnitude <= {1'b0, square_i} + {1'b0, square_q};
  end

  assign magnitude_valid = stream_valid[6];

  // pass results
  logic [7:0]  result_address;
  logic [35:0] previous_magnitude;
  logic [35:0] peak_magnitude;
  logic [7:0]  peak_address;
  logic [51:0] threshold_full;
  logic        reaches;
  logic [7:0]  window_low;
  logic [7:0]  window_high;
  logic        candidate;
  logic        found;
  logic [7:0]  crossing;
  logic [35:0] below_magnitude;
  logic [35:0] crossing_magnitude;

  // m * 65536 >= TF, without the low half of TF in the compare
  assign reaches = (magnitude > threshold_full[51:16])
                 | ((magnitude == threshold_full[51:16]) & (threshold_full[15:0] == '0));

  always_ff @(posedge engine_clock) begin
    if (stream_begin) begin
      result_address <= stream_first;
    end else if (magnitude_valid) begin
      result_address <= result_address + 8'd1;
    end
  end

  always_ff @(posedge engine_clock) begin
    if (magnitude_valid) begin
      previous_magnitude <= magnitude;
    end
  end

  // peak pass
  always_ff @(posedge engine_clock) begin
    if (state == STATE_SITE) begin
      peak_magnitude <= '0;
      peak_address <= '0;
    end else if ((state == STATE_PEAK) & magnitude_valid & (magnitude > peak_magnitude)) begin
      peak_magnitude <= magnitude;
      peak_address <= result_address;
    end
  end

  // edge and early passes
  logic edge_select;
  logic early_select;

  assign edge_select = (state == STATE_EDGE) & magnitude_valid & (result_address >= window_low) & reaches & ~candidate;
  assign early_select = (state == STATE_EARLY) & magnitude_valid & reaches & ~found;

  always_ff @(posedge engine_clock) begin
    if (state == STATE_THRESHOLD) begin
      candidate <= 1'b0;
    end else if ((state == STATE_EDGE) & magnitude_valid & (result_address >= window_low)) begin
      candidate <= reaches;
    end
  end

  always_ff @(posedge engine_clock) begin
    if (state == STATE_CANCEL) begin
      found <= 1'b0;
    end else if (early_select) begin
      found <= 1'b1;
    end
  end

  always_ff @(posedge engine_clock) begin
    if (edge_select | early_select) begin
      crossing <= result_address;
      below_magnitude <= previous_magnitude;
      crossing_magnitude <= magnitude;
    end
  end

  // shared multiplier
  logic signed [32:0] multiplier_a;
  logic signed [16:0] multiplier_b;
  logic signed [32:0] operand_a;
  logic signed [16:0] operand_b;
  operation_t         operation;
  operation_t         operation_0;
  operation_t         operation_1;
  operation_t         operation_2;
  logic signed [41:0] partial_low;
  logic signed [40:0] partial_high;
  logic signed [49:0] product;

  always_ff @(posedge engine_clock) begin
    multiplier_a <= operand_a;
    multiplier_b <= operand_b;
    partial_low <= multiplier_a * $signed({1'b0, multiplier_b[8:0]});
    partial_high <= multiplier_a * $signed(multiplier_b[16:9]);
    product <= 50'(partial_low) + (50'(partial_high) <<< 9);
  end

  always_ff @(posedge engine_clock) begin
    if (reset) begin
      operation_0 <= OP_NONE;
      operation_1 <= OP_NONE;
      operation_2 <= OP_NONE;
    end else begin
      operation_0 <= operation;
      operation_1 <= operation_0;
      operation_2 <= operation_1;
    end
  end

  // accumulator
  logic signed [51:0] accumulator;
  logic signed [51:0] product_wide;
  logic signed [51:0] accumulated;
  logic signed [33:0] peak_product_i;
  logic signed [33:0] peak_product_q;

  assign product_wide = 52'(product);
  assign accumulated = (operation_2 == OP_PEAK_I) ? accumulator - product_wide : accumulator + product_wide;

  always_ff @(posedge engine_clock) begin
    case (operation_2)
      OP_LOAD: accumulator <= product_wide;
      OP_LOAD_HIGH: accumulator <= {product_wide[19:0], 32'b0};
      OP_PEAK_I: peak_product_i <= accumulated[47:14];
      OP_PEAK_Q: peak_product_q <= accumulated[47:14];
      OP_THRESHOLD: threshold_full <= accumulated;
      default: ;
    endcase
  end

  // threshold, weak test and windows
  logic [35:0] weak_limit;
  logic        weak_limit_over;
  logic        weak_limit_valid;
  logic [47:0] weak_limit_full;
  logic [SITES-1:0] site_weak;
  logic [SITES-1:0] site_edge;
  logic [SITES-1:0][13:0] arrival;

  // m 4^s < min_peak 65536 is m <= (min_peak 65536 - 1) >> 2s, found here while the peak pass runs
  assign weak_limit_full = {min_peak_q - 32'd1, 16'hFFFF} >> {site_shift, 1'b0};

  always_ff @(posedge engine_clock) begin
    weak_limit <= weak_limit_full[35:0];
    weak_limit_over <= |weak_limit_full[47:36];
    weak_limit_valid <= min_peak_q != '0;
  end

  always_ff @(posedge engine_clock) begin
    if ((state == STATE_THRESHOLD) & (step == 5'd0)) begin
      window_low <= (peak_address >= 8'd16) ? peak_address - 8'd16 : 8'd0;
      window_high <= (peak_address <= 8'd127) ? peak_address + 8'd16 : 8'd143;
    end
  end

  // cancellation slots
  // A bin takes a slot of four cycles. Its products are issued in the slot before, it is read in
  // phase 1 and written in phase 0 of the next slot, so the read-to-write loop holds one subtraction.
  logic [1:0]        phase;
  logic [7:0]        product_address;
  logic [7:0]        read_address;
  logic              slot_products;
  logic              slot_read;
  logic [4:0]        gain_index;
  logic              gain_negative;
  logic signed [15:0] gain_i;
  logic signed [16:0] gain_q;
  logic [31:0]       gain_entry;
  logic [63:0]       peak_bin;
  logic              cancel_read;
  logic              cancel_write;
  logic              slot_end;
  logic              cancel_end;
  logic              gain_advance;

  assign slot_end = (state == STATE_CANCEL) & (phase == 2'd3);
  assign cancel_end = slot_end & slot_read & (read_address == window_high);
  assign cancel_read = (state == STATE_CANCEL) & (phase == 2'd0) & slot_read;
  assign cancel_write = slot_end & slot_read;
  assign gain_advance = slot_end & (product_address != window_high);

  // g(0) is (16384, 0) for every replica, so it is not stored
  always_comb begin
    gain_entry = GAIN_ZERO;
    for (int d = 1; d < GAIN_TAPS; d++) begin
      if (gain_index == 5'(d)) begin
        gain_entry = gain_store[d];
      end
    end
  end

  always_ff @(posedge engine_clock) begin
    if ((state == STATE_EDGE) & stream_valid[2]) begin
      peak_bin <= bin_read_data;
    end
  end

  always_ff @(posedge engine_clock) begin
    if ((state == STATE_EDGE) & stream_idle) begin
      phase <= 2'd3;
      product_address <= window_low - 8'd1;
      slot_products <= 1'b0;
      slot_read <= 1'b0;
      gain_index <= (peak_address >= 8'd16) ? 5'd16 : peak_address[4:0];
      gain_negative <= peak_address != 8'd0;
    end else if (state == STATE_CANCEL) begin
      phase <= phase + 2'd1;
      if (slot_end) begin
        read_address <= product_address;
        product_address <= product_address + 8'd1;
        slot_read <= slot_products;
        slot_products <= product_address != window_high;
      end
      if (gain_advance) begin
        gain_i <= gain_entry[31:16];
        gain_q <= gain_negative ? -17'(signed'(gain_entry[15:0])) : 17'(signed'(gain_entry[15:0]));
        if (gain_negative) begin
          gain_index <= gain_index - 5'd1;
          gain_negative <= gain_index != 5'd1;
        end else begin
          gain_index <= gain_index + 5'd1;
        end
      end
    end
  end

  // C(L) - P, each half clamped to 32 bits
  function automatic logic [31:0] cancel(input logic [31:0] value, input logic signed [33:0] peak);
    logic signed [34:0] difference;
    difference = 35'(signed'(value)) - 35'(peak);
    if (difference > 35'sh0_7FFF_FFFF) begin
      return 32'h7FFF_FFFF;
    end else if (difference < -35'sh0_8000_0000) begin
      return 32'h8000_0000;
    end else begin
      return difference[31:0];
    end
  endfunction

  // bin port
  always_ff @(posedge engine_clock) begin
    if (reset) begin
      bin_enable <= 1'b0;
    end else begin
      bin_enable <= stream_active | cancel_read | cancel_write;
    end
  end

  always_ff @(posedge engine_clock) begin
    bin_write <= cancel_write;
    bin_address <= stream_active ? stream_address : read_address;
    if (cancel_write) begin
      bin_write_data <= {cancel(bin_read_data[63:32], peak_product_i), cancel(bin_read_data[31:0], peak_product_q)};
    end
  end

  assign bin_site = site;

  // interpolation
  logic [51:0] remainder;
  logic [35:0] divisor;
  logic [5:0]  quotient;
  logic        interpolate;
  logic [52:0] numerator;
  logic [52:0] remainder_double;
  logic [53:0] remainder_less;

  assign numerator = {1'b0, threshold_full} - {1'b0, below_magnitude, 16'b0};
  assign remainder_double = {remainder, 1'b0};
  assign remainder_less = {1'b0, remainder_double} - {2'b0, divisor, 16'b0};

  always_ff @(posedge engine_clock) begin
    if (state == STATE_DIVIDE) begin
      if (step == 5'd0) begin
        remainder <= numerator[51:0];
        divisor <= crossing_magnitude - below_magnitude;
        interpolate <= ~numerator[52] & (numerator != '0) & (crossing_magnitude > below_magnitude);
      end else begin
        remainder <= remainder_less[53] ? remainder_double[51:0] : remainder_less[51:0];
        quotient <= {quotient[4:0], ~remainder_less[53]};
      end
    end
  end

  // pair differences
  logic [2:0]         pair;
  logic [1:0]         pair_first;
  logic [1:0]         pair_second;
  logic signed [14:0] pair_arrival;
  logic [31:0]        pair_stamp;
  logic               pair_valid;
  logic [SITES-1:0]   flagged;
  logic [5:0]         pairs_valid;
  logic [5:0][31:0]   difference;
  logic [31:0]        pair_result;

  assign pair = step[4:2];
  assign flagged = late_q | missing_q | site_weak | site_edge;

  always_comb begin
    case (pair)
      3'd0: {pair_first, pair_second} = {2'd0, 2'd1};
      3'd1: {pair_first, pair_second} = {2'd0, 2'd2};
      3'd2: {pair_first, pair_second} = {2'd0, 2'd3};
      3'd3: {pair_first, pair_second} = {2'd1, 2'd2};
      3'd4: {pair_first, pair_second} = {2'd1, 2'd3};
      default: {pair_first, pair_second} = {2'd2, 2'd3};
    endcase
  end

  for (genvar p = 0; p < 6; p++) begin : g_pair_valid
    localparam int FIRST = (p < 3) ? 0 : (p < 5) ? 1 : 2;
    localparam int SECOND = (p < 3) ? p + 1 : (p < 5) ? p - 1 : 3;
    assign pairs_valid[p] = ~flagged[FIRST] & ~flagged[SECOND];
  end

  always_ff @(posedge engine_clock) begin
    if ((state == STATE_PAIRS) & (step[1:0] == 2'd0)) begin
      pair_arrival <= $signed({1'b0, arrival[pair_first]}) - $signed({1'b0, arrival[pair_second]});
      pair_stamp <= stamp_low[pair_first] - stamp_low[pair_second];
      pair_valid <= ~flagged[pair_first] & ~flagged[pair_second];
    end
  end

  // ((a(i) - a(j)) Ts + 2^21) >>> 22 is the high part of the product plus its bit 21
  assign pair_result = pair_stamp + 32'(signed'(product[49:22])) + {31'b0, product[21]};

  always_ff @(posedge engine_clock) begin
    if (operation_2 == OP_PAIR) begin
      difference[5] <= pair_valid ? pair_result : '0;
      for (int p = 0; p < 5; p++) begin
        difference[p] <= difference[p + 1];
      end
    end
  end

  // multiplier operands
  always_comb begin
    operation = OP_NONE;
    operand_a = 33'(signed'(peak_bin[63:32]));
    operand_b = 17'(gain_i);
    case (state)
      STATE_THRESHOLD: begin
        operand_b = {1'b0, threshold_q};
        if (step == 5'd0) begin
          operand_a = {29'b0, peak_magnitude[35:32]};
          operation = OP_LOAD_HIGH;
        end else begin
          operand_a = {1'b0, peak_magnitude[31:0]};
          operation = OP_THRESHOLD;
        end
      end
      STATE_CANCEL: begin
        if (phase == 2'd1 | phase == 2'd2) begin
          operand_a = 33'(signed'(peak_bin[31:0]));
        end
        if (phase[0]) begin
          operand_b = gain_q;
        end
        if (slot_products) begin
          case (phase)
            2'd0: operation = OP_LOAD;
            2'd1: operation = OP_PEAK_I;
            2'd2: operation = OP_LOAD;
            default: operation = OP_PEAK_Q;
          endcase
        end
      end
      STATE_PAIRS: begin
        operand_a = {1'b0, period_q};
        operand_b = 17'(pair_arrival);
        if (step[1:0] == 2'd1) begin
          operation = OP_PAIR;
        end
      end
      default: ;
    endcase
  end

  // sequencer
  logic site_last;

  assign site_last = site == 2'd3;
  assign stream_begin = ((state == STATE_SITE) & ~missing_q[site])
                      | ((state == STATE_THRESHOLD) & (step == 5'd1))
                      | (cancel_end & (crossing != 8'd0));

  always_comb begin
    stream_first = 8'd0;
    stream_end = 8'd143;
    if (state == STATE_THRESHOLD) begin
      stream_first = (peak_address >= 8'd17) ? peak_address - 8'd17 : 8'd0;
      stream_end = peak_address;
    end else if (state == STATE_CANCEL) begin
      stream_end = crossing - 8'd1;
    end
  end

  always_ff @(posedge engine_clock) begin
    if (reset) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_SITE;
          end
        end
        STATE_SITE: begin
          if (~missing_q[site]) begin
            state <= STATE_PEAK;
          end else if (site_last) begin
            state <= STATE_PAIRS;
          end
        end
        STATE_PEAK: begin
          if (stream_idle) begin
            state <= STATE_THRESHOLD;
          end
        end
        STATE_THRESHOLD: begin
          if (step == 5'd1) begin
            state <= STATE_EDGE;
          end
        end
        STATE_EDGE: begin
          if (stream_idle) begin
            state <= STATE_CANCEL;
          end
        end
        STATE_CANCEL: begin
          if (cancel_end) begin
            state <= (crossing == 8'd0) ? STATE_DIVIDE : STATE_EARLY;
          end
        end
        STATE_EARLY: begin
          if (stream_idle) begin
            state <= STATE_DIVIDE;
          end
        end
        STATE_DIVIDE: begin
          if (step == 5'd7) begin
            state <= site_last ? STATE_PAIRS : STATE_SITE;
          end
        end
        STATE_PAIRS: begin
          if (step == 5'd24) begin
            state <= STATE_REPORT;
          end
        end
        default: begin
          if (report_ready) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge engine_clock) begin
    if (start) begin
      site <= 2'd0;
    end else if (((state == STATE_SITE) & missing_q[site]) | ((state == STATE_DIVIDE) & (step == 5'd7))) begin
      site <= site + 2'd1;
    end
  end

  logic step_clear;

  assign step_clear = ~((state == STATE_THRESHOLD) | (state == STATE_DIVIDE) | (state == STATE_PAIRS))
                    | ((state == STATE_THRESHOLD) & (step == 5'd1))
                    | ((state == STATE_DIVIDE) & (step == 5'd7));

  always_ff @(posedge engine_clock) begin
    if (step_clear) begin
      step <= 5'd0;
    end else begin
      step <= step + 5'd1;
    end
  end

  // site results
  always_ff @(posedge engine_clock) begin
    if (start) begin
      site_weak <= '0;
      site_edge <= '0;
      arrival <= '0;
    end else begin
      if ((state == STATE_THRESHOLD) & (step == 5'd0)) begin
        site_weak[site] <= (peak_magnitude == '0) | (weak_limit_valid & (weak_limit_over | (peak_magnitude <= weak_limit)));
      end
      if ((state == STATE_DIVIDE) & (step == 5'd7)) begin
        site_edge[site] <= crossing == 8'd0;
        arrival[site] <= (crossing == 8'd0) ? 14'd0 : {crossing[7:0] - 8'd1, interpolate ? quotient : 6'd0};
      end
    end
  end

  // report
  assign idle = state == STATE_IDLE;
  assign report_valid = state == STATE_REPORT;
  assign done = report_valid & report_ready;

  always_comb begin
    report_words = '0;
    report_words[7:0] = job_id_q;
    report_words[8] = aborted_q;
    for (int i = 0; i < SITES; i++) begin
      report_words[16 + 4 * i] = late_q[i];
      report_words[17 + 4 * i] = missing_q[i];
      report_words[18 + 4 * i] = site_weak[i];
      report_words[19 + 4 * i] = site_edge[i];
      report_words[64 + 16 * i +: 14] = arrival[i];
    end
    report_words[37:32] = pairs_valid;
    for (int p = 0; p < 6; p++) begin
      report_words[128 + 32 * p +: 32] = difference[p];
    end
  end

endmodule
