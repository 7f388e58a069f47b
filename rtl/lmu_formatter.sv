module lmu_formatter
  import lmu_pkg::*;
(
  input  logic        clock,
  input  logic        reset,
  input  logic        report_valid,
  output logic        report_ready,
  input  report_t     report_words,
  output logic [63:0] rpt_data,
  output logic        rpt_last,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [7:0]  report_count
);

  localparam int DEPTH = 2;
  localparam int WORDS = 5;
  localparam int LIVE_BITS = 279;

  // report fifo, holding only the fields that are not constant zero
  logic [LIVE_BITS-1:0] entry [DEPTH];
  logic [LIVE_BITS-1:0] head;
  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] fill;
  logic [2:0] word_index;
  logic       push;
  logic       word_valid;
  logic [63:0] word;
  logic       word_last;
  logic       word_taken;
  logic       report_sent;

  assign report_ready = fill != DEPTH[1:0];
  assign push = report_valid & report_ready;
  assign word_valid = fill != 2'd0;
  assign head = entry[read_pointer];

  always_comb begin
    case (word_index)
      3'd0: word = {26'b0, head[30:9], 7'b0, head[8:0]};
      3'd1: word = {2'b0, head[86:73], 2'b0, head[72:59], 2'b0, head[58:45], 2'b0, head[44:31]};
      3'd2: word = head[150:87];
      3'd3: word = head[214:151];
      default: word = head[278:215];
    endcase
  end
  assign word_last = word_index == 3'(WORDS - 1);
  assign report_sent = word_taken & word_last;

  always_ff @(posedge clock) begin
    if (push) begin
      entry[write_pointer] <= {report_words[319:128], report_words[112 +: 14], report_words[96 +: 14],
                               report_words[80 +: 14], report_words[64 +: 14], report_words[37:16],
                               report_words[8:0]};
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      fill <= 2'd0;
      word_index <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (report_sent) begin
        read_pointer <= ~read_pointer;
        word_index <= 3'd0;
      end else if (word_taken) begin
        word_index <= word_index + 3'd1;
      end
      fill <= fill + {1'b0, push} - {1'b0, report_sent};
    end
  end

  // skid buffer, with rpt_ready steering only the output and skid registers
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        output_load;

  assign word_taken = word_valid & ~skid_valid;
  assign output_load = ~rpt_valid | rpt_ready;

  always_ff @(posedge clock) begin
    if (reset) begin
      rpt_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_load) begin
        rpt_valid <= skid_valid | word_valid;
      end
      skid_valid <= ~output_load & (skid_valid | word_valid);
    end
  end

  always_ff @(posedge clock) begin
    if (output_load) begin
      rpt_data <= skid_valid ? skid_data : word;
      rpt_last <= skid_valid ? skid_last : word_last;
    end
    if (~skid_valid) begin
      skid_data <= word;
      skid_last <= word_last;
    end
  end

  // counted a cycle late, to keep rpt_ready off the counter
  logic report_taken;

  always_ff @(posedge clock) begin
    if (reset) begin
      report_taken <= 1'b0;
      report_count <= 8'd0;
    end else begin
      report_taken <= rpt_valid & rpt_ready & rpt_last;
      if (report_taken) begin
        report_count <= report_count + 8'd1;
      end
    end
  end

endmodule
