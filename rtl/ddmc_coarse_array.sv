// Coarse correlator array: 4 Doppler rows by LAG_COLUMNS lag columns, one
// chip and 500 Hz apart. A block is four passes over one buffer, each timed
// by a pass timer that is zero at the pass's first read, and each pass ends
// by shifting its bins out along the accumulator chain. The code replica
// enters at column 0 and moves one column per chip; every pass reloads it
// from the code table at the pass's starting phase.
module ddmc_coarse_array
  import ddmc_pkg::*;
(
  input  logic                               clk,
  input  logic                               core_rst_n,
  input  logic                               scan_en,

  input  logic                               start,
  input  logic [1:0]                         start_buffer,
  input  logic [3:0]                         start_offset,
  input  logic [2:0]                         start_fraction,
  input  logic [18:0]                        start_code_rate,
  input  logic [31:0]                        start_delay,
  input  logic [31:0]                        start_carrier,

  input  logic                               refill,
  input  logic [4:0]                         refill_prn,

  output logic                               busy,
  output logic                               table_busy,
  output logic                               table_valid,
  output logic [4:0]                         table_prn,

  output logic                               read_enable,
  output logic [9:0]                         read_address,
  output logic [1:0]                         read_buffer,
  input  logic [31:0]                        read_data,

  output logic                               pass_start,

  output logic                               dump_valid,
  output logic                               dump_last,
  output logic [1:0]                         dump_pass,
  output logic [1:0]                         dump_row,
  output logic [COLUMN_BITS-1:0]             dump_column,
  output logic [COARSE_ACCUMULATOR_BITS-1:0] dump_i,
  output logic [COARSE_ACCUMULATOR_BITS-1:0] dump_q
);

  localparam int L = LAG_COLUMNS;
  localparam int CELLS = DOPPLER_ROWS * L;
  localparam int W = COARSE_ACCUMULATOR_BITS;
  localparam logic [14:0] PASS_END = 15'(PASS_CYCLES);
  localparam logic [14:0] DUMP_SET = 15'(BLOCK_SAMPLES + 8);
  localparam logic [33:0] FIRST_HALF_PHASE = 34'(L) << 22;
  localparam logic [31:0] FIRST_ROW_STEP = 32'(-4 * 32'(COARSE_DOPPLER_STEP));

  logic start_accept;
  logic refill_accept;
  logic array_clk;
  logic settings_clk;
  logic fraction_clk;
  logic seed_clk;
  logic carrier_clk;
  logic dump_clk;
  logic carrier_load;

  logic        timer_end;
  logic [14:0] timer;
  logic [1:0]  pass;

  logic [3:0]  offset;
  logic [2:0]  fraction;
  logic [18:0] rate;
  logic [31:0] delay;
  logic [31:0] carrier;

  logic [18:0]        fraction_offset;
  logic signed [33:0] seed;
  logic signed [12:0] window_start;
  logic [21:0]        code_fraction;
  logic [22:0]        code_sum;
  logic               code_step;
  logic [9:0]         code_index;
  logic [L:0]         table_chips;
  logic [L-1:0]       code_line;

  logic        carrier_shift;
  logic [31:0] carrier_next;
  logic [31:0] increment [DOPPLER_ROWS+1];

  logic        sample_valid;
  logic        sample_first;
  logic [1:0]  sample;
  logic        accumulate_valid;
  logic        accumulate_first;
  logic        accumulate_triple;
  logic        i_negative [DOPPLER_ROWS];
  logic        i_double [DOPPLER_ROWS];
  logic        q_negative [DOPPLER_ROWS];
  logic        q_double [DOPPLER_ROWS];
  logic [3:0]  i_value [DOPPLER_ROWS];
  logic [3:0]  q_value [DOPPLER_ROWS];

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

  function automatic logic [3:0] mixed_value(input logic valid, input logic negative, input logic triple, input logic double);
    logic [3:0] magnitude;
    magnitude = {1'b0, double & triple, double | triple, ~double};
    if (!valid) begin
      mixed_value = 4'd0;
    end else if (negative) begin
      mixed_value = -magnitude;
    end else begin
      mixed_value = magnitude;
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
    .READ_CHIPS (L + 1)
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
          pass <= pass + 2'd1;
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

  // code phase of column 0 at sample 0
  ddmc_clock_gate u_fraction_gate (
    .clk         (array_clk),
    .enable      (busy && timer_end),
    .test_enable (scan_en),
    .gated_clk   (fraction_clk)
  );

  always_ff @(posedge fraction_clk) begin
    fraction_offset <= 19'((22'(fraction) * 22'(rate)) >> 3);
  end

  ddmc_clock_gate u_seed_gate (
    .clk         (array_clk),
    .enable      (busy && timer == 15'd0),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    seed <= (pass[0] ? 34'sd0 : FIRST_HALF_PHASE) - {2'b0, delay} - {15'd0, fraction_offset};
  end

  assign window_start = {seed[33], seed[33:22]} - 13'(L - 1);

  // code replica, loaded from the table then stepped by the code phase
  assign code_sum = {1'b0, code_fraction} + 23'(rate);
  assign code_step = accumulate_valid && code_sum[22];

  always_ff @(posedge array_clk) begin
    if (busy && timer == 15'd1) begin
      code_index <= wrap_chip(window_start);
      code_fraction <= seed[21:0];
    end else begin
      if (busy && timer == 15'd2) begin
        code_index <= wrap_up(11'(code_index) + 11'(L));
      end else if (code_step) begin
        code_index <= wrap_up(11'(code_index) + 11'd1);
      end
      if (accumulate_valid) begin
        code_fraction <= code_sum[21:0];
      end
    end
  end

  always_ff @(posedge array_clk) begin
    if (busy && timer == 15'd3) begin
      for (int c = 0; c < L; c++) begin
        code_line[c] <= table_chips[L - 1 - c];
      end
    end else if (code_step) begin
      code_line <= {code_line[L-2:0], table_chips[0]};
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
      carrier_next <= carrier_next + COARSE_DOPPLER_STEP;
    end
  end

  assign increment[DOPPLER_ROWS] = carrier_next;

  // samples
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
      accumulate_valid <= 1'b0;
      accumulate_first <= 1'b0;
    end else begin
      accumulate_valid <= sample_valid;
      accumulate_first <= sample_first;
    end
  end

  always_ff @(posedge array_clk) begin
    accumulate_triple <= sample[0];
  end

  // rows
  for (genvar r = 0; r < DOPPLER_ROWS; r++) begin : g_row
    ddmc_carrier_nco u_carrier (
      .clk             (array_clk),
      .increment_shift (carrier_shift),
      .increment_in    (increment[r+1]),
      .increment       (increment[r]),
      .sample_valid    (sample_valid),
      .sample_negative (sample[1]),
      .i_negative      (i_negative[r]),
      .i_double        (i_double[r]),
      .q_negative      (q_negative[r]),
      .q_double        (q_double[r])
    );

    assign i_value[r] = mixed_value(accumulate_valid, i_negative[r], accumulate_triple, i_double[r]);
    assign q_value[r] = mixed_value(accumulate_valid, q_negative[r], accumulate_triple, q_double[r]);

    for (genvar c = 0; c < L; c++) begin : g_column
      localparam int P = r * L + c;

      ddmc_coarse_cell u_cell (
        .clk           (array_clk),
        .first         (accumulate_first),
        .shift         (dumping),
        .code          (code_line[c]),
        .i_value       (i_value[r]),
        .q_value       (q_value[r]),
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
