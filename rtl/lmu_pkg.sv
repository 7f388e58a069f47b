package lmu_pkg;

  // sizing
  localparam int LANES = 29;
  localparam int LAGS = 144;
  localparam int GROUPS = (LAGS + LANES - 1) / LANES;
  localparam int LAST_GROUP_LAGS = LAGS - (GROUPS - 1) * LANES;

  // windows and replica
  localparam int SITES = 4;
  localparam int SLOTS = 2;
  localparam int WINDOW = 1024;
  localparam int BANKS_PER_SITE = 4;
  localparam int REPLICA_SAMPLES = 592;
  localparam int REPLICA_WORDS = 148;
  localparam int BURST_BITS = 148;
  localparam int GAIN_TAPS = 17;

  // read latencies seen by the correlator and the engine
  localparam int CAPTURE_READ_LATENCY = 3;
  localparam int REPLICA_READ_LATENCY = 2;
  localparam int BIN_READ_LATENCY = 2;

  // one gain: I in 31:16, Q in 15:0, signed q1.14
  typedef logic [GAIN_TAPS-1:0][31:0] gains_t;

  // a report: word w in bits 64w+63:64w
  typedef logic [5*64-1:0] report_t;

endpackage
