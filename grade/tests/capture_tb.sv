`timescale 1ns/1ps

module capture_tb;

  import lmu_pkg::*;

  localparam real PERIOD = 0.6666;
  localparam int CYCLES = 200000;

  logic                              clock = 0;
  logic                              reset = 1;
  logic [63:0]                       count = 0;
  logic [63:0]                       west_count;
  logic                              load_event = 0;
  logic [SLOTS-1:0][63:0]            slot_start = '0;
  logic [SLOTS-1:0][63:0]            slot_deadline = '0;
  logic [SLOTS-1:0][31:0]            slot_period = '0;
  logic [SLOTS-1:0]                  capture_end;
  logic [SLOTS-1:0]                  capture_aborted;
  logic [SLOTS-1:0][SITES-1:0][63:0] site_stamp;
  logic [SLOTS-1:0][SITES-1:0]       site_late;
  logic [SLOTS-1:0][SITES-1:0]       site_missing;
  logic [31:0]                       read_data;

  lmu_capture dut (
    .clock          (clock),
    .reset          (reset),
    .test_mode      (1'b0),
    .west_data      (32'd0),
    .west_site      (2'd0),
    .west_chan      (7'd0),
    .west_valid     (1'b0),
    .west_count     (west_count),
    .count          (count),
    .load_event     (load_event),
    .capture_begin  ('0),
    .slot_channel   ('0),
    .slot_start     (slot_start),
    .slot_deadline  (slot_deadline),
    .slot_period    (slot_period),
    .capture_end    (capture_end),
    .capture_aborted(capture_aborted),
    .site_stamp     (site_stamp),
    .site_late      (site_late),
    .site_missing   (site_missing),
    .read           (1'b0),
    .read_slot      (1'b0),
    .read_site      (2'd0),
    .read_index     (10'd0),
    .read_data      (read_data)
  );

  always #(PERIOD / 2) clock = ~clock;

  // west_count is count one cycle late, as at the pass-through
  logic [SLOTS-1:0][63:0] sampled_start;
  logic [SLOTS-1:0][63:0] sampled_deadline;
  logic [SLOTS-1:0][31:0] sampled_period;

  always_ff @(posedge clock) begin
    west_count       <= count;
    sampled_start    <= slot_start;
    sampled_deadline <= slot_deadline;
    sampled_period   <= slot_period;
  end

  // reference on the plain 64-bit values
  logic [SLOTS-1:0] model_after_start;
  logic [SLOTS-1:0] model_after_deadline;
  logic [SLOTS-1:0] model_late_now;
  logic             checking = 0;
  int               checks = 0;
  int               high_checks = 0;
  int               errors = 0;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      model_after_start[slot]    = west_count >= sampled_start[slot];
      model_after_deadline[slot] = west_count >= sampled_deadline[slot];
      model_late_now[slot]       = west_count - sampled_start[slot] > 64'(sampled_period[slot][31:16]);
    end
  end

  always @(negedge clock) begin
    if (checking) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        checks++;
        if (sampled_start[slot][63:32] != 32'd0)
          high_checks++;
        if ({dut.after_start[slot], dut.after_deadline[slot], dut.late_now[slot]} !==
            {model_after_start[slot], model_after_deadline[slot], model_late_now[slot]}) begin
          if (errors < 10)
            $display("error: slot %0d, west_count %h, start %h, deadline %h, period %h: after_start, after_deadline, late_now are %b%b%b, expected %b%b%b",
                     slot, west_count, sampled_start[slot], sampled_deadline[slot], sampled_period[slot],
                     dut.after_start[slot], dut.after_deadline[slot], dut.late_now[slot],
                     model_after_start[slot], model_after_deadline[slot], model_late_now[slot]);
          errors++;
        end
      end
    end
  end

  // stimulus biased to 16-bit piece boundaries
  function automatic logic [15:0] edge_piece();
    case ($urandom_range(0, 6))
      0:       return 16'h0000;
      1:       return 16'hffff - 16'($urandom_range(0, 8));
      2:       return 16'h0001;
      3:       return 16'h8000;
      4:       return 16'h7fff;
      default: return 16'($urandom());
    endcase
  endfunction

  function automatic logic [15:0] near_piece(logic [15:0] piece);
    case ($urandom_range(0, 8))
      0, 1, 2: return piece;
      3:       return piece + 16'd1;
      4:       return piece - 16'd1;
      5:       return 16'hffff;
      6:       return 16'h0000;
      default: return 16'($urandom());
    endcase
  endfunction

  function automatic logic [63:0] near_value(logic [63:0] value);
    logic [63:0] result;
    for (int piece = 0; piece < 4; piece++)
      result[16 * piece +: 16] = near_piece(value[16 * piece +: 16]);
    return result;
  endfunction

  function automatic logic [63:0] small_offset();
    return 64'($urandom_range(0, 12)) - 64'd6;
  endfunction

  // A slot's values hold for a few cycles while the count steps, so the compares change
  // across piece carries. Late checks put start about one period back from the count.
  task automatic new_slot(int slot);
    case ($urandom_range(0, 3))
      0:       slot_period[slot][31:16] = 16'h0000;
      1:       slot_period[slot][31:16] = 16'hffff;
      2:       slot_period[slot][31:16] = 16'($urandom_range(1, 8));
      default: slot_period[slot][31:16] = 16'($urandom());
    endcase
    slot_period[slot][15:0] = 16'($urandom());

    case ($urandom_range(0, 7))
      0, 1:    slot_start[slot] = count - 64'(slot_period[slot][31:16]) + small_offset();
      2:       slot_start[slot] = count + small_offset();
      3:       slot_start[slot] = {$urandom(), $urandom()};
      default: slot_start[slot] = near_value(count);
    endcase

    case ($urandom_range(0, 3))
      0:       slot_deadline[slot] = count + small_offset();
      default: slot_deadline[slot] = near_value(count);
    endcase
  endtask

  initial begin
    int          hold [SLOTS] = '{default: 0};
    logic [63:0] load_value;

    repeat (4) @(negedge clock);
    reset = 0;
    repeat (2) @(negedge clock);
    checking = 1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);

      // a timebase load shows on count one cycle after load_event
      count = load_event ? load_value : count + 64'd1;
      load_event = $urandom_range(0, 15) == 0;
      if (load_event) begin
        for (int piece = 0; piece < 4; piece++)
          load_value[16 * piece +: 16] = edge_piece();
        if ($urandom_range(0, 3) == 0)
          load_value[63:32] = 32'd0;
      end

      for (int slot = 0; slot < SLOTS; slot++) begin
        if (hold[slot] == 0) begin
          new_slot(slot);
          hold[slot] = $urandom_range(1, 8);
        end
        hold[slot]--;
      end
    end
    @(negedge clock);

    $display("%0d checks, %0d with the start's upper 32 bits non-zero, %0d errors", checks, high_checks, errors);
    if (errors != 0 || checks < SLOTS * CYCLES || high_checks == 0) begin
      $display("CAPTURE FAIL");
      $fatal(1, "capture test failed");
    end
    $display("CAPTURE PASS");
    $finish;
  end

endmodule
