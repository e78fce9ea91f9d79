// Fine correlator array: 4 Doppler rows by LAG_COLUMNS lag columns, 0.05
// chip and 100 Hz apart. It shares the coarse array's pass schedule and
// dump chain. A replica delay line holds the base replica r[n] and the
// samples before it, each column's Farrow interpolator delays it by a whole
// and a fractional number of samples, and every pass preloads the line with
// r[0] and the replica before sample 0 so that the first read stays two
// cycles after the start.
module ddmc_fine_array
  import ddmc_pkg::*;
(
  input  logic                             clk,
  input  logic                             core_rst_n,
  input  logic                             scan_en,

  input  logic                             start,
  input  logic [1:0]                       start_buffer,
  input  logic [3:0]                       start_offset,
  input  logic [2:0]                       start_fraction,
  input  logic [18:0]                      start_code_rate,
  input  logic [31:0]                      start_delay,
  input  logic [31:0]                      start_carrier,

  input  logic                             refill,
  input  logic [4:0]                       refill_prn,

  output logic                             busy,
  output logic                             table_busy,
  output logic                             table_valid,
  output logic [4:0]                       table_prn,

  output logic                             read_enable,
  output logic [9:0]                       read_address,
  output logic [1:0]                       read_buffer,
  input  logic [31:0]                      read_data,

  output logic                             pass_start,

  output logic                             dump_valid,
  output logic                             dump_last,
  output logic [1:0]                       dump_pass,
  output logic [1:0]                       dump_row,
  output logic [COLUMN_BITS-1:0]           dump_column,
  output logic [FINE_ACCUMULATOR_BITS-1:0] dump_i,
  output logic [FINE_ACCUMULATOR_BITS-1:0] dump_q
);

  localparam int L = LAG_COLUMNS;
  localparam int CELLS = DOPPLER_ROWS * L;
  localparam int W = FINE_ACCUMULATOR_BITS;
  localparam logic [14:0] PASS_END = 15'(PASS_CYCLES);
  localparam logic [14:0] DUMP_SET = 15'(BLOCK_SAMPLES + 8);
  localparam logic [33:0] FIRST_HALF_PHASE = 34'(L * FINE_LAG_Q22);
  localparam logic [31:0] FIRST_ROW_STEP = 32'(-4 * 32'(FINE_DOPPLER_STEP));
  localparam int SAMPLE_DELAY = 4;

  // lag of column c in 1/256 sample, 0.8 sample per column
  function automatic int lag_steps(int c);
    return (1024 * c + 2) / 5;
  endfunction

  function automatic int whole_delay(int c, int fraction_steps);
    return (lag_steps(c) + 32 * fraction_steps + 255) >> 8;
  endfunction

  // mu of column c; its low five bits do not depend on the fraction
  function automatic int fraction_mu(int c, int fraction_steps);
    return 256 * whole_delay(c, fraction_steps) - lag_steps(c) - 32 * fraction_steps;
  endfunction

  localparam int REPLICA_TAPS = whole_delay(L - 1, 7) + 4;

  logic start_accept;
  logic refill_accept;
  logic array_clk;
  logic settings_clk;
  logic pass_clk;
  logic remainder_clk;
  logic carrier_clk;
  logic dump_clk;
  logic carrier_load;

  logic        timer_end;
  logic [14:0] timer;
  logic [1:0]  pass;
  logic [1:0]  next_pass;

  logic [3:0]  offset;
  logic [2:0]  fraction;
  logic [18:0] rate;
  logic [31:0] delay;
  logic [31:0] carrier;

  logic [20:0]        rate_triple;
  logic signed [33:0] seed;
  logic signed [12:0] window_start;
  logic [22:0]        fraction_twelve;
  logic [22:0]        fraction_eight;
  logic [22:0]        fraction_four;
  logic [1:0]         quotient_high;
  logic [21:0]        remainder;
  logic [3:0]         quotient;

  logic                    replica_run;
  logic [21:0]             replica_fraction;
  logic [22:0]             replica_sum;
  logic                    replica_step;
  logic [9:0]              code_index;
  logic [1:0]              table_chips;
  logic [REPLICA_TAPS-1:0] replica_line;

  logic [2:0]       mu_top [L];
  logic             late [L];
  logic signed [7:0] replica [L];
  logic [9:0]       product_base [L];

  logic        carrier_shift;
  logic [31:0] carrier_next;
  logic [31:0] increment [DOPPLER_ROWS+1];

  logic        sample_valid;
  logic        sample_first;
  logic [1:0]  sample;
  logic [SAMPLE_DELAY-1:0] delayed_valid;
  logic [SAMPLE_DELAY-1:0] delayed_first;
  logic [1:0]              delayed_sample [SAMPLE_DELAY];
  logic        accumulate_first;
  logic        i_negative [DOPPLER_ROWS];
  logic        i_double [DOPPLER_ROWS];
  logic        q_negative [DOPPLER_ROWS];
  logic        q_double [DOPPLER_ROWS];

  logic                   dumping;
  logic                   dump_final;
  logic [1:0]             count_row;
  logic [COLUMN_BITS-1:0] count_column;
  logic [W-1:0]           accumulator_i [CELLS];
  logic [W-1:0]           accumulator_q [CELLS];

  function automatic logic [9:0] wrap_chip(input logic signed [12:0] value);
    if (value < -13'sd1023) begin
      wrap_chip = 10'(value + 13'sd2046);
    end else if (value < 13'sd0) begin
      wrap_chip = 10'(value + 13'sd1023);
    end else begin
      wrap_chip = 10'(value);
    end
  endfunction

  function automatic logic [9:0] wrap_up(input logic [10:0] value);
    if (value >= 11'd1023) begin
      wrap_up = 10'(value - 11'd1023);
    end else begin
      wrap_up = 10'(value);
    end
  endfunction

  // acceptance and clock gate
  assign start_accept = start && !busy && !table_busy;
  assign refill_accept = refill && !busy && !start;

  ddmc_clock_gate u_array_gate (
    .clk         (clk),
    .enable      (busy || start_accept),
    .test_enable (scan_en),
    .gated_clk   (array_clk)
  );

  // The table and its refill keep the free clock, because a refill runs
  // while the array is idle.
  ddmc_code_table #(
    .READ_CHIPS (2)
  ) u_code_table (
    .clk         (clk),
    .read_clk    (array_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .refill      (refill_accept),
    .refill_prn  (refill_prn),
    .table_busy  (table_busy),
    .table_valid (table_valid),
    .table_prn   (table_prn),
    .read_index  (code_index),
    .read_chips  (table_chips)
  );

  // pass timer, from one cycle before the first pass
  assign timer_end = (timer == PASS_END);
  assign next_pass = pass + 2'd1;

  always_ff @(posedge array_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      pass <= 2'd0;
      timer <= 15'd0;
      pass_start <= 1'b0;
      read_buffer <= 2'd0;
    end else if (start_accept) begin
      busy <= 1'b1;
      pass <= 2'd3;
      timer <= PASS_END;
      pass_start <= 1'b0;
      read_buffer <= start_buffer;
    end else begin
      pass_start <= busy && timer_end;
      if (busy) begin
        if (timer_end) begin
          timer <= 15'd0;
          pass <= next_pass;
        end else begin
          timer <= timer + 15'd1;
        end
        if (pass == 2'd3 && timer == PASS_END - 15'd1) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // Registers loaded once a block or a pass have gates of their own, fed
  // from the array's gated clock.

  // block settings
  ddmc_clock_gate u_settings_gate (
    .clk         (array_clk),
    .enable      (start_accept),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    offset <= start_offset;
    fraction <= start_fraction;
    rate <= start_code_rate;
    delay <= start_delay;
    carrier <= start_carrier;
  end

  ddmc_clock_gate u_pass_gate (
    .clk         (array_clk),
    .enable      (busy && timer_end),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  // column delays, whole samples and the top bits of mu
  always_ff @(posedge pass_clk) begin
    for (int c = 0; c < L; c++) begin
      mu_top[c] <= 3'(fraction_mu(c, int'(fraction)) >> 5);
      late[c] <= (whole_delay(c, int'(fraction)) != whole_delay(c, 0));
    end
  end

  // replica phase at sample 0, one cycle before the first read
  always_ff @(posedge pass_clk) begin
    seed <= {14'd0, rate, 1'b0} + (next_pass[0] ? 34'sd0 : FIRST_HALF_PHASE) - {2'b0, delay};
    rate_triple <= 21'(rate) + {1'b0, rate, 1'b0};
  end

  assign window_start = {seed[33], seed[33:22]} - 13'sd1;

  // Sample -m is still in the chip of sample 0 while m * R is at most the
  // seed's fraction, so the preload needs floor(fraction / R), found here in
  // two radix-4 steps. Larger quotients come out as 15, which no tap reaches.
  assign fraction_twelve = {1'b0, seed[21:0]} - {rate_triple, 2'd0};
  assign fraction_eight = {1'b0, seed[21:0]} - {1'b0, rate, 3'd0};
  assign fraction_four = {1'b0, seed[21:0]} - {2'b0, rate, 2'd0};

  ddmc_clock_gate u_remainder_gate (
    .clk         (array_clk),
    .enable      (busy && timer == 15'd0),
    .test_enable (scan_en),
    .gated_clk   (remainder_clk)
  );

  always_ff @(posedge remainder_clk) begin
    if (!fraction_twelve[22]) begin
      quotient_high <= 2'd3;
      remainder <= fraction_twelve[21:0];
    end else if (!fraction_eight[22]) begin
      quotient_high <= 2'd2;
      remainder <= fraction_eight[21:0];
    end else if (!fraction_four[22]) begin
      quotient_high <= 2'd1;
      remainder <= fraction_four[21:0];
    end else begin
      quotient_high <= 2'd0;
      remainder <= seed[21:0];
    end
  end

  always_ff @(posedge array_clk) begin
    if (busy && timer == 15'd1) begin
      if (remainder >= 22'(rate_triple)) begin
        quotient <= {quotient_high, 2'd3};
      end else if (remainder >= {2'b0, rate, 1'b0}) begin
        quotient <= {quotient_high, 2'd2};
      end else if (remainder >= 22'(rate)) begin
        quotient <= {quotient_high, 2'd1};
      end else begin
        quotient <= {quotient_high, 2'd0};
      end
    end
  end

  // replica line, preloaded then stepped by the code phase
  assign replica_sum = {1'b0, replica_fraction} + 23'(rate);
  assign replica_step = replica_run && replica_sum[22];

  always_ff @(posedge array_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      replica_run <= 1'b0;
    end else if (busy && timer == 15'd2) begin
      replica_run <= 1'b1;
    end else if (timer_end) begin
      replica_run <= 1'b0;
    end
  end

  always_ff @(posedge array_clk) begin
    if (busy && timer == 15'd0) begin
      code_index <= wrap_chip(window_start);
    end else if (busy && timer == 15'd1) begin
      code_index <= wrap_up(11'(code_index) + 11'd2);
    end else if (replica_step) begin
      code_index <= wrap_up(11'(code_index) + 11'd1);
    end
  end

  always_ff @(posedge array_clk) begin
    if (busy && timer == 15'd2) begin
      replica_fraction <= seed[21:0];
    end else if (replica_run) begin
      replica_fraction <= replica_sum[21:0];
    end
  end

  always_ff @(posedge array_clk) begin
    if (busy && timer == 15'd2) begin
      replica_line[0] <= table_chips[1];
      for (int m = 1; m < REPLICA_TAPS; m++) begin
        if (4'(m) > quotient) begin
          replica_line[m] <= table_chips[0];
        end else begin
          replica_line[m] <= table_chips[1];
        end
      end
    end else if (replica_run) begin
      replica_line <= {replica_line[REPLICA_TAPS-2:0], replica_step ? table_chips[0] : replica_line[0]};
    end
  end

  // row carrier increments, shifted in before passes 0 and 2
  assign carrier_shift = busy && (timer <= 15'd3) && !pass[0];

  assign carrier_load = busy && timer_end && pass == 2'd3;

  ddmc_clock_gate u_carrier_gate (
    .clk         (array_clk),
    .enable      (carrier_load || carrier_shift),
    .test_enable (scan_en),
    .gated_clk   (carrier_clk)
  );

  always_ff @(posedge carrier_clk) begin
    if (carrier_load) begin
      carrier_next <= carrier + FIRST_ROW_STEP;
    end else begin
      carrier_next <= carrier_next + FINE_DOPPLER_STEP;
    end
  end

  assign increment[DOPPLER_ROWS] = carrier_next;

  // samples, delayed to meet the interpolated replica
  ddmc_block_reader u_block_reader (
    .clk          (array_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .pass_begin   (busy && timer_end),
    .offset       (offset),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample       (sample)
  );

  always_ff @(posedge array_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      delayed_valid <= '0;
      delayed_first <= '0;
      accumulate_first <= 1'b0;
    end else begin
      delayed_valid <= {delayed_valid[SAMPLE_DELAY-2:0], sample_valid};
      delayed_first <= {delayed_first[SAMPLE_DELAY-2:0], sample_first};
      accumulate_first <= delayed_first[SAMPLE_DELAY-1];
    end
  end

  always_ff @(posedge array_clk) begin
    delayed_sample[0] <= sample;
    for (int s = 1; s < SAMPLE_DELAY; s++) begin
      delayed_sample[s] <= delayed_sample[s-1];
    end
  end

  // columns
  for (genvar c = 0; c < L; c++) begin : g_lag
    localparam int EARLY = whole_delay(c, 0);

    logic [3:0] taps;
    logic [9:0] triple_replica;

    assign taps = late[c] ? replica_line[EARLY+1 +: 4] : replica_line[EARLY +: 4];

    ddmc_farrow #(
      .MU_LOW (5'(fraction_mu(c, 0)))
    ) u_farrow (
      .clk     (array_clk),
      .taps    (taps),
      .mu_top  (mu_top[c]),
      .replica (replica[c])
    );

    assign triple_replica = 10'(replica[c]) + 10'(replica[c] * 10'sd2);

    // product base, the replica times the sample magnitude
    always_ff @(posedge array_clk) begin
      if (!delayed_valid[SAMPLE_DELAY-1]) begin
        product_base[c] <= 10'd0;
      end else if (delayed_sample[SAMPLE_DELAY-1][0]) begin
        product_base[c] <= triple_replica;
      end else begin
        product_base[c] <= 10'(replica[c]);
      end
    end
  end

  // rows
  for (genvar r = 0; r < DOPPLER_ROWS; r++) begin : g_row
    ddmc_carrier_nco u_carrier (
      .clk             (array_clk),
      .increment_shift (carrier_shift),
      .increment_in    (increment[r+1]),
      .increment       (increment[r]),
      .sample_valid    (delayed_valid[SAMPLE_DELAY-1]),
      .sample_negative (delayed_sample[SAMPLE_DELAY-1][1]),
      .i_negative      (i_negative[r]),
      .i_double        (i_double[r]),
      .q_negative      (q_negative[r]),
      .q_double        (q_double[r])
    );

    for (genvar c = 0; c < L; c++) begin : g_column
      localparam int P = r * L + c;

      ddmc_fine_cell u_cell (
        .clk           (array_clk),
        .first         (accumulate_first),
        .shift         (dumping),
        .product_base  (product_base[c]),
        .i_negative    (i_negative[r]),
        .i_double      (i_double[r]),
        .q_negative    (q_negative[r]),
        .q_double      (q_double[r]),
        .chain_i       ((P == CELLS - 1) ? W'(0) : accumulator_i[(P + 1) % CELLS]),
        .chain_q       ((P == CELLS - 1) ? W'(0) : accumulator_q[(P + 1) % CELLS]),
        .accumulator_i (accumulator_i[P]),
        .accumulator_q (accumulator_q[P])
      );
    end
  end

  // dump, row 0 first, columns in delay order
  assign dump_final = dumping && (count_row == 2'd3) && (count_column == COLUMN_BITS'(L - 1));

  always_ff @(posedge array_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dumping <= 1'b0;
      count_row <= 2'd0;
      count_column <= '0;
      dump_valid <= 1'b0;
      dump_last <= 1'b0;
      dump_pass <= 2'd0;
      dump_row <= 2'd0;
      dump_column <= '0;
    end else begin
      if (busy && timer == DUMP_SET) begin
        dumping <= 1'b1;
      end else if (dump_final) begin
        dumping <= 1'b0;
      end
      if (dumping) begin
        if (count_column == COLUMN_BITS'(L - 1)) begin
          count_column <= '0;
          count_row <= count_row + 2'd1;
        end else begin
          count_column <= count_column + 1'b1;
        end
      end
      dump_valid <= dumping;
      dump_last <= dump_final;
      dump_pass <= pass;
      dump_row <= count_row;
      dump_column <= count_column;
    end
  end

  ddmc_clock_gate u_dump_gate (
    .clk         (array_clk),
    .enable      (dumping),
    .test_enable (scan_en),
    .gated_clk   (dump_clk)
  );

  always_ff @(posedge dump_clk) begin
    dump_i <= accumulator_i[0];
    dump_q <= accumulator_q[0];
  end

endmodule
