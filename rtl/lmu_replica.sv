module lmu_replica
  import lmu_pkg::*;
(
  input  logic                  clock,
  input  logic                  reset,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic                  build_start,
  input  logic                  build_slot,
  input  logic [BURST_BITS-1:0] build_burst,
  output logic                  build_done,
  output gains_t [SLOTS-1:0]    slot_gains,
  input  logic                  read,
  input  logic                  read_slot,
  input  logic [7:0]            read_word,
  output logic [31:0]           read_data
);

  localparam int LAST_LAG = GAIN_TAPS - 1;
  localparam int RINGS = 4;
  localparam int RING_LENGTH = LAST_LAG / RINGS;
  localparam int QUOTIENT_BITS = 15;
  localparam int DIVISIONS = 2 * LAST_LAG;
  localparam int WRITE_BACK = QUOTIENT_BITS + 1;

  // pulse phase T(j, delta) in steps of 2 pi / 1024, rows j = 0 to 3, columns delta = +1, 0, -1
  localparam int PULSE [4][3] = '{
    '{226,  62,  1},
    '{244, 104,  4},
    '{252, 152, 12},
    '{255, 194, 30}
  };

  // round(7 cos(2 pi k / 64)) and round(7 sin(2 pi k / 64)), eight values of k a row
  localparam int COSINE [64] = '{
     7,  7,  7,  7,  6,  6,  6,  5,
     5,  4,  4,  3,  3,  2,  1,  1,
     0, -1, -1, -2, -3, -3, -4, -4,
    -5, -5, -6, -6, -6, -7, -7, -7,
    -7, -7, -7, -7, -6, -6, -6, -5,
    -5, -4, -4, -3, -3, -2, -1, -1,
     0,  1,  1,  2,  3,  3,  4,  4,
     5,  5,  6,  6,  6,  7,  7,  7
  };

  localparam int SINE [64] = '{
     0,  1,  1,  2,  3,  3,  4,  4,
     5,  5,  6,  6,  6,  7,  7,  7,
     7,  7,  7,  7,  6,  6,  6,  5,
     5,  4,  4,  3,  3,  2,  1,  1,
     0, -1, -1, -2, -3, -3, -4, -4,
    -5, -5, -6, -6, -6, -7, -7, -7,
    -7, -7, -7, -7, -6, -6, -6, -5,
    -5, -4, -4, -3, -3, -2, -1, -1
  };

  typedef enum logic [1:0] {
    IDLE,
    GENERATE,
    FLUSH,
    DIVIDE
  } state_t;

  function automatic logic [9:0] pulse_term(input logic flip, input int value);
    return flip ? 10'(-value) : 10'(value);
  endfunction

  // build request, outside the gated clock
  logic             busy;
  logic             finish;
  logic             slot;
  logic [SLOTS-1:0] built;

  always_ff @(posedge clock) begin
    if (reset) begin
      busy <= 1'b0;
      build_done <= 1'b0;
      built <= '0;
    end else begin
      build_done <= finish;
      if (build_start) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
      if (finish) begin
        built[slot] <= 1'b1;
      end
    end
  end

  // clock gates
  logic             build_enable;
  logic             build_clock;
  logic [SLOTS-1:0] gain_rotate;
  logic [SLOTS-1:0] gain_clock;

  assign build_enable = busy | reset;

  lmu_clock_gate u_build_gate (
    .clock      (clock),
    .enable     (build_enable),
    .test_enable(scan_en),
    .clock_out  (build_clock)
  );

  // sequence
  state_t      state;
  logic [1:0]  step;
  logic [9:0]  sample;
  logic [4:0]  division;
  logic [4:0]  division_step;
  logic        boundary;

  assign boundary = (state == GENERATE) && (step == 2'd3);

  always_ff @(posedge build_clock) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (busy) begin
            state <= GENERATE;
          end
        end
        GENERATE: begin
          if (boundary && sample == 10'(REPLICA_SAMPLES)) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          state <= DIVIDE;
        end
        DIVIDE: begin
          if (finish) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // local copy of the slot, which fans out to every ring head
  // build_slot is held from build_start to build_done
  always_ff @(posedge build_clock) begin
    if (state == IDLE) begin
      slot <= build_slot;
    end
  end

  assign finish = (state == DIVIDE) && (division_step == 5'(WRITE_BACK)) && (division == 5'(DIVISIONS - 1));

  always_ff @(posedge build_clock) begin
    if (state == IDLE) begin
      step <= '0;
      sample <= '0;
    end else begin
      step <= step + 2'd1;
      if (boundary) begin
        sample <= sample + 10'd1;
      end
    end
  end

  always_ff @(posedge build_clock) begin
    if (state != DIVIDE) begin
      division <= '0;
      division_step <= '0;
    end else if (division_step == 5'(WRITE_BACK)) begin
      division <= division + 5'd1;
      division_step <= '0;
    end else begin
      division_step <= division_step + 5'd1;
    end
  end

  // burst bits around the symbol being generated
  // sample counts the values taken into current, so it also indexes the next value to generate
  logic [1:0]   offset;
  logic [7:0]   symbol;
  logic [7:0]   fetch_index;
  logic [255:0] extended_burst;
  logic         fetched_bit;
  logic         last_bit;
  logic         flip_previous;
  logic         flip_current;
  logic         flip_next;
  logic [1:0]   turns;

  assign offset = sample[1:0];
  assign symbol = sample[9:2];
  assign fetch_index = symbol + 8'd2;

  // bits past the burst repeat its last bit, which makes a(k) = +1 there
  assign extended_burst = {{(256 - BURST_BITS){build_burst[BURST_BITS-1]}}, build_burst};

  always_ff @(posedge build_clock) begin
    fetched_bit <= extended_burst[fetch_index];
  end

  // flips are d(m - 1), d(m) and d(m + 1), and turns is the symbol sum S(m) mod 4
  always_ff @(posedge build_clock) begin
    if (state == IDLE) begin
      flip_previous <= 1'b0;
      flip_current <= ~build_burst[0];
      flip_next <= build_burst[1] ^ build_burst[0];
      last_bit <= build_burst[1];
      turns <= '0;
    end else if (boundary && offset == 2'd3) begin
      flip_previous <= flip_current;
      flip_current <= flip_next;
      flip_next <= fetched_bit ^ last_bit;
      last_bit <= fetched_bit;
      turns <= turns + {flip_previous, 1'b1};
    end
  end

  // phase
  logic [9:0] phase_sum;
  logic [5:0] phase;

  assign phase_sum = {turns, 8'd0} + pulse_term(flip_previous, PULSE[offset][0]) + pulse_term(flip_current, PULSE[offset][1]) + pulse_term(flip_next, PULSE[offset][2]);

  // round to the 64-entry table
  always_ff @(posedge build_clock) begin
    phase <= 6'((phase_sum + 10'd8) >> 4);
  end

  // samples
  logic [7:0]            current;
  logic signed [3:0]     current_i;
  logic signed [3:0]     current_q;
  logic [LAST_LAG:1][7:0] history;
  logic [6:0]            power;
  logic [14:0]           energy;

  assign current_i = current[7:4];
  assign current_q = current[3:0];

  // everything starts at zero, so samples before sample 0 read as zero
  always_ff @(posedge build_clock) begin
    if (state == IDLE) begin
      current <= '0;
      history <= '0;
    end else if (boundary) begin
      current <= {4'(COSINE[phase]), 4'(SINE[phase])};
      history <= {history[LAST_LAG-1:1], current};
    end
  end

  always_ff @(posedge build_clock) begin
    power <= 7'(current_i * current_i + current_q * current_q);
    if (state == IDLE) begin
      energy <= '0;
    end else if (boundary) begin
      energy <= energy + 15'(power);
    end
  end

  // replica words
  logic        word_write;
  logic [7:0]  word_address;
  logic [31:0] word;

  assign word_write = (state == GENERATE) && (step == '0) && (offset == '0) && (sample != '0);
  assign word_address = symbol - 8'd1;
  assign word = {current, history[1], history[2], history[3]};

  // products, one lag of each ring a cycle
  // The pair sums are left to the accumulation stage, because current fans out
  // to all sixteen multipliers.
  logic signed [6:0] product_ii [RINGS];
  logic signed [6:0] product_qq [RINGS];
  logic signed [6:0] product_qi [RINGS];
  logic signed [6:0] product_iq [RINGS];

  for (genvar u = 0; u < RINGS; u++) begin : g_product
    logic [4:0]        lag;
    logic [7:0]        older;
    logic signed [3:0] older_i;
    logic signed [3:0] older_q;

    assign lag = 5'(1 + RING_LENGTH * u) + 5'(step);
    assign older = history[lag];
    assign older_i = older[7:4];
    assign older_q = older[3:0];

    always_ff @(posedge build_clock) begin
      product_ii[u] <= current_i * older_i;
      product_qq[u] <= current_q * older_q;
      product_qi[u] <= current_q * older_i;
      product_iq[u] <= current_i * older_q;
    end
  end

  // accumulation and write-back control
  logic accumulate_next;
  logic write_back_next;
  logic accumulate_first;
  logic write_back;

  assign accumulate_next = (state == GENERATE) && (sample != '0);
  assign write_back_next = (state == DIVIDE) && (division_step == 5'(WRITE_BACK - 1));
  assign write_back = (state == DIVIDE) && (division_step == 5'(WRITE_BACK));

  // sample 0 has no older partner, so its pass only clears the rings
  always_ff @(posedge build_clock) begin
    if (reset) begin
      accumulate_first <= 1'b1;
      gain_rotate <= '0;
    end else begin
      accumulate_first <= (state == GENERATE) && (sample == 10'd1);
      for (int s = 0; s < SLOTS; s++) begin
        gain_rotate[s] <= (accumulate_next || write_back_next) && (slot == 1'(s));
      end
    end
  end

  // serial divider, non-restoring, one quotient bit a cycle
  logic signed [16:0]       remainder;
  logic signed [16:0]       partial;
  logic [QUOTIENT_BITS-1:0] quotient;
  logic                     negative;
  logic signed [15:0]       signed_quotient;
  logic signed [15:0]       dividend;
  logic [15:0]              magnitude;

  assign magnitude = dividend[15] ? -dividend : dividend;
  assign partial = remainder[16] ? remainder + 17'(energy) : remainder - 17'(energy);
  assign signed_quotient = negative ? -16'(quotient) : 16'(quotient);

  always_ff @(posedge build_clock) begin
    quotient <= {quotient[QUOTIENT_BITS-2:0], ~partial[16]};
    if (division_step == '0) begin
      negative <= dividend[15];
      remainder <= {1'b0, magnitude};
    end else begin
      remainder <= {partial[15:0], 1'b0};
    end
  end

  // gain rings
  // The gains of the slot being built double as its accumulators, to save 512 flops.
  // Lags 4u + 1 to 4u + 4 form ring u with its head at 4u + 1. For the divider the
  // rings chain into one loop of 32 values that passes through head_i[0].
  logic [31:0]        ring_tail [RINGS];
  logic signed [15:0] head_i [RINGS];
  logic signed [15:0] head_q [RINGS];

  assign dividend = head_i[0];

  for (genvar u = 0; u < RINGS; u++) begin : g_ring
    logic signed [15:0] sum_i;
    logic signed [15:0] sum_q;
    logic signed [15:0] chain_i;
    logic signed [15:0] chain_q;

    assign head_i[u] = slot_gains[slot][1 + RING_LENGTH * u][31:16];
    assign head_q[u] = slot_gains[slot][1 + RING_LENGTH * u][15:0];
    assign sum_i = head_i[u] + 16'(product_ii[u]) + 16'(product_qq[u]);
    assign sum_q = head_q[u] + 16'(product_qi[u]) - 16'(product_iq[u]);

    if (u < RINGS - 1) begin : g_link
      assign chain_i = head_i[u + 1];
      assign chain_q = head_q[u + 1];
    end else begin : g_close
      assign chain_i = head_q[0];
      assign chain_q = signed_quotient;
    end

    assign ring_tail[u] = write_back ? {chain_i, chain_q} : (accumulate_first ? '0 : {sum_i, sum_q});
  end

  // The rings also rotate while reset lasts, with accumulate_first set, which
  // clears every gain in four cycles without a reset on each bit.
  for (genvar s = 0; s < SLOTS; s++) begin : g_gains
    logic [LAST_LAG:1][31:0] gain;

    lmu_clock_gate u_gain_gate (
      .clock      (clock),
      .enable     (gain_rotate[s] | reset),
      .test_enable(scan_en),
      .clock_out  (gain_clock[s])
    );

    always_ff @(posedge gain_clock[s]) begin
      for (int d = 1; d <= LAST_LAG; d++) begin
        if (d % RING_LENGTH == 0) begin
          gain[d] <= ring_tail[d / RING_LENGTH - 1];
        end else begin
          gain[d] <= gain[d + 1];
        end
      end
    end

    assign slot_gains[s][0] = {built[s] ? 16'd16384 : 16'd0, 16'd0};
    assign slot_gains[s][LAST_LAG:1] = gain;
  end

  // replica banks
  logic [31:0] bank_data [SLOTS];
  logic        read_bank;

  for (genvar s = 0; s < SLOTS; s++) begin : g_bank
    logic       bank_write;
    logic       bank_enable;
    logic [7:0] bank_address;

    assign bank_write = word_write && (slot == 1'(s));
    assign bank_enable = bank_write || (read && read_slot == 1'(s));
    assign bank_address = bank_write ? word_address : read_word;

    lmu_sram_256x32 u_sram (
      .clock     (clock),
      .test_mode (test_mode),
      .enable    (bank_enable),
      .write     (bank_write),
      .address   (bank_address),
      .write_data(word),
      .read_data (bank_data[s])
    );
  end

  always_ff @(posedge clock) begin
    read_bank <= read_slot;
    read_data <= bank_data[read_bank];
  end

  // the bank being built is never read
  no_read_while_built: assert property (@(posedge clock) disable iff (reset) !(busy && read && read_slot == build_slot));

endmodule
