package ddmc_pkg;

  // array size
  localparam int LAG_COLUMNS = 12;
  localparam int DOPPLER_ROWS = 4;
  localparam int DELAY_BINS = 2 * LAG_COLUMNS;
  localparam int DOPPLER_BINS = 8;
  localparam int COLUMN_BITS = 4;

  // scan
  localparam int SCAN_CHAINS = 24;

  // block and buffer
  localparam int BLOCK_SAMPLES = 16368;
  localparam int BUFFER_WORDS = 1024;
  localparam int BUFFER_COUNT = 3;

  // schedule, in core clock cycles
  localparam int PASS_CYCLES = BLOCK_SAMPLES + 4 * LAG_COLUMNS + 16;
  localparam int PASS_GAP = 2;
  localparam int START_TO_READ = 2;
  localparam int DUMP_TO_WRITE = 6;
  localparam int TABLE_REFILL_CYCLES = 1024;
  localparam int STREAM_START_TO_VALID = 3;

  // code phase, in 2^-22 chip
  localparam int unsigned CODE_PERIOD_Q22 = 32'd4290772992;
  localparam int unsigned CHIP_Q22 = 32'd4194304;
  localparam int unsigned NOMINAL_CODE_RATE = 32'd262144;
  localparam int unsigned FINE_LAG_Q22 = 32'd209715;
  localparam int unsigned WINDOW_LOWER_Q22 = 32'd1048576;
  localparam int unsigned WINDOW_UPPER_Q22 = 32'd3670016;

  // carrier steps, in 2^-32 cycle per sample
  localparam int unsigned COARSE_DOPPLER_STEP = 32'd131210;
  localparam int unsigned FINE_DOPPLER_STEP = 32'd26242;

  // epoch placement, in 1/4096 sample: per core cycle, and the receiver's
  // own latency of 1.5 cycles
  localparam int unsigned EPOCH_SAMPLES_PER_CYCLE_Q12 = 632;
  localparam int unsigned EPOCH_LATENCY_Q12 = 948;

  // accumulator and map widths
  localparam int COARSE_ACCUMULATOR_BITS = 18;
  localparam int FINE_ACCUMULATOR_BITS = 25;
  localparam int REPLICA_BITS = 8;
  localparam int MAP_BITS = 32;

  // Revision, as the model reads it. The RTL's own revision byte is wired
  // in ddmc_revision's tie cells, which must agree with it.
  localparam logic [7:0] REVISION = 8'h0A;

endpackage
