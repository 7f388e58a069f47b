`timescale 1ns/1ps

module capture_compare_tb;

  import lmu_pkg::*;

  localparam real PERIOD = 0.6666;
  localparam int SHOWN = 12;
  localparam int FULL_GROUP_END = REPLICA_SAMPLES - 2 + LANES;
  localparam int LAST_GROUP_END = REPLICA_SAMPLES - 2 + LAST_GROUP_LAGS;
  localparam int CHANNELS = 128;

  logic                              clock = 0;
  logic                              reset = 1;
  logic                              test_mode = 0;
  logic [31:0]                       west_data = '0;
  logic [1:0]                        west_site = '0;
  logic [6:0]                        west_chan = '0;
  logic                              west_valid = 0;
  logic [63:0]                       west_count = '0;
  logic [63:0]                       count = '0;
  logic                              load_event = 0;
  logic [SLOTS-1:0]                  capture_begin = '0;
  logic [SLOTS-1:0][6:0]             slot_channel = '0;
  logic [SLOTS-1:0][63:0]            slot_start = '0;
  logic [SLOTS-1:0][63:0]            slot_deadline = '0;
  logic [SLOTS-1:0][31:0]            slot_period = '0;
  logic                              read = 0;
  logic                              read_slot;
  logic [1:0]                        read_site;
  logic [9:0]                        read_index;

  logic [SLOTS-1:0]                  capture_end;
  logic [SLOTS-1:0]                  capture_aborted;
  logic [SLOTS-1:0][SITES-1:0][63:0] site_stamp;
  logic [SLOTS-1:0][SITES-1:0]       site_late;
  logic [SLOTS-1:0][SITES-1:0]       site_missing;
  logic [31:0]                       read_data;
  logic [SLOTS-1:0]                  reference_capture_end;
  logic [SLOTS-1:0]                  reference_capture_aborted;
  logic [SLOTS-1:0][SITES-1:0][63:0] reference_site_stamp;
  logic [SLOTS-1:0][SITES-1:0]       reference_site_late;
  logic [SLOTS-1:0][SITES-1:0]       reference_site_missing;
  logic [31:0]                       reference_read_data;

  lmu_capture dut (
    .clock          (clock),
    .reset          (reset),
    .test_mode      (test_mode),
    .scan_en        (1'b0),
    .west_data      (west_data),
    .west_site      (west_site),
    .west_chan      (west_chan),
    .west_valid     (west_valid),
    .west_count     (west_count),
    .count          (count),
    .load_event     (load_event),
    .capture_begin  (capture_begin),
    .slot_channel   (slot_channel),
    .slot_start     (slot_start),
    .slot_deadline  (slot_deadline),
    .slot_period    (slot_period),
    .capture_end    (capture_end),
    .capture_aborted(capture_aborted),
    .site_stamp     (site_stamp),
    .site_late      (site_late),
    .site_missing   (site_missing),
    .read           (read),
    .read_slot      (read_slot),
    .read_site      (read_site),
    .read_index     (read_index),
    .read_data      (read_data)
  );

  // release 1.5's unit, renamed
  lmu_capture_reference reference (
    .clock          (clock),
    .reset          (reset),
    .test_mode      (test_mode),
    .scan_en        (1'b0),
    .west_data      (west_data),
    .west_site      (west_site),
    .west_chan      (west_chan),
    .west_valid     (west_valid),
    .west_count     (west_count),
    .count          (count),
    .load_event     (load_event),
    .capture_begin  (capture_begin),
    .slot_channel   (slot_channel),
    .slot_start     (slot_start),
    .slot_deadline  (slot_deadline),
    .slot_period    (slot_period),
    .capture_end    (reference_capture_end),
    .capture_aborted(reference_capture_aborted),
    .site_stamp     (reference_site_stamp),
    .site_late      (reference_site_late),
    .site_missing   (reference_site_missing),
    .read           (read),
    .read_slot      (read_slot),
    .read_site      (read_site),
    .read_index     (read_index),
    .read_data      (reference_read_data)
  );

  always #(PERIOD / 2) clock = ~clock;

  // counts
  longint cycle = 0;
  int     port_errors = 0;
  int     read_errors = 0;
  int     reads = 0;
  int     reads_compared = 0;
  int     free_compared = 0;
  int     same_word_compared = 0;
  int     correlator_reads = 0;
  int     free_reads = 0;
  int     captures_begun = 0;
  int     captures_ended = 0;
  int     captures_aborted = 0;
  int     windows_complete = 0;
  int     captures_excluded = 0;
  int     odd_ends = 0;
  int     resets = 0;
  int     resets_mid_pair = 0;
  int     loads = 0;
  int     loads_at_deadline = 0;
  int     test_mode_changes = 0;
  int     odd_pairs = 0;
  int     shared_takes = 0;
  int     jobs = 0;
  int     wrapped_searches = 0;
  int     odd_offsets = 0;
  int     skipped_sites = 0;
  int     across_errors = 0;
  int     difference_errors = 0;
  int     across_compared = 0;
  int     across_differing = 0;
  int     across_unknown = 0;
  int     captures_checked = 0;
  int     sites_checked = 0;
  int     positions_differing = 0;
  int     rise_differences = 0;
  int     fall_differences = 0;
  int     kept_differences = 0;
  int     locked_patterns = 0;
  int     pulse_plans = 0;

  int     phase_errors = 0;

  // Each macro's clock must rise with core_clk. A gate that took the inverted clock would clock its macro on the
  // falling edge, which gives the same data for a lone access but not for two in consecutive cycles.
  for (genvar bank = 0; bank < 2 * SLOTS * SITES; bank++) begin : g_phase
    always @(posedge dut.g_bank[bank].u_sram.macro_clock) begin
      if (clock !== 1'b1) begin
        if (phase_errors < SHOWN)
          $display("error: cycle %0d: capture bank %0d clocked while core_clk is low", cycle, bank);
        phase_errors++;
      end
    end
  end

  function automatic void mismatch(string text);
    if (port_errors + read_errors + across_errors + difference_errors < SHOWN)
      $display("error: cycle %0d: %s", cycle, text);
  endfunction

  // model of the capture, from the bus
  // after_start and after_deadline compare west_count with the slot values of the cycle before, as the unit's
  // registered pieces do.
  logic                      model_load = 0;
  logic [SLOTS-1:0]          model_capturing = '0;
  logic [SLOTS-1:0]          model_ended = '0;
  logic [SLOTS-1:0]          model_aborted = '0;
  logic [SLOTS-1:0]          model_stamped = '0;
  logic [SLOTS-1:0]          model_writing = '0;
  logic [SLOTS-1:0]          model_clean = '0;
  logic [SLOTS-1:0][63:0]    model_start = '0;
  logic [SLOTS-1:0][63:0]    model_deadline = '0;
  int                        model_count [SLOTS][SITES];
  logic [31:0]               model_window [SLOTS][SITES][WINDOW];

  // bank contents of both units, unknown until written
  // Each position keeps the capture number of its last write and the count of test_mode changes at the write
  // cycle of its sample, written or not, so that a difference can be traced to its pair.
  logic [31:0]               reference_bank [SLOTS][SITES][WINDOW];
  logic [31:0]               wide_bank [SLOTS][SITES][WINDOW];
  int                        reference_written [SLOTS][SITES][WINDOW];
  int                        wide_written [SLOTS][SITES][WINDOW];
  int                        write_changes [SLOTS][SITES][WINDOW];
  logic [31:0]               model_holding [SLOTS][SITES];
  logic [SLOTS-1:0]          bank_pending = '0;
  logic [1:0]                bank_pending_site [SLOTS];
  int                        bank_pending_index [SLOTS];
  logic [31:0]               bank_pending_data [SLOTS];
  int                        model_capture [SLOTS];
  logic [SLOTS-1:0]          model_checked = '0;
  int                        capture_number = 0;
  int                        changes_seen = 0;
  logic                      last_test_mode = 0;

  // read requests in flight, entry 2 is answered in the current cycle
  logic        pending_check [3];
  logic [31:0] pending_expected [3];
  logic        pending_slot [3];
  logic [1:0]  pending_site [3];
  logic [9:0]  pending_index [3];
  longint      pending_cycle [3];
  logic        pending_free [3];
  logic        pending_same_word [3];
  logic        pending_across [3];
  logic [31:0] pending_reference [3];
  logic [31:0] pending_wide [3];
  logic        previous_read = 0;
  logic        previous_slot;
  logic [1:0]  previous_site;
  logic [9:0]  previous_index;
  logic        free_port = 0;

  initial begin
    for (int slot = 0; slot < SLOTS; slot++)
      for (int site = 0; site < SITES; site++)
        model_count[slot][site] = 0;
    for (int stage = 0; stage < 3; stage++) begin
      pending_check[stage] = 0;
      pending_across[stage] = 0;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      model_capture[slot] = 0;
      for (int site = 0; site < SITES; site++)
        for (int index = 0; index < WINDOW; index++) begin
          reference_written[slot][site][index] = 0;
          wide_written[slot][site][index] = 0;
        end
    end
  end

  function automatic logic site_defined(logic slot, logic [1:0] site);
    return model_ended[slot] && !model_aborted[slot] && model_clean[slot] && model_count[slot][site] == WINDOW;
  endfunction

  function automatic logic site_across(logic slot, logic [1:0] site);
    return model_ended[slot] && !model_aborted[slot] && !model_clean[slot] && model_count[slot][site] == WINDOW;
  endfunction

  // bank models of a complete capture that saw test_mode 1, against each other
  // A difference must be the even sample of a pair whose two write cycles saw different values of test_mode. An
  // even position that neither unit wrote in this capture keeps an older difference, for example from a reset in
  // mid-pair, and is only counted.
  function automatic void compare_banks(int slot);
    int differences;
    int changes;

    captures_checked++;
    for (int site = 0; site < SITES; site++) begin
      if (model_count[slot][site] != WINDOW)
        continue;
      sites_checked++;
      differences = 0;
      for (int index = 0; index < WINDOW; index++) begin
        if ($isunknown(reference_bank[slot][site][index]) || $isunknown(wide_bank[slot][site][index]) ||
            reference_bank[slot][site][index] == wide_bank[slot][site][index])
          continue;
        if (index % 2 == 0 && reference_written[slot][site][index] != model_capture[slot] &&
            wide_written[slot][site][index] != model_capture[slot]) begin
          kept_differences++;
          continue;
        end
        differences++;
        positions_differing++;
        if (reference_written[slot][site][index] == model_capture[slot])
          rise_differences++;
        else
          fall_differences++;
        if (index % 2 == 1 || (write_changes[slot][site][index + 1] - write_changes[slot][site][index]) % 2 == 0) begin
          mismatch($sformatf("slot %0d site %0d index %0d differs between the bank models, %h against reference %h, without a test_mode change in its pair",
                             slot, site, index, wide_bank[slot][site][index], reference_bank[slot][site][index]));
          difference_errors++;
        end
      end
      changes = write_changes[slot][site][WINDOW - 1] - write_changes[slot][site][0];
      if (differences > changes) begin
        mismatch($sformatf("slot %0d site %0d has %0d positions that differ between the bank models over %0d test_mode changes",
                           slot, site, differences, changes));
        difference_errors++;
      end
    end
  endfunction

  always @(posedge clock) begin
    logic [SLOTS-1:0] take;
    logic [SLOTS-1:0] finish;
    logic [SLOTS-1:0] abort;
    logic             after_start;
    logic             after_deadline;
    logic             complete;
    int               site_count;

    cycle++;

    // bank writes of the cycle before, enabled by this cycle's test_mode
    if (test_mode !== last_test_mode)
      changes_seen++;
    last_test_mode = test_mode;
    for (int slot = 0; slot < SLOTS; slot++) begin
      int site;
      int index;

      if (!bank_pending[slot])
        continue;
      site = bank_pending_site[slot];
      index = bank_pending_index[slot];
      write_changes[slot][site][index] = changes_seen;
      if (!test_mode) begin
        reference_bank[slot][site][index] = bank_pending_data[slot];
        reference_written[slot][site][index] = model_capture[slot];
        if (index % 2 == 1) begin
          wide_bank[slot][site][index - 1] = model_holding[slot][site];
          wide_bank[slot][site][index] = bank_pending_data[slot];
          wide_written[slot][site][index - 1] = model_capture[slot];
          wide_written[slot][site][index] = model_capture[slot];
        end
      end
    end
    bank_pending = '0;

    // captures across test_mode, once their last write is in
    for (int slot = 0; slot < SLOTS; slot++)
      if (model_ended[slot] && !model_aborted[slot] && !model_clean[slot] && !model_checked[slot]) begin
        model_checked[slot] = 1;
        compare_banks(slot);
      end

    // request of the cycle that ends here
    for (int stage = 2; stage > 0; stage--) begin
      pending_check[stage]    = pending_check[stage - 1];
      pending_expected[stage] = pending_expected[stage - 1];
      pending_slot[stage]     = pending_slot[stage - 1];
      pending_site[stage]     = pending_site[stage - 1];
      pending_index[stage]    = pending_index[stage - 1];
      pending_cycle[stage]    = pending_cycle[stage - 1];
      pending_free[stage]     = pending_free[stage - 1];
      pending_same_word[stage] = pending_same_word[stage - 1];
      pending_across[stage]    = pending_across[stage - 1];
      pending_reference[stage] = pending_reference[stage - 1];
      pending_wide[stage]      = pending_wide[stage - 1];
    end
    pending_check[0]    = read && !reset && !test_mode && site_defined(read_slot, read_site);
    pending_expected[0] = model_window[read_slot][read_site][read_index];
    pending_slot[0]     = read_slot;
    pending_site[0]     = read_site;
    pending_index[0]    = read_index;
    pending_cycle[0]    = cycle - 1;
    pending_free[0]     = free_port;
    pending_same_word[0] = previous_read && read_slot == previous_slot && read_site == previous_site &&
                           read_index[9:1] == previous_index[9:1];
    pending_reference[0] = reference_bank[read_slot][read_site][read_index];
    pending_wide[0]      = wide_bank[read_slot][read_site][read_index];
    pending_across[0]    = read && !reset && !test_mode && site_across(read_slot, read_site);
    if (pending_across[0] && ($isunknown(pending_reference[0]) || $isunknown(pending_wide[0]))) begin
      pending_across[0] = 0;
      across_unknown++;
    end
    previous_read  = read && !reset && !test_mode;
    previous_slot  = read_slot;
    previous_site  = read_site;
    previous_index = read_index;
    if (read && !reset)
      reads++;

    // takes
    for (int slot = 0; slot < SLOTS; slot++) begin
      after_start    = west_count >= model_start[slot];
      after_deadline = west_count >= model_deadline[slot];
      site_count     = model_count[slot][west_site];
      take[slot]     = model_capturing[slot] && west_valid && west_chan == slot_channel[slot] && after_start &&
                       !after_deadline && site_count < WINDOW;
      complete = 1;
      for (int site = 0; site < SITES; site++)
        if (!(model_count[slot][site] == WINDOW || (take[slot] && west_site == 2'(site) && model_count[slot][site] == WINDOW - 1)))
          complete = 0;
      finish[slot] = complete || after_deadline;
      abort[slot]  = model_load && (model_stamped[slot] || take[slot]) && !finish[slot];
    end
    if (take[0] && take[1]) begin
      shared_takes++;
      if (model_count[0][west_site][0] != model_count[1][west_site][0])
        odd_pairs++;
    end

    // slot state
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (take[slot] && !reset)
        model_window[slot][west_site][model_count[slot][west_site]] = west_data;

      // the holding register loads on every even take, reset or not
      if (take[slot] && model_count[slot][west_site] % 2 == 0)
        model_holding[slot][west_site] = west_data;
      if (take[slot] && !reset) begin
        bank_pending[slot] = 1;
        bank_pending_site[slot] = west_site;
        bank_pending_index[slot] = model_count[slot][west_site];
        bank_pending_data[slot] = west_data;
      end
      if (capture_begin[slot]) begin
        capture_number++;
        model_capture[slot] = capture_number;
        model_checked[slot] = 0;
      end

      if (capture_begin[slot])
        model_clean[slot] = !test_mode;
      else if ((model_capturing[slot] || model_writing[slot]) && test_mode)
        model_clean[slot] = 0;

      if (reset) begin
        model_capturing[slot] = 0;
        model_ended[slot]     = 0;
        model_aborted[slot]   = 0;
      end else if (capture_begin[slot]) begin
        model_capturing[slot] = 1;
        model_ended[slot]     = 0;
        model_aborted[slot]   = 0;
      end else if (model_capturing[slot] && (finish[slot] || abort[slot])) begin
        model_capturing[slot] = 0;
        model_ended[slot]     = 1;
        model_aborted[slot]   = abort[slot];
        captures_ended++;
        if (abort[slot]) begin
          captures_aborted++;
        end else begin
          for (int site = 0; site < SITES; site++)
            if (model_count[slot][site] + (take[slot] && west_site == 2'(site)) < WINDOW &&
                (model_count[slot][site] + (take[slot] && west_site == 2'(site))) % 2 == 1) begin
              odd_ends++;
              break;
            end
        end
      end

      if (capture_begin[slot])
        model_stamped[slot] = 0;
      else if (take[slot])
        model_stamped[slot] = 1;

      if (capture_begin[slot]) begin
        for (int site = 0; site < SITES; site++)
          model_count[slot][site] = 0;
      end else if (take[slot]) begin
        model_count[slot][west_site]++;
      end

      model_writing[slot] = take[slot] && !reset;
      model_start[slot]    = slot_start[slot];
      model_deadline[slot] = slot_deadline[slot];
    end
    model_load = !reset && load_event;
  end

  // outputs other than read_data, every cycle
  always @(negedge clock) begin
    if (cycle > 2) begin
      if (capture_end !== reference_capture_end) begin
        mismatch($sformatf("capture_end is %b, reference %b", capture_end, reference_capture_end));
        port_errors++;
      end
      if (capture_aborted !== reference_capture_aborted) begin
        mismatch($sformatf("capture_aborted is %b, reference %b", capture_aborted, reference_capture_aborted));
        port_errors++;
      end
      if (site_stamp !== reference_site_stamp) begin
        mismatch($sformatf("site_stamp is %h, reference %h", site_stamp, reference_site_stamp));
        port_errors++;
      end
      if (site_late !== reference_site_late) begin
        mismatch($sformatf("site_late is %b, reference %b", site_late, reference_site_late));
        port_errors++;
      end
      if (site_missing !== reference_site_missing) begin
        mismatch($sformatf("site_missing is %b, reference %b", site_missing, reference_site_missing));
        port_errors++;
      end
    end
  end

  // read data of defined requests, against the reference and the model
  always @(negedge clock) begin
    if (pending_check[2]) begin
      reads_compared++;
      if (pending_free[2])
        free_compared++;
      if (pending_same_word[2])
        same_word_compared++;
      if (read_data !== pending_expected[2] || reference_read_data !== pending_expected[2]) begin
        mismatch($sformatf("read in cycle %0d of slot %0d site %0d index %0d: read_data is %h, reference %h, expected %h",
                           pending_cycle[2], pending_slot[2], pending_site[2], pending_index[2], read_data,
                           reference_read_data, pending_expected[2]));
        read_errors++;
      end
    end
  end

  // read data of captures across test_mode, against each unit's own bank model
  always @(negedge clock) begin
    if (pending_across[2]) begin
      across_compared++;
      if (pending_wide[2] !== pending_reference[2])
        across_differing++;
      if (read_data !== pending_wide[2] || reference_read_data !== pending_reference[2]) begin
        mismatch($sformatf("read in cycle %0d of slot %0d site %0d index %0d after test_mode: read_data is %h, expected %h, reference %h, expected %h",
                           pending_cycle[2], pending_slot[2], pending_site[2], pending_index[2], read_data,
                           pending_wide[2], reference_read_data, pending_reference[2]));
        across_errors++;
      end
    end
  end

  // cycle trace, for debugging
  longint trace_first = -1;
  longint trace_last = -1;

  always @(negedge clock) begin
    if (cycle >= trace_first && cycle <= trace_last)
      $display("trace %0d: reset %b test_mode %b read %b slot %0d site %0d index %0d, read_data %h reference %h%s",
               cycle, reset, test_mode, read, read_slot, read_site, read_index, read_data, reference_read_data,
               pending_check[2] ? $sformatf(" expected %h", pending_expected[2]) : "");
  end

  // stimulus
  typedef enum {SLOT_FREE, SLOT_CAPTURING, SLOT_ENDED, SLOT_READING} slot_state_t;

  slot_state_t slot_state [SLOTS];
  int          slot_wait [SLOTS];
  logic        slot_correlate [SLOTS];

  // the correlator's read sequence
  logic        correlating = 0;
  logic        correlator_slot;
  logic [3:0]  correlator_sites;
  int          correlator_site;
  int          correlator_group;
  int          correlator_step;
  int          correlator_offset [SITES];

  // free read sequences
  int          free_left = 0;
  logic        free_slot;
  logic [1:0]  free_site;
  logic [9:0]  free_index;

  int          reset_left = 0;
  int          test_left = 0;

  // test_mode plans of one capture
  typedef enum {PLAN_NONE, PLAN_LOCKED, PLAN_PULSES} plan_t;

  plan_t       test_plan = PLAN_NONE;
  int          plan_slot;
  int          plan_hold;
  logic        load_pending = 0;
  logic [63:0] load_value;
  logic [1:0]  last_site = '0;

  function automatic logic slot_busy(int slot);
    return model_capturing[slot] || model_writing[slot] || capture_begin[slot];
  endfunction

  function automatic int search_offset();
    case ($urandom_range(0, 7))
      0:       return 0;
      1:       return 289;
      2:       return 511;
      3:       return $urandom_range(0, 289);
      4:       return $urandom_range(290, 511);
      default: return $urandom_range(0, 511);
    endcase
  endfunction

  task automatic set_test_mode(logic value);
    test_mode = value;
    test_mode_changes++;
  endtask

  function automatic int pulse_length();
    case ($urandom_range(0, 9))
      0, 1, 2, 3: return $urandom_range(1, 60);
      9:          return $urandom_range(1500, 8000);
      default:    return $urandom_range(61, 1500);
    endcase
  endfunction

  task automatic begin_capture(int slot);
    int other = 1 - slot;
    int length;
    int plan;

    if (slot_state[other] == SLOT_CAPTURING && $urandom_range(0, 9) < 7)
      slot_channel[slot] = slot_channel[other];
    else
      slot_channel[slot] = 7'($urandom_range(0, 3) == 0 ? $urandom_range(0, CHANNELS - 1) : $urandom_range(10, 12));

    case ($urandom_range(0, 9))
      0:       slot_start[slot] = count - 64'($urandom_range(0, 500));
      1:       slot_start[slot] = count + 64'd1;
      2:       slot_start[slot] = count + 64'($urandom_range(500, 3000));
      default: slot_start[slot] = count + 64'($urandom_range(0, 200));
    endcase

    // long windows complete at the bus rates below, short ones end at the deadline
    case ($urandom_range(0, 9))
      0, 1:    length = $urandom_range(1, 7000);
      default: length = $urandom_range(14000, 20000);
    endcase

    // The locked pattern raises test_mode with capture_begin and drops it once every site holds 1,023 samples.
    // Pulses rise at random through the capture, only while a site waits for its odd sample.
    plan = $urandom_range(0, 99);
    if (test_plan == PLAN_NONE && test_left == 0 && !test_mode && plan < 6) begin
      test_plan = PLAN_LOCKED;
      plan_slot = slot;
      plan_hold = $urandom_range(0, 3) == 0 ? 0 : $urandom_range(1, 40);
      length = $urandom_range(14000, 20000);
      set_test_mode(1);
    end else if (test_plan == PLAN_NONE && test_left == 0 && !test_mode && plan < 14) begin
      test_plan = PLAN_PULSES;
      plan_slot = slot;
      pulse_plans++;
    end
    slot_deadline[slot] = slot_start[slot] + 64'(length);
    slot_period[slot] = $urandom();

    capture_begin[slot] = 1;
    slot_state[slot] = SLOT_CAPTURING;
    captures_begun++;
  endtask

  task automatic start_job(int slot);
    correlating = 1;
    correlator_slot = 1'(slot);
    correlator_group = 0;
    correlator_step = 0;
    for (int site = 0; site < SITES; site++) begin
      correlator_sites[site] = !model_aborted[slot] && model_count[slot][site] == WINDOW;
      if (!correlator_sites[site])
        skipped_sites++;
      correlator_offset[site] = search_offset();
      if (correlator_offset[site] % 2 == 1)
        odd_offsets++;
      if (correlator_offset[site] > WINDOW - 1 - ((GROUPS - 1) * LANES + LAST_GROUP_END))
        wrapped_searches++;
    end
    correlator_site = 0;
    while (correlator_site < SITES && !correlator_sites[correlator_site])
      correlator_site++;
    slot_state[slot] = SLOT_READING;
    jobs++;
  endtask

  // one request a cycle, groups of 29 lags, sites in ascending order
  task automatic correlator_request();
    read = 1;
    read_slot = correlator_slot;
    read_site = 2'(correlator_site);
    read_index = 10'(correlator_group * LANES + correlator_step + correlator_offset[correlator_site]);
    correlator_reads++;

    if (correlator_step == (correlator_group == GROUPS - 1 ? LAST_GROUP_END : FULL_GROUP_END)) begin
      correlator_step = 0;
      if (correlator_group == GROUPS - 1) begin
        correlator_group = 0;
        correlator_sites[correlator_site] = 0;
        while (correlator_site < SITES && !correlator_sites[correlator_site])
          correlator_site++;
      end else begin
        correlator_group++;
      end
    end else begin
      correlator_step++;
    end
  endtask

  task automatic free_request();
    int pick = $urandom_range(0, 99);

    if (pick < 55)
      free_index++;
    else if (pick < 65)
      ;
    else if (pick < 72)
      free_index--;
    else if (pick < 77)
      free_index = 10'($urandom());
    else if (pick < 82)
      free_index ^= 10'd1;
    else if (pick < 87)
      free_site = 2'($urandom());
    else if (pick < 90)
      free_slot = ~free_slot;

    if (pick >= 90 || slot_busy(free_slot)) begin
      read = 0;
    end else begin
      read = 1;
      read_slot = free_slot;
      read_site = free_site;
      read_index = free_index;
      free_reads++;
    end
    free_left--;
  endtask

  task automatic start_free();
    free_left = $urandom_range(1, 600);
    free_slot = 1'($urandom());
    for (int slot = 0; slot < SLOTS; slot++)
      if (slot_state[slot] == SLOT_ENDED && !slot_correlate[slot] && $urandom_range(0, 3) != 0)
        free_slot = 1'(slot);
    free_site = 2'($urandom());
    free_index = 10'($urandom());
  endtask

  // the bus carries mostly the captured channels, in bursts of one site at times
  task automatic drive_bus();
    int  pick;
    logic [SLOTS-1:0] active;

    west_valid = $urandom_range(0, 99) < 85;
    west_data = $urandom();
    if ($urandom_range(0, 9) < 3)
      west_site = last_site;
    else
      west_site = 2'($urandom());
    last_site = west_site;

    for (int slot = 0; slot < SLOTS; slot++)
      active[slot] = slot_state[slot] == SLOT_CAPTURING;
    pick = $urandom_range(0, 99);
    if (active != 0 && pick < 90)
      west_chan = slot_channel[(active == 2'b11) ? $urandom_range(0, 1) : (active[1] ? 1 : 0)];
    else
      west_chan = 7'($urandom_range(0, CHANNELS - 1));

    // sample 1,023 of the locked pattern waits for test_mode to fall
    if (test_plan == PLAN_LOCKED && west_chan == slot_channel[plan_slot] &&
        model_count[plan_slot][west_site] >= WINDOW - 1) begin
      pick = $urandom_range(0, SITES - 1);
      west_valid = 0;
      for (int step = 0; step < SITES; step++)
        if (!west_valid && model_count[plan_slot][(pick + step) % SITES] < WINDOW - 1) begin
          west_site = 2'((pick + step) % SITES);
          west_valid = 1;
        end
    end
  endtask

  function automatic logic odd_count(int slot);
    for (int site = 0; site < SITES; site++)
      if (model_capturing[slot] && model_count[slot][site] % 2 == 1)
        return 1;
    return 0;
  endfunction

  function automatic logic any_odd_count();
    for (int slot = 0; slot < SLOTS; slot++)
      for (int site = 0; site < SITES; site++)
        if (model_capturing[slot] && model_count[slot][site] % 2 == 1)
          return 1;
    return 0;
  endfunction

  initial begin
    longint cycles;
    int     seed;
    logic   mid_pair;

    cycles = 3000000;
    seed = 1;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("trace_first=%d", trace_first));
    void'($value$plusargs("trace_last=%d", trace_last));
    process::self().srandom(seed);

    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_state[slot] = SLOT_FREE;
      slot_wait[slot] = $urandom_range(1, 50);
      slot_correlate[slot] = 0;
    end
    count = {32'($urandom_range(0, 1) ? $urandom() : 0), $urandom()};

    repeat (4) @(negedge clock);
    reset = 0;

    while (cycle < cycles) begin
      @(negedge clock);
      capture_begin = '0;

      // core reset, now and then in mid-pair
      if (reset_left > 0) begin
        reset_left--;
      end else begin
        mid_pair = any_odd_count();
        reset = 0;
        if ($urandom_range(0, 199999) == 0 || (mid_pair && $urandom_range(0, 59999) == 0)) begin
          reset = 1;
          reset_left = $urandom_range(0, 3);
          resets++;
          if (mid_pair)
            resets_mid_pair++;
          correlating = 0;
          free_left = 0;
          for (int slot = 0; slot < SLOTS; slot++) begin
            slot_state[slot] = SLOT_FREE;
            slot_wait[slot] = $urandom_range(1, 100);
          end
        end
      end

      // time base, a load shows on count in the cycle after load_event
      west_count = count;
      count = load_pending ? load_value : count + 64'd1;
      load_event = 0;
      if (!reset) begin
        for (int slot = 0; slot < SLOTS; slot++)
          if (model_capturing[slot] && count == slot_deadline[slot] && $urandom_range(0, 2) == 0) begin
            load_event = 1;
            loads_at_deadline++;
          end
        if (!load_event && $urandom_range(0, 24999) == 0)
          load_event = 1;
      end
      if (load_event) begin
        loads++;
        load_value = count + 64'($urandom_range(0, 6000)) - 64'd2000;
      end
      load_pending = load_event;

      // test mode, mostly between captures or by the plan of one capture
      if (test_plan == PLAN_LOCKED) begin
        if (slot_state[plan_slot] != SLOT_CAPTURING) begin
          set_test_mode(0);
          test_plan = PLAN_NONE;
        end else if (model_count[plan_slot][0] >= WINDOW - 1 && model_count[plan_slot][1] >= WINDOW - 1 &&
                     model_count[plan_slot][2] >= WINDOW - 1 && model_count[plan_slot][3] >= WINDOW - 1) begin
          if (plan_hold > 0) begin
            plan_hold--;
          end else begin
            set_test_mode(0);
            test_plan = PLAN_NONE;
            locked_patterns++;
          end
        end
      end else if (test_left > 0) begin
        test_left--;
        if (test_left == 0)
          set_test_mode(0);
      end else if (test_plan == PLAN_PULSES) begin
        if (slot_state[plan_slot] != SLOT_CAPTURING)
          test_plan = PLAN_NONE;
        else if ($urandom_range(0, 799) == 0 && odd_count(plan_slot)) begin
          set_test_mode(1);
          test_left = pulse_length();
        end
      end else if ((!slot_busy(0) && !slot_busy(1) && $urandom_range(0, 2999) == 0) ||
                   $urandom_range(0, 79999) == 0) begin
        set_test_mode(1);
        test_left = $urandom_range(1, 60);
      end

      // job slots
      for (int slot = 0; slot < SLOTS; slot++) begin
        case (slot_state[slot])
          SLOT_FREE:
            if (!reset) begin
              if (slot_wait[slot] > 0)
                slot_wait[slot]--;
              else
                begin_capture(slot);
            end
          SLOT_CAPTURING:
            if (model_ended[slot]) begin
              if (!model_clean[slot] && !model_aborted[slot])
                captures_excluded++;
              if (!model_aborted[slot] && model_count[slot][0] == WINDOW && model_count[slot][1] == WINDOW &&
                  model_count[slot][2] == WINDOW && model_count[slot][3] == WINDOW)
                windows_complete++;
              slot_state[slot] = SLOT_ENDED;
              slot_wait[slot] = $urandom_range(0, 3) == 0 ? $urandom_range(2, 400) : 2;
              slot_correlate[slot] = $urandom_range(0, 1) == 0 && !model_aborted[slot];
            end
          SLOT_ENDED:
            if (slot_wait[slot] > 0) begin
              slot_wait[slot]--;
            end else if (!slot_correlate[slot]) begin
              slot_state[slot] = SLOT_FREE;
              slot_wait[slot] = $urandom_range(0, 3) == 0 ? $urandom_range(0, 8000) : $urandom_range(0, 20);
            end else if (!correlating) begin
              free_left = 0;
              start_job(slot);
            end
          default:
            ;
        endcase
      end

      // read port
      read = 0;
      free_port = 0;
      if (!reset) begin
        if (correlating && correlator_site < SITES) begin
          correlator_request();
        end else begin
          if (correlating) begin
            correlating = 0;
            slot_state[correlator_slot] = SLOT_FREE;
            slot_wait[correlator_slot] = $urandom_range(0, 20);
          end
          if (free_left == 0 && $urandom_range(0, 9) == 0)
            start_free();
          if (free_left > 0) begin
            free_request();
            free_port = 1;
          end
        end
      end

      // the address of an idle port is left unknown until the first request, then held or changed at random
      if (!read && read_index !== 'x && $urandom_range(0, 1) == 0) begin
        read_slot = 1'($urandom());
        read_site = 2'($urandom());
        read_index = 10'($urandom());
      end

      drive_bus();
    end

    @(negedge clock);
    read = 0;
    capture_begin = '0;
    repeat (4) @(negedge clock);

    $display("%0d cycles, %0d reads (%0d correlator, %0d free), %0d reads compared (%0d free, %0d to the word of the request before)",
             cycle, reads, correlator_reads, free_reads, reads_compared, free_compared, same_word_compared);
    $display("%0d captures begun, %0d ended, %0d aborted, %0d complete windows, %0d ended at the deadline with an odd count, %0d saw test_mode 1",
             captures_begun, captures_ended, captures_aborted, windows_complete, odd_ends, captures_excluded);
    $display("%0d jobs, %0d skipped sites, %0d odd offsets, %0d wrapping searches", jobs, skipped_sites, odd_offsets,
             wrapped_searches);
    $display("%0d resets (%0d in mid-pair), %0d loads (%0d at a deadline), %0d test_mode changes", resets,
             resets_mid_pair, loads, loads_at_deadline, test_mode_changes);
    $display("%0d samples taken by both slots, %0d odd-parity pairs across slots", shared_takes, odd_pairs);
    $display("%0d captures across test_mode checked (%0d sites, %0d locked patterns, %0d with pulses), %0d positions differ between the releases (%0d after a rise, %0d after a fall), %0d kept from before",
             captures_checked, sites_checked, locked_patterns, pulse_plans, positions_differing, rise_differences,
             fall_differences, kept_differences);
    $display("%0d reads of captures across test_mode compared (%0d at a position that differs, %0d on unknown positions skipped)",
             across_compared, across_differing, across_unknown);
    $display("%0d port mismatches, %0d read mismatches, %0d mismatches after test_mode, %0d bank model differences out of rule, %0d bank clocks off phase",
             port_errors, read_errors, across_errors, difference_errors, phase_errors);
    if (port_errors != 0 || read_errors != 0 || across_errors != 0 || difference_errors != 0 || phase_errors != 0 ||
        reads_compared == 0 ||
        windows_complete == 0 || across_compared == 0 || positions_differing == 0) begin
      $display("CAPTURE COMPARE FAIL");
      $error("capture compare failed");
    end else begin
      $display("CAPTURE COMPARE PASS");
    end
    $finish;
  end

endmodule
