// One fine delay-Doppler bin: I and Q accumulators on the dump chain
module ddmc_fine_cell
  import ddmc_pkg::*;
(
  input  logic                             clk,
  input  logic                             first,
  input  logic                             shift,
  input  logic [9:0]                       product_base,
  input  logic                             i_negative,
  input  logic                             i_double,
  input  logic                             q_negative,
  input  logic                             q_double,
  input  logic [FINE_ACCUMULATOR_BITS-1:0] chain_i,
  input  logic [FINE_ACCUMULATOR_BITS-1:0] chain_q,
  output logic [FINE_ACCUMULATOR_BITS-1:0] accumulator_i,
  output logic [FINE_ACCUMULATOR_BITS-1:0] accumulator_q
);

  localparam int W = FINE_ACCUMULATOR_BITS;

  logic [10:0]  term_i;
  logic [10:0]  term_q;
  logic [10:0]  wiped_i;
  logic [10:0]  wiped_q;
  logic [W-1:0] base_i;
  logic [W-1:0] base_q;

  // product by a carrier of 1 or 2 and its sign
  assign term_i = i_double ? {product_base, 1'b0} : {product_base[9], product_base};
  assign term_q = q_double ? {product_base, 1'b0} : {product_base[9], product_base};
  assign wiped_i = term_i ^ {11{i_negative}};
  assign wiped_q = term_q ^ {11{q_negative}};

  // The addend is zero while the chain shifts, so one adder serves both.
  assign base_i = shift ? chain_i : (first ? '0 : accumulator_i);
  assign base_q = shift ? chain_q : (first ? '0 : accumulator_q);

  always_ff @(posedge clk) begin
    accumulator_i <= base_i + {{(W - 11){wiped_i[10]}}, wiped_i} + W'(i_negative);
    accumulator_q <= base_q + {{(W - 11){wiped_q[10]}}, wiped_q} + W'(q_negative);
  end

endmodule
