// Peak tracker on the coarse map writes. Each written bin forms a pair sum
// with the last value of its Doppler bin, each Doppler bin keeps a running
// maximum of its pairs, and a Doppler bin's maximum is folded into the
// block's best once its last pair is in. Doppler bins m and m + 4 never run
// at once, so the per-row registers are shared between them.
module ddmc_peak_tracker
  import ddmc_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // coarse map writes
  input  logic        write_valid,
  input  logic [2:0]  write_doppler,
  input  logic [4:0]  write_delay,
  input  logic [31:0] write_value,

  // best pair of the block, held until the next block's first fold
  output logic        result_valid,
  output logic [4:0]  result_delay,
  output logic [2:0]  result_doppler,
  output logic        result_upper,
  output logic [32:0] result_sum
);

  localparam logic [4:0] LAST_DELAY = 5'(DELAY_BINS - 1);

  logic        input_valid;
  logic [2:0]  input_doppler;
  logic [4:0]  input_delay;
  logic [31:0] input_value;

  logic [DOPPLER_ROWS-1:0] last_clk;
  logic [DOPPLER_ROWS-1:0][31:0] last_value;
  logic [31:0] lower_value;

  logic        pair_valid;
  logic        pair_row_end;
  logic [2:0]  pair_doppler;
  logic [4:0]  pair_delay;
  logic        pair_upper;
  logic [32:0] pair_sum;

  logic [32:0] row_sum [DOPPLER_ROWS];
  logic [4:0]  row_delay [DOPPLER_ROWS];
  logic        row_upper [DOPPLER_ROWS];

  // The take decisions and the fold's row values stay nets of their own,
  // so that a later change of the peak rule can give the decisions new
  // drivers and reuse the rest in place.
  (* keep *) logic row_take;

  logic        fold_valid;
  logic [2:0]  fold_doppler;
  (* keep *) logic [32:0] fold_sum;
  (* keep *) logic [4:0] fold_delay;
  (* keep *) logic fold_take;

  // input register
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_doppler <= write_doppler;
    input_delay <= write_delay;
    input_value <= write_value;
  end

  // pair sum with the bin one delay lower
  assign lower_value = last_value[input_doppler[1:0]];

  for (genvar r = 0; r < DOPPLER_ROWS; r++) begin : g_last
    ddmc_clock_gate u_last_gate (
      .clk         (clk),
      .enable      (input_valid & (input_doppler[1:0] == 2'(r))),
      .test_enable (scan_en),
      .gated_clk   (last_clk[r])
    );

    always_ff @(posedge last_clk[r]) begin
      last_value[r] <= input_value;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= input_valid & (input_delay != 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    pair_row_end <= input_delay == LAST_DELAY;
    pair_doppler <= input_doppler;
    pair_delay <= input_delay - 5'd1;
    pair_upper <= input_value > lower_value;
    pair_sum <= 33'(input_value) + 33'(lower_value);
  end

  // running maximum of the Doppler bin; this compare and select is the loop
  assign row_take = (pair_delay == 5'd0) | (pair_sum > row_sum[pair_doppler[1:0]]);

  always_ff @(posedge clk) begin
    if (pair_valid & row_take) begin
      row_sum[pair_doppler[1:0]] <= pair_sum;
      row_delay[pair_doppler[1:0]] <= pair_delay;
      row_upper[pair_doppler[1:0]] <= pair_upper;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fold_valid <= 1'b0;
    end else begin
      fold_valid <= pair_valid & pair_row_end;
    end
  end

  always_ff @(posedge clk) begin
    fold_doppler <= pair_doppler;
  end

  // fold into the block's best, in Doppler order
  assign fold_sum = row_sum[fold_doppler[1:0]];
  assign fold_delay = row_delay[fold_doppler[1:0]];
  assign fold_take = (fold_doppler == 3'd0)
                   | (fold_sum > result_sum)
                   | ((fold_sum == result_sum) & (fold_delay < result_delay));

  always_ff @(posedge clk) begin
    if (fold_valid & fold_take) begin
      result_sum <= fold_sum;
      result_delay <= fold_delay;
      result_doppler <= fold_doppler;
      result_upper <= row_upper[fold_doppler[1:0]];
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= fold_valid & (fold_doppler == 3'd7);
    end
  end

endmodule
