module lmu_passthrough (
  input  logic        clock,
  input  logic        reset,

  // west edge
  input  logic [31:0] in_data,
  input  logic [1:0]  in_site,
  input  logic [6:0]  in_chan,
  input  logic        in_valid,
  input  logic [63:0] count,

  // west stage, for capture
  output logic [31:0] west_data,
  output logic [1:0]  west_site,
  output logic [6:0]  west_chan,
  output logic        west_valid,
  output logic [63:0] west_count,

  // east edge
  output logic [31:0] out_data,
  output logic [1:0]  out_site,
  output logic [6:0]  out_chan,
  output logic        out_valid
);

  // Stages 2 and 3 stand at about one third and two thirds of the way east, so that each
  // stage crosses a third of the macro field and the latency stays at exactly 4 cycles.
  logic [1:0][31:0] middle_data;
  logic [1:0][1:0]  middle_site;
  logic [1:0][6:0]  middle_chan;
  logic [1:0]       middle_valid;

  // data
  always_ff @(posedge clock) begin
    west_data      <= in_data;
    west_site      <= in_site;
    west_chan      <= in_chan;
    west_count     <= count;
    middle_data[0] <= west_data;
    middle_site[0] <= west_site;
    middle_chan[0] <= west_chan;
    middle_data[1] <= middle_data[0];
    middle_site[1] <= middle_site[0];
    middle_chan[1] <= middle_chan[0];
    out_data       <= middle_data[1];
    out_site       <= middle_site[1];
    out_chan       <= middle_chan[1];
  end

  // valid
  always_ff @(posedge clock) begin
    if (reset) begin
      west_valid   <= 1'b0;
      middle_valid <= 2'b00;
      out_valid    <= 1'b0;
    end else begin
      west_valid   <= in_valid;
      middle_valid <= {middle_valid[0], west_valid};
      out_valid    <= middle_valid[1];
    end
  end

endmodule
