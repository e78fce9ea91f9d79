// Cubic Farrow interpolator of one fine lag column.
// The four taps are chips of the base replica (1 for -1), and mu, in 1/256
// sample past the second tap, is the column's constant low five bits under
// three bits that follow the epoch fraction. Horner's form takes three
// products by mu; the last two are split over two stages each, so the
// replica leaves five cycles after its taps.
module ddmc_farrow #(
  parameter logic [4:0] MU_LOW = 5'd0
) (
  input  logic              clk,
  input  logic [3:0]        taps,
  input  logic [2:0]        mu_top,
  output logic signed [7:0] replica
);

  logic signed [4:0]  x_before;
  logic signed [4:0]  x_zero;
  logic signed [4:0]  x_one;
  logic signed [4:0]  x_two;
  logic signed [4:0]  c3;
  logic signed [4:0]  c2;
  logic signed [4:0]  c1;

  logic signed [8:0]  mu_value;
  logic signed [3:0]  mu_top_value;

  logic signed [12:0] cubic_term;
  logic signed [12:0] square_term;
  logic signed [11:0] first_half;
  logic signed [3:0]  c1_first;
  logic               x_zero_first;

  logic signed [14:0] first_top;
  logic signed [16:0] first_low;
  logic signed [3:0]  c1_second;
  logic               x_zero_second;

  logic signed [19:0] first_product;
  logic signed [12:0] linear_term;
  logic signed [12:0] second_sum;
  logic               x_zero_third;

  logic signed [15:0] second_top;
  logic signed [17:0] second_low;
  logic               x_zero_fourth;

  logic signed [20:0] second_product;
  logic signed [12:0] constant_term;
  logic signed [12:0] third_sum;

  // coefficients, scaled by 6
  assign x_before = taps[3] ? -5'sd1 : 5'sd1;
  assign x_zero = taps[2] ? -5'sd1 : 5'sd1;
  assign x_one = taps[1] ? -5'sd1 : 5'sd1;
  assign x_two = taps[0] ? -5'sd1 : 5'sd1;

  assign c3 = 5'sd3 * x_zero - 5'sd3 * x_one - x_before + x_two;
  assign c2 = 5'sd3 * x_before - 5'sd6 * x_zero + 5'sd3 * x_one;
  assign c1 = 5'sd6 * x_one - 5'sd2 * x_before - 5'sd3 * x_zero - x_two;

  assign mu_value = signed'({1'b0, mu_top, MU_LOW});
  assign mu_top_value = signed'({1'b0, mu_top});

  // C3, C2 and C1 are even, so stage 1 keeps half of C3 mu + 256 C2 and
  // half of C1, and the shift after the first product is one less.
  assign cubic_term = c3 * mu_value;
  assign square_term = c2 * 13'sd256;

  always_ff @(posedge clk) begin
    first_half <= 12'((cubic_term + square_term) >>> 1);
    c1_first <= 4'(c1 >>> 1);
    x_zero_first <= taps[2];
  end

  // stage 2: first product, by the top bits and the constant bits of mu
  always_ff @(posedge clk) begin
    first_top <= first_half * mu_top_value;
    c1_second <= c1_first;
    x_zero_second <= x_zero_first;
  end

  // stage 3: shift down and add 256 C1
  assign first_product = 20'(first_top) * 20'sd32 + 20'(first_low);
  assign linear_term = c1_second * 13'sd512;

  always_ff @(posedge clk) begin
    second_sum <= 13'(first_product >>> 7) + linear_term;
    x_zero_third <= x_zero_second;
  end

  // stage 4: second product
  always_ff @(posedge clk) begin
    second_top <= second_sum * mu_top_value;
    x_zero_fourth <= x_zero_third;
  end

  // products by the constant bits, absent where they are zero
  if (MU_LOW == 5'd0) begin : g_whole
    assign first_low = 17'sd0;
    assign second_low = 18'sd0;
  end else begin : g_split
    logic signed [5:0] mu_low_value;

    assign mu_low_value = signed'({1'b0, MU_LOW});

    always_ff @(posedge clk) begin
      first_low <= first_half * mu_low_value;
      second_low <= second_sum * mu_low_value;
    end
  end

  // stage 5: shift down, add 256 C0 and drop four bits
  assign second_product = 21'(second_top) * 21'sd32 + 21'(second_low);
  assign constant_term = x_zero_fourth ? -13'sd1536 : 13'sd1536;
  assign third_sum = 13'(second_product >>> 8) + constant_term;

  always_ff @(posedge clk) begin
    replica <= 8'(third_sum >>> 4);
  end

endmodule
