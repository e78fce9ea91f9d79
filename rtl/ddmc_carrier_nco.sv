// Carrier phase of one Doppler row, and the sign and size of its cos and sin per sample
module ddmc_carrier_nco (
  input  logic        clk,

  input  logic        increment_shift,
  input  logic [31:0] increment_in,
  output logic [31:0] increment,

  input  logic        sample_valid,
  input  logic        sample_negative,
  output logic        i_negative,
  output logic        i_double,
  output logic        q_negative,
  output logic        q_double
);

  logic [31:0] phase;
  logic [2:0]  sector;

  assign sector = phase[31:29];

  // increment chain
  always_ff @(posedge clk) begin
    if (increment_shift) begin
      increment <= increment_in;
    end
  end

  // The phase rests at zero between passes, so every pass starts from it.
  always_ff @(posedge clk) begin
    if (sample_valid) begin
      phase <= phase + increment;
    end else begin
      phase <= 32'd0;
    end
  end

  // signs and magnitudes, cos and sin of 1 or 2
  always_ff @(posedge clk) begin
    i_negative <= sample_negative ^ sector[2] ^ sector[1];
    i_double <= sector[1] ~^ sector[0];
    q_negative <= sample_negative ^ sector[2];
    q_double <= sector[1] ^ sector[0];
  end

endmodule
