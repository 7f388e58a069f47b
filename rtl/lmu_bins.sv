module lmu_bins
  import lmu_pkg::*;
(
  input  logic        clock,
  input  logic        test_mode,
  input  logic        write,
  input  logic        write_buffer,
  input  logic [1:0]  write_site,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        engine_enable,
  input  logic        engine_write,
  input  logic        engine_buffer,
  input  logic [1:0]  engine_site,
  input  logic [7:0]  engine_address,
  input  logic [63:0] engine_write_data,
  output logic [63:0] engine_read_data
);

  localparam int BANKS = SLOTS * SITES;

  logic [SLOTS-1:0]        correlator_owns;
  logic [SLOTS-1:0][7:0]   buffer_address;
  logic [SLOTS-1:0][63:0]  buffer_data;
  logic [BANKS-1:0][63:0]  bank_read_data;
  logic [2:0]              read_bank;

  // port of each buffer: the correlator while it writes there, else the engine
  for (genvar b = 0; b < SLOTS; b++) begin : g_buffer
    assign correlator_owns[b] = write & (write_buffer == b[0]);
    assign buffer_address[b] = correlator_owns[b] ? write_address : engine_address;
    assign buffer_data[b] = correlator_owns[b] ? write_data : engine_write_data;
  end

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    localparam int BUFFER = k / SITES;
    localparam int SITE = k % SITES;

    logic correlator_hit;
    logic engine_hit;

    assign correlator_hit = correlator_owns[BUFFER] & (write_site == SITE[1:0]);
    assign engine_hit = engine_enable & (engine_buffer == BUFFER[0]) & (engine_site == SITE[1:0]);

    lmu_sram_256x64 u_sram (
      .clock     (clock),
      .test_mode (test_mode),
      .enable    (correlator_hit | engine_hit),
      .write     (correlator_owns[BUFFER] | engine_write),
      .address   (buffer_address[BUFFER]),
      .write_data(buffer_data[BUFFER]),
      .read_data (bank_read_data[k])
    );
  end

  // bank select travels with the access, so only the mux follows the macro
  always_ff @(posedge clock) begin
    read_bank <= {engine_buffer, engine_site};
    engine_read_data <= bank_read_data[read_bank];
  end

endmodule
