`timescale 1ns/1ps

module replica_tb;

  import lmu_pkg::*;

  localparam real PERIOD = 0.6666;
  localparam int BUILDS = 40;
  localparam int LONGEST_GAP = 40;
  localparam int LONGEST_BUILD = 4000;
  localparam int RINGS = 4;
  localparam int RING_LENGTH = (GAIN_TAPS - 1) / RINGS;
  localparam int SHOWN = 8;

  logic                  clock = 0;
  logic                  reset = 1;
  logic                  build_start = 0;
  logic                  build_slot = 0;
  logic [BURST_BITS-1:0] build_burst = '0;
  logic                  read = 0;
  logic                  read_slot = 0;
  logic [7:0]            read_word = '0;
  logic                  build_done;
  gains_t [SLOTS-1:0]    slot_gains;
  logic [31:0]           read_data;
  logic                  reference_build_done;
  gains_t [SLOTS-1:0]    reference_slot_gains;
  logic [31:0]           reference_read_data;

  lmu_replica dut (
    .clock      (clock),
    .reset      (reset),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .build_start(build_start),
    .build_slot (build_slot),
    .build_burst(build_burst),
    .build_done (build_done),
    .slot_gains (slot_gains),
    .read       (read),
    .read_slot  (read_slot),
    .read_word  (read_word),
    .read_data  (read_data)
  );

  // release 1.0's unit, renamed
  lmu_replica_reference reference (
    .clock      (clock),
    .reset      (reset),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .build_start(build_start),
    .build_slot (build_slot),
    .build_burst(build_burst),
    .build_done (reference_build_done),
    .slot_gains (reference_slot_gains),
    .read       (read),
    .read_slot  (read_slot),
    .read_word  (read_word),
    .read_data  (reference_read_data)
  );

  always #(PERIOD / 2) clock = ~clock;

  logic        checking = 0;
  logic        building = 0;
  longint      cycle = 0;
  int          port_errors = 0;
  int          older_errors = 0;
  int          builds_done = 0;
  int          back_to_back = 0;
  int          slot_builds [SLOTS] = '{default: 0};
  int          known_reads = 0;
  int          known_builds = 0;
  logic [1:0]  read_pending = '0;

  function automatic void mismatch(string text);
    if (port_errors + older_errors < SHOWN)
      $display("error: cycle %0d: %s", cycle, text);
  endfunction

  // ports, every cycle
  // The retimed rings keep release 1.0's latency at every output and both banks hold their output while idle,
  // so the two units must agree in every cycle, not only where an output is defined valid.
  always @(negedge clock) begin
    if (checking) begin
      cycle++;
      if (build_done !== reference_build_done) begin
        mismatch($sformatf("build_done is %b, reference %b", build_done, reference_build_done));
        port_errors++;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int lag = 0; lag < GAIN_TAPS; lag++) begin
          if (slot_gains[slot][lag] !== reference_slot_gains[slot][lag]) begin
            mismatch($sformatf("slot %0d gain %0d is %h, reference %h", slot, lag, slot_gains[slot][lag],
                               reference_slot_gains[slot][lag]));
            port_errors++;
          end
        end
      end
      if (read_data !== reference_read_data) begin
        mismatch($sformatf("read_data is %h, reference %h", read_data, reference_read_data));
        port_errors++;
      end
      if (read_pending[1] && !$isunknown(read_data))
        known_reads++;
    end
  end

  always @(posedge clock) begin
    read_pending <= {read_pending[0], read};
  end

  // older operand of each ring against the history it stands for
  for (genvar u = 0; u < RINGS; u++) begin : g_older
    logic [7:0] expected;

    assign expected = dut.history[1 + RING_LENGTH * u + dut.step];

    always @(negedge clock) begin
      if (checking && dut.g_product[u].older !== expected) begin
        mismatch($sformatf("ring %0d older is %h, history[%0d] is %h in %s", u, dut.g_product[u].older,
                           1 + RING_LENGTH * u + dut.step, expected, dut.state.name()));
        older_errors++;
      end
    end
  end

  // stimulus
  function automatic logic [BURST_BITS-1:0] random_burst();
    case ($urandom_range(0, 7))
      0:       return '0;
      1:       return '1;
      default: return BURST_BITS'({$urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
    endcase
  endfunction

  // reads never touch the bank being built
  task automatic drive_read();
    read = $urandom_range(0, 2) == 0;
    read_slot = building ? ~build_slot : 1'($urandom());
    read_word = 8'($urandom_range(0, REPLICA_WORDS - 1));
  endtask

  initial begin
    int gap;
    int length;

    repeat (8) @(negedge clock);
    reset = 0;
    checking = 1;

    for (int count = 0; count < BUILDS; count++) begin
      // gap 0 starts in the cycle after build_done, gap 1 is the job control's spacing
      case ($urandom_range(0, 3))
        0:       gap = 0;
        1:       gap = 1;
        default: gap = $urandom_range(2, LONGEST_GAP);
      endcase
      if (count > 0 && gap == 0)
        back_to_back++;
      repeat (gap) begin
        @(negedge clock);
        build_slot = 1'($urandom());
        build_burst = random_burst();
        drive_read();
      end

      @(negedge clock);
      building = 1;
      build_start = 1;
      build_slot = 1'($urandom());
      build_burst = random_burst();
      slot_builds[build_slot]++;
      drive_read();

      // build_slot and build_burst hold up to and including the build_done cycle
      length = 0;
      do begin
        @(negedge clock);
        build_start = 0;
        drive_read();
        length++;
      end while (!build_done && length < LONGEST_BUILD);
      building = 0;
      if (!build_done) begin
        mismatch("no build_done");
        port_errors++;
        break;
      end
      builds_done++;
      if (!$isunknown(slot_gains[build_slot]))
        known_builds++;
    end

    // read back both banks after the last build
    repeat (200) begin
      @(negedge clock);
      drive_read();
    end
    @(negedge clock);

    $display("%0d builds (%0d and %0d of slots 0 and 1, %0d back to back, %0d with known gains), %0d cycles, %0d known reads",
             builds_done, slot_builds[0], slot_builds[1], back_to_back, known_builds, cycle, known_reads);
    $display("%0d port mismatches, %0d older operand mismatches", port_errors, older_errors);
    if (port_errors != 0 || older_errors != 0 || builds_done != BUILDS || known_builds != BUILDS ||
        back_to_back == 0 ||
        slot_builds[0] < 2 || slot_builds[1] < 2 || known_reads == 0) begin
      $display("REPLICA FAIL");
      $fatal(1, "replica test failed");
    end
    $display("REPLICA PASS");
    $finish;
  end

endmodule
