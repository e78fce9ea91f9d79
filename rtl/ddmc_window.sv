// Window unit. The best pair of a period's first block sets, for that
// period's bank, the fine window centre, the fine carrier base and the fine
// header fields, all registered in the cycle after the tracker's result.
// The bank's settings are taken at the block's last map write, so the
// result cycle holds only the offset adds. It also keeps the PEAK and WINDOW
// status for the register file.
module ddmc_window
  import ddmc_pkg::*;
(
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  // coarse block end, from the coarse power unit
  input  logic             block_done,
  input  logic             block_first,
  input  logic             block_bank,

  // tracker result
  input  logic             result_valid,
  input  logic [4:0]       result_delay,
  input  logic [2:0]       result_doppler,
  input  logic             result_upper,
  input  logic [32:0]      result_sum,

  // settings of each bank's period
  input  logic [1:0][31:0] bank_delay,
  input  logic [1:0][31:0] bank_if,
  input  logic [1:0][31:0] bank_doppler,

  // window of each bank's period
  output logic [1:0][31:0] window_centre,
  output logic [1:0][31:0] fine_carrier,
  output logic [1:0][31:0] fine_doppler,
  output logic [1:0][4:0]  first_delay,
  output logic [1:0][2:0]  first_doppler,
  output logic [1:0]       first_upper,

  // the block's window is usable, in the cycle after the result
  output logic             window_ready,
  output logic             window_bank,

  // status
  output logic [4:0]       peak_delay,
  output logic [2:0]       peak_doppler,
  output logic             peak_upper,
  output logic [31:0]      peak_sum,
  output logic [15:0]      peak_count,
  output logic [31:0]      window_status
);

  localparam logic signed [33:0] CODE_PERIOD = 34'(CODE_PERIOD_Q22);

  logic               pending_first;
  logic               pending_bank;
  logic [31:0]        selected_delay;
  logic [31:0]        selected_carrier;
  logic [31:0]        selected_doppler;

  logic signed [5:0]  centre_chips;
  logic [21:0]        centre_fraction;
  logic signed [27:0] centre_offset;
  logic signed [33:0] centre_sum;
  logic signed [33:0] centre_above;
  logic signed [33:0] centre_below;
  logic [31:0]        centre;
  logic [31:0]        doppler_step;

  logic               selected_clk;
  logic               window_valid;
  logic [1:0]         window_clk;
  logic               peak_clk;
  logic               window_status_valid;
  logic               window_newest;

  // bank settings at the block's end
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending_first <= 1'b0;
      pending_bank <= 1'b0;
    end else if (block_done) begin
      pending_first <= block_first;
      pending_bank <= block_bank;
    end
  end

  ddmc_clock_gate u_selected_gate (
    .clk         (clk),
    .enable      (block_done),
    .test_enable (scan_en),
    .gated_clk   (selected_clk)
  );

  always_ff @(posedge selected_clk) begin
    selected_delay <= bank_delay[block_bank];
    selected_carrier <= bank_if[block_bank] + bank_doppler[block_bank];
    selected_doppler <= bank_doppler[block_bank];
  end

  // window centre, reduced modulo the code period
  assign centre_chips = 6'(result_delay) - 6'(LAG_COLUMNS);
  assign centre_fraction = result_upper ? 22'(WINDOW_UPPER_Q22) : 22'(WINDOW_LOWER_Q22);
  assign centre_offset = {centre_chips, centre_fraction};
  assign centre_sum = 34'(selected_delay) + 34'(centre_offset);
  assign centre_above = centre_sum + CODE_PERIOD;
  assign centre_below = centre_sum - CODE_PERIOD;

  always_comb begin
    if (centre_sum < 0) begin
      centre = centre_above[31:0];
    end else if (centre_below >= 0) begin
      centre = centre_below[31:0];
    end else begin
      centre = centre_sum[31:0];
    end
  end

  // (M - 4) * 131210
  always_comb begin
    case (result_doppler)
      3'd0: doppler_step = -32'(4 * COARSE_DOPPLER_STEP);
      3'd1: doppler_step = -32'(3 * COARSE_DOPPLER_STEP);
      3'd2: doppler_step = -32'(2 * COARSE_DOPPLER_STEP);
      3'd3: doppler_step = -32'(COARSE_DOPPLER_STEP);
      3'd4: doppler_step = 32'd0;
      3'd5: doppler_step = 32'(COARSE_DOPPLER_STEP);
      3'd6: doppler_step = 32'(2 * COARSE_DOPPLER_STEP);
      default: doppler_step = 32'(3 * COARSE_DOPPLER_STEP);
    endcase
  end

  // window of the bank
  assign window_valid = result_valid & pending_first;

  ddmc_clock_gate u_window_0_gate (
    .clk         (clk),
    .enable      (window_valid & ~pending_bank),
    .test_enable (scan_en),
    .gated_clk   (window_clk[0])
  );

  ddmc_clock_gate u_window_1_gate (
    .clk         (clk),
    .enable      (window_valid & pending_bank),
    .test_enable (scan_en),
    .gated_clk   (window_clk[1])
  );

  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_ff @(posedge window_clk[b]) begin
      window_centre[b] <= centre;
      fine_carrier[b] <= selected_carrier + doppler_step;
      fine_doppler[b] <= selected_doppler + doppler_step;
      first_delay[b] <= result_delay;
      first_doppler[b] <= result_doppler;
      first_upper[b] <= result_upper;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window_ready <= 1'b0;
      window_bank <= 1'b0;
    end else begin
      window_ready <= result_valid;
      window_bank <= pending_bank;
    end
  end

  // status of the last block; the reset opens the gate so that it acts
  // in simulation without an edge of its own
  ddmc_clock_gate u_peak_gate (
    .clk         (clk),
    .enable      (result_valid | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (peak_clk)
  );

  always_ff @(posedge peak_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      peak_delay <= 5'd0;
      peak_doppler <= 3'd0;
      peak_upper <= 1'b0;
      peak_sum <= 32'd0;
      peak_count <= 16'd0;
    end else begin
      peak_delay <= result_delay;
      peak_doppler <= result_doppler;
      peak_upper <= result_upper;
      peak_sum <= result_sum[32:1];
      peak_count <= peak_count + 16'(peak_count != 16'hFFFF);
    end
  end

  // WINDOW reads the centre of the newest bank that has one
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window_status_valid <= 1'b0;
      window_newest <= 1'b0;
    end else if (window_valid) begin
      window_status_valid <= 1'b1;
      window_newest <= pending_bank;
    end
  end

  assign window_status = window_status_valid ? window_centre[window_newest] : 32'd0;

endmodule
