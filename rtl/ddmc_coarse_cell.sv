// One coarse delay-Doppler bin: I and Q accumulators on the dump chain
module ddmc_coarse_cell
  import ddmc_pkg::*;
(
  input  logic                               clk,
  input  logic                               first,
  input  logic                               shift,
  input  logic                               code,
  input  logic [3:0]                         i_value,
  input  logic [3:0]                         q_value,
  input  logic [COARSE_ACCUMULATOR_BITS-1:0] chain_i,
  input  logic [COARSE_ACCUMULATOR_BITS-1:0] chain_q,
  output logic [COARSE_ACCUMULATOR_BITS-1:0] accumulator_i,
  output logic [COARSE_ACCUMULATOR_BITS-1:0] accumulator_q
);

  localparam int W = COARSE_ACCUMULATOR_BITS;

  logic [3:0]   wiped_i;
  logic [3:0]   wiped_q;
  logic [W-1:0] base_i;
  logic [W-1:0] base_q;

  // code wipe-off, a chip bit of 1 negates
  assign wiped_i = i_value ^ {4{code}};
  assign wiped_q = q_value ^ {4{code}};

  // The addend is zero while the chain shifts, so one adder serves both.
  assign base_i = shift ? chain_i : (first ? '0 : accumulator_i);
  assign base_q = shift ? chain_q : (first ? '0 : accumulator_q);

  always_ff @(posedge clk) begin
    accumulator_i <= base_i + {{(W - 4){wiped_i[3]}}, wiped_i} + W'(code);
    accumulator_q <= base_q + {{(W - 4){wiped_q[3]}}, wiped_q} + W'(code);
  end

endmodule
